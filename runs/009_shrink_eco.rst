Run 009: the outline change as an ECO on the routed base (imm_shrink)
=====================================================================

The shrunk revision is made by ``make shrink`` from the base's final database
(``eco/``, commits aa5f184 and 6e033f3), and signed off as ``imm_shrink``
(``signoff/imm_shrink.toml``, 1fe44a0). The ECO's five steps each save a
database: ``7_1_outline`` (die, core, rows, tracks, taps, pins, grid, cells
in the strip), ``7_2_clock``, ``7_3_route``, ``7_4_repair`` and
``6_1_fill``, after which the stock final report and GDS merge run on the
``shrink`` variant. From the base's final database to the shrunk GDS takes
about 80 s on 8 threads.

Outline
-------

5% of the base die's width is 16.829 um. The cut is the least whole number of
sites (0.054 um) that is not less, 312 sites or 16.848 um (5.006%).

==========================  ===================  ===================
figure                      base (run 005)       ``imm_shrink``
==========================  ===================  ===================
die (um)                    336.582 x 170.640    319.734 x 170.640
die area (um2)              57,434               54,559.4
core (um)                   332.262 x 166.320    315.414 x 166.320
core area (um2)             55,262               52,460
utilization (routed)        44.7%                47.1%
rows (sites in a full row)  6,153                5,841
==========================  ===================  ===================

What the ECO changed
--------------------

The base keeps the east tenth of its core free of macros and almost free of
logic, so that the cut costs little:

* 29,725 fill cells were taken out of the eastern fifth (east of x = 269.265
  um) and 20,776 put back after the repair. 768 taps lay in the strip, 616 of
  them at row ends, and 616 new taps end the cut rows at the new core edge.
* One cell lay in the strip (``rebuffer5592``, the buffer in front of an
  east pin). It moved 16.8 um west. No other cell moved, and no clock sink or
  clock buffer moved, so the clock tree was left as it is.
* The four east pins moved 16.848 um west, on M4, with their y, size and
  0.768 um spacing.
* The grid lost 7,788 shapes and vias east of the new core edge. 1,312 rails
  and M6 and M8 straps were cut back to the edge, and the 617 rows of M1 to
  M2 vias that ran along the rails across the edge were replaced by shorter
  rows from the same west end. The M9 pin straps are unchanged.
* The wires of 5 nets (the east pins' and the moved buffer's) were taken off
  and routed again, with 0 router violations. The sign-off command's
  ``frozen`` check counts 1 cell moved and 7 nets rerouted, no cell added,
  removed or resized.
* Timing repair found nothing to repair on the extracted layout: setup +60.6
  ps at the slow corner and hold +8.8 ps at the fast one, before and after
  (the flow's own extraction and timer), no slew or capacitance violation.

First attempt: the grid fell apart
----------------------------------

The first ECO run cut the rails back and deleted every grid via that crossed
the new core edge. The final report's power-grid check then stopped::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 308 part(s) with
  73162 cell and 0 block pins. The largest: (2.160, 2.160) - (317.574, 2.700) um
  [ERROR PSM-0069] Check connectivity failed on VDD.

The rails' M1 to M2 connection is one row of cuts along the whole rail, one
via per rail (``via1_2_332262_18_1_9229_36_36`` spans the full core), so
deleting the vias that crossed the edge took every rail's M1 off its M2. The
step now replaces each such row with a generated via of fewer columns that
ends inside the new core edge. Both nets then passed the grid check (``All
shapes on net VDD are connected``).

A second fault was found by reading the database after the run: the repair
step marked the west half dont-touch and then cleared every mark, the base's
549 marks included. It now marks and clears only the cells that had none
(6e033f3). The layout did not change.

Checks of the project
---------------------

``make shrink_checks`` (``scripts/check_shrink.py`` and the floorplan check
with the shrunk revision's targets) on the final DEF::

  die 336.582 -> 319.734 um wide, 16.848 um removed; cells west of 269.265 um are held
  604 pins on the north, south and west edges: 0 changed
  east pins irq, status_busy, status_capture, status_error: moved 16.848 um west, spacing 0.768, 0.768, 0.768 um
  193794 instances west of the line: 0 moved, resized or removed; east of it 1 changed, 30493 removed (taps and fill), 21392 added
  1302 clock tree cells whose sinks all stayed; 0 clock nets with a moved sink
  shrink check passed
  utilization 47.1% of a 315.41 x 166.32 um core
  SLVT 437 of 70602 standard cells (0.6%)
  floorplan check passed

The floorplan check holds the shrunk layout to the base's lines (tap pins
west of 302.924 um, macros west of 301.196 um), reads the core from the
rows, and takes 47% as the utilization target (review case T3). Each of the
new checks fails on a broken copy of the shrunk DEF (``make
shrink_own_check_faults``): two east pins swapped, a west cell moved by one
site, a clock buffer resized, a macro moved past the macro line, and the
rows run out to the base's core edge (utilization 44.7%).

The clock report of the shrunk database is the base's to the tenth of a ps
(core_clk skew 21.9 ps, mean insertion 297.3 ps at SS; trees 5.6 ps apart).

Sign-off
--------

A first whole run on the shrunk layout, from the working tree, passed 28
checks. ``exceptions`` failed because the shift SDC was replaced by the
``scan_en`` change of run 007 while the run was reading it (the line numbers
of the old file were judged against the new text), and ``record`` had no row
for ``imm_shrink`` yet. Neither failure is of the layout, and the run was not
repeated in that form.

The run that counts rebuilt both revisions from a clean checkout of 0b6ffb5
(``make signoff``, run 010) and ran the command whole with ``--record``
(``signoff run signoff/imm_shrink.toml --record``, 67 minutes beside the
base's run)::

  PASS  frozen       4 of 4 items passed, 624 s
          note: pins: frozen.except allows 4 changes
  PASS  crossings    5 of 5 items passed, 823 s
  FAIL  slack        33 of 36 items passed, 1252 s
          fail hold/shift/SS: -0.034419 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 4 of 51965 endpoints miss, by 0.1355 ns in all
          fail hold/shift/TT: -0.034159 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 8 of 51965 endpoints miss, by 0.1518 ns in all
          fail hold/shift/FF: -0.033353 ns (at least 0), scan_en to u_decoder.sign_read_register[0][10]$_DFF_P_/SE; 63 of 51965 endpoints miss, by 0.3106 ns in all
  PASS  drc          3 of 3 items passed, 3899 s
          note: the deck ran on 116 of the die's 576 windows; --seed draws others
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL imm_shrink (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

The only misses are the ``scan_en`` hold paths in shift mode that run 007
found in the base, with the same figures, because the ECO
touched nothing west of the eastern fifth, and the ends lie at x = 2 to 30 um,
where the outline change may not add or resize cells. The repair that the
ECO may make (sizing and buffering in the eastern fifth) cannot reach them,
and the fix, hold delay on the first ``scan_en`` branches near the west pin,
is a change to the frozen base. The item stands in ``signoff/pending`` as
``imm_shrink:slack:hold/shift/*`` with these figures, and the revision is
not signed off (the release run of run 010 fails on that item alone).

The ``frozen`` check compares the shrunk DEF with the base's: logic, pins and
pin order show 0 changes (the four east pins excepted with their reason), 1
cell moved and 7 nets rerouted. The goals hold the new die area (54,559.4 um2,
at most 54,559.42).

==========================  ===================  ===================
figure                      base (run 010)       ``imm_shrink``
==========================  ===================  ===================
setup WNS, func, SS         +72.4 ps             +72.4 ps
hold, func, FF              +8.0 ps              +8.0 ps
hold, shift, SS / FF        -34.4 / -33.4 ps     -34.4 / -33.4 ps
worst slew (limit 0.32 ns)  0.3188 ns (SE pin)   0.3188 ns (same pin)
IR drop VDD / VSS           2.43% / 2.36%        2.43% / 2.35%
power at TT (macros)        105.8 mW (71.0)      105.8 mW (71.0)
wire length (um)            735,949              735,881
router violations           0                    0
DRC, judged rules           0 markers            0 markers
placed standard cells       70,602               70,602
==========================  ===================  ===================

The worst slew is the base's scan-enable pin, unchanged, so the ECO had
nothing to repair there (review case T4).

Not checked
-----------

The ECO's clock step was not exercised on a moved sink, since none moved.
Only the draws of DRC windows and mutants of the runs named here and in run
010 were judged. The ECO's timing repair reads the functional constraints
only, as the base's flow does.
