Chatham-RXB Design Review
=========================

The plan was checked against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own hazards.
Each row below is a fault that a case showed, with its fix and the test or run that covers it.
You find each run described in Chatham-RXB Specification, section Verification.
A second check worked four further cases through the plan, and they follow in their own table.
Later faults, found by runs of the built design and by reading its layout and sign-off, are in the table Faults found in the built design.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A streaming VC meets two cycles of low ready. O and S are full, the next flit is dropped, and a rewind to the oldest unaccepted flit reads the two held flits again, so they are delivered twice.
     - serious
     - Each chain has a delivery pointer that advances when the output stage takes a flit, and a rewind goes back to the delivery pointers.
     - backpressure (ready low for 1, 2 and 3 cycles, exactly-once check), scheduler model variant ``sched_dr1``
   * - DR-2
     - A pointer read issued before a rewind returns after it and overwrites the rewound read pointer, so flits are skipped and their slots leak. A second old arrival during the same back-pressure rewinds again and puts the VC out of order.
     - serious
     - An epoch bit travels with every read, pointer return and in-flight record, and anything of an old epoch is discarded before the output stage tests for room.
     - scheduler model variants ``sched_dr2a`` and ``sched_dr2b``, backpressure (both counterexamples, random ready on backlogged VCs)
   * - DR-3
     - In a row-3 bank a meta write booked in row-0 time and a pointer read of an older flit fall on the same real edge, and a chain breaks.
     - serious
     - The meta SRAM is booked in real time with writes first, and a pointer read that collides waits with its data read.
     - partition assertion of one operation per SRAM per cycle, drain (row-3 counterexample), scheduler model variant ``sched_dr3``
   * - DR-4
     - Credits go out for a slot that is not yet back in its map, or every free slot lies in one bank, and a credited flit finds no slot.
     - serious
     - The credit rule counts slots in transit, a slot is free only once its bank reports it back in the map, and each bank keeps a queue of offered slots supplied at one a cycle.
     - poolfull, assertion that allocation never lacks a slot, credit model
   * - DR-5
     - A reset in mid-traffic lets a partition's clock gate close before the partition sees its reset, so stale state survives and control outputs stay unknown after power-up.
     - serious
     - Gate enables are forced open during reset and the 16-cycle window, and the partitions' reset registers run on the ungated trunk.
     - reset (mid-traffic, flit in the first cycle after the window), four-state simulation
   * - DR-6
     - An isolated flit is accepted, the pool empties and the partition clock stops before the free reaches the map, so one slot leaks in every idle period.
     - serious
     - The gate stays open for 24 cycles after any command to the partition.
     - idle (free count back to U after every gap)
   * - DR-7
     - A VC moves to another port while its consumer holds two of its flits, and later flits overtake them. A VC that streams always has a read in flight, so its move never applies.
     - serious
     - While a move is pending nothing more of the VC is issued, and the move applies when every issued flit has been transferred.
     - config (move of a streaming VC under back-pressure)
   * - DR-8
     - A spine register feeds a partition register 20 um away. At the fast corner the hold need of about 53 ps meets 47 to 55 ps of clock-to-output on about 4,300 endpoints.
     - serious
     - Every partition input has a minimum input delay of -30 ps, which puts its first register at least 30 ps behind the pin.
     - partition port budgets, flat hold timing at the fast corner
   * - DR-9
     - The partition units summed to 20,000 cells, and the output stages alone need about 8,300.
     - minor
     - Hold and repair buffers are itemized, the output stages are 8,500 cells, and a trial synthesis decides NUM_VC.
     - trial synthesis (15,532 cells a partition, 44,437 for the top at 6 VCs, run record NUM_VC trial synthesis)
   * - DR-10
     - About 2,100 bus bits cross the spine at the north end and needed 80% of the tracks over row 3 and the north end.
     - minor
     - The crossing also uses M6 over row 2, and the north end is built 69.93 um tall (run 4).
     - global-route congestion of the top, bus plan
   * - DR-11
     - At NUM_VC = 6 a reservation above 127 cannot go out in one batch.
     - minor
     - Counts saturate at 127 and the rest follows in later batches. With the 64-credit window a count no longer exceeds 64.
     - reset at NUM_VC = 6 (credits granted)
   * - DR-12
     - After a reset the link layer could keep sending on credits from before it.
     - minor
     - ``rst_n`` resets the whole clock domain, the link layer's credit counters included, and ``crd_init`` marks the first batch.
     - reset (link model checks ``crd_init``)
   * - DR-13
     - A VC streaming at its borrow limit takes back every freed shared slot, so another VC's reservation increase never completes.
     - minor
     - Pending increases have first claim on freed shared slots, and no VC borrows while one is pending.
     - config (increase while another VC streams at its limit), credit model variant ``credit_claim``
   * - DR-14
     - The rule "written in the last four cycles" did not match the idle-channel read.
     - minor
     - A read is fresh when it is issued at most r cycles after the allocation.
     - idle (all eight banks)
   * - DR-15
     - A write station of 530 bits was narrower than the write port.
     - minor
     - The station is about 560 bits, command included.
     - workload (every flit's data, type and VC checked)
   * - DR-16
     - Four chains against a four-cycle pointer loop leave no cycle to recover a read lost to a write or another port.
     - minor
     - None, because the requirements fix both numbers. A single VC drains at one flit a cycle only while nothing else takes its banks.
     - drain (link idle and link writing), workload (throughput)
   * - raised
     - The 470 ps and 375 ps output delays seemed to ignore the insertion delay from the south clock entry. Not a fault, because the port budgets count from the mean clock arrival at the port registers.
     - none
     - The top's port registers are kept within the sign-off's spread of each other.
     - top port timing at sign-off

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 34 6 8 24 22

   * - ID
     - Failing case
     - Held
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With every shared slot lent, a VC inside its reservation frees a slot. Its term max(O + G, R) does not fall, the in-transit count rises by one, and the pool is overcommitted by a slot. Topping the VC up to its reservation hides this from the sum.
     - yes
     - serious
     - Each VC counts its own slots in transit, and its claim is K = O + G + P + T. The rule sum max(K, R) <= U holds, and a VC is topped up only while K < R.
     - poolfull (one bank's free path held), credit model variant ``credit_transit``, invariant assertion
   * - R2-2
     - A consumer takes one flit every 20 cycles from a port with three backlogged VCs. Each accept lets a burst of reads issue, all but the first are dropped, and the round robin comes back to the same VC, so the other two are never delivered.
     - yes
     - serious
     - After the first drop since the port's last take, the round robin points at the dropped flit's VC.
     - slowready (2 to 8 backlogged VCs), turns (up to 11 at 12 VCs), scheduler model
   * - R2-3
     - Every reservation is lent out as credit, and 100 slots are moved from an idle VC to another. The idle VC never uses or returns its credits, so the increase never completes.
     - yes
     - serious
     - Each VC holds at most 64 credits, and a reservation write is rejected when the sum of reservations would exceed U - NUM_VC x 64.
     - config (move from an idle VC, writes at and above the limit), credit model variant ``credit_limit``
   * - R2-4
     - A port that stops issuing while its skid register is occupied loses about eight cycles after each single cycle of low ready, so with one such cycle in 20 it falls to about 300 Gb/s.
     - yes
     - serious
     - The port withholds one issue for each cycle in which its output flit is not taken.
     - slowready (one port sustained, ready low one cycle in 20)

.. list-table:: Faults found in the built design
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - ``consk_ready`` leaves 418 ps of the cycle after its input delay, and it drove the take, drop and rewind updates of the chain tables at the spine centre, 250 to 370 um south of the port, in the same cycle. After placement of the top the path from ``cons*_ready`` failed by 353 ps at the slow corner.
     - serious
     - The output stage registers take, drop and accept beside the port, and the chain tables, the round robin, the free maps and the credit manager apply them one cycle later. An arrival is compared with its VC's epoch flipped by the port's own registered drop, so an old arrival in the cycle after a drop is still discarded, and a pending port change also waits for registered takes and drops.
     - top timing after placement, backpressure (DR-1 and DR-2 counterexamples, random ready), core unit testbench case ``rewind_races``, core assertions that a registered drop names the oldest chain not taken and that a take and a rewind of one VC never meet
   * - B-2
     - A pointer of a backlogged VC returns with an uncorrectable meta word. The corrupt next pointer was written into the chain's read pointer, and a fresh read of the chain's newest flit then disagreed with it, which the core's assertion on fresh reads reported in the errors run.
     - minor
     - The read pointer keeps its old value and the chain waits until a rewind, and the VC stops as before. The read picked with the corrupt pointer in that cycle still issues, marked for discard.
     - errors (double pointer error on a backlogged VC), core assertions that a fresh read matches its read pointer and that a stopped VC issues nothing
   * - B-3
     - After reset the output register loaded the VC of the in-flight record in every cycle without a flit. That record is unknown until traffic, so ``consk_vc`` stayed unknown while ``consk_valid`` was low, as the four-state run showed.
     - minor
     - The output register loads VC 0 when no flit arrives, so ``consk_vc`` is 0 while ``consk_valid`` is low. In the output ring that replaced the output and skid registers, the head select is zero while the port is empty, which keeps data, VC and tag at zero.
     - fourstate (every control output known from the fourth edge of reset)
   * - B-4
     - In a gate-level run of the top from an unknown start, the partitions' reset register was a plain register on the trunk, so it could be high at the first edges, and the partitions' SRAM assertion saw a write and a read in one cycle before reset had reached them.
     - minor
     - The port reset clears the partition reset stage at once, and its release follows the synchronized reset by one edge.
     - sign-off gatesim of the top (every test and seed)
   * - B-5
     - With the core behind its own clock gate, a gate-level run of the workload from an unknown start saw ``consk_valid`` high in the first cycle of reset: the gate enables reset synchronously, so the first edge in reset did not reach the core.
     - minor
     - Each gate is held open while its reset stage is low, and the core has a reset stage of its own, which the port reset clears at once like a partition's. Setting the enables from the port reset instead failed the sign-off's reset crossing check, because an enable is then a first synchronizer stage that feeds a gate.
     - the idle-power check's gate-level workload run, sign-off gatesim and crossings of the top
   * - B-6
     - The top's floorplan rewrote the partition abstract, cutting its M5 obstruction back to the outline, and routed with that copy, while the top's sign-off read the partition's own abstract, whose obstructions reach past the outline and cover the pins. Every top wire on a bus pin lay in the obstruction, 21,799 shorts in run 12, and a chip team reading the handed-off abstract would see the same.
     - serious
     - The partition's views stage writes one abstract: each layer's obstruction is clipped to the outline, with holes of the layer's wide-metal spacing around every pin. The top reads that file unchanged and its sign-off names the same file. While the top routes, the layers beside each row of partition pins are blocked over the pins' depth, so that each pin is reached in its own layer.
     - routing check of the top's sign-off, 5 of 5 on run 17
   * - B-7
     - The top's static drop was 5.63% on VDD and 5.03% on VSS against 2%, worst over ``u_bank5`` in row 2, where M6 is kept sparse for the north-end crossing and a partition takes its current only through M5-M6 vias.
     - serious
     - The top's grid is derived from the currents with a budget per layer: M8 and M9 straps of 1.8 um every 5.6 um, one more M6 pair over the middle of each partition row, 28-cut V6 arrays, and each rail's bumps 50.4 um apart as 16 um pads, staggered between the rails. The top then reads 1.33% on VDD and 1.19% on VSS.
     - power and ir checks of the top's sign-off on the routed top (runs/2026-12-21-top-grid), whole sign-off of the release run
   * - B-8
     - 178 pins over the 0.32 ns slew limit at the slow corner, the scan-enable pins of output-ring entries and long nets across the north end. Timing-driven global placement had left scan_en with a buffer chain that did not reach the north end, and timing repair added weak buffers on 160 to 230 um crossing wires.
     - serious
     - The placement stage builds a three-level scan-enable tree by place, and design repair aims 20% under the slew and load limits after placement and after the tree's timing repair. That left 282 pins over in release 1.0: the router takes two-pin nets across the north end two to three times their placed length, behind BUFx2 and BUFx3 repair buffers. From commit ``877fdc0`` the route stage gives each buffer whose net comes within 10% of the limit on the global routes a stronger one, and the output ECO does the same on the extracted routes and routes each net still over the limit again.
     - electrical check of the top's sign-off: 82 pins over on run 17, 178 on run 12, 282 in release 1.0 (runs/2026-12-21-release), none on run 22 (runs/2026-12-21-top-slew) none in the whole sign-off of commit ``474bf55``, which rebuilds run 22's layout (runs/2026-12-21-whole-signoff), and none in that of commit ``3a155aa`` (runs/2026-12-22-whole-signoff)
   * - B-9
     - Flat setup missed by 13.8 ps from ``cons1_ready`` and ``cons3_ready`` into the head-select copies, and flat hold inside the partitions was 1.5 ps at the fast corner. The ready pins lay at the far end of their ports' 130 um spans, and the partitions were clocked 40 to 45 ps after the top's registers, which moves the mean clock arrival that the port budgets count from. The sign-off's extraction gives the top's wires about 1% more resistance and 5% less capacitance than the flow's, and its clock tree about 30 ps later.
     - serious
     - Each ready pin moves to the middle of its port's data pins and the header pins next to the first eighth of the data bits; the partitions aim at the top's mean clock arrival; the partition repairs hold 20 ps over the limit. Flat timing then still missed by 10.7 ps in release 1.0 and by 19.8 ps on run 22 on the consumer VC outputs, because it counted the top's port budgets from a partition register, which shares only the trunk's first three levels with the output registers (27.8 ps of the derates given back on run 22, against 54.7 ps with a top register). From commit ``58a1f58`` flat timing counts them from the top register nearest the mean arrival of the top's registers, as the specification gives the budgets and as the top's sign-off reads them.
     - flat timing in every mode and corner (``scripts/flat_timing.tcl``): on run 22's layout setup +8.0 ps and hold +20.0 ps at the slow corner in mode ``func`` (runs/2026-12-21-flat-reference); every mode and corner passes in the whole runs of commits ``474bf55`` (runs/2026-12-21-whole-signoff) and ``3a155aa`` (setup +15.0 ps, hold +6.4 ps; runs/2026-12-22-whole-signoff)
   * - B-10
     - The partitions' clock target was offset by 40 ps taken from one run, on the belief that the routed top's registers come 45 to 65 ps after the tree stage's estimate. In run 16 the placement estimate came within 4 ps of the routed tree, so the offset put the partitions 45 ps late.
     - minor
     - The partitions aim at the estimated mean of the top's registers, and the clock report compares the tree stage's estimate with the routed and extracted tree.
     - ``make clock-report``, runs 16 and 17 (runs/2026-12-21-top-closure)
   * - B-11
     - The top's mutant draw caught 21 of 30. Five survivors could be told apart at the ports by new runs, and the record's claim that VC 0 never reads the pool was wrong.
     - minor
     - The bench runs bound, ports and portmove catch five more, 22 of 30 and 19 of 20 in the control draw. Checks at the bench's SRAM models (each pool write against the reference model, the spare bank order, SRAM clocks still while idle) catch three more, 25 of 30 and 20 of 20. The five left change neither an output nor an SRAM pin, and the specification states what each is for, in section Logic that no port observes.
     - sign-off mutants check (runs/2026-12-21-bench); 25 of 30 stays under the 26 needed
   * - B-12
     - The partition's sign-off checked one budget for every port (30% in, 40% out), while its constraints give spine inputs 40% and read-bus outputs 65%, so the sign-off was kinder than the design's own budgets, and the specification's table gave figures that neither used.
     - minor
     - The partition's sign-off checks each port group against its own budget, and the specification gives the constraints' shares in one table.
     - slack check of the partition's sign-off, flat timing through each group's pins

The registered output-stage events and the registered clock-gate enable changed the architecture, so the
specification and the interfaces were read again against the requirements and those two documents alone.

.. list-table:: Review of the registered output stage and clock-gate enable
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Read with "the pool holds a flit" as the count of flits written and not yet taken, a flit that waits 18 or more cycles in the output register after its last command lets the partition's registered gate enable fall, so the free driven after the consumer accepts it reaches a stopped clock and the slot is lost.
     - serious for the text, none in the design
     - The enable term counts every flit until the consumer accepts it, output and skid registers included, as the RTL already did. The specification now says so.
     - credit manager assertion that ``fs_freed`` matches its delay line; the idle run's case that holds the last flit of a bank for 40 cycles before accepting it
   * - V-2
     - The scheduler's Murphi model applied take and drop in the cycle that decides them, so it could not tell the design from a variant without the port's epoch correction, which delivers D+1, D, D+1.
     - serious
     - The model gains the registered take and drop stage and the epoch correction, with faulty variants that must fail.
     - ``make model`` and ``make model-faults``
   * - V-3
     - A VCSTATUS read next to an arrival, take or transfer of that VC had no stated outcome, because occupancy now changes a cycle after the transfer.
     - minor
     - The interfaces state that the order is free.
     - config (occupancy compared only when the VC is idle)
   * - V-4
     - With an odd NUM_VC the surplus tail slots freed in the reset window have no consumer accept behind them, so the check of ``fs_freed`` against the delay line would fail.
     - minor
     - The check is off during the reset window, and the surplus frees fall inside it. The specification now says so.
     - top smoke test at NUM_VC = 7 with assertions (``tests/top/run.sh +define+RXB_NUM_VC=7``)
