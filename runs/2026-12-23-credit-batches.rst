Credit batches: the flit before a batch and the last VC's grant
================================================================

Two defects of the credit manager were mended, with a bench mode for each. The old RTL is that of
commit ``e3c6466``. The top testbench was built in Verilator with ``tests/top/run_bench.sh``, once with
the new modes on the old RTL and once on the mended RTL, at 6 and at 12 VCs.

Flit before a batch
-------------------

The creditedge mode sends a flit on VC 1 in cycle e0+32, one cycle before the first batch, and then
lets VC 1 spend every credit with BORROW at 0. After that it frees one flit at a time and sends a flit
in the cycle before each batch until a batch returns the credit. On the old RTL at 6 VCs:

.. code-block:: text

   [108] ERROR creditedge: DROPPED reads 0 after a flit in the cycle before the first batch, expected 1
   [117] ERROR VC 1 holds 65 credits, window is 64
   [384] ERROR creditedge: round 0, DROPPED reads 1 after a flit in the cycle before the batch that returned VC 1's credit, expected 2
   [828] creditedge: 83 flits delivered, 9 dropped on purpose, 96 errors

The cause was that each VC's credit flag was loaded with the count including the batch at the edge
that starts the batch cycle. That is the edge that samples the flit sent before the batch. The flag now
leaves the batch out for that one edge, and the count itself is unchanged.

Last VC's grant
---------------

At 12 VCs the last VC is selected in cycle 11 of the period and reaches the update stage in cycle 15,
the send cycle. There its grant went into the unsent count, so the grant waited one more batch. The
batchgrant mode streams VCs 1, NUM_VC/2 and NUM_VC-1 alone, with the link model spending each credit
28 or 32 cycles after its batch. It also sets BORROW of a borrowing VC to 0 two and three cycles before
a batch cycle. On the old RTL at 12 VCs:

.. code-block:: text

   [5942] ERROR batchgrant: VC 11 streams at 0.975 flits a cycle with a round trip of 28 cycles, expected 1.000
   [7126] ERROR batchgrant: VC 11 streams at 0.925 flits a cycle with a round trip of 32 cycles, expected 1.000
   [8621] ERROR batchgrant: the batch 18 cycles after BORROW[11] = 0 was sent grants VC 11 16 credits
   [8957] ERROR batchgrant: the batch 19 cycles after BORROW[11] = 0 was sent grants VC 11 16 credits

A grant updated in the send cycle now joins the batch being sent. It is added to ``crd_count``, to the
count of credits sent and to the test for ``crd_valid``. Every VC is still selected in the same cycle,
so no other VC's loop grows.

.. table:: Bench figures before and after

   =====================================================  ==============  ==============
   Case                                                   Old RTL         Mended RTL
   =====================================================  ==============  ==============
   DROPPED after a flit in cycle e0+32 (6 and 12 VCs)     0               1
   VC 11, round trip 28 cycles (12 VCs), flits a cycle    0.975           1.000
   VC 11, round trip 32 cycles (12 VCs), flits a cycle    0.925           1.000
   VCs 1 and 6, both round trips (12 VCs)                 1.000           1.000
   VCs 1, 3 and 5, both round trips (6 VCs)               1.000           1.000
   Batch granting VC 11 more than 16 cycles after         16 credits      none
   BORROW[11] = 0 (12 VCs)
   =====================================================  ==============  ==============

Runs
----

On the mended RTL at 6 VCs, every entry of the bench list in ``designs/rxb_top.json`` ended with
``BENCH PASS``, each in under 2 s, and so did creditedge and batchgrant alone. The new modes run in the
sign-off bench after reset and after slowready (``+test=reset,creditedge``, ``+test=slowready,batchgrant``),
because it takes twelve simulations at most. The recorded figures of the workload, idle, bound,
slowready and drain runs came out unchanged (for example 542.6 Gb/s and 5,710 cycles for workload).
At 12 VCs, workload, idle,bound, backpressure, slowready, reset, poolfull, config, errors, shared,ports,
random with seeds 1 and 2, creditedge and batchgrant passed. On the old RTL, batchgrant passed at 6 VCs
and creditedge failed at 12 VCs as it does at 6.

What failed or was not run: drain,portmove at 12 VCs stops at the 60,000-cycle watchdog, and with a limit
of 300,000 cycles it reports ``portmove: port 1 ran dry before the last move`` for ports 1 to 3. It was
not run at 12 VCs on the old RTL, so whether it failed there too is not known. The RTL of the first of
the two commits, with only the first mend, was not simulated on its own. The sign-off command, the
gate-level runs and the layout were not run in these bench runs; the top's new layout and its sign-off are
in runs/2026-12-23-top-relayout and runs/2026-12-23-signoff.
