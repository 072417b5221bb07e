Bench: VCSTATUS after a write, and the round robin after drops
==============================================================

Two new runs of the top testbench, ``vcstatus`` and ``turns``, were built in Verilator with
``tests/top/run_bench.sh``, once on the RTL of commit ``e3c6466`` with the new testbench and once on the
change. The old RTL was built from a copy of that commit's ``rtl/`` in the scratch folder, so the tree
itself was not changed for the runs.

VCSTATUS after a write
----------------------

The ``vcstatus`` run sends a RESERVE or PORT write and reads VCSTATUS 1 to 4 cycles later, with reads of ID
in between. On the old RTL at 6 VCs it failed 8 checks:

.. code-block:: text

   [819] ERROR vcstatus: VCSTATUS[2] read 1 cycles after an increase on a full pool shows bit 14 clear (00000000)
   [832] ERROR vcstatus: VCSTATUS[2] read 1 cycles after the increase was taken back shows bit 14 set (00004000)
   [1557] ERROR vcstatus: VCSTATUS[3] read 1 cycles after a port change with a flit held shows bit 15 clear (00000001)
   [1570] ERROR vcstatus: VCSTATUS[3] read 1 cycles after the port change was taken back shows bit 15 set (00008001)
   [1739] ERROR vcstatus: VCSTATUS[5] read 2 cycles after a port change of an idle VC shows bit 15 set (00008000)

The last line repeats for each of the four ports. The run at 12 VCs failed the same way. The decoder read
the pending flags of the credit manager and the core, which take a write through the decoder's registered
strobes and so change one edge after the read that follows it. The core also set a port change pending
whether or not the VC had anything in flight, and cleared it one edge later.

The decoder now registers with each RESERVE write whether the value exceeds the lower of the old target
and the applied reservation, and shows that bit in the cycle in which the credit manager takes the write.
The core keeps, for both outcomes of the port's decision, whether each VC had a read in flight or just
issued, so a PORT write is decided in the cycle in which it arrives. It applies at once on a VC with
nothing in flight, whose issue is withheld in that cycle, and VCSTATUS shows the decision in the same
cycle. With the change the run passes at 6 and 12 VCs.

Round robin after drops
-----------------------

The ``turns`` run moves VCs 1 to N to one random port, keeps them backlogged (at most 16 flits held each),
gives the port ready one cycle in 20 and counts the port's accepts since each VC's last flit over 200
accepts (160 at 6 VCs), after 300 cycles of warm-up. Each case starts from a reset of random length, which
moves the ready pulses against the credit batches. On the old RTL at 12 VCs it failed at N = 11:

.. code-block:: text

   [50541] ERROR turns: port 1 with 11 backlogged VCs: VC 10 went 32 accepts without a flit, limit 22
   [55221] ERROR turns: port 1 with 11 backlogged VCs: VC 2 went 38 accepts without a flit, limit 22

Every drop pointed the port's turn at its VC, so in a run of drops the last dropped VC kept the turn and
the VCs dropped before it lost theirs. Now only the first drop after a take moves the turn, which is the
oldest read that the stall caught.

.. table:: Longest run of a port's accepts without a flit of one VC (three cases each at 12 VCs, two at 6)

   ========  ====  ====  ============  ===========
   NUM_VC    N     2N    e3c6466       change
   ========  ====  ====  ============  ===========
   12        6     12    9             5
   12        7     14    11            6
   12        8     16    13            7
   12        11    22    38            10
   6         2     4     1             1
   6         3     6     2             2
   6         4     8     3             3
   6         5     10    6             4
   ========  ====  ====  ============  ===========

With the change no VC waits longer than N - 1 accepts, at 6 and at 12 VCs. On the old RTL the run did not
fail at N = 7 and 8 with this traffic, so only N = 11 shows the defect in this bench.

Other runs
----------

With both changes every entry of the bench list in ``designs/rxb_top.json`` ended ``BENCH PASS`` at
6 VCs, and ``slowready``, ``config``, ``vcstatus`` and ``turns`` passed at 12 VCs (``turns`` with
``+max_cycles=200000``, since its twelve cases take 55,400 cycles). ``portmove`` at 12 VCs stopped on the
watchdog at 60,000 and at 200,000 cycles, on the old RTL as well as with the change, in its first step: it
waits for VC 4 to hold 1,800 flits, more than one VC can hold at 12 VCs. That run is therefore unchecked
at 12 VCs. The core's unit testbench passed at 6 and 12 VCs.

Synthesis, layout, the equivalence check, timing and the sign-off were not run on the change, so the
top's layout and its figures are still those of the earlier RTL.
