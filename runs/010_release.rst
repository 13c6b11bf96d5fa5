Run 010: release 1.0, both revisions from a clean checkout
==========================================================

A clean checkout of 0b6ffb5 with an empty build folder ran ``make signoff``
on 8 threads: synthesis, the base's layout to GDS, the outline change
(``make shrink shrink_gds``), the hand-off views of both revisions (``make
handoff``), and the project's own checks on both. The base's DEF came out
byte for byte the one of run 005, and the shrunk DEF the one of run 009's
first build. The netlist was written at 16:02, the base's GDS at 16:07, the
shrunk GDS at 16:08 and the views at 16:10. With the own checks the target
took 44 minutes.

The target was called with ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so its two sign-off runs
stopped at once and the target failed on them alone. Every own check passed:

.. code-block:: text

   HANDOFF PASS imm
   HANDOFF PASS imm_shrink
   PASS: 8 chains, 16369 scan flops, flush and pattern shifted through       (base)
   [INFO FLW-0962] Clock trees within 30.0 ps of each other.                 (base)
   floorplan check passed                                                    (base)
   FAULT CHECK PASS: floorplan
   FAULT CHECK PASS: clock
   FAULT CHECK PASS: scan
   PASS: 8 chains, 16369 scan flops, flush and pattern shifted through       (imm_shrink)
   [INFO FLW-0962] Clock trees within 30.0 ps of each other.                 (imm_shrink)
   shrink check passed
   floorplan check passed                                                    (imm_shrink targets)
   FAULT CHECK PASS: shrink

On that build the command then ran whole on each revision, first with
``--record`` (the figures in ``runs/signoff.csv``, 715fa1e), then with
``--release``.

Whole runs with --record
------------------------

Both ran side by side with ``-j 6`` (68 and 67 minutes). Each failed on one
check, ``slack``, whose only misses are the ``scan_en`` hold paths in shift
mode that run 007 found; every other check passed. ``views/imm/signoff.rst``
and ``views/imm_shrink/signoff.rst`` hold each run's whole output.

.. code-block:: text

   SIGNOFF FAIL imm (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL imm_shrink (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

     fail hold/shift/SS: -0.034419 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 4 of 51965 endpoints miss, by 0.1355 ns in all
     fail hold/shift/TT: -0.034159 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 8 of 51965 endpoints miss, by 0.1518 ns in all
     fail hold/shift/FF: -0.033353 ns (at least 0), scan_en to u_decoder.sign_read_register[0][10]$_DFF_P_/SE; 63 of 51965 endpoints miss, by 0.3106 ns in all

The item went into ``signoff/pending`` for both revisions (e77dd20), with
its figures and cause: the layout flow's constraints hold ``scan_en`` at 0,
so the frozen base's repair never saw these paths, and the ends lie where the
outline change may not add cells. ``runs/010_worst_paths.txt`` gives the base's
worst path of every group, and the full worst hold path in shift mode.

Release runs
------------

On the same build, at 715fa1e (the pending list and the recorded figures in
place), ``signoff run --release`` ran on each revision side by side with
``-j 6`` (69 and 67 minutes). Both failed on the open item alone, as a release
must while anything is open; every other check passed, and ``record`` found
the figures of the runs above (19 of 19 items):

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 998 s
           fail hold/shift/SS: -0.034419 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 4 of 51965 endpoints miss, by 0.1355 ns in all [open: scan_en to the SE pins of ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL imm (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

   FAIL  slack        33 of 36 items passed, 598 s
           fail hold/shift/SS: -0.034419 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 4 of 51965 endpoints miss, by 0.1355 ns in all [open: the base's scan_en hold misses ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL imm_shrink (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

At a release the mutants check counts the design's own bench alone, without
the extra bench of chip-enable checks (run 006): 29 of 30 (96.7%) and 19 of 20
(90%) on both revisions, above the bars of 85% and 70%. The survivors are the
capture buffer's chip enable stuck at 1 (15), which the extra bench catches,
and the decoder's read-out word index bit (102).

The shrunk revision's timing models, checked in the same ``make signoff``,
agree with its block within 0.6 ps at every corner (``HANDOFF PASS
imm_shrink``), as the base's did in run 008.

Further draws of DRC windows and mutants
----------------------------------------

The command's DRC deck runs on a draw of about a fifth of the die's windows,
and its mutants check on a draw of 30 and 20 mutants. Both draws follow
``--seed``. Besides the default draw (the runs above), ``signoff run --only
drc,mutants --seed N`` ran on the same build with seeds 2 and 3 on each
revision. The mutant draws depend on the RTL alone, so the two revisions got
the same mutants at the same seed, and only the DRC windows differ.

==============  ======================  =====================  ======================
run             DRC                     mutants, all           mutants, control
==============  ======================  =====================  ======================
imm, seed 2     0 markers, 123 of 612   29 of 30 (96.7%)       18 of 20 (90%)
imm, seed 3     0 markers, 123 of 612   27 of 30 (90%)         16 of 20 (80%)
shrink, seed 2  0 markers, 116 of 576   29 of 30 (96.7%)       18 of 20 (90%)
shrink, seed 3  0 markers, 116 of 576   27 of 30 (90%)         16 of 20 (80%)
==============  ======================  =====================  ======================

No draw found a DRC marker in a judged rule. Seeds 2 and 3 counted 13 rules
that stock blocks break too (the default draw 12), which the command leaves
unjudged. With three draws of a fifth each, a window has about a half chance
of having been judged, if the draws are independent; the command does not
print which windows it drew, so the share actually covered was not counted.

Every draw passed the mutant bars, but the new draws left survivors that the
default draw did not contain. They are gaps in the bench, to be answered with
better tests, and none was analysed here:

* seed 2: ``imm_decoder_control.sv:220``, the report-wait compare that sets
  ``pass_miscorrect``, inverted; ``imm_decoder_schedule.sv:308``,
  ``valid[42]`` stuck at 1 in the check-state write enable;
  ``imm_capture.sv:249``, ``llr_start`` stuck at 1 in the update of
  ``expected_llr_tag``
* seed 3: ``imm_decoder_control.sv:176``, ``pass_clip[3]`` inverted on the
  return to idle; ``imm_histogram.sv:189``, ``op_wdata[24]`` inverted;
  ``imm_decoder_schedule.sv:109``, a stage bit of the sign read address stuck
  at 0; ``imm_decoder_lane.sv:105``, a lane's reset stuck at 0 in its final
  gate's enable; ``imm_decoder_control.sv:263``, the decision framing enable
  stuck at 1 in ``llr_rd_beat``; ``imm_regs.sv:213`` and ``:258``, the write
  data valid stuck at 0 in the write phase and the write-offer compare stuck
  at 1 in ``s_axi_wready``

Continuous integration
----------------------

``.ci/run`` on a clean clone of e77dd20, with only ``PATH`` set and an empty
``HOME``, passed in 17 minutes 35 seconds while the sign-off runs were going:
the bench with coverage and mutants (``SIGNOFF PARTIAL``, 5 passed), the
equivalence proof, placement and the floorplan check, and the early checks of
the base (on its placed DEF) and of ``imm_shrink`` (on the synthesized
netlist). It passed again on a clean clone of 686886e in 15 minutes 28
seconds. The commits after that one add records and documents only.

Not checked
-----------

DRC windows and mutants outside the draws above were not judged. The
``scan_en`` hold misses were not repaired, and a chip-level shift-mode timing
with the handed-off models was not run.
