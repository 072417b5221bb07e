Whole sign-off of commit 474bf55
================================

Commit ``474bf55`` holds run 22's flow (commit ``877fdc0``), flat timing that counts the top's port budgets
from the top's own registers (commit ``58a1f58``, runs/2026-12-21-flat-reference) and the bench's checks at
the SRAM models (runs/2026-12-21-bench, section Checks at the SRAM models). A clean clone of it ran
``make signoff SIGNOFF_FLAGS=--record`` with an empty ``build/``: both levels from the RTL to GDS, the
partition's sign-off beside the top's layout, the top's sign-off, flat timing in both modes at the slow and
fast corners, the clock report, the floorplan check, the four-state run and the own checks. It took 134
minutes and ended ``signoff: every step passed``. Its figures are in ``runs/signoff.csv`` (commit
``880bee9``).

An earlier clean run of commit ``58a1f58`` was stopped ten minutes into the top's sign-off, after its
partition had passed, so that the record would include the new bench. The top's final DEF of both runs is
the same file as run 22's.

Verdicts
--------

::

  SIGNOFF PASS rxb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rxb_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
  faults, record

The top's checks, times from the start of its sign-off:

::

  OPEN  mutants      1 of 2 items passed, 752 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  electrical   13 of 13 items passed, 2090 s
  PASS  slack        42 of 42 items passed, 2095 s
  PASS  lvs          7 of 7 items passed, 2568 s
  PASS  drc          3 of 3 items passed, 2602 s
  PASS  ir           2 of 2 items passed, 4814 s
  PASS  routing      5 of 5 items passed, 5303 s
  PASS  levels       1 of 1 items passed, 0 s

The mutant check's survivors are 6, 8, 9, 25 and 30, those that runs/2026-12-21-bench gives, and the
control draw caught 20 of 20.

Figures
-------

.. table:: Release 1.0 against commit 474bf55 (sign-off unless marked)

   ====================================  ============================  ============================
   Item                                  Release 1.0 (``a7267db``)     Commit ``474bf55``
   ====================================  ============================  ============================
   partition verdict                     PASS, 28 passed               PASS, 28 passed
   partition setup / hold                +42.7 / +6.7 ps               +42.7 / +6.7 ps
   top verdict                           OPEN, 27 passed               OPEN, 28 passed
   top open checks                       mutants, electrical           mutants
   top setup / hold                      +18.2 / +14.7 ps              +8.4 / +6.3 ps
   top pins over the slew limit, SS      282                           0
   top mutants, all / control            22 of 30 / 19 of 20           25 of 30 / 20 of 20
   top static drop, VDD / VSS            1.154% / 1.105%               1.151% / 1.111%
   summed drop, VDD / VSS                1.743% / 1.816%               1.740% / 1.822%
   flat setup, func SS                   -10.7 ps                      +8.0 ps
   flat hold, worst                      +7.8 ps                       +6.2 ps (FF)
   partition clock pins, flow, SS        17.0 ps                       13.1 ps
   top against partitions, flow, SS      +5.3 ps                       +5.8 ps
   top cell area                         10,834.9 um2                  10,927.2 um2
   ====================================  ============================  ============================

Flat timing uses the top register nearest the mean arrival of the top's registers as the reference of the
port budgets in this run and the partition register that the mean of every register gave in release 1.0, so
the two flat rows do not count from the same register. With release 1.0's reference, run 22's layout missed
by 19.8 ps (runs/2026-12-21-flat-reference).

.. table:: Flat timing of commit 474bf55 (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         +8.0      +20.0
   func FF         +162.9    +6.2
   shift SS        +422.9    +20.0
   shift FF        +673.9    +6.2
   ==============  ========  ========

The other project checks of the run passed: the partition's floorplan check, the four-state reset run
(no unknown control output from the fourth edge), the scan shift of 4 chains of 917 and 918 flops in the
partition and 16 of 2,712 to 2,714 in the top, the SLVT share (0% in the partition, 9.96% in the top), six
channels of 9.98 um, the summed drop, and idle power at 1.1% (partition) and 7.2% (top) of busy power at TT.

The clock report at the slow corner, on the flow's extraction, put the partition clock pins within 13.1 ps
(438.1 to 451.2 ps) and the top's registers 5.8 ps after the partitions' mean. At the fast corner, which
``make clock-report`` does not run, ``scripts/clock_report.tcl`` with ``CORNER=FF`` on the same layout gave a
spread of 20.1 ps (251.2 to 271.3 ps), with partitions 6 and 7 the latest and partition 3 the earliest at
the fast corner, against 15 ps.

The cause is the share of wire in each partition's clock path. A one-off query, not kept in the repository,
walked back from three partition clock pins on the routed layout with the flow's extraction and without
derates, one session a corner:

.. table:: Clock path to three partition pins, cells and wires (ps)

   =========  ==========================================  ===============  ===============
   Pin        Path after the root                         Slow corner      Fast corner
   =========  ==========================================  ===============  ===============
   u_bank3    4 x BUFx12, 2 x BUFx4, BUFx6f (L), ICGx1    361.2 + 68.0     181.6 + 65.0
              (R)
   u_bank6    5 x BUFx12, BUFx4, ICGx2 (SL)               340.7 + 93.0     177.9 + 88.7
   u_bank2    5 x BUFx12, BUFx2, ICGx2 (SL)               352.7 + 89.5     178.8 + 84.9
   =========  ==========================================  ===============  ===============

Cell delay halves from the slow to the fast corner and wire delay hardly changes, so a path that the tree
stage balanced at the slow corner with more cells and less wire (partition 3, with an extra buffer and an
RVT gate of the weakest drive) arrives early at the fast corner, and one with more wire (partitions 6 and 2)
late. The delay buffers are chosen at the slow corner alone, and the tree stage's timing repair then resizes
the gates, which leave placement as ICGx1 (RVT) and end as five masters from ICGx1 (RVT) to ICGx4 (LVT).

One step was tried at the tree stage only and not kept: every partition gate given ICGx2 (SLVT) before the
delay buffers are chosen, and held through the repair. The tree stage's clock report then gave a spread of
15.4 ps at the slow corner and 18.0 ps at the fast one, against 10.6 ps and 20.8 ps with the committed flow;
the one-buffer steps of the delay loop (up to 8.5 ps from the aim) now set the slow corner, and the wire
share still sets the fast one. Delay buffers chosen against both corners were not tried.

Not run
-------

``signoff run --release`` was not run on this commit, so release 1.0 stays the release. After the recorded run,
``make handoff``, ``make handoff-cases`` and ``make handoff-boundary`` (``THREADS=4``) passed on this build,
and Chatham-RXB Integration Notes holds the new model-against-flat table. ``make bus-plan`` was run on it afterwards with the
script of commit ``99203a8``, whose timing step takes the top's own reference register as flat timing does,
and Chatham-RXB Bus Plan now holds those tables.
