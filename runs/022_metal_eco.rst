Run 022: revision imm_metal_eco1, IRQ_SET in metal on the spare cells
=====================================================================

The interrupt test register ``IRQ_SET`` and ID 0x494D4D03, made on
``imm_spare``'s final database (run 021) in metal and via layers only.
Sources: commit 5d84c55, which takes the inverted ``scan_mode`` inside the
block (see below); the rebuilt layout was made in the working tree from the
same files. The first build came from commit b31116e.

What was run
------------

::

  make metal_sources synth_metal_eco1 equiv_metal_eco1
  make metal_eco1 metal_eco1_gds metal_eco1_timing metal_eco1_picture
  make handoff_variant FLOW_VARIANT=metal_eco1
  make bench_irq_set_unpatched
  signoff run signoff/imm_metal_eco1.toml --record -j 6 --out build/signoff/imm_metal_eco1_record
  make metal_eco1_registers METAL_SPARE_SPEF=.../imm_spare_record/parasitics METAL_SIGNOFF_SPEF=.../imm_metal_eco1_record/parasitics
  signoff run signoff/imm_metal_eco1.toml --only drc --seed N -j 2 --out build/signoff/imm_metal_eco1_drc_seedN   (N = 2, 3)
  make signoff_metal_eco1_own

The change
----------

The synthesis of the twice-patched RTL is the reference, proved equal to
that RTL (``make equiv_metal_eco1``). ``scripts/changed_registers.py``
simulated ``imm_spare``'s netlist and the reference on 98,304 shared random
values of every register, memory output and port (a third sparse and a third
dense, so that the ID's 14-bit decode is met) and found eleven registers
whose next state differs, exactly the eleven that ``eco/irq_set/bindings.txt``
hands to the patch. The patch's terms mapped onto the spare logic types gave
67 cells (25 NAND2x1, 24 NOR2x1, 18 INVx2).

``scripts/spare_assign.py`` put them on spares of 17 groups in the north-west,
around the register slave and the AXI pins. The longest connection of a
spare is 73.1 um and the median 29.2 um. ``eco/metal_logic.tcl`` rewired 67
spares and the data pins of the 11 registers (78 cells) and took the wires off
the 127 nets whose connections changed: 67 new nets, the groups' tie nets
that lost pins, the registers' old data nets and the start nets that gained
spare inputs. The held route turned 75,401 other nets into special wiring
and routed the 127 in 9 s with 0 violations. After the change, the same
simulation finds no register of the final netlist that differs from the
reference (``11_5_changed_after.txt``).

``runs/images/022_change.png`` is the close-up of the rewired cells.

=========================================  ==========  ===============
figure (sign-off command, ``frozen``)      limit       this change
=========================================  ==========  ===============
cells added, removed, resized, moved       0 each      0 each
base layers (cells, places, fill)          unchanged   unchanged
nets rerouted                              127         127
router violations                          0           0
=========================================  ==========  ===============

The first build, and why it was redone
--------------------------------------

The first build took ``scan_mode`` for the patch's reset terms from the
``scan_mode`` pin. Its whole sign-off run passed (SIGNOFF PASS, 30 passed),
but the clock checks showed every core_clk register 5.5 ps later at SS
(mean arrival 304.6 ps against 299.1 in ``imm_spare``) and axi_clk's 1.0 ps
later. The ``core_clk`` pin's net had gained 1.3 fF: the new wire from the
``scan_mode`` pin, 1.5 um below it on the west edge, ran up M5 beside the
``core_clk`` root to the register slave. No check failed, but a metal change
should not move the whole tree's insertion, which the chip's timing of the
block's ports rests on. The patch now takes the netlist's own inverted
``scan_mode`` (the one inverter behind the pin's buffer, found by query,
next to the register slave), which leaves the west edge alone. The rebuilt
layout has the core_clk mean arrival of ``imm_spare`` again (297.3 ps on the
flow's extraction) and is the one recorded below; the first build's runs
are not used.

Timing of the changed registers
-------------------------------

On the sign-off command's parasitics (those of the whole run below),
functional mode, setup at SS at 0.909 and 1.818 ns, hold at FF
(``make metal_eco1_registers``; ``11_6_registers_before.txt`` is
``imm_spare`` on its own sign-off parasitics):

==================================  ==============  ==============  ===========  ===========
register                            setup before    setup after     hold before  hold after
==================================  ==============  ==============  ===========  ===========
``irq_status[0]``                   +440.5 ps       +237.0 ps       +23.2 ps     +44.7 ps
``irq_status[1]``                   +440.3          +258.5          +23.4        +38.4
``irq_status[2]``                   +396.4          +243.7          +34.3        +48.4
``irq_status[3]``                   +434.2          +238.4          +29.3        +38.7
``core_target[0]``                  +1438.7         +1280.0         +54.3        +68.9
``core_target[1]``                  +1350.0         +1240.8         +85.5        +81.2
``core_target[2]``                  +1383.1         +1254.6         +84.3        +81.0
``core_strobe``                     +526.5          +418.5          +38.9        +32.6
``s_axi_bresp[1]``                  +329.3          +289.5          +30.7        +12.4
``s_axi_rresp[1]``                  +329.3          +244.8          +30.8        +27.0
``s_axi_rdata[0]``                  +227.4          +149.7          +18.7        +42.8
==================================  ==============  ==============  ===========  ===========

The worst changed path is ``s_axi_awvalid`` to ``s_axi_rdata[0]`` at
+149.7 ps, through the ID's new decode. The new worst path into
``IRQ_STATUS`` starts at ``core_target[0]`` (the set term's target decode)
with +237.0 ps, inside the budgets of 879 ps for the events' path and 859 ps
for the AXI side's. The lowest hold of a changed register is +12.4 ps at FF
(``s_axi_bresp[1]``). No miss had to be mended.

The whole run
-------------

``signoff run signoff/imm_metal_eco1.toml --record -j 6`` on the rebuilt
layout took 69 minutes beside the 1.0 GHz timing run and the DRC draws, and
gave::

  SIGNOFF PASS imm_metal_eco1: 30 passed; not applicable: antenna, levels, faults, record

It wrote the revision's 17 figures to ``runs/signoff.csv``. ``frozen`` found
0 changes in pins, pin order, outline, base layers and clock tree, and the
goals held 0 cells added, removed, resized and moved and 127 nets rerouted.
Equivalence proved all 16,375 registers' next states, clocks and resets and
the 45 outputs equal to the twice-patched synthesis, and ``rtl`` proved
16,371 registers against the twice-patched RTL, the other four (the
syndrome's layer parity bits) showing no difference in 64 random runs of
20,000 cycles. Beside ``imm_spare``'s run (run 021):

==========================================  ==============  ==================
figure                                      ``imm_spare``   ``imm_metal_eco1``
==========================================  ==============  ==================
setup at SS, core_clk (0.909 ns)            +14.5 ps        +13.4 ps
setup at SS, axi_clk (1.818 ns)             +215.7 ps       +155.0 ps
hold at FF                                  +7.3 ps         +7.3 ps
core_clk mean arrival at the port registers 299.1 ps        299.1 ps
power on the workload at TT                 116.3 mW        116.3 mW
static drop, VDD and VSS                    2.68%, 2.59%    2.68%, 2.59%
worst slew (limit 0.32 ns)                  0.267 ns        0.267 ns
coverage, lines and branches                99.24%, 97.35%  99.24%, 97.37%
mutants, all and control                    30/30, 19/20    30/30, 19/20
DRC (116 of 576 windows)                    0 judged        0 judged
==========================================  ==============  ==================

The axi_clk figure is the new ID path (``s_axi_awvalid`` to
``s_axi_rdata[0]``; ``runs/022_worst_paths.txt``) in the sign-off's own
timer; the table of the changed registers above read +149.7 ps for it in
the flow's timer on the same parasitics. The core_clk worst path is the
same counter path as in ``imm_spare`` and lost 1.1 ps, which the new wires
near its nets add in extraction; none of its cells or nets changed.

The own checks (``make signoff_metal_eco1_own``) passed on the rebuilt
layout: the comparison with ``imm_spare`` (``--metal-only``: no cell added,
removed, moved or resized, fill included, and all 78 cells whose connections
changed on the list), the pin plan and chain list as ``imm_1g1``'s, the
floorplan check with the spares apart, the scan shift test (115 spare flops
tied low, since no spare flop was used), the clock report (core_clk mean
297.3 ps at SS, trees 6.7 ps apart), the scan enable slew (212.7 ps) and
every broken-input case, the ten metal cases included.

Further DRC draws
-----------------

``signoff run signoff/imm_metal_eco1.toml --only drc --seed N -j 2`` on the
same build, as run 017 did on ``imm_1g1``. The layout's base layers are
``imm_spare``'s, so these draws cover its cells too:

=======  ==========================  ======================================
seed     windows judged              result
=======  ==========================  ======================================
default  116 of 576 (the run above)  0 markers in the judged rules
2        116 of 576                  0 markers in the judged rules; 53,432
                                     in the 13 stock rules
3        116 of 576                  0 markers in the judged rules; 51,492
                                     in the 13 stock rules
=======  ==========================  ======================================

Each draw took 57 minutes at two jobs, with the other draw beside it.

The bench
---------

The bench patch, written from the interface specification's new section
and rows without the RTL patch, adds the tests ``irq_set`` and
``irq_set_resets``; to stay within the command's twelve bench runs they run
as ``+test=miscorrection_irq,irq_set`` and
``+test=miscorrection_resets,irq_set_resets``. It moves the unmapped-address
probe to 0x0028 and expects ID 0x494D4D03. On the interrupt ECO's RTL
(``make bench_irq_set_unpatched``) each new test fails with the bench's own
check messages, for example ``write 0x0024: response 10, expected 00``, and
the ``axi`` test fails on the ID. On the patched RTL the twelve runs pass in
25.5 s; coverage 99.24% of lines and 97.37% of branches; mutants 30 of 30 and
19 of 20 in control logic, and 29 of 30 and 20 of 20 in a draw with seed 2.
No mutant in ``imm_regs`` survives; the survivors are in
``imm_decoder_control`` (one of them the known ``dec_rd_word`` survivor).
Gate-level simulation of the new tests and a test of both resets together
during IRQ_SET traffic were not run.
