Top layout of the timing changes
================================

Run 29's layout missed setup by 9.5 ps at func SS in the sign-off's slack check, on paths through the
decode of a PORT write and through the credit count's batch term, and flat timing missed the consumer VC
outputs by 33.7 ps (runs/2026-12-23-top-relayout, runs/2026-12-23-signoff). Commit ``17ba396`` changed the
top's RTL for those reports:

- the configuration decoder registers one PORT-write strobe per VC, so the core's request mask reads a
  register instead of decoding the written VC;
- the credit count forms its sums with and without the batch ahead of the send decision, which only
  selects between them;
- each output stage gives the VC, type and error fields a select register of their own, since the first
  data slice's copy drove 72 loads and launched every failing consumer output.

Behaviour is unchanged: the core unit testbench passed at 8 VCs, the sign-off's bench and coverage checks
passed on the changed RTL (``--only lock,design,bench,coverage``), ``make bench-vc12`` passed its six runs,
and the sign-off's mutant check alone caught 26 of 30 and 20 of 20 in control logic.

The top was synthesized and laid out again on one machine of 15 cores at 8 threads, with the partition's
layout, views and GDS unchanged (final DEF md5 ``e6b1392c80d011``). Runs 30a to 30f are one chain: each
restarted from the stage its change touched.

Run 30a: buffers of the repair on global routes overflow the north end
-----------------------------------------------------------------------

Synthesis to the tree went as before (tree stage: -94.7 ps, TNS -10,545 ps at the flow's timer). The
setup repair on global routes started at -146.0 ps with 1,544 endpoints, sized cells to -94.9 ps, and
then inserted 6,235 buffers, which took it only to -88.1 ps while TNS grew from -9,197 to -14,008 ps. The
reroute of what they touched overflowed by 330,650 against 46,073 in run 29:

::

  [INFO GRT-0752] Incremental routing of 4 nets left an overflow of 330650.
  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 152% near (267.9, 540.4) um.
  route: 425 pins over the slew limit on global routes, 1253 within 20% of it, 1072 buffers to strengthen
  worst slack max -247.62
  tns max -40208.11

The worst paths then ran from partition 7's read bus into port 0's output stage through chains of BUFx3
rebuffers of 90 to 145 ps each, detoured through the crowded foot of the north end. The run was stopped
in its first detailed route.

Run 30b: the route stage's repair skips buffering
-------------------------------------------------

The setup repair on global routes now runs with ``-skip_buffering``. It still inserted 1,161 buffers by
its other moves, ended at -111.9 ps (TNS -8,571 ps, 193 endpoints), and its reroute overflowed by 75,945
on 17 gcell edges. After the slew step the route stage stood at -114.8 ps and routed with no violation.
In the hold stage the setup repair after the hold buffers (11,413 of them, as in run 29) inserted 2,083
buffers; 28,524 nets were routed again, against 21,870 in run 29, and the detailed router stopped with
391 violations at x 139 to 142 um, y 551 to 557 um, the foot of the north end:

::

  [WARNING DRT-9910] 391 violations are left after 24 rounds; this call does not close the route.
  [ERROR RCX-0577] 181 faults of the layout; no parasitics are kept.

Run 30c: the hold stage's setup repair skips buffering too
----------------------------------------------------------

With ``-skip_buffering`` there as well, the repair inserted 54 buffers, 23,628 nets were routed again, and
the route closed with no violation. The output ECO's three slew passes found 127, 15 and 10 pins over the
limit. The final stage's timer gave -42.2 ps (TNS -1,255 ps, consumer ports timed 30 ps tighter) and
+18.0 ps of hold, but a probe of the final extraction with the ECO's own slew check found eight pins over
320 ps: seven on read-bus nets from outputs of partitions 6 and 7 to one gate each in the north end (325
to 375 ps), whose driver cannot be made stronger, and one behind a BUFx3. A first sign-off of this layout
was stopped after its design check.

Runs 30d to 30f: buffers halfway on the nets that cannot be strengthened
------------------------------------------------------------------------

The output ECO now gives each net over the limit with one load and no buffer to strengthen (a partition's
output, or a buffer with no stronger master) a buffer halfway between driver and load, every other cell
held, and alternates that with the slew passes:

- run 30d: one halving after the three passes; seven nets halved, three pins left (up to 332 ps);
- run 30e: two strengthening passes after it; one pin left, a BUFx16f at 324 ps;
- run 30f: up to three rounds of halving and strengthening:

::

  eco: 7 nets over the slew limit without a buffer to strengthen get a buffer halfway
  eco: pass 4, 3 pins over the slew limit on the extracted routes, 3 buffers to strengthen
  eco: 0 nets over the slew limit without a buffer to strengthen get a buffer halfway
  eco: pass 5, 3 pins over the slew limit on the extracted routes, 3 buffers to strengthen
  eco: 1 nets over the slew limit without a buffer to strengthen get a buffer halfway
  eco: pass 6, 0 pins over the slew limit on the extracted routes, 0 buffers to strengthen
  eco: 0 pins over the slew limit on the extracted routes at the end

Every detailed route of run 30f closed with no violation. Its final DEF (md5 ``69b34661bb173e``), built on
commit ``2f7f7ac``, is the top of the sign-off below.

.. table:: Flow's timer at the final stage, slow corner (consumer ports timed 30 ps tighter)

   ==========================  ==============  ==============  ==============
   Figure                      Run 29          Run 30c         Run 30f
   ==========================  ==============  ==============  ==============
   WNS                         -41.6 ps        -42.2 ps        -42.4 ps
   TNS                         -2,449 ps       -1,255 ps       -1,266 ps
   hold                        +28.2 ps        +18.0 ps        +18.0 ps
   router violations           0               0               0
   pins over 320 ps (probe)    --              8               0
   ==========================  ==============  ==============  ==============

The flow's worst paths are, as in run 29, the consumer ready inputs into port 3's output stage with the
30 ps margin.

The commit ``3758064`` changed only comments in the route and hold scripts, after run 30c. Run 30d's
make reran those two stages for it and gave the same figures in every line of their logs (route stage
-114.8 ps, 11,413 hold buffers, 54 setup buffers, 23,628 nets, hold stage -40.0 ps).

What was not run: a rebuild of the top from an empty build folder on commit ``2f7f7ac``; each of runs 30b
to 30f restarted from the stage that its change touched.

Sign-off of run 30f
-------------------

The top's sign-off (``signoff run signoff/rxb_top.toml -j 12 --record``) started at once on the tree of
commit ``2f7f7ac``, with the partition's sign-off folder of runs/2026-12-23-signoff (same partition DEF).
The lines it had printed when this record was written, 2 h in:

::

  PASS  size         2 of 2 items passed, 104 s
  PASS  structure    6 of 6 items passed, 111 s
  PASS  design       14 of 14 items passed, 151 s
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  bench        15 of 15 items passed, 236 s
  PASS  placement    4 of 4 items passed, 276 s
  PASS  coverage     3 of 3 items passed, 310 s
  PASS  crossings    4 of 4 items passed, 480 s
  PASS  gatesim      24 of 24 items passed, 762 s
  PASS  mutants      2 of 2 items passed, 1529 s
  PASS  rtl          7 of 7 items passed, 1637 s
  PASS  grid         7 of 7 items passed, 2681 s
  PASS  macros       7 of 7 items passed, 2958 s
  PASS  lvs          7 of 7 items passed, 6017 s
  PASS  power        3 of 3 items passed, 6787 s
  PASS  electrical   13 of 13 items passed, 7165 s
  PASS  parasitics   3 of 3 items passed, 7170 s
  PASS  corners      11 of 11 items passed, 7176 s
  OPEN  slack        41 of 42 items passed, 7176 s
          fail setup/func/SS: -0.018286 ns (at least 0), cons3_ready to u_core.g_output[3].u_output.select_q[0][2]$_SDFF_PP0_/D; 30 of 46300 endpoints miss, by 0.309 ns in all

The slack check is OPEN because ``signoff/pending`` still held run 29's row when the run started. In its
reports every mode and corner meets hold, and every one meets setup but func SS, which misses by 18.3 ps
at 30 endpoints; its five reported misses all run from ``cons3_ready`` into port 3's output stage:

::

  cons3_ready  u_core.g_output[3].u_output.select_q[0][2]   -18.3 ps
  cons3_ready  u_core.g_output[3].u_output.select_q[3][0]   -16.3 ps
  cons3_ready  u_core.g_output[3].u_output.select_side_q[2] -15.5 ps

The worst path's capture clock arrives about 108 ps before the reference register of the port budgets
(``u_core.g_output[3].u_output.entry_data[0][74]``), and the input carries a hold buffer of 37 ps ahead of
two rebuffers; the logic from the pin to the select register's D takes 297 ps with those buffers. The
worst slew in the func SS report is 313.7 ps against 320. None of run 29's failing paths (the PORT write's
decode, the room and granted adders, the consumer VC outputs) is among the reported ones.

Flat timing (``scripts/flat_timing.tcl`` on the sign-off's netlists and extraction, 96,492 endpoints in
func, none without a clock or a constraint):

.. table:: Flat timing of run 30f (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         -20.1     +15.7
   func FF         +137.1    +8.9
   shift SS        +359.6    +15.7
   shift FF        +644.7    +8.9
   ==============  ========  ========

func SS fails on the same ``cons3_ready`` paths (TNS -358.6 ps); the consumer outputs, which failed by
33.7 ps on run 29, now pass, and ``make flat-timing-cases`` failed on both bad cases as it must. Own
checks on run 30f: the clock report (partition clock pins within 12.1 ps
at SS and 12.3 ps at FF routed, top registers +1.2 ps and -0.8 ps from the partitions), the scan shift of
all 16 chains (2,714 to 2,715 flops), SLVT 9.99% of the top's cells, six channels of at most 12 um, and
idle power (top 7.3%, partition 1.1% of busy power at TT) all passed.

What was not run or had not ended at landing: the top sign-off's drc, routing, ir and timing audit, so
``runs/signoff.csv`` was not rewritten; the IR sum and the hand-off views on this layout.

Next: the ready inputs of port 3. Three causes show in the path: the capture registers' early clock, the
hold buffer on the input, and the ready cone's fan-out to nine select copies; each needs a layout and a
sign-off of its own.
