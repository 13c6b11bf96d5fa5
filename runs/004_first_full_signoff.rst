Run 004: first full pass to GDS and sign-off
============================================

Commit 907f2e6, clean checkout. ``make views gds`` rebuilt the design from
the RTL (synthesis, floorplan, placement with scan stitching, clock trees,
global and detailed route with the hold ECO, fill, GDS merge: 4 minutes on 8
threads), then ``signoff run signoff/imm.toml --record`` ran every check
(42 minutes). Timing is from the command's own extraction, at SS, TT and FF
in both modes.

Verdict: SIGNOFF FAIL. 20 checks passed, six failed and one was open.

==============  ======================================================
check           result
==============  ======================================================
design, bench   pass (10 runs)
coverage        pass
mutants         pass (29 of 30, 19 of 20)
size, equiv     pass (51,884 cells synthesized)
rtl             pass
crossings       pass (both resets through their synchronizers)
slack           pass, 36 items: setup +80.5 ps (func, SS), hold +8.4 ps
                (FF), shift setup +919.5 ps
clocks          pass: skew 27.8 ps, latency 316.9 ps, clock slew 31.2 ps,
                port registers within 11.9 ps of the mean
placement,      pass (71,803 standard cells after routing, 44.96%)
macros, grid
routing         pass, 0 router violations, M2 to M7
lvs             pass
drc             open: M6.W.2 (219 markers) and V7.M7.EN.1 (35)
sdc             fail: scan ports have delays in func mode that no limit gives
structure       fail: the lockup latch and AXI address bits 1 and 0
electrical      fail: 22 pins at up to 0.33 ns of slew (limit 0.32)
gatesim         fail: 0 of 20 runs
power, ir       error: the workload run failed on the final netlist
==============  ======================================================

Causes and fixes
----------------

* gatesim, power and ir. The bench required ``scan_out = 0`` in functional
  mode, which only the RTL's tie gives (``CHECK FAILED at 23.0 ns ...
  scan_out is 0xff in functional mode``); once stitched, each bit shows its
  chain's last flop. From all-ones and random starts it also judged
  ``BVALID and RVALID high together`` in the first cycle, before any reset,
  and read a histogram word that nothing had written. The specification now
  leaves ``scan_out`` unspecified in functional mode, and the bench checks
  the pair only once the outputs are live and writes the word first
  (e2f1748, 947216b). All runs then pass on the RTL from random and all-ones
  starts.
* drc. pdngen's stack from the M5 straps to the M8 mesh puts a 1.5 um M6
  piece into every stack. Six via rows a stack (56c6c0d) leave no marker
  beyond a stock block's on a layout with that change.
* electrical. The worst pins are scan-enable inputs and a buffer input after
  routing and the hold ECO (``load_slew15774/A 0.33 ns``). Repair now aims
  20% under the slew limit (56c6c0d).
* structure. ``scan_lockup_7`` and the unread ``s_axi_araddr[1:0]`` and
  ``s_axi_awaddr[1:0]`` are by design and are listed under [[allow]] with
  their reasons (947216b).
* sdc. The functional SDC times the scan ports like the status outputs
  (500 ps) so that no port is left without a clock, and the configuration
  now gives that budget for ``scan_*`` in func mode.

The project's own checks on this layout: the floorplan check passes
(42.2% at the floorplan, 45.0% after routing, 0.7% SLVT, pins on their
edges in order, 24 macros R0 or MY, none in the east tenth), and the clock
report gives register skew 28.1 ps (core_clk) and 8.8 ps (axi_clk) at SS,
with the two trees 26.4 ps apart at SS and 11.8 ps at FF (limit 30 ps).
