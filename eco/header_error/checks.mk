# Own checks of the header error ECO

# These run the release's checks on the patched top and its patched copy of the sources, each in a
# folder of its own beside the release's. They read the finished files and never rebuild them.
HE_DESIGN := eco/header_error/fantail_kva.json
HE_DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HE_DESIGN)"))["files"]))')
HE_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(HE_DESIGN)"))["bench"]["top"])')
HE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HE_DESIGN)"))["bench"]["files"]))')

# Stop at once if the patched copy is missing: check name
he_sources = test -f $(HE_SRC)/applied || { echo "$(1): no patched copy in $(HE_SRC), run make header-error-src"; exit 1; }

# Flat timing, clock skew and layout targets
.PHONY: flat-timing-header_error flat-timing-header_error-fails skew-header_error skew-header_error-fails
.PHONY: targets-header_error targets-header_error-fails
HE_FLAT := $(FLAT_CHECKS)/flat_timing_header_error
HE_SKEW := $(FLAT_CHECKS)/skew_header_error
HE_TARGETS := $(FLAT_CHECKS)/targets_header_error

flat-timing-header_error:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "flat-timing-header_error: $$mode mode at the $$corner corner"; \
	    ( $(call check_run,$(call flat_env,fantail_kva,$$mode,$$corner,$(HE_FLAT),,$(HE)),flat_timing.tcl,$(HE_FLAT)/$${mode}_$${corner}.log) ) || status=1; \
	    if grep -q '^FAIL inputs' $(HE_FLAT)/$${mode}_$${corner}.log; then exit 1; fi; \
	  done; \
	done; \
	exit $$status

skew-header_error:
	@$(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_SKEW),,$(HE)),clock_skew.tcl,$(HE_SKEW)/func_slow.log)

# Judge the final stage alone, since the ECO starts from the routed top and has no placed stage
targets-header_error:
	@status=0; \
	( $(call check_run,LEVEL=fantail_kva STAGE=final BUILD_DIR=$(HE) DAMAGE=,check_targets.tcl,$(HE_TARGETS)/final.log) ) || status=1; \
	( $(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_TARGETS),,$(HE)),regfile_slack.tcl,$(HE_TARGETS)/regfile.log) ) || status=1; \
	exit $$status

# Hold-repair cells of the patched top, against the top's limit
.PHONY: hold-cells-header_error hold-cells-header_error-fails
HE_HOLD := $(FLAT_CHECKS)/hold_cells_header_error

hold-cells-header_error:
	@$(call hold_cells,fantail_kva,$(HE_HOLD),,$(HE)); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(HE_HOLD)/hold_cells.log; then \
	  grep -q '^ERROR' $(HE_HOLD)/hold_cells.log || tail -5 $(HE_HOLD)/hold_cells.log; \
	  echo "hold-cells-header_error: exit $$status, log in $(HE_HOLD)/hold_cells.log"; exit 1; \
	fi; \
	echo "hold-cells-header_error: at most $(HOLD_LIMIT_fantail_kva) cells, classes in $(HE_HOLD)/hold_cells.rpt"

# The same checks on the top's faults: a late clock behind tile 5's clock pin, port paths left with
# 5 ps of setup slack, clk 600 ps later at its port, SLVT cells with a wide channel, a late register
# file clock, and a chain of 8,000 added delay cells
flat-timing-header_error-fails:
	@if ( $(call check_run,$(call flat_env,fantail_kva,func,fast,$(HE_FLAT)_late,tests/cases/clock_late.tcl,$(HE)),flat_timing.tcl,$(HE_FLAT)_late/func_fast.log) ); then \
	  echo "flat-timing-header_error-fails: the check passed a late clock"; exit 1; \
	fi
	@$(call expect_failures,flat-timing-header_error-fails,$(HE_FLAT)_late/func_fast.log,$(LATE_HOLD_fantail_kva))
	@if ( $(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_FLAT)_ports,tests/cases/port_slack.tcl,$(HE)),flat_timing.tcl,$(HE_FLAT)_ports/func_slow.log) ); then \
	  echo "flat-timing-header_error-fails: the check passed port paths with 5 ps of setup slack"; exit 1; \
	fi
	@$(call expect_failures,flat-timing-header_error-fails,$(HE_FLAT)_ports/func_slow.log,$(PORT_SETUP))
	@echo "flat-timing-header_error-fails: the late clock and the short setup slack on the ports were caught"

skew-header_error-fails:
	@if ( $(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_SKEW)_late,tests/cases/clock_late.tcl,$(HE)),clock_skew.tcl,$(HE_SKEW)_late/func_slow.log) ); then \
	  echo "skew-header_error-fails: the check passed a late clock"; exit 1; \
	fi
	@$(call expect_failures,skew-header_error-fails,$(HE_SKEW)_late/func_slow.log,$(LATE_SKEW_fantail_kva))
	@if ( $(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_SKEW)_root,tests/cases/clock_root_late.tcl,$(HE)),clock_skew.tcl,$(HE_SKEW)_root/func_slow.log) ); then \
	  echo "skew-header_error-fails: the check passed a late clk root"; exit 1; \
	fi
	@$(call expect_failures,skew-header_error-fails,$(HE_SKEW)_root/func_slow.log,$(ROOT_SKEW_fantail_kva))
	@echo "skew-header_error-fails: the late clock and the late clk root were caught"

hold-cells-header_error-fails:
	@$(call hold_cells,fantail_kva,$(HE_HOLD)_chain,tests/cases/hold_chain.tcl,$(HE)); \
	if [ $$status -eq 0 ] || ! grep -qE '^ERROR: [0-9]+ hold-repair cells, over the limit of $(HOLD_LIMIT_fantail_kva)$$' \
	    $(HE_HOLD)_chain/hold_cells.log; then \
	  echo "hold-cells-header_error-fails: the count passed a chain of twice $(HOLD_LIMIT_fantail_kva) added delay cells"; exit 1; \
	fi; \
	echo "hold-cells-header_error-fails: the added chain was caught"

targets-header_error-fails:
	@if ( $(call check_run,LEVEL=fantail_kva STAGE=final BUILD_DIR=$(HE) DAMAGE=tests/cases/layout_bad.tcl,check_targets.tcl,$(HE_TARGETS)_bad/final.log) ); then \
	  echo "targets-header_error-fails: the check passed a damaged layout"; exit 1; \
	fi
	@$(call expect_failures,targets-header_error-fails,$(HE_TARGETS)_bad/final.log,$(LAYOUT_BAD_fantail_kva))
	@if ( $(call check_run,$(call flat_env,fantail_kva,func,slow,$(HE_TARGETS)_late,tests/cases/regfile_late.tcl,$(HE)),regfile_slack.tcl,$(HE_TARGETS)_late/regfile.log) ); then \
	  echo "targets-header_error-fails: the check passed a late register file clock"; exit 1; \
	fi
	@$(call expect_failures,targets-header_error-fails,$(HE_TARGETS)_late/regfile.log,regfile/R1.*g_head.2.)
	@echo "targets-header_error-fails: the damaged layout and the late register file clock were caught"

# Scan shift through the patched top's chains, with the tiles' netlist and the SRAM model
.PHONY: scan-flush-header_error scan-flush-header_error-fails
scan-flush-header_error:
	@$(call scan_flush,fantail_kva,$(HE)/final.v,$(OWN_CHECKS)/scan_flush_header_error,$(TILE)/final.v,$(SCAN_TOP_MODELS))
	@echo "scan-flush-header_error: every chain of $(HE)/final.v and of its tiles shifts"

scan-flush-header_error-fails:
	@$(call scan_flush_fails,fantail_kva,$(HE)/final.v,$(OWN_CHECKS)/scan_flush_header_error_cut,$(TILE)/final.v,$(SCAN_TOP_MODELS),header_error)

# Four-state reset check of the patched RTL, with the patched copy's testbench
.PHONY: xcheck-header_error xcheck-header_error-fails
HE_XCHECK := $(OWN_CHECKS)/xcheck_header_error
xcheck-header_error xcheck-header_error-fails: XCHECK_fantail_kva := $(addprefix $(HE_SRC)/,$(XCHECK_fantail_kva))

xcheck-header_error:
	@$(call he_sources,xcheck-header_error)
	@mkdir -p $(HE_XCHECK)
	@printf '%s\n' $(HE_DESIGN_RTL) > $(HE_XCHECK)/rtl.f
	@$(call xcheck,fantail_kva,$(HE_XCHECK)/rtl.f,$(HE_XCHECK))
	@echo "xcheck-header_error: every control output is known from the end of reset on"

# Run the damage script inside the patched copy, because it finds its file by the path from the
# project's root, and then point the list's other files back into the copy
xcheck-header_error-fails:
	@$(call he_sources,xcheck-header_error-fails)
	@cd $(HE_SRC) && python3 tests/cases/reset_removed.py fantail_kva $(abspath $(HE_XCHECK)_bad) $(patsubst $(HE_SRC)/%,%,$(HE_DESIGN_RTL))
	@sed -i 's|^rtl/|$(HE_SRC)/rtl/|' $(HE_XCHECK)_bad/rtl.f
	@( $(call xcheck,fantail_kva,$(HE_XCHECK)_bad/rtl.f,$(HE_XCHECK)_bad) ) && status=0 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL ' $(HE_XCHECK)_bad/sim.log; then \
	  echo "xcheck-header_error-fails: the check passed RTL with a reset removed"; exit 1; \
	fi; \
	echo "xcheck-header_error-fails: the removed reset was caught"

# M4 spacing at the SRAMs' pin edge of the patched top's GDS
.PHONY: sram-pins-header_error sram-pins-header_error-fails
HE_SRAM_PINS := $(OWN_CHECKS)/sram_pins_header_error
HE_SRAM_PINS_RUN = python3 scripts/sram_pin_spacing.py --gds $(HE)/final.gds --top fantail_kva --deck $(PLATFORM)/drc/asap7.lydrc
he_gds = test -f $(HE)/final.gds || { echo "FAIL inputs: $(HE)/final.gds is missing, run make gds-header_error"; exit 1; }

sram-pins-header_error:
	@$(he_gds)
	@mkdir -p $(HE_SRAM_PINS)
	@$(HE_SRAM_PINS_RUN) --out $(HE_SRAM_PINS) > $(HE_SRAM_PINS)/check.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^pin spacing' $(HE_SRAM_PINS)/check.log; exit $$status

sram-pins-header_error-fails:
	@$(he_gds)
	@mkdir -p $(HE_SRAM_PINS)_bad
	@$(HE_SRAM_PINS_RUN) --out $(HE_SRAM_PINS)_bad --damage > $(HE_SRAM_PINS)_bad/check.log 2>&1 && status=0 || status=$$?; \
	grep -E '^pin spacing' $(HE_SRAM_PINS)_bad/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL M4.S.2' $(HE_SRAM_PINS)_bad/check.log; then \
	  echo "sram-pins-header_error-fails: the check passed a layout with an M4 shape 30 nm beside a wire"; exit 1; \
	fi; \
	echo "sram-pins-header_error-fails: the added spacing fault was caught"

# Checks bound inside the patched top, in the patched copy's testbench
# internal_lists looks the runs up in designs/fantail_kva.json alone, so each run is looked up again in
# the ECO's description, where it carries the copy's case root.
.PHONY: internal-checks-header_error internal-checks-header_error-fails
HE_INTERNAL := $(INTERNAL_CHECKS)/rtl_header_error
HE_INTERNAL_BAD := $(INTERNAL_CHECKS)/gate_inverted_header_error
HE_CASE_ROOT := +case_root=$(HE_SRC)/tests/cases/
internal-checks-header_error internal-checks-header_error-fails: INTERNAL_BENCH_TOP := $(HE_BENCH_TOP)
internal-checks-header_error internal-checks-header_error-fails: INTERNAL_BENCH_FILES := $(HE_BENCH_FILES) $(HE_SRC)/tb/fantail_kva_checks.sv

# Give each run the copy's case root: folder
he_case_root = $(foreach run,$(INTERNAL_RUNS),grep -qF '"$(INTERNAL_ARGS_$(run)) $(HE_CASE_ROOT)"' $(HE_DESIGN) \
	  || { echo "internal-checks: $(INTERNAL_ARGS_$(run)) $(HE_CASE_ROOT) is not a bench run of $(HE_DESIGN)"; exit 1; }; \
	echo '$(HE_CASE_ROOT)' >> $(1)/$(run)/sim.f;)

internal-checks-header_error:
	@$(call he_sources,internal-checks-header_error)
	@mkdir -p $(HE_INTERNAL)
	@printf '%s\n' $(HE_DESIGN_RTL) > $(HE_INTERNAL)/rtl.f
	@$(call internal_lists,$(HE_INTERNAL)/rtl.f,$(HE_INTERNAL))
	@$(call he_case_root,$(HE_INTERNAL))
	@echo "internal-checks: patched fantail_kva RTL with the bound checks in the simulator"
	@status=0; \
	for run in $(INTERNAL_RUNS); do \
	  $(call internal_run,$(HE_INTERNAL)); \
	  if [ $$run_status -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS $$run, $$(grep -m1 -oE 'passed at cycle [0-9]+' $$log)"; \
	  else \
	    $(call internal_explain,$(HE_INTERNAL)); \
	    echo "FAIL $$run, log in $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "internal-checks-header_error: a run failed"; exit 1; fi
	@echo "internal-checks-header_error: every run passes with the checks bound inside the block"

internal-checks-header_error-fails:
	@$(call he_sources,internal-checks-header_error-fails)
	@cd $(HE_SRC) && python3 tests/cases/gate_inverted.py $(abspath $(HE_INTERNAL_BAD)) $(patsubst $(HE_SRC)/%,%,$(HE_DESIGN_RTL))
	@sed -i 's|^rtl/|$(HE_SRC)/rtl/|' $(HE_INTERNAL_BAD)/rtl.f
	@$(call internal_lists,$(HE_INTERNAL_BAD)/rtl.f,$(HE_INTERNAL_BAD))
	@$(call he_case_root,$(HE_INTERNAL_BAD))
	@echo "internal-checks: patched fantail_kva RTL with the inverted gate clock in the simulator"
	@status=0; \
	for run in $(INTERNAL_RUNS); do \
	  $(call internal_run,$(HE_INTERNAL_BAD)); \
	  if grep -q '$(GATE_CHECK_FAILURE)' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "caught in $$run, $$(grep -m1 -oE 'cycle [0-9]+: .*$(GATE_CHECK_FAILURE) [0-9.]+ ns' $$log)"; \
	  else \
	    $(call internal_explain,$(HE_INTERNAL_BAD)); \
	    echo "FAIL $$run, no gate check failure in $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "internal-checks-header_error-fails: the checks passed RTL with the inverted gate clock"; exit 1; fi
	@echo "internal-checks-header_error-fails: the inverted gate clock was caught in every run"

# Every check of the ECO and its twin. Make goes on past a failure so that every check reports.
HE_CHECKS := flat-timing skew targets hold-cells scan-flush xcheck sram-pins internal-checks
OWN_CHECK_GOALS_HEADER_ERROR := $(foreach check,$(HE_CHECKS),$(check)-header_error $(check)-header_error-fails)
.PHONY: own-checks-header_error
own-checks-header_error: header-error-src gds-header_error
	$(MAKE) --keep-going $(OWN_CHECK_GOALS_HEADER_ERROR)
