Run 020: pilot of the spare groups on imm_1g1
=============================================

Before 115 groups went into the routed ``imm_1g1``, two went into a copy of
it, to see how the sign-off command treats what spare cells bring: a flop
whose clock pin is tied, registers that the RTL lacks and that drive nothing,
and a tie cell with 25 inputs. Sources: the working tree between commits
7c23534 and 6037de0, with ``eco/spare.mk`` and its scripts as first written.

What was run
------------

::

  make spare SPARE_VARIANT=spare_pilot SPARE_LIMIT=2
  signoff run signoff/imm_spare.toml -D layout=build/flow/results/asap7/imm/spare_pilot --only timing -j 3 --out build/signoff/pilot_timing
  signoff run signoff/imm_spare.toml -D layout=... --only equiv,rtl,structure -j 3 --out build/signoff/pilot_equiv_rtl_structure
  signoff run signoff/imm_spare.toml -D layout=... --only frozen,routing,placement -j 3 --out build/signoff/pilot_frozen_routing_placement
  make spare_reach SPARE_VARIANT=spare_pilot SPARE_LIMIT=2

The pilot took one channel group (posterior channel 1's southern twin, the Q
FIFO channel at x 119.5 to 136.0 um) and one grid group at the south edge.

The first build routed the two tie nets with two shorts on M2: an existing
M2 wire of ``llr_data[364]`` crossed the M2 pins of the spare SDFHx1 and a
tie wire beside the XOR2x1. The held-route step did not stop on them, so it
now reads the router's report and fails on any violation left, and the site
search keeps a cell with M2 shapes (SDFHx1, XOR2x1) out from under any signal
wire on M2 and prefers sites under less M2 wiring. The second build routed
both tie nets with 0 violations, and the sign-off runs above judged it.

Results
-------

==================  ======  ===================================================
check               result  what it showed
==================  ======  ===================================================
structure           PASS    7 of 7; open spare outputs and the tie net are no
                            fault
equiv               PASS    6 of 6; the spare flops, which the synthesized
                            netlist lacks and which drive nothing, are accepted
rtl                 PASS    7 of 7; 4 of 52,641 compare points rest on
                            20,000 random cycles (``u_syndrome.layer_odd``)
frozen              PASS    7 of 7; ``except = ["spare_*"]`` lets the two
                            groups through logic and clock_tree (2 changes
                            each, the spare flops)
placement, routing  PASS    4 of 4 and 5 of 5
electrical          PASS    13 of 13; a TIELOx1 driving 25 inputs is within
                            the limits, since neither Liberty nor the SDC
                            limits fanout
slack               PASS    36 of 36; setup +14.5 ps at SS, hold +7.3 ps at
                            FF, as ``imm_1g1``
constrained         PASS    19 of 19; a flop with its clock pin tied low is
                            not reported as unclocked
clocks              PASS    16 of 16; the tree's bars hold with the spare
                            flops off it
corners, sdc,       PASS
exceptions,
parasitics
==================  ======  ===================================================

So the plan's first choice stands: each group's TIELO ties every input of
the group, and the spare flop's clock is tied low, off the clock tree. The
timing group took 49 minutes at three jobs, most of it in the constrained,
clocks and sdc checks.

Wire of a spare gate
--------------------

``make spare_reach`` took four spare gates of one pilot group, gave each a
logic input at 10, 20, 40 and 80 um (Manhattan) as its load, drove each
spare from that input's own signal so the path is timed, and read the path
at SS on placement parasitics (``10_spare_reach.txt``):

=========  ==========  =========  ===========  ==========  =========
distance   spare gate  wire load  gate delay   wire delay  edge
=========  ==========  =========  ===========  ==========  =========
10 um      NAND2x1     2.3 fF     34.8 ps      0.5 ps      43.7 ps
20 um      NAND2x1     4.1 fF     43.3 ps      1.7 ps      54.2 ps
40 um      NOR2x1      7.6 fF     78.8 ps      5.7 ps      113.0 ps
80 um      NOR2x1      14.4 fF    131.5 ps     20.1 ps     194.0 ps
=========  ==========  =========  ===========  ==========  =========

The wire's own delay is small. Its load slows the spare gate, whose slow
edge slows the next gate too. A gate 20 um from its load costs about 45 ps,
against the plan's estimate of 20 ps, and one 40 um away about 85 ps. The
20 um grid keeps a change's gates near the first figure, and the changed
paths have several hundred picoseconds to spare (run 022).

What was not done
-----------------

The pilot's build folder was later rebuilt with the final site search
(during the first ``make spare_reach``), so its files now hold two groups
chosen by that version. The sign-off results above are those of the second
build, as judged in the runs' own folders. The ``power``, ``ir``, ``drc``,
``lvs``, bench and mutant checks were not run on the pilot, since the spare
cells never switch and the whole runs of the revision cover them.
