# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
THREADS := 8

# Layout hooks for what the router does beyond OpenROAD's commands
PNR_HOOKS := tools/pnr_hooks.tcl

# Progress lines of the layout scripts carry a time stamp
PROGRESS := { grep --line-buffered -E '^\[[0-9]{2}:[0-9]{2}:[0-9]{2}\]|^Error|ERROR' || true; }

# Synthesis: top, folder, constraints, kept modules, macro libraries, black boxes, sources
run_synth = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) keep="$(4)" macro_libs="$(5)" \
	blackboxes="$(6)" $(7) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }; \
	grep -E 'FLOW-040|FLOW-042' $(2)/synth.log

# Layout step: script, log
run_pnr = $(PNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2) | $(PROGRESS) || { tail -20 $(2); false; }

# Picture of a DEF: script, log
run_picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# Equivalence of a netlist with the RTL: level, netlist, stages, folder, sources
run_equiv = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# Simulation in four states: file list, top, log
# The kit's cell models carry only zero delays and timing checks, so their specify blocks are off.
SIM_THREADS := 4
run_sim = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) -nospecify > $(3) 2>&1 \
	&& status=0 || status=$$?; \
	grep -E '^(PASS|FAIL|[a-z-]+:) ' $(3) || true; \
	if [ $$status -ne 0 ]; then \
	  grep -A1 -m4 '^ERROR' $(3) || true; \
	  echo "simulator: exit $$status with $$(grep -c '^ERROR' $(3)) errors, log in $(3)"; \
	fi; \
	[ $$status -eq 0 ]

# Stop at once if a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(EQUIV) $(SIM) found"
