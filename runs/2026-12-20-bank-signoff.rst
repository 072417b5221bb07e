Partition sign-off, first whole run
===================================

The routed partition (global route overflow left to the detailed router, 0 detailed-route violations, hold
stage at the slow and fast corners on extracted wires) went through a whole ``signoff run
signoff/rxb_bank.toml`` in 47 minutes. The verdict was SIGNOFF FAIL. Slack (36 of 36 items), routing, DRC,
LVS, equivalence, power, sdc and constrained passed.

.. table:: Failing items of the first whole run and what followed

   =================  ===========================================================  =================================================
   Check              Failure                                                      Fix
   =================  ===========================================================  =================================================
   structure          constant buffers left on the ``scan_out`` nets read as a      the stitch removes them
                      second driver
   electrical         port buffers of the bus                                      kept with their stations and set dont_touch
   ir                 VSS drop 1.72% against the partition's 1%                    top and bottom rows removed, so the grid reaches
                                                                                   the edge rails
   clocks             clock-pin slew 61.3 ps against 60 at the typical corner on    open
                      18 station clock pins
   bench, coverage,   the poolfull run ended with 1,934 flits still owed            open, testbench
   mutants
   gatesim            a credit-manager assertion from the third random start        open, testbench and RTL
   record             no recorded figures yet                                       open
   =================  ===========================================================  =================================================

A later run of the layout groups alone (``--only``, so not a whole run) on the fixed layout passed every
layout group except electrical, with setup slack 21.7 ps, hold 9.2 ps, 32.1 mW and the drop within 1%.
Electrical failed on input slew at 29 bus pins, worst 0.557 ns against 0.32 ns, because the south bus input
buffers had moved into the north band at the far end of a 105 um wire.

Flow figures of the final database (slow corner, extracted): WNS +8.7 ps, TNS 0, hold +26.3 ps, cell area
10,259 um2 (47%).

The timer of the place-and-route tool reads extracted wires only through a written and re-read SPEF, so the
figures and views of this flow made before that change had no wire load.

Second round
------------

Both remaining layout items had one cause. Grouping every bus port buffer with its station had moved the
2,084 ``rbs_*`` input buffers into the north band, at the far end of the 105 um wire from their south pins,
and filled the rows among the stations, so the clock tree's leaf buffers found no room there and each drove up
to 64 clock pins from further away. Only the ``rbn_*`` output buffers are grouped now, and the clock tree builds
leaves of at most 16 registers.

.. table:: Partition before and after (slow corner; final row extracted)

   ==============================  ====================  ====================
   Figure                          Before                After
   ==============================  ====================  ====================
   final WNS / TNS                 +8.7 ps / 0           +10.1 ps / 0
   final hold                      +26.3 ps              +33.8 ps
   global route over capacity      3,114 tracks          112 tracks
   placement wire length           580,549 um            448,310 um
   hold buffers                    3,096                 2,629
   worst clock-pin slew, typical   63.9 ps (flow)        46.3 ps (flow)
   cell area                       10,259 um2            10,201 um2
   ==============================  ====================  ====================

``signoff run signoff/rxb_bank.toml --only timing,layout,decks`` on the new layout::

    PASS  lvs 7/7   PASS  grid 7/7   PASS  placement 4/4   PASS  routing 6/6
    PASS  macros 11/11   PASS  parasitics 3/3   PASS  electrical 13/13   PASS  corners 11/11
    PASS  slack 36/36   PASS  power 3/3   PASS  ir 2/2   PASS  drc 3/3

Antenna is not applicable, since the kit has no antenna rules.

Whole run on the final layout
-----------------------------

``signoff run signoff/rxb_bank.toml --record`` on the final layout, with the RTL and bench of commit 433596b,
took 59 minutes, most of it the single-threaded timing audit of each mode::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rxb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The gate-level runs pass since the top's assertions wait for the port reset. The run wrote its 22 figures to
``runs/signoff.csv``.
