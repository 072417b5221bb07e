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
