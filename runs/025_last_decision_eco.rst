Run 025: revision imm_metal_eco2, the last decision beat's capture in metal
=========================================================================

A due LLR start in the cycle of the waiting sample's 72nd decision beat was
captured: its first LLR write reached the single-port capture buffer one
cycle after that beat, in the same cycle as the sample's last decision
write, and the LLR write won. Decision word 35 kept the buffer's old
contents, so a clean pass was compared against a stale word and counted as
a miscorrection. Every revision up to ``imm_metal_eco1`` has this fault.
Revision ``imm_metal_eco2`` mends it in metal and via layers only, on
``imm_metal_eco1``'s routed database and the spares it left free. Sources:
commit daed91c (change) and 9c76897 (documents); the layout was built in
the working tree from the same files, and a clean clone of 9c76897 rebuilt
the same final DEF (below).

What was run
------------

::

  make metal2_sources synth_metal_eco2 equiv_metal_eco2 xcheck_all
  make metal_eco2 metal_eco2_gds metal_eco2_timing metal_eco2_picture
  make bench_last_decision_unpatched bench_irq_set_unpatched
  make handoff_variant handoff_views FLOW_VARIANT=metal_eco2
  signoff run signoff/imm_metal_eco2.toml --record -j 6 --out build/signoff/imm_metal_eco2_record
  signoff run signoff/imm_metal_eco2_at_1g0.toml --only timing -j 3
  signoff run signoff/imm_metal_eco1.toml --only timing -j 2   (parasitics for the table below)
  make metal_eco2_registers METAL2_SIGNOFF_SPEF=.../imm_metal_eco2_record/parasitics
  make signoff_metal_eco2_own
  signoff run signoff/imm_metal_eco2.toml --only drc --seed N -j 2   (N = 2, 3)

The machine was new for this session, so every level was first rebuilt from
the committed files: the six final DEFs came out byte-identical to release
4.0's (c9592d4e, 234177cf, bfc36295, e6a16ee1, 8ced1e83, 04a30ad0). The
final DEF of ``imm_metal_eco2`` is aefdb77f. A clean clone of 9c76897, with
an empty build folder, rebuilt all seven layouts in 20 minutes to the same
seven DEFs, ``git status`` showing no change, so the committed views and
the script change to ``scripts/changed_registers.py`` leave the earlier
layouts as they were.

The RTL and bench change
------------------------

``eco/last_decision/rtl.patch`` applies after the two earlier patches. A
start that finds a free slot (``capture_start``) is captured only outside
the cycle that completes the waiting sample (``capture_new =
capture_start & ~sample_complete``), so that start is dropped and counted.
The slot and tag registers still load on ``capture_start``: they are read
only while a sample is pending, and loading them on the dropped start
leaves five registers with a new next state instead of twenty. An assertion
holds that ``llr_write_s2`` and ``dec_write_s2`` are never high together.

The bench patch adds the test ``last_decision``, written from the interface
specification without the RTL patch: A's decisions start two idle cycles
after its LLR codeword, and B's sof comes k cycles after A's 72nd decision
beat, k = -3 to +4, each from a fresh reset, checking ``DROPS``,
``SAMPLES``, ``MISCORRECTIONS``, A's bins of setting 0 and ``IRQ_STATUS``.
It runs with ``slots`` as ``+test=slots,last_decision``, within the
command's twelve bench runs.

=========  =====  =======  ==============  ================================
k          DROPS  SAMPLES  MISCORRECTIONS  ``ITER_HIST`` setting 0, bin 1
=========  =====  =======  ==============  ================================
-3 to 0    1      1        0               1
+1 to +4   0      2        0               2
=========  =====  =======  ==============  ================================

On ``imm_metal_eco1``'s RTL (``make bench_last_decision_unpatched``) the
test fails at k = 0 only, with the bench's own messages, for example::

  CHECK FAILED at 8584.0 ns (core cycle 8584): status_capture is 1, expected 0
  MISCORRECTIONS is 0x1, expected 0x0
  DROPS is 0x0, expected 0x1
  IRQ_STATUS is 0xa, expected 0x6

On the mended RTL it passes, alone and with ``slots``, in the simulator and
in Verilator, and the other eleven bench runs pass. ``make
bench_irq_set_unpatched``, now built on the same rule
(``eco/unpatched_bench.mk``), still fails its three tests on the interrupt
ECO's RTL as before.

The reference model took a sample as complete before the same cycle's LLR
beat, so it also captured that start. It now completes the sample after the
LLR beat, so a tag restart in that cycle drops the sample and a due start is
dropped, as the design plan states; two model tests fail on the old model
and pass on the new one.

The metal change
----------------

``scripts/changed_registers.py`` found no differing register on its random
values, because the condition needs about forty register bits at once
(decision beat 71, state 3, the sampling count at 0 and more). It now takes
``--guide``: a fourth block of values holds the registers of
``eco/last_decision/guide.txt`` at the condition. With it, the five
registers differ and no other does; without ``--guide`` its values are
those of before.

==========  =========================================================  ==============
build       what the patch took                                        setup at SS
==========  =========================================================  ==============
first       data nets of ``llr_write_s2`` and ``sample_event``;        -494.3 ps
            15 registers muxed, tags included
second      the same condition, buffered copies for the far tags       -194.2 ps
final       four early nets of the capture logic; 5 registers          +7.4 ps
==========  =========================================================  ==============

(setup of the whole block at 0.909 ns, SS, on the flow's extraction; +7.4 ps
is ``imm_metal_eco1``'s worst path, which the change does not touch.)

In the first build the late-capture term came from the two registers' data
nets, which settle at about 920 ps of the 1,160 ps available, because the
completing sample's term passes through the decision tag compare. A NAND2x1
spare then drove 14 loads over 145 um, with a 499 ps slew. The second build
muxed the tags through a spare buffer, but the tag registers' own data paths
had only 80 ps left and the nearest OAI22 spares stood 40 um away. The
final patch builds the term from four nets that settle by about 730 ps,
each found by simulating the start netlist against its function (the due
start, the 72nd decision beat, no LLR tag restart, and the core reset after
its synchronizer), and the two slot registers' outputs, and only the five
registers whose next state changes take it.

Synthesis mapped the patch onto 20 spares (7 NAND2x1, 5 NOR2x1, 7 INVx2 and one
BUFx4f on the wire to the drop counter). ``scripts/spare_assign.py`` put
them on 8 groups; the longest connection is 63.1 um. ``eco/metal_logic.tcl``
rewired 20 spares and 5 data pins, and the held route routed the 39 changed
nets in one pass with 0 violations. After the change the final netlist
matches the thrice-patched synthesis in every register (``11_5_changed_after.txt``).
``runs/images/025_change.png`` is the close-up of the rewired cells.

Changed registers on the sign-off command's parasitics, functional mode, SS
at 0.909 ns and FF (``make metal_eco2_registers``):

=========================  ============  ===========  ===========  ==========
register                   setup before  setup after  hold before  hold after
=========================  ============  ===========  ===========  ==========
``pending_state[0]``       +177.2 ps     +110.9 ps    +50.7 ps     +76.6 ps
``slot_full[0]``           +231.1        +153.9       +42.7        +62.1
``slot_full[1]``           +220.3        +173.0       +49.9        +72.4
``llr_write_s2``           +227.9        +166.9       +59.2        +80.4
``drop_increment[0]``      +164.2        +99.5        +80.9        +103.8
=========================  ============  ===========  ===========  ==========

The whole run
-------------

``signoff run signoff/imm_metal_eco2.toml --record -j 6`` took 63 minutes
beside the two timing runs, the own checks and a CI run::

  SIGNOFF PASS imm_metal_eco2: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found 0 changes in pins, pin order, outline, base layers and
clock tree against ``imm_metal_eco1``; the goals held 0 cells added,
removed, resized and moved and 39 nets rerouted. Equivalence passed (6 of
6) against the thrice-patched synthesis, which ``make equiv_metal_eco2``
proves equal to its RTL.

==========================================  ====================  ====================
figure                                      ``imm_metal_eco1``    ``imm_metal_eco2``
==========================================  ====================  ====================
setup at SS, core_clk (0.909 ns)            +13.4 ps              +13.35 ps
setup at SS, axi_clk (1.818 ns)             +155.0 ps             +155.0 ps
hold at FF                                  +7.3 ps               +7.25 ps
setup at SS at the 1.0 GHz limits           +104.4 ps             +104.35 ps
power on the workload at TT                 116.3 mW              116.3 mW
static drop, VDD and VSS                    2.68%, 2.59%          2.68%, 2.59%
worst slew (limit 0.32 ns)                  0.267 ns              0.267 ns
coverage, lines and branches                99.24%, 97.37%        99.2%, 97.4%
mutants, all and control                    30/30, 19/20          30/30, 19/20
DRC (116 of 576 windows)                    0 judged              0 judged
==========================================  ====================  ====================

The ``imm_metal_eco1`` column is run 022's. The worst paths are the same
(``runs/025_worst_paths.txt``). The control survivor is the known
``dec_rd_word`` mutant.

Own checks
----------

``make signoff_metal_eco2_own`` passed: the comparison with
``imm_metal_eco1`` (no cell added, removed, moved or resized, fill
included, and all 25 rewired cells on the list), pins, pin plan and chains
as ``imm_1g1``'s, the floorplan check with the spares apart, the scan shift
test (132.6 s), the clock report (core_clk mean 297.3 ps, trees 6.7 ps
apart at SS), the scan enable slew (212.7 ps), and every broken-input case
(FAULT CHECK PASS for metal, clock, scan enable slew and scan).

The four-state reset check now runs on every RTL that a revision is built
from (``make xcheck_all``, in CI and in ``make signoff``): the released RTL,
``imm_shrink_eco1``'s, ``imm_metal_eco1``'s and ``imm_metal_eco2``'s all
pass. On a copy of the mended RTL without the reset of ``s_axi_bvalid`` it
exits 1 with ``control outputs unknown in 616 cycles after reset``.

A clean clone of 9c76897 with an empty HOME passed ``.ci/run`` in 1,189 s
(19.8 min), beside the sign-off and timing runs above, and a clean clone of
59c0ff5 in 934 s (15.6 min), beside the two DRC draws below.

Further DRC draws
-----------------

``signoff run signoff/imm_metal_eco2.toml --only drc --seed N -j 2`` on the
same layout, as run 022 did on ``imm_metal_eco1``; each took 64
minutes with the other beside it:

=======  ==========================  ======================================
seed     windows judged              result
=======  ==========================  ======================================
default  116 of 576 (the run above)  0 markers in the judged rules
2        116 of 576                  0 markers in the judged rules; 53,434
                                     in the 13 stock rules
3        116 of 576                  0 markers in the judged rules; 51,502
                                     in the 13 stock rules
=======  ==========================  ======================================

Not run
-------

No clean-checkout ``make signoff`` of the seven levels has run, so
``imm_metal_eco2`` is not yet signed off at the release bars and its exit
status is not known; the schedule of three rounds is estimated at about
5.5 hours from run 024's rounds. Gate-level simulation of the new test
beyond the sign-off's ``gatesim`` was not run.
