CI equivalence of the placed partition
======================================

Cause
-----

CI runs the partition's flow through ``3_3_place``, which holds the scan swap, the scan stitching and the
placement repairs, but its equivalence step proved the synthesized netlist ``synth.v``. The changes that the
layout stages make to the logic were therefore never proved in CI.

Change
------

``make netlist`` writes the netlist of a saved stage, by default ``3_3_place``, from its database with
``scripts/write_netlist.tcl`` (``read_db``, then ``write_verilog -remove_cells``). The 3,032 tap cells are
left out, because they have supply pins only and no Liberty model. The placed stage holds no fillers. The
CI flow step now ends with this target, and the equivalence step proves ``build/rxb_bank/3_3_place.v``
against the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. No stage script was
edited, so every stage key stayed the same and ``make ci-flow-bank`` reran no stage.

The placed netlist lists ``scan_out`` among the other ports, where the synthesized one lists it last. The
equivalence job now takes the port out wherever it stands, and fails if the top module is missing from its
copy or the port is still there.

Results
-------

Run on a copy of a finished partition build of the same sources (``3_3_place.def`` md5
``8bc3d69d180d0a``), 4 threads:

.. table:: Equivalence step of CI, before and after

   ==================  ======================  ==========  ============  ============
   Step                Netlist proved          Instances   Verdict       Wall time
   ==================  ======================  ==========  ============  ============
   before              ``synth.v``             15,497      equivalent    8.1 s
   after               ``3_3_place.v``         23,480      equivalent    8.0 s
   ==================  ======================  ==========  ============  ============

The time after includes writing the netlist (0.4 s) and the reference. CI's limit for the step is 900 s.
The synthesis stages are still given to the equivalence checker as hints, and its report says that they
served. A run of the same job without them also proved the placed netlist equivalent in 8 seconds, so they
are not what makes the proof finish.

::

  write_netlist: rxb_bank 3_3_place written to /work/h4/build/rxb_bank/3_3_place.v, 3032 taps and fillers left out
  equiv: proving build/rxb_bank/3_3_place.v against the RTL, at most 900 s
  equiv: PASS

Bad case
--------

``tests/cases/equiv_and_to_or.sed`` turns the first two-input AND gate of the placed netlist into an OR
gate. ``make equiv-cases``, which the CI cases step now runs, sent that copy through the same job. The
checker found it not equivalent, with the first difference at output ``fs_offer_index[1]``, and the target
took 30 seconds:

::

  cases: tests/cases/equiv_and_to_or.sed fails as expected: equiv: FAIL, exit 1 (1 not equivalent, 2 no answer, 3-5 refused or could not run)

A case names the exit that it expects. With the case's expectation changed to exit 2 (no answer), the
target stopped with ``stopped without its FAIL line (exit 2)`` and exit status 2.

Not checked
-----------

The whole ``make ci`` was not run on these commits, so CI's total time with the new steps is not measured.
The steps added about 0.4 s to the flow step and 30 s to the cases step. The netlists of the clock tree,
routing and hold stages, and the top's, are not proved in CI. The proof holds ``scan_en`` at 0, so the scan
path itself is covered only by the scan-shift run of the final netlists.
