Uraninite-IMM design plan
=========================

Uraninite-IMM watches the main LDPC decoder of one read channel of a hard-disk
SoC. It takes one codeword in N from the decoder's input, keeps it together
with the decoder's own decisions for that codeword, and decodes it again at up
to eight stress settings. Every pass is binned by the number of iterations it
needed and by how the count of unsatisfied checks fell from one iteration to the
next. Firmware reads the bins over AXI4-Lite and extrapolates the sector failure
rate from them. The SoC carries two of these blocks, one per actuator.

The block is flat, in ASAP7, with 24 SRAM macros and about 52,000 standard cells
after synthesis. It runs at 1.0 GHz at the SS corner (0.63 V, 100 C), with hold
also checked at FF. What is visible at the ports and registers is specified in the
interface specification. This document explains how the design works inside.

.. note::

   The cell counts below give the plan's estimates next to the figures of the
   first synthesis (run 001 in the run table). The outline, the macro places and
   the pins are those of the frozen base as signed off in run 005. Macro timing
   comes from typical-only Liberty views, so every figure that rests on it is an
   estimate.

The code
--------

The channel's code is quasi-cyclic with 64 x 64 circulants. It has 6 block rows
(layers) and 72 block columns, so a codeword has n = 4,608 bits and there are 384
checks. Every block column has weight 3, that is, it appears in exactly three of
the six layers, and every layer holds 36 circulants, 216 in all. A circulant with
shift s (0 to 63) puts the 1 of its row r in bit (r + s) mod 64 of its block
column.

Each layer l has its own order of circulants. Position k (0 to 35) of layer l
holds block column order[l][k]. The flat index idx = 36l + k (0 to 215) is also
the cycle, within an iteration, in which that circulant's posterior is read. We
define the base matrix ourselves and treat it as the main decoder's. A generator
script with a fixed seed chooses the layers of every column, the shifts and the
order inside each layer, and writes the result both as the SystemVerilog package
``imm_code_pkg`` (plain case tables for ``circulant_column``,
``circulant_delta`` and ``column_init_shift``) and as data for the reference
model. A test checks two properties of its output, and fails on a table that
breaks either:

* No 4-cycles. For any two columns c1 and c2 that share two layers la and lb,
  s[la][c1] - s[la][c2] + s[lb][c2] - s[lb][c1] is not 0 mod 64.
* The 47-cycle rule. If a column is read at times t1 < t2 < t3 in an
  iteration, then t2 - t1, t3 - t2 and t1 + 216 - t3 are all at least 47.

The rule comes from the posterior pipeline. A posterior read at cycle t is
written back at t + 44 (see the pipeline below), and the posterior memory has no
bypass from its write port to its read port, so the next read of that column
must come at t + 45 or later to see the new value. The implementation
specification allows a write-back up to 46 cycles after the read (the 36-cycle
layer plus 10), and we keep the code valid for that whole allowance: with 47
cycles between reads, any pipeline up to 46 cycles deep still writes back before
the next read. Our pipeline leaves 2 cycles of that margin unused. Because every
read then sees the previous write of its column, the hardware gives exactly the
result of the sequential layered schedule, which the reference model follows.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - unit
     - module
     - clock
     - what it does
   * - capture and stress
     - ``imm_capture``
     - core_clk
     - Frames both taps, picks the samples, captures the LLRs and the decisions
       of the same tag into one of two slots, and scales and clips each pass's
       LLRs.
   * - decoder
     - ``imm_decoder``
     - core_clk
     - Posterior memory, rotator, 64 lanes, Q FIFO, edge signs, check state,
       schedule and pass control.
   * - syndrome check
     - ``imm_syndrome``
     - core_clk
     - Row parities, the unsatisfied count of every iteration, termination and
       the miscorrection compare.
   * - histograms
     - ``imm_histogram``
     - core_clk
     - Iteration and trajectory histograms with saturating read-modify-write,
       clear, the firmware access port and ``MISCORRECTIONS``.
   * - registers
     - ``imm_regs``
     - axi_clk
     - AXI4-Lite slave, settings, and access to the counters, status and
       histograms.

The top module ``imm`` also holds the two reset synchronizers. Every macro, clock
gate and synchronizer sits behind a wrapper of our own. The sizing parameter is
``LANES`` of ``imm_decoder``. 64 lanes are built and tested. At 32 lanes a
circulant would take two cycles and an iteration 432, with the same macros.

Decoder
-------

Posterior storage and the rotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator computes out[r] = in[(r + d) mod 64] for r = 0 to 63 and a 6-bit
amount d. The posterior word of column c is stored in the alignment of the
circulant that last wrote it. With alignment a, lane j holds codeword bit
64c + (j + a) mod 64. So a single rotator on the read side serves every use:

* Pass start writes each column c with d = ``column_init_shift(c)``, the shift
  of the column's last use in an iteration.
* A phase-1 read of circulant idx rotates by ``circulant_delta(idx)``, the
  difference between its shift and the shift of the column's previous use
  (cyclic, so the first use in an iteration refers to the last). Lane r then
  holds the bit that check row r of the layer uses, and the word is written
  back without rotation, now in the alignment of this circulant.
* Read-out rotates by (64 - ``column_init_shift(c)``) mod 64 back to natural
  order.

A mux at the rotator's input picks the stressed LLRs (pass start) or the
posterior read data (iterations and read-out).

Pipeline
~~~~~~~~

The table follows position k of one layer. Cycle numbers count from the cycle in
which the posterior read address of position 0 is at the macros.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - k
     - Posterior read address of column order[l][k] at the macros.
   * - 1 + k
     - Read data registered beside the macros.
   * - 2 + k, 3 + k
     - Rotator, three mux levels a stage, registered. In cycle 3 + k, R_old is
       formed from the old-state bank and the edge sign of the previous
       iteration, and registered. The sign of the rotated P enters the
       read-sign delay, and its hard decision enters the row parity.
   * - 4 + k
     - Q = sat7(P - R_old) registered.
   * - 5 + k
     - Q written to the Q FIFO and its sign to the edge-sign memory. The running
       two-minimum of every lane is updated in this one cycle.
   * - 40
     - Position 35 enters the two-minimum, and the running state is final.
   * - 41
     - The final state moves to the phase-2 bank. Q FIFO read of position 0.
   * - 42 + k
     - Q from the FIFO registered. R_new selected from the phase-2 bank and
       registered.
   * - 43 + k
     - P_new = sat8(Q + R_new) registered. The sign-change flag compares it with
       the read sign, 40 cycles after it entered the delay.
   * - 44 + k
     - Posterior write of column order[l][k].

Phase 1 of layer l + 1 overlaps phase 2 of layer l, so each lane holds four
19-bit check states:

* the old state of the layer in phase 1, for R_old (cycles 3 to 38),
* the running state, updated in cycles 5 to 40,
* the final state of the layer in phase 2, for R_new, loaded at the end of
  cycle 41 and read in cycles 42 to 77, which is exactly its window because it
  takes the next layer's state at the end of cycle 77,
* the next layer's old state, read ahead from the check-state memory and moved
  into the old bank at the end of cycle 38.

The final state of every layer is also written to the check-state memory, for
R_old in the next iteration. R_new is selected and registered in cycle 42 + k.
Selecting it one cycle later, beside the adder, would give position 35 the next
layer's state.

The sign of each P as read must be kept until its write-back, 40 cycles later.
The Q FIFO is full at 7 bits a lane, the old bank has moved on by phase 2 and
the edge sign is overwritten at cycle 5 + k. So every lane keeps its read sign in
a 40-stage flop delay, 2,560 flops in all.

An iteration is 216 cycles, one circulant a cycle, and the reads of iteration
i + 1 follow those of iteration i with no gap. Deeper pipelining would need
layer stalls, so every stage above is sized to close in one cycle, the lane's
two-minimum update included.

Pass phases
~~~~~~~~~~~

A pass has three phases. Initialization reads the 72 beats of the sample through
the stress logic, rotates each column to its initial alignment and writes it to
the posterior memory (72 cycles without stalls). Iterations follow, 216 cycles
each. Read-out runs only for a converged pass. It reads the 72 columns, rotates
them back to natural order and compares their hard decisions with the main
decoder's decisions (108 cycles without stalls, three for each decision word).

Termination and the unsatisfied count
-------------------------------------

For each layer we take the parity of every row on the hard decisions of the 36 P
values as read (after rotation) in phase 1, and at write-back we flag every
P_new whose hard decision differs from that of the P read for the same edge.
Iteration i converges when all 384 row parities of iteration i are even and no
write-back of iteration i changed a sign. The hard decisions then form a
codeword. The unsatisfied count u of iteration i is the number of odd row
parities in it (0 to 384).

The decision depends on the last write-back of layer 5, which lands one cycle
before the first write-back of iteration i + 1, so it gates that write. The
reads already made for iteration i + 1 are dropped, and that iteration is
neither binned nor used. If iteration MAX_ITER does not converge, the pass is a
failure and has no read-out.

This is the main decoder's own rule, so the monitor bins what that decoder
would do. Note its effect: a pass whose state becomes a codeword during
iteration i, with sign changes in that iteration, converges only at i + 1. For
example, an input with one weak wrong hard decision has u = 1 in iteration 1:
the first layer that reads the wrong bit sees one odd row and corrects the
bit, so the two later layers with a check on that bit read it already right.
The sign change makes the pass converge only after 2 iterations. It adds 1 to
iteration bin 2 and to trajectory bins 1 (iteration 1) and 0 (iteration 2).
With MAX_ITER = 1 the same input is a failure. (The reference model gives
these figures for a wrong bit of magnitude 3 among clean LLRs of magnitude
20, at scale 8 and clip 31.)

A converged pass is compared with the main decoder's decisions during read-out,
and any bit that differs makes it a miscorrection.

Numbers and rounding
--------------------

The reference model and the RTL follow these rules bit for bit. All values are
two's complement.

* An LLR is 6 bits (-32 to 31). A positive LLR means bit 0, and the hard
  decision of any value v is (v < 0).
* A setting has a scale of 0 to 15 in eighths and a clip of 0 to 31.
  stress(llr) = clamp((llr x scale) >>> 3, -clip, +clip), where >>> is an
  arithmetic shift (floor). The result fits 6 bits. For example, llr = -5 with
  scale 12 gives -60 >>> 3 = -8, and clip 6 makes it -6.
* The initial P is stress(llr) sign-extended to 8 bits.
* Q = sat7(P - R_old), saturated to -63 to +63, so \|Q\| fits 6 bits.
* A check state is 19 bits: min1 (6), min2 (6), minpos (6, the position 0 to
  35) and sign (1, the XOR of sign(Q) over the layer, where sign(Q) = Q < 0).
* The running update at position k, with m = \|Q\| and sq = sign(Q), starts at
  position 0 from min1 = min2 = 63, minpos = 0 and sign = 0. If m < min1, then
  min2 = min1, min1 = m and minpos = k. Otherwise, if m < min2, then min2 = m.
  In both cases sign ^= sq. The compares are strict, so a tie keeps the earlier
  position.
* Normalization is scaled(m) = m - (m >> 2), which is 0.75 m rounded up (5
  gives 4, 63 gives 48).
* R of edge k from a state S and that edge's Q sign sq has magnitude
  scaled(S.min2) if k = S.minpos and scaled(S.min1) otherwise, and is negative
  when S.sign ^ sq = 1.
* R_old uses the layer's state and the edge's Q sign from the previous iteration
  of the same pass. In iteration 1, R_old = 0.
* P_new = sat8(Q + R_new), saturated to -127 to +127.
* The schedule is layered, in order of idx. Each layer runs phase 1 over its 36
  positions (read P, form Q, update the state) and then phase 2 (P_new for the
  36 positions).
* The row parity of layer l, lane r, is the XOR of the hard decisions of the 36
  P values as read in phase 1. A sign change is hard(P_new) differing from
  hard(P as read) on the same edge.
* The trajectory bin of u is 0 for u = 0 and min(7, floor(log2 u) + 1)
  otherwise.
* ``MAX_ITER`` is 5 bits, and 0 acts as 1.
* A miscorrection is a converged pass whose final hard decisions, in natural
  order, differ in any bit from the main decoder's decision codeword of the
  sample.

Memories
--------

Every macro sits behind one of our wrappers (``imm_sram_256x128``,
``imm_sram_64x256``, ``imm_sram_256x32``, ``imm_rf_128x64``, ``imm_rf_64x64``)
with the kit macro inside as ``u_mem``. Read data appears after the clock edge
that takes the address. For simulation we use our own models of the kit macros,
with the LEF's exact pins, because the shipped regfile models have the wrong
ports and several fakeram7 models are empty.

.. list-table::
   :header-rows: 1
   :widths: 32 22 12 34

   * - instances
     - macro
     - words x bits
     - contents
   * - ``u_capture.u_llr_buf_0`` to ``_2``
     - fakeram_256x128 (single port)
     - 256 x 128
     - two slots of 72 LLR beats and 36 decision words
   * - ``u_decoder.u_post_0`` to ``_7``
     - fakeregfile_128x64 (two port)
     - 128 x 64
     - P of 72 columns, 8 lanes of 8 bits in each
   * - ``u_decoder.u_qfifo_0`` to ``_6``
     - fakeregfile_64x64 (two port)
     - 64 x 64
     - Q FIFO, 64 lanes of 7 bits
   * - ``u_decoder.u_sign_0``, ``_1``
     - fakeregfile_128x64 (two port)
     - 128 x 64
     - sign of Q on every edge, layers 0 to 2 and 3 to 5
   * - ``u_decoder.u_check_state``
     - fakeram7_64x256 (single port)
     - 64 x 256
     - check state, 5 words a layer
   * - ``u_histogram.u_iter_hist``
     - fakeram7_256x32 (single port)
     - 256 x 32
     - iteration histogram
   * - ``u_histogram.u_traj_hist_0``, ``_1``
     - fakeram_256x128 (single port)
     - 256 x 128
     - trajectory histogram, four 32-bit bins a word in each

Word layouts
~~~~~~~~~~~~

Capture buffers
   Slot s starts at address 128s. LLR beat b is at address 128s + b in all three
   macros, and macro m holds ``llr_data[128m+127:128m]``. Decision word w (0 to
   35) holds beat 2w in bits 63:0 and beat 2w + 1 in bits 127:64. It is written
   to macro w mod 3 at address 128s + 72 + (w div 3), so each macro holds 12
   decision words of a slot, at 128s + 72 to 128s + 83. Addresses 128s + 84 to
   128s + 127 are unused.

Posterior memory
   Address c (0 to 71) holds block column c in its current alignment. Macro m
   holds lanes 8m to 8m + 7, lane 8m + i in bits 8i+7:8i. Addresses 72 to 127
   are unused.

Q FIFO
   The seven macros form one 448-bit word, macro m holding bits 64m+63:64m, and
   lane j's Q is in bits 7j+6:7j (so some lanes span two macros). Words are
   written in order at a 6-bit pointer that starts at 0 with each pass, and
   read 36 positions behind it.

Edge signs
   Circulant idx 0 to 107 is at address idx of ``u_sign_0``, and idx 108 to 215
   at address idx - 108 of ``u_sign_1``. Bit j is sign(Q) of lane j (1 for
   negative). Addresses 108 to 127 are unused.

Check state
   Layer l uses addresses 5l to 5l + 4. Its 1,280-bit state word holds lane j
   in bits 19j+18:19j, with address 5l + w holding bits 256w+255:256w. Within a
   lane, min1 is in bits 5:0, min2 in 11:6, minpos in 17:12 and sign in 18.
   Bits 1,216 to 1,279 and addresses 30 to 63 are unused.

Iteration histogram
   Word setting x 32 + bin, one 32-bit bin a word.

Trajectory histogram
   Word setting x 32 + (i - 1) for iteration i. Log bins 0 to 3 are in
   ``u_traj_hist_0`` and bins 4 to 7 in ``u_traj_hist_1``, bin b in bits
   32(b mod 4)+31:32(b mod 4). Word index 31 of each setting is never written.

A histogram update is a read-modify-write of one word of one macro, and cannot
be divided. A clear writes 0 to one address of all three histogram macros in
every cycle in which no update or firmware access is in progress, 256 addresses
in all. The firmware address of every bin is given in the interface
specification, section Histograms.

Passes, samples and stalls
--------------------------

Sampling
~~~~~~~~

Both taps are framed as the interface specification describes. While the
monitor is enabled, every LLR codeword start is counted. The first start after
an enable or a core reset is due, and after that every N-th start is due, where
N is ``SAMPLE_INTERVAL`` as read at the last due start. With N = 3 the starts 0,
3, 6 and so on are due.

A due codeword is captured into a free slot (slot 0 if both are free) only if no
earlier sample still waits for or receives its decisions, its 72nd decision beat
included. Otherwise it is dropped and counted in ``DROPS``. The slot is taken
from the codeword's ``sof`` on. The rule keeps LLR beats and decision words from
ever meeting in the single-port capture buffers. Revisions before
``imm_metal_eco2`` capture a due codeword that starts in the cycle of that 72nd
beat, and its first LLR write takes the place of the waiting sample's last
decision word (a known fault).

Pairing
~~~~~~~

A captured sample waits for the decision codeword with the same tag whose
``sof`` comes in a later cycle than its 72nd LLR beat. Decision beats are
written two to a word, one macro at a time. The sample is ready when that
decision codeword is complete, and only then do its passes start. ``SAMPLES``
counts ready samples.

A sample is dropped (``DROPS`` + 1, slot freed) when

* its LLR codeword is malformed (a ``sof`` before its 72nd beat),
* its decision codeword is malformed,
* a decision codeword whose tag is 1 to 127 ahead of the sample's, modulo 256,
  starts after the sample's 72nd LLR beat and before the sample's own, or
* an LLR ``sof`` whose tag is not the previous LLR ``sof`` tag plus one modulo
  256 arrives while the sample waits for or receives its decisions, its 72nd
  decision beat included. This shows that the main decoder restarted. The first
  LLR ``sof`` after an enable or a core reset has no previous tag.

A decision codeword with an earlier tag (128 to 255 ahead) is ignored. Extra
beats after a complete codeword are a tap error only, and the sample stays.
When one ``sof`` both drops a waiting sample and is due, the drop comes first,
so the new codeword is captured into the freed slot.

Passes
~~~~~~

Passes run on the oldest ready sample, one for each setting enabled in
``SETTING_ENABLE``, in ascending order of setting. The sample copies
``SETTING_ENABLE`` when its first pass starts, and every pass copies the scale,
clip and ``MAX_ITER`` of its setting when it starts. A sample with no enabled
setting is freed, and sets ``SAMPLE_DONE``, when its first pass would start,
that is, after the passes of the sample before it. A slot is held until the last
pass of its sample ends.

A pass's results go to the histograms as it runs. Every iteration that ran to
its end adds one trajectory event, and the end of the pass adds one event to the
iteration histogram (and to ``MISCORRECTIONS`` for a miscorrection). The
histogram unit has no back-pressure. It queues up to four events and must never
lose one.

Stalls
~~~~~~

The capture buffers are single-port and a tap write always wins. A decoder read
of the buffers (initialization or read-out) waits for it, so a busy tap can only
stretch those two phases. An iteration never stalls.

The workload run measures cycles per iteration as the mean number of cycles from
the first posterior read of one iteration to the first of the next in the same
pass, which must stay at 216 at 64 lanes. The core counts it in ``ITER_CYCLES``
and ``ITER_PAIRS``. The gap between passes is measured as a figure of its own.
Without stalls, ``STATUS.BUSY`` is high for 216 i + 245 cycles in a pass that
converges after i iterations, and for 216 i + 133 cycles in a failing pass,
where i is ``MAX_ITER``. For example, a pass that converges after 5 iterations
takes 5 x 216 + 245 = 1,325 cycles, so eight settings take about 10,600 cycles a
sample. With one codeword every 72 cycles and N = 16, a sample is due every
1,152 cycles, and most would be dropped. Firmware sets N to suit the settings it
enables.

Disable
~~~~~~~

Clearing ``CTRL.ENABLE`` (or an AXI reset) discards at once any sample that is
not yet ready, without counting a drop. The running pass finishes and is binned,
then both slots are emptied and no further pass starts. After the next enable,
capture starts only at a new LLR ``sof``. If the monitor is enabled again before
the running pass ends, both taps stay ignored until the slots are emptied.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - period
     - setup / hold uncertainty
     - notes
   * - core_clk
     - 1.0 ns
     - 30 ps / 10 ps
     - decoder, capture, syndrome, histograms
   * - axi_clk
     - 2.0 ns
     - 60 ps / 10 ps
     - registers and AXI4-Lite ports
   * - both in shift
     - 10.0 ns
     - 60 ps / 10 ps
     - scan shift

``axi_clk`` comes from the same source as ``core_clk``, with its rising edges on
every other ``core_clk`` rising edge at the pins. Paths between the two are timed
as related clocks, with no synchronizers, and have 1 ns from edge to edge. The
chip may skew the two pins by up to 20 ps, so these paths carry the capturing
clock's uncertainty plus 20 ps for setup, and 30 ps for hold. The two clock trees
must match their insertion delays within 30 ps. The register file lives on
``axi_clk`` and the core reads its settings directly. Core-side counters and
status are read directly too, and histogram accesses use a request and
acknowledge handshake with the histogram unit.

Each domain has an active-low reset port (``core_rst_n``, ``axi_rst_n``) with a
two-stage synchronizer on its own clock, so the internal reset both asserts and
releases on a clock edge. Every other flop takes it as a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset, and it is timed like any
other signal. Every clock gate's enable includes the reset, so gated flops are
reset too. The AXI side learns that the core is in reset from a ``core_clk``
flop.

A core reset alone aborts the running pass without binning it, empties both
slots, restarts the sampling count and clears the six counters, the status and
``IRQ_STATUS``. Histogram contents are kept, and a clear in progress stops. While
the core is in reset, AXI accesses to core-side addresses complete with SLVERR,
and the AXI-side registers keep their values, so the monitor runs again as soon
as the core reset ends.

An AXI reset alone returns the registers to their reset values, which disables
the monitor and masks the interrupt. The core then finishes the running pass,
bins it, empties both slots and starts nothing new until firmware enables it.
Core-side counters, status and histograms are kept. Neither port accepts a
transfer while the logic behind it is in reset. The exact cycles are given in
the interface specification, section Resets.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Scan is full: every flop except the
synchronizer flops is a scan flop, in 8 chains (``scan_in[7:0]`` to
``scan_out[7:0]``) balanced within 5%. The chains are stitched in layout, and the
RTL drives ``scan_out`` with 0. A chain changes clock domain at most once, through
a lockup latch. Clock gates are ICG cells (``ICGx1_ASAP7_75t_L``) behind the
``imm_clock_gate`` wrapper, with their test enable on ``scan_en``. ``scan_mode``
holds both synchronized resets inactive, and is held at 1 in shift and at 0 in
func. In shift both clocks run at 100 MHz and every scan port has 3.0 ns outside
the block.

Scan enable in shift mode
-------------------------

The functional constraints hold ``scan_en`` at 0, so every repair of the
layout flow, the post-route hold stage included, leaves the ``scan_en`` tree
untimed. In shift mode, where ``scan_en`` is an input timed against both
clocks, the first branch of that tree missed hold: the port's first buffer
(x = 11.9 um) drives SE pins of ``u_decoder.sign_read_register`` within 40 ps,
while their clock comes late through the decoder's datapath clock gate, so they
missed by up to 34.4 ps at SS and 33.4 ps at FF. The tree's slowest pin also
had 0.319 ns of slew against the 0.32 ns limit, since the flow's repair leaves
nets under case analysis alone.

A shift-mode step therefore follows the post-route hold stage
(``flow/shift_repair.tcl``, stage 5_4_shift). It reads the routed block in a
session of its own with the shift constraints alone, because sourcing them on
top of the functional ones leaves ``scan_en`` constant. Every cell and net
outside the ``scan_en`` tree is held, and the tree's slew is repaired first
(20% under the limit, as in the flow), then its hold to the flow's 5 ps margin
at both corners. The new cells are legalized with every other cell locked, and
only their nets are routed again. The step stops with an error if a shift hold
end stays under the margin. In functional mode the tree is constant, so the
functional timing keeps its figures, and the stages before the step are
unchanged.

On the release 1.1 base the step adds seven BUFx2 on the ``scan_en`` port's
net beside the first buffer and one slew buffer, and resizes one buffer (run
013). The tree's slew is then held to 0.304 ns at SS, 5% under the limit, by an
own check on the flow's extraction (``make scan_enable_slew``).

Floorplan
---------

Size
~~~~

The macro area follows from the LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 10 16

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 5
     - 7,022.4
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 10
     - 2,809.0
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
     - 7
     - 1,638.6
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 1
     - 1,556.1
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 1
     - 351.1
   * - all
     -
     -
     - 24
     - 13,377.1

The plan estimated 45,100 instances and 7,900 um2 after synthesis. The first
synthesis (run 001) gives 51,932 instances and 8,141 um2 of cells, so the
planned size is corrected to about 52,000 instances after synthesis. The lanes
are over the estimate because each holds 158 flops, and capture because of its
two tap register stages and 64 stress multipliers. At 32 lanes the total would
fall to about 36,000, further from the specification's estimate of 50,000, so
LANES stays at 64.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - instances (plan)
     - instances (run 001)
   * - capture and stress
     - 6,000
     - 8,853
   * - rotator
     - 4,500
     - 5,231
   * - 64 lanes, with their read-sign delay
     - 23,600
     - 27,616
   * - decoder memory ports, schedule and control
     - 4,500
     - 6,071
   * - syndrome check
     - 1,000
     - 1,101
   * - histograms
     - 2,000
     - 1,838
   * - registers and AXI
     - 3,000
     - 1,204
   * - clock gates and synchronizers (run 001 counts the clock gates in their units)
     - 500
     - 18
   * - total
     - 45,100
     - 51,932

Utilization counts standard cells, tap cells and macros over the core area. The
outline is set from the cell area of the synthesized netlist, with the scan flops
and taps included, and fixed at RTL freeze. The netlist's 8,373 um2 of cells,
1,186 um2 more once the 16,274 flops become scan flops, about 270 um2 of taps and
tie cells and the 13,377 um2 of macros make 23,209 um2. At 42% that needs
55,260 um2. With 0.054 um sites and 0.27 um rows, a core of 6,153 sites by 616
rows (332.262 x 166.320 um, 55,262 um2) is the nearest rectangle of about 2:1
with the long edge south. The die adds 2.16 um on every side (336.582 x
170.640 um, 57,434 um2). That margin is a multiple of both the row height and the
M4 pitch, so macros on the row grid also have their M4 pins on tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline (run 005)
     - width x height (um)
     - area (um2)
   * - die
     - 336.582 x 170.640
     - 57,434
   * - core, 2.16 um inside the die
     - 332.262 x 166.320
     - 55,262

In run 005 the block measures 42.2% at the floorplan, 42.8% after placement and
44.7% after routing, with 51,884 cells synthesized and 70,602 standard cells
routed (taps and fill aside). The shrunk revision removes 16.848 um of the width,
which raises utilization to 47.1% (section Shrunk revision, run 009).

Arrangement
~~~~~~~~~~~

Coordinates are in um from the die's south-west corner. Macros are placed on a
grid of one site (0.054 um) in x and 2.16 um in y, the least common multiple of
the row height and the M4 pitch.

.. code-block:: text

   x (um) 0         74.4    110.9                    245.6         290.1 301.2      336.6
   170.6  +-------------------+------------------------+-------------+-----+----------+
          | SGN0-1, ITH       | POST0-7, four facing   | TRJ0  TRJ1  |     | east     |
          | (y 125..168)      | pairs (y 134..168)     | facing pair |     | tenth of |
          | AXI logic         +------------------------+             |     | the core |
          |                   | rotator band (26.7 um) |             |     | has no   |
          +-----------+       +------------------------+-------------+     | macro    |
          | CAP0-2    |stress | lanes 0 to 63, west    | (cells)           |          |
          |(y 17..101)|       | to east (60.8 um)      |                   |          |
          |           |       +-----------------+------+----------+        |          |
          |           |       | QF0-6, three    | check state     |        |          |
          |           |       | pairs and one   | (x 237..270,    |        |          |
          |           |       | (y 17..45)      | y 17..64)       |        |          |
    17.3  +-----------+-------+-----------------+-----------------+--------+----------+
          | first tap register stage, under the tap pins                              |
       0  +---------------------------------------------------------------------------+

The decoder is built as a sandwich in the column from x = 110.9 to 245.5 um. The
posterior row (y 133.9 to 167.5 um) sits north of the rotator band and the
lanes, and the Q FIFO row (y 17.3 to 45.3 um) sits south of them. Each posterior
pair lies over the 16 lanes whose P it holds, so the write-back stays local and
only the rotator crosses the array. The pairs repeat every 33.7 um, the width of
16 lanes: two register files of 8.37 um (8.36 um rounded up to whole sites), a
16.5 um pin channel and 0.43 um back to back. The seven Q FIFO macros stand as
three facing pairs under the first three posterior pairs, and the seventh takes
the west place of the fourth pair and faces the check state.

The sign pair serves all 64 lanes in every word, so it gains nothing from the
lane column. It sits as a facing pair at the west end of the north edge, back to
back with the iteration histogram (x 2.3 to 38.7 um together), beside the AXI
logic. The capture buffers (x 2.2 to 74.4 um, y 17.3 to 101.3 um) face east
toward the stress logic, which feeds the rotator at the west end of its band.
The trajectory pair (x 245.6 to 290.1 um, y 84.2 to 168.2 um) stands east of the
posterior row, and the check state (x 236.8 to 270.1 um, y 17.3 to 64.1 um) east
of the Q FIFO row.

The east column is placed from the keep-out inward. No macro may reach east of
90% of the core width (x = 301.2 um). The trajectory pair ends one 11 um channel
short of that line, and the four posterior pairs end where the trajectory pair
starts. Macros along the south edge stand at y = 17.28 um, above the 14 um band
of the first tap register stage and the 1.08 um macro halo, rounded up to the
placement grid.

Macros keep R0 or MY and are never rotated, because their pins are M4 stubs on
one side. Pairs face each other across a shared pin channel, which also leaves
room for the hold buffers at the macro inputs. The channel is 11.0 um for the
capture buffers, the sign pair and the trajectory pair, and 16.5 um for the
decoder's pairs and the check state. With 11 um the router left 892 M4 spacing
faults between the pin wires and the macros' own M4 supply stripes at the middle
posterior pairs, whose channels also carry the lanes' write-back and read wires.
The check state gets the wider channel too, because it brings 521 pins to its
46.8 um edge, nearly twice as dense as a register file. Back-to-back macros
stand 8 sites apart, because widths rounded up to whole sites would leave only
10 nm between their obstructions. Each register file is shifted east by up to
seven sites so that an M5 track crosses its pins a few nm inside their inner
end, which avoids spacing faults against the macro's M4 supply stripes. Macros
block M1 to M4 only, so M5 to M7 route over them. Signals route on M2 to M7.

Rotator band
~~~~~~~~~~~~

The rotator sets the band's height. With the lanes in a line, a rotation by d
sends d wires across the middle of the band and d more as wrap wires, so the
levels with shifts 1, 2, 4, 8 and 16 carry 2 x 31 = 62 wires a bit, and the
level with shift 32 carries all 64. Over 8 bits that is 8 x 126 = 1,008 wires.
The stressed LLRs for lanes 32 to 63 add 32 x 6 = 192, so about 1,200 wires
cross the middle. The horizontal layers give 27.8 tracks per um on M2, 20.8 on
M4 and 15.6 on M6, 64.2 in all. We count 70% of them as free for the rotator,
after the router's reduction and the rails, which leaves 45 tracks per um, so the
band needs 1,200 / 45 = 26.7 um. Long wrap wires on M6 over the posterior row
can make it shorter. Below the band the lanes have 60.8 um of height. In run 005
the standard cells fill the 134.8 x 86.5 um of lanes and band to 48% after
placement and 52% after routing (fill and decap cells aside).

Pins and port budgets
~~~~~~~~~~~~~~~~~~~~~

Both taps are on the south edge in the main decoder's order, 468 pins on M5. They
stand 13 tracks (0.624 um) apart, from x = 2.17 to 293.58 um, inside the west
90% of the edge (x = 302.9 um). AXI4-Lite (114 pins) is on the north edge above
the AXI logic, on M5, 16 tracks (0.768 um) apart from x = 2.17 to 88.96 um.
Clocks, resets and scan (22 pins) are at the middle of the west edge (y 76.9 to
93.0 um), and ``irq`` and the three status outputs at the middle of the east edge
(y 83.82 to 86.12 um), both on M4 with 16 tracks (0.768 um) between pins. The
exact order is in the interface specification, section Pin order.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - path
     - inside (ps)
     - derivation
   * - LLR tap to first flop
     - 590
     - 1,000 - 380 - 30
   * - decision tap to first flop
     - 570
     - 1,000 - 400 - 30
   * - AXI input to flop, flop to AXI output
     - 940
     - 2,000 - 1,000 - 60
   * - flop to ``irq``, ``status_*``
     - 470
     - 1,000 - 500 - 30
   * - core_clk to axi_clk
     - 920
     - 1,000 - 60 - 20
   * - axi_clk to core_clk
     - 950
     - 1,000 - 30 - 20
   * - SRAM read data to its register
     - 730
     - 1,000 - 240 - 30 (218 ps plus the 10% derate)
   * - scan ports in shift
     - 6,940
     - 10,000 - 3,000 - 60

Each tap bit goes straight into a flop within a few microns of its pin, in the
14 um band along the south edge, and a second register stage sits beside the
capture buffers. The interrupt and status outputs come straight from flops near
the east edge, and the clock insertion delay to those flops is spent from their
470 ps. SRAM read data is registered before any logic. The macro views give 50 ps
setup and hold (55 ps with the derate), and hold at FF needs about 50 ps of delay
at every macro input, so room is left beside each macro's pins for hold buffers.
Cells are LVT, with SLVT allowed on at most 32% of instances.

Outline change
~~~~~~~~~~~~~~

No macro is placed in the east tenth of the core (east of x = 301.2 um), and
the eastern fifth of the die (east of x = 269.3 um) is kept at low cell density,
so that the strip of 5% can be removed by moving cells and buffering. North and
south pins and the M9 supply straps already lie in the west 90%, and the east
pins sit at the middle of their edge, so only the east pins move with the edge.
The change itself is described in section Shrunk revision.

Power grid
----------

The grid has M1 rails with M2 followpins, M5 and M6 straps over the cells and
macros, and an M8 and M9 mesh. The M9 straps are the block's supply pins. They
lie in the west 90% of the width, like the signal pins, and M8 carries the supply
into the east strip, so the outline change leaves every supply pin in place. The
M4 power stripes of every macro are strapped from M5.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row boundary
   * - M5
     - vertical
     - 0.12 um, a VDD and VSS pair every 5.4 um, full core height
   * - M6
     - horizontal
     - 0.288 um, a VDD and VSS pair every 5.4 um, full core width
   * - M8
     - horizontal
     - 1.6 um, a VDD and VSS pair every 21.6 um in the gaps between the M6
       pairs, full core width
   * - M9
     - vertical
     - 1.6 um, 14 VDD and 14 VSS alternating every 10.8 um, from x = 3.36 to
       296.56 um at full core height (the supply pins)

The M5 to M8 via stacks have at most six rows, because a full-width stack leaves
an M6 piece wider than M6 may be.

Static IR drop must stay within 3% on each rail (about 19 mV at 0.63 V). This is
the block's share of the chip's drop, counted from its M9 pins. For the analysis
the macros dissipate the specification's figures, 70 mW in all (about 111 mA at
0.63 V), on top of the cell power from the workload run's activity.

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
   * - all
     -
     - 24
     - 70

The kit's macro Liberty has its own clock energy (1.345 pJ an edge, 2.7 mW a clock
pin at 1 GHz), which the sign-off power would add on top. The analysis therefore
reads copies of the macro Liberty without power tables, made at build time, so
the figures above are all the macro power there is.

Shrunk revision
---------------

After base sign-off the east neighbour, the channel's soft-output detector, grew,
and the chip plan takes a strip of 5% of the block's width off the east edge, at
full height. The shrunk revision ``imm_shrink`` is made by an ECO on the routed
base database. The base RTL, scripts and database stay as they are, so make still
rebuilds the base, and the shrunk revision has its own sign-off configuration
with the same limits.

Outline
~~~~~~~

The strip is 5% of the base die width, 0.05 x 336.582 = 16.829 um, or 311.65
sites of 0.054 um. We cut whole sites, and the least whole number of sites not
under 5% is 312, so die and core lose 16.848 um at the east edge and keep their
height.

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
   * - core (um)
     - 332.262 x 166.320
     - 315.414 x 166.320
   * - core sites x rows
     - 6,153 x 616
     - 5,841 x 616
   * - core area (um2)
     - 55,262
     - 52,459.7
   * - east core edge, east die edge (x, um)
     - 334.422, 336.582
     - 317.574, 319.734
   * - utilization after routing
     - 44.7% (run 005)
     - 47.1% (run 009)

The cells and macros stay the same, so utilization rises by the ratio of the core
areas, 55,262 / 52,460 = 1.053. The routed base's 44.7% becomes 47.1% (run 009).
The one buffer that the ECO adds for shift-mode hold (0.26 um2, run 011) leaves
that figure as it is.

What may move
~~~~~~~~~~~~~

Only cells and macros east of x = 269.266 um, the eastern fifth of the base die
(0.8 x 336.582 um), may move, and buffers may be added there. Everything west of
that line keeps its place and orientation. No macro needs to move. The
easternmost, the trajectory histogram ``u_histogram.u_traj_hist_1``, ends at
x = 290.122 um, well inside the new core edge, and the check state, which
crosses the line by 0.8 um, stays where it is. Cells in the removed strip are
moved west and legalized inside the eastern fifth.

The netlist must stay equivalent to the frozen one, and only buffers and cell
sizes may differ.

Pins
~~~~

North, south and west pins keep their layers and coordinates exactly. The four
east pins move with the edge to x = 319.734 um and keep layer M4, their y (83.82
to 86.12 um), their order and their spacing. The ten easternmost tap pins
(``llr_data[376]`` to ``dec_data[63]``, x = 287.96 to 293.58 um) then lie east of
90% of the new south edge (287.76 um). They stay where they are, because the
chip's pin plan holds north and south pins to the base's line from the start.

Grid, rows and taps
~~~~~~~~~~~~~~~~~~~

The grid's M1, M2, M5, M6 and M8 shapes are cut back to the new core edge. Each
rail's M1 to M2 via is one row of cuts along the rail, so a row that crosses the
new edge is replaced by a shorter one from the same west end, or the cells on
that rail lose the grid. The M9 pin straps end at x = 296.56 um and stay as they
are, so both revisions have the same supply pins. Every row ends at the new core edge, the tap cells of the
removed strip go with it, and a tap cell is placed at each new row end so that
the east end of every row stays tapped.

Clock tree, routing and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is repaired only where its leaves moved, and the rest of both
trees keeps its buffers and wires. Nets touched by the move are rerouted
incrementally, and every other net keeps its wires. Timing is repaired in the
eastern fifth only, once with the functional constraints and once with the
shift constraints, each in a session of its own. The shift session stops with
an error if a shift hold end stays under the 5 ps margin, because such a miss
lies in the west and must be mended in the base (section Scan enable in shift
mode). On the mended base neither session finds anything to repair.

Checks
~~~~~~

The floorplan check runs on the shrunk database with the base's lines: tap pins
west of 302.9 um and macros west of 301.2 um. It reads the core from the shrunk
database and uses the shrunk revision's utilization target. A pin comparison
with the base must show no difference on the north, south and west edges,
supply pins included, and the east pins in the same order, layer and spacing.
The shrunk database then signs off to the same limits as the base, with the
south-edge pin order unchanged. Runs 009, 011 and 013 are the records.

Revision imm_shrink_eco1
------------------------

Firmware needs an interrupt for a miscorrection, so that it need not poll
``MISCORRECTIONS``. The revision ``imm_shrink_eco1`` adds bit 3 MISCORRECTION
to ``IRQ_STATUS``, bit 3 to ``IRQ_ENABLE`` and reads ``ID`` as 0x494D4D02 (the
interface specification, section Register map, gives the differences). The
event is the one-cycle pulse from the histogram unit's ``miscorrection_event``
flop, the same pulse that ``MISCORRECTIONS`` counts, which now also goes to
the register unit. Ports, memories, clocks, resets and modes are unchanged.

The block has no spare cells, so the change is an all-layer ECO on the routed
``imm_shrink`` database. ``rtl/`` and ``tb/`` stay as released, so that ``imm``
and ``imm_shrink`` rebuild as they are. The change is a pair of patches in
``eco/miscorrection_irq`` that ``make eco1_sources`` applies to copies under
``build/eco1``, and ``design_eco1.json`` names those copies. The patched copy,
synthesized with the same script, is the reference netlist of the revision.

Logic
~~~~~

Six registers change their function: the two new flops (``IRQ_STATUS[3]`` on
``core_clk``, ``IRQ_ENABLE[3]`` on ``axi_clk``), ``irq``, and bits 0, 1 and 3
of ``s_axi_rdata``, which carry the new ID bits and the new register bits.
``scripts/eco_cones.py`` traces each one's data input back through the
reference netlist to register, memory and port pins, whose names both netlists
share. It stops early at a reference net that the routed netlist already has.
Candidate nets are found by simulating both netlists on the same random
values, and each candidate is proven equal by an SMT solver before it is used.
Simulation alone is not enough here: the write enable of ``IRQ_ENABLE`` and
the reset term differ only when a rare address decode is true, and two such
candidates failed the proof. What is left is 48 cells, mostly the read
multiplexer of the three data bits, which synthesis grouped differently from
the released netlist.

The ECO stage (``make eco1``) then works on the routed database in steps,
each saving a database:

* ``8_1_logic`` adds the two flops as SDFHx1 on the clock nets of the
  registers of the next lower bit, and the 48 cells, reconnects the six D
  pins and removes the 49 cells that nothing reads any more (the old read
  multiplexer cells of those bits, the old ``irq`` gate, and their buffers).
  Each new cell goes to the mean place of the cells it connects to, and the
  new cells are legalized with every start cell locked, so no start cell
  moves. The nets whose pins changed lose their wires.
* ``8_2_scan`` puts both flops into chain 7, the one chain that holds both
  clocks: the core flop ahead of the nearest core flop of the chain, the AXI
  flop ahead of the nearest AXI flop, behind the lockup latch. Chain 7 grows
  from 2,047 to 2,049 flops and still inverts, the other seven chains keep
  2,046, and the chain list is written by tracing the chains in the database.
* ``8_3_route`` routes the nets without wires and keeps every other wire.
* ``8_4`` and ``8_5`` repair setup, hold, slew and capacitance in functional
  and then in shift mode, each in a session of its own, with every cell
  outside the change held. The functional session adds the hold buffers that
  the removed cells had carried on the new data paths.
* The last step puts the fill back, and the stock final report and GDS merge
  follow.

Checks
~~~~~~

The revision signs off against its own configuration,
``signoff/imm_shrink_eco1.toml``, with the same limits. Its ``frozen`` table
starts from ``imm_shrink``'s final database and keeps pins, pin order,
outline, placement and clock tree, with the two new clock sinks and the
removed cells excepted. Its goals bound the die area and the change's size.
Equivalence proves the ECO netlist equal to the patched copy's synthesis, and
the RTL check holds it to the patched RTL. The own checks compare the layout
with ``imm_shrink`` (pins on all four edges, and every start cell outside the
change's lists in its master and place), run the floorplan check with the
shrunk revision's targets, the scan shift test, the clock report and the scan
enable slew check.

Revision imm_1g1
----------------

The chip gets a faster grade that runs the read channel at 1.1 GHz. Revision
``imm_1g1`` is ``imm_shrink_eco1`` closed at core_clk 0.909 ns and axi_clk
1.818 ns (still 2:1 from one source) at SS, with hold at every corner, by a
timing ECO on its routed database. Function, ID (0x494D4D02), ports, pins,
outline, memories, scan chains, modes, reset and the 100 MHz shift clock are
those of ``imm_shrink_eco1``. Setup only gains at the slower clock, and hold,
slew, the tree and the grid do not depend on the period, so the same layout
serves the 1.0 GHz grade too; a timing run of it against the released limits
shows that before any document relies on it.

Budgets
~~~~~~~

The outside delays keep their absolute values: the main decoder, the AXI
interconnect and the interrupt controller are the same circuits, and their
clock-to-output does not shrink with the block's clock. The time left inside
the block shrinks by the whole period change.

=======================================================  ============  ============
path                                                     1.0 GHz       1.1 GHz
=======================================================  ============  ============
core_clk register to register (period less 30 ps)        970 ps        879 ps
LLR tap to its first register (less 380 and 30 ps)       590 ps        499 ps
decision tap to its first register (less 400 and 30)     570 ps        479 ps
AXI4-Lite in or out (axi_clk period less 1.0 ns, 60)     940 ps        758 ps
core_clk and axi_clk (one core period less 80 or 50)     920 or 950    829 or 859
asynchronous reset pins to their synchronizers           1000 ps       909 ps
irq and status after the mean clock arrival (less 530)   470 ps        379 ps
scan shift                                               10 ns         10 ns
=======================================================  ============  ============

Hold uncertainty stays 10 ps, and the port budgets still count from the mean
clock arrival at the port registers. The functional constraints take the core
period from ``IMM_CORE_PERIOD_PS`` (1,000 ps when unset) and derive the AXI
period and the reset pins' bound from it; the grade's sign-off mode and every
step of its ECO set it to 909, so the released revisions read exactly their
released constraints and the grade cannot drift from them. The shift
constraints do not change.

Method
~~~~~~

``imm_shrink_eco1``'s worst core_clk path at SS kept +54.5 ps at 1.0 ns
(``miscorrection_event`` to ``MISCORRECTIONS`` bit 24), so at 0.909 ns it
misses by about 36.5 ps; its launch flop is an SDFHx1. The ECO starts by
counting the failing endpoints by unit and margin, with the flavour and drive
of the cells on their worst paths, because their number and make-up decide the
method. ``make 1g1`` then works on ``imm_shrink_eco1``'s final database in
steps, each saving a database:

* ``9_1_setup``, in functional mode, applies the levers in the order of their
  cost, each only to what still fails: the launch flops of failing paths take
  the strongest drive of their kind and flavour that gains; a hold buffer
  that sits on a segment that a failing path shares with the short path that
  needed it moves onto that short path's branch, where hold at the endpoint
  keeps its margin; gates are sized and their like pins swapped; LVT cells
  still on failing paths become SLVT; buffering and gate cloning come last.
  Registers are resized, never cloned, since a copy would be a new clock
  sink and need a place in a scan chain. No buffer is removed and no logic
  is rebuilt.
* ``9_2_hold`` and ``9_3_shift`` repair hold at both corners, in functional
  and then in shift mode, each in a session of its own, with setup held, and
  in shift mode the slew of the ``scan_en`` tree.
* ``9_4_finish`` puts the fill back, writes the chain list by tracing the
  chains in the database, and writes the constraints as the timer holds them;
  the stock final report and GDS merge follow.

In every step the new, resized and moved cells are legalized with every other
cell locked, and only the nets of changed cells are routed again. The clock
tree is not touched. Each step writes its routed database and reports its
worst slacks, met or not, so that sign-off judges the result. The fastest
core_clk period reached at SS (the period less the worst setup slack of
core_clk register-to-register paths) is recorded as a figure, not a target.

Power rises with the clock: at the specification's macro figures scaled to
1.1 GHz (77 mW in all) and the logic's power scaled the same way, the
workload draws about 115 mW at TT, and the static drop scales from 2.43% to
about 2.65%, under the 3% limit with the grid unchanged.

Checks
~~~~~~

The revision signs off against ``signoff/imm_1g1.toml``, which includes the
grade's limits (those of the specification at the new periods, the shrunk
outline as the die-area goal and the macro power scaled to 1.1 GHz). Its
``frozen`` table starts from ``imm_shrink_eco1``'s final database and keeps
pins, pin order, outline, logic and clock tree, and its goals bound the
change's size. Equivalence proves the ECO netlist equal to the patched copy's
synthesis. The own checks compare the layout with ``imm_shrink_eco1`` (pins
on all four edges, the pin plan, the chain list, and every start cell outside
the change's lists in its master and place), run the floorplan check with the
shrunk revision's targets and the SLVT share, the scan shift test, the clock
report and the scan enable slew check. ``signoff/imm_1g1_at_1g0.toml`` times
the same layout against the released limits.

Spare cells and a metal-only change
-----------------------------------

The chip freezes its base layers (cells, their places and the fill) before
its metal layers, so a late fix must be made by rewiring cells that are
already there. Two revisions give the block that ability and use it once.
``imm_spare`` is ``imm_1g1`` with groups of unused cells placed into empty
sites of its routed database, and its base layers are the chip's from
release 4.0 on. ``imm_metal_eco1`` is ``imm_spare`` with the interrupt test
register ``IRQ_SET`` and ID 0x494D4D03 made in metal and via layers only.
A third, ``imm_metal_eco2`` (section Second metal-only change), uses the
spares again, and its metal and via layers are the chip's from release 5.0
on. All are held to the 1.1 GHz grade's limits, and all three layouts also meet the
1.0 GHz limits, since the chip uses one layout for both grades.

Spare groups
~~~~~~~~~~~~

A group is 13 LVT cells with their own tie cells. Fractional drives stay
barred, as in the flow, because their pins are hard to reach.

=========================  ======  ==========================================
cell                       count   use in a change
=========================  ======  ==========================================
NAND2x1, NOR2x1            2 each  any small function, with the inverters
INVx2                      2       polarity, or a small buffer pair
AOI22x1, OAI22x1           1 each  a two-input mux or an and-or term
XOR2x1                     1       a bit flip or a compare
BUFx4f                     1       a long wire or a fanout split
SDFHx1                     1       a new register bit, the design's own flop
TIELOx1, TIEHIx1           1 each  the tie-off, and a constant for a change
=========================  ======  ==========================================

The cells are 5.562 um of one row (1.50 um2). Every input of a group is on its
TIELO, so every output is static and nothing toggles. Outputs are open, and
the TIEHI drives nothing until a change needs a 1. The spare flop's D, SI, SE
and clock pins are on the TIELO as well, so the clock tree does not change.
The spare flops are in no scan chain, so the scan shift test and the
floorplan check's scan rule leave out flops named ``spare_`` and the test
checks that each of them has those four pins tied low. Names are
``spare_gNNN_ROLE``, so the ``[frozen]`` exception and the metal change find
the cells by pattern.

The sites come from ``scripts/spare_sites.py`` on ``imm_1g1``'s final DEF.
Fill counts as free, while every other cell, each macro and its 1.08 um halo
are kept clear. The pin channels come first. A channel is a gap of 2 to 25 um
between two macros side by side into which at least one of them turns its
pins. Each channel gets groups evenly along it, at most 40 um apart, between
the rooms of the hold buffers at its pin edges. A room is the distance from
the pin edge within which half of the channel's hold buffers stand (1.5 to
3.7 um), because the buffers spread over the whole channel. Then each 20 um
tile of the core that holds logic gets a group at the area-weighted centre of
its logic, unless a channel group already stands in it. A group takes one row
where a free run is long enough, or else two or three rows stacked, split
between cells. The router met the first pilot's flop under a signal wire on
M2 and left two shorts there, so a cell with M2 shapes (SDFHx1, XOR2x1) never
stands under a signal wire on M2, and sites under less M2 wiring are
preferred.

The result is 115 groups, 18 of them in the twelve pin channels, with 1,495
cells and 172.7 um2. The function's utilization stays 47.1%, and the spares
add 0.33% of the core. The largest Manhattan distance from a logic cell to
its nearest group is 30.5 um, 1,629 of the 70,617 logic cells are farther
than 20 um and 272 farther than 25 um (run 021). That is more groups than the
80 to 90 first estimated, because every tile that holds logic, even a few
isolated buffers at the east edge, gets one, which keeps the reach near the
20 um pitch.

The pitch follows from what a spare gate adds to a path. The pilot measured
it at the slow corner on placement parasitics (``make spare_reach``, run
020), with a spare gate of one group driving one logic input at a distance:

=========  ==========  =========  ===========  ==========
distance   spare gate  wire load  gate delay   wire delay
=========  ==========  =========  ===========  ==========
10 um      NAND2x1     2.3 fF     34.8 ps      0.5 ps
20 um      NAND2x1     4.1 fF     43.3 ps      1.7 ps
40 um      NOR2x1      7.6 fF     78.8 ps      5.7 ps
80 um      NOR2x1      14.4 fF    131.5 ps     20.1 ps
=========  ==========  =========  ===========  ==========

The wire itself costs little. Its load slows the weak spare gate, and the
slow edge slows the next gate too. With a 20 um pitch a change's gate sits
at most about 20 um from its loads, which costs about 45 ps a stage, against
the hundreds of picoseconds that the changed paths below have to spare. A
pitch of 40 um would double that and make a chain of three spare gates cost
about a quarter of a nanosecond.

The groups go into ``imm_1g1``'s routed database in ``make spare``. No start
cell moves. Fill is taken out only where a group stands, and put back around
it. The router reroutes neighbours and clock trunks when it is given a routed
database, so ``eco/held_route.tcl`` routes the tie nets in a scratch session
of the DEF in which every other routed net has become special wiring, and
``scripts/splice_def.py`` takes only the tie nets' wiring back into the
revision's DEF. The sign-off then counts exactly the 115 tie nets as
rerouted, and both modes are timed at SS and FF after routing, clock nets
included.

Metal-only change
~~~~~~~~~~~~~~~~~

The change is a patch of the RTL on top of the interrupt ECO's patch
(``eco/irq_set/rtl.patch``). ``IRQ_SET`` takes the free code 7 of the
core-side target, so no register bit is added. A write to it clears the read
data as an error response does, which keeps the 32 read data registers as
they were, so that only eleven registers change their next state:
``irq_status[3:0]``, ``core_target[2:0]``, ``core_strobe``, ``s_axi_bresp[1]``,
``s_axi_rresp[1]`` and ``s_axi_rdata[0]``. ``scripts/changed_registers.py``
finds them by simulating ``imm_spare``'s netlist and the synthesis of the
patched RTL on shared random values of every register, memory and port, and
the change stops unless they are exactly the registers that the patch takes
over.

Each of these registers keeps its present data net, and the change adds one
term to it. ``eco/irq_set/patch.v`` gives the terms over the start netlist's
register outputs (the scan flops give QN), the reset synchronizers' second
stages and the netlist's own inverted ``scan_mode``, taken next to the
register slave, because a wire from the ``scan_mode`` pin runs beside the
``core_clk`` root and delayed the whole tree by 5.5 ps in a first build (run
022):

===============================  ============================================
registers                        new next state
===============================  ============================================
``irq_status[i]``                old, or set by a core pulse of target 7 with
                                 ``WSTRB[0]`` and data bit i, outside a core
                                 reset
``core_target[2:0]``             old, or 7 at offset 0x24 outside an AXI reset
``core_strobe``                  old, or a write to 0x0024 outside both resets
``s_axi_bresp[1]``,              old, but 0 for an access to 0x0024 outside
``s_axi_rresp[1]``               both resets (OKAY)
``s_axi_rdata[0]``               old, or 1 for a read of 0x0000 outside an AXI
                                 reset (the ID's new bit)
===============================  ============================================

Synthesis maps the patch onto the groups' logic cell types alone, which gave
67 cells (25 NAND2x1, 24 NOR2x1 and 18 INVx2). ``scripts/spare_assign.py``
finds each cell's wanted place as the mean of what it joins, settled over
the patch, and gives the cells their spares one by one, the cells nearest to
fixed points first, each the nearest free spare of its type.
``eco/metal_logic.tcl`` then rewires the spares and the eleven data pins by
query. Nothing is placed, moved, resized or removed, the fill is untouched,
and no legalization, sizing or Vt step runs. The nets whose connections
changed are routed with every other wire held, as for the tie nets. A timing
miss could be mended only with nearer spares or spare buffers on the wire.

The changed paths and what the grade leaves for them:

==========================================================  =============
path                                                        budget
==========================================================  =============
AXI write data and target into IRQ_STATUS (less 50 ps)      859 ps
events into IRQ_STATUS through the set term (less 30 ps)    879 ps
IRQ_STATUS to the AXI read data (less 80 ps)                829 ps
ID and IRQ_SET read-out and decode on axi_clk (less 60 ps)  1,758 ps
==========================================================  =============

Both revisions are judged with the grade's limits file. ``imm_spare``'s
``frozen`` table starts from ``imm_1g1``'s final database and keeps pins, pin
order, outline, placement, logic and the clock tree, with the spare cells
excepted. ``imm_metal_eco1``'s starts from ``imm_spare``'s and keeps pins,
pin order, outline, base layers and the clock tree. Equivalence proves
``imm_spare`` equal to the interrupt ECO's synthesis, since no spare drives
anything, and ``imm_metal_eco1`` equal to the synthesis of the twice-patched
RTL.

Second metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``imm_metal_eco2`` mends the capture rule of Passes, samples and
stalls, Sampling, on ``imm_metal_eco1``'s routed database with the spares that
the first change left free. In the earlier RTL the capture counted a sample
as gone in the cycle of its 72nd decision beat, so a due start in that cycle
was captured. Its first LLR write and the sample's last decision write then
reached the single-port buffer of word 35 in the same cycle, the LLR write
won, and the sample was compared against a stale word 35. With back-to-back
codewords and a small ``SAMPLE_INTERVAL`` this happens often enough to skew
the miscorrection rate.

The patch (``eco/last_decision/rtl.patch``, on top of the other two) adds
``~sample_complete`` to the capture of a start, so that start is dropped and
counted in ``DROPS``. We wrote it so that the fewest registers change: the
slot and tag registers still load on every start that finds a free slot,
because they are read only while a sample is pending and a dropped start
leaves them unused. Five registers change their next state, and
``scripts/changed_registers.py`` confirms exactly these five (with a fourth
block of values that holds the registers at the condition, ``guide.txt``,
since random values never meet it):

==========================================  ===================================
registers                                   new next state
==========================================  ===================================
``pending_state[0]``                        old, but 0 on a late start
``slot_full[0]``, ``slot_full[1]``          old, but the free slot stays free
``llr_write_s2``                            old, but 0 on a late start
``drop_increment[0]``                       old, or 1 on a late start
==========================================  ===================================

A late start is the old capture in the cycle that completes the waiting
sample. The first build took it from the data nets of ``llr_write_s2`` and
``sample_event``, which settle late because the completing sample's term
passes through the decision tag compare, and also muxed the tag and slot
registers. It missed setup at 0.909 ns by 494 ps. The patch therefore builds
the term from four nets of the capture logic that settle by about 730 ps
(the due start, the 72nd decision beat, no LLR tag restart and the core
reset, each found by simulating the start netlist against its function) and
the slot registers' outputs. Synthesis maps it onto 20 spares, with a spare
buffer on the long wire to the drop counter, and the 39 changed nets are
routed with every other wire held. The changed registers keep at least
+90 ps at SS on the flow's extraction, and the block's worst path is
``imm_metal_eco1``'s (run 025).

``imm_metal_eco2``'s ``frozen`` table starts from ``imm_metal_eco1``'s final
database and keeps pins, pin order, outline, base layers and the clock tree,
and equivalence proves it equal to the synthesis of the thrice-patched RTL.
It has the register map and ID of ``imm_metal_eco1``.
