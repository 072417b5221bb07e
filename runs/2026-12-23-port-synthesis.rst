Top synthesis timed from the registers' edge
============================================

Run 30f missed setup at func SS by 18.3 ps in the sign-off's slack check, and flat timing by 20.1 ps, on
the paths from ``cons3_ready`` into port 3's output stage (runs/2026-12-23-timing-relayout). That record
put the capture clock 108 ps before the reference register of the port budgets. A flat probe of run 30f's
sign-off netlist and extraction shows that the two arrive together: port 3's select registers get the
clock at 951 to 955 ps at the slow corner and the reference register at 952 ps. The 108 ps is the 5%
derates, with the reference register's late arrival on one side and the select register's early arrival
on the other, and no common path to credit between an input's reference pin and its capture register. All
four ready inputs pay it. Ports 0 to 2 met by 19 to 20 ps in flat timing, and port 3's path was longer.

Synthesis had built those cones for area. It timed the port delays on ``clk`` from the clock source, so an
input gained the whole tree's latency, and its own estimate of the layout missed the clock by 87 ps at the
consumer outputs.

Constraints for synthesis
-------------------------

Commit ``9f55f02`` changes the top's constraints for synthesis alone, which is recognised by its
``SYNTH_TOP`` setting. The port budgets go on a virtual clock of the same period, which counts from the
registers' edge, and the consumer ports are timed 100 ps tighter, the part of run 30f's failing path that
the derates took. Sign-off, the layout flow and the hand-off views read the constraints as before.

The figures below are synthesis's own summary and a timing of its netlist at the slow corner with the
constraints' budgets on ideal clocks (``cons*_ready``, worst of each port):

.. table:: Top synthesis before and after commit ``9f55f02``

   ===============================  ==================  ==================
   Figure                           Before              After
   ===============================  ==================  ==================
   cells                            39,388              39,192
   area                             88,222.0 um2        88,166.1 um2
   clock, by synthesis's estimate   missed by 87 ps     met, 1 ps to spare
   ready inputs, ideal clocks       +99.9 to +180.8 ps  +201.3 to +214.8 ps
   ===============================  ==================  ==================

An RTL variant of the output stage was also synthesized, in which ready only picks one of two next states
formed ahead of it. Synthesis still put ready four gates deep (+166.0 to +214.4 ps with the old
constraints, +208.4 to +224.4 ps with the new ones), so it would bring little beyond the constraints and
would draw new mutants. It was not kept, and the RTL is unchanged.

Run 31a: the top laid out again
-------------------------------

The top was laid out from synthesis on one machine of 15 cores at 8 threads, with the partition's layout,
views and GDS unchanged. Against runs 30b and 30c the route stage's setup repair ended at -50.5 ps (TNS
-2,671 ps, 144 endpoints) where it had ended at -111.9 ps (-8,571 ps, 193 endpoints). The hold stage
inserted 12,825 hold buffers and ended at -15.4 ps. Every detailed route closed with no violation, and
the output ECO left no pin over the slew limit. The flow's final timer gave -23.5 ps, TNS -274 ps and
+28.2 ps of hold, with the consumer ports timed 30 ps tighter. Its worst path is ``cons3_ready`` to the
clock gate of port 3's take registers.

The sign-off's slack and electrical checks alone (``--only slack,electrical``) on run 31a's final DEF (md5
``a0660a695f8411``):

::

  PASS  electrical   13 of 13 items passed, 2335 s
  OPEN  slack        41 of 42 items passed, 2338 s
          fail setup/func/SS: -0.002396 ns (at least 0), u_core.g_output[3].u_output.take_q$_SDFF_PP0_/QN to u_core.port_onehot_q[2][0]$_SDFFE_PP0P_/D; 1 of 46300 endpoints miss, by 0.002396 ns in all
  figures: period_ns=0.941 setup_slack_ns=-0.002396 hold_slack_ns=0.003371

The ready paths now meet. One register path misses by 2.4 ps, and the flow's extraction gives it +8.0 ps.
Two hold buffers at its end took 60 ps at the slow corner and left it 57.9 ps of hold at the fast corner.
Flat timing of run 31a failed func SS by 2.8 ps on the same path, with the ready inputs at +11.2 to
+28.3 ps and the consumer outputs at +14.1 ps or more.

Runs 31b and 31c: a setup stage after the clock trim
----------------------------------------------------

Run 31b added the stage ``5_5_setup`` with a setup repair that could only resize cells, swap pins and swap
threshold voltages, aiming 15 ps past zero with the hold margin kept at both corners. It changed no cell,
because the repair found no step worth its area.

In run 31c (commit ``154bf17``) the stage instead removes, one at a time, each hold buffer on a path
within 15 ps of the clock where every hold path through the buffer keeps the 20 ps hold margin at the fast
corner without the buffer's delay. It then routes the joined nets again:

::

  setup_eco: hold38852 goes, setup 8.0 ps at u_core.port_onehot_q[2][0]$_SDFFE_PP0P_/D, hold 57.9 ps less 11.7 ps
  setup_eco: 21 hold buffers removed
  setup_eco: 0 cells moved or changed, 19 nets routed again
  setup_eco: 0 pins over the slew limit on the extracted routes

.. table:: Flow's timer at the final stage, slow corner (consumer ports timed 30 ps tighter)

   ==========================  ==============  ==============  ==============
   Figure                      Run 30f         Run 31a         Run 31c
   ==========================  ==============  ==============  ==============
   WNS                         -42.4 ps        -23.5 ps        -23.5 ps
   TNS                         -1,266 ps       -274 ps         -191 ps
   hold                        +18.0 ps        +28.2 ps        +28.2 ps
   router violations           0               0               0
   pins over 320 ps            0               0               0
   ==========================  ==============  ==============  ==============

Run 31c's final DEF has md5 ``f9925eeba975f5``. Runs 31b and 31c restarted from the stage they changed.
No rebuild from an empty build folder was done.

Flat timing and own checks on run 31c
-------------------------------------

``scripts/flat_timing.tcl`` read the netlists and extractions of both levels' sign-off (96,488 endpoints in
func, none without a clock or a constraint):

.. table:: Flat timing (ps)

   ==============  ========  ========  ========
   Mode, corner    Run 30f   Run 31c   Hold 31c
   ==============  ========  ========  ========
   func SS         -20.1     +8.2      +10.8
   func FF         +137.1    +167.8    +4.4
   shift SS        +359.6    +372.4    +10.8
   shift FF        +644.7    +649.9    +4.4
   ==============  ========  ========  ========

The worst func SS path is port 3's take register to ``u_core.port_onehot_q[2][3]`` (+8.2 ps), then a
credit path (+9.8 ps) and ``cons3_ready`` to its clock gates (+11.2 ps). The worst hold is on
``cons3_ready`` at the fast corner (+4.4 ps). ``make flat-timing-cases`` failed on both bad cases, as it
must.

The other own checks on run 31c all passed:

- clock report, routed: partition clock pins within 4.2 ps at SS and 4.5 ps at FF, and top registers
  +12.6 ps and +17.8 ps from the partitions (aim within 20 ps);
- scan shift through all 16 chains;
- SLVT at 8.04% of the top's cells;
- six channels of at most 12 um;
- idle power at 7.8% of busy power at TT (3.40 against 43.48 mW).

Sign-off of run 31c
-------------------

The top's sign-off (``signoff run signoff/rxb_top.toml -j 12 --record``) ran on the tree of commit
``154bf17`` (final DEF md5 ``f9925eeba975f5``), beside CI, with the partition's sign-off folder of
runs/2026-12-23-signoff (same partition DEF). It took 11,111 s and ended:

::

  FAIL  slack        42 of 43 items passed, 5996 s
          fail pending/setup/func/SS: nothing fails under the pending row rxb_top:slack:setup/func/SS: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
          fail rxb_bank: build/signoff/rxb_bank/report.json says PASS, but changed since: rtl/top/rxb_credit.sv, rtl/top/rxb_config.sv, rtl/top/rxb_output_stage.sv, rtl/top/rxb_core.sv, rtl/top/rxb_top.sv
  SIGNOFF FAIL rxb_top (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, size, structure, design, equiv, bench, coverage, crossings, placement,
gatesim, rtl, mutants, lvs, power, drc, parasitics, electrical (13 of 13), corners, grid, macros, ir,
exceptions, clocks, constrained, sdc, routing and goals.

Both failures are of the run's inputs, not of the layout:

- The slack check met every mode and corner, and failed only on the pending row of run 30f's miss. The
  run read ``signoff/pending`` when it started, and the row was taken out during the run. The slack check
  alone on the same build, with the row gone (``--only slack``), passed:

  ::

    PASS  slack        42 of 42 items passed, 2702 s
    figures: period_ns=0.941 setup_slack_ns=0.008536 hold_slack_ns=0.003369

- The levels check counts the partition's SIGNOFF PASS against every source file that its configuration
  reads, and that run predates the top RTL of commit ``17ba396``. The partition's layout is unchanged, but
  its sign-off has to run again on the current tree. It was not run in this session, since it takes about
  110 minutes. ``signoff/pending`` lists it.

.. table:: Sign-off timing of the top (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         +8.5      +12.6
   func FF         +166.8    +3.4
   shift SS        +372.1    +12.6
   shift FF        +649.9    +3.4
   ==============  ========  ========

The worst setup path is port 3's take register to ``u_core.port_onehot_q[2][3]``, and the worst hold path
is ``cons3_ready`` to port 3's head register at the fast corner. The worst slew in the func SS report is
303.9 ps against 320 ps. ``--record`` wrote the top's 24 figures to ``runs/signoff.csv``: setup +8.5 ps,
hold +3.4 ps, 289.2 mW, 39,184 synthesized cells, 10,946.3 um2 of the top's cells and 96,910 timed
endpoints. ``scripts/ir_sum.py`` on both levels' reports gives the top 1.192% (VDD) and 1.111% (VSS), and
1.781% and 1.822% with the partition's.

What was not run: the partition's sign-off on the current tree, and so a whole run of the top with a
passing levels check; the hand-off views; a rebuild from an empty build folder.
