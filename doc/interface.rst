Chatham-RXB Interfaces
======================

Chatham-RXB has one clock, ``clk``, and one asynchronous reset, ``rst_n``.
The link layer hands it flits on a valid-only interface and gets credits back in batches, both on the south edge.
Four consumer ports on the north edge take the flits on valid/ready interfaces.
Configuration travels in-band as flits on VC 0.
Edge n is the rising edge of ``clk`` that starts cycle n, and every port is sampled and driven at rising edges.
NUM_VC is 6 unless you build the design with another value from 6 to 12, and U = 2,048 - 4 x NUM_VC (2,024 at 6 VCs).

Top ports
---------

Consumer ports repeat for k = 0 to 3.
Timing is the input or output delay of mode ``func`` in ns, from the mean clock arrival at the port registers.

=================  ===========  =====  ============  =========================================================
Port               Width        Dir    Timing        Meaning
=================  ===========  =====  ============  =========================================================
``clk``            1            in     0.941 period  clock, south edge
``rst_n``          1            in     asynchronous  active-low reset of the whole clock domain, south edge
``rx_valid``       1            in     0.425         a flit is presented in this cycle
``rx_vc``          4            in     0.425         VC of the flit
``rx_type``        2            in     0.425         flit type, carried to the consumer unchanged
``rx_data``        512          in     0.425         the flit
``crd_valid``      1            out    0.375         a credit batch is presented in this cycle
``crd_init``       1            out    0.375         this batch is the first after a reset
``crd_count``      7 x NUM_VC   out    0.375         credits for VC v in bits [7v+6:7v]
``consk_valid``    1            out    0.470         a flit is presented on port k
``consk_data``     512          out    0.470         the flit
``consk_vc``       4            out    0.470         VC of the flit
``consk_type``     2            out    0.470         flit type as received
``consk_err``      2            out    0.470         bit 0 an error was corrected, bit 1 uncorrectable error
``consk_ready``    1            in     0.495         consumer k takes the flit presented in this cycle
``scan_en``        1            in     4.0 (shift)   scan shift enable, 0 in functional operation
``scan_in``        16           in     4.0 (shift)   chain inputs
``scan_out``       16           out    4.0 (shift)   chain outputs
=================  ===========  =====  ============  =========================================================

Link ingress
------------

The link layer presents at most one flit a cycle and cannot be stalled.
A flit presented in cycle n is sampled at edge n+1 and accepted when all of these hold:

* the reset window has ended (see `Reset`_)
* ``rx_vc`` is below NUM_VC
* the VC holds an outstanding credit, that is, a credit sent in a batch and not yet used by an accepted flit

Each accepted flit uses one credit of its VC.
Any other flit presented after the window is dropped, counted in DROPPED, and never reaches the pool or a consumer, and it uses no credit.
A flit presented during the window is ignored and not counted.
Every accepted flit on VC 0 is a configuration request (see `Configuration`_).

Credit return
-------------

A batch is presented for one cycle every 16 cycles, always at the same phase.
``crd_valid`` is high in a batch cycle when some count is nonzero, and ``crd_count`` is zero in every other cycle.
The link layer adds ``crd_count[7v+6:7v]`` to its own counter for VC v and may send a flit on VC v while that counter is above zero.
The earliest use of a credit is in the cycle in which its batch is presented, with the flit sampled at the next edge.
A credit, once sent, is never taken back.

The buffer never lets a VC hold more than 64 credits (credits sent and not yet used), so a count never exceeds 64.
A VC is topped up to its reservation in the batches after its flits are freed, and it borrows from the shared region up to its BORROW limit while no reservation increase is pending.
``crd_init`` is high with the first ``crd_valid`` after a reset and low at every other time.
The first batch is presented in cycle e0+33 (see `Reset`_), 16 cycles after the window ends, and the batch cycles follow every 16 cycles.
It carries every VC's reservation up to 64 credits, which is 64 for every VC with the reset values.
``rst_n`` resets the link layer's credit counters along with the buffer, so credits from before a reset are never used after it.

Consumer ports
--------------

A flit is transferred on port k at an edge where ``consk_valid`` and ``consk_ready`` are both high.
Once ``consk_valid`` is high it stays high, with every ``consk_*`` output unchanged, until the flit is transferred or a reset begins.
The consumer may hold ``consk_ready`` high.
No output depends combinationally on ``consk_ready``.
While ``consk_valid`` is low, ``consk_vc`` is 0 and the other ``consk_*`` outputs carry no flit.

``consk_ready`` goes only to registers in the port's output stage.
In each cycle the stage decides whether the flit in its output register is transferred and whether an arriving flit is taken or dropped, and it registers these events at the end of the cycle.
The chain tables, the port's round robin, the free maps and the credit manager act on them one cycle later.
A flit transferred at edge n+1 has its slot freed at that edge (``fs_free_*``), and the slot is back in its bank's map at edge n+3 (``fs_freed``).
A dropped arrival is read again after its VC is rewound, so the consumer never sees the drop.

Each VC is delivered on the port that its PORT register names, exactly once and in the order in which its flits were accepted.
Flits of different VCs on one port interleave, and their relative order is free.
A flit with ``consk_err[1]`` set has unreliable ``consk_data`` and ``consk_type``, and its ``consk_vc`` is still correct.
Both bits of ``consk_err`` can be set when one word had a single error and another a double error.
A flit whose slot lies in any bank, on an idle channel (no other flit in the block or on the link until it is presented), is first sampled by the consumer 11 cycles after the edge that sampled it at ``rx_valid``, and never later than 13.
This holds also when the design has been idle long enough for every clock gate to close.
Other traffic can add cycles beyond 13.
A flit of another VC for the same port presented one cycle later can take the bank with its write and then the port's turn, so the first flit takes up to 15 cycles.
While the other three ports stream, about 2% of single flits to the fourth port take more than 13 cycles (up to 5% in a run of 300), and no bound is given for them.

Configuration
-------------

Every accepted flit on VC 0 is a request, and the decoder answers it with exactly one response flit on VC 0, which takes the request's place.
Responses are therefore delivered on VC 0's port in the order of the requests.
A response is stored in the pool and read back like a data flit, so it uses a credit and a slot of VC 0 until you take it.
RESERVE[0] and BORROW[0] limit how many responses can wait, PORT[0] names the port that delivers them, and they take turns with the data VCs of that port.
The request and the response use the low 128 bits of the flit, and the response has every other bit at 0 and the request's ``rx_type``.

=================  ==================  ==================================================================
Bits               Request             Response
=================  ==================  ==================================================================
``data[7:0]``      opcode              opcode with bit 7 set (0x81, 0x82)
``data[15:8]``     register address    register address
``data[23:16]``    ignored             status
``data[31:24]``    ignored             0
``data[63:32]``    write value         register value after the operation
``data[127:64]``   tag                 tag of the request
=================  ==================  ==================================================================

=======  ==================================================
Status   Meaning
=======  ==================================================
0        done
1        unknown address or opcode, nothing changed, value 0
2        value rejected, nothing changed, value is the register's current value
=======  ==================================================

Opcode 0x01 reads and 0x02 writes.
A write to a read-only register (ID, STOPPED, VCSTATUS) returns status 1.
A write that is done returns the register's new value, so a PORT or RESERVE write returns the new target even while it is pending, and a read returns the target as well.
A write value wider than its field (RESERVE or BORROW above 2047, INJECT or PORT above 3) returns status 2.
Writing a counter clears it whatever the value, so the response carries 0.
An address of a VC register whose VC is at or above NUM_VC is unknown, and so is every address that the table does not list.

==============  ================  ======  ================  =============================================================
Address         Register          Access  Reset             Contents
==============  ================  ======  ================  =============================================================
0x00            ID                RO                        {16'h5258, 8'h01, NUM_VC[7:0]}, 0x52580106 at 6 VCs
0x01            STOPPED           RO      0                 [NUM_VC-1:0] sticky, VC stopped by an uncorrectable pointer
0x02            INJECT            RW      0                 [1:0] error injected into the next data flit, then cleared
0x03            CORRECTED         RW      0                 [15:0] corrected errors, saturating, any write clears
0x04            UNCORRECTABLE     RW      0                 [15:0] uncorrectable errors, saturating, any write clears
0x05            DROPPED           RW      0                 [15:0] flits dropped at ingress, saturating, any write clears
0x10 + v        RESERVE[v]        RW      64                [10:0] reserved slots of VC v, target value
0x20 + v        BORROW[v]         RW      2047              [10:0] slots that VC v may borrow from the shared region
0x30 + v        PORT[v]           RW      v % 4             [1:0] consumer port of VC v, target value
0x40 + v        VCSTATUS[v]       RO                        [15] port change pending, [14] reservation increase pending,
                                                            [13:11] 0, [10:0] occupancy (flits accepted and not yet
                                                            transferred)
==============  ================  ======  ================  =============================================================

A RESERVE write is rejected (status 2) when the sum of the reservation targets with the new value would exceed U - 64 x NUM_VC (1,640 at 6 VCs), or when it sets VC 0 below 4.
A decrease takes effect at once, and credit already sent above it counts as borrowed.
An increase is answered at once with status 0 and stays pending, shown in VCSTATUS, until freed slots cover it, and no VC borrows while one is pending.
A new value is an increase or a decrease against the reservation in force, not against a pending target, so with 64 in force and 600 pending a write of 100 is a pending increase and a write of 30 takes effect at once.
A PORT write that names a new port stays pending while any flit of the VC is issued and not yet transferred, and nothing more of the VC is read until it applies.
Every grant computed after a RESERVE or BORROW write follows the new value, and a grant computed before it can still go out in the batch presented up to 16 cycles after the write.
INJECT applies to the first flit on a VC other than 0 that is accepted after the request.

.. table:: Error injection codes (INJECT and ``wr_inject``)

   ======  ================================================================
   Code    Effect on the stored flit
   ======  ================================================================
   00      none
   01      bit 0 of data word 0 flipped (single error)
   10      bits 0 and 1 of data word 0 flipped (double error)
   11      the meta bit of next pointer bit 0 flipped (single pointer error), the pointer is
           corrected and the flit is delivered with ``consk_err`` 01
   ======  ================================================================

CORRECTED and UNCORRECTABLE count each data read that finds an error, discarded reads included, so a flit that is read again after a rewind can be counted more than once.
An exact count of flits with errors is therefore possible only while no port drops a flit.
An uncorrectable next pointer sets the VC's STOPPED bit.
The flit whose pointer failed is delivered with ``consk_err`` 10, because its check bits are lost with the meta word.
The VC then gets no more credits and issues no more reads, and flits that arrive on its remaining credits are stored and never delivered.
Reads of the VC issued before the failure still complete, so up to three flits after the one whose pointer failed can be delivered, and none after them.
The read picked with the failed pointer is discarded, and a flit that the output stage drops after the failure is not read again.
Only a reset clears a stopped VC.

Partition ports
---------------

Every partition output is driven from a register, and every input is captured in a register before use.
Budgets are the input or output delay of mode ``func`` in ns, maximum over minimum, and Chatham-RXB Specification, section Port budgets, derives them.
Bus k of a read bus port uses data bits [512k+511:512k], VC bits [4k+3:4k], type bits [2k+1:2k] and error bits [2k+1:2k].

========================  =====  ===  ==============  ======================================================================
Port                      Width  Dir  Budget          Meaning
========================  =====  ===  ==============  ======================================================================
``clk``                   1      in                   gated clock from the top
``rst_n``                 1      in   0.376 / -0.030  synchronous active-low reset
``bank_row``              2      in   0.376 / -0.030  row strap r, constant, sets the check-bit delay to r stages
``wr_valid``              1      in   0.376 / -0.030  write command
``wr_index``              8      in   0.376 / -0.030  slot index to write
``wr_next``               11     in   0.376 / -0.030  next pointer stored with the flit
``wr_vc``                 4      in   0.376 / -0.030  VC of the flit
``wr_type``               2      in   0.376 / -0.030  flit type
``wr_data``               512    in   0.376 / -0.030  flit, word w in bits [128w+127:128w]
``wr_inject``             2      in   0.376 / -0.030  error injection code
``rd_valid``              1      in   0.376 / -0.030  data read command
``rd_index``              8      in   0.376 / -0.030  slot index to read
``rd_bus``                2      in   0.376 / -0.030  read bus that takes the flit
``rd_fresh``              1      in   0.376 / -0.030  read the meta word with the data (no pointer read was made)
``pr_valid``              1      in   0.376 / -0.030  pointer read command
``pr_index``              8      in   0.376 / -0.030  slot index whose next pointer is read
``ptr_valid``             1      out  0.376 / 0.000   pointer result
``ptr_next``              11     out  0.376 / 0.000   corrected next pointer
``ptr_err``               1      out  0.376 / 0.000   meta word uncorrectable
``fs_offer_valid``        1      out  0.376 / 0.000   one free slot offered in this cycle
``fs_offer_index``        8      out  0.376 / 0.000   index of the offered slot
``fs_take``               1      in   0.376 / -0.030  the top took one of this bank's offered slots
``fs_free_valid``         4      in   0.376 / -0.030  free from consumer port k in bit k
``fs_free_index``         32     in   0.376 / -0.030  index freed by port k in bits [8k+7:8k]
``fs_freed``              3      out  0.376 / 0.000   slots put back into the map in this cycle (0 to 4)
``err_corrected``         1      out  0.376 / 0.000   a completed data read corrected an error
``err_uncorrectable``     1      out  0.376 / 0.000   a completed data read found an uncorrectable error
``rbs_valid``             4      in   0.282 / -0.030  read buses from the south, valid of bus k in bit k
``rbs_data``              2048   in   0.282 / -0.030  read bus data
``rbs_vc``                16     in   0.282 / -0.030  read bus VC
``rbs_type``              8      in   0.282 / -0.030  read bus type
``rbs_err``               8      in   0.282 / -0.030  read bus error flags
``rbn_valid``             4      out  0.612 / 0.000   read buses to the north
``rbn_data``              2048   out  0.612 / 0.000   read bus data
``rbn_vc``                16     out  0.612 / 0.000   read bus VC
``rbn_type``              8      out  0.612 / 0.000   read bus type
``rbn_err``               8      out  0.612 / 0.000   read bus error flags
``scan_en``               1      in   case analysis   scan shift enable
``scan_in``               4      in   4.0 (shift)     chain inputs
``scan_out``              4      out  4.0 (shift)     chain outputs
========================  =====  ===  ==============  ======================================================================

The top ties the south read bus inputs of the row-0 partitions to 0, and takes the north read bus outputs of the row-3 partitions into the output stages.

The table below gives each command's timing from the edge t at which the top's register drives it.
A data read of a flit in row r is driven r cycles after its pointer read, so that it meets the delayed check bits.

=============  ==============================================================================================
Command        Partition action
=============  ==============================================================================================
write          input register at t+1, encode in cycle t+1, all four data SRAMs and the meta SRAM written at t+2
pointer read   command register at t+1, meta SRAM read at t+2, ``ptr_*`` loaded at t+3 for one cycle, corrected meta
               payload enters a delay of exactly r stages
data read      command register at t+1, data SRAMs (and the meta SRAM if ``rd_fresh``) read at t+2, read
               register at t+3, correction in cycle t+3, bus station ``rd_bus`` and ``err_*`` loaded at t+4
bus pass       ``rbn_*`` at edge n holds ``rbs_*`` of cycle n-1, merged with the bank's own read on its bus
take           captured at t+1, after which the bank may offer again
free           captured at t+1, map bits set and ``fs_freed`` loaded at t+2
offer          the bank offers one free index a cycle while fewer than six of its offers are untaken
=============  ==============================================================================================

An own read and a passing bus flit never meet on one bus, because the top's bookings keep them apart.
While a bus valid is low, every other field of that bus is 0, so the top can OR the west and east copies.
When the meta word is uncorrectable the read carries error flags 10 only, and its VC, type and data are meaningless.
``err_corrected`` covers a single error corrected in any data word or in the meta word, and ``err_uncorrectable`` a double error in any data word or an uncorrectable meta word at data time.
Both can be set for one read.

.. table:: Meta word, 64 bits

   ==========  ====================================================
   Bits        Field
   ==========  ====================================================
   [8:0]       check bits of data word 0 (eight Hamming and parity)
   [17:9]      check bits of data word 1
   [26:18]     check bits of data word 2
   [35:27]     check bits of data word 3
   [46:36]     next pointer
   [48:47]     flit type
   [52:49]     VC
   [59:53]     (60,53) SEC-DED check bits over bits [52:0]
   [63:60]     0
   ==========  ====================================================

After reset each bank's map holds every index free except 0 to TAILS_PER_BANK - 1, which hold the initial tails.
While a partition's ``rst_n`` is low it ignores every input and holds ``ptr_valid``, ``fs_offer_valid``, ``fs_freed``, ``err_*`` and ``rbn_valid`` at 0.

The top keeps one spare slot, which the next accepted flit takes as its next pointer and the new tail of its chain, and it refills the spare from the offers in the same cycle.
It takes the banks in turn.
After a slot of bank b the next spare comes from the lowest bank above b that has an offer, or else from the lowest bank that has one, and after a reset the first comes from the lowest bank that has one.
A bank holds up to six offers and renews one within five cycles of a take, so while the pool holds fewer than 64 flits every bank has an offer.
Successive allocations then take their spare slots from successive banks (b, b + 1, and so on, modulo 8).

Where requests meet
-------------------

=========================  ============================================  ===================================================================
Resource                   Requests                                      Outcome
=========================  ============================================  ===================================================================
data SRAMs of one bank     allocation write and a read, same row-0       the write goes ahead, the read is not issued and tries again later
                           cycle
data SRAMs of one bank     reads from two or more ports, same cycle      the port with the highest rotating priority issues, the others wait
meta SRAM                  write, pointer read and fresh read on one     booked in real time with writes first, a read whose edge is booked
                           edge                                          is not issued and waits with its data read
one read bus               own read and a passing flit                   cannot meet, the bookings keep them apart
one slot                   allocation and an earlier free of the slot    the slot is offered only after its free is in the map
one slot                   free and a read of the slot                   cannot meet, a slot is freed only after its flit is transferred, and
                                                                         every read of it ends before that
one slot                   two frees                                     cannot happen, a bank asserts that a freed index was not free
one chain                  allocation and a read of the flit just        the read is fresh and takes its next pointer from the recent-write
                           written                                       record
one VC                     allocation in the cycle of a rewind           the new flit counts as not yet issued in the new epoch
one VC                     rewind and a pointer return of the VC, in     the rewind wins, reads issued in the cycle of the drop and the next
                           the cycle after the drop                      carry the old epoch and are discarded, their pointer returns are
                                                                         ignored
one VC                     rewind and an issue of the VC                 cannot meet, the stall that caused the drop withholds the port's
                                                                         issue in the cycle after it
one VC                     take and rewind                               cannot meet, no arrival of the VC is taken in the cycle after its
                                                                         drop
one VC                     arrival of a read from before a rewind, also  discarded before the output stage tests for room, never delivered
                           in the cycle after the drop
one chain                  pointer return with an uncorrectable meta     the read pointer keeps its value and the chain waits, the VC stops,
                           word                                          the read picked with that pointer issues and is discarded
output stage               arrival when O and S are full and the         the arrival is dropped, its VC is rewound in the next cycle and,
                           consumer does not take O                      if it is the first drop since the port's last take, gets the port's
                                                                         round robin from the cycle after
output stage               arrival and transfer in the same cycle        the arrival is taken
free map                   free and offer in one bank, same cycle        the freed index may be offered from the next cycle, and the order
                                                                         of offers is free
free map                   frees from four ports, same cycle             all four are set, ``fs_freed`` is 4
offered slots              every free slot in one bank, flits back to    one slot a cycle from that bank, allocation never lacks a slot for
                           back                                          a credited flit
credit manager             arrival, transfer and grant of one VC, same   all apply
                           cycle
credit manager             pending reservation increase and borrowing    the increase has first claim on freed slots, no VC borrows meanwhile
credit manager             two pending increases                         they complete in either order
configuration              register write and traffic of the VC          applies to flits accepted after the request, PORT once no read,
                                                                         output register, skid register or registered take or drop holds
                                                                         a flit of the VC, a RESERVE increase when slots allow
configuration              counter read or clear and a counted event,    the order is free, the event may or may not be counted
                           up to two cycles apart in either order
configuration              VCSTATUS read and an arrival, take or         the order is free, the occupancy read may or may not include it,
                           transfer of that VC, up to two cycles         and it is exact once the VC is idle
                           apart
configuration              RESERVE or BORROW write while that VC's       the VC's grant of that batch is cancelled, it is granted again in
                           grant is being computed                       the next batch
configuration              INJECT and data flits                         the first data flit accepted after the request takes the error
reset                      reset and traffic                             every flit in the pool or in flight is lost, credits restart
=========================  ============================================  ===================================================================

Reset
-----

There is one clock domain, so ``rst_n`` always resets the whole design, and it also resets the link layer and the consumers.
A transfer at an edge where ``rst_n`` is low counts on neither side.
From the first edge after ``rst_n`` falls, every top register is in reset, and the partitions follow one edge later.
From the fourth edge after the fall, every output except ``consk_data`` is known, also at power-up with every register unknown.
A reset empties the pool, sets every chain back to its initial tail, clears every count, credit and epoch, and sets the registers to their reset values.
Every flit in the pool or in flight is lost, and a configuration request among them gets no response, so the requester must forget its outstanding requests at a reset.

When you release ``rst_n``, keep the release away from a rising edge.
Let e0 be the first edge at which the synchronizer samples ``rst_n`` high.
With the release away from an edge, e0 is the first rising edge after it, so the first edge that accepts ``rx_valid`` (e0+18) is the 19th edge after ``rst_n`` rises.
A release close to an edge can move e0 one edge later.

=======  ==========================================================  ==========================================
Edge     Top                                                         Partitions
=======  ==========================================================  ==========================================
e0       synchronizer samples ``rst_n`` high                         in reset
e0+1     synchronized reset released                                 in reset
e0+2     registers leave reset, the 16-cycle window counts           ``rst_n`` high
e0+3                                                                 registers leave reset, first command taken
e0+18    first edge that accepts ``rx_valid`` and ``consk_ready``
e0+33    first credit batch, with ``crd_init``
=======  ==========================================================  ==========================================

While reset is asserted and through cycle e0+16, ``rx_valid`` and ``consk_ready`` are ignored and ``consk_valid`` and ``crd_valid`` are low.
The top drives no command to a partition before edge e0+2.
A flit presented in cycle e0+17 is sampled at e0+18 and, since no credit has been sent yet, is dropped and counted in DROPPED.
Every partition clock runs through reset, the window and 24 cycles after it, so each partition sees its reset and fills its offers.
No port accepts a transfer while the logic behind it is in reset.

Scan
----

Mode ``shift`` runs at 100 MHz.
While ``scan_en`` is high every clock gate is open, every SRAM's enable is held low, and the sixteen chains shift from ``scan_in`` to ``scan_out``.
Each partition has four chains and each chip chain is at most 4,000 flops long.
Functional state is undefined after a shift, so a reset must follow before traffic.
In the RTL ``scan_out`` is tied to 0, and the chains are stitched by location after placement.
