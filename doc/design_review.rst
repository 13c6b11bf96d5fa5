Uraninite-IMM design review
===========================

The plan was reviewed before design work, from the implementation specification
and the plan alone. The review worked concrete cases through the plan step by
step, recomputed its budgets, and kept only faults that a case could show.
Findings R1 to R14 came from that review. A second
reading of the corrected plan, again on paper, found cases S1 to S5. The plan
for the outline change and the hand-off was reviewed the same way. Four of its
cases held (T1, T3, T4 and T5) and are listed, and case T2 did not hold. The
plan's late changes after release 1.1 were reviewed the same way: cases U1 to
U3 concern the base's shift-mode repair, and U4 and U5 the revision
imm_shrink_eco1. The plan for the 1.1 GHz grade (revision imm_1g1) was
reviewed once more, from the requirements, the plan and the project as built
at release 2.0, hunting cases where the grade breaks a budget, a limit or a
sign-off rule: V1 to V3 held, and V4 held in part. The plan for spare cells
and a metal-only change (revisions imm_spare and imm_metal_eco1) was reviewed
once, from the requirements, the plan and the project as built at release 3.0,
for faults in ordinary operation, at limits and against the budgets: W1 to W4
held as serious and W5 as minor. Case X1 was not found by a review: a
directed test written after release 4.0 from the interface specification's
rule showed it, and it is listed here with its fix. The
fixes of R and S are in the design plan and the interface specification. Those
of T are in the plan's section Shrunk revision, the integration notes, the
constraints and the floorplan check, those of U in the plan's sections
Scan enable in shift mode and Revision imm_shrink_eco1 and in the interface
specification, and those of V in the plan's section Revision imm_1g1, and those of W in the
plan's section Spare cells and a metal-only change, the integration notes and
the interface specification. Later
changes to the architecture get the same review.

Runs named ``test=...`` are testbench runs. The others are runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The sign-change flag at cycle 43 + k compares with the sign of P read at
       cycle 3 + k, but by then the Q FIFO is full, the old state has moved on
       and the edge sign is overwritten, so termination could not be built.
     - high
     - Each lane keeps its read sign in a 40-stage flop delay (64 x 40 flops,
       about 2,600 more instances).
     - ``test=basic``, ``test=termination`` (sign changes in the last
       iteration)
   * - R2
     - P_new of position 35 is formed at cycle 78, after the phase-2 bank has
       taken the next layer's state at the end of cycle 77, so 384 edges an
       iteration would use the wrong R.
     - high
     - R_new is selected and registered in cycle 42 + k, so the bank is read in
       cycles 42 to 77, within its window.
     - ``test=basic`` (bit-exact against the reference model)
   * - R3
     - A cycles-per-iteration figure averaged over a whole run counts the gaps
       between passes. A pass of 3 iterations gives about 282 cycles without
       any stall, and 32 lanes could never meet 216.
     - medium
     - The figure counts only iterations of one pass, the pass gap is a figure
       of its own, and the goal scales by LANES / 64.
     - ``test=workload`` (cycles per iteration, pass gap, lane count)
   * - R4
     - Every LLR beat writes all three single-port capture buffers. With the
       sampling interval equal to the main decoder's latency, every decision
       word of one sample meets a beat of the next, so each sample is dropped
       after its first pass and nothing is binned.
     - high
     - No sample is captured while another waits for its decisions, so beats
       and decision words never meet.
     - ``test=slots`` (sampling interval equal to the decision latency)
   * - R5
     - The termination rule needs an iteration without sign changes, so an
       input with one wrong bit that iteration 1 corrects converges at 2, and
       with MAX_ITER = 1 it is a failure.
     - medium
     - None. It is the main decoder's own rule and the monitor bins what that
       decoder does. The plan states the rule and its effect.
     - ``test=termination`` (one-error input binned at 2, failure at
       MAX_ITER = 1)
   * - R6
     - Samples were paired with decisions by codeword count, which restarts at
       a core reset while the main decoder runs on, so every sample met another
       codeword's decisions and counted as a miscorrection.
     - high
     - Both taps carry an 8-bit tag with the start marker, and a sample pairs
       only with the decision codeword of its own tag.
     - ``test=core_reset`` (reset released at several beats, miscorrections
       checked)
   * - R7
     - If a sample's decision codeword has an early start marker, the decoder
       waits at read-out forever and drops every later sample until a core
       reset.
     - high
     - The sample is dropped, counted and its slot freed when its decision
       codeword is malformed or a later tag starts first.
     - ``test=tap_errors`` (each decision-tap error, then a good sample that
       must be binned)
   * - R8
     - A reset asserting between clock edges into synchronous-reset flops
       resets part of a histogram write stage, and the write lands in the wrong
       word. Flops behind a closed clock gate never see the reset.
     - medium
     - The internal resets assert and release on clock edges, every clock gate
       enable includes the reset, and the AXI side reads the core's reset from
       a core_clk flop.
     - ``test=core_reset``, ``test=axi_reset``, four-state reset simulation
   * - R9
     - The two clocks enter on their own ports with no synchronizers between
       them, so a crossings check without a related-clocks entry fails every
       bit between the domains.
     - medium
     - The project's sign-off configuration declares core_clk and axi_clk as
       related clocks.
     - full sign-off, runs 004 and 005 (crossings)
   * - R10
     - The cell ceiling of 100,000 lets through a netlist twice the estimate,
       so a memory wrapper synthesized into flops would pass.
     - medium
     - None to the ceiling, because synthesis settings alone move the count by
       half. The floorplan check counts the 24 macros, and synthesis reports
       cells by unit.
     - floorplan check, runs 002 and 005
   * - R11
     - The Q FIFO and the sign macros together need 119 to 130 um of row in a
       116 um decoder column.
     - medium
     - The sign pair moves to the north-west, since every sign word serves all
       lanes, and the Q FIFO row holds its seven macros in about 102 um.
     - floorplan check (overlap, channels, orientation), runs 002 and 005
   * - R12
     - About 1,200 wires cross the middle of the rotator band, against about
       809 usable tracks in the planned 18.4 um.
     - high
     - The band height is derived from the wire count, about 27 um on M2, M4
       and M6, with long wrap wires allowed on M6 over the posterior row.
     - global route, runs 002 and 005 (congestion map in run 002)
   * - R13
     - The kit's macro Liberty carries 2.7 mW a clock pin, and sign-off adds
       the specified macro power on top, up to 183 mW against the 70 mW
       specified.
     - high
     - The IR and power analysis reads build-time copies of the macro Liberty
       without power tables.
     - full sign-off, run 005 (power with macros at 70 mW, IR)
   * - R14
     - Full-width M9 pin straps put supply pins in the east strip that the
       outline change removes, which shows as a pin difference on kept edges.
     - medium
     - The M9 pin straps stay in the west 90% of the width, and M8 feeds the
       east strip.
     - pin comparison between the base and the shrunk revision (supply pins
       included), run 009
   * - S1
     - A pass could start before its decisions were in. If the decision
       codeword then proves malformed, the slot is freed but the decoder keeps
       waiting, and the next sample's decisions end the wait and count a false
       miscorrection.
     - high
     - Passes start only when the 72 LLR beats and the 72 decision beats are
       both complete, the slot is held until the last pass ends, and a later
       extra beat is only a tap error.
     - ``test=tap_errors`` (malformed decisions, extra beats)
   * - S2
     - After a main-decoder restart, a sample waiting for tag 5 sees tags 0 to
       4, which are not later, and pairs with the new codeword of tag 5.
       A test waiting on a high tag such as 200 would miss this.
     - high
     - A waiting sample is also dropped when an LLR start marker carries a tag
       other than the previous one plus one.
     - ``test=tap_errors`` (tag restart with a low tag waiting)
   * - S3
     - An AXI reset disables the monitor, but the slots are emptied only by a
       core reset, so old samples enter the new histograms after re-enable.
     - medium
     - A disable discards any capture in progress and empties both slots once
       the running pass is binned. After an enable, capture starts at a new
       LLR start marker.
     - ``test=axi_reset`` (disable and re-enable)
   * - S4
     - Each clock pin has its own chip-level branch. With 10 ps of hold
       uncertainty, 25 ps of pin skew breaks hold on a zero-slack path between
       the domains, and the block's timing model does not show those paths.
     - medium
     - The pin skew is limited to 20 ps, added to the setup and hold uncertainty
       of every path between the clocks in both directions, and stated as a
       chip-level check in the integration notes.
     - full sign-off, run 005 (timing between the clocks)
   * - S5
     - A clear takes 256 cycles and a trajectory update comes every 216, so
       they always meet. An update that read 1000 before the clear wrote 0
       writes back 1001.
     - medium
     - Each read-modify-write is indivisible and the clear waits for it. An
       update counts before or after the clear, and never restores an old
       value.
     - ``test=clear`` (clear during updates)
   * - T1
     - The timing model's arcs start at the clock pin and contain the clock
       insertion delay (297 ps at SS and 181 ps at FF for core_clk), while the
       port budgets count from the mean clock arrival at the block's registers.
       Compared plainly with the budgets, the model reads about -173 ps of hold
       on the tap inputs at FF.
     - high
     - The model check gives the top's clocks the block's mean insertion delay
       as latency and does not derate the model a second time. The integration
       notes state which reference the arcs and the budgets use.
     - model check, run 008
   * - T3
     - The floorplan check cannot pass on the shrunk outline. Ten tap pins lie
       east of 90% of the new south edge, the trajectory macro reaches past 90%
       of the new core, utilization is about 47% against the 42% target, and
       the check reads the core from the frozen settings.
     - medium
     - For imm_shrink the check holds pins and macros to the base's lines
       (302.9 um for tap pins, 301.2 um for macros), reads the core from the
       shrunk database and takes the shrunk revision's utilization target.
     - floorplan check on the shrunk database, seen to fail on a broken
       input, run 009
   * - T4
     - A scan-enable pin ends at 0.319 ns of slew against the 0.32 ns limit in
       run 005. A scan-enable buffer tree would give margin, but it would
       change the frozen base.
     - low
     - None in the base, which stays frozen, and the figure is listed as a
       known weakness. imm_shrink reports the same figure and repairs it in
       the ECO if it is over the limit.
     - electrical check, runs 005 and 009. Since release 1.2 the base's
       shift-mode step repairs that tree (case U2, run 013)
   * - T5
     - Once ``scan_en`` is timed in shift mode instead of held constant, the
       crossings check searches that mode as well, and the reset synchronizers'
       crossing entry names the functional mode only, so both reset pins fail.
     - medium
     - The same change adds the shift mode to the reset synchronizers' crossing
       entry and gives ``scan_en`` an input delay in shift. It changes the
       constraints and the sign-off configuration, not the layout.
     - timing, crossings, sdc and constrained checks on the base layout,
       run 007 (crossings pass). The fix was taken as a change of constraints
       only, and it was not: the newly timed ``scan_en`` paths missed hold by
       up to 34.4 ps in the frozen layout (run 010), and a layout change was
       needed. The shrunk revision first led that branch through a buffer
       (run 011). Since release 1.2 the base's own shift-mode step mends the
       tree, and both revisions pass hold/shift at SS, TT and FF (run 013).
   * - U1
     - Shift timing sourced into the post-route hold stage would time nothing
       new. That stage runs with the functional constraints, where
       ``scan_en`` is held at 0, and the shift constraints add no case
       analysis that would free it, so the hold repair finds none of the
       misses and ends normally. Without the shrunk revision's detour, that
       revision would then miss shift hold again.
     - high
     - The base's shift-mode step reads the routed block in a session of its
       own with the shift constraints alone, and stops with an error on any
       shift hold end under the margin. The detour stage was removed only
       after the mended base passed hold/shift in sign-off at every corner,
       and the ECO's repair now times each mode in a session of its own.
     - sign-off hold/shift at SS, TT and FF on both revisions, run 013
   * - U2
     - A hold repair gives the ``scan_en`` tree no slew margin. Its slowest
       pin (0.319 ns at sign-off, 0.329 ns on the flow's extraction) was never
       sized because the flow leaves nets under case analysis alone, and the
       sign-off command holds only the 0.32 ns limit.
     - medium
     - The same step repairs the tree's slew in shift mode before its hold,
       and an own check holds every pin of the tree to 0.304 ns at SS on the
       flow's extraction.
     - ``make scan_enable_slew`` (failed on the release 1.1 base at 0.329 ns
       and on a broken input, passes at 0.213 ns), electrical check, run 013
   * - U3
     - Adding shift ends to the functional hold repair would change what it
       repairs over the whole die, where functional hold at FF is only a few
       picoseconds above the margin, and the route stage's make rule does
       not depend on the shift constraints.
     - medium
     - The functional repair stays as it was, and the shift step follows it,
       may change only the ``scan_en`` tree, and has the shift constraints as
       a make prerequisite. The mended base is compared with the release 1.1
       DEF and its functional figures are recorded before and after.
     - DEF comparison (9 cells and 11 nets, all the step's own) and the
       before-and-after table, run 013
   * - U4
     - Stitching each new flop into the chain nearest to it would change two
       chains. Every scan flop gives QN, so a chain of odd length inverts.
       Chain 7 holds 2,047 flops and the others 2,046. The AXI flop behind
       chain 7's lockup latch would make it even, and the core flop, near the
       middle of the die, would make a middle chain odd, so a chain list
       copied from the start would fail the shift test by two flops.
     - medium
     - Both new flops go into chain 7, the core flop into its core_clk
       section and the AXI flop behind the lockup latch, so chain 7 grows to
       2,049 and still inverts and the other chains are untouched. The chain
       list is written by tracing the chains in the ECO database.
     - ``make eco1_scan_test`` through every chain of the ECO netlist, and
       the stage's check of each chain's length against its inversions,
       run 014
   * - U5
     - A ``MISCORRECTIONS`` preset in the same cycle as a miscorrection
       defined the new bit two ways. In the counter the preset wins and the
       increment is lost, so a bit set "by the event that adds 1" and one set
       "by every miscorrection" differ in that case.
     - low
     - Bit 3 is set by every miscorrection event pulse, also when a
       same-cycle preset wins, and the case joins the interface
       specification's table of requests that meet.
     - ``test=miscorrection_irq`` (same-cycle preset, counter at the preset
       and bit 3 set) in the revision's bench, run 014
   * - V1
     - A timing ECO that stops with an error when setup is still negative at
       the end writes no database, so the clean-checkout ``make signoff``
       fails at the build and nothing is left to sign off, record or hand off,
       although a grade missed after three well-founded attempts is to be
       listed and handed off from its best routed database.
     - high
     - Every step of ``make 1g1`` writes its routed database and reports its
       worst setup and hold slack, met or not, and only warns; the sign-off
       command judges the result.
     - ``eco/grade_repair.tcl`` (each step's FLW-0919 line), the ECO run
       record, run 016
   * - V2
     - Cloning the ``miscorrection_event`` flop to split its load adds a
       register: a new clock sink that ``frozen`` ``clock_tree`` fails and a
       new scan flop that changes a chain. The load (five pins) was not the
       cause either: the flop is an SDFHx1, the kit's weakest, where an SDFHx4
       launches about 45 ps sooner.
     - high
     - Registers are resized, never cloned or copied: the repair runs with
       register copies off, gate cloning is for gates only, and the first
       lever gives each launch flop of a failing path the strongest drive of
       its own kind and flavour that gains.
     - ``frozen`` (logic, clock_tree) in the revision's sign-off, and the
       scan shift test with the chain list traced from the ECO database and
       equal to imm_shrink_eco1's, run 016
   * - V3
     - A Vt swap does not help the worst paths: the drop counter's carry
       chain is already SLVT from synthesis, and the LVT cells left on it are
       its launch flop and a hold buffer that fast-corner hold needs.
       Swapping gates behind the interrupt path's hold buffer also speeds the
       short path that needed it.
     - medium
     - The levers run in the order of their cost, each on what still fails:
       launch flops, hold buffers moved off the shared segment onto the branch
       of the short path that needed them (kept only where hold at the
       endpoint keeps its margin), sizing, Vt swaps on paths that are still
       LVT, and buffering; hold is repaired last in each mode, with setup
       held. The first step counts the failing endpoints by unit and margin
       with the flavour and drive of their cells.
     - the endpoint table and the before-and-after table, run 016
   * - V4
     - The locked pending row ``*`` seemed to give no legal key for an open
       item of imm_1g1, and a bench pending list beside the project's own is
       an error.
     - low
     - Held in part: ``*`` covers any row. The project keeps one list of open
       items, ``signoff/pending``, and no ``tb/pending``.
     - the lock check in CI (``make bench_1g1``)
   * - W1
     - One SDFHx1 in each spare group adds scan flops that are in no chain,
       so the scan shift test, which wants every scan flop of the netlist in
       a listed chain, fails on both new revisions.
     - high
     - The test and the floorplan check's scan rule leave out flops named
       ``spare_``, and the test checks that each of them has D, SI, SE and
       its clock tied low. A functional flop left out of its chain still
       fails the count.
     - the scan shift test through every chain of both revisions, and its
       broken-input cases (a spare flop on a clock net, a functional flop
       renamed ``spare_``), runs 021 and 022
   * - W2
     - The router moves neighbours and clock trunks when it is given a
       routed database (run 014 counted 256 rerouted nets for 192 routed),
       so a goal set from the change's own nets fails, and moved wires shift
       timing where imm_1g1 keeps +14.5 ps of setup.
     - high
     - The tie nets and the metal change's nets are routed in a scratch
       session of the DEF in which every other routed net is special wiring,
       and only their wiring is spliced back. The rerouted-net goals are the
       change's own counts, and both modes are timed after routing.
     - ``frozen`` and the goals in both revisions' sign-off (115 and 127
       nets rerouted, exactly the changes' own), runs 021 and 022
   * - W3
     - Groups kept out of the pin channels leave logic there out of reach:
       the read multiplexer of ``s_axi_rdata`` lies in posterior channel 1,
       which is closed at its north end.
     - high
     - Each pin channel gets a group at least every 40 um along it, outside
       the room that half of its hold buffers take at the pin edges, and the
       largest distance from any cell to its nearest group is measured.
     - the group table and picture of the spare ECO (18 groups in 12
       channels, largest distance 30.5 um), run 021
   * - W4
     - Six sign-off runs do not fit side by side: four at three jobs beside
       a DRC run were killed for memory (run 019), and the release target's
       end was not shown to fit a session.
     - high
     - The builds come first, then three rounds: three whole runs at
       three jobs, three more, and the last at six jobs, with the own
       checks and the 1.0 GHz timing runs (at one job each) beside them.
       The release run starts first in a session. The schedule is written
       from measured time and memory in the integration notes.
     - run 027, the release run of release 5.0: all seven levels in one
       ``make signoff`` from a clean checkout, 4 h 58 min, memory at most
       40.3 GB of 47, exit status 0 (run 024 did six levels in
       4 h 55 min; run 026, on an earlier schedule with the timing runs
       inside each round, was stopped after two rounds)
   * - W5
     - The released bench expects offset 0x0024 to be unmapped, and its
       write with all strobes would set every ``IRQ_STATUS`` bit on the
       patched RTL.
     - low
     - The bench patch moves the unmapped-address probe to 0x0028 and
       expects ID 0x494D4D03.
     - the patched bench, which fails on the interrupt ECO's RTL and passes
       on the patched RTL (``make bench_irq_set_unpatched``, and the
       revision's bench in CI)
   * - X1
     - A due LLR sof in the cycle of the waiting sample's 72nd decision beat
       is captured, since the sample counts as complete in that cycle. Its
       first LLR write meets the last decision write on the capture buffer
       one cycle later and wins, so a clean pass counts as a miscorrection.
       The plan's rule did not say whether the 72nd beat counts as waiting.
     - high
     - The rule now includes the 72nd beat, and revision
       ``imm_metal_eco2`` drops that start in metal only. The earlier
       revisions keep the fault.
     - ``test=last_decision`` (fails on ``imm_metal_eco1``'s RTL, passes on
       the mended RTL), the assertion in the capture unit, run 025;
       ``imm_metal_eco2`` signed off at the release bars in the release
       run of release 5.0 (run 027)
