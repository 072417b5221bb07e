Chatham-RXB Integration Notes
=============================

Chatham-RXB (``rxb_top``) is the receive virtual-channel buffer of one scale-up link port, and you place one copy for each of the sixteen ports of the chip.
The block is 402.89 um wide and 613.71 um tall in ASAP7.
Its link side faces south, where the link layer hands it flits and takes back credits, and its network side faces north, where the four consumer ports leave it.
It runs on one clock, ``clk``, at 1.0625 GHz (period 0.941 ns), and it has one asynchronous reset, ``rst_n``.
Inside, eight copies of the hardened partition ``rxb_bank`` stand in two columns on either side of a 40 um spine, in four rows.
Chatham-RXB Interfaces gives the meaning and cycle timing of every port, and this document gives what you need to place, connect, time and power the block.

The block's outline follows from the partition and the floorplan settings: two partition columns of 181.44 um and the 40.01 um spine across, and a 29.97 um south end, four partition rows of 120.96 um, three channels of 9.99 um and a 69.93 um north end up.

Placing the block
-----------------

Every pin of the block is on its south or north edge, and its east and west edges carry none.
The partitions' outer edges lie on the block's east and west edges, so the block keeps no halo of its own there, and the space between two copies is set by your chip's rules alone.
The ingress and credit pins are bunched over 120 um at the middle of the south edge, so place each copy with that span facing its link layer.
The block's signals use M1 to M7 and its power mesh reaches M9 over the whole outline (see `Layers`_), so plan your own routes around the block, and take what it blocks on each layer from its hand-off abstract.

Top ports
---------

The port budgets are the input or output delays of ``constraints/rxb_top.sdc``.
They count from the mean clock arrival at the block's own registers, not from ``clk`` at the pin, so the clock insertion delay up to those registers (see `Clock`_) is yours to match, and the delay you may spend outside is the budget itself.
Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 4.0 fF.
Every pin is on M5, at least 0.096 um (two tracks) from its neighbour, and port k's pins repeat for k = 0 to 3.

=======================================  ======  ====  =================================  ===========================  ==============================
Ports                                    Pins    Dir   Side                               Delay max / min (ns)         Notes
=======================================  ======  ====  =================================  ===========================  ==============================
``clk``                                  1       in    south                              period 0.941, 10.0 in shift  clock entry of the spine
``rst_n``                                1       in    south                              asynchronous                 at most 0.941 from the pin to
                                                                                                                       the reset stages, no hold check
``rx_valid``, ``rx_vc``, ``rx_type``,    519     in    south, 120 um centred on the       0.425 / 0                    ingress register
``rx_data``                                            block's centre line
``crd_valid``, ``crd_init``,             44      out   south, same span                   0.375 / 0                    credit manager
``crd_count``
``scan_en``                              1       in    south, same span                   case analysis                0 in ``func``, 1 in ``shift``
``scan_in``, ``scan_out``                32      both  south, same span                   4.0 / 0 in ``shift``, 0.100  sixteen chains
                                                                                          / 0 in ``func``
``consk_valid``, ``consk_data``,         521     out   north, west of the centre line     0.470 / 0                    output stage of port k
``consk_vc``, ``consk_type``,            a port        for ports 0 and 1, east of it for
``consk_err``                                          ports 2 and 3, 10 um clear of the
                                                       corners
``consk_ready``                          1 a     in    north, with its port               0.495 / 0                    output stage of port k only
                                         port
=======================================  ======  ====  =================================  ===========================  ==============================

The south edge holds 598 pins and each half of the north edge 1,044.
``consk_ready`` is the tightest budget, because it moves the head of the port's output ring and decides its take, drop and accept in the cycle it arrives.
In mode ``shift`` the functional ports keep their functional budgets while the chains shift.

Partition abstract
------------------

The partition ``rxb_bank`` is a hard block of 181.44 um by 120.96 um that the block places eight times, the west column in orientation R0 and the east column in MY, so that both face the spine.
Its abstract (LEF) and its timing views (one Liberty file per corner) are written by the partition's views stage.
You need them only if you time or check the block with its partitions as black boxes.

The read buses enter at the south edge (``rbs_*``) and leave at the north edge (``rbn_*``) on M5, with bit i of a north pin directly above bit i of the south pin.
Every other pin is on M4 on the spine side, which is the east edge in R0.
The budgets are those of ``constraints/rxb_bank.sdc`` in mode ``func``, counted from the mean clock arrival at the partition's registers.
The partition keeps what is left of the 0.913 ns that the period less the 28 ps setup uncertainty gives a register-to-register path.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 2.0 fF, and the timing views are written without the driving cell.

.. table:: Partition port groups, mode ``func`` (ns)

   ==================================================  =====  ==================  =============  =========  ==========
   Ports                                               Dir    Side, layer         Delay max      Delay min  Partition
   ==================================================  =====  ==================  =============  =========  ==========
   ``rst_n``, ``bank_row``, ``wr_*``, ``rd_*``,        in     spine side, M4      0.376 (40%)    -0.030     0.537
   ``pr_*``, ``fs_take``, ``fs_free_*``
   ``ptr_*``, ``fs_offer_*``, ``fs_freed``, ``err_*``  out    spine side, M4      0.376 (40%)    0          0.537
   ``rbs_*`` (read buses from the south)               in     south edge, M5      0.282 (30%)    -0.030     0.631
   ``rbn_*`` (read buses to the north)                 out    north edge, M5      0.612 (65%)    0          0.301
   ``scan_en``, ``scan_in``                            in     spine side, M4      0.376 (40%)    -0.030
   ``scan_out``                                        out    spine side, M4      0.376 (40%)    0
   ``clk``                                             in     spine side, M4
   ==================================================  =====  ==================  =============  =========  ==========

The minimum input delay of -0.030 ns puts the first register of every input at least 30 ps behind its pin at the fast corner, which covers the hold need across the boundary.
In mode ``shift`` the scan ports take 4.0 ns at the partition too, and ``scan_en`` is held by case analysis in both modes.

The abstract obstructs M1 to M5 over the whole outline.
Each layer's obstruction is cut back to the outline and opened around every pin on that layer by the layer's spacing to wide metal (72 nm on M4 and M5), so a wire of the top can reach each pin in its own plane and keep its spacing to the obstruction.
The block keeps its own cells 2 um from every partition, and the three 9.99 um channels between the rows of a column hold only the straight read-bus wires, with no cells and none of the block's M3 power straps.
Above a partition the block routes signals on M6 and M7 only, among its power mesh.

Clock
-----

``clk`` enters at the middle of the south edge, beside the link pins, and its trunk runs north up the spine.
Each partition's clock passes through its own clock gate, which stands in the spine beside that partition's clock pin, and the core (allocator, chain tables, schedulers and output stages) has one gate of its own at the spine centre.
The gates are open in reset and the 16 cycles after it, while the block holds a flit, and for 24 cycles after each command to a partition, so an idle block draws only its trunk, the registers that run in every cycle and leakage.
``scan_en`` opens every gate.

The block's tree is built to these targets:

* the eight partition clock pins within 15 ps of each other
* the block's own registers within 20 ps of the mean latency of the partitions' registers
* the port registers within the sign-off's spread of each other, because every port budget counts from the registers' mean arrival

The clock report of run 31c's final layout, rebuilt on commit ``23f0cdf`` (``scripts/clock_report.tcl``), on the
flow's own extraction, gives these arrivals after the ``clk`` pin:

===============================  ======================  ======================
Clock pins                       Slow corner (ps)        Fast corner (ps)
===============================  ======================  ======================
block's port registers           776.5 to 802.7          436.8 to 467.5
block's registers, mean          787.7                   454.9
partitions' registers, mean      775.1                   437.0
partition clock pins             400.8 to 405.0          233.9 to 238.4
===============================  ======================  ======================

Balance your own launch and capture registers to the mean arrival of the block's registers.
The port registers lie within 16.8 ps of their own mean at the slow corner and 20.5 ps at the fast one, and
the block's registers meet the partitions' within 12.6 ps and 17.8 ps.
The partition clock pins spread over 4.2 ps at the slow corner and 4.5 ps at the fast one, against their
target of 15 ps, and the flat timing of the buses in Chatham-RXB Bus Plan, section Slack, includes that skew.
These are arrivals without derates. The block's port budgets count from the register nearest the mean
arrival of the block's own registers, as the block's sign-off and its flat timing take them. Where your
timing counts them from a register at the mean arrival of every register, the partitions' registers set
that mean; such a reference shares less of the port registers' clock path than one of the block's own
registers does, so less of the 5% derates is given back (27.8 ps against 54.7 ps at ``cons2_vc[0]`` on
run 22's layout), and there the consumer outputs missed by up to 19.8 ps (run record Flat timing: the port
budgets' reference register). That was not measured again on later layouts.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and it resets the whole clock domain.
It must also reset the link layer's credit counters and the consumers, because credits sent before a reset are never valid after it (Chatham-RXB Interfaces, section Reset).
Release it away from a rising edge of ``clk``.
The block times ``rst_n`` only to its reset stages, with a maximum delay of one period from the pin and no hold check, since each stage retimes the release.

===================================  =========================================  ==========================================================
Reset                                Made by                                    Effect
===================================  =========================================  ==========================================================
``rst_n``                            the chip                                   clears the synchronizer and every reset stage at once
synchronized reset                   two-flop synchronizer in the south end     resets the block's own registers, releases at the second
                                                                                edge after ``rst_n`` rises and starts the 16-cycle window
partition reset, one a partition     register stage on the free-running clock   resets the partition's registers synchronously, one edge
                                                                                after the synchronized reset, and holds its clock gate open
core reset stage                     register stage on the free-running clock   holds the core's clock gate open while it is low
===================================  =========================================  ==========================================================

The block ignores ``rx_valid`` and ``consk_ready`` through reset and the window, and the first credit batch, with ``crd_init`` high, follows 16 cycles after the window.
Every flit in the block is lost in a reset.

Scan
----

The block has sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``, made of mux-D flops with synchronous reset.
Each partition holds four chains, and each chip chain joins two partition chains and a share of the block's own flops, at most 4,000 flops long.
Hold ``scan_en`` high to shift, at 100 MHz (mode ``shift``, 10 ns), and low in functional operation.
While ``scan_en`` is high every clock gate is open and every SRAM's enable is held low.
Functional state is undefined after a shift, so assert ``rst_n`` before traffic.

In the release build the scan stitching placed 877 or 878 of the block's own flops and two partition chains of 917 or 918 flops on each chip chain, 2,713 or 2,714 flops in all, and each chain ends at the flop nearest its ``scan_out`` pin, 18 to 23 um away, so that ``scan_out`` follows it within 100 ps in function mode.
The shift of every chain through the final netlist was last simulated on run 12, whose chains held 2,550 to 2,714 flops.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.70 V.
Its grid uses M1 and M2 rails and M3 straps in the spine and the ends, and a mesh on M6 to M9 that meets the partitions' M5 straps from M6.

===========================  ==============================================================================
Item                         Value
===========================  ==============================================================================
power pins                   ``VDD`` and ``VSS`` on M9, straps of 1.8 um every 5.6 um on each rail
bump assumption              each rail's bumps 50.4 um apart both ways as 16 um pads, staggered between the
                             rails (see `Power bumps`_)
static drop share            2% for the block's own grid, 1% for each partition, 3% per rail in all
static drop measured         top 1.192% on VDD and 1.111% on VSS, partition 0.589% and 0.711%, 1.781% and
                             1.822% in all (sign-off of commit ``23f0cdf``, runs/2026-12-23-clean-signoff)
===========================  ==============================================================================

A partition's current flows through the block's grid first, so the two drops add, and the sum must stay within the limit of each rail.

Power bumps
^^^^^^^^^^^

The top's static drop is judged with the chip's power bumps as its only sources, so their pitch and pad are an assumption about the chip and its package, which the chip's bump plan must confirm.

=======================  ==========================================================================
Item                     Assumption
=======================  ==========================================================================
lattice                  sites 25.2 um apart in x and y, centred on the block and moved onto a VDD M9 strap
VDD bumps                sites whose column and row are both even, 96 over the block
VSS bumps                sites whose column and row are both odd, 96 over the block
pitch of one rail        50.4 um in x and in y
nearest VDD to VSS       35.6 um, on the diagonal
pad                      16 um round, joined to every M9 strap of its rail beneath it
first VDD bump           (12.450, 17.055) um from the block's origin
=======================  ==========================================================================

Reason: a power bump every 50.4 um on each rail assumes micro-bumps, as on a die that sits on an interposer, since bumps to a package substrate stand far coarser.
The pitch of one rail is the 50.4 um that the block's grid was first planned with, and the rails are staggered so that two 16 um pads never overlap, which the earlier list (VDD and VSS bumps 2.6 um apart) allowed.
Each bump then feeds 50.4 x 50.4 um, about 4.3 mA a rail on the sustained workload, and the top reads 1.33% on VDD and 1.19% on VSS (run record Top power grid, run 3).
A chip with sparser power bumps over this block needs a new analysis of the top's grid, because each bump then feeds a larger area through the same pad.
The grid stage writes the bump points (``reports/bumps.txt``) and the sign-off sources (``reports/power_sources.toml``) from these figures, and stops if no strap of a bump's rail runs under its centre.

Layers
------

============================  ==========================  ===========  ==================================================
Level                         Signals                     Clock        Power
============================  ==========================  ===========  ==================================================
partition ``rxb_bank``        M1 to M5                    M2 to M5     M1 and M2 rails, M5 straps
block ``rxb_top``             M2 to M7, M6 and M7 only    M4 to M7     M1 and M2 rails and M3 straps, mesh on M6 to M9
                              over a partition
============================  ==========================  ===========  ==================================================

The partitions' SRAMs block M1 to M4, and inside a partition only M5 crosses them.
Chatham-RXB Bus Plan gives each long bus of the block with its layers.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL`` (``rxb_bank`` and ``rxb_top``) and reads each one back in a fresh session of the place-and-route tool, and the GDS in KLayout.
A read fails the target on any warning but the two listed with their reasons in ``tools/handoff_ignored.txt``, and each read was seen to fail on the bad inputs in ``tests/cases`` (``make handoff-cases``).
To rebuild the views from a clean checkout, run ``make gds views LEVEL=rxb_bank``, ``make gds LEVEL=rxb_top`` and then ``make handoff``.

.. table:: Files of ``build/handoff/LEVEL``

   ============================  ===============================================================================
   File                          Contents
   ============================  ===============================================================================
   ``LEVEL.gds``                 final layout, every standard cell, via and the partition taken once from its
                                 own GDS
   ``LEVEL.lef``                 abstract; the partition's comes from its own views stage run on the final
                                 layout, with the obstructions cut to the outline and clear of the pins
   ``LEVEL_SS.lib``, ``_TT``,    timing model of one corner, each from a session of its own, mode ``func``, from
   ``_FF``                       the constraints without their ``set_driving_cell`` lines
   ``LEVEL.v``                   netlist for timing and simulation: no fillers, no taps, no supplies
   ``LEVEL_pg.v``                netlist with every cell, fillers and taps included, and the supply
                                 connections, for LVS and power
   ``LEVEL_SS.spef``, ``_TT``,   extracted parasitics of each corner's session
   ``_FF``
   ``LEVEL_func.sdc``,           constraints of each mode, written after the clock tree with propagated clocks
   ``LEVEL_shift.sdc``           and the port budgets resolved to numbers against a named register clock pin;
                                 they source no other file
   ============================  ===============================================================================

The parasitics are written for each corner because the extractions of the three sessions are not identical.
The extraction rules hold one model, and every net came out with the same total capacitance at each corner
(within 0.01 fF), but the resistor networks of a few nets differ between sessions: 16 of the partition's
34,650 nets and 15 of the top's 93,101 differ between the slow corner and the other two. Each timing model was
written with the parasitics of its own corner.

The constraints carry the specification's port budgets: the layout flow times the consumer ports 30 ps tighter (``flow_port_margin``), and the hand-off leaves that margin out.
The flow's own GDS of the top holds the eight partitions merged, but it reads the standard cells both from the kit and from the partition's GDS, so 134 cells and four vias hold each shape twice there; the hand-off GDS takes every cell once from its own source.

Partition models against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's hand-off netlist was timed at each corner twice in the place-and-route tool: with every partition
as its hand-off timing model, and flat, with the partition's hand-off netlist and parasitics read under each
instance path as the flat timing of both levels does. Both views read the top's hand-off SDC of mode ``func``,
so the port budgets keep one reference register, and the flat view adds the SRAM derate that the top's
constraints give where the SRAMs are linked. For each partition pin on a net, the worst setup and hold slack
through the pin was taken: at the pin in the model view, and in the flat view over the partition's loads of an
input or the loads outside the partition of an output, where a load that is another partition's input stands
for that input's loads. The top's cells, wires, clock tree and constraints are the same in both views, so the
difference, model minus flat, is the error of the model's checks, delays and clock latency as the top sees
them. A positive difference means that the model reads more slack than flat timing.

.. table:: Partition pins, model against flat, slow corner (ps), ``make handoff-boundary`` on run 31c's layout, rebuilt on commit ``23f0cdf``

   ================  =====  =====  =============  ===================  ================  ==================  ===============
   Pins              Count  Timed  One view only  Setup, model / flat  Setup difference  Hold, model / flat  Hold difference
   ================  =====  =====  =============  ===================  ================  ==================  ===============
   reset             8      8      0, 0           164.8 / 165.1        -0.2 to +0.2      217.3 / 217.5       -0.4 to -0.2
   spine inputs      4800   4784   0, 0           21.7 / 21.5          +0.1 to +0.2      197.2 / 197.4       -0.3 to -0.2
   spine outputs     216    184    0, 0           15.4 / 16.1          -2.5 to +0.5      134.5 / 134.6       -3.0 to +1.9
   read bus inputs   16672  12504  0, 0           122.0 / 122.5        -0.8 to -0.2      151.1 / 151.5       -0.7 to +0.0
   read bus outputs  16672  16632  0, 0           31.4 / 33.2          -2.9 to +5.2      116.8 / 117.2       -7.2 to +1.3
   scan inputs       40     32     0, 0           114.2 / 162.9        -48.7 to +0.2     267.0 / 267.3       -48.5 to -0.3
   scan outputs      32     32     0, 0           83.9 / 84.6          -48.7 to -0.7     235.3 / 235.1       -48.5 to +0.2
   ================  =====  =====  =============  ===================  ================  ==================  ===============

At the typical and fast corners the differences stay within the same bounds, but for the read-bus outputs, where the model reads up to 7.1 ps (typical) and 9.5 ps (fast) more setup slack than flat timing, and the spine outputs, up to 4.6 ps (typical) and 5.0 ps (fast); every pin where the model reads over 3 ps more holds at least 312 ps of setup slack flat.

Count is the pins on a net over the eight partitions, and Timed those with a finite slack in both views. The
same pins are timed in both views at every corner. The untimed ones are tied off (row number, the first row's
read-bus inputs), held by case analysis (``scan_en``) or without loads at the top (``ptr_valid``,
``fs_freed``, the north row's ``rbn_vc`` and ``rbn_valid``). The slack columns give the worst pin of each
group in each view.

The models follow flat timing within 1 ps on every input but the scan inputs, and within 3.0 ps on every
output at the slow corner but one read-bus output, ``u_bank7/rbn_data[504]``, where the model reads 5.2 ps
more and flat timing leaves 327 ps of setup slack. The
scan differences of up to -48.7 ps are on the chains that leave a partition and return into it through the
top. A model can remove clock reconvergence pessimism only up to its clock pin, while flat timing also removes
the partition's shared clock tree: on ``u_bank0``'s path from chain 2 into chain 3 at the slow corner the
credit was 60.7 ps with the model and 99.2 ps flat on release 1.0's build. The model is pessimistic there, at setup and hold alike.

The hand-off constraints of mode ``func``, timed when they are written with the partition's timing model and the
place-and-route tool's own extraction of the top at the slow corner, read -0.2 ps of setup on run 31c's layout,
on a credit adder path (``u_credit.pick_claim[0]`` to ``u_credit.room_borrow_room[11]``), and +20.2 ps of hold.
The sign-off's timing of the same layout, with its own extraction, meets setup by +8.5 ps on another path, and
flat timing by +8.2 ps. Whoever times the hand-off views with that tool's parasitics sees this one path miss.

``make handoff-boundary`` writes the slack of every pin in both views to ``build/handoff/boundary`` and the
tables to ``table.rst``. The parasitics are the place-and-route tool's own extraction of each level, from
``build/handoff``, and no sign-off run was used.

Not checked in the hand-off:

- The GDS check compares the cells and how often each is placed, not where: a stale GDS with the same cells
  would pass.
- The hand-off GDS keeps the flow's placement blockages and regions on layers 31/0 and 32/0, which the kit's
  layer map does not name. They are no mask layers, and one blockage reaches 1 um past the partition's west
  edge.
- The SRAMs have no layout in the kit, so both GDS refer to ``fakeram_256x128`` and ``fakeram_256x64`` without
  a definition; whoever receives them has to merge the SRAMs' own layouts.
- The top's LEF is the plain abstract of the place-and-route tool; its obstructions were not cut to the outline
  as the partition's are.
- The timing models are of mode ``func`` only. Shift mode is handed off as constraints.
- No hand-off view was compared with the sign-off's own netlists or parasitics.

Open
----

* Both levels are signed off (SIGNOFF PASS) on commit ``23f0cdf`` (runs/2026-12-23-clean-signoff). No release
  has been cut from it; release 1.0 (commit ``a7267db``) had the top's mutants and slew limit open.
* The flow's own GDS holds some cells twice; take the hand-off GDS.
