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

Synthesis, layout, the equivalence check, timing and the sign-off were not run in these bench runs; the
top's new layout and its sign-off are in runs/2026-12-23-top-relayout and runs/2026-12-23-signoff.

Top mutants after the mends
---------------------------

The sign-off's mutant check on this RTL had caught 24 of the 30 mutants drawn over all modules. Survivors
6, 8, 9 and 25 change nothing that a port shows (see Chatham-RXB Specification, section Logic that no
port observes) and were left. Mutants 12 and 24 of that draw, and 99 and 101 of the control draw, sit in
the logic that the VCSTATUS mends added:

.. table:: Survivors in the mended logic

   ======  =======  ==============================================================================
   Number  Draw     Change
   ======  =======  ==============================================================================
   12      all      bit 10 of a VC's applied reservation inverted where the decoder selects it
                    (``current_applied``), which decides VCSTATUS bit 14 one cycle after a RESERVE write
   24      all      ``pending_q[v] && !busy[v]`` stuck at 1 in the logic of ``port_q``, so ``port_q``
                    takes ``pending_port_q`` whenever no PORT write hits the VC
   99      control  one issue stage's VC compare stuck at 0 in the busy check of a pending port change
   101     control  ``!engaged[v]`` inverted in the condition that decides a PORT write at once
   ======  =======  ==============================================================================

Two bench modes were added, ``reservestatus`` (run with ``config,vcstatus``) and ``portstatus`` (run with
``drain,portmove``). Each check holds a rule of Chatham-RXB Interfaces, Configuration:

.. table:: New checks

   ==============  ==========================================================  ==================================
   Mode            Stimulus and check                                          Rule
   ==============  ==========================================================  ==================================
   reservestatus   full pool, 64 in force and 600 pending on VC 2, then        a new value is an increase or a
                   RESERVE[2] = 100: bit 14 set 1 to 4 cycles later, and        decrease against the reservation
                   RESERVE[2] = 30: bit 14 clear                               in force, not a pending target
   reservestatus   idle pool, 1100 in force on VC 2, RESERVE[2] = 1050:        a decrease takes effect at once
                   bit 14 clear 1 to 4 cycles later
   portstatus      one flit of each VC held on its stalled port, PORT written  a PORT write that names a new port
                   to another port twice and then back: bit 15 set after       stays pending while a flit of the
                   both writes, clear after the write back, and no flit on     VC is issued and not yet
                   the other port                                              transferred
   portstatus      each VC on each port, one flit, PORT written from 6 cycles  the same, and a change of a VC with
                   before to 9 cycles after it with the port stalled: bit 15   nothing issued applies at once
                   set in two reads during the stall exactly when the flit
                   comes out on the old port
   ==============  ==========================================================  ==================================

The reference model now counts each VC's flits by port, and it checks as before that every flit is
delivered once and in order.

Each mutant was first applied by hand to a scratch copy of ``rtl/`` outside the tree, with the mutated term
selected by a plusarg so that one build serves every VC, port and stage. Mutant 24 was written as
``port_q`` loading ``pending_port_q`` in every cycle without a PORT write.

.. table:: Hand-made mutants at 6 VCs

   ==========================================  =========================  =========================================
   Mutant                                      Old runs                   New mode
   ==========================================  =========================  =========================================
   12, VC 0 or VC 2                            pass                       ``reservestatus`` fails, write of 100
   24, VC 0, 1, 3 or 4                         ``config,vcstatus`` and    ``portstatus`` fails, second write and
                                               ``drain,portmove`` pass    write back
   99, VC 1 on port 1, stages 0 to 7           ``drain,portmove`` passes  ``portstatus`` fails, bit 15 clear while
                                                                          the flit waits on the old port
   99, VC 0 on port 2 and VC 5 on port 3,      not run                    ``portstatus`` fails the same way
   stages 0, 1, 2 and 7
   101 confined to ``pending_port_q``, VC 0    not run                    ``portstatus`` passes
   ==========================================  =========================  =========================================

At stages 0 to 2 of mutant 99 the core's own assertion (pointer returns for a VC of another port) stops
the run first. Those stages were therefore run again with ``+verilator+noassert``, as the sign-off's mutant
runs carry no assertions, and the bit 15 check failed on its own. Without the mutants every run passed.

Read as a change of ``pending_port_q`` alone, mutant 101 is equivalent, since both branches load
``port_wr_value`` and a port change always hits the VC. The sign-off's mutant inverts the ``!engaged[v]``
term that the same condition also gives ``port_q``, ``port_onehot_q`` and ``pending_q``, so a VC with a
flit in flight moves at once. ``portstatus`` shows this when VC 0 is moved with a response held on its
stalled port:

.. code-block:: text

   [88] ERROR VC 0 flit 1 data differs: got 00000000000000020000000200003082 expected 00000000000000015258010600000081

The sign-off's own check (``signoff run signoff/rxb_top.toml --only lock,design,bench,coverage,mutants``,
in ``build/signoff/mutants_check``) was then run once with both modes in the list:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 225 s
   FAIL  mutants      2 of 3 items passed, 977 s
           fail pending/all: nothing fails under the pending row rxb_top:mutants:all: remove the row

Its mutant items read:

.. code-block:: text

   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

Mutants 12 and 24 were caught by the new modes, and 99 and 101 by ``portstatus``. The survivors of the draw
over all modules are 6, 8, 9 and 25. The one failing item is the pending row for that draw, which the
figure no longer needs, so the row was taken off ``signoff/pending``.
