# A change's bench on the RTL before the change
#
# $(call unpatched_bench,FOLDER,RTL,BENCH,TESTS): each test that the change
# added must fail on RTL with the bench's own check messages. A bench that
# does not build, or a run that ends without a failed check, fails the
# target. The simulator's commands come from tools/tools.mk (simulator_build
# and simulator_run).
define unpatched_bench
	$(if $(value simulator_run),,$(error simulator_run is not defined; tools/tools.mk gives the simulator's commands))
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(addprefix $(2)/,$(notdir $(ECO1_SYNTH_RTL))) \
	  $(wildcard $(2)/models/*.sv) $(3) > $(1)/files.f
	$(call simulator_build,$(1)/files.f,imm_tb) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "the bench does not build on $(2)"; exit 1; }
	status=0; \
	for test in $(4); do \
	  log=$(1)/$$test.log; \
	  $(call simulator_run,$(1)/files.f,imm_tb,+test=$$test) > $$log 2>&1; \
	  code=$$?; \
	  if ! grep -q "^test $$test, core_clk period" $$log; then \
	    tail -n 20 $$log; echo "$$test: the bench did not start"; status=1; \
	  elif grep -q "BENCH PASS" $$log || ! grep -q "CHECK FAILED" $$log || [ $$code -eq 0 ]; then \
	    tail -n 20 $$log; echo "$$test: no failed check on $(2) (exit $$code)"; status=1; \
	  else \
	    echo "$$test fails on $(2) as it should:"; grep -m 3 -o "CHECK FAILED.*" $$log; \
	  fi; \
	done; \
	exit $$status
endef
