Run 023: the imm_spare and imm_metal_eco1 layouts at the 1.0 GHz grade
======================================================================

The chip uses one layout for both grades, so the layouts of ``imm_spare``
(run 021) and ``imm_metal_eco1`` (run 022) were timed against the released
limits too, core_clk 1.0 ns and axi_clk 2.0 ns, as run 018 did for
``imm_1g1``. Sources: commits 6404bc0 and 5d84c55 and the builds of runs 021 and 022
(the rebuilt ``imm_metal_eco1``).

What was run
------------

::

  signoff run signoff/imm_spare_at_1g0.toml --only timing -j 3 --out build/signoff/imm_spare_at_1g0
  signoff run signoff/imm_metal_eco1_at_1g0.toml --only timing -j 3 --out build/signoff/imm_metal_eco1_at_1g0

Each configuration includes the released limits (``signoff/imm.limits.toml``),
the shared settings and the 1.0 GHz grade's modes. ``imm_spare``'s names
``design_eco1.json``, and ``imm_metal_eco1``'s names
``design_metal_eco1_at_1g0.json``, the twice-patched sources at 1.0 and
2.0 ns. Both also run in ``make signoff_spare`` and ``make
signoff_metal_eco1``.

Results
-------

Every check of the timing group passed on both layouts (parasitics,
electrical, slack 36 of 36, corners, exceptions, constrained, clocks, sdc).
The verdicts are ``SIGNOFF PARTIAL``, since ``--only`` leaves the other groups
out, which the revisions' own runs cover.

==========================================  ==============  ==============  ==================
figure at 1.0 GHz                           ``imm_1g1``     ``imm_spare``   ``imm_metal_eco1``
                                            (run 018)
==========================================  ==============  ==============  ==================
setup at SS, func                           +105.5 ps       +105.5 ps       +104.4 ps
hold at SS, TT and FF, func                 +22.8, +11.8,   +22.8, +11.8,   +22.8, +11.8,
                                            +7.3 ps         +7.3 ps         +7.3 ps
==========================================  ==============  ==============  ==================

The worst setup path of both is ``miscorrection_event`` to
``MISCORRECTIONS`` bit 11, as in ``imm_1g1``. The worst axi_clk path is
+290.2 ps in ``imm_spare`` and +282.6 ps in ``imm_metal_eco1``, where the
new ID decode into ``s_axi_rdata[0]`` comes nearest. The spare groups and the
metal change leave the 1.0 GHz grade within 1.1 ps of where ``imm_1g1`` left
it. The timing group took 51 and 53 minutes at three jobs, beside other
runs.
