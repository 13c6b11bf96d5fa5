Uraninite-IMM integration notes
===============================

Uraninite-IMM is the LDPC iteration-margin monitor of one read channel. It takes
the main decoder's LLR and decision taps on its south edge, re-decodes one
codeword in N at up to eight stress settings, and is read by firmware over an
AXI4-Lite slave on its north edge. The SoC carries two, one per read channel of
the dual-actuator drive. Each is a flat ASAP7 block with 24 SRAM macros, running
at 1.0 GHz (``core_clk``) and 500 MHz (``axi_clk``) at the SS corner.

The block is handed off in seven revisions, each as a database with its GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC, pin plan and sign-off results. The
ports and registers are specified in the interface specification, and the design
in the design plan.

Revisions
---------

Release 5.0 is commit 6eb6b0f (run 027). From release 5.0 on, the chip's
database of the block is revision ``imm_spare`` in its base layers and
revision ``imm_metal_eco2`` in its metal and via layers. ``imm_spare`` is
``imm_1g1`` with 115 groups of spare cells in empty sites, and
``imm_metal_eco1`` is ``imm_spare`` with the interrupt test register
``IRQ_SET`` made by rewiring spare cells; both are described in their own
sections below. Later fixes after the base layers are frozen are made the
same way, in metal only, on the spares that remain. Revision
``imm_metal_eco2`` is the first such fix: ``imm_metal_eco1`` with the
capture unit's mend for a due start in the last decision beat (section
Revision imm_metal_eco2 below). Release 4.0 (commit 9f9cafb, run 024) had
the same base layers with ``imm_metal_eco1``'s metal and via layers, and so
the capture fault.

Before release 4.0 the chip used revision ``imm_1g1`` for both grades: at 1.1 GHz
(``core_clk`` 0.909 ns, ``axi_clk`` 1.818 ns) and at 1.0 GHz. It is
``imm_shrink_eco1`` (release 2.0, commit c8afb31, run 015), the shrunk
revision with the miscorrection interrupt, closed at the faster clock by a
timing ECO; both are described in their own sections below. The same layout
was timed against the 1.0 GHz limits too (run 018), so its views in
``views/imm_1g1/`` replace those of ``imm_shrink_eco1`` for either grade; a
chip of the 1.0 GHz grade times them with its 1.0 GHz constraints. The rest
of this section compares the base and ``imm_shrink``, which the later
revisions follow in outline, pins, macros and supply pins.

The shrunk revision ``imm_shrink`` is the base with 16.848 um
removed at the east edge, at full height, to make room for the grown soft-output
detector east of it. The base is the database from which the shrink is made by
an ECO, and it fits only a chip plan that still gives the block its full width.
Both revisions were signed off at release 1.2 (run 013) and again at release
2.0 (run 015), and their netlists are the same.

The two revisions differ only at the east edge, in the eastern fifth of the
base (east of x = 269.266 um). North, south and west pins, the macros and the
supply pins are at the same places in both. The design plan, section Shrunk
revision, describes the change.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - base
     - ``imm_shrink``
   * - die (um)
     - 336.582 x 170.640
     - 319.734 x 170.640
   * - die area (um2)
     - 57,434
     - 54,559.4
   * - core (um), 2.16 um inside the die
     - 332.262 x 166.320
     - 315.414 x 166.320
   * - east pins (x of the die edge, um)
     - 336.582
     - 319.734

The measured figures of the two revisions are below, from the whole sign-off
runs of run 013 on layouts rebuilt from a clean checkout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ``imm_shrink``
   * - sign-off
     - SIGNOFF PASS, also at the release bars
     - SIGNOFF PASS, also at the release bars
   * - utilization after routing
     - 44.7%
     - 47.1%
   * - standard cells routed (taps and fill aside)
     - 70,610
     - 70,610
   * - SLVT share of instances
     - 0.6%
     - 0.6%
   * - setup WNS at SS, core_clk
     - +72.4 ps
     - +72.4 ps
   * - setup WNS at SS, axi_clk
     - +290.1 ps
     - +290.1 ps
   * - worst hold in functional mode (FF)
     - +8.0 ps
     - +8.0 ps
   * - worst hold in shift mode (SS and FF)
     - +23.3 ps and +8.0 ps
     - +23.3 ps and +8.0 ps
   * - static IR drop, VDD and VSS
     - 2.43% and 2.36%
     - 2.43% and 2.35%
   * - power on the workload at TT (macros)
     - 105.8 mW (71.0 mW)
     - 105.8 mW (71.0 mW)
   * - core_clk register skew at SS
     - 21.9 ps
     - 21.9 ps
   * - core_clk mean insertion, SS and FF
     - 297.3 ps and 180.6 ps
     - 297.3 ps and 180.6 ps
   * - axi_clk mean insertion, SS and FF
     - 302.9 ps and 182.6 ps
     - 302.9 ps and 182.6 ps
   * - the two trees apart at SS
     - 5.6 ps
     - 5.6 ps
   * - worst slew (limit 0.32 ns)
     - 0.2335 ns, a hold buffer
     - 0.2335 ns, the same pin
   * - pin difference with the base on the north, south and west edges
     - \-
     - none (604 pins)

Revision imm_shrink_eco1
~~~~~~~~~~~~~~~~~~~~~~~~

A third revision, ``imm_shrink_eco1``, adds the miscorrection interrupt that
firmware asked for: ``IRQ_STATUS`` bit 3 MISCORRECTION, ``IRQ_ENABLE`` bits
[3:0], and ``ID`` reading 0x494D4D02 (interface specification, section
Register map, Revision imm_shrink_eco1). It is an ECO on the routed
``imm_shrink``, so its outline, pins, macros, supply pins and clock trees are
those of ``imm_shrink``, and its pin plan is the same file but for its title.
Its scan chain 7 holds 2,049 flops instead of 2,047, so a shift test of that
revision needs two more shift cycles on chain 7, and the chain still
inverts. Its figures differ from ``imm_shrink``'s mainly in setup at SS on
``core_clk``, +54.5 ps instead of +72.4 ps (run 014).

The revision is signed off at release 2.0 (commit c8afb31): a clean-checkout
``make signoff`` gave SIGNOFF PASS on it and on the other two revisions, and
its ``--release`` run passed (run 015). The chip uses it, and its views in
``views/imm_shrink_eco1/`` (LEF abstract, Liberty at SS, TT and FF, pin plan;
GDS, netlist, SPEF and SDC from ``make handoff``) replace those of
``imm_shrink``. ``IRQ_ENABLE`` bit 3 resets to 0, so ``irq`` does not follow
the new bit until firmware sets it; firmware that reads ``IRQ_STATUS`` whole
sees bit 3 set after a miscorrection whatever ``IRQ_ENABLE`` holds, and can
tell the revisions apart by ``ID``.

Revision imm_1g1
~~~~~~~~~~~~~~~~

Revision ``imm_1g1`` is ``imm_shrink_eco1`` with only cell sizes, flavours
and the places of a few hold buffers changed (design plan, section Revision
imm_1g1). Its function, ``ID`` (0x494D4D02), ports, pins, outline, macros,
supply pins, scan chains and clock trees are those of ``imm_shrink_eco1``, and
its pin plan and chain list are the same files but for the pin plan's title.
Its constraints are the functional constraints at the grade's period, with
the same outside delays and uncertainties, and the same shift constraints.

Its figures beside ``imm_shrink_eco1``'s, from the whole sign-off run of its
build (run 017; the same layout as release 3.0's) and its own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``imm_shrink_eco1`` at 1.0 GHz (run 014)
     - ``imm_1g1`` at 1.1 GHz (run 017)
   * - setup at SS, core_clk and axi_clk
     - +54.5 ps and +290.7 ps
     - +14.5 ps and +216.3 ps
   * - hold at SS, TT and FF (functional and shift)
     - +23.3, +15.1 and +8.1 ps
     - +22.8, +11.8 and +7.3 ps
   * - power on the workload at TT
     - 105.8 mW (macros 71.0)
     - 116.3 mW (macros 78.1)
   * - static drop, VDD and VSS (limit 3%)
     - 2.43% and 2.35%
     - 2.68% and 2.59%
   * - core_clk register skew and mean insertion at SS
     - 26.2 ps and 297.3 ps
     - 26.3 ps and 297.3 ps
   * - the two trees apart at SS and FF
     - 6.3 ps and 2.4 ps
     - 6.2 ps and 2.3 ps
   * - worst slew (limit 0.32 ns); scan enable tree (own bar 0.304 ns)
     - 0.267 ns; 0.213 ns
     - 0.267 ns, the same pin; 0.213 ns
   * - SLVT share of instances
     - 0.6%
     - 0.6% (443 of 69,518 core cells)

The same layout against the 1.0 GHz limits is in run 018. The revision is
signed off at release 3.0 (commit 79ca3a7): a clean-checkout ``make
signoff`` at the release bars gave SIGNOFF PASS on it and on the other three
revisions (run 019).

For the chip, the differences from ``imm_shrink_eco1`` are:

* the Liberty models in ``views/imm_1g1/`` are written at the 1.1 GHz
  constraints; their arcs do not depend on the period, so the same files
  serve a 1.0 GHz chip, which times them with its own clocks;
* the macro power for analysis is the specification's figures scaled to
  1.1 GHz (77 mW in all, in place of 70), and at 1.0 GHz the 70 mW of the
  table in section Power still hold;
* the block's static drop and power at 1.1 GHz are those of the table
  above, so a chip grid sized for ``imm_shrink_eco1`` needs the margin that
  the higher current takes.


Revisions imm_spare and imm_metal_eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``imm_spare`` adds 115 spare groups to ``imm_1g1`` (design plan, section
Spare cells and a metal-only change): 1,495 LVT cells named ``spare_gNNN_*``,
172.7 um2 in all, each group's inputs on its own TIELO, their outputs open.
Nothing of ``imm_1g1`` moved, and only the groups' 115 tie nets were routed.
The spares never switch, so function, ports, pins, outline, macros, supply
pins, scan chains, clock trees, constraints, timing, power and drop are those
of ``imm_1g1``. The spare flops are in no chain, with D, SI, SE and the clock
tied low. A chip-level scan or power flow that counts flops or switching
cells should leave out cells named ``spare_``.

``imm_metal_eco1`` changes only connections and wiring: 67 spare cells and
the data pins of 11 registers were rewired, and 127 nets were routed again.
Its cells, their places and the fill are those of ``imm_spare``, so a chip
that has frozen ``imm_spare``'s base layers takes ``imm_metal_eco1``'s metal
and via layers alone. What firmware sees is the interface specification's
section Revision imm_metal_eco1:

* ``ID`` reads 0x494D4D03 (0x494D4D02 in ``imm_shrink_eco1`` to
  ``imm_spare``), so firmware can tell whether ``IRQ_SET`` is there,
* ``IRQ_SET`` at 0x0024 is write-only, core side: a write with ``WSTRB[0]``
  high sets each ``IRQ_STATUS`` bit 0 to 3 whose data bit is 1, as its event
  would, and ``irq`` follows one ``core_clk`` edge later if the bit is
  enabled. It reads 0 with OKAY, and returns SLVERR with no effect during a
  core reset. 0x0024 was an unmapped address before, and 0x0028 still is.

Ports, pins, pin plan, chain list and clock trees are those of ``imm_1g1`` in
both revisions, and their views in ``views/imm_spare/`` and
``views/imm_metal_eco1/`` are written at the 1.1 GHz constraints. Both
layouts also meet the 1.0 GHz limits (run 023), so either grade uses them.
Their figures beside ``imm_1g1``'s come from the whole sign-off runs of runs
021 and 022 and their own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at 1.1 GHz
     - ``imm_1g1`` (run 017)
     - ``imm_spare`` (run 021)
     - ``imm_metal_eco1`` (run 022)
   * - setup at SS, core_clk
     - +14.5 ps
     - +14.5 ps
     - +13.4 ps
   * - hold at FF (functional and shift)
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
   * - power on the workload at TT
     - 116.3 mW
     - 116.3 mW
     - 116.3 mW
   * - static drop, VDD and VSS (limit 3%)
     - 2.68% and 2.59%
     - 2.68% and 2.59%
     - 2.68% and 2.59%
   * - the two trees apart at SS and FF
     - 6.2 ps and 2.3 ps
     - 6.2 ps and 2.3 ps
     - 6.7 ps and 2.6 ps
   * - spare cells (groups), free
     - none
     - 1,495 (115), all
     - 1,495 (115), 1,428 free

Spare groups stand in each pin channel and on a 20 um grid over the logic,
and every logic cell is within 30.5 um of one (run 021). A later change
should take the spares nearest its registers, as ``scripts/spare_assign.py``
does, and route with every other wire held, as ``eco/held_route.tcl`` does.

Revision imm_metal_eco2
~~~~~~~~~~~~~~~~~~~~~~~

``imm_metal_eco2`` changes only connections and wiring on ``imm_metal_eco1``:
20 spare cells and the data pins of 5 capture registers were rewired, and
39 nets were routed again. Its cells, their places and the fill are
``imm_spare``'s, so a chip that has frozen those base layers takes
``imm_metal_eco2``'s metal and via layers alone, in place of
``imm_metal_eco1``'s. The register map and ID are ``imm_metal_eco1``'s, so
firmware cannot tell the two apart by ``ID``.

In every revision before it, a due LLR ``sof`` in the cycle of the waiting
sample's 72nd decision beat is captured and that sample's last decision word
is lost, so a clean pass can count as a miscorrection and raise
``IRQ_STATUS.MISCORRECTION``. A main decoder that streams codewords back to
back with a small ``SAMPLE_INTERVAL`` meets this often. In
``imm_metal_eco2`` that start is dropped and counted in ``DROPS`` (interface
specification, Requests that meet). Firmware of a chip with an earlier
revision should treat the miscorrection count as an upper bound, or keep
``SAMPLE_INTERVAL`` large enough that a due start rarely falls in that
cycle.

Ports, pins, pin plan, chain list and clock trees are ``imm_1g1``'s, and
the views in ``views/imm_metal_eco2/`` are written at the 1.1 GHz
constraints. It was signed off at the release bars in the release run of
release 5.0 (run 027). Its whole sign-off run with ``--record`` (run 025) gave setup +13.35 ps at SS at
0.909 ns, +104.35 ps at the 1.0 GHz limits, hold +7.25 ps at FF, 116.3 mW on
the workload at TT and a static drop of 2.68% and 2.59%, the figures of
``imm_metal_eco1`` in run 022 to the tenth of a picosecond that run gave.
1,408 spare cells remain free.

Sign-off schedule
~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds the seven revisions first, writes their hand-off
views and runs the four-state reset check on each RTL they are built from,
then runs the sign-off command in three rounds:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - round
     - whole runs
     - beside them
   * - 1
     - ``imm``, ``imm_shrink``, ``imm_shrink_eco1`` at ``SIGNOFF_JOBS`` (3)
     - own checks of ``imm_metal_eco1`` and ``imm_metal_eco2``
   * - 2
     - ``imm_1g1``, ``imm_spare``, ``imm_metal_eco1`` at 3 jobs
     - own checks of ``imm``, ``imm_shrink`` and ``imm_shrink_eco1``
   * - 3
     - ``imm_metal_eco2`` at ``SIGNOFF_LAST_JOBS`` (6)
     - own checks of ``imm_1g1`` and ``imm_spare``; the timing runs of the
       four layouts of the 1.1 GHz grade at the 1.0 GHz limits, at
       ``SIGNOFF_TIMING_JOBS`` (1) each

The own checks and the timing runs need only the layouts, so they fill
the rounds. A timing run at the 1.0 GHz limits spends most of its time in
two single-threaded steps, and loads one corner of about 2 GB for each of
its jobs. Most of a whole run is the DRC deck and the mutants.

What was measured (run 027, the release run of release 5.0, from a clean
checkout of 6eb6b0f):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - step
     - minutes
     - memory peak (GB of 47)
     - ended
   * - builds, views, four-state checks
     - 25
     - 1.9
     - 08:54:37
   * - round 1
     - 108
     - 40.3
     - 10:43:04
   * - round 2
     - 110
     - 37.6
     - 12:32:48
   * - round 3
     - 56
     - 26.6
     - 13:28:26

The whole target took 4 h 58 min and exited with status 0. In round 3 a
timing run at one job took about 55 minutes.

Four whole runs with a DRC run beside them were killed for memory (run
019), and two timing runs at six jobs beside a whole run at six left 0.5 GB
free (run 026), so the timing runs run at one job each. The target is
started first in a session, with nothing else heavy beside it, from a clone
that stands where the sign-off command finds the specification's locked
files: otherwise its ``lock`` check is not applicable, as in run 026.

Pins
----

Each revision's pin plan is generated from its routed database and handed off
with its other views, in ``views/imm/`` (base) and ``views/imm_shrink/``.
It lists every pin with its layer and position, and it is the reference for the
chip's pin plan. The order of the pins on each edge is given in the interface
specification, section Pin order. Positions are pin centres in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 16 21 21

   * - edge
     - pins
     - layer
     - spacing
     - base
     - ``imm_shrink``
   * - south
     - 468 tap pins
     - M5
     - 0.624 um (13 tracks)
     - x 2.172 to 293.580
     - same
   * - north
     - 114 AXI4-Lite pins
     - M5
     - 0.768 um (16 tracks)
     - x 2.172 to 88.956
     - same
   * - west
     - 22 clock, reset and scan pins
     - M4
     - 0.768 um (16 tracks)
     - y 76.908 to 93.036
     - same
   * - east
     - ``irq``, ``status_busy``, ``status_capture``, ``status_error``
     - M4
     - 0.768 um (16 tracks)
     - y 83.820 to 86.124 on x = 336.582
     - y 83.820 to 86.124 on x = 319.734

No north or south pin lies east of x = 302.9 um, which is 90% of the base die's
width, and the chip's pin plan keeps that line for both revisions. On the shrunk
die the line no longer falls at 90% of the edge, so the ten easternmost tap pins
(``llr_data[376]`` to ``dec_data[63]``, x 287.964 to 293.580 um) lie in the east
tenth of its south edge. The east edge carries only its four pins, near its
middle, and the west edge only its 22 pins between y = 76.9 and 93.0 um.

Clocks
------

Both clocks must come from one source. ``axi_clk`` runs at half the rate of
``core_clk``, and every rising edge of ``axi_clk`` must fall on a rising edge of
``core_clk`` at the block's pins. Paths between the two clocks are timed inside
the block as related clocks, with no synchronizers, and have 1 ns from edge to
edge.

The skew between the ``core_clk`` and ``axi_clk`` pins must be at most 20 ps,
and the chip must check it in its own timing at every corner, for example by
reporting both clocks' arrival at the two pins. The block adds these 20 ps to
the uncertainty of every path between the clocks (setup 80 ps from ``core_clk``
to ``axi_clk`` and 50 ps the other way, hold 30 ps both ways). Those paths lie
wholly inside the block, so the timing model does not contain them, and the
chip's timing cannot see them fail. The pin-skew check is their only guard at
the chip level.

The chip's clock tree should balance each clock pin as a sink with the block's
mean insertion delay as its pin delay (see the figures above). The clock then
reaches the pin that much earlier than the chip's own registers, and the block's
registers are clocked together with the chip's. The block's port budgets assume
that reference, as the section Timing models explains.

In scan shift both clocks run at 100 MHz, from the same source and within the
same 20 ps, because a scan chain passes from ``core_clk`` to ``axi_clk`` flops
through a lockup latch.

Resets
------

Each clock domain has an active-low reset port (``core_rst_n``, ``axi_rst_n``),
asynchronous at the pin and sampled by a two-flop synchronizer on its own clock.
The other flops take the synchronized reset synchronously, so a reset only takes
effect while its clock runs. Counting that clock's rising edges from the first
after the pin changes, the internal reset asserts at edge 2 after the pin falls
and releases at edge 2 after it rises, and the domain works normally from edge
3. A reset must therefore be held low for at least three rising edges of its own
running clock.

The two resets are independent, and either may be asserted alone with the other
domain running. The interface specification, section Resets, gives what each
does. At power-up, assert both, start both clocks, and release the resets in
either order. A core-side register access may return SLVERR until ``core_clk``
edge 4 after ``core_rst_n`` rises, so firmware should wait that long after the
core reset before it reads counters or histograms.

The reset pins need no timing at the chip level. Inside the block the wire from
each pin to its synchronizer is bounded to 1 ns. ``scan_mode`` = 1 holds both
internal resets inactive, so the reset pins have no effect during scan shift.

Taps and AXI
------------

Both taps must carry the main decoder's codeword count as the tag, incremented
by one per codeword, so that a restart of the main decoder shows as a tag out of
sequence. The AXI master must share ``axi_rst_n`` or hold its valid signals low
while it is asserted. The port budgets are given in the interface specification,
section Ports.

Scan
----

Scan is full. Every flop except the four synchronizer flops is in one of 8
chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. Seven chains hold 2,046
flops and one holds 2,047, so a load takes 2,047 shift cycles, about 20.5 us at
100 MHz. The chain that holds both domains passes from its ``core_clk`` flops to
its ``axi_clk`` flops through the lockup latch ``scan_lockup_7``, which is open
while ``core_clk`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 1.0 GHz, ``axi_clk`` 500 MHz
   * - shift
     - 1
     - 1 while shifting
     - both 100 MHz

``scan_en`` and ``scan_mode`` must be held at 0 in functional mode. In shift
every scan port has 3.0 ns outside the block, and ``scan_en`` is timed as an
input as well, against both clocks (run 007). In functional mode each
``scan_out`` bit shows the last flop of its chain, and its value is not
specified.

Both revisions meet the shift budget on ``scan_en`` as stated, with
``scan_en`` changing at the mean clock arrival, at every corner (run 013).

Power
-----

The supply pins are 14 VDD and 14 VSS straps on M9, 1.6 um wide, alternating
every 10.8 um, at full core height (y 2.16 to 168.48 um). The VSS straps are
centred at x = 4.16 + 21.6k um and the VDD straps at x = 14.96 + 21.6k um, for k
= 0 to 13, so the straps span x = 3.36 to 296.56 um. They are the same in both
revisions. M8 carries the supply on into the eastern strip.

The block's static IR drop limit is 3% per rail (about 19 mV at 0.63 V). It is
the block's own share, computed with ideal supplies on the whole length of every
M9 strap, and the block measures 2.43% on VDD and 2.36% on VSS (run 005). The
chip's drop from its supplies to the straps adds to the block's, so the chip
must keep its own grid within what is left of its total. For example, with a
total of 5% per rail, the chip's grid may drop at most 2% up to the straps.
Because the analysis holds every strap at the supply along its whole length, the
chip should connect each strap along its length, not only at one end.

For power and IR analysis the macros dissipate the specification's figures,
70 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - each (mW)
     - count
     - total (mW)
   * - fakeram_256x128
     - 4
     - 5
     - 20
   * - fakeram7_64x256
     - 4
     - 1
     - 4
   * - fakeregfile_128x64
     - 3
     - 10
     - 30
   * - fakeregfile_64x64
     - 2
     - 7
     - 14
   * - fakeram7_256x32
     - 2
     - 1
     - 2

The kit's macro Liberty carries its own clock energy (2.7 mW a clock pin at
1 GHz). A chip analysis that adds the figures above must read the macro Liberty
without its power tables, or the macro power is counted twice.

Timing models
-------------

Each revision has a Liberty model at SS, TT and FF. Its arcs start at the clock
pin, so each contains the block's clock insertion delay (for ``core_clk`` in the
base, 297.3 ps at SS and 180.6 ps at FF). The port budgets in the interface
specification count instead from the mean clock arrival at the block's
registers. The two agree only when the chip's clock reaches the block's pin
early by that insertion delay. A plain comparison of the model with the budgets,
with no clock latency, reads about -173 ps of hold on the tap inputs at FF,
which comes from the insertion delay and is not a fault. The model check of the
hand-off (run 008) gives the clocks the block's mean insertion as latency.

The model is made with the block's on-chip variation derate (5%), so the chip
must not derate it again. The timer writes the models' clock-to-output arcs
without the derate, so the hand-off scales those tables by it (run 008). The
block's own timing credits output paths with the clock tree they share with
the reference register, which no model can carry, so at the chip the outputs
have up to 32 ps less slack than in the block (at least 195 ps of setup at SS
and 24 ps of hold at FF remain). The models hold no port drivers, and AXI input
hold at FF depends on the chip's driver (-2.1 ps on ``s_axi_wdata[14]`` with an
ideal one, met with the BUFx2 driver that the block's constraints assume). Hold inside the block was repaired to 5 ps past the FF
requirement, which covers the few ps that a block loses when it is timed flat in
its top with the handed-off netlist and SPEF.

The tap inputs go straight into flops, and the AXI, interrupt and status outputs
come straight from flops, so no port arc passes through an SRAM. The SRAMs have
typical-only timing views, which the block's own analysis uses at SS and FF with
a 10% derate. The block's internal timing through the macros rests on those
views, and its power and IR drop on the specification's macro power, so all
three are estimates.

Routing over the block
----------------------

Signals in the block use M2 to M7, with the clock trees on M4 and above. The
supply uses M1 and M2 rails, M5 and M6 straps and an M8 mesh over the whole
core, and the M9 pin straps. The chip must not route over the block on M1 to M8.
It may cross the block on M9 between the straps and east of x = 296.56 um,
keeping M9's spacing to the straps, and on the layer above M9.

Known weaknesses
----------------

* The macros are the kit's placeholder SRAMs with typical-only timing views, so
  timing through them, the macro power and the IR drop are estimates.
* Functional hold at FF is +8.0 ps in both revisions, a few picoseconds of
  which a flat timing of the chip may take (run 013).
* The kit has one set of RC rules, so the SS and FF models differ in their cells
  only.
* The paths between ``core_clk`` and ``axi_clk`` are guarded at the chip level
  only by the 20 ps pin-skew check.
* In ``imm_shrink`` ten tap pins lie in the east tenth of the south edge, as
  described under Pins.
* The kit has no antenna rules and no device-level LVS deck. LVS traced metal
  and vias to the cells' pins, and the sign-off DRC deck ran on 123 of the
  die's 612 windows (run 005).
