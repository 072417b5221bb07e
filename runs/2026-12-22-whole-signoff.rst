Whole sign-off of commit 3a155aa
================================

Commit ``3a155aa`` holds the partition assertions that wait for the first reset (commit ``dce9d88``,
runs/2026-12-22-bench), the routed clock report at the fast corner in ``make clock-report`` (commit
``e5f0bcb``) and the balance of the partition clock pins at both corners on the routed layout
(runs/2026-12-22-clock-balance). A clean clone of it ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/``: both levels from the RTL to GDS, the partition's sign-off beside the top's layout, the
top's sign-off, flat timing in both modes at the slow and fast corners, the clock report, the floorplan
check, the four-state run and the own checks. It took 123 minutes and ended ``signoff: every step passed``.
Its figures are in ``runs/signoff.csv`` of the commit that adds this record.

The partition's final DEF is the same file as that of the whole run of commit ``474bf55``; its synthesized
netlist is unchanged by the assertions. The top's final DEF is the same file as that of run 27, the trial of
the new stages (md5 ``1b336e7b455260``).

Commit ``3ee0241`` later moved the two-corner loading of the hold and trim stages into one procedure. The
top's layout, rebuilt with it from this run's synthesized netlist and partition views, gave the same final
DEF (md5 ``1b336e7b455260``); its sign-off was not run again.

An earlier clean run of commit ``e5f0bcb`` (run 22's flow) was stopped 33 minutes in, with the top's layout
built and the partition's sign-off still running, so that the whole run would hold the clock balance.

Verdicts
--------

::

  SIGNOFF PASS rxb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rxb_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
  faults, record

The top's checks, times from the start of its sign-off:

::

  OPEN  mutants      1 of 2 items passed, 725 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  lvs          7 of 7 items passed, 1085 s
  PASS  electrical   13 of 13 items passed, 2292 s
  PASS  slack        42 of 42 items passed, 2295 s
  PASS  drc          3 of 3 items passed, 2439 s
  PASS  ir           2 of 2 items passed, 4418 s
  PASS  routing      5 of 5 items passed, 4831 s
  PASS  levels       1 of 1 items passed, 0 s

The survivors are 6, 8, 9, 25 and 30, as before, and the control draw caught 20 of 20.

Figures
-------

.. table:: Commit 474bf55 against commit 3a155aa (sign-off unless marked)

   ====================================  ============================  ============================
   Item                                  Commit ``474bf55``            Commit ``3a155aa``
   ====================================  ============================  ============================
   partition verdict                     PASS, 28 passed               PASS, 28 passed
   partition setup / hold                +42.7 / +6.7 ps               +42.7 / +6.7 ps
   top verdict                           OPEN, 28 passed               OPEN, 28 passed
   top open checks                       mutants                       mutants
   top setup / hold                      +8.4 / +6.3 ps                +18.1 / +6.4 ps
   top mutants, all / control            25 of 30 / 20 of 20           25 of 30 / 20 of 20
   top lines / branches                  99.69% / 98.55%               99.69% / 98.58%
   top static drop, VDD / VSS            1.151% / 1.111%               1.151% / 1.111%
   summed drop, VDD / VSS                1.740% / 1.822%               1.740% / 1.822%
   flat setup, func SS                   +8.0 ps                       +15.0 ps
   flat hold, worst                      +6.2 ps (FF)                  +6.4 ps (FF)
   partition clock pins, flow, SS        13.1 ps                       7.6 ps
   partition clock pins, flow, FF        20.1 ps                       13.8 ps
   top against partitions, flow, SS/FF   +5.8 / +1.5 ps                +4.0 / +0.6 ps
   top cell area                         10,927.2 um2                  10,907.4 um2
   ====================================  ============================  ============================

.. table:: Flat timing of commit 3a155aa (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         +15.0     +23.7
   func FF         +162.2    +6.4
   shift SS        +422.8    +23.7
   shift FF        +673.8    +6.4
   ==============  ========  ========

The clock report (``make clock-report``, on the flow's extraction, without derates) now runs the routed
layout at both corners:

.. table:: Clock arrivals after the ``clk`` pin, commit 3a155aa (ps)

   ===============================  ======================  ======================  ======================
   Clock pins                       Tree stage, SS          Routed, SS              Routed, FF
   ===============================  ======================  ======================  ======================
   partition clock pins             406.8 to 417.3          440.6 to 448.2          257.4 to 271.3
   partitions' registers, mean      782.9                   815.5                   464.5
   top registers, mean              782.1                   819.4                   465.1
   port registers                   772.2 to 803.5          804.9 to 844.6          451.2 to 492.3
   ===============================  ======================  ======================  ======================

The partition clock pins are within 7.6 ps at the slow corner and 13.8 ps at the fast one, against 15 ps;
the top's registers meet the partitions' within 4.0 ps and 0.6 ps, against 20 ps.

The other project checks of the run passed: the partition's floorplan check, the four-state reset run,
the scan shift of 4 chains of 917 and 918 flops in the partition and 16 of 2,712 to 2,714 in the top, the
SLVT share (0% in the partition, 10.02% in the top), six channels of 9.98 um, the summed drop, and idle
power at 1.1% (partition) and 7.2% (top) of busy power at TT.

Repeat on commit e973e0b
------------------------

A clean clone of commit ``e973e0b`` (the flow of commit ``3ee0241``, no RTL, constraint or flow change
since) ran ``make signoff SIGNOFF_FLAGS=--record`` again with an empty ``build/`` on a newly provisioned
machine of 15 cores. It took 137 minutes and ended ``signoff: every step passed``. The final DEFs are the
same files as above (top md5 ``1b336e7b455260``, partition md5 ``e6b1392c80d011``), the verdicts are the
same two lines, and every figure of both ``figures:`` lines, the four flat timing figures, the clock
report's arrivals and the own checks' figures came out the same. ``--record`` left ``runs/signoff.csv``
unchanged, since no figure moved.

The five mutant survivors were the same (6, 8, 9, 25 and 30). They were read once more in the RTL
against the rule that an output counts in every cycle, valid or not:

* 6: with the core's gate closed, every core output is at its reset value (an empty consumer port shows
  zeros), and the synchronized reset is low for at least two edges after any fall, so the core's reset
  one edge later shows at no output.
* 8: a station whose valid sticks at 1 loads its data registers every cycle; with no flit they load
  zeros, which is what the clearing load writes.
* 30: a bank raises its pointer error only on a pointer read, and a pointer read and a fresh read share
  the bank's one meta SRAM access a cycle (the partition asserts that at most one of the write, the
  pointer read and the fresh read is on), so on a fresh return no pointer error of that bank is raised.

None of the three gives a test an outcome to observe, so no test was added.

Repeat on commit 45a83f2
------------------------

A clean clone of commit ``45a83f2`` (no RTL, constraint or flow change since commit ``e973e0b``) ran
``make signoff`` without ``--record`` with an empty ``build/`` on another newly provisioned machine of 15
cores. It took 256 minutes, of which the top's sign-off took 10,426 s, and ended ``signoff: every step
passed``. The final DEFs are the same files as above. Without ``--record`` the sign-off's record check runs
and compares each figure with ``runs/signoff.csv``:

::

  SIGNOFF PASS rxb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN rxb_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
  faults

The record check passed at both levels (25 of 25 and 26 of 26 items), and every figure of both
``figures:`` lines equals the recorded one to the precision printed. The mutant survivors were 6, 8, 9, 25
and 30, flat timing passed in both modes at both corners with the same four figures, and the idle power,
scan shift and other own checks gave the same figures. This run's flat timing was the script of commit
``45a83f2``; the constraint check added to it afterwards ran on this run's sign-off folders
(runs/2026-12-22-flat-gaps).

Not run
-------

``signoff run --release`` was not run on this commit, so release 1.0 stays the release. The bus plan, the
hand-off and CI ran on this build or commit afterwards; the README and the integration notes give their
results.
