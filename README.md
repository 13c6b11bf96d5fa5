# Uraninite-IMM

Uraninite-IMM is the LDPC iteration-margin monitor of a hard-disk read channel.
It samples one codeword in N from the main decoder's input tap, keeps it with
the main decoder's decisions for that codeword, and decodes it again at up to
eight stress settings (an LLR scale and clip) with a 64-lane layered min-sum
decoder. Each pass is binned by the iterations it needed and by the trajectory
of its unsatisfied checks, and firmware reads the bins over AXI4-Lite to
extrapolate the sector failure rate. The block is flat, in ASAP7, with 24 SRAM
macros, and runs at 1.0 GHz (core) and 500 MHz (AXI) at the SS corner.

![Routed block: the 24 macros, the logic between them, and the east tenth
kept free for the outline change](runs/images/005_final.png)

The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The full-size design is routed, merged to GDS and signed off: every check of
the sign-off command passed, in both modes (func and shift) at SS, TT and
FF. Run 005 (`runs/005_full_signoff.rst`) is the record.

- Run 005 made the layout at commit f87a254 from a clean checkout and ran the
  sign-off command on it twice. The first run passed every check but one:
  the pending list still held a row for DRC markers that the run no longer
  found, and a row with nothing under it fails. With the row removed
  (1898bfb), the second run on the same layout gave **SIGNOFF PASS** (28
  checks passed; frozen, antenna, rebuilt, levels, faults and record not
  applicable).
- The pending list `signoff/pending` is empty, and the bench has no
  `tb/pending`.
- The project's own checks pass on this layout, and each was seen to fail on
  a broken input: the floorplan check, the clock report and the scan shift
  test in run 005 (`make own_check_faults`), and the four-state reset check
  when it was added (06b3d69).

Open (not yet started):

- The outline change (5% of the width removed at the east edge by an ECO on
  the routed block).
- The hand-off views for chip integration (LEF, Liberty per corner, SPEF,
  SDC) and the integration notes. The integration requirements so far stand
  in `doc/interface.rst`, section Integration requirements.

Known weaknesses, listed with their runs:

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
  pins (see the run record).
- The kit has one set of RC rules, so the slow and fast corners differ in
  their cells only.
- The sign-off DRC deck ran on 123 of the die's 612 windows, drawn by the
  command, and does not judge 12 rules that stock blocks break too.
- The sign-off command's RTL check proved the next state of 16,369 of the
  16,373 registers; the other four (layer parity bits of the syndrome check)
  showed no difference in 64 random runs of 20,000 cycles but are not proved
  by that check. The equivalence proof of the synthesized netlist with the
  RTL in CI (`make equiv`) ends equivalent.

### RTL freeze

RTL freeze is declared with this README: the frozen RTL is that of commit
3b0f740, the last change to `rtl/`, unchanged through the run 005 commits.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The outline is fixed from the
frozen netlist at 42% utilization:

| | width x height (um) | area (um2) |
|---|---|---|
| die | 336.582 x 170.640 | 57,434 |
| core | 332.262 x 166.320 | 55,262 |

The block is flat, so the sign-off command's flat timing across a hierarchy
(levels) does not apply.

## Targets and measured figures

Figures come from run 005 (layout of commit f87a254, sign-off command 1.6d)
unless the row names another run. All runs are in `runs/runs.csv`.

| target (specification) | measured | source |
|---|---|---|
| core_clk 1.0 GHz at SS, setup | WNS +72.4 ps, TNS 0 (func, SS) | sign-off, run 005 |
| axi_clk 500 MHz at SS, setup | WNS +290.1 ps, TNS 0 (func, SS) | sign-off, run 005 |
| hold at every corner | worst +8.0 ps at FF (func and shift), +23.3 ps at SS | sign-off, run 005 |
| scan shift at 100 MHz | setup +4.79 ns at SS, hold as above | sign-off, run 005 |
| routing on M2 to M7, clean | 0 router violations, 0 antenna violations from the router; global route with no edge over its real capacity (10 tracks over the derated capacity on 10 edges) | flow logs, run 005 |
| DRC and LVS | DRC 0 markers in the judged rules; LVS pass | sign-off, run 005 |
| static IR drop at most 3% per rail | VDD 2.43% (17.0 mV), VSS 2.36% (16.5 mV) | sign-off, run 005 |
| power (workload, TT) | 105.8 mW, of which macros 71.0 (70 specified) and clock 8.5 | sign-off, run 005 |
| macro power group 70 mW | 70 mW specified plus 1.0 mW switching on the nets the macros drive | sign-off, run 005 |
| clock trees within 30 ps of each other | 5.6 ps apart at SS, 2.0 at FF | `make clock_report`, run 005 |
| clock skew and insertion (SS) | core_clk registers: skew 21.9 ps, mean insertion 297.3 ps; axi_clk: 5.4 ps, 302.9 ps | `make clock_report`, run 005 |
| about 50,000 instances (estimate) | 51,884 synthesized; 57,006 standard cells placed and 70,602 routed (taps and fill aside) | sign-off and floorplan check, run 005 |
| outline about 2:1, 42% utilization at freeze | 42.2% at the floorplan, 42.8% placed, 44.7% routed | floorplan check, run 005 |
| SLVT at most 32% of instances | 0.5% placed, 0.6% routed | floorplan check, run 005 |
| 216 cycles per iteration at 64 lanes | 216.0 (pass gap 1.3 cycles) | bench, run 005 |
| coverage 90% of lines and branches | lines 99.2%, branches 97.1% | sign-off, run 005 |
| mutants caught (85% all, 70% control) | 29 of 30 (96.7%), 19 of 20 (95%) | sign-off, run 005 |
| scan: 8 chains within 5% | 7 x 2,046 and 2,047 flops, one lockup latch; shift test passes | `make scan_test`, run 005 |

## Building

The test command, which CI runs on every change (`.ci/run`), is

    make ci

It checks the code tables (`make code-check`), runs the model's tests
(`make test`), runs the four-state reset check (`make xcheck`), runs the
sign-off command on the sources, the testbench and its mutants
(`make bench`), synthesizes (`make synth`), proves the netlist equal to the
RTL (`make equiv`), takes the layout through detailed placement
(`make place`), holds the placed design to the floorplan and scan targets
(`make check_floorplan`), and runs the sign-off command's early checks on the
placed DEF (`make early`).

    make signoff

rebuilds everything from a clean checkout to GDS, runs the whole sign-off
command, and then the project's own checks: the scan shift test
(`make scan_test`), the clock report (`make clock_report`), the floorplan
check and the checks on broken inputs (`make own_check_faults`). Stage
targets: `floorplan`, `place`, `cts`, `grt` (with the congestion map),
`route`, `finish` (with the layout picture), `gds`, and `timing` (setup and
hold by clock in both modes). Every stage writes under `build/`, saves its
database, and is redone only when the content of its inputs changes.

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools, listed with their versions and the steps they run in
`tools/README.rst`, the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, OpenROAD for pictures, KLayout, ImageMagick for the
committed picture, and Python 3 with numpy and pytest for the model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the kit macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/`, `scripts/gen_code.py` | the bit-exact reference model and the code generator |
| `tests/` | model and code tests, unit benches, generated test cases, the four-state reset check |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock, routing and ECO hooks on the stock flow |
| `scripts/` | the project's own checks and reports (floorplan, clock, scan shift, broken-input cases, path excerpts) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
