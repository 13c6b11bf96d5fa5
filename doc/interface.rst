Uraninite-IMM interface specification
=====================================

The monitor (top module ``imm``) sees the main decoder through two input taps on
the south edge and is controlled by firmware through an AXI4-Lite slave on the
north edge. This document gives everything that is visible at the ports and in
the registers, and is the reference that the testbench is written from. The
decoding arithmetic and the rules for sampling, pairing and passes are in the
design plan, sections Numbers and rounding and Passes, samples and stalls.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. Both come from one
source, and every rising edge of ``axi_clk`` falls on a rising edge of
``core_clk`` at the block's pins, so the AXI side sees every other core edge.
Paths between the two are timed as related clocks, with no synchronizers. In
scan shift both clocks run at 100 MHz.

Ports
-----

Budgets give the external delay of the specification and, after the slash, what
is left inside the block for the first or last flop (period, less external delay,
less setup uncertainty). Every tap input goes straight into a flop, and every
AXI, interrupt and status output comes straight from a flop of its own clock.
In scan shift every port except the clocks has 3.0 ns outside and 6.94 ns inside.
Every port is timed with a BUFx2 driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 22

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ps)
   * - ``core_clk``
     - in
     - 1
     - \-
     - west
     - \-
   * - ``axi_clk``
     - in
     - 1
     - \-
     - west
     - \-
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - synchronized inside
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - synchronized inside
   * - ``llr_valid``, ``llr_sof``
     - in
     - 1
     - core_clk
     - south
     - 380 / 590
   * - ``llr_tag``
     - in
     - 8
     - core_clk
     - south
     - 380 / 590
   * - ``llr_data``
     - in
     - 384
     - core_clk
     - south
     - 380 / 590
   * - ``dec_valid``, ``dec_sof``
     - in
     - 1
     - core_clk
     - south
     - 400 / 570
   * - ``dec_tag``
     - in
     - 8
     - core_clk
     - south
     - 400 / 570
   * - ``dec_data``
     - in
     - 64
     - core_clk
     - south
     - 400 / 570
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - north
     - 1000 / 940
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - north
     - 1000 / 940
   * - ``irq``
     - out
     - 1
     - core_clk
     - east
     - 500 / 470
   * - ``status_busy``, ``status_capture``, ``status_error``
     - out
     - 1
     - core_clk
     - east
     - 500 / 470
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - both (shift)
     - west
     - 3000 / 6940
   * - ``scan_in``
     - in
     - 8
     - both (shift)
     - west
     - 3000 / 6940
   * - ``scan_out``
     - out
     - 8
     - both (shift)
     - west
     - 3000 / 6940

The module header lists the ports in this order: clocks and resets, ``llr_*``,
``dec_*``, ``s_axi_*``, ``irq`` and ``status_*``, then ``scan_*``. In functional
mode ``scan_en`` and ``scan_mode`` must be held at 0. The RTL drives ``scan_out``
with 0, and the chains are stitched in layout, after which each ``scan_out`` bit
shows the last flop of its chain. Its value in functional mode is therefore not
specified.

Pin order
~~~~~~~~~

North and south pins lie in the west 90% of their edges. On the south edge the
pins run west to east as follows:

1. ``llr_valid``, ``llr_sof``, ``llr_tag[0]`` to ``llr_tag[7]``, ``dec_valid``,
   ``dec_sof``, ``dec_tag[0]`` to ``dec_tag[7]``,
2. then for j = 0 to 63 the group ``llr_data[6j]`` to ``llr_data[6j+5]``
   followed by ``dec_data[j]``.

That is 468 pins, with each decision bit beside its LLR, in the main decoder's
own order. The AXI pins on the north edge are grouped by channel (AW, W, B, AR,
R) from west to east. The four interrupt and status pins sit at the middle of
the east edge. Clocks, resets and scan are on the west edge.

Taps
----

Beat format
~~~~~~~~~~~

A codeword of 4,608 bits arrives on each tap as 72 beats. Beat b (0 to 71)
carries block column b, so bit j of the beat is codeword bit 64b + j:

* ``llr_data[6j+5:6j]`` is the LLR of bit 64b + j, 6-bit two's complement
  (a positive LLR means bit 0),
* ``dec_data[j]`` is the main decoder's decision on the same bit (1 means bit 1).

A beat is taken at a rising edge of ``core_clk`` with ``*_valid`` high. Beats of
a codeword may have gaps of any length with ``*_valid`` low, and the taps have no
back-pressure. ``*_tag`` is the main decoder's codeword count (8 bits) and is
read only in a beat with ``*_sof`` high.

Framing
~~~~~~~

Each tap is framed on its own, and framing is checked only while the monitor is
enabled (``CTRL.ENABLE``). After an enable or a core reset no codeword is open.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - beat
     - outcome
   * - ``valid`` = 1, ``sof`` = 1
     - Opens a codeword (beat 0) with the tag of this beat.
   * - ``valid`` = 1, ``sof`` = 0, codeword open with fewer than 72 beats
     - Next beat of the open codeword.
   * - ``valid`` = 1, ``sof`` = 1 before the open codeword has 72 beats
     - The open codeword is malformed (``TAP_ERRORS`` + 1), and the new one
       opens.
   * - ``valid`` = 1, ``sof`` = 0 after 72 beats, before the next ``sof``
     - Extra beat. The first extra beat of a codeword adds 1 to ``TAP_ERRORS``,
       further ones add nothing. The codeword stays good and the beat is
       never written anywhere.
   * - ``valid`` = 1, ``sof`` = 0 with no codeword open
     - Ignored.
   * - any beat while disabled or in core reset
     - Ignored, with no count.

A malformed LLR codeword and a malformed decision codeword in the same cycle
add 2 to ``TAP_ERRORS``. Every tap error also sets ``IRQ_STATUS.ERROR``, as
given in Interrupt.

Which codewords are sampled, how a sample is paired with its decisions by tag,
and when a sample is dropped are given in the design plan, section Passes,
samples and stalls.

AXI4-Lite slave
---------------

The slave has a 16-bit byte address and 32-bit data, and has no protection or
cache signals. Address bits 1 and 0 are ignored, so an access always covers one
aligned word. Responses are OKAY (``2'b00``) and SLVERR (``2'b10``). Read data
is 0 with every SLVERR.

Handshakes
~~~~~~~~~~

* The write address and the write data are accepted independently, in either
  order or in the same cycle. The slave holds at most one of each. The write is
  performed once both are held, and its response follows on B.
* A read is performed once its address is accepted, and its data follows on R.
* One access is in progress at a time. Its response is held until the master
  accepts it, and only then is the next access performed. ``BVALID`` and
  ``RVALID`` are never high together.
* Accesses are performed in the order in which they became complete at the slave
  (a read at its AR handshake, a write at the later of its AW and W
  handshakes). A read and a write that become complete at the same edge are
  performed write first.
* Ready outputs may be low for any number of cycles, and the response latency
  is not fixed. A histogram access waits for the histogram unit (for up to a
  whole clear) and has no timeout.

Write strobes
~~~~~~~~~~~~~

``WSTRB`` is honoured byte by byte on every register and counter, so a byte
with its strobe low keeps its value. A register or counter write with
``WSTRB`` = 0 changes nothing and returns OKAY. A histogram write whose ``WSTRB`` is not ``4'b1111`` is not done
and returns SLVERR.

Errors
~~~~~~

* An address that is not in the register map returns SLVERR.
* A write to a read-only register is ignored and returns OKAY.
* An access to a core-side address while the core is in reset returns SLVERR and
  has no effect (see Resets below).

Register map
------------

Core-side registers live in the core clock domain and are read and written
directly over the related-clock paths. The core-side addresses are ``STATUS``,
``IRQ_STATUS``, the six counters and both histogram windows. All other registers,
``COMMAND`` included, are on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 9 12 35

   * - offset
     - name
     - access
     - side
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - AXI
     - 0x494D4D01
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - AXI
     - 0
     - [0] ENABLE
   * - 0x0008
     - ``COMMAND``
     - WO, reads 0
     - AXI
     - \-
     - [0] CLEAR, a 1 starts a histogram clear (ignored while one runs)
   * - 0x000C
     - ``STATUS``
     - RO
     - core
     - 0
     - [0] BUSY, [1] CAPTURE, [2] CLEARING, [3] SLOT0_FULL, [4] SLOT1_FULL
   * - 0x0010
     - ``SAMPLE_INTERVAL``
     - RW
     - AXI
     - 16
     - [15:0] N, 0 acts as 1
   * - 0x0014
     - ``MAX_ITER``
     - RW
     - AXI
     - 8
     - [4:0] iteration limit, 0 acts as 1
   * - 0x0018
     - ``SETTING_ENABLE``
     - RW
     - AXI
     - 0x01
     - [7:0] one bit a setting
   * - 0x001C
     - ``IRQ_ENABLE``
     - RW
     - AXI
     - 0
     - [2:0] enables of the ``IRQ_STATUS`` bits
   * - 0x0020
     - ``IRQ_STATUS``
     - RW1C
     - core
     - 0
     - [0] CLEAR_DONE, [1] SAMPLE_DONE, [2] ERROR
   * - 0x0040 + 4s
     - ``SETTING_s`` (s = 0 to 7)
     - RW
     - AXI
     - 0x00001F08
     - [3:0] SCALE in eighths, [12:8] CLIP
   * - 0x0080
     - ``SAMPLES``
     - RW
     - core
     - 0
     - ready samples
   * - 0x0084
     - ``DROPS``
     - RW
     - core
     - 0
     - dropped samples and due codewords
   * - 0x0088
     - ``TAP_ERRORS``
     - RW
     - core
     - 0
     - malformed codewords and extra beats, both taps
   * - 0x008C
     - ``MISCORRECTIONS``
     - RW
     - core
     - 0
     - converged passes that differ from the main decoder
   * - 0x0090
     - ``ITER_CYCLES``
     - RW
     - core
     - 0
     - sum of iteration gaps in cycles
   * - 0x0094
     - ``ITER_PAIRS``
     - RW
     - core
     - 0
     - number of iteration gaps summed
   * - 0x1000 to 0x13FC
     - ``ITER_HIST``
     - RW
     - core
     - none
     - iteration histogram, see below
   * - 0x2000 to 0x3FFC
     - ``TRAJ_HIST``
     - RW
     - core
     - none
     - trajectory histogram, see below

Unused bits read 0 and ignore writes. Every other address is unmapped.

Revision imm_shrink_eco1
~~~~~~~~~~~~~~~~~~~~~~~~

The map above is that of the released revisions ``imm`` and ``imm_shrink``.
Revision ``imm_shrink_eco1`` adds a miscorrection interrupt and differs in
three registers only:

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - offset
     - name
     - ``imm``, ``imm_shrink``
     - ``imm_shrink_eco1``
   * - 0x0000
     - ``ID``
     - 0x494D4D01
     - 0x494D4D02
   * - 0x001C
     - ``IRQ_ENABLE``
     - [2:0] enables of the ``IRQ_STATUS`` bits
     - [3:0] enables of the ``IRQ_STATUS`` bits, [3] enables MISCORRECTION
   * - 0x0020
     - ``IRQ_STATUS``
     - [0] CLEAR_DONE, [1] SAMPLE_DONE, [2] ERROR
     - [0] CLEAR_DONE, [1] SAMPLE_DONE, [2] ERROR, [3] MISCORRECTION

MISCORRECTION is set by every miscorrection event, the event that
``MISCORRECTIONS`` counts (a converged pass whose hard decisions differ from
the main decoder's), also when that counter has stopped at 0xFFFFFFFF and
when a preset of ``MISCORRECTIONS`` in the same cycle wins over the increment.
Like the other bits it is set whatever ``IRQ_ENABLE`` holds, stays set until
firmware writes 1 to it, and a new event wins over that write in the same
cycle. ``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` over the four bits, and
``status_error`` still follows ERROR alone. A core reset alone clears
``IRQ_STATUS`` bit 3 and an AXI reset alone clears ``IRQ_ENABLE`` bit 3, as
for the other bits. Ports, clocks, resets and all other registers are as in
the released revisions.

Revision imm_metal_eco1
~~~~~~~~~~~~~~~~~~~~~~~

Revisions ``imm_1g1`` and ``imm_spare`` have the map of ``imm_shrink_eco1``.
Revision ``imm_metal_eco1`` adds an interrupt test register, so that firmware
can raise each interrupt without decoder traffic, and a new ID:

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - offset
     - name
     - ``imm_shrink_eco1``, ``imm_1g1``, ``imm_spare``
     - ``imm_metal_eco1``
   * - 0x0000
     - ``ID``
     - 0x494D4D02
     - 0x494D4D03
   * - 0x0024
     - ``IRQ_SET``
     - unmapped, SLVERR
     - WO, reads 0 with OKAY, core side. [3:0] SET, a 1 sets that
       ``IRQ_STATUS`` bit

A write to ``IRQ_SET`` with ``WSTRB[0]`` high sets each ``IRQ_STATUS`` bit (0
to 3) whose data bit is 1, exactly as its event would, and leaves the other
bits as they are. Bits [31:4] are ignored. With ``WSTRB[0]`` low the write
changes nothing and returns OKAY. A read returns 0 with OKAY. ``IRQ_SET`` is a
core-side address, so an access during a core reset returns SLVERR and has no
effect, and the reset table below applies to it as to ``IRQ_STATUS``.

The bit is set at the same ``core_clk`` edge at which a write of 1 to
``IRQ_STATUS`` would clear it. ``irq`` still follows ``IRQ_STATUS`` and
``IRQ_ENABLE``, so a set bit that is enabled raises ``irq`` one ``core_clk``
edge later. ``status_error`` is the ERROR bit (bit 2) itself, so it rises
with the bit.
Setting a bit that is already set changes nothing. Address 0x0028 and every
other address outside the map stay unmapped. Ports, clocks, resets and all
other registers are as in ``imm_shrink_eco1``.

Revision ``imm_metal_eco2``, a metal-only change to the capture unit of
``imm_metal_eco1``, has the map and ID of ``imm_metal_eco1``.

Control and settings
~~~~~~~~~~~~~~~~~~~~

``CTRL.ENABLE`` turns the monitor on. Clearing it (or an AXI reset) disables the
monitor as described in the design plan, section Passes, samples and stalls.
An enable is a write that changes ENABLE from 0 to 1. Counting ``core_clk``
edges from the later of a ``CTRL`` write's AW and W handshakes (edge 0), a
disable applies to tap beats from edge 2 on and an enable to beats from edge 3
on.

``SETTING_s`` gives the stress of setting s. The reset value is a scale of 8/8
and a clip of 31, which leaves an LLR unchanged. A pass copies ``SCALE``,
``CLIP`` and ``MAX_ITER`` when it starts, and a sample copies
``SETTING_ENABLE`` when its first pass starts, so a write during a pass or a
sample takes effect at the next one. ``SAMPLE_INTERVAL`` is read at every due
LLR codeword start and sets the distance to the next one.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - set while
   * - BUSY
     - a pass is running, from its first initialization read until its result
       is handed to the histograms
   * - CAPTURE
     - a sample's LLR codeword is being captured, or a captured sample waits for
       its decision codeword or is receiving it
   * - CLEARING
     - a histogram clear runs
   * - SLOT0_FULL, SLOT1_FULL
     - the slot holds a sample, from the ``sof`` of its LLR codeword until the
       slot is freed, when the sample is dropped or emptied on disable or one
       ``core_clk`` edge after BUSY falls at the end of its last pass. A due
       LLR ``sof`` taken at that edge or later can be captured into the slot.

Counters
~~~~~~~~

The six counters are 32 bits wide and stop at 0xFFFFFFFF. A write presets a
counter, byte by byte under ``WSTRB``. The events are:

* ``SAMPLES`` adds 1 when a sample becomes ready (its LLR and decision codewords
  are both complete), whether or not any setting is enabled.
* ``DROPS`` adds 1 for every sample or due codeword dropped. Samples discarded by
  a disable are not counted.
* ``TAP_ERRORS`` counts as in Framing above.
* ``MISCORRECTIONS`` adds 1 for every converged pass whose hard decisions differ
  from the main decoder's decisions in any bit.
* ``ITER_CYCLES`` adds, for each pair of consecutive iterations of one pass, the
  number of cycles from the first posterior read of the first to the first
  posterior read of the second, and ``ITER_PAIRS`` adds 1 at the same time. An
  iteration counts as soon as its first read is issued, even if it is dropped
  later because the pass converged. Iteration i + 1 is started only when
  i < MAX_ITER. A pass that converges after i iterations therefore adds
  min(i + 1, MAX_ITER) - 1 pairs, and a failing pass MAX_ITER - 1 pairs.
  Iterations never stall, so each pair adds exactly 216 cycles at 64 lanes.

Several events of one counter in the same cycle are all counted.

Interrupt
~~~~~~~~~

``IRQ_STATUS`` bits are set by events whatever ``IRQ_ENABLE`` holds, and a bit
stays set until firmware writes 1 to it.

* CLEAR_DONE is set when a histogram clear ends.
* SAMPLE_DONE is set for a sample whose passes end, once the events of its
  last enabled pass are written to the histograms, within 20 ``core_clk``
  cycles after BUSY falls. A sample with no enabled setting is freed, and sets
  SAMPLE_DONE, when its first pass would start. A sample whose last pass runs
  at a disable completes, and sets SAMPLE_DONE. The bit is not set for a
  sample that is dropped or emptied on disable.
* ERROR is set by every tap error and every drop, also when its counter has
  stopped at 0xFFFFFFFF or a preset in the same cycle wins over the increment.
* In revision ``imm_shrink_eco1`` only, MISCORRECTION (bit 3) is set by every
  miscorrection event, as given in Register map, Revision imm_shrink_eco1.

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered on ``core_clk``.
``status_busy`` follows ``STATUS.BUSY``, ``status_capture`` follows
``STATUS.CAPTURE`` and ``status_error`` follows ``IRQ_STATUS.ERROR``, each
registered on ``core_clk``. All four outputs are 0 while the core is in reset.

Histograms
----------

Every bin is a 32-bit counter that stops at 0xFFFFFFFF. Histograms have no reset
value. Firmware clears them by writing 1 to ``COMMAND.CLEAR``, which zeroes all
three histogram memories in 256 core cycles, plus 5 for each histogram update or
firmware access that it waits for, and then sets ``IRQ_STATUS.CLEAR_DONE``.
Firmware may also write a bin, for test or to restore a saved value.

Iteration histogram
~~~~~~~~~~~~~~~~~~~

Word w = setting x 32 + bin is at offset 0x1000 + 4w. Bin k (1 to 31) counts the
passes of that setting that converged after k iterations, and bin 0 counts the
failures. For example, setting 7 converging after 4 iterations is word 228, at
0x1390.

Trajectory histogram
~~~~~~~~~~~~~~~~~~~~

Word w = setting x 256 + (i - 1) x 8 + logbin is at offset 0x2000 + 4w, for
iteration i (1 to 32) and log bin 0 to 7. Every iteration that ran to its end
adds 1 to the bin of its unsatisfied-check count u. The bin is 0 if u = 0, and
otherwise min(7, floor(log2 u) + 1), so u = 1 goes to bin 1, u = 2 or 3 to bin
2, and u of 64 or more to bin 7. A pass that converges after i iterations bins
iterations 1 to i, and a failing pass bins iterations 1 to MAX_ITER. Iteration
32 is never binned. For example, setting 2, iteration 3 with u = 20 is bin 5,
word 533, at 0x2854.

Where the words are kept is given in the design plan, section Memories.

Requests that meet
------------------

These are all the cases where two requests can reach one word, counter or
memory in the same cycle or overlap in time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - histogram update and firmware read of the same word
     - The read returns the value before or after the update (the order is
       free), never a mix of the two.
   * - histogram update and firmware write of the same word
     - The word ends as the written value, or the written value plus 1 (the
       order is free).
   * - histogram update and a clear
     - Each update is indivisible and the clear waits for one in progress. The
       update counts either before the clear (the word ends 0) or after it (the
       word ends 1), and the order is free. It never restores an old value.
   * - firmware histogram read or write during a clear
     - Served after the clear ends. A read returns 0 plus any updates made
       after the clear passed that word.
   * - ``COMMAND.CLEAR`` while a clear runs
     - Ignored. The running clear goes on, and CLEAR_DONE is set once.
   * - two histogram events in one cycle (iteration and pass result)
     - Both are counted, in order. No event is ever lost.
   * - counter preset and an increment in the same core cycle
     - The preset wins and that increment is lost. Increments in later cycles
       count from the preset value.
   * - ``IRQ_STATUS`` write of 1 and a new event of the same bit in one cycle
     - The bit stays set, so no event is lost. This holds for every bit,
       MISCORRECTION (bit 3) of revision ``imm_shrink_eco1`` included.
   * - ``IRQ_SET`` write of 1 and a new event of the same bit in one cycle
       (``imm_metal_eco1``)
     - The bit is set once. Both requests set it, so neither is lost.
   * - ``IRQ_SET`` write of 1, then a write of 1 to that ``IRQ_STATUS`` bit
       (``imm_metal_eco1``)
     - The bit is set by the first access and cleared by the second, so it
       ends 0 unless a new event comes after the clear. The slave performs one
       access at a time, so a set and a clear never meet in one cycle.
   * - ``IRQ_SET`` write of 1 to a bit whose ``IRQ_ENABLE`` bit is 0, then a
       write of 1 to that ``IRQ_ENABLE`` bit (``imm_metal_eco1``)
     - The ``IRQ_STATUS`` bit is set and ``irq`` stays low. Once the enable is
       written, ``irq`` rises at the next ``core_clk`` edge and stays high
       until the bit is cleared or disabled.
   * - ``MISCORRECTIONS`` preset and a miscorrection event in the same core
       cycle
     - The preset wins in the counter and the increment is lost, as for any
       counter. In revision ``imm_shrink_eco1`` ``IRQ_STATUS.MISCORRECTION``
       is still set.
   * - tap write and decoder read of a capture buffer in one cycle
     - The tap write is done and the read waits. This stalls only pass
       initialization or read-out, never an iteration, and never changes a
       result.
   * - LLR beat and decision word on the capture buffers
     - Cannot meet in ``imm_metal_eco2``. No sample is captured while another
       waits for or receives its decisions, so a due LLR ``sof`` in the cycle
       of the waiting sample's 72nd decision beat (counted at the tap pins) is
       dropped and counted in ``DROPS``. Earlier revisions capture it and lose
       that sample's last decision word (word 35), a known fault of those
       revisions.
   * - AXI write address before, after or with the write data
     - The same outcome in all three cases. The write is performed when both
       are held.
   * - AXI read and AXI write complete at the same edge
     - The write is performed first.
   * - setting or ``MAX_ITER`` write during a pass
     - Takes effect at the next pass. ``SETTING_ENABLE`` takes effect at the next
       sample.
   * - setting, ``MAX_ITER``, ``SETTING_ENABLE`` or ``SAMPLE_INTERVAL`` write,
       or an AXI reset, in the cycle in which a pass, a sample's first pass or
       a due start reads it
     - Applies to that pass or start or to the next (the order is free).

Resets
------

Each reset port is active low, asynchronous at the pin, and sampled by two flops
of its own clock. Counting the rising edges of that clock from the first one
after the pin changes (edge 1), the internal reset asserts at edge 2 after the
pin falls and releases at edge 2 after it rises. Flops take the reset at the
next edge, so the domain works normally again from edge 3 after the pin rises.
``scan_mode`` = 1 holds both internal resets inactive.

The AXI side sees the core in reset through a ``core_clk`` flop. A core-side
access is decided at its address handshake (for a write, the later of the AW
and W handshakes). Counting ``core_clk`` edges after ``core_rst_n`` changes, an
access decided

* at edge 4 after the fall or later, while the pin is still low, returns
  SLVERR and has no effect,
* at edge 4 after the rise or later is served normally,
* at edges 1 to 3 after either change is served normally or returns SLVERR
  (the order is free).

An access served normally but still running when the reset hits returns a value
from before the reset or SLVERR. For the AXI port the core reset therefore ends
at ``core_clk`` edge 4 after ``core_rst_n`` rises, and for the taps at edge 3,
where the first beat is taken. The first cycle after the reset, in the table
below, is counted from there.

On the AXI side, ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` go
low at ``axi_clk`` edge 3 after ``axi_rst_n`` falls and can rise again at edge 3
after it rises at the earliest, so the first new handshake completes at edge 4
or later. As AXI requires, the master holds its valid signals low while
``axi_rst_n`` is low and ignores the slave's outputs. An access abandoned by the
reset may or may not have taken effect. A request that the master presents from
the first cycle after the pin rises is served normally once the slave is ready.

.. list-table::
   :header-rows: 1
   :widths: 20 27 26 27

   * - access
     - core reset alone
     - AXI reset alone
     - both resets
   * - AXI-side register, during the reset
     - Served normally. A ``COMMAND.CLEAR`` returns OKAY but starts no clear.
     - No handshake.
     - No handshake.
   * - core-side address, during the reset
     - SLVERR, no effect.
     - No handshake.
     - No handshake.
   * - any register, first cycle after the reset
     - Served normally, counters, ``STATUS`` and ``IRQ_STATUS`` read 0 (or
       count events since).
     - Served normally, AXI-side registers hold their reset values, core-side
       values are kept.
     - Served normally, every register at its reset value (or counting events
       since), unless the core reset is still seen (SLVERR as above).
   * - histogram word
     - SLVERR during the reset. Contents are kept. A clear in progress stops
       without CLEAR_DONE, and an update in progress either lands or not.
       No other word changes.
     - No handshake during the reset. Contents are kept, and a running clear
       finishes.
     - As for the core reset. Served normally after both.
   * - tap beat, during the reset
     - Ignored.
     - Ignored once the reset has cleared ``ENABLE``. A capture in progress is
       discarded.
     - Ignored.
   * - tap beat, first cycle after the reset
     - Taken if enabled. The first LLR ``sof`` is due and has no previous tag.
     - Ignored until firmware sets ``CTRL.ENABLE``.
     - Ignored until firmware sets ``CTRL.ENABLE``.
   * - ``irq``, ``status_*``
     - 0 during the reset.
     - ``irq`` falls (``IRQ_ENABLE`` is 0), ``status_*`` go on.
     - 0.

A core reset alone aborts the running pass without binning it, empties both
slots, restarts the sampling count and sets every counter and ``IRQ_STATUS`` to
0. The aborted pass adds no iteration event. Its trajectory events already
written stay, and events still queued in the histogram unit are lost. An AXI
reset alone disables the monitor, so the core finishes and bins the running pass
and then empties both slots. Both together do both.

Integration requirements
------------------------

What the chip must provide around the block is given in the integration notes.
