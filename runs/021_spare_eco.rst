Run 021: revision imm_spare, spare groups in the routed imm_1g1
===============================================================

115 spare groups placed into empty sites of ``imm_1g1``'s final database
(release 3.0) by ``make spare``. Sources: commit 6404bc0; the layout was built
in the working tree before that commit from the same scripts.

What was run
------------

::

  make spare spare_gds spare_timing spare_picture
  signoff run signoff/imm_spare.toml --only frozen,goals,routing -j 2 --out build/signoff/spare_frozen
  signoff run signoff/imm_spare.toml --record -j 5 --out build/signoff/imm_spare_record
  signoff run signoff/imm_spare_at_1g0.toml --only timing -j 3 --out build/signoff/imm_spare_at_1g0
  make signoff_spare_own

Groups
------

``scripts/spare_sites.py`` read ``imm_1g1``'s final DEF and wrote the plan and
``runs/021_spare_sites.txt`` (generated, with the groups, the pin channels and
the farthest cells). It found twelve pin channels: the sign pair's, the two
between capture buffers, the four of the Q FIFO row, the four of the
posterior row and the trajectory pair's. They took 18 groups, at most 40 um
apart along each channel and outside the room of half of the channel's hold
buffers at its pin edges (1.5 to 3.7 um). Every 20 um tile of the core that
holds logic took one more group at its logic's centre, 97 in all. 91 groups
stand in one row, 14 in two rows and 10 in three.

=========================================  ===========================
figure                                     value
=========================================  ===========================
groups (channel, grid)                     115 (18, 97)
spare cells and area                       1,495 cells, 172.7 um2
function's utilization, spares apart       47.1% (0.33% more with them)
largest distance from a logic cell         30.5 um (Manhattan)
logic cells farther than 20 / 25 / 30 um   1,629 / 272 / 9 of 70,617
=========================================  ===========================

The farthest cells lie at x 140 to 142 um, y 60 to 62 um, in the lane
array, where the tile's group stands at the tile's edge. The picture
``runs/images/021_spare_groups.png`` shows the groups highlighted over the
block.

The ECO
-------

``eco/spare_place.tcl`` took out 688 fill cells under the groups, put in the
1,495 cells by query (each group's inputs on its TIELO, outputs open) and
filled the sites left around them with 351 fill cells. ``check_placement``
passed. ``eco/held_route.tcl`` turned the 75,346 other routed nets into
special wiring (1,363,241 shapes) and routed the 115 tie nets in 8 s with 0
violations, and ``scripts/splice_def.py`` took their wiring into the DEF.
The sign-off command counted 1,380 cells added (one a group fewer than the
list's 1,495), none removed, resized or moved, and exactly the 115 tie nets
rerouted; these are the configuration's goals.

Timing after routing, on the flow's extraction, is the same as
``imm_1g1``'s to 0.1 ps in both modes (``10_0_timing_*.txt`` before,
``10_4_timing_*.txt`` after):

======  ==========  ==========  ==========  ==========
mode    setup SS    setup FF    hold SS     hold FF
======  ==========  ==========  ==========  ==========
func    +8.3 ps     +217.8 ps   +22.8 ps    +7.3 ps
shift   +4856.9 ps  +4897.1 ps  +22.8 ps    +7.3 ps
======  ==========  ==========  ==========  ==========

The whole run
-------------

``signoff run signoff/imm_spare.toml --record -j 5`` on this build took 61
minutes beside two other sign-off runs and a CI run, and gave::

  SIGNOFF PASS imm_spare: 30 passed; not applicable: antenna, levels, faults, record

It wrote the revision's 17 figures to ``runs/signoff.csv``. Beside
``imm_1g1``'s (run 017):

==========================================  ==============  ==============
figure                                      ``imm_1g1``     ``imm_spare``
==========================================  ==============  ==============
setup at SS, func (core_clk, 0.909 ns)      +14.5 ps        +14.5 ps
hold at FF, func                            +7.3 ps         +7.3 ps
power on the workload at TT                 116.3 mW        116.3 mW
static drop, VDD and VSS                    2.68%, 2.59%    2.68%, 2.59%
cell area                                   11,085 um2      11,258 um2
DRC (116 of 576 windows)                    0 judged        0 judged
==========================================  ==============  ==============

The bench, coverage (99.2% of lines and 97.3% of branches by the design's own
bench) and mutants (96.7% of all and 90.0% in control logic by the design's
own bench; survivor 102, ``dec_rd_word[2]``, as before) are those of
``imm_1g1``'s RTL and bench, run again.

The spares add 172.7 um2 of cells and change no figure of timing, power or
drop, as planned, since their outputs are open and nothing in them switches.
Equivalence with the interrupt ECO's synthesis holds with the 115 spare
flops, which the synthesized netlist lacks, and ``rtl`` proves the same
registers as before (4 of 52,641 compare points rest on random cycles).

The own checks (``make signoff_spare_own``) passed: the comparison with
``imm_1g1`` (``--spares``), the pin plan and chain list, the floorplan check
with the spares counted apart, the scan shift test with the spare flops
checked tied low, the clock report (trees 6.2 ps apart at SS), the scan
enable slew (212.7 ps) and every broken-input case, the eleven spare cases
included. ``views/imm_spare/signoff.rst`` lists the checks.

What was not done
-----------------

The hand-off views were written (``make handoff``, its model check passed)
and committed, but the release run of the revision is still to come, in a
clean-checkout ``make signoff``. The DRC draws with seeds 2 and 3 were run on
``imm_metal_eco1``'s layout (run 022), whose base layers are these.
