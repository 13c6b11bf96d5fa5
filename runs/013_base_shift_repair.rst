Run 013: the base's scan enable tree repaired in shift mode (release 1.2)
=========================================================================

Since run 007 the shift constraints time ``scan_en``, and the base missed hold
on it (run 010): -34.4 ps at SS, -34.2 ps at TT and -33.4 ps at FF, on SE pins
of ``u_decoder.sign_read_register``. The shrunk revision mended those paths
with a detour through its eastern fifth (run 011), while the base, frozen as
the ECO's start, kept the miss. This run mends the base itself, rebuilds the
shrunk revision on it without the detour, and signs both off.

Cause
-----

Every repair of the layout flow, the post-route hold stage included, read only
the functional constraints, where ``scan_en`` is held at 0. The paths from
``scan_en`` to the SE pins were therefore never timed, and nets under case
analysis were never sized either. The port's first buffer ``rebuffer1692``
(x = 11.9 um) reaches SE pins of ``u_decoder.sign_read_register[0]`` within
40 ps, while their clock comes late through the decoder's datapath clock gate.
The same tree also held the block's worst slew, 0.3188 ns at sign-off and
0.329 ns on the flow's extraction, on ``u_decoder.post_read_register[170]/SE``.

Fix
---

A new stage follows the post-route hold stage (``flow/shift_repair.tcl``,
``5_4_shift``, commit 0f2da5f). It reads the routed base in a session of its
own with the shift SDC alone, marks every cell and net outside the ``scan_en``
tree as untouchable, removes the fill, and runs the resizer's slew repair (20%
margin, as in the flow) and then its hold repair (5 ps margin) on the tree.
New and resized cells are legalized with every other cell locked, only their
nets lose their wires and are routed again, and the fill goes back. The stage
stops with an error if a shift hold end stays under the margin at either
corner. The shift SDC is one of its make prerequisites, and the final report
now starts from its database. The stages before it are unchanged: the
clean rebuild of this run gave a routed database (``5_route.odb``) and a
clock tree database (``4_cts.odb``) byte-identical to those of release 1.1's
clean rebuild (run 010).

From the stage's log (flow extraction, ps)::

  [INFO FLW-0841] 5_4_before: shift hold slack -33.0 ps at the slow corner, 8 ends under 5 ps.
  [INFO FLW-0841] 5_4_before: shift hold slack -32.1 ps at the fast corner, 63 ends under 5 ps.
  [INFO FLW-0842] 5_4_before: scan enable tree of 385 buffers, worst slew 329.3 ps at the slow corner on u_decoder.post_read_register[170]$_DFF_P_/SE.
  [INFO FLW-0844] Repair may change 385 cells and 386 nets of the scan enable tree.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO FLW-0845] 9 cells added or resized, 11 nets routed again.
  [INFO FLW-0841] 5_4_after: shift hold slack 24.7 ps at the slow corner, 0 ends under 5 ps.
  [INFO FLW-0841] 5_4_after: shift hold slack 8.8 ps at the fast corner, 0 ends under 5 ps.
  [INFO FLW-0842] 5_4_after: scan enable tree of 393 buffers, worst slew 212.6 ps at the slow corner on u_decoder.u_rotator.rotated[144]$_DFF_P_/SE.
  [INFO FLW-0843] 5_4_after: 0 slew and 0 capacitance violations in the block.

The repair placed seven BUFx2 on the net from the ``scan_en`` pin to
``rebuffer1692``, beside that buffer, so the whole tree starts about 45 ps
later. Shift setup on ``scan_en`` keeps over 4.8 ns at SS, and in functional
mode the tree is constant. The slew repair changed ``rebuffer1801``, which
drove a long branch to the decoder's post-read registers and schedule, from
BUFx2 LVT to BUFx2 SLVT, and split that branch with one buffer.

==========================  ==================  ======================
cell                        master              place (um)
==========================  ==================  ======================
hold19304                   BUFx2_ASAP7_75t_L   11.610, 102.870
hold19305 to hold19310      BUFx2_ASAP7_75t_L   11.50 to 12.04, 102.60 to 103.14
load_slew19303              BUFx2_ASAP7_75t_L   138.780, 121.770
rebuffer1801 (resized)      BUFx2_ASAP7_75t_SL  137.700, 121.770
==========================  ==================  ======================

Comparison with the release 1.1 base
------------------------------------

``scripts/compare_def.py`` compared the mended base's DEF with that of release
1.1 (run 010's clean rebuild) and held every difference to the stage's own
list (``5_4_shift_cells.txt``)::

  cells: 8 added, 0 removed, 1 changed in master or place (fill cells: 31 added, 29 removed, 5 changed)
  nets: 8 new, 0 removed, 2 with changed pins, 3 with changed wires
    pins       net1801
    pins       scan_en
    wires      net1800
    wires      net1801
    wires      scan_en
  DEF comparison passed

So the step's 9 cells and 11 nets (8 new, 3 rerouted) are the only change,
besides the fill around the new cells. No other wire moved. The check was
seen to fail on a list with one cell and one net left out.

Functional figures before and after
-----------------------------------

Sign-off figures, release 1.1 from run 010 and the mended base from this run's
clean-checkout ``make signoff``. Clock figures are from ``make clock_report``.

=====================================  ======================  ======================
figure                                 release 1.1 (run 010)   release 1.2 (this run)
=====================================  ======================  ======================
setup at SS, core_clk / axi_clk        +72.4 / +290.1 ps       +72.4 / +290.1 ps
func hold, SS / TT / FF                +23.3 / +15.1 / +8.0    +23.3 / +15.1 / +8.0
shift hold, SS / TT / FF               -34.4 / -34.2 / -33.4   +23.3 / +15.1 / +8.0
core_clk registers: skew, mean (SS)    21.9 ps, 297.3 ps       21.9 ps, 297.3 ps
axi_clk registers: skew, mean (SS)     5.4 ps, 302.9 ps        5.4 ps, 302.9 ps
trees apart, SS / FF                   5.6 / 2.0 ps            5.6 / 2.0 ps
IR drop VDD / VSS                      2.43% / 2.36%           2.43% / 2.36%
power at TT                            105.8 mW                105.8 mW
worst slew at SS                       0.3188 ns (scan enable) 0.2335 ns (hold8068/Y)
cell area (um2)                        11,082.1                11,082.7
wire length (um)                       735,949                 735,963
routed standard cells                  70,602                  70,610
=====================================  ======================  ======================

The functional figures are unchanged within the router's noise. The shift
hold figures after the fix are flop-to-flop paths, the same as in functional
mode.

Slew of the scan enable tree
----------------------------

The new own check ``make scan_enable_slew`` holds every pin of the tree to
304 ps at SS on the flow's extraction, 5% under the 0.32 ns that sign-off
holds. It passes on the mended base (worst 212.6 ps, on
``u_decoder.u_rotator.rotated[144]/SE``), on the shrunk revision (212.6 ps),
and fails on the release 1.1 base, where 28 pins are over (worst 329.3 ps on
``u_decoder.post_read_register[170]/SE``), and on a broken input
(``own_check_faults``: 60 fF more on the ``scan_en`` pin's net). At sign-off,
the block's worst slew at SS is now 0.2335 ns on ``hold8068/Y``, a hold buffer
outside the tree, and no pin is within 5% of the limit.

The shrunk revision
-------------------

Once the mended base passed hold/shift at SS, TT and FF in sign-off, the
detour stage ``eco/scan_hold.tcl`` was removed (commit 23dce42). The ECO's
repair step now runs twice, with the functional SDC and then with the shift
SDC alone, each in a session of its own and with the same fence. The shift
session stops with an error if a shift hold end stays under the margin. On
the mended base neither session found anything to repair::

  [INFO FLW-0821] 7_5_before: setup slack 918.9 ps at the slow corner.
  [INFO FLW-0821] 7_5_before: hold slack 24.7 ps at the slow corner.
  [INFO FLW-0821] 7_5_before: hold slack 8.8 ps at the fast corner.
  [INFO FLW-0823] 7_5_before: 0 slew and 0 capacitance violations.

The outline change is otherwise as in run 009: one cell moved, 0 added, and
the shrunk revision carries the base's nine new cells. ``make shrink_checks``
passed (604 north, south and west pins unchanged, east pins in order, layer, y
and spacing, nothing west of the line changed, utilization 47.1%).

Sign-off
--------

``make signoff`` from a clean checkout of eaf0f5f (``build/`` a fresh link,
``SIGNOFF_FLAGS=--record``) rebuilt the base to GDS, the shrunk revision by
the ECO, and the hand-off views of both, and ran the whole sign-off command on
the two revisions side by side, six jobs each, in about 60 minutes::

  SIGNOFF PASS imm: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS imm_shrink: 30 passed; not applicable: antenna, levels, faults, record

The rebuilt DEFs are byte-identical to those of the working build above. The
``record`` check is not applicable in a run that records, and commit a2dcc5d
holds the recorded figures. The hold/shift items of both revisions, from the
command's report::

  hold/shift/SS pass 0.023323 ns, u_decoder.g_lane[44].u_lane.r_old_magnitude[0]/QN to u_decoder.check_write_data[108]/SI
  hold/shift/TT pass 0.015091 ns, u_decoder.g_lane[51].u_lane.prefetch_bank[0]/QN to u_decoder.g_lane[51].u_lane.r_old_magnitude[0]/SI
  hold/shift/FF pass 0.008015 ns, u_decoder.g_lane[26].u_lane.prefetch_bank[11]/QN to u_decoder.g_lane[13].u_lane.prefetch_bank[5]/SI

The worst paths of every mode, corner and check are in
``runs/013_worst_paths_imm.txt`` and ``runs/013_worst_paths_imm_shrink.txt``
(the same slacks in both). The hand-off views of both revisions were rebuilt
(``HANDOFF PASS`` on both, commit eaf0f5f): LEF and pin plans are unchanged,
and the Liberty models moved by a few hundredths of a picosecond.

Release runs
------------

With the recorded figures committed (a2dcc5d, release 1.2), both revisions
ran with ``--release`` on the same build, side by side at 5 jobs each, in 69
and 67 minutes::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS imm: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

The same ``make signoff`` ran the own checks of both revisions on the rebuilt
layouts, and all passed: the scan shift test (8 chains, 16,369 scan flops),
the clock report (trees 5.6 ps apart at SS and 2.0 ps at FF), the scan enable
slew check (212.6 ps), the floorplan check, ``make shrink_checks``, and every
case of ``own_check_faults`` and ``shrink_own_check_faults`` failed as
expected on its broken input.

Not checked
-----------

The DEF comparison with release 1.1 reads run 010's rebuilt layout, which is
not kept in the repository; the command and its output are above.
