Bench, mutants and CI time
==========================

The top's bench on the frozen RTL (commit 3ce7950) got three new modes, bound, ports and portmove, which
run after idle, drain and shared in the same simulations (``+test=idle,bound``, ``+test=drain,portmove``
and ``+test=shared,ports``), because the sign-off bench takes twelve runs at most. Each mode of such a run
starts from a reset of its own. The runs were checked with the CI step's checks, ``signoff run
signoff/rxb_top.toml --only lock,design,bench,coverage,mutants -j 4``, once before the change
(build/signoff/tb_before) and once after it (build/signoff/tb_after).

Survivors
---------

The draw of the frozen RTL left these mutants alive before the change (build/signoff/tb_before). The last
column gives the run that caught the mutant in build/signoff/tb_after, or the reason that no port shows it.

.. table:: Survivors of the draw and what became of them

   =====  =======  ==================================================  ===================================================
   No.    Draw     Change                                              Outcome
   =====  =======  ==================================================  ===================================================
   26     all      VC 5 takes its returning pointer from port 2        caught by shared,ports: VC 5 on port 2 reads a
                   only while VC 4 is on port 2                        wrong slot once a pointer waits in its chain
   94     control  a raised RESERVE of VC 0 is never applied to the    caught by shared,ports: VC 0 holds 64 responses
                   credit manager's reservation                        against a reservation of 96
   99     control  the port-change drain check misses a read of VC 0   caught by drain,portmove: VC 0 leaves port 2 with
                   at stage 0 of port 2                                its own response in flight, and a later read of
                                                                       that chain returns another slot
   105    control  the won outcome of port 3's round robin keeps VC 0  caught by shared,ports: port 3 gives VC 0 five
                   ahead of every other VC                             flits in a row while VC 3 holds 38
   110    control  the drain check counts every read at stage 7 of     caught by drain,portmove: idle VC 4 is still
                   port 2 as one of VC 4                               moving while port 2 drains a backlog
   6      all      the core's reset stage has no asynchronous clear    none: the core resets one edge later and its
                                                                       outputs are still known from the fourth edge
   8      all      the valid of bus 3 of ``u_bank7`` stuck at 1        none: the north end takes arrivals from the
                                                                       in-flight records, the station then loads zeros
   9      all      the fresh-read flag of ``u_bank4``'s meta access    none: it only gates the check-bit delay line,
                   stage inverted                                      whose stage for each read is fixed by the row
   14     all      bit 3 of the VC in ``u_bank2``'s meta word          none: only a simulation assertion reads the bus VC
                   inverted
   91     control  ``u_bank1``'s meta word VC register loads when no   none: as 14
                   write is valid
   16     all      bank 2 skipped in the spare slot's rotation unless  none: any bank is correct and the latency is
                   no bank after the last choice has an offer          equal in every row
   18     all      the test enable of gate 2 inverted                  none: the gate stays open, which costs power only
   25     all      reset tail of chain 0 in the chain table moved to   none: the write tail resets to the right slot and
                   bank 2                                              the first write replaces the entry before any
                                                                       read of it
   30     all      chain 20's bad-pointer flag set by a pointer        none: it differs only for a fresh return, and a
                   error on VC 5's port whether or not its own return  fresh read makes no pointer read while no other
                   came from a bank                                    read reaches its bank in that cycle
   =====  =======  ==================================================  ===================================================

The outcomes marked none come from reading the RTL, not from a proof, and the mutant check still counts
them as survivors. The bus VC that mutants 14 and 91 change is the VC field of the meta word. The
specification names no job for it beyond carrying it to the north end, where only the assertion
``north_vc_matches`` compares it with the in-flight record. As a check it has no outcome at a port, so no
test can catch these two.

Mutants 26 and 25 were earlier taken to act on VC 0, which was said never to read the pool. Neither does:
26 acts on VC 5, and 25 changes an entry that is never read. VC 0 does read the pool. The ports mode
raises RESERVE of VC 0 to 96 with BORROW 0 and stalls its port, and VC 0 then holds exactly 96 responses in
the pool. Its responses are then read through its chains on every port, against back-pressure, rewinds and
the port's data VC, so Chatham-RXB Specification, section Data flow, is right.

.. table:: Mutant figures

   =======  ==================  ==================
   Draw     Before              After
   =======  ==================  ==================
   all      21 of 30 (70.0%)    22 of 30 (73.3%)
   control  15 of 20 (75.0%)    19 of 20 (95.0%)
   =======  ==================  ==================

The all draw stays below its 85%, because the eight survivors left change no output of the top.

The 13-cycle bound
------------------

The bound mode resets once for each consumer port, moves VCs 1 and 2 to it and sends one flit into each
bank. After a reset the j-th flit of VC 2 lands in bank j and that of VC 1 in bank 4 + j. Before each flit
the link stays idle and every port empty for 40 cycles. The mode measures from the cycle in which
``rx_valid`` is driven to the cycle in which ``consk_valid`` is first seen, prints ``FIGURE bound_cycles``
and fails above 13. In build/signoff/tb_after it measured 11 in all 32 cases (``bench_bound_cycles=11``):

::

  [3108] bound: port 0, banks 0 to 7: 11 11 11 11 11 11 11 11 cycles
  [3588] bound: port 1, banks 0 to 7: 11 11 11 11 11 11 11 11 cycles
  [4068] bound: port 2, banks 0 to 7: 11 11 11 11 11 11 11 11 cycles
  [4548] bound: port 3, banks 0 to 7: 11 11 11 11 11 11 11 11 cycles
  [4548] bound: gate enables not visible in this build, so the idle wait alone stands for them

The sign-off bench may not reach inside the design, and a netlist keeps no such names, so the mode checks
the gates only where a probe provides them. ``tests/top/run_bound.sh`` builds the same bench with a probe
bound into the clock control, which publishes the enables of the eight partition
gates and the core's gate, and the mode then fails if any is open before a flit. That run (build/tb_top)
passed with ``every clock gate seen closed before each of 32 flits``. With the probe, every gate was closed
after 27 idle cycles and still open after 26, so the 40 cycles leave 13 to spare. The checks were seen to
fail on bad inputs: ``+gate_idle=5`` gave 32 failures (``clock gates 111111111 still open``) and
``+bound_limit=10`` gave 32 (``took 11 cycles``).

The drain mode is unchanged and prints its figures, ``single_vc_idle_rate`` 0.980 and
``single_vc_busy_rate`` 0.959 (build/signoff/tb_after). With the link idle that is 399 flits in 407
cycles. The eight lost cycles fit the restart after the stall, where the port issues again only when its
output register drains, but where they fall was not measured.

CI time
-------

Both runs shared the machine with other work, including Verilator builds of this bench, so the times
compare only roughly.

.. table:: CI step ``--only lock,design,bench,coverage,mutants -j 4``

   ==============================  ==========================  ==========================
   Item                            Before (tb_before)          After (tb_after)
   ==============================  ==========================  ==========================
   whole step, wall                1,212 s                     1,182 s
   design                          22 s                        54 s
   bench                           97 s                        138 s
   coverage                        116 s                       149 s
   mutants                         1,210 s                     1,062 s
   simulated cycles, all runs      57,573                      80,135
   simulation time, all runs       2.1 s                       1.8 s
   lines                           99.688% (1,280 of 1,284)    99.688% (1,280 of 1,284)
   branches                        98.547% (407 of 413)        98.547% (407 of 413)
   mutants, all draw               21 of 30                    22 of 30
   mutants, control draw           15 of 20                    19 of 20
   ==============================  ==========================  ==========================

The checks run side by side, so the step takes as long as the mutant check. The runs themselves take
about 2 s of it. The rest goes into three Verilator builds of the bench and into the mutant check's
proofs, which give up on an undecided mutant after about a minute. With five fewer survivors the mutant
check took about 150 s less. No existing run was shortened, because a shorter run could save at most
the 2 s of simulation and would have needed another CI step to show that coverage and the caught
mutants stay the same.

Not checked
-----------

The gatesim check was not run. It needs the top's final layout in build/rxb_top, which did not exist on
this machine. As a stand-in, the bench was built in Verilator on the top netlist that the hand-off flow had
written to build/handoff_try/rxb_top/rxb_top.v, with the partitions from RTL, cell models written by Yosys
from the kit's typical Liberty and a latch model of the clock gate cells (build/tb_gates). From an all-zero
and an all-one start, ``+test=idle,bound`` measured 11 cycles in all 32 cases and passed, and so did
``+test=shared,ports`` and ``+test=drain,portmove``. From a random start the run stopped at its first edge
on the partition assertion ``meta_present``, with these stand-in models, and that was not pursued. Which
layout that netlist came from was not checked.

The partition's bench compiles the same bench files, so ``signoff run signoff/rxb_bank.toml --only
bench,coverage,mutants -j 4`` was run again (build/signoff/tb_bank). Its runs and plusargs are unchanged.
It passed bench (14 of 14), coverage (lines and branches 100%) and mutants (29 of 30, and 19 of 20 in
control logic) in 266 s.

The CI recipe then ran its bench step beside the other steps, which run in turn. On a clean clone of commit
``553d250`` with an empty home all nine steps passed, the bench step in 1,051 s and the recipe in the same
time, 17.5 minutes, against 1,388 s (23.1 minutes) on commit ``ea77a55`` with every step in turn.

Checks at the SRAM models
-------------------------

The eight survivors of the all draw change no output of the top, but three of them change what a
partition writes into its SRAMs or when its SRAMs are clocked. Mutant 14 inverts bit 3 of the VC that
``u_bank2`` writes into the meta word, mutant 16 keeps bank 2 out of the spare slot's rotation while a bank
above the last choice has an offer, and mutant 18 inverts the test enable of partition 2's gate, so that
its clock runs while the block is idle. The SRAM models belong to the testbench and stand for the macros
in gate-level simulation as well, so a check on their pins needs no name inside the design.

Each model now registers its ``%m`` once with the watch hook in ``rxb_sram_fault_pkg`` and reports every
clock edge and every write. The testbench gathers the writes of one edge by bank and checks each flit's
write against the reference model: all five SRAMs of one bank at one index, the tail slot of the flit's
chain, the data words with any injected error, and the meta word's VC, type, next pointer and zero bits.
The next pointer of each flit names the slot of its chain's next flit, and while the pool holds fewer than
64 flits, successive allocations must take their spare slots from successive banks. That order is what
``rxb_alloc`` implements, and Chatham-RXB Interfaces, section Partition ports, now states it, because no
document gave an order before. The bound run also requires that no SRAM model sees a clock edge in the
last 8 of its 40 idle cycles before each flit. The gates closed by idle cycle 26 in every case, since
``+gate_idle=34`` passes and ``+gate_idle=33`` fails all 32 waits.

The checks were seen to fail on bad inputs and on mutants of the draw. ``+gate_idle=20`` gave 32 failures
(``SRAM clocks of banks 11111111 still running after 20 idle cycles``), and ``+meta_flip=N``, which inverts
one meta bit as the checks see it, gave these first lines:

::

  +meta_flip=49  [50] ERROR bank 0 index 0: VC 0 flit 1: meta word holds VC 1
  +meta_flip=47  [50] ERROR bank 0 index 0: VC 0 flit 1: meta word holds type 0, expected 1
  +meta_flip=60  [50] ERROR bank 0 index 0: VC 0 flit 1: meta bits [63:60] are 0001
  +meta_flip=40  [98] ERROR bank 0 index 3: VC 0 flit 5: written in slot 3, the tail of chain 0 is 19
  +meta_flip=44  [62] ERROR allocation 2 took its spare slot from bank 0 after bank 1, expected bank 2

In a local build of the mutant check's mutated RTL (build/local/mut), mutants 14 and 91 failed on the VC
field, 16 on the rotation, 18 on the SRAM clocks of bank 2, 20 and 21 on the grouping of one edge's
writes, 117 on a write of a flit that was never accepted, and 5 and 12 on the tail slot. A model built
under another name failed the registration check at the first reset. All 12 runs still pass from a zero
start, from all ones, and from random starts with seeds 1, 2 and 4.

.. table:: CI step ``--only lock,design,bench,coverage,mutants -j 4``, before and after

   ==============================  ==========================  ==========================
   Item                            Before (mut0)               After (mut1)
   ==============================  ==========================  ==========================
   bench                           15 of 15                    15 of 15
   lines                           99.689% (1,284 of 1,288)    99.689% (1,284 of 1,288)
   branches                        98.554% (409 of 415)        98.554% (409 of 415)
   mutants, all draw               22 of 30 (73.3%)            25 of 30 (83.3%)
   mutants, control draw           19 of 20 (95.0%)            20 of 20 (100%)
   mutant check, wall              908 s                       750 s
   simulation time, all runs       2.1 s                       2.4 s
   ==============================  ==========================  ==========================

In mut1 the reset run caught 14, 16 and 91, and ``idle,bound`` caught 18. The all draw stays below its
85%. The five survivors left change neither an output nor an SRAM pin:

* 6 (``rxb_clock_control.sv:111``, ``core_rst_n`` never reset). The stage only opens the core's gate at
  the fall (``rxb_clock_control.sv:121``). The gate is closed only while the core is idle, and
  then every core output is already at its reset value and the core resets at the second edge. The
  mutant check starts from all ones, where ``core_enable`` is 1, so no run reaches the difference.
* 8 (``rxb_bus_station.sv:41``, ``north_valid`` of ``u_bank7`` bus 3 stuck at 1). The station then loads
  in every cycle, and the merged data is 0 on an idle bus. ``north_valid`` reaches only the assertions at
  ``rxb_core.sv:1121`` and ``:1129``.
* 9 (``rxb_bank_read.sv:127``, ``meta_fresh_q`` inverted). It changes only the enables of delay stages 1
  to 3. A normal read's word is shifted by its own pointer read's valid, and a fresh read takes stage 0,
  which loads in every cycle (``rxb_bank_read.sv:190``).
* 25 (reset value of ``tail_q[0]``, bit 9). ``tail_q`` is read only at ``rxb_core.sv:932``, where chain 0
  is read at VC 0's fourth allocation, after its first has replaced the entry at ``rxb_core.sv:854``.
* 30 (``rxb_core.sv:398``, one bit of ``chain_bank_port[20]`` stuck at 1). ``chain_bad[20]`` is used only
  together with ``chain_arriving`` or ``chain_bank_port`` (``rxb_core.sv:400`` and ``:410``), so it
  decides only for a fresh return of chain 20, and then no pointer read of its bank was issued in that
  cycle that could raise ``ptr_err``.

The partition's bench compiles the same models and testbench, so ``signoff run signoff/rxb_bank.toml
--only bench,coverage,mutants -j 4`` was run again (build/signoff/mutbank). It passed bench (14 of 14),
coverage (lines and branches 100%) and mutants (29 of 30, and 19 of 20 in control logic), as before.

The gatesim check then ran on the final layouts of commit ``58a1f58`` (run 22's flow) at both levels,
``signoff run signoff/rxb_top.toml --only gatesim`` and the same for ``rxb_bank``, and passed 24 of 24 and
22 of 22 items, so the models report under their netlist names too, where Verilator prints the bank
netlist's escaped name ``\u_meta_sram.u_macro`` as ``u_meta_sram.u_macro``, as the fault hook already
relies on.

From a random start in RTL (``+verilator+rand+reset+2`` with seeds 3, 5 and 7) every run stops at time 0
on a partition assertion (``data SRAM write and read in one cycle``, ``index freed twice in one cycle``),
with the bench of commit ``503f050`` as well. Those assertions are not held off before the first reset.
The gatesim check's random starts use netlists, which carry no assertions, so it is not affected; the
weakness stays open.
