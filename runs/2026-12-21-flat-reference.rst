Flat timing: the port budgets' reference register
=================================================

Flat timing missed setup on the consumer outputs at the slow corner in mode ``func``, 10.7 ps in release 1.0
and 19.8 ps on run 22, while the top's own sign-off passed the same ports with +8.4 ps (run 22). This record
gives the cause, a layout change that was tried and dropped (run 23), and the change to the flat timing
script that makes it read the budgets as the specification gives them.

Cause
-----

The constraints set every port budget against the register nearest the mean clock arrival, which the
sign-off command's ``at_mean_arrival`` finds among all the registers of the session. In the top's sign-off
and in the flow the partitions are abstracts, so that register is one of the top's own. In flat timing the
partitions' registers are read too and set the mean, and the reference became a partition register,
``u_bank0/g_bus[3].u_station.north_data[262]`` on run 22. Its clock path leaves the launch path of the
head-select copies after the trunk's third level, so only 27.8 ps of the 5% derates is given back on
``cons2_vc[0]``, against 54.7 ps for the top register that the flow's timing uses:

::

  launch   u_core.g_output[2].u_output.select_q[0][2]/CLK    878.17   through the core's gate
  capture  u_bank0/g_bus[3].u_station.north_data[262]/CLK    1695.67  through partition 0's gate
           clock reconvergence pessimism                      27.78
           slack                                             -19.77

Chatham-RXB Specification, section Clocking, reset and test, counts the port budgets from the mean clock
arrival at the top's registers, and Chatham-RXB Interfaces gives the budgets from the port registers. The
flat session's reference is neither. The clock report of run 22 puts the top's registers' mean 5.8 ps after
the partitions' at the slow corner, so the two means agree, and the difference is only in how much of the
clock path the reference shares with the port registers.

Run 23: VC entries beside their pins, dropped
---------------------------------------------

On run 22 the failing paths ran from the head-select copies in the north end down the spine to the VC mux,
which the placer had put beside the VC entries 220 um south of the pins, because the entries load from the
in-flight record, and back up to the pins. Run 23 held the 48 VC entries in the two rows below the top two,
at the mean of their port's VC pins, during global placement (the entries' inputs had 542 ps to spare), and
freed them for legalization.

.. table:: Flow's final report (slow corner, consumer ports 30 ps tighter than their budgets)

   =========================  ================  ================
   Item                       Run 22            Run 23
   =========================  ================  ================
   WNS, whole design          -11.24 ps         -43.45 ps
   TNS                        -39.6 ps          -5,099 ps
   hold                       +24.35 ps         -4.54 ps
   consumer VC outputs        +11.3 ps          +12.9 ps
   consumer data outputs      +13.4 ps          -43.4 ps
   =========================  ================  ================

The VC outputs gained 1.6 ps, and the global placement then put port 3's data slices further from their
pins, so the data outputs lost 57 ps. The change was not kept.

Fix
---

``scripts/flat_timing.tcl`` and the bus plan's timing step now find, before they read the constraints, with
``scripts/top_reference.tcl``, the register nearest the mean clock arrival of the top's own registers: the clock pins of the rising-edge registers outside the partitions,
clock gates and macros left out, each midway between its early and late arrival with the constraints'
derates, as the sign-off command finds its reference. It passes that register to the constraints as
``port_reference_pin``, which ``constraints/rxb_top.sdc`` then takes as the reference of every port budget.
The sign-off, the flow and the hand-off views do not set it and are unchanged.

Rerun on run 22's sign-off parasitics (``build/signoff/try22``) with release 1.0's partition:

::

  reference: u_core.g_output[1].u_output.entry_data[2][359]$_DFFE_PP_/CLK at 809.3 ps, 0.0 ps from the mean of 14045 top registers
  FIGURE flat_setup_slack_func_SS_ns 0.0080
  FIGURE flat_hold_slack_func_SS_ns 0.0200

.. table:: Flat timing on run 22, before and after (ps)

   ==============  =====================  =====================
   Mode, corner    Before: setup / hold   After: setup / hold
   ==============  =====================  =====================
   func SS         -19.8 / +3.1           +8.0 / +20.0
   func FF         +154.3 / +6.2          +162.9 / +6.2
   shift SS        not run                +422.9 / +20.0
   shift FF        not run                +673.9 / +6.2
   ==============  =====================  =====================

The worst setup path at the slow corner is now inside the core (``u_core.won_q[3]`` to
``u_core.won_cand_q[3][26]``, +8.0 ps), and the consumer outputs pass. With the reference among every
register, as before, they still miss by 19.8 ps, and a chip whose own flat timing counts the block's budgets
from its partitions' registers sees that miss (Chatham-RXB Integration Notes, section Clock).

Not checked
-----------

The new reference search was not run on a bad input of its own; it stops the script when it finds fewer
than 1,000 top registers. The figures above use release 1.0's partition sign-off with run 22's top, which
have the same partition layout.
