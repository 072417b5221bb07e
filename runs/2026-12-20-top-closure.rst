Top closure: output ring, registered decisions and clock gates
==============================================================

Run 5 of the top (RTL of commit 433596b) ended at -89 ps and -25.3 ns after routing. A count of its failing
endpoints at the slow corner on the extracted wires split them into two groups:

.. table:: Failing endpoints of run 5 by start point

   =========================================  =========  ============  =====================================
   Start point                                Endpoints  Worst (ps)    End points
   =========================================  =========  ============  =====================================
   partition ``ptr_next`` and ``ptr_err``     about 350  -89.0         next candidate, available count,
                                                                       read chain, waiting flags, turns,
                                                                       issue and booking registers
   ``cons0_ready`` to ``cons3_ready``         about 1,130 -39.7        skid and output data registers,
                                                                       take, drop and accept registers
   =========================================  =========  ============  =====================================

The returned pointer's bank decides each port's win about 460 ps after the partition pin (ten gates and the
spine wire), and the win then selected every register of the VC that an issue changes, another 190 to 260 ps.
The ready input enabled about 1,100 registers of its port, spread over the north end.

Changes
-------

- RTL (commit c4e5421): each consumer port keeps its two places in a ring of three entries, and an arrival is
  always written at the free tail, so the ready input reaches only the ring pointers and the event registers.
  The core registers both outcomes of each port decision, with the decision, and selects next cycle; the late
  bank reaches only the decision and the issue registers. Bench figures stayed the same to the last digit.
- Flow (commit abd48e1): the top's repair may use SLVT cells, and the hold margin is 20 ps.
- Synthesis (commits 0fe3e99, d08275a): every enable shared by eight or more registers becomes a clock gate,
  and the scan stage ties each gate's test enable to ``scan_en``.
- RTL (commit bdf59fa): eight copies of each port's head select, one for each 64-bit slice.
- Flow: a setup repair follows the hold repair on the routed layout (run 9b with no margin, run 9c with a
  margin of 10 ps), and each resized cell's nets are routed again.
- RTL (commit 382e42e): the core has a clock gate of its own, open while any partition's gate is open and in
  the cycle after ``rx_valid``, and the port reset sets every gate enable at once.

Results
-------

Figures from the flow's timer at the slow corner with extracted wires, and from the idle-power check at the
typical corner (``tools/idle_power.sh``).

.. table:: Runs 7 to 10 of the top

   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                                Run 7       Run 8       Run 9       Run 9b      Run 9c      Run 10
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   clock gates inferred                  none        1,604 (x1)  840 (x5)    840 (x5)    840 (x5)    840 + core
   setup after the tree (ps)             +0.2        -1.7        -10.7       -10.7       -10.7       -38.9
   setup at global route (ps)            -169.5      -96.0       -207.5      -207.5      -207.5      -192.2
   final setup WNS (ps)                  -32.6       -35.0       -25.0       -2.1        +5.3        +8.0
   final setup TNS (ns)                  -0.88       -4.90       -0.21       -0.003      0           0
   final hold, slow corner (ps)          +31.9       +35.9       +50.5       +50.5       +50.5       +40.0
   hold at the fast corner (ps)          --          --          +20.1       +20.1       +20.1       +20.0
   standard cells                        88,921      91,418      79,022      79,022      --          79,250
   SLVT share                            9.6%        5.7%        11.9%       11.9%       --          17.4%
   idle against workload                 --          20.2%       19.3%       --          19.3%       8.4%
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========

Run 7 left 110 failing endpoints: the north-end crossing from rows 3's ``rbn_data`` into the ring entries
(-32.6 ps), and the head select to ``cons*_data``. With the gates of run 8 the port registers moved later in
the tree, and 650 paths from the head select to ``cons*_data`` missed by up to 35 ps through a 530-load
buffer tree; the select copies of run 9 fixed those. In run 9 only 19 endpoints failed, all from
``cons*_ready`` through the hold buffers that the 20 ps margin put on those inputs at the fast corner. The
setup repair after the hold repair (run 9b) brought them to -2.1 ps.

Idle power
----------

Run 5 measured 44.3%, because the top's 11,450 registers ran on the ungated trunk. With the gates, 12,000 of
the 14,043 registers stop when idle, and the idle figure fell to 8.3 mW against 43.1 mW busy (run 9). The rest
is the ungated clock tree up to 840 gates and 2,046 registers that load every cycle (the two registered
outcomes of each VC, the credit manager's counters, the read-command delays and the head selects), which is
still 19.3% against the limit of 15%. The core's own gate (run 10) stops most of them, together with the tree
below it, and the idle figure fell to 3.68 mW against 43.77 mW busy, 8.4%.

The first gate-level run of the workload on run 10's netlist failed in the first cycle of reset: the gate
enables reset synchronously, so from an unknown start the first edge in reset did not reach the core, and
``consk_valid`` stayed high for a cycle. The port reset now sets the enables at once, and the gate-level run
passes.

Run 9c went into a whole sign-off run, which was stopped after its crossings check when run 10 met the idle
limit. Until then it passed lock, size, structure, design, equiv, placement, bench, coverage and crossings,
and its rtl and gatesim checks passed every item but the stale pending rows for them.

Flat timing and the routed tree
-------------------------------

The whole sign-off run of run 10 failed its reset crossing check, because the gate enables that the port
reset set at once are first synchronizer stages that feed a gate. Run 12 resets the enables synchronously
again and holds each gate open while its reset stage is low; the core has a reset stage of its own.

Flat timing of run 10 (``scripts/flat_timing.tcl``, both netlists, the sign-off's parasitics) disagreed with
the flow's timer at the ports. The register clock arrivals, sampled in the flat session, showed why:

.. table:: Clock arrival in run 10, flat, slow corner with late derate

   ===========================  ===========  ===========  ===========
   Registers                    Mean (ps)    Min (ps)     Max (ps)
   ===========================  ===========  ===========  ===========
   partitions                   827.5        797.0        906.7
   top, outside the core        853.9        836.6        871.3
   core                         884.3        863.9        906.0
   output stages                870.3        854.5        889.7
   ===========================  ===========  ===========  ===========

The tree stage had the top's registers within 3 ps of the partitions' on placement estimates, but after
routing they came 45 to 65 ps later. The port budgets count from the register nearest the mean arrival of
all registers, which the partitions' 29,000 flops set, so the consumer outputs launched late against it and
missed setup by 62.8 ps, and ``cons*_ready`` into the late output stages missed hold by 7.2 ps at the fast
corner. The flow's timer, which sees only the top's registers, had neither.

Run 11 aims the partitions 40 ps past the top's estimated mean. Run 12 adds the reset stages above and a
scripted ECO stage (``flow/rxb_top/eco.tcl``) that removes the hold buffers between the output buffers and
the consumer ports (596 in run 12), which the flow's hold repair put in against the top's own mean.

.. table:: Flat timing, function mode, against the flow's timer

   ==================================  ===========  ===========  ===========
   Figure                              Run 10       Run 11       Run 12
   ==================================  ===========  ===========  ===========
   flow setup WNS, slow corner (ps)    +8.0         +9.1         +15.3
   flat setup, slow corner (ps)        -62.8        -26.4        +2.2
   flat hold, fast corner (ps)         -7.2         +5.3         +5.3
   consumer outputs, setup (ps)        -62.8        -26.4        +15.3
   ``cons*_ready``, hold fast (ps)     -7.2         +12.1        +43.9
   partition ``ptr_next``, setup (ps)  +56.2        +22.8        +24.4
   partition ``rbn_data``, setup (ps)  +23.1        +20.5        +41.2
   idle against workload               8.4%         --           7.2%
   ==================================  ===========  ===========  ===========

Runs 11 and 12 were timed flat on the flow's own extraction, run 10 on the sign-off's. The whole sign-off
run of run 12 is recorded in ``2026-12-20-top-signoff``.

