# Revision imm_shrink_eco1: the miscorrection interrupt, as patches on copies
# of the frozen sources

# rtl/ and tb/ stay as released, because the revisions imm and imm_shrink are
# rebuilt from them. The patches in eco/miscorrection_irq apply to copies in
# build/eco1, which design_eco1.json names. The bench patch is optional: with
# none, the bench is copied unchanged.
ECO1_DIR       := build/eco1
ECO1_PATCH_DIR := eco/miscorrection_irq
ECO1_RTL_PATCH := $(ECO1_PATCH_DIR)/rtl.patch
ECO1_TB_PATCH  := $(wildcard $(ECO1_PATCH_DIR)/tb.patch)

# Copies: every file of the frozen folders, and whatever else design_eco1.json
# names under build/eco1 (a file that a patch adds)
ECO1_RTL_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv)
ECO1_TB_SOURCES  := $(wildcard tb/*.sv)
ECO1_NAMED := $(if $(wildcard design_eco1.json),$(shell python3 -c 'import json; d = json.load(open("design_eco1.json")); print(" ".join(d["files"] + d["bench"]["files"]))'))
ECO1_RTL := $(sort $(addprefix $(ECO1_DIR)/,$(ECO1_RTL_SOURCES)) $(filter $(ECO1_DIR)/rtl/%,$(ECO1_NAMED)))
ECO1_TB  := $(sort $(addprefix $(ECO1_DIR)/,$(ECO1_TB_SOURCES)) $(filter $(ECO1_DIR)/tb/%,$(ECO1_NAMED)))

# Whether a bench patch exists is kept in a file that changes only with it,
# so that a bench patch that comes or goes remakes the bench copy.
ECO1_TB_STATE := $(ECO1_DIR)/tb_patch.txt
$(shell mkdir -p $(ECO1_DIR) && { echo '$(ECO1_TB_PATCH)' | cmp -s - $(ECO1_TB_STATE) \
  || echo '$(ECO1_TB_PATCH)' > $(ECO1_TB_STATE); })

# Copy folder $(1) to build/eco1 and apply patch $(2), if one is given.
# The old copy goes first, and the new one is made in a scratch folder and
# moved into place only when the whole patch applied, without fuzz, so a
# failed patch leaves neither a half-patched nor an old copy behind.
define eco1_copy
	rm -rf $(ECO1_DIR)/$(1) $(ECO1_DIR)/$(1).new
	mkdir -p $(ECO1_DIR)/$(1).new
	cp -r $(1) $(ECO1_DIR)/$(1).new/$(1)
	$(if $(2),patch -p1 --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(ECO1_DIR)/$(1).new -i $(abspath $(2)) \
		|| { rm -rf $(ECO1_DIR)/$(1).new; echo "$(2) does not apply to $(1)/"; exit 1; })
	mv $(ECO1_DIR)/$(1).new/$(1) $(ECO1_DIR)/$(1)
	rmdir $(ECO1_DIR)/$(1).new
endef

.PHONY: eco1_sources
eco1_sources: $(ECO1_RTL) $(ECO1_TB)

$(ECO1_RTL) &: $(ECO1_RTL_SOURCES) $(ECO1_RTL_PATCH)
	$(call eco1_copy,rtl,$(ECO1_RTL_PATCH))

$(ECO1_TB) &: $(ECO1_TB_SOURCES) $(ECO1_TB_PATCH) $(ECO1_TB_STATE)
	$(call eco1_copy,tb,$(ECO1_TB_PATCH))

# Layout: an ECO on the shrunk revision's routed database
ECO1_VARIANT := eco1
ECO1_RESULTS  = $(FLOW_WORK)/results/asap7/imm/$(ECO1_VARIANT)
ECO1_REPORTS  = $(FLOW_WORK)/reports/asap7/imm/$(ECO1_VARIANT)
ECO1_NETLIST  = $(ECO1_DIR)/synth/imm.v
ECO1_SHIFT_SDC = $(FLOW_ROOT)/constraints/imm_shift.sdc

# Registers whose function the change alters, a new one with the register
# of the next lower bit, whose clock and scan enable it takes
ECO1_REGISTERS = u_regs.irq_status[3]=u_regs.irq_status[2] u_regs.irq_enable[3]=u_regs.irq_enable[2] \
  u_regs.irq u_regs.s_axi_rdata[0] u_regs.s_axi_rdata[1] u_regs.s_axi_rdata[3]
ECO1_SCAN_FLOP = SDFHx1_ASAP7_75t_L
ECO1_LIBERTY = $(foreach group,AO OA SIMPLE,$(foreach vt,LVT SLVT, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

ECO1_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO1_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  ECO1_PATCH=$(ECO1_RESULTS)/8_0_patch.txt \
  ECO1_SHIFT_SDC=$(ECO1_SHIFT_SDC)

.PHONY: eco1 eco1_gds eco1_picture

eco1: $(ECO1_RESULTS)/6_final.def $(ECO1_REPORTS)/final.png

eco1_gds: $(ECO1_RESULTS)/6_final.gds

# Patch list: the changed registers' cones from the patched netlist
$(ECO1_RESULTS)/8_0_patch.txt: $(ECO1_NETLIST) $(SHRINK_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/eco_cones.py
	mkdir -p $(ECO1_RESULTS)
	python3 $(FLOW_ROOT)/scripts/eco_cones.py --reference $(ECO1_NETLIST) --start $(SHRINK_RESULTS)/6_final.v \
	  --liberty $(ECO1_LIBERTY) --registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --out $@

# Cells of the change, placed beside their drivers and loads
$(ECO1_RESULTS)/8_1_logic.odb: $(ECO1_RESULTS)/8_0_patch.txt $(ECO_DIR)/interrupt_logic.tcl
	cp $(SHRINK_RESULTS)/6_final.sdc $(ECO1_RESULTS)/8_0_base.sdc
	cp $(SHRINK_RESULTS)/6_final.odb $(ECO1_RESULTS)/8_0_start.odb
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_logic.tcl ECO1_START_DB=$(ECO1_RESULTS)/8_0_start.odb \
	  ECO1_SCAN_FLOP=$(ECO1_SCAN_FLOP) RUN_LOG_NAME_STEM=8_1_logic

# The new registers in scan chain 7, and the chain list
$(ECO1_RESULTS)/8_2_scan.odb: $(ECO1_RESULTS)/8_1_logic.odb $(ECO_DIR)/interrupt_scan.tcl $(ECO_DIR)/scan_trace.tcl
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_scan.tcl RUN_LOG_NAME_STEM=8_2_scan

# Route of the new and touched nets
$(ECO1_RESULTS)/8_3_route.odb: $(ECO1_RESULTS)/8_2_scan.odb $(ECO_DIR)/interrupt_route.tcl
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_route.tcl RUN_LOG_NAME_STEM=8_3_route

# Repair within the change, in functional mode, then in shift mode
$(ECO1_RESULTS)/8_4_repair.odb: $(ECO1_RESULTS)/8_3_route.odb $(ECO_DIR)/interrupt_repair.tcl $(ECO_DIR)/common.tcl
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_repair.tcl ECO_REPAIR_MODE=func RUN_LOG_NAME_STEM=8_4_repair

$(ECO1_RESULTS)/8_5_repair.odb: $(ECO1_RESULTS)/8_4_repair.odb $(ECO_DIR)/interrupt_repair.tcl $(ECO_DIR)/common.tcl \
  $(ECO1_SHIFT_SDC)
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_repair.tcl ECO_REPAIR_MODE=shift RUN_LOG_NAME_STEM=8_5_repair

# Fill, then the stock final report and GDS merge of the revision
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/8_5_repair.odb $(ECO_DIR)/interrupt_finish.tcl
	$(ECO1_MAKE) run RUN_SCRIPT=$(ECO_DIR)/interrupt_finish.tcl RUN_LOG_NAME_STEM=8_6_finish
	cp $(ECO1_RESULTS)/8_0_base.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/8_0_base.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_MAKE) do-6_report

$(ECO1_RESULTS)/6_final.v: $(ECO1_RESULTS)/6_final.def ;

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_MAKE) do-gds

# Close-up of the change: its cells highlighted, with 8 um around them
eco1_picture: $(ECO1_REPORTS)/change.png

$(ECO1_REPORTS)/change.png: $(ECO1_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO1_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=region \
	  PICTURE_CELLS='eco1_* hold1931[1-5] u_regs.irq_status*3* u_regs.irq_enable*3*' \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=8_change_picture

$(ECO1_REPORTS)/final.png: $(ECO1_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO1_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=8_picture

# The revision's own checks
# The layout against the shrunk revision's: pins on every edge, and every
# start cell outside the change's lists in its master and place; then the
# floorplan check with the shrunk revision's targets.
ECO1_CHANGE_LISTS = $(addprefix $(ECO1_REPORTS)/,8_1_logic_cells.txt 8_4_cells.txt 8_5_cells.txt)

.PHONY: eco1_checks eco1_scan_test eco1_clock_report eco1_scan_enable_slew eco1_own_check_faults signoff_eco1 \
  signoff_eco1_run signoff_eco1_own

eco1_checks: $(ECO1_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/compare_def.py --before $(SHRINK_RESULTS)/6_final.def \
	  --after $(ECO1_RESULTS)/6_final.def --cells $(ECO1_CHANGE_LISTS) --cells-only
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(ECO1_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(SHRINK_FLOORPLAN_ARGS)

eco1_scan_test: $(ECO1_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(ECO1_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/eco1

eco1_clock_report: $(ECO1_RESULTS)/6_final.def
	$(ECO1_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

eco1_scan_enable_slew: $(ECO1_RESULTS)/6_final.def
	$(ECO1_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

eco1_own_check_faults: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py eco --work $(FAULT_WORK)/eco1 \
	  --placed-def $(ECO1_RESULTS)/6_final.def --base-def $(SHRINK_RESULTS)/6_final.def \
	  --change-lists $(ECO1_CHANGE_LISTS) --config $(FLOW_DIR)/config.mk \
	  --floorplan-args "$(SHRINK_FLOORPLAN_ARGS)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK)/eco1 \
	  --results $(ECO1_RESULTS) --flow-make "$(ECO1_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK)/eco1 \
	  --results $(ECO1_RESULTS) --flow-make "$(ECO1_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/eco1 \
	  --netlist $(ECO1_RESULTS)/6_final.v --chains $(ECO1_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

# Sign-off of the revision, with its own checks
signoff_eco1: views $(ECO1_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff_eco1_run || status=1; \
	$(MAKE) --no-print-directory signoff_eco1_own || status=1; \
	exit $$status

signoff_eco1_run: views $(ECO1_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_shrink_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_shrink_eco1

signoff_eco1_own: $(ECO1_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory eco1_scan_test || status=1; \
	$(MAKE) --no-print-directory eco1_clock_report || status=1; \
	$(MAKE) --no-print-directory eco1_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory eco1_checks || status=1; \
	$(MAKE) --no-print-directory eco1_own_check_faults || status=1; \
	exit $$status

# The revision's checks in CI: its lock, design and bench, and its
# constraints on its synthesized netlist
.PHONY: bench_eco1 early_eco1

bench_eco1: views eco1_sources
	$(SIGNOFF) run signoff/imm_shrink_eco1.toml --only lock,design,bench -j 8 --out build/signoff/bench_eco1

early_eco1: views $(ECO1_NETLIST)
	$(SIGNOFF) run signoff/imm_shrink_eco1.toml --early $(ECO1_NETLIST) --out build/signoff/early_eco1
