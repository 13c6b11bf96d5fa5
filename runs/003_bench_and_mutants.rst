Run 003: testbench, coverage and mutants under the sign-off command
===================================================================

Commits ffaa40c (bench, coverage) and 3b0f740 (mutants), ``signoff run
signoff/imm.toml --only lock,design,bench`` and ``--only mutants,coverage -j 8``.

Bench and coverage
------------------

All ten runs of the testbench pass on the RTL (78 s for the check, with the
Verilator build). The workload run prints::

  FIGURE cycles_per_iteration 216.0
  FIGURE lanes 64
  FIGURE pass_gap_cycles 1.3

which gives the goal cycles_per_iteration_at_64_lanes = 216, at its limit of
216. Coverage passes (90% of lines and of branches or more, no exclusions).

Mutants: first attempt failed
-----------------------------

The first mutant run stopped before drawing any mutant, because the bench
failed with no mutant on, on the RTL as the check's front end reads it::

  run test=basic ... does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
  CHECK FAILED ... basic, interval 1 MISCORRECTIONS (0x008c) is 0x13 (19), expected 0x4 (4)

Five of ten runs failed that way, and test=axi showed the cause at once:
SETTING_3 read 0 after an all-ones write. We read imm_regs alone through the
same front end (read_slang, proc) and put it back into the bench, which
reproduced the failure, and a ten-line module showed that a part-select
write at a variable offset (``q[4*idx +: 4] <= d``) is read as a write of
zero, where Verilator and the plain Verilog reader write d. Every setting
was therefore lost in that reading, and the wrong settings explain the
miscorrection and iteration counts of the other failing runs.

The setting registers are now written with one compare per setting (the
same logic), and the bench passes on both readings. No other variable-offset
part-select write is left in the RTL (the remaining ones have constant or
loop offsets).

Mutants after the fix
---------------------

==============================  ===========  =========
draw                            caught       bar
==============================  ===========  =========
30 over all modules             29           26
20 more in control logic        19           14
==============================  ===========  =========

Survivors:

* ``u_capture.u_llr_buf_2.chip_enable`` stuck at 1 (all modules). The buffer
  is then read in idle cycles too, and nothing uses those reads, so no output
  changes. It costs power only, and the check's proof did not settle it in
  its time.
* ``u_decoder.u_control.dec_rd_word[2]`` inverted (control). Read as the
  hold of the word index while a refused read-out request repeats, it showed
  that no run refused a read-out request. test=basic now chains 14 samples
  whose LLR and decision captures are timed over the read-outs of the other
  slot's passes (offsets swept from -72 to +120 cycles), which refuses
  requests at words 0 to 35 in 23 of 26 captures. A hand-made copy of the
  RTL with that hold inverted passes the old bench and fails the new one
  (MISCORRECTIONS 35, expected 12). The drawn mutant, however, sits on the
  mux arm taken while ``readout_active`` is low, so the index toggles only
  between read-outs, and every read-out restarts at word 0. There it reaches
  the capture buffer's address while its enable is low and the select of
  read data that the compare ignores. The check's analysis of this case
  (idle RAM pins, unused reads) did not finish, so it stays a survivor. A
  second mutant run with the new bench (371 s) gives the same 29 of 30 and
  19 of 20.

Not run here: gate-level simulation, which needs the final netlist.
