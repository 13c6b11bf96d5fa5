# The IRQ_SET bench on the interrupt ECO's RTL, which has no IRQ_SET
IRQ_SET_UNPATCHED_DIR   := build/irq_set/unpatched
IRQ_SET_UNPATCHED_RTL   := build/eco1/rtl
IRQ_SET_UNPATCHED_TESTS := axi irq_set irq_set_resets

.PHONY: bench_irq_set_unpatched

bench_irq_set_unpatched: eco1_sources metal_sources
	$(call unpatched_bench,$(IRQ_SET_UNPATCHED_DIR),$(IRQ_SET_UNPATCHED_RTL),$(METAL_DIR)/tb/imm_tb.sv,$(IRQ_SET_UNPATCHED_TESTS))
