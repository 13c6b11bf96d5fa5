Run 002: first placement and global route of the full design
=============================================================

Commit da6e37e, clean checkout, ``make place check_floorplan early grt`` on
the netlist of run 001 (8 threads, stock flow with the project's floorplan,
pins, grid and scan-swap hooks). Timing is at SS with ideal clocks, 5% OCV,
the specification's uncertainty, scan flops and the RTL's clock gates in.

Figures
-------

=======================================  ==================================
die                                      336.58 x 170.64 um
core                                     332.26 x 166.32 um (55,262 um2)
utilization at the floorplan             42.2% (cells, taps and macros)
utilization after global route           45.2%
instances after placement                82,004 (8,711 taps, 17,476 ties)
setup WNS at placement, core_clk         +90.4 ps
setup WNS at placement, axi_clk          +396.0 ps
setup TNS                                0
hold at placement (ideal clocks)         -20.3 ps, into u_qfifo_0
global route                             48 tracks over the adjusted
                                         capacity on 42 gcell edges (M6),
                                         none over the real capacity
floorplan check, early sign-off checks   pass
=======================================  ==================================

The worst core_clk path is the saturating increment of the DROPS counter
(a 24-level carry chain of OR gates, 852 ps)::

  u_capture.u_drops.count[0]/QN  52 ps
  22 x OR2/OR3 (SLVT)            ... 694.5 ps
  _059149_ OA21x2, fanout 24     743.4 ps
  u_capture.u_drops.count[23]/D  852.2 ps   required 942.6 ps   slack +90.4 ps

It meets with margin, so no RTL change follows. The worst hold paths end at
the register-file inputs (``u_qfifo_0``, -20 ps with ideal clocks), which is
the 50 ps hold time of the typical-only macro view and is repaired once the
clock tree exists.

Layout
------

.. image:: images/002_placement.png

.. image:: images/002_congestion.png

The lanes fill the middle between the posterior row and the Q FIFO row, and
the rotator's wires make the densest area there (tightest gcell 96% of what
detailed routing can fill, at 240 um x 48 um beside the check state). The
east tenth is empty and the eastern fifth carries about 1% of the cells, as
the outline change needs.

Not done in this run
--------------------

The scan chains are not stitched, so each scan input has its own tie cell
(17,476 cells that stitching removes). No clock tree was built for the
timing figures above, and hold was not repaired at placement. Detailed
routing, parasitic extraction and the full sign-off run are not part of it.
