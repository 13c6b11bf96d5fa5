Run 007: scan-enable paths timed in shift mode
==============================================

Until now the path from ``scan_en`` to the scan flops' SE pins and to the
clock gates' test enables was timed in no mode. The functional SDC holds
``scan_en`` at 0 and the shift SDC held it at 1, both by case analysis, so
the timer saw a constant on that net in every mode. The same constant in the
layout's SDC (the functional one) also kept the flow's repair off the
``scan_en`` tree.

Change
------

The shift SDC now leaves ``scan_en`` free and keeps only ``scan_mode`` at 1,
which holds the synchronized resets inactive. Shift mode then times both the
shift paths and the capture paths at the 100 MHz shift clock. ``scan_en``
gets the shift budget of the other core inputs (3000 ps max, 0 ps min from the
mean clock arrival), once against ``core_clk`` and once more against
``axi_clk`` with ``-add_delay``, because its tree reaches scan flops and clock
gates of both clocks. Every ``scan_en`` endpoint is therefore timed against
its own clock and also against the other clock, with the inter-clock
uncertainty that carries the 20 ps pin skew.

With ``scan_en`` free, the crossings check searches shift mode as well. The
entry of the reset synchronizers (``core_rst_n``, ``axi_rst_n``) now names both
modes. The functional SDC and the layout are unchanged, and the layout flow
still reads only the functional SDC (synthesis, the flow's ``SDC_FILE`` and
the post-tree re-read).

Runs
----

All runs were on the routed layout of run 005 (f87a254), with the sign-off
command 1.6d:

* ``signoff run signoff/imm.toml --only crossings -j 8`` with the new SDC and
  the old entry (modes ``func`` only) failed, as expected::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
    u_axi_reset.u_sync.sync_stage1 (core_clk), core_rst_n (asynchronous) to u_core_reset.u_sync.sync_stage1 (core_clk)

* ``signoff run signoff/imm.toml --only timing,crossings,sdc,constrained -j 8``
  at f962f4a (30 minutes) gave SIGNOFF FAIL. Crossings, corners,
  parasitics, clocks, electrical, sdc, constrained and exceptions pass, and
  slack fails on shift-mode hold at every corner::

    fail hold/shift/SS: -0.034419 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 4 of 51965 endpoints miss, by 0.1355 ns in all
    fail hold/shift/TT: -0.034159 ns (at least 0), scan_en to u_decoder.sign_read_register[0][3]$_DFF_P_/SE; 8 of 51965 endpoints miss, by 0.1518 ns in all
    fail hold/shift/FF: -0.033353 ns (at least 0), scan_en to u_decoder.sign_read_register[0][10]$_DFF_P_/SE; 63 of 51965 endpoints miss, by 0.3106 ns in all

  A first run of the same command, before a comment in the SDC was
  reworded, gave the same items and figures.

* ``signoff run signoff/imm.toml --early build/flow/results/asap7/imm/base/3_place.def``
  at f962f4a (4.5 minutes): SIGNOFF PARTIAL, with lock, placement,
  exceptions, constrained and sdc passing.

Results
-------

Every hold miss is a ``scan_en`` path, and each ends on an SE pin of
``u_decoder.sign_read_register`` (59 of ``[0]`` and 4 of ``[1]`` at FF). The
worst four (``[0][3]``, ``[0][9]``, ``[0][10]``, ``[0][13]``) hang directly on
the port's first buffer ``rebuffer1692`` (BUFx12f at x = 11.9 um, near the
west pin), so their data path is only 37 ps at SS. Their clock comes through
``u_decoder.u_datapath_gate`` and arrives at 315.6 ps (late), against a
core_clk mean of 299.1 ps. The worst path at SS, launched against
``axi_clk``, reads in ps::

  launch at reference pin u_regs.setting_enable[0]/CLK (early)   284.5
  scan_en (in), rebuffer1692/Y, SE pin                          321.7  arrival
  capture CLK 315.6, inter-clock 30.0, hold 10.5                356.1  required
  slack                                                         -34.4

Against ``core_clk`` alone the same four endpoints still miss (-23.2 ps at
SS, -17.0 ps at FF, from a timing session of our own on the command's SPEF).
The remaining 59 misses at FF come from the ``axi_clk`` budget only.

Worst slack in shift mode by clock, in ps (the ``scan_en`` rows are over its
16,632 endpoints, of which 263 are clock-gate SE pins):

=====================  ========  ========  ========
path                   SS        TT        FF
=====================  ========  ========  ========
setup, core_clk        +4,871.5  +4,893.0  +4,905.0
setup, axi_clk         +4,790.1  +4,820.7  +4,837.8
hold, core_clk         -34.4     -34.2     -33.4
hold, axi_clk          +30.5     +17.1     +9.7
scan_en setup          +5,239.5  +5,716.8  +5,934.8
scan_en hold, gates    +282.7    +203.1    +155.8
=====================  ========  ========  ========

The worst ``scan_en`` setup path ends on ``u_capture.u_llr_stage2_gate.u_icg/SE``
and the worst clock-gate hold on ``u_capture.u_dec_hold_gate.u_icg/SE``.
``scan_en`` hold into ``axi_clk`` flops is +224.5 ps at SS and +131.4 ps at FF.

Before and after
----------------

=================================  ===============  ====================
figure                             run 005          this run
=================================  ===============  ====================
shift hold, core_clk (SS / FF)     +23.3 / +8.0     -34.4 / -33.4
shift hold misses (SS / TT / FF)   0 / 0 / 0        4 / 8 / 63
shift setup, worst clock (SS)      +4,790.1         +4,790.1
scan_en endpoints timed            0                16,632
timed endpoints                    70,778           87,410
exceptions                         12               11
crossings searched in shift        no               yes, 2 (both resets)
func setup and hold                unchanged        unchanged
=================================  ===============  ====================

Fix still to be made
--------------------

The misses need hold delay on the first ``scan_en`` branches in the layout,
which this run leaves as it is. The flow's SDC holds ``scan_en`` at 0, so
repair never saw these paths. Either the layout's SDC leaves ``scan_en`` free
during repair, or an ECO adds delay cells on the nets of ``rebuffer1692`` and
``rebuffer1693`` toward ``u_decoder.sign_read_register``.

Not checked
-----------

Only the checks above were run. The rest of a whole run was not, and its
``record`` check will differ from the recorded figures (timed endpoints,
exceptions and hold slack) until a whole run records them again. ``scan_mode``
is still held by case analysis in both modes, so its path to the reset gating
is timed in no mode. The crossings check searched shift mode with ``scan_en``
taken as 0 and does not follow the chains themselves. No simulation was
rerun, since the design did not change.
