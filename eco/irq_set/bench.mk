# The IRQ_SET bench on the interrupt ECO's RTL, which has no IRQ_SET

# Each test that the change added must fail there with the bench's own check
# messages. A bench that does not build, or a run that ends without a failed
# check, fails the target. The simulator's commands come from tools/tools.mk
# (simulator_build and simulator_run).
IRQ_SET_UNPATCHED_DIR   := build/irq_set/unpatched
IRQ_SET_UNPATCHED_RTL   := build/eco1/rtl
IRQ_SET_UNPATCHED_TESTS := axi irq_set irq_set_resets

.PHONY: bench_irq_set_unpatched

bench_irq_set_unpatched: eco1_sources metal_sources
	$(if $(value simulator_run),,$(error simulator_run is not defined; tools/tools.mk gives the simulator's commands))
	rm -rf $(IRQ_SET_UNPATCHED_DIR) && mkdir -p $(IRQ_SET_UNPATCHED_DIR)
	printf '%s\n' $(addprefix $(IRQ_SET_UNPATCHED_RTL)/,$(notdir $(ECO1_SYNTH_RTL))) \
	  $(wildcard $(IRQ_SET_UNPATCHED_RTL)/models/*.sv) $(METAL_DIR)/tb/imm_tb.sv > $(IRQ_SET_UNPATCHED_DIR)/files.f
	$(call simulator_build,$(IRQ_SET_UNPATCHED_DIR)/files.f,imm_tb) > $(IRQ_SET_UNPATCHED_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(IRQ_SET_UNPATCHED_DIR)/build.log; echo "the bench does not build on $(IRQ_SET_UNPATCHED_RTL)"; exit 1; }
	status=0; \
	for test in $(IRQ_SET_UNPATCHED_TESTS); do \
	  log=$(IRQ_SET_UNPATCHED_DIR)/$$test.log; \
	  $(call simulator_run,$(IRQ_SET_UNPATCHED_DIR)/files.f,imm_tb,+test=$$test) > $$log 2>&1; \
	  code=$$?; \
	  if ! grep -q "^test $$test, core_clk period" $$log; then \
	    tail -n 20 $$log; echo "$$test: the bench did not start"; status=1; \
	  elif grep -q "BENCH PASS" $$log || ! grep -q "CHECK FAILED" $$log || [ $$code -eq 0 ]; then \
	    tail -n 20 $$log; echo "$$test: no failed check on $(IRQ_SET_UNPATCHED_RTL) (exit $$code)"; status=1; \
	  else \
	    echo "$$test fails on $(IRQ_SET_UNPATCHED_RTL) as it should:"; grep -m 3 -o "CHECK FAILED.*" $$log; \
	  fi; \
	done; \
	exit $$status
