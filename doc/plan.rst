Chatham-RXB Specification
=========================

Chatham-RXB is the receive virtual-channel buffer of one scale-up link port.
It takes at most one 64-byte flit a cycle from the link layer after FEC and CRC, keeps it in a pool of 2,048 flit slots striped over eight banks, and delivers each virtual channel (VC) in order on one of four consumer ports.
It runs on one clock, ``clk``, at 1.0625 GHz (period 0.941 ns) in ASAP7.
The clock is the 106.25 Gb/s lane rate over 100, so the buffer can take 544 Gb/s against the 425 Gb/s of the x4 port.

The design has two levels.
Eight copies of the hardened partition ``rxb_bank`` (``u_bank0`` to ``u_bank7``) hold the SRAMs, the error correction, the free-slot maps and the read buses.
The top ``rxb_top`` holds the spine between the two columns of partitions, the south end at the link layer and the north end at the consumers.
The ports, the registers and the outcome of every case in which requests meet are given in Chatham-RXB Interfaces.
This document gives you the structure, the timing, the floorplan and the budgets behind them.

Data flow
---------

A flit enters at the south end.
The ingress register captures it, and the credit manager checks that its VC exists and holds a credit.
The allocator gives an accepted flit a slot and appends it to one of the four chains of its VC.
The write command and the flit then move north through one spine station a row, and the bank that holds the slot writes the flit.
A flit on VC 0 is a configuration request, and the configuration decoder puts its response in its place, so the response is stored and delivered like any other flit.
A response therefore takes a slot of the pool and a credit of VC 0, is read through the chains of VC 0 and competes with the data VCs of its port.
RESERVE and BORROW of VC 0 limit the responses that can wait, and PORT of VC 0 moves them to another consumer port like any VC.

Each consumer port has a scheduler, which picks a VC, follows its chains and issues reads.
A read takes a flit from the four data SRAMs of its bank, corrects it and merges it into one of four read buses.
The buses pass north through every partition of a column, one register stage a row, so the dequeue crossbar is distributed over the partitions.
At the north end each consumer port merges the west and east copies of its bus into an output register and a skid register.
When the consumer accepts a flit, its slot is freed and goes back to its bank's free map.
The credit manager counts the slot as free again once it is in the map, and returns credits to the link layer in a batch every 16 cycles.

A slot is 11 bits, ``{bank[2:0], index[7:0]}``, and bank b sits in row b/2 (row 0 is south) on side b%2 (0 west, 1 east).
A flit is stored whole in one bank, as four 128-bit words in the four data SRAMs at one index.
The meta SRAM at the same index holds the check bits of the four words, the next pointer, the flit type and the VC.
Every chain owns one empty tail slot, so the usable pool is U = 2,048 - 4 x NUM_VC slots (2,024 at 6 VCs).

.. table:: Units and their cell estimates

   ==========  ===========================================  ====================================================================  =======
   Level       Unit                                         Job                                                                   Cells
   ==========  ===========================================  ====================================================================  =======
   top         ingress (south end)                          port registers, VC and credit check, configuration steering           1,500
   top         write stations (spine)                       one station of about 560 bits a row                                   2,500
   top         allocator and chain tables (spine centre)    chain choice, read, delivery and tail pointers, recent-write record,  2,500
                                                            offered-slot queues, bank choice
   top         schedulers and bank arbiter (spine centre)   VC choice for each port, chain order, pointer loop, bookings,         2,500
                                                            in-flight records
   top         credit manager and configuration decoder     claims, grants, batches, registers, responses                         1,500
   top         output stages (north end)                    west and east merge, output and skid registers, registered take,      8,500
                                                            drop, accept and free
   partition   write pipeline                               input register, four SEC-DED encoders, meta word, SRAM write          3,500
   partition   read pipeline                                pointer read and correction, check-bit delay, four decoders           5,500
   partition   bus stations                                 merge of the bank's data into each passing bus                        6,000
   partition   free-slot map                                256-bit map, one offer a cycle, up to four frees a cycle              2,500
   partition   control, clock gates, scan                                                                                         2,500
   partition   hold and repair buffers                                                                                            4,000
   ==========  ===========================================  ====================================================================  =======

The units were estimated at 24,000 cells for a partition and about 19,000 for the top, 210,000 in all.
With NUM_VC = 6 the design is smaller when synthesized and larger when laid out, and the planned sizes are the measured ones below (standard cells, without SRAMs, tap and filler cells).

.. table:: Planned sizes, measured (partition of the session's final layout, top of run 20)

   ==========================  ==========  ============  ===========  ==================
   Level                       Estimate    Synthesized   Placed       Routed and final
   ==========================  ==========  ============  ===========  ==================
   partition ``rxb_bank``      24,000      15,492        23,475       31,384
   top ``rxb_top``             18,000      40,627        56,453       75,871
   design, 8 partitions + top  210,000     164,563       244,253      326,943
   ==========================  ==========  ============  ===========  ==================

Synthesis gives a partition fewer cells than estimated and the top about 2.3 times more, because most of the top is datapath that NUM_VC does not change: the four output stages alone hold 4,260 registers and the write stations 2,293 (see `Choice of NUM_VC`_).
Layout adds buffers to both levels.
A partition gains 6,400 port and repair buffers at placement and 7,400 hold buffers, repaired 20 ps over the hold limit at both corners.
The top gains 10,700 port and repair buffers and a scan-enable tree of 1,215 buffers at placement, and 16,000 hold buffers after the clock tree and routing.
Nothing is padded or cut to approach the estimates.

Pipeline
--------

Edge n is the rising edge that starts cycle n.
A decision made in cycle n is held in registers from edge n+1.
The table follows one flit whose slot lies in row r on an idle channel, as Chatham-RXB Interfaces, section Consumer ports, defines it.

.. table:: Idle-channel flit in row r

   ======  ==================================================================================
   Edge    Event
   ======  ==================================================================================
   E1      ingress register captures the flit, credit check and allocation follow in cycle E1
   E2      allocation registered, chain tables updated, flit visible to the scheduler
   E3      read issued (issue register), write command captured by the row-0 partitions
   E3+r    write command captured by the row-r partition
   E4+r    data and meta SRAM write
   E5+r    data SRAM read
   E6+r    partition read register
   E7+r    corrected flit merged into the bus station of row r
   E10     bus station of row 3
   E11     output register, which is the consumer port register
   E12     consumer samples ``consk_valid`` with the flit
   ======  ==================================================================================

A flit written in row r joins its bus at E7+r and then needs 3 - r more stations to reach row 3, so it reaches the north end at E10 in every row.
The count from the edge that samples ``rx_valid`` (E1) to the edge at which the consumer first samples the flit (E12) is 11 cycles.
The requirement allows 13 cycles, ports and SRAM write and read included, so two cycles are spare.
They are kept for a register stage that layout may force.
Such a stage must be added at the north end, where it delays every row alike, because a stage between rows would break the equal read latency on which the bookings below rely.
The bound run must measure 11 cycles into every bank for every consumer port, each flit sent after the design has been idle for 40 cycles, so that every partition gate and the core's gate are closed when it arrives.

The read issued at E3 is decided in cycle E2, one cycle after the allocation, so on an idle channel a flit in rows 1 to 3 is always read fresh (see `Time frames and bookings`_).

The pointer loop is four cycles in every row, because the meta SRAM is read at the same latency in every row:

==========  ======================================================================
Edge        Step
==========  ======================================================================
t           issue register at the spine centre drives ``pr_valid`` and ``pr_index``
t+1         pointer read command register in the partition
t+2         meta SRAM read
t+3         pointer register (corrected next pointer) drives ``ptr_next``
t+4         issue register, decided in cycle t+3 with the returned pointer
==========  ======================================================================

In cycle t+3 the scheduler uses the returning pointer directly, as if it had already arrived, so the next read of the chain issues at t+4.
A VC visits its four chains in order, so it can issue one read a cycle, and a single VC drains at one flit a cycle.
The loop has no slack.
A read that loses its bank to a write or to another port costs the VC a cycle, and the drain run measures the rate with the link idle and with the link writing.
The loop's two long wires, from the issue register to the partition and back to the scheduler, each run at most about 220 um (see `Floorplan`_), and each gets one cycle.

In cycle t+3 the returning pointer arrives about 170 ps after the partition's clock and crosses up to 250 um of spine, so its bank may only reach the port's decision (win or lose) and the issue register.
Every other register that the decision changes is therefore kept twice: each VC's next candidate, read chain counter, issue count and waiting flags, and each port's round-robin turn, are registered both as they would be after a won decision and as after a lost or idle one.
The decision itself is registered beside them, and in the next cycle it selects the outcome, which the rest of the cycle then reads like any register.

Time frames and bookings
------------------------

The allocator, the schedulers and the bank arbiter decide in row-0 time.
Every data-SRAM operation in row r takes place r cycles after the same decision would act in row 0, because the write stations and the read-command delays both add one register a row.
The read buses add one station a row as well, so the four buses never collide and each VC stays in order.
The meta SRAM is the exception.
The pointer read uses it at the same real edge in every row, while writes and fresh reads use it in the row's own frame, so the meta SRAM is booked in real time.

The arbiter applies these rules to a read of slot X in bank b (row r) decided in cycle m:

1. A data SRAM takes one operation per row-0 cycle. When an allocation in cycle m writes bank b, no read of bank b issues in cycle m. Writes come first because the link cannot be stalled.
2. A bank takes at most one read a cycle. When two ports pick the same bank, the port with the highest rotating priority issues.
3. An allocation decided in cycle a books the meta SRAM of its bank at real edge a+3+r.
4. The read is fresh when X was allocated in cycle m-d with 1 <= d <= r. A fresh read takes its next pointer from the allocator's recent-write record (three deep), makes no pointer read, reads the meta word together with the data, and books real edge m+3+r.
5. Any other read makes its pointer read at real edge m+3 and cannot issue when that edge is booked.

A read that cannot issue stays eligible and tries again in a later cycle, its data read and pointer read together.
Rule 4 follows from rule 3, because a normal pointer read at m+3 comes after the meta write at a+3+r only when m-a > r.
In row 0 no booking is needed, because rule 1 already keeps a pointer read off the bank being written.
As an example, in ``u_bank6`` (row 3) a flit allocated in cycle 1 writes its meta word at edge 7, so an older flit of that bank decided in cycle 4 cannot make its pointer read at edge 7 and waits.

Chains, epochs, drop and rewind
-------------------------------

Each VC v keeps four chains c = 4v + j (j = 0 to 3), and its flits go to chains 0, 1, 2, 3, 0 in arrival order.
A reader that visits the chains in the same order therefore sees the VC in order.
An arriving flit is written into the tail slot X of its chain with a pointer to a freshly allocated slot Y, which becomes the new tail, so one SRAM write per flit builds the list.
After reset the tail of chain c is slot ``{c % 8, c / 8}``.
Each bank holds back indices 0 to TAILS_PER_BANK - 1 (TAILS_PER_BANK = ceil(4 x NUM_VC / 8)) at reset, and for an odd NUM_VC the top frees the surplus indices during the reset window, where the credit manager's check of ``fs_freed`` against its delay line is off.

Each chain keeps a tail, a read pointer that advances when a read issues, and a delivery pointer that advances when the output stage takes a flit of the chain.
Each VC keeps a write, a read and a delivery chain counter, the count of flits written and not yet issued in this epoch, the count of flits held (written and not yet taken), and an epoch bit.

A read takes eight cycles to reach the output stage, and the consumer interface is valid/ready, so the schedulers issue reads speculatively.
A slot is freed only when the consumer accepts its flit.
Each output stage has an output register (O) and a skid register (S), and in every cycle it works in this order:

1. A flit leaves O when ``consk_ready`` is high, and S moves up.
2. An arrival whose epoch differs from its VC's epoch as the port sees it is discarded.
3. An arrival of the current epoch is taken into the first free register.
4. An arrival that finds O and S both full is dropped.

O and S are built as a ring of three entries with a head and a tail pointer.
O is the entry at the head and S the one behind it, and the tail always names a free entry, because at most two are full.
Every arrival is written at the tail, whether it is then taken or not, so the 512-bit entries load from registered pointers and the arrival alone.
A take moves the tail, an accept moves the head, and the port's data, VC and tag come from the head entry through a registered select that is zero while O is empty.

The output stage registers its take, drop and accept at the end of the cycle that decides them, and the rest of the design applies them one cycle later.
A take advances its chain's delivery pointer, the VC's delivery chain counter and its held count.
A drop rewinds the VC, and the first drop after a take also points the port's round robin at it.
An accept drives the free of the slot to its bank and the accept to the credit manager from registers in the north end.
This keeps ``consk_ready``, which has only 418 ps of the cycle left after its input delay, on registers beside the port.
The chain tables at the spine centre lie 250 to 370 um south of the ports, and the same-cycle path from ``consk_ready`` to them failed timing after placement of the top.

A rewind sets the VC's four read pointers back to their delivery pointers and its read chain counter to its delivery chain counter, and flips its epoch.
The first drop after a take also points the port's round robin at its VC, so that the VC is served first.
The epoch travels with every read, pointer return and in-flight record, so reads and pointers issued before the rewind are discarded and cannot overwrite the rewound pointers.
Setting the round robin back to that VC keeps every backlogged VC moving when a slow consumer causes a drop after every accept.
The later drops of such a run leave the turn alone, because their reads were issued after the first one's and moving the turn again would pass over the VCs dropped before them.

For a drop decided in cycle n, the tables apply the rewind in cycle n+1 and flip the epoch at edge n+2.
Reads of the VC issued in cycles n and n+1 carry the old epoch, so they are discarded when they arrive and their pointer returns are ignored.
The port sees the table epoch flipped while it holds a registered drop of the VC that the tables have not applied, so an old arrival in cycle n+1 is discarded as well (DR-2).
In cycle n+1 the rewind wins over a pointer return and the issue count of the same VC.
An allocation of the VC in that cycle counts as not yet issued in the new epoch.
Takes and the drop of a VC come from one port in order, so the delivery pointers and counts that the rewind copies already hold every take before the drop.
A take and a rewind of one VC never meet in one cycle, because no arrival of the VC is taken in the cycle after its drop.
An issue of the VC cannot meet its rewind either, because the stall that caused the drop withholds the port's issue in cycle n+1 (see below).

To avoid most drops, a port issues nothing in the cycle after each cycle in which O holds a flit that the consumer does not accept.
The scheduler model shows that a counter of such cycles, less one for each cycle in which it is nonzero, never exceeds 1, so one register a port holds the rule.
With single cycles of ready low at least nine cycles apart, a port then loses only those cycles.
A port that simply stopped while S was occupied would lose about eight more after each such gap.
Closer single refusals drop flits, because S holds the one extra flit only until the gap of the withheld issue arrives eight cycles later.
One VC of 200 flits drained against a refusal every p cycles moves 0.31 flit a cycle at p = 2, 0.33 at 3, 0.38 at 4, 0.44 at 6 and 0.57 at 8.
A stream at the link's 0.8 flit a cycle into one port keeps the link's rate with one refusal in nine cycles or less often.
With one refusal in eight or in six it keeps it when the link sends in four cycles of every five, and falls to 0.77 to 0.80 and to 0.72 to 0.78 when the link sends in random cycles.
A gap of two or more cycles can still drop a flit, and the rewind then repeats up to eight cycles of reads.

A change of a VC's consumer port applies at once when the VC has nothing in flight, and its issue is withheld in the cycle in which the change is decided.
Otherwise the change is held pending.
While it is pending nothing more of the VC is issued, and it takes effect when no in-flight read, O, S or registered take or drop of the old port holds a flit of the VC.

An uncorrectable next pointer stops its VC, because the rest of the chain is lost.
The chain's read pointer keeps its old value and the chain waits for a pointer until a rewind, so the corrupt pointer never enters the chain tables.
The read that the scheduler picks with the returning pointer in that cycle still issues, because the error flag arrives too late to cancel it, and it is marked for discard.
The VC then issues nothing more and gets no credits, a sticky status bit is set, and only a reset clears it.

Credits
-------

The credit manager keeps these counts for each VC v:

======  ===================================================================================
Count   Meaning
======  ===================================================================================
O       occupancy, slots holding flits of v that no consumer has accepted yet
G       credits sent to the link layer and not yet used by an arriving flit
P       credits granted and not yet sent
T       slots of v freed by a consumer and not yet back in their bank's map
K       claim, O + G + P + T
R       reserved region of v (register RESERVE)
C       slots that v may borrow beyond R (register BORROW)
======  ===================================================================================

The manager holds sum over v of max(K, R) <= U at every cycle.
Every slot that is occupied, credited or on its way back is in some claim, so the pool is never overcommitted, and every credited flit finds a slot.
Each VC keeps its own T, because a VC below its reservation that frees a slot would otherwise leave its term unchanged while the pool loses that slot until it is back in the map.
A slot counts as free again only when its bank has put it back in the map.
The manager tracks this with a delay line that matches the free path exactly and checks it against ``fs_freed``.

Each VC may hold at most W = 64 credits, G + P <= W.
Sixty-four credits cover the 16-cycle batch period, up to 16 cycles from a grant to its batch, and about 32 cycles of the link layer's own round trip from ``crd_valid`` to the flit at ``rx_valid``.
A single VC therefore streams at one flit a cycle when that round trip is at most 32 cycles and the VC can borrow.
A VC that cannot borrow (another VC holds the shared region, or an increase is pending) runs short of credits, because its claim also holds its flits in the buffer and its slots on their way back.
With RESERVE 64 it then streams at one flit a cycle at round trips of 0 and 16 cycles, 0.95 at 24 and 0.85 at 32, and at 32 cycles it needs a reservation of 80 (72 gives 0.95).
Because G + P <= W, a batch count never exceeds 64, so the saturation of ``crd_count`` at 127 never acts.

A batch is presented every 16 cycles, in the cycle where a free-running four-bit counter wraps.
Within each period the manager works through the VCs one a cycle, in a pipeline of five stages (pick, sums, rooms, budget, update), and computes each VC's grant:

* reservation room = max(0, R - K)
* borrow room = min(C - max(0, K - R), budget), or 0 while any increase is pending
* grant g = min(W - G - P, reservation room + borrow room, 127 - P)

The budget is U - sum max(K, R), reduced by each grant of the period.
The manager takes the VCs in ascending order every period, so the lowest-numbered VC that wants shared slots takes them first and only its BORROW limits its share (VC 0's responses borrow before any data VC).
The sum may be pipelined, because a lagging sum can only overstate the claims.
A pending reservation increase of a VC is applied in that VC's budget stage once the budget covers it.
A configuration write to the RESERVE or BORROW register of a VC cancels that VC's grant of the period if the grant is still in the pipeline, and Chatham-RXB Interfaces, section Configuration, gives the batch that the write first governs.
A VC is therefore topped up to its reservation in the batches after a free, so no VC is locked out of its reservation, and it borrows from the shared region S = U - sum R only up to C.
No credit is ever taken back, and a stopped VC gets no grants.

A reservation decrease applies at once, and credit already sent above the new reservation counts as borrowed.
An increase is pending until the budget covers it, and while it is pending no VC borrows.
A write is rejected when the new sum of reservations would exceed U - NUM_VC x W (1,640 at 6 VCs), or when it sets R of VC 0 below 4.
This limit lets every increase complete while the consumers accept flits.
Once borrowing stops, each claim falls to at most max(R, W) <= R + W, so the budget reaches at least U - sum R - NUM_VC x W, which covers the increase.
Without the window, an idle VC could keep its credits forever and block an increase elsewhere.

A flit for a VC with no outstanding credit, or for a VC at or above NUM_VC, is dropped at ingress, counted in DROPPED, and never reaches the pool.

Each bank keeps the allocator supplied with offered slots, one a cycle, in a queue of six.
From the allocator's take of a slot to a new offer from that bank usable at the spine is four cycles, so six entries let the allocator take a slot every cycle even when every free slot lies in one bank.
The allocator asserts that it never lacks a slot for a credited flit.

Memories and error protection
-----------------------------

.. table:: SRAMs in each partition (40 in the design)

   ===========  =========================  ======================  =====  ================
   Use          Macro                      Wrapper                 Count  Size (um)
   ===========  =========================  ======================  =====  ================
   flit data    ``fakeram_256x128``        ``rxb_sram_256x128``    4      16.72 x 84.00
   meta word    ``fakeram_256x64``         ``rxb_sram_256x64``     1      16.72 x 42.00
   ===========  =========================  ======================  =====  ================

Each SRAM has one read/write port and takes one operation a cycle.
Each 128-bit data word has a (137,128) SEC-DED code (eight Hamming bits and an overall parity bit), whose check bits are kept in the meta word.
The meta word protects its own 53-bit payload with a (60,53) SEC-DED code, and its layout is in Chatham-RXB Interfaces, section Partition ports.
A single-bit error is corrected and counted.
A double-bit error is delivered with ``consk_err[1]`` set and counted, and the flit's data and type are then not reliable.
An uncorrectable next pointer stops the VC.

The kit's behavioural SRAM models OR write data into the array, so simulation uses the project's own model of each macro, which also lets the testbench inject bit errors.
The kit gives the macros a single typical timing model (218 ps clock to output, 50 ps setup), so every timing figure that goes through an SRAM is an estimate.

Clocking, reset and test
------------------------

There is one clock domain, shared with the link layer.
``clk`` enters at the south end, beside the link layer, and its trunk runs up the spine.
Each partition's clock passes through its own clock gate (``rxb_clock_gate``) in the spine, beside that partition's clock pin, so only the trunk runs ahead of the gates.
The gate's enable is formed from registers on the ungated clock, and it is high while any of these holds:

* reset is asserted, or the 16-cycle window after it lasts (DR-5)
* the pool holds a flit (written and not yet taken, in flight, or in an output or skid register until the consumer accepts it)
* a command (write, read, pointer read, take or free) was driven to that partition, a flit arrived at ingress, or the window ended, in the last 24 cycles (DR-6)
* ``rx_valid`` was high in the previous cycle

The last condition opens every gate from the ingress register, so a partition's clock runs before the first write reaches it at E3.
Eight cycles would cover the three row delays of the spine and the partition's four-cycle read pipeline.
The hold is 24 cycles because a gated register keeps its value, and every pulse that a partition drives (offers, pointer results, frees, error events) must have returned to 0 before its clock stops.
The partitions' reset registers run on the ungated trunk, so a partition always sees its reset.
Each gate is also held open while its reset stage is low, and the port reset clears the stages at once, so the first edge in reset reaches every gated register whatever state the enables start in.

The core (allocator, chain tables, schedulers and output stages) has a gate of its own at the spine centre.
It is open while any partition's gate is open, and in the cycle after ``rx_valid`` was high, because the core allocates a flit in the cycle after it reaches the port, and it has a reset stage of its own like a partition's.
Every command and every pulse between the core and the partitions passes while a partition's gate is open, so the core's gate is never closed on one.
An assertion in the top checks that nothing reaches the core and no pulse leaves it while its clock is stopped.
Registers inside both levels are also gated by their own enables, where eight or more share one.
The ingress data register loads only while ``rx_valid`` is high, because it would otherwise clock 512 flops in every idle cycle.

The eight partition clock pins are balanced within 15 ps, and the top's registers meet the partitions' internal clock latency within 20 ps.
The tree stage balances the partitions at the slow corner on the placement's estimate of the wires.
A path with more wire comes later at the fast corner, since cell delay about halves from the slow corner to the fast one and wire delay does not, and the routed wires differ from the estimate by a few picoseconds from one path to the next.
So on the routed layout, with the extracted wires and both corners, each partition's clock gate and delay buffers take the masters that bring the larger of the two corners' spreads lowest, and after the last routing their threshold voltages trim it, which changes no wire.
Port budgets count from the mean clock arrival at the top's port registers, so the insertion delay from the south clock entry cancels, and those registers are kept within the sign-off's spread of each other.
Balance alone does not close hold where a spine register feeds a partition register 20 um away.
At the fast corner, 5% OCV, 20 ps of skew, 8 ps of uncertainty and the flop's hold time need about 53 ps, against 47 to 55 ps of clock-to-output.
Every partition input therefore carries a hold budget that puts its first register at least 30 ps behind its pin at the fast corner (see `Port budgets`_).

``rst_n`` is asynchronous at the top.
The reset synchronizer (``rxb_reset_sync``, two flops) gives the top's synchronous reset, and each partition gets its own ``rst_n`` from a register stage in the top, one cycle later.
While reset is asserted, and for 16 cycles after the synchronized release, the top ignores ``rx_valid`` and ``consk_ready`` and holds ``consk_valid`` and ``crd_valid`` low.
Chatham-RXB Interfaces, section Reset, gives the exact cycles.

Scan uses mux-D flops with synchronous reset.
``scan_en`` opens every clock gate through its test enable and holds every SRAM's enable low.
Shift runs at 100 MHz (10 ns).
Every partition has four chains, and the top stitches them with its own flops into sixteen chip chains of at most 4,000 flops each.

.. table:: Scan chain lengths (flops from the trial synthesis, chains estimated)

   ===========  ======================================================================  =======
   Item         Basis                                                                   Flops
   ===========  ======================================================================  =======
   partition    trial synthesis                                                         3,671
   top          trial synthesis at 6 VCs                                                11,137
   design       8 partitions and the top                                                40,505
   chip chain   two partition chains and a sixteenth of the top                         2,532
   ===========  ======================================================================  =======

The flop counts come from the run record NUM_VC trial synthesis.
A full load of about 2,530 flops takes 25 us at 100 MHz, and every chain stays well under 4,000 flops.

Floorplan
---------

The floorplan is four mirrored pairs of identical partitions on either side of a vertical spine.
Link ingress and credit return are on the south edge, and the consumer ports are on the north edge, toward the NoC.
Partitions route M1 to M5 and leave M6 and M7 to the top.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is 3:2, wider than tall, at 46% utilization, counting cells, taps and macros over the core.
The floorplan step sizes it from the synthesized netlist.
It measures the cell area and adds what layout adds to it, that is, the larger scan flops, one buffer at every port, and an allowance of 25% for repair, hold and clock-tree buffers.
It then fits that area and the SRAMs at 46% into a 3:2 outline whose height is a whole number of 4.32 um (16 rows), so the outline follows the netlist until RTL freeze.
The figures below are those of the current netlist, as the floorplan step measures them.

================================  ============================================  ===========
Item                              Basis                                         um2
================================  ============================================  ===========
data SRAMs                        4 x 16.72 x 84.00                             5,617.9
meta SRAM                         1 x 16.72 x 42.00                             702.2
synthesized cells                 measured                                      2,377.0
scan flops                        growth of every flop into its scan flop       267.6
port buffers                      one for each of the 4,806 port bits           350.4
repair allowance                  25% of the three rows above                   748.7
total                                                                           10,063.9
core at 46%                       10,063.9 / 0.46                               21,878
outline 3:2                       height sqrt(21,878 / 1.5) rounded to 4.32,    181.44 x 120.96
                                  width 1.5 x height
================================  ============================================  ===========

The outline is 181.44 um (3,360 sites of 0.054 um) by 120.96 um (448 rows of 0.27 um), which gives 45.9%.
The partition grid has no ring, so the core fills the outline.
The allowance of 25% is meant to bring the routed partition to the planned utilization, and its utilization after routing is not in a run record yet.
The height matters beyond the area, because the 84 um data SRAMs block M1 to M4 and every horizontal wire passes above or below them (see below).

The partition is drawn with its spine side on the east.
The west column is placed R0 and the east column MY, so both columns face the spine.
The four data SRAMs stand in two pairs from the west edge, 20 um above the south edge, and each pair faces a shared channel of 38 um that holds the encoders and decoders of its two words.
The meta SRAM sits east of the pairs, and the spine-side logic takes the last 22 um.
The SRAMs block M1 to M4 and put their pins on M4, so every horizontal wire between the spine-side logic and the channels runs in the south band (20 um) or the north band (17 um).
The write words (about 550 wires) go west along the south band.
The bus stations fill the north band, and each data word's stations stand above its SRAM and its half of the channel, beside the word's decoder and pins.
A corrected read word therefore rises straight from its decoder to its stations and pins, and no read data runs along the north band.
The stations of each group of 32 bits of the four buses are kept in a slice of the band directly above their pins, together with their input gates, output inverters and port buffers, because the placer otherwise pulls these cells down into the channels and every bus wire then runs down and back up.

The 638 other pins (write, read, pointer, free-slot, error, clock, reset, row and scan) are on the spine side on M4.
At least two tracks (0.096 um) apart, they need 61 um of the 121 um edge.
Each read bus edge has 2,084 pins (four buses of 512 data bits, 4 VC bits, 2 type bits, 2 error bits and a valid), all on M5, so that a mirrored copy of the partition keeps every pin on track.
The pins interleave the four buses bit by bit, with bit j of buses 0 to 3 side by side.
Each data word's 512 pins stand above its SRAM and its half of the channel, on four of every five M5 tracks over the SRAM and on every free track over the channel, clear of the power straps.
The 36 pins of the valid, VC, type and error bits stand east of the pairs.
Bit i of each north pin lies directly above bit i of the south pin, so the wires in the channels between rows are straight.
The bus uses 2,084 of the 3,780 M5 tracks across the partition, 55%.
The partition routes M1 to M5, and its routed results are not in a run record yet.

Die and channels
~~~~~~~~~~~~~~~~

=====================  =============  ========================================================================
Region                 Size (um)      Basis
=====================  =============  ========================================================================
partition columns      2 x 181.44     partition outline
spine                  40             vertical tracks, below
row channels           3 x 10         straight bus wires, below
partition rows         4 x 120.96     partition outline
south end              30             ingress and credit registers beside their pins
north end              70             output stages and part of the bus crossing, below
die                    402.9 x 613.7  width 2 x 181.44 + 40, height 30 + 4 x 120.96 + 3 x 10 + 70
=====================  =============  ========================================================================

The ends and channels are rounded to whole rows (29.97, 69.93 and 9.99 um), and the spine takes the rest of a whole number of sites (40.01 um).

The spine is a placement region of the top, not a channel.
At its busiest section it carries about 1,100 vertical wires: the 560-bit write stations, the pointer, read, free-slot and error wires of eight partitions, and the frees.
A 40 um spine has 2,569 vertical tracks on M3, M5 and M7, so these take 43%.
The top's cells at 6 VCs (see `Choice of NUM_VC`_) come to about 6,800 um2 at the partition's 0.15 um2 a cell (estimate), about a third of the spine's 20,500 um2 even if every cell stood there, so the spine is sized by its wires.

Between two rows of one column nothing but the straight bus wires crosses, so a row channel needs no routing tracks.
It is 10 um, which keeps 2 um of halo on each partition edge and leaves room for the top's tap and filler rows, and stays within the 12 um limit.
The partitions' outer edges lie on the die edge and carry no pins.

The south end holds the ingress and credit port registers, the reset synchronizer and the clock entry.
Its cells are about 300 um2, so its height is set by wiring.
The 519 ingress pins stand on M5 and M7 across about 100 um centred on the spine, and the funnel into the 40 um spine needs about 300 horizontal wires on each side, half of the 625 M4 tracks in 30 um.
The tie cells of the row-0 partitions' south bus pins also sit here.

Read and write buses
~~~~~~~~~~~~~~~~~~~~

============================  ========  ============================================================
Bus and hop                   Length    Stations
============================  ========  ============================================================
read bus, row r to row r+1    131 um    one per row, at the north edge of each partition
read bus, row 3 to output     300 um    output register of the port, north end (estimate)
write bus, row r to row r+1   131 um    one per row, in the spine
write station to partition    80 um     station feeds the west and east partition of its row
pointer and take wires        220 um    issue and take registers at the spine centre
free wires                    550 um    free registers in the output stages, north end (estimate)
============================  ========  ============================================================

The station pitch is the partition height plus a channel, 120.96 + 10 = 131 um, so the south pairs' read data covers about 390 um to the north edge of row 3 in three hops and one more to the port.
The bus pins spread over the whole width of a partition, so the last hop runs from the pins of row 3 to the port's output register across up to about 300 um for a copy that crosses the spine, and up to 70 um up.
The free registers belong to the output stages, so a free runs from them down the spine to the partition, and it must fit the 0.376 ns that the partition's input delay gives the top.
Chatham-RXB Bus Plan, sections Measured layout and Slack, gives both hops from the final layouts.
Ports 0 and 1 are placed west of the die's centre line and ports 2 and 3 east of it.
The east copies of buses 0 and 1 and the west copies of buses 2 and 3 therefore cross the spine, 2,084 bits in all.
The 69.93 um north end has 1,456 M4 tracks (69.93 / 0.048) and 1,092 M6 tracks (69.93 / 0.064), 2,548 in all, so the crossing would take 82% of them with the output stages' own wiring still to fit.
The crossing also uses M6 over rows 3 and 2 (120.96 / 0.064 = 1,890 tracks a row) and M7 above them, where the routed top puts 97,979 um of M6 and 77,045 um of M7 of it (DR-10, and Chatham-RXB Bus Plan, section Measured layout).
The bus plan lists each bus with its stations, layers, feedthroughs and flat slack.

Port budgets
------------

The period less the 28 ps setup uncertainty leaves 0.913 ns for every register-to-register path.
Each partition port group has one budget, a share of the period, which ``constraints/rxb_bank.sdc`` sets as the external delay against the mean clock arrival and the partition's sign-off configuration checks group by group.
Every partition output comes from a register placed at its pin, and every input goes to a register near its pin, except the read buses, which first cross the partition to their station.
The top's share covers its launch or capture register, its wires and the 20 ps of skew allowed between the top's registers and a partition's.
Each input's minimum delay is -0.030 ns, so that with the hold uncertainty the first register sits at least 30 ps behind its pin at the fast corner.

.. table:: Partition port budgets, mode ``func`` (ns, from the mean clock arrival)

   ==================  ==================================  =====  ======  ==========  ==========  ==========  ============================================
   Group               Ports                               Dir    Share   Delay max   Delay min   Partition   Top side
   ==================  ==================================  =====  ======  ==========  ==========  ==========  ============================================
   spine inputs        ``rst_n``, ``bank_row``, ``wr_*``,  in     40%     0.376       -0.030      0.537       write station and read-command delay of the
                       ``rd_*``, ``pr_*``, ``fs_take``,                                                       row, issue and take registers at the spine
                       ``fs_free_*``                                                                          centre, free registers of the output stages
   spine outputs       ``ptr_*``, ``fs_offer_*``,          out    40%     0.376       0.000       0.537       scheduler and pointer bypass at the spine
                       ``fs_freed``, ``err_*``                                                                centre, offered-slot queue, credit manager,
                                                                                                              error counters
   read buses in       ``rbs_*``                           in     30%     0.282       -0.030      0.631       station of the row below and a 10 um channel
                                                                                                              (row 0: tied low)
   read buses out      ``rbn_*``                           out    65%     0.612       0.000       0.301       station of the row above, or the output stage
   scan                ``scan_en``, ``scan_in*``,          in,    40%     0.376       -0.030      0.537       scan ports of the top, chained through the
                       ``scan_out*``                       out                                                partitions
   ==================  ==================================  =====  ======  ==========  ==========  ==========  ============================================

For an input, the partition's share is 0.913 ns less the maximum delay, from the pin to its first register.
For an output, the maximum delay is what the top needs after the pin, and the partition keeps the rest from its clock to the pin.
A read bus hop is one register-to-register path across the channel, so the two partitions' shares of it (0.301 ns to the north pin and 0.631 ns from the south pin of the next row) overlap by 19 ps, and only flat timing judges the hop as a whole.
The flat timing run reports the worst slack through each group's pins at the partition boundary (``scripts/flat_timing.tcl``).
It fails if any register or latch gets no clock or any endpoint no constraint, so that no path passes untimed.
``bank_row`` is budgeted like any input, so that it needs no timing exception.
In mode ``shift`` the same shares apply to the 10 ns shift period, and ``scan_en`` is set by case analysis (0 in ``func``, 1 in ``shift``).

The top's own ports have the budgets that the specification locks, and what is left sets where their registers stand:

============================================  ==========  ===========  =====================================================
Ports                                         Direction   Delay (ns)   Left inside (ns)
============================================  ==========  ===========  =====================================================
``rx_*``                                      in          0.425        0.488 from the pin to the ingress register
``crd_*``                                     out         0.375        0.538 from the clock to the pin
``consk_valid``, ``consk_data``, tag          out         0.470        0.443 from the clock to the pin
``consk_ready``                               in          0.495        0.418 for the accept, take and drop decisions
``scan_*`` (mode ``shift``)                   in, out     4.0          5.97
============================================  ==========  ===========  =====================================================

``consk_ready`` is the tightest.
It moves the ring's head and decides the take, drop and accept, about 50 registers of the port, and never reaches the 512-bit entries, which load from the tail pointer alone.
It also decides the take, drop and accept of the port, and these are registered in the output stage, so ``consk_ready`` reaches no register outside it (see `Chains, epochs, drop and rewind`_).

Sign-off counts a port delay from the reference register's late clock and takes the port register's clock early.
With 5% derates on either side of a clock tree of about 1.0 ns and no common path to credit, the consumer ports lose about 0.1 ns (0.108 ns on run 30f, runs/2026-12-23-port-synthesis).
Synthesis sees no tree, so it times the consumer ports 0.100 ns tighter, with every port delay counted from the registers' edge.
The layout flow, which has the tree, times them 0.030 ns tighter for the difference between its extraction and sign-off's at the north end.

Power
-----

The static drop limit of 3% per rail is shared between the levels, because a partition's current flows through the top's grid first and the drops add.
The top's grid carries the current of the whole die from the bump points and takes 2%, and each partition's grid takes 1%.

==========  ========  ===============  =========================  ==================
Level       Share     Drop at 0.70 V   SRAM power                 SRAM current
==========  ========  ===============  =========================  ==================
partition   1%        7 mV             4 x 3.0 + 1.8 = 13.8 mW    19.7 mA
top         2%        14 mV            8 x 13.8 = 110.4 mW        158 mA
==========  ========  ===============  =========================  ==================

The standard-cell current adds to these figures.
On the sustained workload a partition draws 32.3 mW and the die 290 mW, of which the top's own cells take about 32 mW, so each rail carries 46.1 mA into every partition and 414 mA in all (run record Top power grid, run 3).
The partition grid ends on M5, with straps that also reach the SRAMs' M4 supply rails.

Top grid
~~~~~~~~

The top's grid is fed only from the chip's power bumps, whose pitch is an assumption about the chip (Chatham-RXB Integration Notes, section Power bumps).
Each rail has a bump with a 16 um pad every 50.4 um in x and y, and the rails are staggered by half that, so a bump feeds about 4.3 mA.
Sign-off feeds a partition's current into the middle of each of its 34 M5 straps of a rail, 1.36 mA a strap, and judges the partition's own grid from those straps, so the top's 2% runs from the middle of every partition strap to the bumps.

==========================  =================================================  ======  ===================================================
Part of the path            Grid                                               Budget  What sets it
==========================  =================================================  ======  ===================================================
bump pad to M8              M8 and M9 straps of 1.8 um every 5.6 um on each    4 mV    a mesh of 1.25 ohm/sq each way (6.3 with 1.6 um
                            rail; the pad joins the three M9 straps under it           straps every 25.2 um), 4.3 mA a bump, and the
                                                                                       outer bump columns 37.6 um in from the die edge
M7 and V7                   0.544 um every 10.8 um, 161 cuts a crossing        2 mV    2.7 mA from the middle pair at each crossing runs
                                                                                       at most 2.8 um (0.74 ohm/um) to an M8 strap
M6 and V6                   0.288 um every 10.8 um, 28 V6 cuts a crossing      3 mV    1.36 mA from a partition strap runs at most 5.4 um
                                                                                       (1.32 ohm/um) to an M7 strap; M6 stays sparse
                                                                                       over rows 2 and 3 for the north-end crossing
partition M5 and V5         one more M6 pair at each partition row's           4 mV    the fed point lies 0.19 um from a V5 via of two
                            mid-height, 0.19 um from the straps' middle                cuts; without the pair a strap's 1.36 mA ran up to
                                                                                       6.4 um of 0.12 um M5 (17 mV in run 1)
reserve                                                                        1 mV
==========================  =================================================  ======  ===================================================

The cells of the spine and the ends keep the earlier cell grid (M1 and M2 rails, M3 straps of 0.09 um every 4.32 um, stacked vias to M6), because wider M3 straps crowded the spine and the north end, and their whole path to the bumps must stay within the same 14 mV.

M6 is kept out of the row channels, so that no strap lies over the bus pins at a partition's edge.

.. table:: Static drop of the top on the sustained workload (run record Top power grid)

   ======================  ==============  ==============  ====================================
   Grid                    VDD             VSS             Worst place
   ======================  ==============  ==============  ====================================
   earlier grid (run 1)    5.64%, 39.5 mV  5.04%, 35.3 mV  partition u_bank5, middle of its M5
   this grid (run 3)       1.33%, 9.3 mV   1.19%, 8.3 mV   north-end cells above u_bank7
   ======================  ==============  ==============  ====================================

The partitions read at most 6.9 mV on VDD in run 3, so the cells beside the crossing in the north end are now the worst place.
With the partition's own 0.60% on VDD and 0.65% on VSS, the sum is 1.93% and 1.84% against 3%.

At most 35% of the cells of each level are SLVT.
Synthesis maps with the regular and low thresholds.
The partition uses no SLVT cell, and the top's layout repair may take SLVT cells, flops included, on failing paths (``scripts/vt_share.py`` counts them in the final DEF).

Standard-cell power with the link up and no flits must be at most 15% of the sustained workload's.
With the link idle the partition clocks and the core's clock are stopped, so idle power is leakage, the trunk up to the gates and the registers outside the core that run in every cycle (reset window, credit manager, read-command delays, gate enables and ingress valid).
Both figures are to be measured from the workload run, which includes an idle stretch.

Choice of NUM_VC
----------------

NUM_VC is 6, set through the define ``RXB_NUM_VC``, and the design can be built with any value from 6 to 12.
The partition does not depend on it, except for the number of tail slots that each bank holds back at reset (three at 6 VCs).
The top's chain tables, credit manager, schedulers and registers grow with it, and so does ``crd_count`` (7 x NUM_VC bits, 42 at 6 VCs).

The trial synthesis built the top at three sizes against its estimate of 18,000 cells, and 6 VCs came nearest it.

======  ======  =========  ===================
NUM_VC  Cells   Registers  Against 18,000
======  ======  =========  ===================
6       44,437  11,137     2.5 times
8       51,458  11,725     2.9 times
12      60,399  12,903     3.4 times
======  ======  =========  ===================

These counts, and the partition's 15,532 cells (3,671 registers) at every size, come from the run record NUM_VC trial synthesis.
Each VC adds about 1,750 cells of chain tables, scheduler state and credit state.
Even the smallest size stays far above the estimate, because most of the top is datapath that NUM_VC does not change, and the four output stages alone hold 4,260 registers and the write stations 2,293.

At 6 VCs U = 2,024, and the reservation limit is U - 6 x 64 = 1,640.
The default reservations (64 a VC, 384 in all) stay within U - NUM_VC x W for every value up to 12.
Six VCs leave five data VCs and do not change the pipeline, so throughput does not depend on the count, and the workload run at 6 VCs is the measure of it.

Models
------

Two small Murphi models run under ``make model``, outside CI, at the smallest size at which requests collide.
Each has faulty variants that rebuild a fault of the review and must fail, and ``make model-faults`` runs them.
Protocol and pipeline models gives their rules, properties and counterexamples, and each counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - Credit model
     - Scheduler model
   * - Covers
     - Credit batches, flits on credited VCs, consumer accepts and slots in transit, configuration requests on VC 0 with their responses, idle VCs, and a reset of the whole domain. A message that a state does not expect is an error.
     - The allocator, chain tables, scheduler, bank arbiter with both time frames, pointer loop, in-flight record, and output stage with drop, rewind and the withhold rule, cycle by cycle, with only the stalls and bypasses given here.
   * - Size
     - 2 VCs, U = 6, W = 2, two requests and one reset a run
     - 1 VC of 4 chains, one port, one bank in row 0 and one in row 3, 8 slots (10 slots to a depth of 40 cycles for the second rewind of DR-2)
   * - Checks
     - no overcommit, claims within the pool, manager and link agree on credit, one response per request, traffic drains, every increase completes, no VC locked out
     - one owner for every slot, one operation per SRAM per cycle, exactly-once and in-order delivery, every flit delivered in the end
   * - Faulty variants
     - one shared in-transit count (R2-1), no limit on the sum of reservations (R2-3), no first claim (DR-13)
     - rewind to the oldest unaccepted flit (DR-1), old-epoch pointer applied and old-epoch arrival tested for room (DR-2), meta SRAM booked in row-0 time (DR-3)
   * - Leaves out
     - the batch spread over cycles, the BORROW limit, the saturation at 127, and ingress drops, which are only asserted
     - a second VC and a second port, port changes, pointer errors and stopped VCs, the credit check, reset, and the one-cycle delay of registered takes and drops

Both models pass at these sizes, and every variant fails with the property it was built for (Protocol and pipeline models, section Findings).
The scheduler model applies a take or a drop in the cycle that decides it, while the design applies it one cycle later, and the backpressure run and the core's unit testbench (case ``rewind_races``) cover that delay.
The credit model showed that the first form of the credit rule, sum max(O + G, R) + T with one count T for all VCs, exceeds U in normal operation, which led to the per-VC claim in `Credits`_.
Writing the models settled these points, which this specification and Chatham-RXB Interfaces now state:

* a rewind wins over an issue or a pointer return of the same VC in the cycle in which it is applied
* a reservation decrease keeps the credit already sent, which then counts as borrowed
* a reservation increase is answered at once with status 0 and stays pending
* a configuration request on the link or in the pool at a reset gets no response
* only writes and fresh reads to a bank in rows 1 to 3 book the meta SRAM ahead, because rule 1 already keeps a pointer read off a row-0 bank that is being written
* the withhold counter never exceeds 1, so a port is held exactly one cycle for each stall cycle
* a fresh read's meta word equals the next pointer taken from the recent-write record

Verification
------------

The testbench is self-checking at the top, against a transaction-level reference model, and checks every VC's order and data, the credit rule and the error counters.
It also checks every write into the pool at the SRAM models, which belong to the testbench in RTL and in gate-level simulation.
A flit must write the four data SRAMs and the meta SRAM of one bank at one edge and one index, in the tail slot of its chain, with its data, its VC and type in the meta word, 0 in bits [63:60], and a next pointer that names the slot of the chain's next flit.
While the pool holds fewer than 64 flits, the spare slots of successive allocations must come from successive banks, as Chatham-RXB Interfaces, section Partition ports, gives.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - Traffic
     - Pass condition
   * - workload
     - The link sends whenever it holds a credit, on all data VCs, with every consumer ready, and then stays idle for a stretch.
     - ``FIGURE throughput_gbps`` at least 425, activity for power in both stretches
   * - idle
     - Isolated flits with idle gaps, over all eight banks.
     - ``FIGURE idle_latency_cycles`` at most 13, free count back to U after every gap
   * - backpressure
     - Ready low for 1, 2 and 3 cycles and at random, under backlogged VCs, and the DR-1 and DR-2 counterexamples of the scheduler model.
     - every flit exactly once and in order
   * - slowready
     - One accept every 20 cycles with 2 to 8 backlogged VCs, and one port sustained with ready low one cycle in 20.
     - no VC goes 2N accepts of its port without a flit (N backlogged VCs), the port delivers at least 425 Gb/s
   * - reset
     - Reset in mid-traffic, a flit in the first cycle after the window, and a flit without credit in every cycle after a release.
     - ``crd_init`` on the first batch, credits granted as the reservations allow, first counted flit at the 19th edge after the release
   * - poolfull
     - Full pool, frees into one bank only, back-to-back credited flits, and one bank's free path held so that slots stay in transit.
     - no credited flit lost, allocation never short of a slot
   * - config
     - A reservation increase while another VC streams at its limit, reservation moved from an idle VC, a write just above and one at the reservation limit with every VC idle and holding W credits, port change of a streaming VC under back-pressure.
     - increases complete, order kept, rejected writes answered with status 2
   * - errors
     - Single and double bit errors in data and pointers, a double pointer error on a backlogged VC, error injection, flits without credit and on unused VCs.
     - counters, ``consk_err``, STOPPED and DROPPED as specified, the error counters compared exactly only in runs without back-pressure, where no read repeats
   * - drain
     - One VC drained with the link idle and with the link writing, and the DR-3 counterexample (a row-3 allocation in cycle a and a normal read of an older flit of that bank decided in a+3).
     - drain rate of each case printed, no lost or reordered flit
   * - fourstate
     - Reset from power-up with every register unknown, then a few flits on one VC, in four-state simulation.
     - every control output known from the fourth edge of reset, every flit delivered
   * - bound
     - After a reset for each consumer port, VCs 1 and 2 are moved to that port, and one flit goes into each of the eight banks (the j-th flit of VC 2 after a reset lands in bank j, that of VC 1 in bank 4 + j), each after 40 idle cycles.
     - ``FIGURE bound_cycles`` at most 13, counted from the edge that samples ``rx_valid`` to the edge at which the consumer first samples ``consk_valid``, and no clock edge at any SRAM model in the last 8 cycles of each idle wait
   * - ports
     - VC 0 with RESERVE 96 and BORROW 0 behind a stalled port. VC 0 moved to each port in turn, where its responses and that port's data VC fill the stalled port and then drain, first at full ready and then under random ready. Each data VC on each port, with a stalled burst and a later one.
     - VC 0 holds exactly 96 responses, no VC gets more than 4 flits in a row while the other VC of its port holds 8 or more, every flit exactly once and in order
   * - portmove
     - Idle VCs change port four times each while another port drains a backlog at one flit a cycle. Port changes 0 to 11 cycles after a VC's last two flits, then a burst into the stalled new port. VC 0 leaving each port right after a reset, with its own response the only flit in flight.
     - the change of an idle VC is no longer pending 24 cycles after its request, every flit exactly once and in order

The sign-off bench takes twelve runs at most, so bound, ports and portmove run after idle, shared and drain
in the same simulations (``+test=idle,bound``, ``+test=shared,ports``, ``+test=drain,portmove``), each from a
reset of its own.
The sign-off bench and the gate-level run see the ports and the SRAM models alone, so the bound run sees
each partition's gate at the clock pins of that partition's SRAMs. It checks the gate enables themselves,
the core's included, only where the clock gate probe of the top unit tests is compiled in
(``tests/top/run_bound.sh``).

Logic that no port observes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some registers and conditions change no output of the top in any run, so no test at the ports can tell them apart.
They are listed here with the job each one does, and with the check at the SRAM models where one sees them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Job
   * - fresh-read flag at the partition's meta access stage
     - Enables the check-bit delay line to shift in a cycle that read a meta word. The valid bits of the line shift in every cycle and a read takes the stage that its row sets, so the data of every read is the same with the line loading in every cycle. The flag saves the power of those loads.
   * - VC field of the meta word
     - Written with the flit, covered by the meta word's code and carried on the read bus to the north end. The output stage takes the VC of an arrival from the in-flight record, and the bus VC is compared with it only by a simulation assertion, so the field is a check that has no outcome at a port. The testbench checks the field as it is written into the meta SRAM.
   * - valid of a row-3 bus station
     - Clears the station's data register in the cycle after a flit, so that an idle bus slot carries zeros. At the north end the output stages take arrivals from the in-flight records, and the bus valid feeds only a simulation assertion. A station that loads in every cycle carries the same zeros, so the valid saves power there.
   * - bank rotation of the spare slot
     - Chooses which bank's offered slot becomes the next spare, in the order that Chatham-RXB Interfaces, section Partition ports, gives. Every row has the same latency, so the order only moves bank conflicts and shows in throughput, not at a port. The testbench checks it through the next pointers written into the meta SRAMs.
   * - test enable of a clock gate
     - Opens the gate while ``scan_en`` is high. With the enable inverted a gate stays open in functional operation, which costs power only. The bound run sees such a gate at its partition's SRAM models, whose clocks must be still at the end of each idle wait.
   * - asynchronous clear of the core's reset stage
     - Opens the core's gate from the first instant of a port reset. Without it the stage falls at the first edge in reset, so the core resets one edge later and its outputs are still known from the fourth edge, as Chatham-RXB Interfaces, section Reset, requires. It shows only from an unknown start state, which the four-state run covers.
   * - reset value of the tail entry of a VC's first chain
     - The first flit of a VC is written at the VC's own write tail, which resets to the same slot, and that write replaces the entry before the entry is read. The reset value is read only by a simulation assertion.
   * - bank condition of a chain's bad-pointer flag
     - Blames a pointer error on the VC's port only on a chain whose return came from a pointer read. A fresh read makes no pointer read and no other read reaches its bank in that cycle, so no pointer error can arrive with a fresh return, and the condition never decides.
