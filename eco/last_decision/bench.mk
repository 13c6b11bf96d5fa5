# The last decision beat's bench on imm_metal_eco1's RTL, which captures a
# due start in that beat's cycle
LAST_DECISION_UNPATCHED_DIR   := build/last_decision/unpatched
LAST_DECISION_UNPATCHED_RTL   := build/irq_set/rtl
LAST_DECISION_UNPATCHED_TESTS := last_decision

.PHONY: bench_last_decision_unpatched

bench_last_decision_unpatched: metal_sources metal2_sources
	$(call unpatched_bench,$(LAST_DECISION_UNPATCHED_DIR),$(LAST_DECISION_UNPATCHED_RTL),$(METAL2_DIR)/tb/imm_tb.sv,$(LAST_DECISION_UNPATCHED_TESTS))
