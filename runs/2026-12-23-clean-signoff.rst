Sign-off of both levels from an empty build folder
==================================================

The steps of ``make signoff`` were run one by one on the tree of commit ``23f0cdf``, whose RTL, constraints,
flow and sign-off configuration are those of commit ``154bf17`` (run 31c), with ``build/`` a link to an empty
folder on a newly provisioned machine of 15 cores. The pending list of that commit is empty.

Layouts
-------

- ``make LEVEL=rxb_bank gds`` took 9 minutes from the RTL, and its final DEF is the file of the earlier
  whole runs (md5 ``e6b1392c80d011``). ``make LEVEL=rxb_bank views`` wrote the abstract and one timing view
  a corner, each in a session of its own.
- ``make LEVEL=rxb_top gds`` took 13 minutes from the RTL, beside the partition's sign-off, and its final DEF
  is run 31c's file (md5 ``f9925eeba975f5``). The flow repeats at its fixed thread count, so every flow
  figure of run 31c stands (runs/2026-12-23-port-synthesis).

Partition sign-off
------------------

``signoff run signoff/rxb_bank.toml -j 4 --record`` took 76 minutes, beside the top's layout and then the
top's sign-off:

::

  PASS  slack        36 of 36 items passed, 809 s
  PASS  mutants      2 of 2 items passed, 2228 s
  PASS  sdc          20 of 20 items passed, 4551 s
  figures: ... period_ns=0.941 setup_slack_ns=0.042736 hold_slack_ns=0.006738 timed_endpoints=20153 ...
  SIGNOFF PASS rxb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its 23 figures to ``runs/signoff.csv``, which did not change: every figure equals the
recorded one to the precision printed.

Top sign-off
------------

A first whole run, ``signoff run signoff/rxb_top.toml -j 11 --record``, started 13 minutes after the
partition's, once the top's layout had ended. It took 8,819 s and ended:

::

  PASS  slack        42 of 42 items passed, 3980 s
  PASS  drc          3 of 3 items passed, 5215 s
  PASS  sdc          20 of 20 items passed, 6886 s
  PASS  lvs          7 of 7 items passed, 7805 s
  PASS  routing      5 of 5 items passed, 8819 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rxb_bank: no run of its own has judged this GDS; see 'signoff help levels'
  figures: ... power_mw=31.149 period_ns=0.941 setup_slack_ns=0.008536 hold_slack_ns=0.003369 ...
  SIGNOFF FAIL rxb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna,
  rebuilt, faults, record

Every other check passed, with run 31c's timing (setup +8.5 ps at func SS, hold +3.4 ps at func FF). The
levels check judges the partition's folder when the top's run starts (its line gives 0 s), and the
partition's run, which empties its folder when it starts, had not ended then. The power check read the
folder before it ended too, so the top's power counted no partition power: 31.1 mW, against 289.2 mW on run
31c with the partition's report in place, and the top's drop came out at 1.061% and 1.019% where run 31c gave
1.192% and 1.111%. The account in runs/2026-12-23-signoff, that the partition's run reached the top's levels
check late in the top's run, is wrong for this reason: the top's sign-off has to start after the partition's
has ended, as ``make signoff`` orders them. ``--record`` of this run was not kept.

The levels check alone on the same build after the partition's run had ended
(``--only levels``, its own folder) passed 1 of 1 in 56 s.

A second whole run with the same command (``-j 12``) started once the partition's had ended. It took
7,893 s and ended:

::

  PASS  slack        42 of 42 items passed, 4328 s
  PASS  electrical   13 of 13 items passed, 4325 s
  PASS  drc          3 of 3 items passed, 3995 s
  PASS  lvs          7 of 7 items passed, 4068 s
  PASS  ir           2 of 2 items passed, 6067 s
  PASS  routing      5 of 5 items passed, 7893 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=289.17 period_ns=0.941 setup_slack_ns=0.008536 hold_slack_ns=0.003369 ...
  SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the partition's SIGNOFF PASS this is SIGNOFF PASS at both levels on the same tree. ``--record`` left
``runs/signoff.csv`` unchanged, since every figure equals run 31c's sign-off (setup +8.5 ps at func SS, hold
+3.4 ps at func FF, 289.2 mW). ``scripts/ir_sum.py`` on both levels' reports gives the top 1.192% (VDD) and
1.111% (VSS), and 1.781% and 1.822% with the partition's.

Flat timing and own checks
--------------------------

``scripts/flat_timing.tcl`` read the partition's sign-off folder and the netlist and extraction of the top's
first run above, in both modes at both corners, and gave run 31c's figures. It ran again on the second run's
folder, whose netlist is the same file and whose slow-corner extraction differs from the first's in its
bytes, and gave the same figures:

.. table:: Flat timing (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         +8.2      +10.8
   func FF         +167.8    +4.4
   shift SS        +372.4    +10.8
   shift FF        +649.9    +4.4
   ==============  ========  ========

No register was without a clock and no endpoint without a constraint, and ``make flat-timing-cases``
failed on both bad cases, as it must.

The own checks on the rebuilt layouts gave run 31c's figures: the clock report (partition clock pins within
4.2 ps at SS and 4.5 ps at FF, top registers +12.6 ps and +17.8 ps from the partitions), the partition's
floorplan check, the four-state reset run, scan shift through 4 chains in the partition and 16 in the top,
SLVT at 0% and 8.04%, six channels of at most 12 um, and idle power at 7.8% of busy power at TT.

Hand-off
--------

``make handoff``, ``make handoff-cases`` and ``make handoff-boundary`` ran on these layouts (5.6 minutes at
4 threads) and passed. Every view of both levels read back at each corner and mode, each GDS check passed,
and each bad case failed as it must. The boundary table and the other figures are in Chatham-RXB Integration
Notes, section Partition models against flat timing. The hand-off constraints of mode ``func``, timed with
the partition's model and the place-and-route tool's own extraction at the slow corner, read -0.2 ps of
setup on ``u_credit.pick_claim[0]`` to ``u_credit.room_borrow_room[11]``, where the sign-off meets every
path by at least +8.5 ps.

CI
--

Commit ``324ee39`` compiles the 12-VC bench's timed initial processes without optimization. Their main
coroutine holds every test inlined, about 122,000 lines of C++ in one function; that one file took 22.7
minutes alone with the default optimization and takes 35 s without. CI on a clean clone of ``324ee39`` with
an empty home passed all ten steps in 905 s beside the top's sign-off, the bench step the longest (905 s)
and the 12-VC bench 123 s, where it took 1,714 s on commit ``bd20c60``. The four 12-VC runs that fail on the
top RTL of commit ``e3c6466`` (creditedge, batchgrant, turns, vcstatus) failed there again with the new
build.
