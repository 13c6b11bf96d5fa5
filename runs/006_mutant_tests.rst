Run 006: tests for the surviving mutants, coverage in the bench target
======================================================================

Commits a3b1d00 (chip-enable checks) and a07f356 (bench target). ``make
bench`` now runs ``signoff run signoff/imm.toml --only
lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench`` with the
sign-off command 1.6d. It ran twice on the same sources, with the command's
default draw (no ``--seed``), and both runs drew the same 50 mutants with the
same verdicts. The run before the change drew mutant 110 in place of 105,
which it had set aside. The RTL is frozen and was not changed.

The survivors
-------------

Runs 003 and 005 and one CI run left three mutants standing:

* 15 (all modules): ``u_capture.u_llr_buf_2.chip_enable`` stuck at 1. The
  buffer then reads in every cycle in which it is not written, also while
  another buffer serves a decision word, and nothing uses those reads.
* 102 (control): ``dec_rd_word[2]`` inverted on the hold arm of the
  read-out (``readout_active`` low). Between read-outs the word index toggles
  between 35 and 39 (0 and 4 after a reset), and every read-out restarts at
  word 0.
* 105 (control, one CI run only): the histogram's compare
  ``op_target == 2'(macro)`` stuck at 1. That macro is then enabled for the
  reads and writes of every update, while its write enable still follows the
  target, so it only reads.

No port shows any of them, so the main bench can't catch them. The
command sets such mutants aside when its analysis of idle RAM pins and
unused reads finishes in time, and it did so for 105 in most runs.

Chip-enable checks
------------------

The plan's word layout gives the rule for the capture buffers. An LLR beat
sits at the same address in all three buffers, below offset 72 of its slot,
so a beat write or read enables all three at one address. Decision word w
sits in buffer w mod 3 alone, at offset 72 to 83, so its write or read enables
that buffer alone. A cycle with two buffers enabled is therefore wrong. For
the histograms, an update or a firmware access touches one word of one macro,
and only a clear enables all three, writing the same address. A cycle with two
histogram macros enabled, or with all three enabled for anything but one
clear write, is wrong.

``tb/imm_tb_macro_checks.sv`` samples the pins of every ``fakeram_256x128``
and ``fakeram7_256x32`` model at the falling edge and judges them at the next
rising edge, from 8 cycles after the first core reset on. The probes are
bound into the kit macro models because these are the only modules left in
the command's flattened, mutated copy of the design. A macro is known by its
instance name, and a run fails if the six macros are not all found.

The first attempt listed the file in the main bench. The design check
refused it::

  FAIL  design       13 of 14 items passed, 12 s
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/imm_tb_macro_checks.sv:150 bind fakeram_256x128, tb/imm_tb_macro_checks.sv:151 bind fakeram7_256x32

The checks therefore run as an extra bench in the sign-off configuration
(``[[extra_bench]]``): the main bench's ``clear`` and ``core_reset`` tests
with the checks bound in. The command counts an extra bench for coverage and
mutants, but not at a release.

Failures on bad inputs
----------------------

Each mutant was applied by hand to a scratch copy outside the repository,
and the bench was built with Verilator as the command builds it and run on
all ten tests:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - change in the scratch copy
     - main bench alone
     - with the checks bound in
   * - ``u_llr_buf_2`` chip enable tied to 1
     - 10 of 10 pass
     - 9 of 10 fail (``axi`` captures nothing)
   * - histogram compare stuck at 1, macro 1
     - 10 of 10 pass
     - 10 of 10 fail
   * - same, macro 0 and macro 2
     - not run
     - 10 of 10 fail, each
   * - ``dec_rd_word[2]`` toggled on the hold arm
     - 10 of 10 pass
     - 10 of 10 pass
   * - bind of ``fakeram7_256x32`` removed
     - not applicable
     - 10 of 10 fail

In ``test=basic`` the first failure of each bad copy (the chip enable, the
histogram compare of macro 1, the missing bind) reads::

  %Error: imm_tb_macro_checks.sv:173: Assertion failed in imm_tb.dut.u_macro_judge:
    two capture buffers enabled in one cycle: 0:write@0x48 1:idle 2:read@0x48
  %Error: imm_tb_macro_checks.sv:176: Assertion failed in imm_tb.dut.u_macro_judge:
    two histogram macros enabled in one cycle: 0:idle 1:read@0x00 2:read@0x00
  %Error: imm_tb_macro_checks.sv:167: Assertion failed in imm_tb.dut.u_macro_judge:
    chip-enable checks see macros 0x37 of 0x3f and 0 unknown ones

On the unmodified RTL all ten tests pass with the checks bound in, and so do
the command's runs of the extra bench in the coverage and mutant checks.

Mutant 102 stays
----------------

The inverted index bit changes only the address of the capture buffers while
their chip enables are low, and the decision-word select of read data that
``dec_rd_valid`` marks as invalid. Neither the plan nor the interface
specification defines the index between read-outs, and a disabled SRAM
ignores its address, so no rule from them tells this mutant from the design.
A check on the address of a disabled macro would be written from the mutant
itself. The mutant stays listed, with scores above the bars.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make bench``
     - before (cb41bdd)
     - after (a07f356), both runs
   * - mutants, all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - mutants, control
     - 19 of 20 (95%), 105 set aside
     - 19 of 20 (95%)
   * - survivors
     - 15, 102
     - 102
   * - coverage, lines
     - not in the target
     - 99.2% (1,039 of 1,047)
   * - coverage, branches
     - not in the target
     - 97.1% (439 of 452)
   * - wall time, 8 threads
     - 6 min 29 s
     - 7 min 55 s and 7 min 32 s

Mutants 15 and 105 are caught by the extra bench's ``test=clear``. The main
bench alone gives the same coverage, and 96.7% and 90% of mutants (105 is
then neither caught nor set aside), which is what a release would count.

Not run or not checked: gate-level simulation of the extra bench, the checks
in a four-state simulator, other mutant draws (``--seed``), and the time of a
whole CI run.
