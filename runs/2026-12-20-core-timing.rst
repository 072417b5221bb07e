Scheduler and output-stage timing in synthesis
==============================================

Synthesis of the top (slow corner, RVT and LVT) put the core's paths far over the period: -433 ps before
repair from the in-flight record to the scheduler's next candidate, and the consumer ready input drove the
chain-table updates at the spine centre.

Changes to the RTL:

- The output stage registers take, drop and accept beside the consumer port; the tables apply them one cycle
  later, and the arrival epoch check uses the table epoch corrected by the port's own registered drop.
- Each port picks its VC with a rotating-mask priority encoder from registered one-hot port and bank state.
  Bank conflicts and the withhold are applied as late one-hot cancels, and the returning pointer feeds only
  the slot and bank select and the conflict compare.
- A per-VC copy of the write chain's tail removes the tail-table multiplexer from the allocation path.

.. table:: Whole-top synthesis before and after

   ===============================================  =====================  =====================
   Figure                                           Before                 After
   ===============================================  =====================  =====================
   worst slack, ideal clocks, before repair         -433 ps                -155 ps
   latest path named by the synthesis estimate      port to candidate      stopped to read fresh
   scheduler paths with the aim at 0.915 ns         about +75 ps           about +81 ps
   ===============================================  =====================  =====================

The remaining synthesis misses run from ``cons*_ready`` through an unbuffered fan-out to the 512 output data
registers (-210 ps before repair, build of commit a0e7eb1); placement repair buffers that net.

Not checked: the changed core in a placed top (the next top run measures it).

Second round: the returned pointer
----------------------------------

After the clock tree of the top, the partitions' ``ptr_next`` missed setup by 199 to 237 ps: it leaves the
partition about 540 ps after the top's clock pin edge, crosses up to 250 um of spine through five buffers
(185 ps), and then met 21 gates on the way to the scheduler's next candidate. The returned pointer now loads
the chain's read pointer through one select, and in its own cycle it feeds only the issue index and the late
bank compare; the next candidate reads the registered read pointer a cycle later. The spare-slot choice
registers each queue's non-empty flag, and the occupancy adds a registered per-VC accept count (the claim K
never reads the occupancy, so the credit invariant is unchanged).

.. table:: Top synthesis, slow corner, NUM_VC 6, before repair

   ==========================  ==========================  ==============
   Figure                      Before (commit 54bbabe)     After (89089ac)
   ==========================  ==========================  ==============
   worst slack / TNS           -354 ps / -257.5 ns         -170 ps / -129.0 ns
   gates after ``ptr_next``    up to 20                    up to 19
   spare-slot path             +13 ps                      +107 ps
   occupancy path              -100 ps                     +39 ps
   ==========================  ==========================  ==============

The core's outputs were compared cycle for cycle with the previous core on the core unit test (NUM_VC 6, 9 and
12, eleven seeds): no mismatch. The pointer paths stay 17 to 19 gates deep because the late issue decision
still drives every per-VC register; synthesis also takes ``ptr_next`` as arriving 135 ps after the clock, far
earlier than the placed top does, and so builds these paths for area. Not checked: the changed core in a
placed top.
