Run 008: hand-off views of the base revision
============================================

Commit 9175a99, on the routed database of run 005. ``make handoff_variant
FLOW_VARIANT=base`` wrote every hand-off view of the base revision under
``build/handoff/base`` and checked them, and ``make handoff_views`` copied the
abstract, the pin plan and the three timing models into ``views/imm``
(dbaafea). A second build from the same database gave byte-identical views.

Verdict: ``HANDOFF PASS imm``. Every model agrees with the block within 0.6 ps
at SS, TT and FF, against a bound of 5 ps.

Views
-----

The layout tool writes the SDCs, the abstract and the models, each in a
session of its own. The models come from the functional constraints with the
``set_driving_cell`` lines dropped, each in a session with only its corner's
libraries loaded (the platform's SS, TT and FF cells, and the macros' single
typical view).

==================  ============  ===========================================
view                size (bytes)  made by
==================  ============  ===========================================
``imm.gds``         101,834,666   copy of the flow's final GDS
``imm.v``           8,948,372     copy of the final netlist
``imm_SS.spef``,    98,406,957    copies of the final SPEF. The kit has one
``_TT``, ``_FF``    each          set of extraction rules, so all three are
                                  the same file.
``imm_func.sdc``    289,512       written by the timer after reading the
``imm_shift.sdc``   290,002       committed mode SDC in an SS session, with
                                  the budgets' reference registers resolved
``imm.lef``         94,991        abstract: 610 pins, obstructions on M1 to
                                  M9 and the four Vt layers
``imm_SS.lib``      1,706,954     timing model (53 outputs, 547 setup and
``imm_TT.lib``      1,695,983     545 hold checks, clock tree delays)
``imm_FF.lib``      1,670,919
``imm_pins.txt``    54,423        ``scripts/pin_plan.py`` on the final DEF
==================  ============  ===========================================

The abstract has ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) as pins, each
with its 14 straps on M9, and every signal pin of the pin plan. The pin plan
lists 468 pins on the south edge and 114 on the north edge (M5), 22 on the
west edge and 4 on the east edge (M4), and the 28 M9 straps.

The clock-to-output and clock tree delays follow the corner, so no model
carries the slow corner's clock tree:

======  ========================  ===================  ===================
corner  latest clock-to-output    core_clk tree (max)  axi_clk tree (max)
======  ========================  ===================  ===================
SS      520.4 ps                  336.9 ps             295.2 ps
TT      382.9 ps                  255.2 ps             222.4 ps
FF      304.9 ps                  209.9 ps             180.3 ps
======  ========================  ===================  ===================

The model check
---------------

Each model is read in place of the block into a top that holds nothing else,
with the block's functional budgets on its ports (``flow/model_check.sdc``).
The top's clocks reach the model's clock pins with no delay, because the arcs
already contain the clock tree, and the top applies no derate. The block's
budgets count from the clock arrival at a reference register near the mean,
early and late as derated there, so the registers outside the block are
clocked at those arrivals:

======  ==================  ==================  ==========================
corner  core_clk (ps)       axi_clk (ps)        means (core, axi)
======  ==================  ==================  ==========================
SS      256.5 / 301.8       270.2 / 307.3       279.2, 289.3
TT      194.8 / 226.2       203.4 / 231.5       210.5, 217.6
FF      159.5 / 185.0       165.1 / 187.7       172.3, 176.3
======  ==================  ==================  ==========================

The block is timed at the same corner with its SPEF and the same constraints,
one corner a session. The table gives the worst slack (ps) of the paths from
the inputs and to the outputs of each clock:

======  ========  ======  =====  =======  =======  ==========  ========
corner  clock     ports   check  model    block    difference  credited
======  ========  ======  =====  =======  =======  ==========  ========
SS      core_clk  input   setup  264.5    264.5    0.0         264.5
SS      core_clk  input   hold   12.4     12.4     0.0         12.4
SS      axi_clk   input   setup  468.9    468.9    0.0         468.9
SS      axi_clk   input   hold   3.3      3.3      0.0         3.3
SS      core_clk  output  setup  195.7    196.1    -0.4        208.5
SS      core_clk  output  hold   67.1     67.1     0.0         79.5
SS      axi_clk   output  setup  691.6    691.5    +0.2        723.8
SS      axi_clk   output  hold   61.9     62.2     -0.4        89.9
TT      core_clk  input   setup  325.7    325.7    0.0         325.7
TT      core_clk  input   hold   6.6      6.6      0.0         6.6
TT      axi_clk   input   setup  603.5    603.5    0.0         603.5
TT      axi_clk   input   hold   2.0      2.0      0.0         2.0
TT      core_clk  output  setup  274.3    274.9    -0.6        284.5
TT      core_clk  output  hold   42.3     42.3     0.0         58.1
TT      axi_clk   output  setup  768.0    767.8    +0.2        792.1
TT      axi_clk   output  hold   38.2     38.5     -0.3        59.3
FF      core_clk  input   setup  359.1    359.1    0.0         359.1
FF      core_clk  input   hold   0.9      0.9      0.0         0.9
FF      axi_clk   input   setup  674.4    674.4    0.0         674.4
FF      axi_clk   input   hold   -2.1     -2.1     0.0         -2.1
FF      core_clk  output  setup  318.8    319.1    -0.4        327.2
FF      core_clk  output  hold   26.6     26.6     0.0         32.8
FF      axi_clk   output  setup  812.2    812.1    +0.1        826.3
FF      axi_clk   output  hold   24.5     24.7     -0.1        38.9
======  ========  ======  =====  =======  =======  ==========  ========

``build/handoff/base/model_check.txt`` also names the worst port of each
line (for example ``s_axi_wdata[14]`` for the AXI input hold).

Causes and fixes
----------------

The first check, against the block's slack as signed off, failed on the
outputs at every corner, with differences from -8.1 to +12.4 ps. Two causes of
opposite sign were at work. Read back at the top, the models gave
``status_capture`` 505.2 ps from the clock pin at SS, where the block has
530.4 ps. The writer derates the input checks but writes the clock-to-output
arcs at nominal delay: 530.4 ps is 1.05 times 505.2, and the early arcs
lacked their 0.95 alike. Such a model passes setup and hold at the top with up to
25 ps that the block does not have. ``scripts/derate_model.py`` now scales the
late clock-to-output tables by the late derate of the constraints and the
early ones by the early derate, and fails where cells and wires are derated
apart, since one factor could not follow that.

The table gives the largest difference on the outputs, model less block
without the credit below:

========================  ==============================  =============
outputs                   writer's model (ps)             after scaling
========================  ==============================  =============
SS setup / hold           +24.9 / +19.9                   -0.4 / -0.4
TT setup / hold           +18.1 / +14.7                   -0.6 / -0.3
FF setup / hold           +14.4 / +11.7                   -0.4 / -0.1
========================  ==============================  =============

The block's own timing also credits the clock tree that an output register
shares with the reference register (32.4 ps of reconvergence pessimism on
``s_axi_rdata[4]`` at SS, 12.4 ps on ``status_capture``). A register outside
the block shares none of the block's tree, so the model cannot carry that
credit, and the block is timed without it for the comparison. The column
credited gives the block's slack with it. At the top the outputs therefore
show up to 32 ps less slack than the block alone. Every output still keeps
at least 195 ps of setup at SS and 24 ps of hold at FF. The inputs get no
such credit in either timing.

Checks seen to fail
-------------------

Each bad input below made ``make handoff`` or ``scripts/check_handoff.py``
exit non-zero:

* Every corner checked with the SS model (``HANDOFF_MODEL_CORNER=SS``), as a
  stand-in for views that all carry the slow corner's clock tree: 16 faults
  at TT and FF, up to -225.5 ps on the outputs at FF.
* The writer's models without the derate scaling: 12 faults, up to +24.9 ps.
* The FF model replaced by the SS one: clock-to-output reversed between TT
  and FF.
* The TT model removed: missing view. ``VDD`` removed from the abstract: no
  supply pin.
* A revision with no routed database (``HANDOFF_VARIANTS=base_missing``):
  ``6_final.odb is missing``.

What was not checked
--------------------

* The models hold the functional mode only. Shift mode has its SDC but no
  model.
* The reset inputs are timed by ``set_max_delay`` in both the block and the
  model (setup checks in the model), and are left out of the comparison.
* The models and the check have no port drivers. Without one, the AXI inputs
  miss hold at FF by 2.1 ps (``s_axi_wdata[14]``). The signed-off timing,
  with the BUFx2 driver that the interface specification assumes on every
  port, passes. A top that drives these inputs faster must check their hold
  with the model.
* The hand-off SDC is the one chosen at SS. At TT and FF the budgets'
  reference register differs, as the committed SDC picks it per corner.
* The GDS and the netlist are the flow's files as signed off in run 005, and
  were not checked again. The abstract was read back by the open layout
  database (610 pins, 13 obstruction layers) and the models by the open
  timer, but neither was placed or timed in a real top.
* Macro timing in the models rests on the typical-only SRAM views, so those
  arcs are estimates.

Wall time
---------

The whole base revision took 52 to 82 s on 8 threads: about 5 s for each
mode SDC, 12 to 29 s for each corner's model session, 1 to 2 s for each model
check, and 1 s for the pin plan. The shrink revision's results from its
outline change were also present and took the same path (108 s for both),
with the same verdict and only the four east pins moved in its pin plan.
Its views are not committed until that revision signs off.
