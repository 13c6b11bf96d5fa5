Run 026: seven-level make signoff stopped after two rounds, and the rounds rescheduled
======================================================================================

This run was to be the release run of all seven levels: a clean-checkout
``make signoff SIGNOFF_FLAGS=--release`` of 0192bb5 with its exit status
recorded. It was stopped after its second round, when its end could be
projected at about 7.5 hours after its start, beyond what the session
allowed. Five levels gave SIGNOFF PASS at the release bars in it, and its machine
then ran the configuration of a new last round, in which
``imm_metal_eco2`` gave SIGNOFF PASS at the release bars outside the
target. No release is
made from it: release 4.0 (9f9cafb, run 024) stays the released database.

What was run
------------

A fresh clone of 0192bb5, with ``build/`` a link to an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

with the committed defaults (``SIGNOFF_JOBS=3``; rounds of three, two and
two levels, each whole run followed by its 1.0 GHz timing run), and
nothing else heavy on the machine. The memory in use was sampled every
60 s (``free -m``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - time (UTC)
     - what ran
   * - builds
     - 01:29:56 to 01:43:32
     - the seven layouts to GDS; final DEFs byte-identical to the working
       builds' (base c9592d4e, ``imm_shrink`` 234177cf,
       ``imm_shrink_eco1`` bfc36295, ``imm_1g1`` e6a16ee1, ``imm_spare``
       8ced1e83, ``imm_metal_eco1`` 04a30ad0, ``imm_metal_eco2`` aefdb77f)
   * - hand-off, four-state checks
     - 01:43:32 to 01:48:39
     - ``HANDOFF PASS`` on all seven; ``make xcheck_all`` passed on the
       four RTLs
   * - round 1
     - 01:48:39 to 03:19:01
     - whole runs of ``imm``, ``imm_shrink`` and ``imm_shrink_eco1``: SIGNOFF
       PASS on each
   * - round 2
     - 03:19:01 to 05:06:05
     - whole runs of ``imm_1g1`` and ``imm_spare``: SIGNOFF PASS on each;
       round 1's own checks beside them, all passed
   * - round 2, timing runs
     - 05:06 to 06:05
     - ``imm_1g1`` and ``imm_spare`` at the 1.0 GHz limits; the target's
       control was stopped at 05:31:28 and these two runs went on to their
       end: every check of the timing group passed on both
       (8 passed; ``SIGNOFF PARTIAL``, since ``--only`` leaves the other
       groups out), setup +105.48 ps at SS and hold +7.25 ps at FF, as in
       runs 023 and 024

The five whole runs printed::

  SIGNOFF PASS imm_shrink: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS imm_shrink_eco1: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS imm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS imm_1g1: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS imm_spare: 30 passed; not applicable: lock, antenna, levels, faults

Each report.json holds ``release: true``, and the record check passed on
each against ``runs/signoff.csv``: the figures are those of release 4.0.
Round 1's own checks (scan shift tests, clock reports, scan enable slew,
floorplan, shrink and ECO comparisons and every broken-input case of
``imm``, ``imm_shrink`` and ``imm_shrink_eco1``) passed. The memory in use
peaked at 36.8 GB of 47 in round 1 and at 29.9 GB in round 2.

Why it was stopped
------------------

The 1.0 GHz timing run of each layout of the 1.1 GHz grade followed that
layout's whole run in the same recipe, so each round of the 1.1 GHz grade
waited for two timing runs after its whole runs had ended. A timing run
spends most of its time in one single-threaded step (the ``exceptions``
check: 35 minutes of the 53 that run 025's took), and while the two ran the
machine's load was 2 on 15 cores and 5.8 GB of memory were in use. With
round 2 at 107 minutes plus about 53 for its timing runs, round 3 the same,
and round 3's own checks after it, the target would have ended about 7.5
hours after its start, too late to land its records in the session. The
previous estimate of 5.5 hours had taken run 024's rounds, where the
timing runs of three layouts ran side by side at the end, and missed that
the schedule of 0192bb5 runs them inside each round. So the target's make
processes were stopped at 05:31:28 (exit status 137 of the top make,
recorded by the wrapper), leaving the two timing runs to finish.

The lock check
--------------

The clone stood in a folder beside which the specification's locked files
were not found, so in all five whole runs the ``lock`` check printed
``N/A``, with the note that nothing was compared.

The locked files were made reachable from the clone's folder at 03:24.
``signoff run CONFIG --only lock`` of each of the five configurations in
the same clone, each with its own ``--out``, then passed (2 of 2 items on
``imm`` and ``imm_1g1``, 1 of 1 on the other three; ``SIGNOFF PARTIAL``,
since ``--only`` leaves the other checks out), and the whole run of
``imm_metal_eco2`` below passed its ``lock`` check. A release clone must
stand where the sign-off command finds the locked files from its start; the
integration notes now say so.

The last round, outside the target
----------------------------------

With the builds done and the target stopped, the clone ran the last round
of the new schedule (below), started at 05:31:38:

* ``signoff run signoff/imm_metal_eco2.toml -j 6 --release``
* the timing runs of ``imm_metal_eco1`` and ``imm_metal_eco2`` at the
  1.0 GHz limits at six jobs, beside the two of round 2 still running
* ``make signoff_1g1_own`` and ``make signoff_spare_own``, each followed by
  ``make signoff_metal_eco2_own`` and ``make signoff_metal_eco1_own``

Ten minutes in, the memory in use reached 45.9 GB of 47 with 0.5 GB free:
each timing run at six jobs loads six corners of about 2 GB at once, and
the whole run held six more and 8.8 GB in its own process. The timing run
of ``imm_metal_eco1`` was killed at 05:42 to save the others; it is
not a result (its wrapper line reads ``rc=0``, which is the kill's, not a
pass). The new schedule therefore runs the timing runs at one job each.

Results of that round:

* ``imm_metal_eco2`` whole run at the release bars, 6 jobs: ``SIGNOFF PASS imm_metal_eco2: 31
  passed; not applicable: antenna, levels, faults``, with ``release: true``
  in its report.json, its ``lock`` check passed, and the record check
  passed (19 of 19) against the figures of run 025's ``--record`` run:
  setup +13.35 ps at SS at 0.909 ns, hold +7.25 ps at FF, 116.3 mW, drop
  2.68%; 68.6 minutes (05:31:38 to 06:40:13). It was not part of a ``make
  signoff``, so it does not sign the revision off as the requirements
  define it
* ``imm_metal_eco2`` at the 1.0 GHz limits, 6 jobs: every check of the
  timing group passed (8 passed), setup +104.35 ps at SS, hold +7.25 ps at
  FF, as in run 025; 36 minutes (05:31:38 to 06:07:54)
* the timing runs of ``imm_1g1`` and ``imm_spare`` at three jobs, from the
  target, took 59 and 56 minutes; in each, the two single-threaded steps
  ran one after the other (21 and 24 minutes in the run of ``imm_1g1``)
* own checks, all passed: ``imm_1g1`` (to 05:48:29) and ``imm_spare`` (to
  05:50:41), then ``imm_metal_eco2`` (to 06:01:55) and ``imm_metal_eco1``
  (to 06:03:32): the comparisons with each start (``DEF comparison
  passed``), floorplan checks, scan shift tests (8 chains, 16,371 scan
  flops, with the 115 spare flops tied low on the last three), clock
  reports, scan enable slew (at most 212.7 ps at SS on ``imm_metal_eco2``)
  and every broken-input case (``FAULT CHECK PASS`` for grade, spare or
  metal, clock, scan enable slew and scan on each)

The memory in use peaked at 45.9 GB at 05:41:38, before the kill, and at
28.4 GB after it.

Figures
-------

The six whole runs' figures, from each report.json (``figures``); the
record check found them equal to the recorded ones on each:

=====================  =========  =========  ============  =========  ===========  ==================
figure                 ``imm``    shrink     ``_eco1``     ``_1g1``   ``_spare``   ``_metal_eco2``
=====================  =========  =========  ============  =========  ===========  ==================
period (ns)            1.0        1.0        1.0           0.909      0.909        0.909
setup slack (ps)       +72.39     +72.39     +54.52        +14.48     +14.48       +13.35
hold slack (ps)        +8.01      +8.01      +8.05         +7.25      +7.25        +7.25
power at TT (mW)       105.8      105.8      105.8         116.3      116.3        116.3
cell area (um2)        11,083     11,083     11,084        11,086     11,258       11,258
synthesized cells      51,884     51,884     51,923        51,923     51,923       51,963
wire length (um)       735,963    735,896    736,775       736,805    737,515      739,819
static drop (%)        2.43       2.43       2.43          2.68       2.68         2.68
=====================  =========  =========  ============  =========  ===========  ==================

``imm_metal_eco1`` had no whole run here; its layout is byte-identical to
the one signed off at the release bars in run 024.

The new schedule
----------------

``make signoff`` now runs (``Makefile``; the timing runs are targets of
their own, ``signoff_NAME_at_1g0``):

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - round
     - whole runs
     - beside them
   * - 1
     - ``imm``, ``imm_shrink``, ``imm_shrink_eco1`` at 3 jobs
     - own checks of ``imm_metal_eco1`` and ``imm_metal_eco2``
   * - 2
     - ``imm_1g1``, ``imm_spare``, ``imm_metal_eco1`` at 3 jobs
     - own checks of ``imm``, ``imm_shrink``, ``imm_shrink_eco1``
   * - 3
     - ``imm_metal_eco2`` at 6 jobs (``SIGNOFF_LAST_JOBS``)
     - own checks of ``imm_1g1`` and ``imm_spare``; the four timing runs at
       the 1.0 GHz limits at 1 job each (``SIGNOFF_TIMING_JOBS``)

Round 1 is this run's round 1 (90 minutes, 36.8 GB) with two own checks
added, of about 1.2 GB each. Round 2 is the composition of run 024's
second round, three whole runs at three jobs and three own checks: 113
minutes, 42.8 GB. Round 3 was measured above only with the timing runs at
six jobs. At one job a timing run should take about 75 minutes (its six
corners one after another, at about 5 minutes each, then the two steps of
21 and 24 minutes), about as long as the whole run at six jobs (69
minutes here, 63 in run 025), so round 3 should take about 80 minutes at
about 35 GB. With the builds, hand-off and four-state checks
(19 minutes) the target should take about 5 hours (19 + 93 + 113 + 80 minutes). It has
not run yet.

CI
--

A clean clone of c7831b7 (the new schedule) with an empty HOME passed
``.ci/run`` in 826 s (13.8 minutes), started in the last minute of the
``imm_metal_eco2`` whole run above, with the machine otherwise idle.
