Top layout of the mended RTL
============================

The mends of the credit manager, the configuration decoder and the core (runs/2026-12-23-credit-batches,
runs/2026-12-23-status-and-turns) change the top's netlist, so the top was synthesized and laid out again
from the RTL, with the partition's layout, views and GDS of the earlier whole runs unchanged (final DEF md5
``e6b1392c80d011``). Each run below went from synthesis, or from the route stage, to the final stage at 8
threads, on one machine of 15 cores.

Run 28: the output ECO's router does not close
----------------------------------------------

The flow of commit ``e3c6466`` on the mended RTL reached the hold stage with a clean route, and then stopped
in the output ECO. Its first slew pass found many more nets over the limit on the extracted routes than run
27 had, and rerouting them left the detailed router far from closed, so the extraction refused the layout:

::

  eco: pass 1, 111 pins over the slew limit on the extracted routes, 109 buffers to strengthen
  [INFO GRT-0752] Incremental routing of 219 nets left an overflow of 1732. Rerouting them with the nets around the congestion, in up to 3 passes.
  [WARNING DRT-9910] 11487 violations are left after 1 rounds; this call does not close the route.
  [ERROR RCX-0577] 3301 faults of the layout; no parasitics are kept.

A probe of the 111 pins on the same database put 101 of their drivers between y 545 and 555 um, the foot of
the north end, and 95 of them were BUFx3 repair buffers driving nets of about 90 um that cross the spine
toward the far port. None had been grown by the route stage, so their slew on the global routes was below
90% of the limit, while the detailed router's detours at the north end took them past it. Growing that many
drivers on the routed layout, every other cell held, reroutes them through the most crowded tracks of the
die, which is the failure that ``runs/2026-12-21-top-slew.rst`` describes for 684 buffers.

Run 29: a wider margin on the global routes
-------------------------------------------

The route stage now grows every buffer whose net comes within 20% of the slew limit on the global routes,
before the detailed route, where the neighbours may still move (``flow/rxb_top/route.tcl``). The output ECO
is left with few nets:

::

  route: 223 pins over the slew limit on global routes, 1253 within 20% of it, 909 buffers to strengthen
  slew: 909 buffers made stronger, 1615 cells moved, the farthest by 2.4 um
  route: 3809 nets routed again, 155 pins over the slew limit after
  eco: pass 1, 92 pins over the slew limit on the extracted routes, 42 buffers to strengthen
  eco: pass 2, 3 pins over the slew limit on the extracted routes, 0 buffers to strengthen
  eco: pass 3, 0 pins over the slew limit on the extracted routes, 0 buffers to strengthen

The detailed route, the hold stage, the ECO and the trim closed with no violation, and the final DEF
(md5 ``6ab0a6c5ac2d54``) is the top of the sign-off recorded in runs/2026-12-23-signoff.
The stages from the route to the final reports took 15 minutes.

.. table:: Flow's timer at the final stage, slow corner (consumer ports timed 30 ps tighter)

   ==========================  ==============  ==============
   Figure                      Run 27          Run 29
   ==========================  ==============  ==============
   WNS                         -11.1 ps        -41.6 ps
   TNS                         -39.3 ps        -2,449 ps
   hold                        +24.6 ps        +28.2 ps
   router violations           0               0
   ==========================  ==============  ==============

The flow's worst paths are the consumer ready inputs into the output stages' clock gates and skid registers,
with the 30 ps margin. The sign-off's slack check, run alone on this build (``--only slack``), gave
-9.5 ps of setup at the slow corner in mode func and +10.5 ps of hold at the fast corner. Its worst paths
are internal:

::

  u_config.port_write_vc[0]      -> u_core.rd_cmd_fresh[1]          -9.5 ps
  u_credit.pick_reserve[0]       -> u_credit.room_borrow_room[11]   -5.5 ps
  u_clock.window                 -> u_credit.granted[20]            -4.5 ps
  u_ingress.ingress_vc[2]        -> u_core.avail_won_q[2][9]        -3.7 ps

The first starts in the decode of a PORT write, which now withholds the VC's request in the cycle of the
write and so sits at the head of the scheduler's path; the third runs through the added batch term of the
credit count. On the flow's timer the same endpoints read -12.7, -20.6, -2.7 and -11.4 ps, and the hold
stage's setup repair left them. The first is SLVT throughout, and its capture register's clock comes
about 100 ps before the launch's. Taking the write's decode off the scheduler's path (a
registered per-VC strobe from the decoder) and the credit count's batch term out of the same cycle as the
flag are RTL changes that need their own layout and sign-off, and were not made.

Flat timing of this layout also misses the consumer outputs at func SS by 33.7 ps, against +15.0 ps on run
27's (runs/2026-12-23-signoff), so the output stages' clock and their paths to the pins need the next
layout's attention as well.

What was not run: the ECO of the routed top of run 27 in place of a new layout (the changes touch the credit
manager, the decoder and the core throughout), and any layout with those timing changes.
