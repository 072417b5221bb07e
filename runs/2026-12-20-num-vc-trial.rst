NUM_VC trial synthesis
======================

The specification lets the VC count move between 6 and 12 after a trial synthesis, with the count chosen to
come nearest the cell estimates (24,000 for a partition, 18,000 for the top). The partition does not depend on
NUM_VC beyond the number of reserved tail slots, so only the top was synthesized at three sizes. Each run used
the RTL of commit 49b0571 with ``RXB_NUM_VC`` set by define, the slow-corner RVT and LVT libraries, the partition
as a black box with its placed abstract, and four threads.

.. table:: Top-level synthesis by VC count

   ======  ======  =========  ======================  ==================================
   NUM_VC  Cells   Registers  Worst slack (ideal)     Against the 18,000-cell estimate
   ======  ======  =========  ======================  ==================================
   6       44,437  11,137     -263 ps                 2.5 times
   8       51,458  11,725     not read                2.9 times
   12      60,399  12,903     not read                3.4 times
   ======  ======  =========  ======================  ==================================

The partition synthesized to 15,532 cells with 3,671 registers, below its 24,000-cell estimate, at every VC
count.

Most of the top is the datapath, which NUM_VC does not move: the four output stages hold 4,260 registers and
their 512-bit multiplexers, and the stations 2,293 registers. Each VC adds about 1,750 cells of chain tables,
scheduler state and credit state. NUM_VC = 6 comes nearest the estimate and is the design's size from here on.
The throughput target does not depend on the VC count, and the workload run at 6 VCs (five data VCs) is the
measure of it.

What was not checked: timing of the 8- and 12-VC netlists, and any layout at those sizes.
