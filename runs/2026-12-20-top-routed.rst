Top level, first routed pass
============================

The top ran from synthesis to a routed, filled database and a merged GDS, with the partition views from the
partition's routed and extracted final stage. The RTL was a snapshot of the working tree between commits
48f26e4 and 89089ac (the second round of scheduler timing work, in progress), so the figures below are those of
that snapshot, not of a commit. Synthesis gave 47,494 cells and 11,453 registers; scan swapped 11,451 flops
into sixteen chains of about 2,550 flops. The die is 402.894 x 613.710 um.

.. table:: Top stages (slow corner, 5% derates; the last row extracted; cell area is the top's own cells)

   ==================================  ========  ========  ===================  ===============================  ==========
   Stage                               WNS (ps)  TNS (ns)  Hold (ps)            Overflow or violations           Area (um2)
   ==================================  ========  ========  ===================  ===============================  ==========
   global placement                    -157      -42       --                   --                               --
   placement                           -399      -77       +37                  7 edges, free tracks beneath     9,233
   clock tree and repair               -89       -118      +19                  --                               9,534
   global route and repair             -139      -273      +23                  13 edges, free tracks beneath    9,949
   detailed route                      --        --        --                   0 after 19 iterations            --
   hold stage, extracted, SS and FF    --        --        SS +24.4, FF +4.1    0, 815 hold buffers              --
   final, extracted, SS                -113      -153      +25                  0                                10,010
   ==================================  ========  ========  ===================  ===============================  ==========

Detailed routing first stopped at 74,439 violations after five rounds, 98% of them within 0.3 um of the
partitions' north and south edges on M6, M7 and the vias below them: every read-bus wire left its M5 pin
through a via stack. The partition abstract's obstructions reach 9 nm past the outline on every layer (half a
rail's width), and on M5 that covers the first 9 nm of each bus wire. The floorplan now reads a copy of the
abstract with the M5 obstruction cut to the outline, and the 12,504 channel nets stay on M5. The rest lay in
the north end, where the 2 x 2,100 bus pins of the north row turn toward the output stages and every data bit
crosses the middle of the die (57,493 violations after ten rounds with a 40 um north end). With the north end
at 70 um, placement improved and detailed routing closed in 19 iterations. Repair of the design on global
routes was dropped: it buffered 21,939 nets into or over the partitions against crosstalk, which no limit asks
for, and the reroute then failed.

Clock tree (``make clock-report``): partition clock pins 426.7 to 440.6 ps (spread 13.9 ps against 15),
partition registers' mean 803.3 ps against the top registers' 799.9 ps (-3.4 against 20), port registers
within 9.4 ps of their mean (limit 47.1). The tree is deep because the top's registers must meet the
partitions' registers, about 370 ps behind the partition clock pin, and the 5% derates on an 800 ps tree cost
every port path 80 to 100 ps.

.. table:: Failing endpoints at the final stage (extracted, slow corner), 4,337 in all

   ======================================================  =========  ==========  ========
   Start                                                   Endpoints  Worst (ps)  TNS (ns)
   ======================================================  =========  ==========  ========
   ``cons0..3_ready`` into the output and skid registers   3,786      -87         -120.8
   partition ``ptr_next``, ``ptr_err`` into the scheduler  523        -113        -31.6
   partition ``scan_out`` to the top's ``scan_out`` ports   2          -92         -0.2
   top internal (ingress, credit, allocator)               26         -57         -0.5
   ======================================================  =========  ==========  ========

The ready paths need each port's 512-bit output and skid registers kept together under the port's pins, since
ready is the enable of every one of them. The pointer paths were the subject of the second round of scheduler
work (``2026-12-20-core-timing``), whose final RTL (89089ac) has not been through the top's layout yet. The
two scan paths end on north-row partition chains 550 um from their south-edge ports; putting each chain's
partition part ahead of its top flops would end them in the spine.

``signoff run signoff/rxb_top.toml --early`` on this placement::

    PASS  lock, placement, exceptions (3 of 3), constrained (19 of 19), sdc (20 of 20)
    SIGNOFF PARTIAL rxb_top (not signed off): 5 passed

Not checked here: the whole sign-off of this layout (recorded separately once it ends), flat timing across
both levels, and the layout of the final RTL.

Run 5: the committed RTL
------------------------

The same flow ran from synthesis to the final stage on the RTL of commit 433596b (the scheduler's second
timing round and the assertion change), in its own build folder, with the same partition views. Synthesis
gave 44,790 cells and 11,453 registers.

.. table:: Run 4 (RTL snapshot) against run 5 (commit 433596b), slow corner unless noted

   ==================================  ==================  ==================
   Figure                              Run 4               Run 5
   ==================================  ==================  ==================
   placement WNS                       -399 ps             -158 ps
   clock tree WNS                      -89 ps              -95 ps
   global route and repair WNS         -139 ps             -66 ps
   final WNS, extracted                -113 ps             -89 ps
   final TNS, extracted                -153 ns             -25.3 ns
   hold after the hold stage, SS / FF  +24.4 / +4.1 ps     +32.3 / +10.4 ps
   detailed route violations           0                   0
   partition clock-pin spread          13.9 ps             8.8 ps
   top registers to partitions         -3.4 ps             -0.8 ps
   port registers from their mean      9.4 ps              5.9 ps
   ==================================  ==================  ==================

The worst final paths still run from the partitions' ``ptr_next`` into the scheduler's next candidate and
fresh-pointer registers (-89 ps from ``u_bank1``). The TNS fell by a factor of six, most of it on the consumer
ready paths and the pointer paths. The sign-off run of the top was started on run 4's layout and has not been
repeated on run 5's.

Run 6: a synthesis-only target on the returned pointers, stopped
----------------------------------------------------------------

Synthesis sees the partitions' ``ptr_next`` about 135 ps after an ideal clock edge, while the routed top
sees it about 355 ps after the capture reference, so synthesis builds those paths for area. Run 6 added a
synthesis-only ``set_max_delay 600`` through those pins. Synthesis grew to 47,938 cells (from 44,790) and
missed its own estimate by 34 ps, and the layout got worse: -219 ps after placement against run 5's -158 ps,
-91 ps after the clock tree against -95 ps, and -187 ps after global-route repair against -66 ps. The run was stopped before detailed routing and the target dropped; the pointer
paths need the RTL change that registers the late issue decision.
