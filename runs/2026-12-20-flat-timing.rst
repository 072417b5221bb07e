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

Final layouts of both levels (run 12)
-------------------------------------

The second flat run read the top of run 12 (commit 3ce7950) and the partition's signed-off layout, both
from their whole sign-off folders (``make signoff`` runs the same loop), every mode at every corner.

.. table:: Worst slack, flat, sign-off parasitics, run 12

   =====================  ==========  =========  ===============================================================
   Mode and corner        Setup (ps)  Hold (ps)  Worst path
   =====================  ==========  =========  ===============================================================
   func, SS               -13.8       +32.2      setup: ``cons3_ready`` into the port's head select copies
   func, TT               +85.9       +17.4      hold: a partition's bus station into the next bus's station
   func, FF               +136.0      +1.5       hold: a write station into the next row's station
   shift, SS              +349.0      +32.2
   shift, TT              +531.8      +17.4
   shift, FF              +634.5      +1.5
   =====================  ==========  =========  ===============================================================

Every hold check passes, the thinnest by 1.5 ps between two write stations of the spine at the fast corner.
Setup misses at the slow corner on the consumer ready inputs: all of the 20 worst paths run from
``cons1_ready`` or ``cons3_ready`` into the copies of the port's head select, worst -13.8 ps on port 3, and the
total negative slack is -194.8 ps. On the flow's own extraction the same layout gave
+2.2 ps there, so the sign-off's extraction is about 16 ps slower on these wires, and the flow's margin on
the ready inputs has to cover that.
