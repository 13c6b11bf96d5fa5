Run 014: revision imm_shrink_eco1, the miscorrection interrupt as an ECO
========================================================================

Firmware asked for an interrupt on a miscorrection. The revision
``imm_shrink_eco1`` adds bit 3 MISCORRECTION to ``IRQ_STATUS``, bit 3 to
``IRQ_ENABLE``, and reads ``ID`` as 0x494D4D02, as a functional ECO on the
routed database of ``imm_shrink`` from release 1.2. This run builds the
revision, checks it, and signs it off in a whole run. Its release run and
the clean-checkout ``make signoff`` of all three levels are not part of this
record.

Sources and bench
-----------------

The RTL change is ``eco/miscorrection_irq/rtl.patch``: the histogram unit's
``miscorrection_event`` flop, the pulse that ``MISCORRECTIONS`` counts, becomes
an output and feeds the register unit, where ``irq_status``, ``irq_events``,
``irq_clear`` and ``irq_enable`` widen to four bits and ``ID_VALUE`` changes.
``make eco1_sources`` applies it, and the bench patch, to copies in
``build/eco1``. The patched copy synthesizes to 51,947 cells (51,908 for the
released RTL, both as the script's unit table counts them), with the two new registers as
the only new register names, and ``make equiv_eco1`` proves it equal to the
patched RTL.

The bench patch adds two tests, written from the specification's table:
``test=miscorrection_irq`` (ID, ``IRQ_ENABLE`` read-back, a miscorrecting pass
sets bit 3 and raises ``irq``, writes of 0 or of other bits leave it, a write
of 1 clears it, an event in the clear's cycle wins, the same with
``MISCORRECTIONS`` at 0xFFFFFFFF and with a preset in the event's cycle, and
``status_error`` never follows bit 3) and ``test=miscorrection_resets`` (a core
reset alone in mid-traffic and an AXI reset alone, each with an access in the
first cycle after it). The meetings are placed on exact cycles from delays
measured at the ports, and each test checks that they happened where placed.
On the released RTL the patched bench fails both: ``miscorrection_irq`` with
33 of 448 checks failed (the first, ``ID (0x0000) is 0x494d4d01, expected
0x494d4d02``) and ``miscorrection_resets`` with 11 of 219 (``irq low with
MISCORRECTION set and enabled``), in Verilator and in the simulator alike.
On the patched RTL all twelve bench runs pass.

The ECO
-------

``make eco1`` runs the stages of ``eco/interrupt_*.tcl`` on a copy of
``imm_shrink``'s final database, each saving its own database.

The patch list (``scripts/eco_cones.py``) holds the six registers whose
function changes (``u_regs.irq_status[3]`` and ``u_regs.irq_enable[3]``, new;
``u_regs.irq``; ``u_regs.s_axi_rdata[0]``, ``[1]`` and ``[3]``) and their cones
in the patched netlist, cut at nets that the routed netlist already has. The
script found 72 candidate nets by simulating both netlists on the same 98,304
random patterns, and the SMT solver proved 70 of them equal. The two others,
the reset term and the inverted write enable of ``IRQ_ENABLE``, had matched
the same routed net in simulation, because they differ only when a rare
address decode is true, and their cells are copied. Three more candidates
deeper in those cones were then proven. The cones hold 48 cells.

From the stages' logs::

  [INFO FLW-0866] Added register u_regs.irq_status\[3\]$_DFF_P_ on clknet_leaf_119_core_clk.
  [INFO FLW-0866] Added register u_regs.irq_enable\[3\]$_DFFE_PP_ on clknet_leaf_8_axi_clk.
  [INFO FLW-0868] 50 cells added, 49 removed, 192 nets to route.
  [INFO FLW-0874] Stitched u_regs.irq_status\[3\]$_DFF_P_ (core_clk) into chain 7 ahead of u_decoder.post_read_register\[134\]$_DFF_P_, 4.5 um away.
  [INFO FLW-0874] Stitched u_regs.irq_enable\[3\]$_DFFE_PP_ (axi_clk) into chain 7 ahead of u_regs.setting_scale\[15\]$_DFFE_PP_, 0.6 um away.
  [INFO FLW-0876] Chain 7: 2049 flops, clocks core_clk axi_clk.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0881] 8_4_before: hold slack -10.6 ps at the fast corner.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  [INFO FLW-0881] 8_4_after: setup slack 47.5 ps at the slow corner.
  [INFO FLW-0881] 8_4_after: hold slack 8.8 ps at the fast corner.
  [INFO FLW-0884] 0 cells added or resized.   (8_5, shift mode)

The new flops take the clock nets of ``irq_status[2]`` and ``irq_enable[2]``,
and their scan enable nets. The 49 removed cells are the old read
multiplexer cells of the three data bits, the old ``irq`` gate and its two
inverters, and the two hold buffers that sat on the old data nets. The hold
miss before the repair was on the scan input of ``irq_status[3]``, whose new
stitch came from a neighbouring flop, and on the new data nets, and five
buffers mended it. Every added and removed cell, with its master, place and
distance from the place beside its drivers and loads, and every net whose
wires were removed, is in ``runs/014_change_cells.txt`` (written by the
stages). All but four cells were legalized within 2 um of that place; the
largest move was 16.5 um, for an OR5 in a crowded row.

.. image:: images/014_change.png

The close-up (``make eco1_picture``) shows the change's cells highlighted in
the register unit's area, between x = 97 and 206 um.

Own checks
----------

On the ECO layout (``make eco1_checks eco1_scan_enable_slew
eco1_clock_report eco1_scan_test eco1_own_check_faults``), all passed:

* ``scripts/compare_def.py`` against ``imm_shrink``: 610 pins on all four edges
  unchanged; 55 cells added and 49 removed, all on the change's lists, and no
  start cell moved or changed master (``cells: 55 added, 49 removed, 0
  changed in master or place``). The fill was placed again under new names.
* floorplan check with the shrunk revision's targets: utilization 47.1%,
  SLVT 0.6%, 16,375 flops of which 16,371 scan flops
* scan shift test: 8 chains, 16,371 scan flops, flush and pattern shifted
  through every chain, with the chain list written from the ECO database
  (chain 7: 2,049 flops, inverting; the others 2,046)
* clock report: core_clk register skew 26.2 ps at SS (21.9 before; the new
  flop is the latest sink of its leaf, 315.2 ps), axi_clk 5.9 ps; the trees
  6.3 ps apart at SS and 2.4 ps at FF, within 30 ps
* scan enable slew: at most 212.7 ps at SS on the flow's extraction
* each of these fails on a broken input: two east pins swapped, a start cell
  moved by a site, a clock buffer resized, a macro past the line, a late
  axi_clk tree, 60 fF on the ``scan_en`` pin's net, a scan input tied low

``make handoff`` wrote the revision's views (``HANDOFF PASS
imm_shrink_eco1``, models within 0.5 ps of the block's port slacks at every
corner), and its pin plan equals ``imm_shrink``'s. The LEF, Liberty and pin
plan are committed in ``views/imm_shrink_eco1``.

Sign-off
--------

The whole sign-off run with ``--record`` on the ECO layout, at 3 jobs beside
other runs, took 104 minutes::

  PASS  frozen       6 of 6 items passed, 484 s
  PASS  equiv        6 of 6 items passed, 583 s
  PASS  bench        16 of 16 items passed, 3260 s
  PASS  mutants      2 of 2 items passed, 6216 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS imm_shrink_eco1: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` proves the ECO netlist equal to the patched copy's synthesis, and
``rtl`` holds it to the patched RTL. ``frozen`` keeps pins, pin order,
outline, placement and clock tree against ``imm_shrink``, with the two new
sinks and the 49 removed cells excepted by name (0 other changes), and the
goals hold the change's size: 55 cells added, 49 removed, 256 nets rerouted
(the router also rewired some neighbours of the touched nets). The mutants
drawn on the patched RTL scored 30 of 30 and 19 of 20, and the survivor is the
known read-out word index bit (run 003), not in the changed code. Coverage is
99.2% of lines and 97.3% of branches.

=====================================  ======================  ======================
figure                                 imm_shrink (run 013)    imm_shrink_eco1
=====================================  ======================  ======================
setup at SS, core_clk / axi_clk        +72.4 / +290.1 ps       +54.5 / +290.7 ps
func hold, SS / TT / FF                +23.3 / +15.1 / +8.0    +23.3 / +15.1 / +8.1
shift hold, SS / TT / FF               +23.3 / +15.1 / +8.0    +23.3 / +15.1 / +8.1
worst slew at SS                       0.2335 ns               0.267 ns (eco1_cell058648/A1)
port registers from their clock mean   14.5 ps                 18.5 ps (irq_status[3], shift)
registers                              16,373                  16,375
routed standard cells                  70,610                  70,616
cell area (um2)                        11,082.7                11,084.1
wire length (um)                       735,896                 736,775
utilization                            47.1%                   47.1%
IR drop VDD / VSS                      2.43% / 2.35%           2.43% / 2.35%
power at TT                            105.8 mW                105.8 mW
router violations                      0                       0
=====================================  ======================  ======================

The worst setup path of the revision now starts at
``u_histogram.miscorrection_event``, whose output drives the new interrupt
logic as well as the ``MISCORRECTIONS`` counter, and ends on that counter's
bit 24: its clock-to-output grew with the extra load, and the path keeps
+54.5 ps at SS (``runs/014_worst_paths.txt``). The ECO's repair held every start
cell, the flop included, and did not act on a path that met timing.

Clean-checkout make signoff of all three levels
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of e01d99e
(``build/`` a fresh link) rebuilt the three levels and their views and ran
the three sign-off runs side by side, four jobs each. The two released
levels passed again::

  SIGNOFF PASS imm_shrink: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS imm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run of ``imm_shrink_eco1`` printed ``lock``, ``rebuilt``, ``design``,
``placement``, ``size``, ``structure`` and ``frozen`` as passed, and then the
kernel killed it for lack of memory at 04:33 (its process held 11.6 GB), while
a CI run of ``.ci/run`` shared the machine with the three sign-off runs. The
make target carried on with the other two levels, so this ``make signoff``
failed on that level, and it gave no verdict for it. Three sign-off runs at
four jobs each need the 47 GB machine to themselves.

After this run
--------------

The revision's ``--release`` run and a clean-checkout ``make signoff`` of
all three levels that ended are run 015 (``runs/015_release_2_0.rst``): all
three levels gave SIGNOFF PASS there, and their release runs passed, at
c8afb31, which is release 2.0. The layout signed off in the whole run above
was built in a working tree from the sources of 234f562; run 015 rebuilt it
from a clean checkout with the same final DEF.
