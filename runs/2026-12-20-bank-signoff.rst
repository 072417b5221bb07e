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
