# Uraninite-IMM

Uraninite-IMM is the LDPC iteration-margin monitor of a hard-disk read channel.
It samples one codeword in N from the main decoder's input tap, keeps it with
the main decoder's decisions for that codeword, and decodes it again at up to
eight stress settings (an LLR scale and clip) with a 64-lane layered min-sum
decoder. Each pass is binned by the iterations it needed and by the trajectory
of its unsatisfied checks, and firmware reads the bins over AXI4-Lite to
extrapolate the sector failure rate. The block is flat, in ASAP7, with 24 SRAM
macros, and runs at 1.0 GHz (core) and 500 MHz (AXI) at the SS corner, or
in its 1.1 GHz grade at 1.1 GHz and 550 MHz.

It is handed off in seven revisions. The base (`imm`) is the block as signed
off at RTL freeze. The shrunk revision (`imm_shrink`) is the base with 16.848 um
cut off its east edge for the neighbouring block, made by an ECO on the routed
base database. Revision `imm_shrink_eco1` adds the miscorrection interrupt to
`imm_shrink` by a functional ECO on its routed database. Revision `imm_1g1`
is `imm_shrink_eco1` closed at 1.1 GHz by a timing ECO on its routed
database, and meets the 1.0 GHz limits too. Revision `imm_spare` is
`imm_1g1` with 115 groups of spare cells in empty sites, and revision
`imm_metal_eco1` adds the interrupt test register `IRQ_SET` and ID
0x494D4D03 to it in metal and via layers only, by rewiring spare cells.
Revision `imm_metal_eco2` mends, again in metal only, a capture fault that
all earlier revisions have: a due LLR start in the cycle of the waiting
sample's 72nd decision beat is now dropped instead of overwriting that
sample's last decision word. From release 5.0 on, the chip's database is
`imm_spare` in its base layers and `imm_metal_eco2` in its metal layers,
for both grades.

![Shrunk revision, routed (run 013, release 1.2): the 24 macros and the logic
between them; the base, 16.848 um wider, is in
runs/images/005_final.png](runs/images/013_final.png)

The design is described in `doc/plan.rst` (with the shrunk revision, the
interrupt ECO, the 1.1 GHz grade, the spare cells and the metal-only change
in their own sections), its ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, and what the chip must do around
the block in the integration notes, `doc/integration.rst`.

## Status: release 5.0, all seven revisions signed off

The figures in this README come from the runs they name; those of
`imm_metal_eco2` from run 025, on the layout of commit daed91c, which the
release run of 6eb6b0f (run 027) rebuilt to the same final DEF and judged
at the release bars.

Release 5.0 is commit 6eb6b0f: the sources, patches, scripts, views,
configurations, pending list and recorded figures that its release run
read. From release 5.0 on, the chip's database is `imm_spare` in its base
layers and `imm_metal_eco2` in its metal layers. Later commits add records
and documents only. Release 4.0 (9f9cafb, run 024) had `imm_metal_eco1`'s
metal layers.

**The capture fault and its mend.** In `imm`, `imm_shrink`,
`imm_shrink_eco1`, `imm_1g1`, `imm_spare` and `imm_metal_eco1` a due LLR
sof in the cycle of the waiting sample's 72nd decision beat is captured;
its first LLR write meets the sample's last decision write on the capture
buffer one cycle later and wins, so decision word 35 is lost and a clean
pass can count as a miscorrection (design review X1). Only
`imm_metal_eco2` carries the mend: that start is dropped and counted in
`DROPS` (`eco/last_decision`, run 025). Its bench test `last_decision`
fails on `imm_metal_eco1`'s RTL and passes on the mended RTL. The chip's
database has the mend from release 5.0 on; release 4.0 has the fault.

`imm_metal_eco2` (`make metal_eco2`, run 025) is `imm_metal_eco1` with 20
more spare cells and the data pins of the 5 registers whose next state the
mend alters rewired, and 39 nets routed with every other wire held. Its
figures equal `imm_metal_eco1`'s, and the changed registers keep at least
+99.5 ps of setup at SS on the sign-off's parasitics. A first build took
the late-capture term from two late data nets and missed setup by 494 ps;
the final term is built from four nets of the capture logic that settle
early.

**The seven revisions of release 5.0 are signed off.** A `make signoff`
from a clean checkout of 6eb6b0f, with `SIGNOFF_FLAGS=--release`, rebuilt
the seven layouts to GDS with their hand-off views (final DEFs
byte-identical to the working builds'), ran the four-state reset check on
the four RTLs, and the whole sign-off command at the release bars gave
SIGNOFF PASS on each: 30 passed on `imm`, 31 on each of the other six, the
`lock` check among them. The 1.0 GHz timing runs of the four layouts of
the 1.1 GHz grade and every level's own checks passed in the same target,
which exited with status 0 after 4 h 58 min (run 027,
`runs/027_release_5_0.rst`). Each revision's results are in
`views/NAME/signoff.rst`, written from its release run. Release 4.0
(9f9cafb, run 024) released the first six revisions with the same layouts.

`imm_spare` (`make spare`, runs 020 and 021) places 115 groups of 13 LVT
spare cells (1,495 cells, 172.7 um2) into empty sites of `imm_1g1`'s routed
database: one at least every 40 um along each of the twelve macro pin
channels and one in each 20 um tile that holds logic, so that every logic
cell is within 30.5 um of a group. Each group's inputs are on its own TIELO
and its flop's clock is tied low, as the pilot showed the sign-off accepts.
No start cell moved, fill changed only where a group stands, and the 115
tie nets were routed with every other net held as special wiring, so the
sign-off counts exactly those 115 nets rerouted and timing, power and drop
are `imm_1g1`'s.

`imm_metal_eco1` (`make metal_eco1`, run 022) makes `IRQ_SET` and the new ID
on `imm_spare` by rewiring 67 spare cells and the data pins of the 11
registers whose next state the change alters, which a simulation of the
start netlist against the new synthesis finds. Nothing is placed, moved or
resized, the fill is untouched (`frozen` keeps the base layers), the 127
changed nets were routed with every other wire held, and equivalence proves
the netlist equal to the twice-patched RTL's synthesis. The worst changed
path keeps +149.7 ps at SS on the sign-off's parasitics. A first build took
`scan_mode` from its pin, whose new wire delayed the whole core_clk tree by
5.5 ps; the rebuilt change takes it inside the block and keeps the tree's
insertion (run 022).

Release 3.0 (79ca3a7, run 019) released the first four revisions with the
same layouts, release 2.0 (c8afb31, run 015) the first three.

Revision `imm_1g1` (runs 016 to 018) is `imm_shrink_eco1` at core_clk
0.909 ns and axi_clk 1.818 ns. At the new periods `imm_shrink_eco1` missed
setup by 36.5 ps on 29 counter endpoints (run 016). `make 1g1` closes it on
the routed database with the levers in the order of their cost: four launch
flops sized (SDFHx1 to SDFHx4), five hold buffers moved from a failing
path's D pin onto the branch of the short path that needed them, gates
sized, five cells made SLVT; no register added, no logic changed, the clock
tree untouched. 38 cells resized, one added, 15 moved, 149 nets rerouted;
setup +14.5 ps at SS, so the fastest core_clk period reached is 0.8945 ns
(a figure, not a target). The same layout meets the released 1.0 GHz limits
with +105.5 ps of setup (run 018).

Revision `imm_shrink_eco1` (run 014, `runs/014_interrupt_eco.rst`) adds
`IRQ_STATUS` bit 3 MISCORRECTION and `IRQ_ENABLE` bit 3, and reads `ID` as
0x494D4D02. It is built by `make eco1` on the routed `imm_shrink` from
patched copies of `rtl/` and `tb/`, with 55 cells added and 49 removed, no
start cell moved, the two new flops in scan chain 7 (now 2,049 flops), and
only new and touched nets rerouted; equivalence proves its netlist equal to
the patched RTL's synthesis.

Since release 1.1 the base has its own shift-mode step after the routed hold
stage (`flow/shift_repair.tcl`). The layout flow's repairs read the functional
constraints, where `scan_en` is held at 0, so the `scan_en` tree had never been
timed, and in shift mode its first branch missed hold by up to 34.4 ps. The
step times the routed base with the shift constraints alone and repairs only
that tree, for hold and slew: seven hold buffers, one slew buffer and one
resized buffer. The release 1.1 DEF and the new one differ by exactly those
cells and their 11 nets. The shrunk revision is the outline ECO run again on
the mended base, without the detour stage of release 1.1, and its repair now
times both modes.

Closed:

- Release 5.0 (run 027): the clean-checkout `make signoff` of all seven
  levels, with `--release`, ended inside one session with exit status 0:
  SIGNOFF PASS at the release bars on all seven, the four-state reset
  check on the four RTLs, the four 1.0 GHz timing runs and every level's
  own checks passed in it.
- `imm_metal_eco2` (runs 025 and 027): SIGNOFF PASS in a whole run with
  `--record` against the 1.1 GHz grade's limits, and at the release bars
  in run 027; `frozen` keeps `imm_metal_eco1`'s
  pins, pin order, outline, base layers and clock tree; the goals hold the
  change's size (nothing added, removed, resized or moved, 39 nets
  rerouted); 0 router violations; the timing group passes at the 1.0 GHz
  limits (+104.35 ps); own checks pass, each seen to fail on broken inputs;
  the bench test `last_decision` fails on `imm_metal_eco1`'s RTL
  (`make bench_last_decision_unpatched`) and passes on the mended RTL; views
  written and committed.
- The four-state reset check runs on every RTL that a revision is built
  from (`make xcheck_all`: the released RTL, `imm_shrink_eco1`'s,
  `imm_metal_eco1`'s and `imm_metal_eco2`'s), in CI and in `make signoff`;
  all four pass, and it fails on a copy without the reset of
  `s_axi_bvalid` (run 025).
- Release 4.0 (run 024): the clean-checkout `make signoff` of all six
  levels, with `--release`, ended inside one session (exit status 2, from
  one own-check step stopped on a half-written source-date record, which
  passed alone on the same build); SIGNOFF PASS at the release bars on all
  six, and the three 1.0 GHz timing runs and the other own checks passed
  in it.
- `imm_spare` and `imm_metal_eco1` (runs 020 to 024): SIGNOFF PASS in whole
  runs with `--record` against the 1.1 GHz grade's limits, and at the
  release bars in runs 024 and 027; `frozen` keeps
  `imm_1g1`'s pins, pin order, outline, placement, logic and clock tree with
  only the spares excepted, and `imm_spare`'s pins, pin order, outline, base
  layers and clock tree; the goals hold each change's size (1,380 cells
  added as the command counts them and 115 nets rerouted; nothing added,
  removed, resized or moved and 127 nets rerouted); 0 router violations; the
  IRQ_SET bench fails on the interrupt ECO's RTL and passes on the patched
  RTL, with no mutant surviving in the register slave; the own checks
  (comparison with the start, pins and pin plan on all four edges, chain
  list, floorplan with the spares apart, scan shift test with the spare
  flops checked tied low, clock report, scan enable slew) pass and each was
  seen to fail on broken inputs; the timing group passes at the 1.0 GHz
  limits; views written and committed.
- Every check of the sign-off command on the first four revisions, at the
  release bars (runs 019, 024 and 027; the first three also in runs 013 and 015). Shift-mode hold is +23.3, +15.1 and +8.0 ps at SS, TT and FF on
  both, and the worst slew of the block is 0.2335 ns at SS, on a hold buffer.
- The 1.1 GHz grade (`imm_1g1`, runs 016 to 019): the bench passes at
  0.909 ns, the workload's power included (116.3 mW at TT, drop 2.68% on
  VDD); `frozen` keeps pins, pin order, outline, logic and clock tree
  against `imm_shrink_eco1` with nothing excepted; the goals hold the
  change's size and the shrunk die area; equivalence proves the ECO netlist
  equal to the patched copy's synthesis; SLVT 0.64% of the core cells; the
  scan shift test runs through every chain with the chain list traced from
  the ECO database, equal to `imm_shrink_eco1`'s; the pin plan equals
  `imm_shrink_eco1`'s; the trees are 6.2 ps apart at SS. The further DRC
  draws (seeds 2 and 3) on its layout found no marker in the judged rules
  (116 of 576 windows each, run 017).
- The interrupt ECO (`imm_shrink_eco1`, runs 014 and 015): the patched bench
  fails its two new tests on the released RTL and passes on the patched copy;
  `frozen` keeps pins, pin order, outline, placement and clock tree against
  `imm_shrink` with only the two new sinks and the 49 removed cells excepted;
  the goals hold the change's size (55 cells added, 49 removed, 256 nets
  rerouted) and the shrunk die area; the scan shift test runs through every
  chain with chain 7 at 2,049 flops; the trees are 6.3 ps apart at SS.
- The outline change (runs 009 and 013): die 319.734 x 170.640 um, 47.1%
  utilization, one cell moved and nothing added, seven nets rerouted. The pin
  comparison with the base shows no difference on the north, south and west
  edges (`frozen` pins and pin order: 0 changes; 604 pins unchanged in
  `make shrink_checks`), and the four east pins moved 16.848 um west in the
  same order, layer, y and 0.768 um spacing. The south-edge pin order is
  unchanged from the base. No instance west of the eastern fifth moved,
  changed size or was removed.
- The hand-off views of all seven revisions (`make handoff`, runs 008, 013,
  015, 019, 021, 022, 024, 025 and 027): GDS,
  LEF abstract, Liberty at SS, TT and FF (each model within 0.6 ps of the
  block), netlist, SPEF, SDC and pin plan. The abstracts, models and pin plans
  are committed in `views/imm`, `views/imm_shrink`,
  `views/imm_shrink_eco1`, `views/imm_1g1`, `views/imm_spare`,
  `views/imm_metal_eco1` and `views/imm_metal_eco2`, and the sign-off
  command holds them to the rebuilt ones (`rebuilt`: 5 of 5 on each, run
  027).
- The project's own checks pass on all seven revisions, and each was seen to
  fail on a broken input (`make own_check_faults`,
  `make shrink_own_check_faults`, `make eco1_own_check_faults`,
  `make 1g1_own_check_faults`, `make spare_own_check_faults`,
  `make metal_eco1_own_check_faults`, `make metal_eco2_own_check_faults`;
  run 027, all seven in the release target).
  New since release 1.1: the scan enable tree's slew held to 0.304 ns at SS on
  the flow's extraction (`make scan_enable_slew`), which failed on the release
  1.1 base (0.329 ns).

Open:

- Six survivors of the further mutant draws change nothing that a port or a
  stated rule shows, and stay listed with the reason in run 012 (one of them
  is an equivalent mutant that the command did not prove). The further DRC
  draws (seeds 2 and 3) found no marker on either revision's layout of
  release 1.1 (runs 010 and 011); they were not repeated on the layouts of
  `imm`, `imm_shrink` and `imm_shrink_eco1` of releases 1.2 to 3.0, only on
  `imm_1g1`'s (run 017).

The first clean-checkout `make signoff` of three levels (e01d99e, run
014) was killed for lack of memory on `imm_shrink_eco1` while a CI run
shared the machine, and in run 019 an attempt at four levels of 3 jobs lost
two of its runs to the out-of-memory killer. `make signoff` now runs the
sign-off command in three rounds: three levels at `SIGNOFF_JOBS` jobs each
(3 unless set), three more, and the last at `SIGNOFF_LAST_JOBS` (6), with
the own checks and the four 1.0 GHz timing runs (one job each) beside them
(integration notes, Sign-off schedule). The whole target took 4 h 58 min
and its memory in use peaked at 40.3 GB of 47 (run 027), so nothing heavy
runs beside it. A release clone stands where the sign-off command finds the
specification's locked files; in run 026 it did not, and `lock` was not
applicable there.

Known weaknesses, listed with their runs:

- `imm_metal_eco2` reads the ID of `imm_metal_eco1` (0x494D4D03), so
  firmware cannot tell by `ID` whether the capture mend is there (run 025).
- The second metal change's term takes four nets of the capture logic that
  a one-off simulation of the start netlist against their functions found;
  the bindings name those nets' drivers (`eco/last_decision/bindings.txt`).
  The guided simulation (five registers differ, none after the change) and
  the sign-off's equivalence check the result, but the probe that found the
  nets is not kept (run 025).
- The slot and tag registers of the mended capture still load on a start
  that is then dropped. They are read only while a sample is pending, so no
  port shows it, but a directed check of that was not written (run 025).

- The spare site search gave 115 groups where the plan estimated 80 to 90,
  since every 20 um tile that holds any logic gets one; the largest distance
  from a logic cell to its nearest group is 30.5 um, not 20, where a tile's
  free sites lay at its edge (run 021).
- A spare gate 20 um from its load costs about 45 ps at SS, twice the plan's
  estimate, mostly in the weak gate's own delay (run 020). The metal change's
  longest spare connection is 73.1 um, and its worst changed path keeps
  +149.7 ps (run 022). Its new wires cost the block's worst counter path
  1.1 ps (+13.4 ps against +14.5 in `imm_spare`).
- The metal change's patch is written by hand as terms on the registers'
  present data (`eco/irq_set/patch.v`); a simulation checks that it alters
  exactly the eleven registers that the new synthesis alters and that none
  differs afterwards, and the sign-off's equivalence proves it, but the
  terms themselves are not derived by a tool (run 022).
- The IRQ_SET bench was not run at gate level with its new tests beyond the
  sign-off's `gatesim`, and no test drives both resets at once during
  IRQ_SET traffic (run 022).
- CI took 26.5 minutes in a clean clone of c23f685 with an empty HOME
  (18.5 before the two new revisions' checks), above the 20 minutes it
  should stay near, while it ran the sign-off command's nine checks one
  after another. Since 2e09e36 the builds run first and those checks four
  at a time (`CI_JOBS`): a clean clone of 2e09e36 with an empty HOME passed
  in 13.0 minutes, with the release run's last timing runs beside it (run
  024), and a clean clone of 37f83f8 in 8.1 minutes on an idle machine.
  With `imm_metal_eco2`'s bench and early checks and the four-state check
  on four RTLs added, a clean clone of 59c0ff5 passed in 15.6 minutes
  beside two DRC runs (run 025), and a clean clone of c7831b7 in 13.8
  minutes (826 s) on a machine idle but for the last minute of a sign-off
  run (run 026). The four side by side share the 15 cores with up to 8 jobs each.
- The pilot's build folder was rebuilt with the final site search after its
  sign-off runs, so it no longer holds the layout that they judged (run
  020).

- In `imm_1g1`, the worst setup path at SS keeps +14.5 ps at 0.909 ns
  (`miscorrection_event` to `MISCORRECTIONS` bit 11), and hold at FF is
  +7.3 ps, 2.3 ps over the flow's 5 ps repair margin (run 017). At TT the
  sizing took hold from +15.1 to +11.8 ps. The ECO's own timing reads about
  7 ps under the sign-off command's.
- The legalization of `make 1g1` shifted one gate that the step had locked
  (`_059909_`, on whose place a moved hold buffer was first put) by two
  rows; it is on the change's list and counted among the 15 moved cells
  (run 017).
- In `imm_shrink_eco1`, the worst setup path at SS starts at the histogram's
  `miscorrection_event` flop, which now also drives the interrupt logic, and
  keeps +54.5 ps against +72.4 ps in `imm_shrink` (run 014).
- Functional hold at FF is +8.0 ps, 3 ps over the flow's 5 ps repair margin,
  and a block timed flat in its top loses a few picoseconds of hold (runs 005
  and 013).
- One mutant survives the bench (runs 003, 005 and 006), with the scores
  above the sign-off bars: an inverted bit of the decoder's read-out word
  index on the arm taken between read-outs, which reaches only an idle
  buffer's address and a read select that the compare ignores. No port or
  stated rule shows it; runs 003 and 006 give the analysis. Two more, which
  only add SRAM reads that nothing uses (a capture buffer's chip enable stuck
  at 1, and the histogram's chip-enable compare with the target memory stuck
  at 1), are caught since run 006 by chip-enable checks in an extra bench.
  The command does not count an extra bench at a release, where the main
  bench alone scored 96.7% and 90% in run 006.
- The macros are the kit's placeholder SRAMs with the project's own models.
  Paths through them are timed from typical-only views, and their power is
  the specification's 70 mW, so macro timing, power and IR drop are
  estimates.
- The kit has no antenna rules and no LVS deck with device extraction: the
  antenna check is not applicable, and LVS traces metal and vias to the cells'
  pins.
- The kit has one set of RC rules, so the slow and fast corners differ in
  their cells only.
- The sign-off DRC deck judges a draw of the die's windows in each run (about
  a fifth), and does not judge the 12 or 13 rules that stock blocks break too.
- The sign-off command's RTL check proved the next state of 16,369 of the
  16,373 registers; the other four (layer parity bits of the syndrome check)
  showed no difference in 64 random runs of 20,000 cycles but are not proved
  by that check. The equivalence proof of the synthesized netlist with the
  RTL in CI (`make equiv`) ends equivalent.
- The timing models cannot carry the clock tree credit that the block's own
  timing gives output paths, so outputs read up to 32 ps less slack at the
  top than in the block (run 008).

### RTL freeze

The frozen RTL is that of commit 3b0f740, the last change to `rtl/`. An RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The outline was fixed from the frozen netlist at 42%
utilization and is now a locked goal (die area at most 57,435 um2).

| | base (`imm`) | `imm_shrink` |
|---|---|---|
| die (um) | 336.582 x 170.640 | 319.734 x 170.640 |
| die area (um2) | 57,434 | 54,559 |
| core (um) | 332.262 x 166.320 | 315.414 x 166.320 |

## Targets and measured figures

Figures of the base and `imm_shrink` come from run 013: the whole sign-off
runs of both in the clean-checkout `make signoff` of eaf0f5f (the layouts of
release 1.2, a2dcc5d), with sign-off command 1.6d, and that build's own
checks, unless the row names another run. Those of `imm_shrink_eco1` come
from its whole sign-off run and own checks in run 014. Run 015, the
clean-checkout `make signoff` of release 2.0 (c8afb31), rebuilt all three
layouts to the same final DEFs as run 014's build, wrote the same recorded
figures, and its own checks gave the same clock, slew and scan figures.
Those of `imm_1g1` are against its own limits (the specification's at
0.909 and 1.818 ns, the shrunk outline and the macro power scaled to
1.1 GHz), from its whole sign-off run and own checks in run 017 and the
timing run at the 1.0 GHz limits in run 018; run 019, the clean-checkout
`make signoff` of release 3.0 at the release bars, rebuilt all four layouts
to the same final DEFs and its own checks gave the same figures. Those of
`imm_spare` and `imm_metal_eco1` are against the grade's limits too, from
their whole sign-off runs with `--record` and own checks (runs 021 and 022)
and their timing runs at the 1.0 GHz limits (run 023). Run 024, the
clean-checkout `make signoff` of release 4.0, rebuilt all six layouts to the
same final DEFs, its release runs passed the record check against those
figures, and its own checks gave the same figures. Those of
`imm_metal_eco2` come from its whole sign-off run with `--record`, its
timing run at the 1.0 GHz limits and its own checks in run 025, on the
layout of commit daed91c. Run 027, the clean-checkout `make signoff` of
release 5.0, rebuilt all seven layouts to the same final DEFs, its release
runs passed the record check against the recorded figures, and its own
checks and 1.0 GHz timing runs gave the same figures. All runs are in
`runs/runs.csv`.

| target (specification) | base (`imm`) | `imm_shrink` | `imm_shrink_eco1` | `imm_1g1` (1.1 GHz grade) | `imm_spare` | `imm_metal_eco1` | `imm_metal_eco2` | source |
|---|---|---|---|---|---|---|---|---|
| core_clk 1.0 GHz at SS, setup | WNS +72.4 ps, TNS 0 | WNS +72.4 ps, TNS 0 | WNS +54.5 ps, TNS 0 (run 014) | at 0.909 ns WNS +14.5 ps, TNS 0; fastest period reached 0.8945 ns; at 1.0 ns +105.5 ps (run 018) | at 0.909 ns WNS +14.5 ps, TNS 0; at 1.0 ns +105.5 ps (run 023) | at 0.909 ns WNS +13.4 ps, TNS 0; at 1.0 ns +104.4 ps (run 023) | at 0.909 ns WNS +13.35 ps, TNS 0; at 1.0 ns +104.35 ps (run 025) | sign-off, run 013 (`runs/013_worst_paths_imm.txt`) |
| axi_clk 500 MHz at SS, setup | WNS +290.1 ps, TNS 0 | WNS +290.1 ps, TNS 0 | WNS +290.7 ps, TNS 0 (run 014) | at 1.818 ns WNS +216.3 ps, TNS 0; at 2.0 ns +290.2 ps (run 018) | at 1.818 ns WNS +215.7 ps, TNS 0; at 2.0 ns +290.2 ps (run 023) | at 1.818 ns WNS +155.0 ps (the new ID path), TNS 0; at 2.0 ns +282.6 ps (run 023) | at 1.818 ns WNS +155.0 ps, TNS 0 (run 025) | sign-off, run 013 |
| hold at every corner, functional mode | +23.3 ps at SS, +15.1 at TT, +8.0 at FF | the same | +23.3 ps at SS, +15.1 at TT, +8.1 at FF (run 014) | +22.8 ps at SS, +11.8 at TT, +7.3 at FF | +22.8 ps at SS, +11.8 at TT, +7.3 at FF | +22.8 ps at SS, +11.8 at TT, +7.3 at FF | +22.8 ps at SS, +11.8 at TT, +7.25 at FF (run 025) | sign-off, run 013 |
| scan shift at 100 MHz | setup +4.79 ns at SS; hold +23.3 ps at SS, +15.1 at TT, +8.0 at FF | the same | the same as functional hold; setup +4.79 ns (run 014) | setup +4.79 ns at SS; hold as functional | setup +4.79 ns at SS; hold as functional | setup +4.79 ns at SS; hold as functional | setup +4.79 ns at SS; hold as functional (run 025) | sign-off, run 013 |
| routing on M2 to M7, clean | 0 router violations | 0 router violations; 7 nets rerouted by the ECO | 0 router violations; 256 nets rerouted by the ECO (run 014) | 0 router violations; 149 nets rerouted by the ECO | 0 router violations; 115 tie nets routed, the only nets rerouted | 0 router violations; 127 nets rerouted, those whose connections changed | 0 router violations; 39 nets rerouted, those whose connections changed (run 025) | sign-off, run 013 |
| DRC and LVS | DRC 0 markers in the judged rules; LVS pass | the same | the same (run 014) | DRC 0 markers in the judged rules, also in the draws of seeds 2 and 3; LVS pass | DRC 0 markers in the judged rules; LVS pass | DRC 0 markers in the judged rules, also in the draws of seeds 2 and 3; LVS pass | DRC 0 markers in the judged rules, also in the draws of seeds 2 and 3; LVS pass (run 025) | sign-off, run 013 |
| static IR drop at most 3% per rail | VDD 2.43%, VSS 2.36% | VDD 2.43%, VSS 2.35% | VDD 2.43%, VSS 2.35% (run 014) | VDD 2.68%, VSS 2.59% at 1.1 GHz | VDD 2.68%, VSS 2.59% at 1.1 GHz | VDD 2.68%, VSS 2.59% at 1.1 GHz | VDD 2.68%, VSS 2.59% at 1.1 GHz (run 025) | sign-off, run 013 |
| power (workload, TT) | 105.8 mW, of which macros 71.0 (70 specified) and clock 8.5 | 105.8 mW | 105.8 mW (run 014) | 116.3 mW at 1.1 GHz, of which macros 78.1 (77 specified) and clock 9.3 | 116.3 mW at 1.1 GHz | 116.3 mW at 1.1 GHz | 116.3 mW at 1.1 GHz (run 025) | sign-off, run 013 |
| clock trees within 30 ps of each other | 5.6 ps apart at SS, 2.0 at FF | the same | 6.3 ps apart at SS, 2.4 at FF (run 014) | 6.2 ps apart at SS, 2.3 at FF | 6.2 ps apart at SS, 2.3 at FF | 6.7 ps apart at SS, 2.6 at FF | 6.7 ps apart at SS, 2.6 at FF (run 025) | `make clock_report`, `make shrink_clock_report`, run 013 |
| clock skew and insertion (SS) | core_clk registers: skew 21.9 ps, mean 297.3 ps; axi_clk: 5.4 ps, 302.9 ps | the same | core_clk registers: skew 26.2 ps, mean 297.3 ps; axi_clk: 5.9 ps, 303.5 ps (run 014) | core_clk registers: skew 26.3 ps, mean 297.3 ps; axi_clk: 5.9 ps, 303.5 ps | core_clk registers: skew 26.3 ps, mean 297.3 ps; axi_clk: 5.9 ps, 303.5 ps | core_clk registers: skew 26.8 ps, mean 297.3 ps; axi_clk: 5.4 ps, 304.0 ps | core_clk registers: skew 26.8 ps, mean 297.3 ps; axi_clk: 5.4 ps, 304.0 ps (run 025) | clock reports, run 013 |
| slew at most 0.32 ns | worst 0.2335 ns (`hold8068/Y`); scan enable tree 0.213 ns on the flow's extraction (own bar 0.304) | the same | worst 0.267 ns (`eco1_cell058648/A1`); scan enable tree 0.213 ns (run 014) | worst 0.267 ns, the same pin; scan enable tree 0.213 ns | worst 0.267 ns, the same pin; scan enable tree 0.213 ns | worst 0.267 ns, the same pin; scan enable tree 0.213 ns | worst 0.267 ns, the same pin; scan enable tree 0.213 ns (run 025) | sign-off and `make scan_enable_slew`, run 013 |
| about 50,000 instances (estimate) | 51,884 synthesized; 70,610 standard cells routed (taps and fill aside) | the same netlist; 70,610 routed | 51,947 synthesized from the patched RTL; 70,616 routed (run 014) | the same netlist as `imm_shrink_eco1`; 70,617 routed | the same netlist as `imm_1g1`; 70,617 routed and 1,495 spare cells | 51,917 synthesized from the twice-patched RTL; 70,617 routed and 1,495 spare cells, 67 of them in use | 51,963 synthesized from the thrice-patched RTL; 70,617 routed and 1,495 spare cells, 87 of them in use (run 025) | sign-off, run 013 |
| outline about 2:1, 42% utilization at freeze | 336.582 x 170.640 um; 42.2% at the floorplan, 44.7% routed | 319.734 x 170.640 um (5.006% narrower); 47.1% | as `imm_shrink`; 47.1% (run 014) | as `imm_shrink`; 47.1% | as `imm_shrink`; 47.1%, spares apart (0.33% more with them) | as `imm_spare` | as `imm_spare` | floorplan checks, runs 005, 009 and 013 |
| outline change: north, south and west pins unchanged, east pins in order and spacing |  | 0 differences on 604 pins; 4 east pins moved 16.848 um, same layer, y and 0.768 um spacing; south order unchanged | all 610 pins as in `imm_shrink` (run 014) | all 610 pins and the pin plan as in `imm_shrink_eco1` | all 610 pins and the pin plan as in `imm_1g1` | all 610 pins and the pin plan as in `imm_1g1` | all 610 pins and the pin plan as in `imm_1g1` (run 025) | `frozen` (sign-off) and `make shrink_checks`, run 013 |
| outline change: netlist equivalent, only the eastern fifth changes |  | logic 0 changes; 1 cell moved, 0 added, 7 nets rerouted; 0 instances west of 269.265 um changed | ECO: 55 cells added, 49 removed, 0 start cells moved; equivalent to the patched RTL's synthesis (run 014) | ECO: 38 cells resized, 1 added, 15 moved, 0 removed; equivalent to the patched RTL's synthesis | ECO: 1,495 spare cells added (1,380 as the command counts them), 0 start cells moved; equivalent to the patched RTL's synthesis | metal only: 0 cells added, removed, moved or resized, base layers unchanged; equivalent to the twice-patched RTL's synthesis | metal only: 0 cells added, removed, moved or resized, base layers unchanged; equivalent to the thrice-patched RTL's synthesis (run 025) | `frozen`, `equiv` and `make shrink_checks`, run 013 |
| SLVT at most 32% of instances | 0.6% routed | 0.6% | 0.6% (run 014) | 0.64% (443 of 69,518 core cells) | 0.64% of the function's cells; spares LVT | 0.64% of the function's cells | 0.64% of the function's cells | floorplan checks, run 013 |
| 216 cycles per iteration at 64 lanes | 216.0 (pass gap 1.3 cycles) | the same RTL | 216.0 (run 014) | 216.0 at 0.909 ns | 216.0 at 0.909 ns | 216.0 at 0.909 ns | 216.0 at 0.909 ns (run 025) | bench, run 013 |
| coverage 90% of lines and branches | lines 99.2%, branches 97.1% | the same | lines 99.2%, branches 97.3% (run 014) | lines 99.2%, branches 97.3% | lines 99.2%, branches 97.3% | lines 99.2%, branches 97.4% on the patched RTL | lines 99.2%, branches 97.4% on the thrice-patched RTL (run 025) | sign-off, run 013 |
| mutants caught (85% all, 70% control) | 30 of 30, 19 of 20 (main bench alone: 96.7%, 90%) | the same | 30 of 30, 19 of 20 on the patched RTL (run 014) | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 on the patched RTL | 30 of 30, 19 of 20 on the thrice-patched RTL (run 025) | sign-off, runs 006 and 013; further draws in run 012 |
| scan: 8 chains within 5% | 7 x 2,046 and 2,047 flops, one lockup latch; shift test passes | shift test passes | 7 x 2,046 and 2,049 flops; shift test passes (run 014) | chains as `imm_shrink_eco1`'s; shift test passes | chains as `imm_1g1`'s; shift test passes, 115 spare flops tied low | chains as `imm_1g1`'s; shift test passes, 115 spare flops tied low | chains as `imm_1g1`'s; shift test passes, 115 spare flops tied low (run 025) | `make scan_test`, `make shrink_scan_test`, run 013 |
| hand-off views | LEF, Liberty SS/TT/FF within 0.6 ps of the block, SPEF, SDC, pin plan | the same | the same, within 0.5 ps (run 014) | the same, within 0.5 ps | the same, within 0.5 ps | the same, within 0.5 ps | the same (HANDOFF PASS, run 025) | `make handoff`, runs 008 and 013 |

## Building

The test command, which CI runs on every change (`.ci/run`), is

    make ci

It checks the code tables (`make code-check`), runs the model's tests
(`make test`), runs the four-state reset check on every revision's RTL
(`make xcheck_all`), runs the
sign-off command on the sources, the testbench, its mutants and coverage
(`make bench`), synthesizes (`make synth`), proves the netlist equal to the
RTL (`make equiv`), takes the layout through detailed placement
(`make place`), holds the placed design to the floorplan and scan targets
(`make check_floorplan`), runs the sign-off command's early checks on the
placed DEF of the base and on the synthesized netlist for `imm_shrink`
(`make early`), and the checks of the later revisions named below. The
builds run one after another, then the sign-off command's checks four at a
time (`CI_JOBS`).

    make signoff

rebuilds everything from a clean checkout: the base to GDS, the shrunk
revision by the ECO (`make shrink shrink_gds`), the two later revisions by
theirs, and the hand-off views of all (`make handoff`). It then runs the
whole sign-off command on the revisions and the project's own checks: the scan
shift test, the clock report, the scan enable slew check, the floorplan check
(with the shrunk revision's targets for `imm_shrink`), the ECO's rules against
the base (`scripts/check_shrink.py`) and the checks on broken inputs. `SIGNOFF_FLAGS` passes options such as `--release` to the
sign-off runs. Stage targets of the base: `floorplan`, `place`, `cts`, `grt`
(with the congestion map), `route`, `shift` (the scan enable tree's repair in
shift mode), `finish` (with the layout picture), `gds`, `timing` and
`scan_enable_slew`; of the ECO: `shrink`, `shrink_gds`, `shrink_timing`,
`shrink_checks`. Every stage writes under `build/`, saves its database, and is
redone only when the content of its inputs changes.

Revision `imm_shrink_eco1` adds the miscorrection interrupt without touching
`rtl/` or `tb/`, from which the released revisions are rebuilt:
`make eco1_sources` copies both folders to `build/eco1` and applies the
patches in `eco/miscorrection_irq` (the bench patch only if it exists), and
`design_eco1.json` names those copies. `make synth_eco1` and `make equiv_eco1`
synthesize the copy and prove it equal to the patched RTL, `make eco1
eco1_gds` runs the ECO on the shrunk revision's database, and `eco1_checks`,
`eco1_scan_test`, `eco1_clock_report`, `eco1_scan_enable_slew`,
`eco1_own_check_faults` and `eco1_picture` are its own checks and its
close-up. CI also runs the revision's lock, design and bench checks and its
early check on its synthesized netlist (`make bench_eco1 early_eco1`).

Revision `imm_1g1` is made by `make 1g1 1g1_gds` (`eco/speed_grade.mk`) on
`imm_shrink_eco1`'s final database, with `IMM_CORE_PERIOD_PS=909` set for
every step: the endpoint table at the new period
(`make 1g1_start_timing`), the setup levers, hold in each mode, fill and the
final report; its settings stand at the top of `eco/speed_grade.mk`.
`1g1_checks`, `1g1_scan_test`, `1g1_clock_report`, `1g1_scan_enable_slew`,
`1g1_own_check_faults`, `1g1_timing` and `1g1_picture` are its own checks,
its final endpoint table and its close-up, and `signoff/imm_1g1_at_1g0.toml`
times its layout against the 1.0 GHz limits. CI runs its lock, design and
bench checks and its early check (`make bench_1g1 early_1g1`).

Revision `imm_spare` is made by `make spare spare_gds` (`eco/spare.mk`) on
`imm_1g1`'s final database: the site search (`scripts/spare_sites.py`), the
groups and their tie nets (`eco/spare_place.tcl`), the tie nets routed with
every other net held (`eco/held_route.tcl`, `scripts/splice_def.py`), the
revision's database and the final report. `spare_timing` times both modes
before and after, `spare_picture` draws the groups, `spare_reach` measures a
spare gate's delay over distance (on the pilot, `SPARE_VARIANT=spare_pilot
SPARE_LIMIT=2`), and `spare_checks`, `spare_scan_test`, `spare_clock_report`,
`spare_scan_enable_slew` and `spare_own_check_faults` are its own checks.

Revision `imm_metal_eco1` is made by `make metal_sources synth_metal_eco1
metal_eco1 metal_eco1_gds` (`eco/metal_eco1.mk`): the patches in
`eco/irq_set` on copies in `build/irq_set`, the check that the change alters
exactly the registers that its patch takes over
(`scripts/changed_registers.py`), the patch's terms (`eco/irq_set/patch.v`)
mapped onto the spare types and put on the nearest spares
(`scripts/spare_assign.py`), the rewiring (`eco/metal_logic.tcl`) and the
held route. `metal_eco1_registers` gives the changed registers' slack before
and after on the sign-off's parasitics, `bench_irq_set_unpatched` shows the
bench failing on the interrupt ECO's RTL, and `metal_eco1_checks`,
`metal_eco1_scan_test`, `metal_eco1_clock_report`,
`metal_eco1_scan_enable_slew` and `metal_eco1_own_check_faults` are its own
checks. CI runs `early_spare`, `bench_metal_eco1` and `early_metal_eco1`;
`imm_spare` has `imm_1g1`'s RTL and bench, whose bench CI runs as
`bench_1g1`.

Revision `imm_metal_eco2` is made by `make metal2_sources synth_metal_eco2
metal_eco2 metal_eco2_gds` (`eco/metal_eco2.mk`) on `imm_metal_eco1`'s final
database with the same steps and scripts: the patches in `eco/last_decision`
on copies in `build/last_decision`, the changed-register check with the
guided values of `eco/last_decision/guide.txt`, the patch's terms on the
nearest free spares, the rewiring and the held route.
`metal_eco2_registers`, `bench_last_decision_unpatched`, `metal_eco2_checks`,
`metal_eco2_scan_test`, `metal_eco2_clock_report`,
`metal_eco2_scan_enable_slew` and `metal_eco2_own_check_faults` are as for
`imm_metal_eco1`. CI runs `bench_metal_eco2` and `early_metal_eco2`.

`make signoff` builds all seven levels, writes their views and runs
`xcheck_all`, then runs the sign-off command in rounds of three, three and
one level (`SIGNOFF_JOBS` jobs each, 3 unless set, and `SIGNOFF_LAST_JOBS`,
6, for the last), with the own checks and the 1.0 GHz timing runs
(`signoff_NAME_at_1g0`, `SIGNOFF_TIMING_JOBS` jobs each, 1 unless set)
beside them, as `doc/integration.rst` (Sign-off schedule) describes.

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools, listed with their versions and the steps they run in
`tools/README.rst`, the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, OpenROAD for pictures, KLayout, ImageMagick for the
committed picture, Python 3 with numpy and pytest for the model, and the
SMT solver Z3, which proves the ECO's reused nets (`scripts/eco_cones.py`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the kit macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench, and the chip-enable checks that an extra bench binds into the macro models |
| `model/`, `scripts/gen_code.py` | the bit-exact reference model and the code generator |
| `tests/` | model and code tests, unit benches, generated test cases, the four-state reset check |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock and routing hooks on the stock flow, and the hand-off views |
| `eco/` | the outline change, an ECO on the base's routed database; the patches of revision `imm_shrink_eco1` (the miscorrection interrupt) on copies of the frozen RTL and bench, and its ECO; the timing ECO of revision `imm_1g1`; the spare ECO of `imm_spare`; the patches of `imm_metal_eco1` (`eco/irq_set`) and of `imm_metal_eco2` (`eco/last_decision`) and their metal-only ECOs |
| `views/` | generated abstracts, timing models and pin plans of every revision, with each one's sign-off results |
| `scripts/` | the project's own checks and reports (floorplan, outline change, clock, scan shift, broken-input cases, pin plan, path excerpts) |
| `signoff/` | sign-off configurations of every revision, the specification's limits of both grades and the pending list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
