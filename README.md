# Uraninite-IMM

Uraninite-IMM is the LDPC iteration-margin monitor of a hard-disk read channel.
It samples one codeword in N from the main decoder's input tap, keeps it with
the main decoder's decisions for that codeword, and decodes it again at up to
eight stress settings (an LLR scale and clip) with a 64-lane layered min-sum
decoder. Each pass is binned by the iterations it needed and by the trajectory
of its unsatisfied checks, and firmware reads the bins over AXI4-Lite to
extrapolate the sector failure rate. The block is flat, in ASAP7, with 24 SRAM
macros, and runs at 1.0 GHz (core) and 500 MHz (AXI) at the SS corner.

![Placement of the full design](runs/images/002_placement.png)

The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and measured figures

Figures come from the runs in `runs/` (table in `runs/runs.csv`), at the
commit each run names. None of them is signed off yet.

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 1.0 GHz at SS, setup | +90.4 ps at placement, ideal clocks | runs 001 and 002, da6e37e |
| axi_clk 500 MHz at SS, setup | +396.0 ps at placement, ideal clocks | runs 001 and 002, da6e37e |
| about 50,000 instances (estimate) | 51,932 synthesized, 82,004 (8,711 taps and 17,476 scan-input ties until the chains are stitched) placed | runs 001 and 002, da6e37e |
| outline about 2:1, 42% utilization at the start | core 332.26 x 166.32 um, 42.2% at the floorplan, 45.2% after global route | runs 001 and 002, da6e37e |
| SLVT at most 32% of instances | 0.6% after synthesis | runs 001 and 002, da6e37e |
| signals on M2 to M7 | global route on M2 to M7, no edge over its real capacity (48 tracks over the derated capacity) | runs 001 and 002, da6e37e |
| 216 cycles per iteration at 64 lanes | 216.0 (FIGURE from the workload run) | bench, ffaa40c |
| static IR drop at most 3% per rail | not measured yet | |
| hold at FF, scan shift at 100 MHz | not measured yet (no clock tree in this run) | |

## Status

Closed:

- The specification documents, the code and its generator, the bit-exact
  reference model and its tests.
- The full RTL at 64 lanes with all 24 macros, passing the unit benches and
  the ten runs of the top-level testbench under the sign-off command.
- Constraints for the functional and shift modes, synthesis (proved
  equivalent to the RTL), and the layout through global route on the
  designed floorplan, with the floorplan check and the early sign-off checks
  passing.

Open (each miss also stands in `signoff/pending` or `tb/pending`):

- Scan stitching, clock trees, detailed routing, GDS and the first full
  sign-off run.
- Hold and shift-mode timing (not repaired in the trial run).
- Mutants and coverage of the testbench.
- The outline change and the hand-off views.

RTL freeze has not been declared.

## Building

The test command, which CI runs on every change (`.ci/run`), is

    make ci

It checks the code tables (`make code-check`), runs the model's tests
(`make test`), runs the sign-off command on the sources and the testbench
(`make bench`), synthesizes (`make synth`), proves the netlist equal to the
RTL (`make eqcheck`), takes the layout through detailed placement
(`make place`), holds the placed design to the floorplan and scan targets
(`make check_floorplan`), and runs the sign-off command's early checks on the
placed DEF (`make early`). Further targets: `make grt` (global route and the
congestion map) and `make cts`. Every stage writes under `build/`, saves its
database, and is redone only when the content of its inputs changes.

## Tools

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools, listed with their versions and the steps they run in
`tools/README.rst`, the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, OpenROAD for pictures and KLayout, and Python 3 with
numpy and pytest for the model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the kit macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/`, `scripts/gen_code.py` | the bit-exact reference model and the code generator |
| `tests/` | model and code tests, unit benches, generated test cases |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock and placement hooks on the stock flow |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
