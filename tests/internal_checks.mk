# Checks bound inside the top

# These runs stay out of the sign-off because its testbench may not reach inside the block.
.PHONY: internal-checks-fantail_kva internal-checks-fantail_kva-fails
INTERNAL_CHECKS := build/internal_checks
INTERNAL_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("designs/fantail_kva.json"))["bench"]["top"])')
INTERNAL_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fantail_kva.json"))["bench"]["files"]))') \
	tb/fantail_kva_checks.sv

# Runs taken from the design's bench list: the plain stream, a core reset, the refill with the
# output held back, and random stalls
INTERNAL_RUNS := workload core_reset key_scale_refill random
INTERNAL_ARGS_workload := +case=workload
INTERNAL_ARGS_core_reset := +case=reset +test=core_reset
INTERNAL_ARGS_key_scale_refill := +case=refill +test=key_scale_refill
INTERNAL_ARGS_random := +case=random +test=random +seed=1

# The bench's report of the gate check on the scale buffer
GATE_CHECK_FAILURE := u_scale_buffer\.u_gate\.u_icg\.u_gate_check: gated clock rose at

# Write each run's source list, and stop at once if a file or a run is missing: RTL list file, folder
internal_lists = test -n "$(KIT_CELLS)" || { echo "internal-checks: no cell models in $(CELL_MODELS)"; exit 1; }; \
	test -n "$(INTERNAL_BENCH_TOP)" || { echo "internal-checks: no bench in designs/fantail_kva.json"; exit 1; }; \
	for file in $(INTERNAL_BENCH_FILES); do \
	  test -f $$file || { echo "internal-checks: $$file is missing"; exit 1; }; \
	done; \
	$(foreach run,$(INTERNAL_RUNS),grep -qF '"$(INTERNAL_ARGS_$(run))"' designs/fantail_kva.json \
	  || { echo "internal-checks: $(INTERNAL_ARGS_$(run)) is not a bench run of designs/fantail_kva.json"; exit 1; }; \
	  mkdir -p $(2)/$(run); \
	  { printf '%s\n' $(KIT_CELLS); cat $(1); printf '%s\n' $(INTERNAL_BENCH_FILES) $(INTERNAL_ARGS_$(run)); } > $(2)/$(run)/sim.f;)

# Simulate the run named by $run, keeping the simulator's summary: folder
internal_run = ( $(call run_sim,$(1)/$$run/sim.f,$(INTERNAL_BENCH_TOP),$(1)/$$run/sim.log) ) > $(1)/$$run/result.log \
	&& run_status=0 || run_status=$$?; \
	log=$(1)/$$run/sim.log

# Show why a run did not finish as expected
internal_explain = grep '^simulator: ' $(1)/$$run/result.log || true; \
	grep -m3 -E ': ERROR |: error: ' $$log || true

internal-checks-fantail_kva:
	@mkdir -p $(INTERNAL_CHECKS)/rtl
	@printf '%s\n' $(call design_files,fantail_kva) > $(INTERNAL_CHECKS)/rtl/rtl.f
	@$(call internal_lists,$(INTERNAL_CHECKS)/rtl/rtl.f,$(INTERNAL_CHECKS)/rtl)
	@echo "internal-checks: fantail_kva RTL with the bound checks in the simulator"
	@status=0; \
	for run in $(INTERNAL_RUNS); do \
	  $(call internal_run,$(INTERNAL_CHECKS)/rtl); \
	  if [ $$run_status -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS $$run, $$(grep -m1 -oE 'passed at cycle [0-9]+' $$log)"; \
	  else \
	    $(call internal_explain,$(INTERNAL_CHECKS)/rtl); \
	    echo "FAIL $$run, log in $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "internal-checks-fantail_kva: a run failed"; exit 1; fi
	@echo "internal-checks-fantail_kva: every run passes with the checks bound inside the block"

internal-checks-fantail_kva-fails:
	@python3 tests/cases/gate_inverted.py $(INTERNAL_CHECKS)/gate_inverted $(call design_files,fantail_kva)
	@$(call internal_lists,$(INTERNAL_CHECKS)/gate_inverted/rtl.f,$(INTERNAL_CHECKS)/gate_inverted)
	@echo "internal-checks: fantail_kva RTL with the inverted gate clock in the simulator"
	@status=0; \
	for run in $(INTERNAL_RUNS); do \
	  $(call internal_run,$(INTERNAL_CHECKS)/gate_inverted); \
	  if grep -q '$(GATE_CHECK_FAILURE)' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "caught in $$run, $$(grep -m1 -oE 'cycle [0-9]+: .*$(GATE_CHECK_FAILURE) [0-9.]+ ns' $$log)"; \
	  else \
	    $(call internal_explain,$(INTERNAL_CHECKS)/gate_inverted); \
	    echo "FAIL $$run, no gate check failure in $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "internal-checks-fantail_kva-fails: the checks passed RTL with the inverted gate clock"; exit 1; fi
	@echo "internal-checks-fantail_kva-fails: the inverted gate clock was caught in every run"
