Run 005: full sign-off of the routed block, and RTL freeze
==========================================================

Commit f87a254, clean checkout, build folder empty. ``make views gds
.../6_final.v`` rebuilt the design from the RTL (synthesis, floorplan,
placement with scan swap and stitching, clock trees, global route, detailed
route with the hold ECO, fill, GDS merge) in 6 minutes on 8 threads. The
sign-off command 1.6d then ran every check with ``--record``, from the
project's root, on that layout (34 and 27 minutes):

* first run, at f87a254: every check passed except ``drc``, whose only failing
  item was the pending row ``imm:drc`` with nothing left under it (the deck
  found 0 markers in the judged rules). The row was removed (1898bfb).
* second run, at 1898bfb on the same layout: ``SIGNOFF PASS imm: 28 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults, record``.

``runs/signoff.csv`` holds the figures that the second run recorded.
``runs/005_worst_paths.txt`` holds the worst path of each path group, by mode,
corner and check, and the full worst setup path at SS and hold path at FF,
written by ``scripts/path_excerpt.py`` from that run's timing reports.

Sign-off checks
---------------

The second run's console output (its verdict and notes):

.. code-block:: text

   signoff 1.6d: imm (block, asap7); logs in /var/cache/imm/rel_build/signoff/imm2
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 96 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  bench        14 of 14 items passed, 178 s
   PASS  crossings    3 of 3 items passed, 218 s
           note: declared related, and left to timing where the SDC times them together: core_clk, axi_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  macros       23 of 23 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 399 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 406 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 415 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 and 2 more are estimates: the timing views are typical only
   PASS  equiv        6 of 6 items passed, 489 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      20 of 20 items passed, 691 s
   PASS  lvs          7 of 7 items passed, 691 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 991 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_64x256, fakeregfile_128x64, fakeregfile_64x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      5 of 5 items passed, 1110 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1150 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 4 of 52635 compare points rest on 20000 random cycles (u_syndrome.layer_odd[3], u_syndrome.layer_odd[4], u_syndrome.layer_odd[5] and 1 more)
   PASS  ir           2 of 2 items passed, 1331 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 1506 s
           note: survivor 15 (all): rtl/imm_sram_256x128.sv:11: u_capture.u_llr_buf_2.chip_enable stuck at 1 at pin ce_in of u_capture.u_llr_buf_2.u_mem
           note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 102 (control): rtl/imm_decoder_control.sv:311: u_decoder.u_control.dec_rd_word[2] inverted in 'end else if (readout_active) begin', in the logic of u_decoder.u_control.dec_rd_word (Yosys's $mux, pin A, bit 2 of 6)
   PASS  drc          3 of 3 items passed, 1560 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 123 of the die's 612 windows; --seed draws others
           note: 56849 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 1560 s
   PASS  constrained  19 of 19 items passed, 1561 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 1561 s
   PASS  sdc          21 of 21 items passed, 1562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_iteration=216 bench_lanes=64 bench_pass_gap_cycles=1.3 synth_cells=51884 die_area_um2=57434 core_area_um2=55262 cell_area_um2=11082 wire_length_um=7.3595e+05 power_mw=105.76 period_ns=1 setup_slack_ns=0.07239 hold_slack_ns=0.008015 timed_endpoints=70778 exceptions=12 excepted_endpoints=8 max_delays_ns=1 cycles_per_iteration_at_64_lanes=216
   SIGNOFF PASS imm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


==============  ==========================================================
check           result (first and second run alike unless noted)
==============  ==========================================================
lock            pass (the locked limits unchanged)
design, bench   pass; 10 runs, BENCH PASS each; cycles per iteration
                216.0, lanes 64, pass gap 1.3 cycles
coverage        pass: lines 99.2% (1,039 of 1,047), branches 97.1%
                (439 of 452)
mutants         pass: 29 of 30 (96.7%), control 19 of 20 (95%), one set
                aside by the command's rule
gatesim         pass: all 10 runs on the synthesized and on the final
                netlist, from three random starts and from all ones
size            pass: 51,884 cells synthesized (51,811 buffers and ties
                aside), 16,373 registers
equiv, rtl      pass: routed netlist equal to the synthesized one; the
                synthesized one equal to the RTL for 16,369 of 16,373
                registers by proof, and for 4 layer-parity registers of the
                syndrome check by 64 random runs of 20,000 cycles
structure       pass (the lockup latch and AXI address bits 1 and 0 listed)
crossings       pass (both resets through their synchronizers; core_clk
                and axi_clk declared related)
placement       pass: all cells placed and legal, taps within 12.4 um
macros, grid    pass: 24 macros inside, on grid, no overlap; both supplies
                fed and connected
routing         pass: 0 opens of 75,349 nets, 0 shorts, 0 rule violations,
                nothing above M7; 735,949 um of wire
drc             0 markers in the judged rules (258 rules on 123 of 612
                windows; 56,849 markers in 12 rules that stock blocks break
                too, not judged). First run: fail on the stale pending row
                only
lvs             pass: GDS equal to the database, no open of 75,351 nets,
                no short, every port labelled (metal traced to the cells'
                pins; the kit has no device-level LVS deck)
antenna         not applicable: the kit has no antenna rules
parasitics      pass: every loaded net extracted at SS, TT and FF
corners, sdc,   pass; 12 exceptions over 8 endpoints, every endpoint
constrained,    constrained in both modes
exceptions
slack           pass, 36 items, below
clocks          pass: clock slew 29.8 ps at TT (limit 60), port registers
                within 12.7 ps of their clock's mean at SS (limit 50)
electrical      pass: worst slew 0.319 ns at SS (limit 0.32, a scan-enable
                pin), worst load 12.6 fF (limit 23.0)
power           pass: 105.8 mW on test=workload at TT (internal 21.5,
                switching 14.1, leakage 0.09; clock 8.5; macros 71.0, of
                which 70.0 is the specification's macro power and 1.0 the
                switching of the nets the macros drive), 100% of pins
                annotated
ir              pass: VDD 2.43% (17.0 mV), VSS 2.36% (16.5 mV), limit 3%,
                static, supplies on the 14 M9 pin straps of each rail
goals           pass: 216 cycles per iteration at 64 lanes
levels          not applicable (flat block)
==============  ==========================================================

Timing (ps)
-----------

=====  ======  ========  ========  ========  ========
mode   corner  setup     setup     hold      hold
               core_clk  axi_clk   core_clk  axi_clk
=====  ======  ========  ========  ========  ========
func   SS      +72.4     +290.1    +23.3     +30.5
func   TT      +309.8    +320.7    +15.1     +17.1
func   FF      +347.9    +337.8    +8.0      +9.7
shift  SS      +4,871.5  +4,790.1  +23.3     +30.5
shift  TT      +4,893.0  +4,820.7  +15.1     +17.1
shift  FF      +4,905.0  +4,837.8  +8.0      +9.7
=====  ======  ========  ========  ========  ========

TNS is 0 in every mode and corner. The reset inputs are timed by
``set_max_delay`` (+918 ps at SS). The worst setup path at SS runs through
the drop counter's 24-bit increment (``u_capture.u_drops.count``); the
worst hold paths end on scan inputs between neighbouring decoder registers.
The inter-clock paths carry the 20 ps pin-skew allowance in their
uncertainty: hold 30 ps and setup 80 ps (core_clk to axi_clk) or 50 ps
(axi_clk to core_clk) in func, and core_clk to axi_clk through the lockup
latch in shift.

Flow figures
------------

From the flow's logs of this build:

* Global route: no edge over its real capacity; after repair, 10 tracks
  over the derated capacity on 10 gcell edges, all with free tracks. The
  tightest window reaches 91% of what detailed routing can fill.
* Detailed route: 0 violations, 0 antenna violations (nets and pins).
* Hold ECO on the routed database (``flow/eco_hold.tcl``): from -2.8 ps at
  9 endpoints to +8.8 ps, with 2,535 hold buffers.

The project's own checks
------------------------

* Floorplan check (``make check_floorplan``): passes. 42.2% at the
  floorplan, 42.8% placed, 44.7% on the routed DEF; SLVT 283 of 57,006
  standard cells placed (0.5%) and 437 of 70,602 routed (0.6%); 24 macros,
  R0 or MY, none in the east tenth; 468 south, 114 north, 22 west and 4 east
  pins on their edges and in order; 16,369 scan flops, 4 synchronizer flops,
  one lockup latch; signals on M2 to M7.
* Clock report (``make clock_report``, from the final database with its SPEF
  at both corners):

  ======  ========  =====  ==========  ==============  =========
  corner  clock     sinks  skew (ps)   mean insertion  port_off
  ======  ========  =====  ==========  ==============  =========
  SS      core_clk  16118  21.9        297.3           7.2
  SS      SRAMs     24     68.7        303.3
  SS      axi_clk   255    5.4         302.9           3.6
  FF      core_clk  16118  18.3        180.6           5.8
  FF      SRAMs     24     43.8        185.8
  FF      axi_clk   255    4.0         182.6           2.5
  ======  ========  =====  ==========  ==============  =========

  The trees are 5.6 ps apart at SS and 2.0 ps at FF (limit 30). The largest
  clock slew at a sink is 41.0 ps.
* Scan shift test (``make scan_test``): 8 chains (7 of 2,046 flops and one of
  2,047 through the lockup latch), flush and a random pattern shifted
  through every chain, with the QN inversion of each scan flop accounted for.
* Four-state reset check (``make xcheck``, in CI): passes.
* Checks on broken inputs (``make own_check_faults``): each check passed its
  unbroken input and failed every broken one, for its own reason: a macro
  moved into the east tenth, two south pins swapped and every cell made SLVT
  (floorplan check); axi_clk given a 400 ps edge and 60 fF more at its root
  (clock report: trees 196.2 ps apart at SS); one scan input tied low in the
  middle of the netlist (scan test: chain 5 shifted wrongly from cycle
  4,157). The four-state check fails on a register block whose
  ``status_error`` is driven unknown (06b3d69).

Review findings covered
-----------------------

R1 to R8 and S1, S2, S3 and S5 by the bench runs named in the review table,
which pass here on the RTL and, in gate simulation, on the synthesized and
final netlists. R9 by ``crossings``. R10 and R11 by the floorplan check (24
macros, no overlap, pin channels of at least 10 um). R12 by the global route
(no edge over its real capacity). R13 by ``power`` (macros at 70 mW) and
``ir``. S4 by ``slack`` with the pin-skew allowance in the inter-clock
uncertainty. R14 waits for the outline change; this layout has its M9 pin
straps in the west 90% only.

RTL freeze
----------

The run passes every functional check on the RTL of 3b0f740, which
``rtl/`` has kept since, so RTL freeze is declared on it. The outline stays
as set from the first synthesis: die 336.582 x 170.640 um (57,434 um2), core
332.262 x 166.320 um (55,262 um2), 42.2% at the floorplan.

The picture ``runs/images/005_final.png`` is the flow's ``final.png`` of this
build (``make finish``), reduced with
``convert final.png -resize 900x -colors 256 PNG8:005_final.png``.
