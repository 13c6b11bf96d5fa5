Run 015: clean-checkout make signoff of all three levels, and release 2.0
=========================================================================

This run rebuilds the three levels from a clean checkout of c8afb31, signs
all three off side by side, and runs the release runs of all three. It ends
the revision ``imm_shrink_eco1`` of run 014 (``runs/014_interrupt_eco.rst``),
whose earlier clean-checkout ``make signoff`` had been killed for lack of
memory.

Release 2.0 is commit c8afb31: the sources, patches, scripts, views,
configurations, pending list and recorded figures that the runs below read.
Later commits add records and documents only.

Clean-checkout make signoff
---------------------------

A fresh clone of c8afb31, with ``build/`` a link to an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3

alone on the machine (15 cores, 47 GB). It rebuilt the base to GDS, the
shrunk revision by its ECO, the revision ``imm_shrink_eco1`` by ``make eco1``
and the hand-off views of all three (``HANDOFF PASS`` on each), then ran the
three whole sign-off runs side by side at 3 jobs each (40 minutes; 26 GB of the
machine's memory were in use when sampled during them) and the own checks of each level. The
whole target took 59 minutes and ended with status 0::

  SIGNOFF PASS imm_shrink: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS imm_shrink_eco1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS imm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not judged in a run that records. The 17 figures that each run
wrote to ``runs/signoff.csv`` are the ones committed with run 014: the file
is unchanged, so c8afb31 already holds this run's recorded figures
(``imm_shrink_eco1``: setup slack +54.5 ps, hold slack +8.1 ps, 51,923
synthesized cells, 105.77 mW; ``imm`` and ``imm_shrink``: +72.4 ps,
+8.0 ps, 51,884 cells, 105.76 mW).

The final DEFs of the rebuild have these MD5 sums, the same as those of the
working build of run 014 (that build is not kept)::

  c9592d4e18c64e552e2aebc8c1cdfc26  base/6_final.def     (imm)
  234177cf1432e38187d8d56cb1930d9f  shrink/6_final.def   (imm_shrink)
  bfc362953c2e5bada65fb38c37692198  eco1/6_final.def     (imm_shrink_eco1)

The same ``make signoff`` ran every own check of the three levels on the
rebuilt layouts, and all passed:

* scan shift test: 8 chains and 16,369 scan flops in ``imm`` and
  ``imm_shrink``, 16,371 in ``imm_shrink_eco1`` (chain 7: 2,049 flops,
  inverting), flush and pattern shifted through every chain
* clock report of ``imm_shrink_eco1``: core_clk registers 26.2 ps of skew at
  SS, mean 297.3 ps, port registers at most 7.2 ps from the mean; axi_clk
  5.9 ps, mean 303.5 ps; the trees 6.3 ps apart at SS and 2.4 ps at FF (5.6
  and 2.0 ps in the other two levels)
* scan enable slew: 212.6 ps at SS in ``imm_shrink`` and 212.7 ps in
  ``imm_shrink_eco1`` on the flow's extraction (bar 304 ps)
* the floorplan check with each level's targets, ``make shrink_checks``, and
  the ECO's comparison with ``imm_shrink``: 610 pins unchanged on all four
  edges, ``cells: 55 added, 49 removed, 0 changed in master or place``
* every case of ``own_check_faults``, ``shrink_own_check_faults`` and
  ``eco1_own_check_faults`` failed as expected on its broken input (18
  cases)

Release runs
------------

With c8afb31 checked out in the same clone and nothing changed, the three
levels ran with ``--release`` on the same build, side by side at 3 jobs
each, each with its own ``--out``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS imm: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS imm_shrink_eco1: 31 passed; not applicable: antenna, levels, faults

Their last check, the mutant draw, ended after 41, 38 and 39 minutes. At a
release the mutant check binds on the design's own bench alone: 96.7% of all
mutants and 90.0% of the control mutants on each level. Its two survivors
are the known ones of runs 003 and 006: the read-out word index bit, and a
capture buffer's chip enable stuck at 1, which the extra bench's chip-enable
checks catch but a release does not count. In ``imm_shrink_eco1`` both lie
in the patched copy of lines that the change does not touch.

Not done here
-------------

The further DRC draws (``--seed``) and mutant draws of runs 010 to 012 were
not repeated on the layouts or RTL of release 2.0.
