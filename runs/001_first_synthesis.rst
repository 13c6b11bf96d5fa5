Run 001: first synthesis of the full RTL
========================================

Commit da6e37e, clean checkout, synthesis and the equivalence step
(``make synth equiv``, 8 threads, SS corner, LVT and SLVT). This run sets
the lane count and the outline.

Cells by unit
-------------

=================================  =========  ======  =======
unit                               instances  SLVT    planned
=================================  =========  ======  =======
decoder lanes (64)                    27,616      10   23,600
decoder rotator                        5,231      33    4,500
decoder schedule, control, ports       6,071      32    4,500
capture and stress                     8,853     232    6,000
syndrome check                         1,101       1    1,000
histograms                             1,838      19    2,000
registers and AXI                      1,204       2    3,000
top, reset synchronizers                  18       0      500
total                                 51,932     329   45,100
=================================  =========  ======  =======

The design has 16,373 registers, 21,518 um2 of cells and 0.6% SLVT. At 64
lanes the count is 4% over the specification's estimate of 50,000; at 32
lanes the lanes and rotator would shrink by about 16,000 cells and the total
would land near 36,000, further from the estimate, so LANES stays at 64. The
lanes are 17% over plan because each lane holds 158 flops (40 of read-sign
delay, four 19-bit state banks and its pipeline), and capture is over plan by
the two tap register stages and the 64 stress multipliers.

Timing estimate
---------------

Synthesis estimates -118.6 ps at SS on core_clk, before any buffering::

  Startpoint u_decoder.u_schedule.back_stage[44][13]  (QN drives 44 loads, 429 ps slew)
  Endpoint   u_decoder.u_schedule.post_write_address[2]

The path is a fan-out net that placement buffers (run 002 meets it), so the
RTL was left as it is. The equivalence step proves the netlist equal to the
RTL (``make equiv`` exits 0, 24 macros compared at their pins).
