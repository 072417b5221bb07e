Top level, first passes through global route
============================================

The top ran three times on the partition abstract from the partition's clock-tree stage (181.44 x 120.96 um),
NUM_VC = 6, at the slow corner with 5% derates and placement-estimated wires. The die is 402.894 x 583.740 um.
Runs 2 and 3 used the RTL as it stood at each start, which moved between them.

.. table:: Top runs (cell area is the top's own cells)

   =====  ===========================  ===================  ===========  =========  ====================  ==========
   Run    Stage                        WNS (ps)             TNS (ns)     Hold (ps)  Overflow              Area (um2)
   =====  ===========================  ===================  ===========  =========  ====================  ==========
   2      placement                    -415                 -156         +35        none over real cap.   9,006
   2      clock tree and repair        -136                 -139         +17        --                    9,330
   2      global route and repair      -127                 -233         +14        none over real cap.   --
   2      detailed route               stopped (DRT-0073)   --           --         --                    --
   3      placement                    -602                 -235         +36        none over real cap.   9,058
   3      clock tree and repair        -196                 -118         +19        --                    9,346
   3      global route and repair      -150                 -162         +16        none over real cap.   10,627
   3      detailed route               stopped (DRT-0073)   --           --         --                    --
   =====  ===========================  ===================  ===========  =========  ====================  ==========

Detailed routing stopped at once in both runs. The partitions stood off the routing tracks, and in the
mirrored (MY) column no placement can put both the M3 and the M5 read-bus pins of one LEF on track. The
floorplan now moves each partition onto its pins' tracks by query, which left 794 M3 pins off track in each
mirrored copy. The partition's pin plan then moved every bus pin to M5.

The worst paths came from the RTL:

- ``cons*_ready`` (495 ps input delay) into the take, drop and rewind updates at the spine centre, -353 ps
  at placement in an earlier scratch run. The output stage now registers those events beside the port.
- The partitions' ``ptr_next`` into the scheduler's next candidate, -136 to -196 ps after the clock tree.
  ``ptr_next`` leaves the partition 505 ps after the clock edge in its slow view.
- The partition clock-gate enables at global route, -112 ps, because the gates are clocked about 330 ps
  before the top's registers. The enable is now a register.

Clock tree (``scripts/clock_report.tcl`` on run 3): partition clock pins 418.4 to 422.7 ps (spread 4.3 ps
against 15), partition registers' mean 752.5 ps against the top registers' 751.1 ps (-1.4 against 20), port
registers within 2.6 ps of their mean. One sized buffer ahead of each partition clock gate brings the
partition's mean internal latency onto the top's registers; without it the partitions' registers were 33 ps
ahead.

Scan: 11,405 flops swapped and sixteen chains of 2,548 or 2,549 flops, each of about 712 top flops and two
918-flop partition chains. The two reset synchronizer flops have an asynchronous reset and no scan twin, so
they stay off the chains.

``signoff run signoff/rxb_top.toml --early`` on run 3's placement::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL rxb_top (not signed off): 5 passed

Not checked: hold at the fast corner (the flow repaired at the slow corner only), the shift mode, and
anything after routing.
