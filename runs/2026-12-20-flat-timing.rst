Flat timing across both levels, first run
=========================================

``scripts/flat_timing.tcl`` read the top's final netlist and parasitics and each partition's, under its
instance path, one mode and corner a session. The inputs did not all come from one design state: the top was
run 4 of ``2026-12-20-top-routed`` (an RTL snapshot before commit 89089ac), read from its partial sign-off
folder, and the partitions were the layout of the partition's first whole sign-off run, before its last two
layout fixes. The figures are therefore an estimate of where the flat design stands, not a sign-off result.

.. table:: Worst slack, flat, extracted

   =====================  ==========  =========  ===========================================
   Mode and corner        Setup (ps)  Hold (ps)  Worst hold path
   =====================  ==========  =========  ===========================================
   func, SS               -115        +15.7      ``scan_in[1]`` into a write station
   func, TT               +65         +8.8       ``cons3_ready`` into a skid register
   func, FF               +125        -4.9       ``cons3_ready`` into a skid register
   shift, SS              +505        +15.7      ``scan_in[1]`` into a write station
   shift, FF              +731        -4.9       ``cons3_ready`` into a skid register
   =====================  ==========  =========  ===========================================

The slow-corner setup miss is the top's own (consumer ready and the returned pointers). The fast-corner hold
miss of 4.9 ps is on the consumer ready input, which the top's hold stage did not see with its margin; a hold
margin of 15 to 20 ps at the fast corner in that stage should cover it.

Two faults of the script were fixed on the way: it now finds the partitions by their cell type, and it counts
only unannotated drivers that have loads, failing when the report's list and count disagree.

Not run: the flat timing of run 5's top with the partition's final layout.
