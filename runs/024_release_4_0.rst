Run 024: clean-checkout make signoff of all six levels, and release 4.0
=======================================================================

This run rebuilds the six levels from a clean checkout of 9f9cafb and signs
all six off at the release bars, with their own checks and the 1.0 GHz
timing runs, in one ``make signoff`` whose exit status is recorded. It ends
revisions ``imm_spare`` and ``imm_metal_eco1`` of runs 020 to 023.

Release 4.0 is commit 9f9cafb: the sources, patches, scripts, views,
configurations, pending list and recorded figures that the run below read.
Later commits add records, documents, the CI schedule and the source-date
fix of 98336bf only.

What was run
------------

A fresh clone of 9f9cafb, with ``build/`` a link to an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

with the committed defaults (``SIGNOFF_JOBS=3``, three levels a round), and
nothing else heavy on the machine until the six whole sign-off runs had
ended; a CI run then ran beside the 1.0 GHz timing runs. The
memory in use was sampled every 60 s (``free -m``).

The target ran from 03:34:40 to 08:30:06 UTC (4 h 55 min, 17,726 s) and exited
with status 2 (make's status for a failed recipe): one own-check step did not
run, as the section Own checks says. Every sign-off run passed.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - time (UTC)
     - what ran
   * - builds and views
     - 03:34:40 to 03:56:40
     - the six layouts to GDS, ``make handoff`` (``HANDOFF PASS`` on all six)
   * - round 1
     - 03:56:40 to 05:35:35
     - whole sign-off runs of ``imm``, ``imm_shrink``, ``imm_shrink_eco1``
   * - round 2
     - 05:35:51 to 07:29:04
     - whole sign-off runs of ``imm_1g1``, ``imm_spare``, ``imm_metal_eco1``,
       with round 1's own checks beside them
   * - 1.0 GHz runs and own checks
     - 07:29:04 to 08:30:06
     - the timing group of each layout of the 1.1 GHz grade at the 1.0 GHz
       limits, then round 2's own checks

The builds took 22 minutes. The final DEFs are byte-identical to those of
the working builds: base c9592d4e, ``imm_shrink`` 234177cf,
``imm_shrink_eco1`` bfc36295, ``imm_1g1`` e6a16ee1 (all four as in release
3.0), ``imm_spare`` 8ced1e83 (run 021) and ``imm_metal_eco1`` 04a30ad0 (run
022). ``git status`` in the clone showed no change after the build, so the
committed views equal the rebuilt ones, which the sign-off's ``rebuilt``
check confirmed (5 of 5 on each level).

Memory: the sampled use peaked at 39.2 GB of 47 in round 1 (three sign-off
runs at three jobs) and at 42.8 GB early in round 2 (three sign-off runs and
round 1's three own checks). That is 6 GB above the 36.5 GB measured in runs
021 and 022 and leaves about 4 GB free, so nothing heavy may run beside the
target; the integration notes say so.

CI: once the last sign-off run had ended, a CI run (``.ci/run`` in a clean
clone of 2e09e36, empty HOME), with its sign-off checks four at a time,
passed in 780 s beside the target's 1.0 GHz timing runs. A CI run of
37f83f8, the commit of this record, in a clean clone on the idle machine
passed in 486 s.

Verdicts
--------

The six release runs printed::

  SIGNOFF PASS imm_shrink_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS imm_spare: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_1g1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_metal_eco1: 31 passed; not applicable: antenna, levels, faults

Each report.json holds ``release: true``. The record check (19 of 19 on
each) compared every level's figures with those of ``runs/signoff.csv`` at
9f9cafb: for ``imm_spare`` and ``imm_metal_eco1`` those written by the
``--record`` runs of runs 021 and 022 on the same layouts, which is why the
two now pass 31 checks where those runs passed 30 with ``record`` not
applicable.

The three layouts of the 1.1 GHz grade were then timed against the released
1.0 GHz limits (``signoff/imm_1g1_at_1g0.toml`` and its two siblings,
``--only timing``): every check of the timing group passed on each (8 of 8;
the verdicts are ``SIGNOFF PARTIAL``, since ``--only`` leaves the other groups
out). Setup at SS is +105.5 ps on ``imm_1g1`` and ``imm_spare`` and
+104.4 ps on ``imm_metal_eco1``; axi_clk +290.2, +290.2 and +282.6 ps; hold
at FF +7.3 ps on all three, as in runs 018 and 023.

Own checks
----------

Every level's own checks ran in the target. All passed except one step,
which did not run: ``make metal_eco1_clock_report``, started by
``signoff_metal_eco1_own`` beside the other two levels' own checks, stopped
while make read the Makefile::

  json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)
  Makefile:18: *** source dates could not be restored.  Stop.

``scripts/keep_dates.py``, which every make runs first to give unchanged
sources their recorded dates, read ``build/source_dates.json`` while another
make was rewriting it. So ``signoff_metal_eco1_own`` failed, and with it the
target. The step's other own checks went on and passed. Commit 98336bf,
after the release, writes the record to a file of its own and renames it
over the old one; 150 side-by-side starts of the script failed 11 times
before that change and never after it. It changes how make dates sources,
not any result. The stopped step was then run alone on the same clean
build (``make metal_eco1_clock_report`` in the clone, 08:33): it passed,
trees 6.7 ps apart at SS and 2.6 ps at FF, and its report is byte-identical
to that of the working build of run 022.

The rest, as printed in the target:

* scan shift tests: 8 chains shifted through on every level, 16,369 scan
  flops on ``imm`` and ``imm_shrink``, 16,371 on the other four, with the 115
  spare flops checked tied low on ``imm_spare`` and ``imm_metal_eco1``
* clock reports, scan enable slew, floorplan checks and the comparisons with
  each level's start (``DEF comparison passed``, ``shrink check passed``,
  ``floorplan check passed``)
* every broken-input case: ``FAULT CHECK PASS`` for floorplan, clock,
  scan_enable_slew and scan (``imm``), shrink (``imm_shrink``), eco, clock,
  scan_enable_slew and scan (``imm_shrink_eco1``), and grade, spare or metal
  with clock, scan_enable_slew and scan for each of the last three

The own checks' reports of ``imm_1g1``, ``imm_spare`` and ``imm_metal_eco1``
under ``build/flow/reports`` are byte-identical to those of the working
builds (runs 017, 021 and 022); the base's clock report gives the figures of
release 3.0 (core_clk register skew 21.9 ps, trees 5.6 ps apart at SS).

Figures
-------

The release runs' figures, as each run printed them (``figures:``):

=====================  =========  =========  ================  =========  ===========  ==================
figure                 ``imm``    shrink     ``_eco1``         ``_1g1``   ``_spare``   ``_metal_eco1``
=====================  =========  =========  ================  =========  ===========  ==================
period (ns)            1.0        1.0        1.0               0.909      0.909        0.909
setup slack (ps)       +72.4      +72.4      +54.5             +14.5      +14.5        +13.4
hold slack (ps)        +8.0       +8.0       +8.1              +7.3       +7.3         +7.3
power at TT (mW)       105.8      105.8      105.8             116.3      116.3        116.3
cell area (um2)        11,083     11,083     11,084            11,086     11,258       11,258
synthesized cells      51,884     51,884     51,923            51,923     51,923       51,917
wire length (um)       735,960    735,900    736,780           736,810    737,510      739,400
=====================  =========  =========  ================  =========  ===========  ==================

The cell area of the two new revisions includes the 1,495 spare cells
(172.7 um2). Each revision's checks are summarized in its
``views/NAME/signoff.rst``, written from the release run's report.json by
``scripts/signoff_summary.py``.
