# Uraninite-IMM block: tests, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3
SIGNOFF ?= signoff
# Extra options of the whole sign-off runs, such as --release or --record
SIGNOFF_FLAGS ?=
export TMPDIR ?= /tmp

# The stock flow with the ASAP7 platform; the synthesis script reads it too.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Unchanged sources keep their recorded dates, so stages follow content.
KEEP_DATES := $(shell $(PYTHON) scripts/keep_dates.py && echo ok)
ifneq ($(KEEP_DATES),ok)
$(error source dates could not be restored)
endif

include tools/tools.mk
include flow/flow.mk
include eco/shrink.mk
include eco/miscorrection_irq.mk
include eco/speed_grade.mk
include eco/spare.mk
include eco/metal_eco1.mk
include eco/metal_eco2.mk
include eco/unpatched_bench.mk
include eco/irq_set/bench.mk
include eco/last_decision/bench.mk
include flow/handoff.mk

# The layout rules name the netlist by its full path.
$(abspath $(SYNTH_DIR)/imm.v): $(SYNTH_DIR)/imm.v ;

MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

.PHONY: ci test code-check bench early signoff views handoff clean

# Code and model
test:
	$(PYTHON) -m pytest -q tests

code-check:
	$(PYTHON) scripts/gen_code.py --check

# Macro views for power analysis, without the kit's own energy tables
views: $(foreach m,$(MACROS),build/kit/$(m).lib)

build/kit/%.lib: scripts/macro_power_views.py
	$(PYTHON) scripts/macro_power_views.py --from $(FLOW_HOME)/platforms/asap7/lib/NLDM --to build/kit $*

# Sign-off checks on the sources: the bench, its mutants and coverage
bench: views
	$(SIGNOFF) run signoff/imm.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench

# Constraints and taps on the placed layout, and the shrunk revision's
# constraints on the synthesized netlist, since CI places only the base
early: views $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/imm.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early
	$(SIGNOFF) run signoff/imm_shrink.toml --early $(SYNTH_DIR)/imm.v --out build/signoff/early_shrink

# Sign-off of every revision from the sources
# The base is rebuilt to GDS, the shrunk revision made from it by the ECO,
# imm_shrink_eco1 by the interrupt ECO on that, imm_1g1 by the timing ECO
# on imm_shrink_eco1, imm_spare by the spare ECO on imm_1g1, imm_metal_eco1
# by the metal change on imm_spare and imm_metal_eco2 by the metal change on
# imm_metal_eco1, and the hand-off views of all are written, since the
# sign-off holds the committed views to them. The four-state reset check
# runs on each RTL that a revision is built from. Then the seven levels are
# signed off in three rounds (doc/integration.rst, Sign-off schedule):
# three whole runs at SIGNOFF_JOBS jobs each with two levels' own checks,
# three more with three levels' own checks, and the last whole run at
# SIGNOFF_LAST_JOBS jobs with the last two levels' own checks and the four
# timing runs of the 1.1 GHz grade's layouts at the 1.0 GHz limits. The own
# checks and the timing runs need only the layouts, so they fill the
# rounds. A timing run loads one corner of about 2 GB per job and spends
# most of its time in one single-threaded step, so the four run at
# SIGNOFF_TIMING_JOBS jobs each; at six jobs, two of them beside a whole run
# left 0.5 GB of the machine's 47 free. Any failure fails the target.
SIGNOFF_JOBS ?= 3
SIGNOFF_LAST_JOBS ?= 6
SIGNOFF_TIMING_JOBS ?= 1
SIGNOFF_ROUND_1 := signoff_base_run signoff_shrink_run signoff_eco1_run \
  signoff_metal_eco1_own signoff_metal_eco2_own
SIGNOFF_ROUND_2 := signoff_1g1_run signoff_spare_run signoff_metal_eco1_run \
  signoff_base_own signoff_shrink_own signoff_eco1_own
SIGNOFF_ROUND_3 := signoff_metal_eco2_run signoff_1g1_own signoff_spare_own \
  signoff_1g1_at_1g0 signoff_spare_at_1g0 signoff_metal_eco1_at_1g0 signoff_metal_eco2_at_1g0

signoff: views gds
	status=0; \
	$(MAKE) --no-print-directory shrink shrink_gds || status=1; \
	$(MAKE) --no-print-directory eco1_sources synth_eco1 eco1 eco1_gds || status=1; \
	$(MAKE) --no-print-directory 1g1 1g1_gds || status=1; \
	$(MAKE) --no-print-directory spare spare_gds || status=1; \
	$(MAKE) --no-print-directory metal_sources synth_metal_eco1 metal_eco1 metal_eco1_gds || status=1; \
	$(MAKE) --no-print-directory metal2_sources synth_metal_eco2 metal_eco2 metal_eco2_gds || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -k xcheck_all || status=1; \
	$(MAKE) --no-print-directory -k -j5 $(SIGNOFF_ROUND_1) || status=1; \
	$(MAKE) --no-print-directory -k -j6 $(SIGNOFF_ROUND_2) || status=1; \
	$(MAKE) --no-print-directory -k -j7 $(SIGNOFF_ROUND_3) SIGNOFF_JOBS=$(SIGNOFF_LAST_JOBS) || status=1; \
	exit $$status

# Continuous integration: the builds one after another, the four-state
# reset check on every revision's RTL among them, then the sign-off
# command's checks on them, CI_JOBS at a time (the bench with its mutants,
# the longest, first). Any failure fails the target.
CI_JOBS ?= 4
CI_BUILDS := code-check test xcheck_all views synth equiv place check_floorplan \
  eco1_sources synth_eco1 metal_sources synth_metal_eco1 metal2_sources synth_metal_eco2
CI_CHECKS := bench early bench_eco1 early_eco1 bench_1g1 early_1g1 \
  early_spare bench_metal_eco1 early_metal_eco1 bench_metal_eco2 early_metal_eco2

ci:
	$(MAKE) --no-print-directory $(CI_BUILDS)
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) -Otarget $(CI_CHECKS)

clean:
	rm -rf build/*
