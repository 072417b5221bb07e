Sign-off of the mended RTL
==========================

The steps of ``make signoff`` were run one by one on the tree of commit ``836b022``, whose RTL, constraints,
flow and sign-off configuration are those of commit ``da15390``, on a machine of 15 cores: the partition's
layout from an empty build folder, the top's layout of run 29 (runs/2026-12-23-top-relayout), the
partition's sign-off, the top's sign-off with ``--record``, flat timing in both modes at both corners, its
bad cases, the clock report, the four-state run and the own checks. The two sign-offs ran side by side,
since the partition's reached the top's levels check late in the top's run.

Partition
---------

The partition's final DEF is the file of the earlier whole runs (md5 ``e6b1392c80d011``). A first sign-off,
beside the bench builds and the top's layout, stopped with its timing audit unfinished after the
60 minutes that the command gives a tool:

::

  ERROR sdc          0 of 1 items passed, 4943 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The partition's configuration now sets ``patience = 2``. The second run took 109 minutes, of which the
audit took until 6,515 s, and passed with the record check finding every figure equal to
``runs/signoff.csv``:

::

  SIGNOFF PASS rxb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's sign-off started at the same time (``-j 10``). The lines it had printed when this record was
written:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 119 s
  PASS  structure    6 of 6 items passed, 129 s
  PASS  design       14 of 14 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 245 s
  PASS  bench        15 of 15 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 282 s
  PASS  gatesim      24 of 24 items passed, 846 s
  PASS  placement    4 of 4 items passed, 858 s
  PASS  crossings    4 of 4 items passed, 884 s
  PASS  rtl          7 of 7 items passed, 1521 s
  OPEN  mutants      1 of 2 items passed, 1597 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  lvs          7 of 7 items passed, 5399 s
  PASS  power        3 of 3 items passed, 5784 s
  PASS  parasitics   3 of 3 items passed, 7101 s
  PASS  electrical   13 of 13 items passed, 7101 s
  FAIL  slack        41 of 42 items passed, 7107 s
          fail setup/func/SS: -0.009523 ns (at least 0), u_config.port_write_vc[0]$_DFFE_PP_/QN to u_core.rd_cmd_fresh[1]$_SDFF_PP0_/D; 8 of 46274 endpoints miss, by 0.03356 ns in all
  PASS  corners      11 of 11 items passed, 7107 s
  PASS  drc          3 of 3 items passed, 8052 s

The mutants are drawn from the RTL, so the mended RTL gave a new draw. Its survivors are 6, 8, 9 and 25 of
the earlier draw's kinds, and 12 and 24 in the logic that the VCSTATUS mend added (the applied reservation
that the decoder compares, and the core's port register during a pending change); the control draw caught
18 of 20 (survivors 99 and 101, both in the port-change logic).

The slack check agrees with the same check run alone (``--only slack``) on the same build before this run,
which gave +10.5 ps of hold at the fast corner. The bench of commit ``16f38be`` catches 26 of the 30 mutants
of this draw and 20 of 20 in control logic, in the sign-off's mutant check alone
(runs/2026-12-23-status-and-turns), so the mutants row left the pending list. The routing and ir checks and the
timing audit (sdc, clocks, constrained, exceptions) had not ended at that time.

Flat timing
-----------

``scripts/flat_timing.tcl`` read both levels' sign-off netlists and extractions (96,463 endpoints in func,
no register without a clock and no endpoint without a constraint):

.. table:: Flat timing (ps)

   ==============  ========  ========
   Mode, corner    Setup     Hold
   ==============  ========  ========
   func SS         -33.7     +20.6
   func FF         +147.0    +10.5
   shift SS        +372.2    +20.6
   shift FF        +639.4    +10.5
   ==============  ========  ========

Flat timing fails at func SS, on the consumer outputs: ``cons3_vc[0]`` from
``u_core.g_output[3].u_output.select_q[0][2]`` misses its 470 ps by 33.7 ps (TNS -302.6 ps). With the 5% derates the
select register's clock arrives 112 ps after the reference register at the top's mean, and the path from it
to the pin passes three BUFx3 and a BUFx2 buffer (395 ps). Run 27's layout gave +15.0 ps.
``make flat-timing-cases`` failed on both of its bad cases, as it must.

Clock report and own checks
---------------------------

The routed top, on the flow's extraction without derates: partition clock pins 483.3 to 489.3 ps at the
slow corner (spread 6.0 ps) and 271.4 to 278.2 ps at the fast one (6.8 ps); the top's registers meet the
partitions' within +1.6 ps (slow) and -5.8 ps (fast). The four-state run passed, the scan shift passed
through 16 of 16 chains in the top and 4 of 4 in the partition, the SLVT share is 9.95% in the top and 0% in
the partition, the six channels are within 12 um, and idle power is 1.1% (partition) and 7.9% (top, 3.44
against 43.50 mW) of busy power at TT.
