Chatham-RXB Bus Plan
====================

Every long bus of Chatham-RXB is cut by register stages one partition row apart, and no bus wire runs further than a row pitch in one cycle except at the two ends of the die.
The write bus climbs the spine, the read buses climb the partition columns and cross the north end to the consumer ports, and the pointer and free-slot paths join the spine centre and the north end to every partition in one cycle each.
Chatham-RXB Specification, sections Floorplan and Port budgets, derives the outline and the budgets used here, and Chatham-RXB Interfaces, section Partition ports, gives the ports and their cycle timing.

No flat timing run across both levels exists yet, so the flat slack of every bus is not measured.
For each bus you find instead the best figure measured at either level, with its source, in `Slack`_.
A figure that rests on the partition's abstract or on the SRAMs' typical-only timing model is marked as an estimate.

Geometry
--------

Partition b sits in row b/2, the even partitions in the west column (R0) and the odd ones in the east column (MY), so both spine sides face the spine.
Coordinates are die coordinates in um, with the origin at the south-west corner.

=================  =========================  ================================================================
Item               Place or size              Note
=================  =========================  ================================================================
partition          181.44 x 120.96            every partition of a column shares its x
row r              y from 29.97 + 130.95 r    pitch is the partition height and a 9.99 um channel
spine              x 181.44 to 221.45         40.01 wide
spine centre       y about 287                the channel between rows 1 and 2
south end          y 0 to 29.97               ingress, credit, clock entry, reset synchronizer
north end          y 543.78 to 613.71         output stages and the bus crossing
die                402.89 x 613.71
=================  =========================  ================================================================

The north end is 70 um tall, not 40 um, because at 40 um the router could not turn the 4,168 read-bus wires of the row-3 partitions toward the output stages.

Layers
------

The partitions route M1 to M5, and their SRAMs block M1 to M4, which leaves only M5 free above an SRAM.
The top routes its signals on M2 to M7, and above a partition it has only M6 and M7, which also carry its power mesh.

=================  ========================================================================
Region             Layers for bus wires
=================  ========================================================================
partition          M5 over the SRAMs, M2 to M5 in the bands and channels
partition pins     M5 for the read buses, M4 on the spine side for every other port
row channels       M5 only, straight (the router keeps all 12,504 channel nets there)
spine              M3, M5 and M7 up the spine (2,569 tracks), M4 into the partition pins
south end          ``rx_*`` pins on M5 over 120 um centred on the spine, M4 into the spine
north end          M4 and M6, half of M2 held back for the cells' own hookups
rows 2 and 3       M6 and M7 above the partitions
=================  ========================================================================

The top reads the partition's abstract with its M5 obstruction cut back to the outline.
The abstract blocks each layer 9 nm past the edge, which would otherwise force a via stack at every read-bus pin.

Write bus
---------

The write bus carries the write command and the flit, about 560 bits, from the ingress register to the two partitions of each row.
It stays in the spine and crosses no partition.
The same stations carry the row-delayed data read commands, and station r drives the ``wr_*`` and ``rd_*`` pins of row r.

======================  ==============================================================  ======
Stage                   Place                                                           Edge
======================  ==============================================================  ======
ingress register        south end, beside the ``rx_*`` pins                             E1
station 0               region across the spine at the mid-height of row 0              E2
station r               region across the spine at the mid-height of row r              E2+r
partition input         spine side of both partitions of row r                          E3+r
======================  ==============================================================  ======

The flit runs about 75 um from the ingress register to station 0, and the write command about 200 um from the allocator at the spine centre.
Each station hop is 131 um, so the bus spans about 470 um from the ingress register to station 3.
A station drives the ``wr_*`` pins of its west and east partitions across about 80 um, within the 0.600 ns that the partition's input budget leaves the top.
Inside the partition the write words run west to the SRAMs along the 20 um band below them.

Read buses
----------

Four read buses run north in each column, through ``u_bank0``, ``u_bank2``, ``u_bank4`` and ``u_bank6`` in the west and through the odd partitions in the east.
Each partition holds one station per bus in its north band, about 17 um above the SRAMs, and the station merges the partition's own corrected read into the passing bus.
The station of row r is loaded at E7+r, and the bus reaches row 3 at E10 from any row.
A bus bit enters at its south pin, climbs about 105 um on M5 over its SRAM to its station, and leaves at the north pin directly above the south pin.
Between rows it crosses the 9.99 um channel as a straight M5 wire, with no top cell on it.
The south pins of the row-0 partitions are tied low by tie cells in the south end.

All 2,084 bus pins of an edge are on M5, bit j of buses 0 to 3 side by side, and take 55% of the 3,780 M5 tracks.
Over an SRAM they take four of every five tracks, over a channel every free track, and they keep clear of the M5 straps (0.12 um every 5.4 um) and 0.2 um from the side edges.
The x below is measured in the partition, and in the east column it becomes 402.89 - x.

======================  ===================  ==========================================
Bits of each bus        x (um)               Over
======================  ===================  ==========================================
data word 0             0.25 to 35.7         data SRAM 0 and its half of the channel
data word 1             35.8 to 71.4         data SRAM 1 and its half of the channel
data word 2             71.9 to 107.2        data SRAM 2 and its half of the channel
data word 3             107.2 to 142.9       data SRAM 3 and its half of the channel
valid, VC, type, error  160.9 to 180.2       east of the pairs and the meta SRAM
======================  ===================  ==========================================

A bus covers about 390 um from the row-0 station to the north edge of row 3, in three hops of 131 um.
A hop has 0.120 ns in the lower partition, about 0.01 ns in the channel and at most 0.663 ns in the upper partition, which leaves 0.120 ns of the 0.913 ns spare.
The bus inputs are the partition's tightest hold paths, and the flat run must check each channel hop at the fast corner as well.

North-end crossing
------------------

Partitions 6 and 7 drive their ``rbn_*`` pins into the four output stages, where each port ORs the west and east copy of its bus into the tail entry of its output ring at E11.
The OR needs no select, because a bus carries zeros while its valid is low.
Ports 0 and 1 have their pins on the north edge west of the centre line and ports 2 and 3 east of it.
The two copies of a bit at x in the partition lie 402.89 - 2x um apart, from 402 um for word 0 down to 42 um for the tags.
The three ring entries of each bit stand between them.
Each copy then runs up to about 200 um across and 70 um up, and the head entry drives its port pin through the ring's select, up to about 200 um away, in the next cycle.
Each data bit crosses the centre line once, before or after its register, and the copies that cross the spine are the east copies of buses 0 and 1 and the west copies of buses 2 and 3 (2,084 bits).
The crossing runs on M4 and M6 in the north end, and any wire over rows 3 and 2 can use only M6 and M7.

Pointer path
------------

The issue register at the spine centre drives ``pr_valid`` and ``pr_index`` to the spine-side pins of all eight partitions at edge t.
The partition registers the command at t+1, reads its meta SRAM at t+2 and drives ``ptr_valid``, ``ptr_next`` and ``ptr_err`` from its pointer register at t+3.
The scheduler uses the returning pointer in cycle t+3, and the next read of the chain issues at t+4.
Both wires run up to about 220 um in the spine, on M3, M5 and M7 with M4 into the pins, and cross no partition.
``ptr_next`` leaves the partition about 540 ps after the clock edge at the top's clock pin (estimate) and crosses up to 250 um of spine through five buffers in 185 ps (Scheduler and output-stage timing in synthesis, section Second round: the returned pointer).
The loop has no spare cycle, and this path must close without another register stage.

Free-slot paths
---------------

Each bank keeps up to six free slots offered to its queue at the spine centre, and a take makes room for a new offer that is usable at the spine four cycles later.
A slot accepted by a consumer in cycle n is freed at edge n+1 from the free registers of the output stage, set in the bank's map at n+2 and counted on ``fs_freed`` at n+3.
All four paths stay in the spine on M3, M5 and M7, with M4 into the pins, and cross no partition.

=========  ======================================  ====================================  =========  ==================
Path       From                                    To                                    Bits       Wire
=========  ======================================  ====================================  =========  ==================
offer      offer register of the partition         offered-slot queue, spine centre      9 a bank   about 220 um
take       take register, spine centre             take register of the partition        1 a bank   about 220 um
free       free registers, output stages           free register of every partition      36 a bank  about 565 um to row 0
freed      freed register of the partition         credit manager                        3 a bank   in the spine
=========  ======================================  ====================================  =========  ==================

The free is the longest single-cycle wire of the design and must fit the 0.600 ns that the partition's input budget leaves the top.
The four indices are the same for every partition, and only the valid bits differ.

Slack
-----

The partition's own worst setup slack bounds its side of every bus.
It is +10.1 ps from the flow's timer on the final extracted layout and +24.7 ps from the partition's whole sign-off run, both estimates because the SRAMs have a typical-only model.
The flat slack of each bus comes from flat timing of both final layouts (run 12 of the top and the partition's signed-off layout, the sign-off's parasitics, function mode, slow corner), as the worst setup path through the bus's partition pins, recorded in Flat timing across both levels.
Every figure through an SRAM rests on its typical-only model and is an estimate.

=========================  ============  ==============================================================================
Bus                        Flat slack    Path
=========================  ============  ==============================================================================
write bus                  +193.0 ps     worst path through any partition's ``wr_data`` pins
read buses, row to row     +302.7 ps     worst path through any partition's ``rbs_data`` pins
north-end crossing         +42.5 ps      row 3's ``rbn_data`` into the output rings
``pr_*``                   +169.0 ps     worst path through any partition's ``pr_index`` pins
``ptr_next``, ``ptr_err``  +22.0 ps      worst path through any partition's ``ptr_next`` pins (``ptr_err`` +40.2 ps)
free-slot paths            +188.3 ps     worst path through any partition's ``fs_free_valid`` pins
=========================  ============  ==============================================================================

The only flat setup misses of the design are not on these buses: they run from ``cons1_ready`` and ``cons3_ready`` into the ports' head selects (-13.8 ps).
The consumer outputs keep +7.8 ps, and every hold check passes, the thinnest by 1.5 ps at the fast corner.
