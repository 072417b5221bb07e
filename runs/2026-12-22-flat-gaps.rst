Flat timing: registers without a clock and endpoints without a constraint
=========================================================================

Cause
-----

The sign-off command's notes on closing (``signoff help closing``, section asap7) say that a stock flow's
timer passes no rising edge through a clock gate whose enable or test enable is held at 1, so that the
registers behind it go untimed, while the sign-off times them. In mode ``shift`` the top's constraints hold
``scan_en`` at 1 by case analysis, and ``scan_en`` drives the test enable of every clock gate of the top,
among them the eight gates of the partition clocks. Flat timing (``scripts/flat_timing.tcl``) reported the
worst slack of the paths that the timer found, and counted neither registers without a clock nor endpoints
without a constraint, so such registers would have passed it unseen.

Probe of the timer
------------------

A netlist of two ``DFFHQNx1`` registers behind one ``ICGx1`` gate, with a 1 ns clock set as propagated and
input and output delays of 0, was timed by the place-and-route tool's timer at the slow corner (RVT), with
the gate's test enable, then its enable, held at 1 and at 0 by case analysis and left free. The path from the
first register to the second had 909.41 ps of slack in every case, with the same 18.41 ps of clock network
delay through the gate. So the timer that runs flat timing does time registers behind a gate held open; the
note describes another timer. The probe's files were scratch and are not committed; its netlist was:

::

  module t (input clk, input se, input en, input d, output q);
    wire gclk, q1;
    ICGx1_ASAP7_75t_R g (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
    DFFHQNx1_ASAP7_75t_R f1 (.CLK(gclk), .D(d), .QN(q1));
    DFFHQNx1_ASAP7_75t_R f2 (.CLK(gclk), .D(q1), .QN(q));
  endmodule

Change
------

Flat timing now runs the timer's constraint check for registers and latches without a clock and for
unconstrained endpoints after reading the constraints, writes both lists to ``MODE_CORNER.gaps.txt`` beside
its other reports, and fails if either is not empty, or if a line of the check is not understood, or if a
count differs from its list. ``make flat-timing-cases`` runs it on two bad cases in ``tests/cases``, each
added to the top's constraints through ``FLAT_EXTRA_SDC``, and fails unless each stops with its own FAIL
line; ``make signoff`` runs it after the flat runs.

Results
-------

The new script ran on the sign-off folders of the whole ``make signoff`` run of a clean clone of commit
``45a83f2`` on this machine (same final DEFs as runs/2026-12-22-whole-signoff, md5 ``1b336e7b455260`` for
the top and ``e6b1392c80d011`` for the partition):

.. table:: Flat timing with the constraint check, build of commit 45a83f2

   ==============  ==========  ==================  =============  ========  ========
   Mode, corner    Endpoints   Without a clock     Unconstrained  Setup     Hold
   ==============  ==========  ==================  =============  ========  ========
   func SS         96,427      0                   0              +15.0     +23.7
   func FF         96,427      0                   0              +162.2    +6.4
   shift SS        96,411      0                   0              +422.8    +23.7
   shift FF        96,411      0                   0              +673.8    +6.4
   ==============  ==========  ==================  =============  ========  ========

Slacks are in ps and equal those of the whole run of commit ``3a155aa``. Each run took about 25 seconds on
4 threads.

The bad cases, func SS:

::

  cases: flat_clock_held.sdc fails as expected: FLAT FAIL: 3676 register or latch clock pins get no clock,
    first u_bank3/g_bus[0].u_station.north_data[0]$_DFFE_PP_/CLK
  cases: flat_output_free.sdc fails as expected: FLAT FAIL: 1 endpoints are unconstrained, first crd_valid

A wrong expectation was also seen to fail the target: with the second case expected to report registers
without a clock, it stopped with ``stopped without its FAIL line``.

What the check does not see
---------------------------

A first version of the second case declared the paths to ``crd_valid`` false. The timer does not count an
endpoint reached only by false paths as unconstrained, and flat timing passed. So the check does not see
paths that the constraints cut; the top's constraints cut only the hold check from ``rst_n``
(``set_false_path -hold``).

Timing views one corner a session
---------------------------------

The same notes, corrected, say that with several corners loaded the fast view of a block gets the slow
clock-to-output, which hides hold misses at the top. The partition's views stage writes each corner in a
session of its own, from constraints without driving cells. In the build above, the first entry of the
clock-to-output table of ``rbn_data[2047]`` reads 492.26 ps at SS, 339.07 ps at TT and 251.02 ps at FF,
so the fast view holds the fast delays.
