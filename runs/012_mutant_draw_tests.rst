Run 012: tests for the survivors of the further mutant draws
============================================================

The mutant draws with seeds 2 and 3 (run 010) left ten survivors that the
default draw does not contain. The testbench now catches four of them. The
other six change nothing that a port or a stated rule can show, and stay
listed with the reason. Neither the RTL nor the layout changed.

Changes
-------

* The tap drivers put the inverted tag on every beat without ``sof`` and leave
  it on the pins between codewords (f3dcd9d). The tag is read only with
  ``sof``, so this is legal input, and a tag taken from another beat now
  breaks the tag sequence and drops the waiting sample.
* The AXI test offers the next write's data in the cycle of a read's address
  handshake, and the write address only after the read data (40c41e0). It
  checks the read value, both responses and the register read back.
* The extra bench gets two bound checks (92b41c8). Each write of the check
  state of layer l must follow a read-ahead of layer l + 1 with no other read
  between, as the decoder's pipeline does it. Every clock gate's enable must be
  high while the core reset is held, since each enable includes the reset.

Survivors
---------

=====================================  ================  =========================================
mutant (draw)                          result            test or reason
=====================================  ================  =========================================
schedule:308, ``valid[42]`` stuck at   caught            extra bench, check-state order
1 in the check-state write (seed 2)                      (``test=clear``). The first read-ahead
                                                         of a pass becomes a write, and the bad
                                                         words are overwritten before use.
capture:249, ``llr_start`` stuck at 1  caught            main bench, ``test=slots``, with the
(seed 2)                                                 inverted tag on later beats
lane:105, a lane's reset stuck at 0    caught            extra bench, clock gates in reset
in its final gate's enable (seed 3)                      (``test=clear``). No port reads the
                                                         final bank before it is loaded.
regs:258, write offer compare stuck    caught            main bench, ``test=axi``: the data beat
at 1 in ``s_axi_wready`` (seed 3)                        taken with the read's address is lost
control:220, report-wait compare for   stays             changes only the update cycles inside
``pass_miscorrect`` inverted (seed 2)                    REPORT, where the result is fixed, so
                                                         the value seen with ``pass_valid`` is
                                                         the same
control:176, ``pass_clip[3]``          stays             the clip reaches the stress stage only
inverted on the return to idle                           during LLR reads, and every pass loads
(seed 3)                                                 it again first
histogram:189, ``op_wdata[24]``        stays             the inverted register output toggles
inverted (seed 3)                                        every cycle while held, and the word is
                                                         used an even number of cycles (4) after
                                                         loading, so the written word is the same
schedule:109, bit 0 of                 stays             108 is even, so the compare gives the
``time_index`` stuck at 0 in                             same result for every value: an
``>= 108`` (seed 3)                                      equivalent mutant that the command did
                                                         not prove
control:263, framing enable stuck at   stays             changes ``llr_rd_beat`` only while no
1 in ``llr_rd_beat`` (seed 3)                            LLR read is requested, and SELECT clears
                                                         it before each read
regs:213, ``s_axi_wvalid`` stuck at 0  stays             matters only in the first cycle after an
in the write phase (seed 3)                              AXI reset, where it serves a read before
                                                         a write. The interface lets the slave
                                                         take either first.
=====================================  ================  =========================================

Figures
-------

``signoff run signoff/imm.toml --only lock,design,bench,mutants,coverage``
(``SIGNOFF PARTIAL``, 5 passed each), at 4 threads, on 92b41c8's bench:

==========  ===============  ===================  ==========================  ======================
draw        mutants, all     mutants, control     control, main bench alone   coverage lines / br.
==========  ===============  ===================  ==========================  ======================
default     30 of 30         19 of 20 (95%)       90%                         99.24% / 97.12%
seed 2      29 of 30         20 of 20             95%                         99.24% / 97.12%
seed 3      27 of 30 (90%)   18 of 20 (90%)       85%                         99.24% / 97.12%
==========  ===============  ===================  ==========================  ======================

Before the change, seed 2 gave 29 of 30 and 18 of 20 (one run on the
earlier bench) and seed 3 gave 27 of 30 and 16 of 20 (run 010). The default
draw's one survivor is still the read-out word index bit
(``imm_decoder_control.sv:311``), listed since run 003. Coverage did not move.
The ten main-bench runs take about 21 s of simulation before and after.

Each new check was also seen to fail on a broken copy of the RTL or bench,
except the read-data time-out in the new AXI sequence, which uses the same
loop bound as its write-response time-out, which did fire.

Not checked
-----------

No mutant draw with seed 3 or the default seed was run on the old bench in
this run. Gate-level simulation was not part of these runs. It ran in the
whole release runs of both revisions (run 011 and the README's status).
