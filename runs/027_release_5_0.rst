Run 027: clean-checkout make signoff of all seven levels, and release 5.0
=========================================================================

This run rebuilds the seven levels from a clean checkout of 6eb6b0f and
signs all seven off at the release bars, with the four-state reset checks,
their own checks and the 1.0 GHz timing runs, in one ``make signoff``
whose exit status is recorded. It ends revision ``imm_metal_eco2`` of run
025 and the seven-level attempt of run 026.

Release 5.0 is commit 6eb6b0f: the sources, patches, scripts, views,
configurations, pending list and recorded figures that the run below read.
Later commits add records and documents only.

What was run
------------

A fresh clone of 6eb6b0f, standing beside the folder where the sign-off
command finds the specification's locked files, with ``build/`` a link to
an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

with the committed defaults (``SIGNOFF_JOBS=3``, ``SIGNOFF_LAST_JOBS=6``,
``SIGNOFF_TIMING_JOBS=1``) and nothing else heavy on the machine. The
memory in use was sampled every 60 s (``free -m``), and the start of each
round's make was logged.

The target ran from 08:29:56 to 13:28:26 UTC (4 h 58 min, 17,910 s) and
exited with status 0, recorded by the wrapper (``rc=0``). Start times of
rounds 2 and 3 are those of their make processes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - time (UTC)
     - what ran
   * - builds
     - 08:29:56 to 08:47:41
     - the seven layouts to GDS; final DEFs byte-identical to the working
       builds' (base c9592d4e, ``imm_shrink`` 234177cf,
       ``imm_shrink_eco1`` bfc36295, ``imm_1g1`` e6a16ee1, ``imm_spare``
       8ced1e83, ``imm_metal_eco1`` 04a30ad0, ``imm_metal_eco2`` aefdb77f;
       md5 prefixes, as in run 026)
   * - hand-off, four-state checks
     - 08:47:41 to 08:54:37
     - ``HANDOFF PASS`` on all seven; ``make xcheck_all``: ``XCHECK PASS``
       on the released RTL and the copies of ``imm_shrink_eco1``,
       ``imm_metal_eco1`` and ``imm_metal_eco2``
   * - round 1
     - 08:54:37 to 10:43:04
     - whole runs of ``imm``, ``imm_shrink`` and ``imm_shrink_eco1`` at 3
       jobs; own checks of ``imm_metal_eco1`` and ``imm_metal_eco2``
   * - round 2
     - 10:43:04 to 12:32:48
     - whole runs of ``imm_1g1``, ``imm_spare`` and ``imm_metal_eco1`` at 3
       jobs; own checks of ``imm``, ``imm_shrink`` and ``imm_shrink_eco1``
   * - round 3
     - 12:32:48 to 13:28:26
     - whole run of ``imm_metal_eco2`` at 6 jobs; own checks of
       ``imm_1g1`` and ``imm_spare``; the four timing runs at the 1.0 GHz
       limits at 1 job each (3,274 to 3,337 s each)

``git status`` in the clone showed no change after the build, so the
committed views equal the rebuilt ones, which the sign-off's ``rebuilt``
check confirmed on each level.

Memory: the sampled use peaked at 40.3 GB of 47 in round 1 (09:00:57, three
whole runs and two own checks), at 37.6 GB in round 2 and at 26.6 GB in
round 3. Round 1 took 108 minutes against the 90 of run 026's round 1,
which had no own checks beside it; the builds took 25 minutes against 19.

Verdicts
--------

The seven release runs printed::

  SIGNOFF PASS imm_shrink: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_shrink_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS imm_1g1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_spare: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_metal_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS imm_metal_eco2: 31 passed; not applicable: antenna, levels, faults

Each report.json holds ``release: true`` and an empty ``not_run`` list. The
``lock`` check passed on all seven (in run 026 it was not applicable), and
the record check compared every level's figures with those of
``runs/signoff.csv`` at 6eb6b0f.

The four layouts of the 1.1 GHz grade were timed against the released
1.0 GHz limits (``signoff/NAME_at_1g0.toml``, ``--only timing``, one job
each): every check of the timing group passed on each (8 passed; the
verdicts are ``SIGNOFF PARTIAL``, since ``--only`` leaves the other groups
out). Setup at SS is +105.48 ps on ``imm_1g1`` and ``imm_spare``, +104.36 ps
on ``imm_metal_eco1`` and +104.35 ps on ``imm_metal_eco2``; hold at FF is
+7.25 ps on all four, as in runs 023, 025 and 026.

Own checks
----------

Every level's own checks ran in the target and passed, as printed: the
comparisons with each level's start (``DEF comparison passed`` on the five
ECO levels, ``shrink check passed``), ``floorplan check passed`` on all
seven, the scan shift tests, clock reports and scan enable slew checks, and
every broken-input case (25 ``FAULT CHECK PASS`` lines, none failing). The
four-state reset check passed on the four RTLs before round 1.

Figures
-------

The seven release runs' figures, from each report.json (``figures``):

=====================  =========  =========  ============  =========  ===========  ===============  ===============
figure                 ``imm``    shrink     ``_eco1``     ``_1g1``   ``_spare``   ``_metal_eco1``  ``_metal_eco2``
=====================  =========  =========  ============  =========  ===========  ===============  ===============
period (ns)            1.0        1.0        1.0           0.909      0.909        0.909            0.909
setup slack (ps)       +72.39     +72.39     +54.52        +14.48     +14.48       +13.36           +13.35
hold slack (ps)        +8.01      +8.01      +8.05         +7.25      +7.25        +7.25            +7.25
power at TT (mW)       105.8      105.8      105.8         116.3      116.3        116.3            116.3
cell area (um2)        11,083     11,083     11,084        11,086     11,258       11,258           11,258
synthesized cells      51,884     51,884     51,923        51,923     51,923       51,917           51,963
wire length (um)       735,963    735,896    736,775       736,805    737,515      739,397          739,819
static drop (%)        2.43       2.43       2.43          2.68       2.68         2.68             2.68
=====================  =========  =========  ============  =========  ===========  ===============  ===============

They equal those of runs 024 (the first six) and 025 (``imm_metal_eco2``).
Each revision's checks are summarized in its ``views/NAME/signoff.rst``,
written from the release run's report.json by ``scripts/signoff_summary.py``.

The reports name the mutants' sources by the resolved path of the clone's
``build/`` link; the summaries in the views write them as ``build/``.
