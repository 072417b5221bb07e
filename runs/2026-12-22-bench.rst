Bench: random starts and the mutant survivors
=============================================

Partition assertions from a random start
----------------------------------------

From a random start in RTL every bench run stopped at time 0 on a partition assertion
(runs/2026-12-21-bench, section Checks at the SRAM models). The cause: a partition's ``rst_n`` comes from
the top's reset stage, a register that starts arbitrary and is cleared only by a falling edge of the port
reset. When the bench's reset starts low there is no falling edge, so at the first clock edge the partition
can still see itself out of reset, and its assertions judge arbitrary state.

Each partition module that holds assertions (``rxb_bank``, ``rxb_bank_read``, ``rxb_bus_station``,
``rxb_free_map``) now enables them at the first clock edge that sees its reset (commit ``dce9d88``). The
code stands under ``ifndef SYNTHESIS``; the partition's synthesized netlist of that commit is the same file
as that of commit ``474bf55`` (md5 ``6bbb10ce885424d7685f532954053e24``).

The bench was built by hand with the bench check's Verilator command line, once on the RTL of commit
``68ce32a`` and once on the change, and each of the twelve bench entries of ``designs/rxb_top.json`` ran
with ``+verilator+rand+reset+2`` and seeds 3, 5 and 7. A run passed when it printed ``BENCH PASS`` and no
error or failed assertion.

.. table:: Bench runs from random starts

   ====================  ==============================  ==============================
   RTL                   Runs                            Failed
   ====================  ==============================  ==============================
   commit ``68ce32a``    36 (12 entries, 3 seeds)        36, each at time 0
   with the change       36                              0
   ====================  ==============================  ==============================

The assertions still act after reset. In a copy of the change whose data SRAM read enable was also raised
by the fresh-read flag, ``+test=workload`` from random starts with seeds 3 and 5 stopped at 50 ns on
``data SRAM write and read in one cycle`` in ``u_bank4``.

The sign-off's bench, gate-level, coverage and mutant checks then ran on the change in the whole run of
commit ``3a155aa`` (runs/2026-12-22-whole-signoff): bench 15 of 15 at the top and 14 of 14 in the
partition, gatesim 24 of 24 and 22 of 22, and the same mutant figures as before.

Mutant survivors
----------------

The top's draw leaves five survivors (6, 8, 9, 25 and 30), each of which changes neither an output nor an
SRAM pin (runs/2026-12-21-bench). The mutant check replaces a mutant that a proof shows to change no
output, and counts one still undecided after about a minute as a survivor. The proofs of all five ran out
of time in the whole run of commit ``474bf55``.

The sign-off configuration of the top sets ``patience = 3``, and the sign-off's help says that patience
multiplies every tool's time-out. ``signoff run signoff/rxb_top.toml --only mutants -j 8`` was run on a
clone of commit ``68ce32a`` with ``patience = 10`` in its configuration (not committed), in 491 s:

.. table:: Mutant check at two settings of patience

   ==========  ======================  ==================================  ======================
   Patience    All draw                Time limits of a survivor's proofs  Proved equivalent
   ==========  ======================  ==================================  ======================
   3           25 of 30 (83.3%)        20 s and 70 s of CPU                0
   10          25 of 30 (83.3%)        20 s and 70 s of CPU                0
   ==========  ======================  ==================================  ======================

The limits were read from the proofs' command files in the check's folder. At both settings the proofs get
the same time, so patience does not reach them, and the five stay undecided. The setting stays at 3.

The survivors were read once more against the specification:

* 6 (the core reset stage's asynchronous clear): the stage only holds the core's gate open. With the core
  idle when the port reset falls, the core misses the first edge of the reset and is reset at the next,
  since the synchronized reset stays low for at least two edges after any fall. So the core's outputs
  differ at no edge from the clear's, whatever the length of the reset pulse, and a reset while idle would
  not tell it apart. The specification's statement that every top register is in reset from the first edge
  after the fall does not hold for the core's registers under this mutant, but no port shows it.
* 8, 9: a station's valid and the check-bit delay line's enable only decide when a register loads a value
  that no output reads; they save power.
* 25: the reset value of chain 0's tail is replaced by VC 0's first allocation before the only read of
  it, at VC 0's fourth.
* 30: the bad-pointer condition differs only for a fresh return, when no pointer read of its bank was
  issued in that cycle.

This makes three attempts on the top's mutant score, none of which closed it: the tests that the review
asked for (runs/2026-12-21-bench, 21 to 22 of 30), the checks at the SRAM models (22 to 25 of 30), and
more time for the equivalence proofs (25 of 30). The best figure is 25 of 30; the cause is five mutants
that change no output, which the proofs do not decide in their time.
