Run 011: shift-mode hold on scan_en mended in the shrunk revision's ECO
=======================================================================

Since run 007 the shift constraints time ``scan_en``, and both revisions missed
hold on it (run 010): -34.4 ps at SS, -34.2 ps at TT and -33.4 ps at FF, on SE
pins of ``u_decoder.sign_read_register``. This run adds a stage to the ECO that
mends those paths in the shrunk revision, and signs the shrunk revision off.
The base stays frozen and keeps the miss.

Cause
-----

The port's first buffer ``rebuffer1692`` (BUFx12f, x = 11.9 um) drives four SE
pins of ``u_decoder.sign_read_register[0]`` and the buffer ``rebuffer1693``,
which drives 58 more. All of them lie at x = 25 to 31 um and y = 110 to 125 um.
Their data path from the port is under 40 ps, and their clock comes late
through ``u_decoder.u_datapath_gate``. The layout flow held ``scan_en`` at 0, so
its hold repair never saw these paths.

Every cell of these paths lies west of the eastern fifth (x = 269.266 um),
where the ECO may not add, move or resize anything. A path that lies wholly
there can only be given delay by wire. We did not try the resizer's hold
repair in shift mode: the repair step's fence marks every cell and every net
wholly in the west as untouchable, and all of these paths' cells and nets are.

Fix
---

The new stage ``eco/scan_hold.tcl`` (``7_5_hold``, between the repair and the
fill, commits 6cdaf7a and 0b11e95) reads the repaired database with the shift
SDC, extracts it, and takes every hold end under the 5 ps margin at either
corner. For each, it follows the path to the load pin after its first cell,
and stops with an error if any cell of the path lies in the eastern fifth.
The load pins found on one net are moved behind one BUFx12f placed at the
first column inside the eastern fifth, at their mean height, and only the
eastern fifth is legalized. The split net and the new one lose their wires
and are routed again. Here that is one buffer, ``scan_hold_detour_019303``
at (270.27, 110.70) um, in front of the four SE pins and ``rebuffer1693``.

From the stage's log (flow extraction)::

  [INFO FLW-0831] 7_5_before: shift hold slack -33.0 ps at the slow corner, 8 ends under 5 ps.
  [INFO FLW-0831] 7_5_before: shift hold slack -32.1 ps at the fast corner, 63 ends under 5 ps.
  [INFO FLW-0835] Led 5 loads of net1692 through scan_hold_detour_019303 onto scan_hold_detour_0_net19111.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0831] 7_5_after: shift hold slack 24.7 ps at the slow corner, 0 ends under 5 ps.
  [INFO FLW-0831] 7_5_after: shift hold slack 8.8 ps at the fast corner, 0 ends under 5 ps.
  [INFO FLW-0836] Net net1692: 272.3 um of wire.
  [INFO FLW-0836] Net scan_hold_detour_0_net19111: 255.7 um of wire.

The worst path through the buffer at SS (``7_5_hold_paths.txt``, ps)::

  40.4   17.9   26.9  319.6 v rebuffer1692/Y (BUFx12f_ASAP7_75t_L)
  40.9   27.6  111.6  431.2 v scan_hold_detour_019303/Y (BUFx12f_ASAP7_75t_L)
        214.3   64.1  495.2 v u_decoder.sign_read_register[0][10]$_DFF_P_/SE (SDFHx2_ASAP7_75t_L)
                     144.6   slack (MET)

The detour adds about 175 ps at SS and 145 ps at FF to the five loads. Their
ends hold by +144.6 ps at SS and +119.5 ps at FF. Shift setup on these paths
keeps +6.5 ns. In functional mode ``scan_en`` is constant.

Sign-off
--------

The first whole run with ``--record`` (6cdaf7a) passed every check but
``slack``, which failed only because the pending row had nothing under it::

  fail pending/hold/shift/*: nothing fails under the pending row imm_shrink:slack:hold/shift/*: remove the row
  SIGNOFF FAIL imm_shrink (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

With the row taken off (27b4682), a whole run and a ``--release`` run, side by
side at 6 threads each, both ended::

  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults

The release run also passed ``record`` (19 of 19 figures as recorded) and the
mutants at the release bars, where only the main bench counts. Its survivors
were the known two: the capture buffer's chip enable stuck at 1 and the
read-out word index bit. The later
commits share the ECO's legalization and extraction in ``eco/common.tcl`` and
add the path report; the rebuilt shrunk DEF is byte-identical to the one
signed off here. The base's row stays in ``signoff/pending``.

=====================================  ======================  ======================
figure                                 run 010                 this run
=====================================  ======================  ======================
shift hold, sign-off (SS / TT / FF)    -34.4 / -34.2 / -33.4   +23.3 / +15.1 / +8.0
shift hold ends missing (SS/TT/FF)     4 / 8 / 63              0 / 0 / 0
func hold at FF                        +8.0                    +8.0
setup at SS, core_clk / axi_clk        +72.4 / +290.1          +72.4 / +290.1
worst slew at SS (ns)                  0.3188                  0.3188, same pin
worst slew at TT and FF (ns)           0.2277 / 0.1843         0.2293 / 0.2307, rebuffer1693/A
cells added / moved (``frozen``)       0 / 1                   1 / 1
nets rerouted (``frozen``)             7                       9
cell area (um2)                        11,082.1                11,082.4
wire length (um)                       735,881                 736,383
utilization                            47.1%                   47.1%
IR drop VDD / VSS                      2.43% / 2.35%           2.43% / 2.35%
power at TT                            105.8 mW                105.8 mW
sign-off                               FAIL (slack)            PASS
=====================================  ======================  ======================

The shift hold figures after the fix are other paths (flop to flop, the same
as in functional mode). The worst slew at SS is still the scan-enable pin
``u_decoder.post_read_register[170]/SE`` at 0.3188 ns, which the ECO did not
touch. The detour's far end is now the worst at TT and FF, at 0.23 ns.

Release runs
------------

After the new tests of run 012 and the two ECO script changes, both
revisions ran with ``--release`` at 0b11e95 (release 1.1), side by side at 6
threads each, in 56 and 59 minutes::

  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF FAIL imm (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

The base's ``slack`` fails only on its open ``scan_en`` item (the same
-34.4, -34.2 and -33.4 ps), and both passed ``record`` with 19 of 19 figures.

Other checks
------------

``make shrink_scan_test shrink_clock_report shrink_checks
shrink_own_check_faults`` passed on the new layout: the chains flush and
shift through all 16,369 scan flops, the clock trees are within 30 ps of each
other, 604 north, south and west pins and 193,794 instances west of the line
are unchanged, utilization is 47.1% with SLVT at 0.6%, and every own check
still fails on its broken input. The shrunk revision's hand-off models were
rebuilt from this layout (``HANDOFF PASS imm_shrink``) and committed, and the
command's ``rebuilt`` check holds them.

Not checked
-----------

The base was not rebuilt here, since none of its files changed. Its release
run read the layout of run 010's clean rebuild.

Further DRC draws
-----------------

``signoff run signoff/imm_shrink.toml --only drc --seed N`` with seeds 2 and 3
on this layout (release 1.1's), side by side at 6 threads, each judged 116 of
the 576 windows and found no marker in a judged rule (53,014 and 51,049
markers in the 13 rules that stock blocks break too, which the command does
not judge). With the default draw of the release runs, three draws of about a
fifth each have now run on this layout. The mutant draws depend on the RTL
alone and are in run 012.
