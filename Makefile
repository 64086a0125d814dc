# Dianthus build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts global-route route final images ci-flow early check-floorplan check-floorplan-fails check-flow-fails clean-flow FORCE

# Tools and kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 8

# Design
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SAD_LANES ?= $(shell sed -n 's/.*parameter int SAD_LANES *= *\([0-9]*\).*/\1/p' $(RTL_DIR)/dianthus.sv | head -n 1)
CLOCK_PERIOD_PS = 1000

# Build folders
FLOW_DIR ?= build/flow
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
STAMP_DIR = $(FLOW_DIR)/stamps

export PLATFORM_DIR THREADS SAD_LANES CLOCK_PERIOD_PS FLOW_DIR
export NETLIST = $(FLOW_DIR)/1_synth.v
export FLOORPLAN_DB = $(FLOW_DIR)/2_floorplan.odb
export PLACE_DB = $(FLOW_DIR)/3_place.odb
export SDC = flow/constraints/func.sdc

# Content stamps
# A stage runs again when the content of its inputs or its settings change, not their dates. Its stamp holds a
# hash of both and is rewritten only when the hash differs.
stamp = mkdir -p $(STAMP_DIR) && { cat $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Stage runner
# Each stage logs to its own file, shows its progress lines and prints its run time.
PROGRESS = /^(flow|floorplan|macros|scan|checks|report|synth report|cts|clock|route|grt|drt|final|gds|eco):/p
run_stage = mkdir -p $(LOG_DIR) $(REPORT_DIR) && start=$$(date +%s) && echo "flow: $(1) started" && \
	{ $(2) 2>&1 | tee $(LOG_DIR)/$(1).log | sed -nE '$(PROGRESS)' || \
	{ tail -n 30 $(LOG_DIR)/$(1).log; echo "flow: $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; } && \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/synth_report.py
synth: $(NETLIST)
$(STAMP_DIR)/synth: FORCE
	@test -f $(RTL_DIR)/dianthus.sv || { echo "flow: $(RTL_DIR)/dianthus.sv is missing"; exit 1; }
	@$(call stamp,$@,$(SYNTH_INPUTS),SAD_LANES=$(SAD_LANES) PERIOD=$(CLOCK_PERIOD_PS) RTL=$(RTL_FILES))
$(NETLIST): $(STAMP_DIR)/synth
	@echo "flow: synthesis with SAD_LANES=$(SAD_LANES)"
	@$(call run_stage,1_synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/synth_report.py

# Floorplan, scan swap and power grid
FLOORPLAN_INPUTS = $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/checks.tcl
floorplan: $(FLOORPLAN_DB)
$(STAMP_DIR)/floorplan: $(NETLIST) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS),)
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan $(NETLIST)
	@$(call run_stage,2_floorplan,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl)

# Placement
# FLOW_EFFORT=full places timing driven and repairs setup; quick does neither, for continuous integration.
FLOW_EFFORT ?= full
export FLOW_EFFORT
PLACE_INPUTS = $(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC)
place: $(REPORT_DIR)/3_place_summary.txt images
$(STAMP_DIR)/place: $(FLOORPLAN_DB) FORCE
	@$(call stamp,$@,$(PLACE_INPUTS),EFFORT=$(FLOW_EFFORT))
$(PLACE_DB): $(STAMP_DIR)/place $(FLOORPLAN_DB)
	@$(call run_stage,3_place,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl)

# Placement reports
$(REPORT_DIR)/3_place_summary.txt: $(PLACE_DB) flow/report.tcl
	@$(call run_stage,3_place_report,REPORT_DB=$(PLACE_DB) REPORT_STAGE=3_place \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/report.tcl)

# Layout pictures
IMAGES = $(REPORT_DIR)/3_place_layout.png $(REPORT_DIR)/3_place_congestion.png
images: $(IMAGES)
$(IMAGES) &: $(PLACE_DB) flow/images.tcl
	@$(call run_stage,3_place_images,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/images.tcl)

# Clock tree
export CTS_DB = $(FLOW_DIR)/4_cts.odb
CTS_INPUTS = $(PLACE_DB) flow/setup.tcl flow/cts.tcl flow/checks.tcl $(SDC)
cts: $(CTS_DB)
$(STAMP_DIR)/cts: $(PLACE_DB) FORCE
	@$(call stamp,$@,$(CTS_INPUTS),)
$(CTS_DB): $(STAMP_DIR)/cts $(PLACE_DB)
	@$(call run_stage,4_cts,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl)

# Global routing
export GRT_DB = $(FLOW_DIR)/5_1_grt.odb
GRT_INPUTS = $(CTS_DB) flow/setup.tcl flow/global_route.tcl flow/checks.tcl $(SDC)
global-route: $(GRT_DB)
$(STAMP_DIR)/global_route: $(CTS_DB) FORCE
	@$(call stamp,$@,$(GRT_INPUTS),)
$(GRT_DB): $(STAMP_DIR)/global_route $(CTS_DB)
	@$(call run_stage,5_1_grt,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_route.tcl)

# Detailed routing
export ROUTE_DB = $(FLOW_DIR)/5_2_route.odb
ROUTE_INPUTS = $(GRT_DB) flow/setup.tcl flow/detail_route.tcl
route: $(ROUTE_DB)
$(STAMP_DIR)/route: $(GRT_DB) FORCE
	@$(call stamp,$@,$(ROUTE_INPUTS),)
$(ROUTE_DB): $(STAMP_DIR)/route $(GRT_DB)
	@$(call run_stage,5_2_route,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/detail_route.tcl)

# Global route pictures
GRT_IMAGES = $(REPORT_DIR)/5_1_grt_layout.png $(REPORT_DIR)/5_1_grt_congestion.png
$(GRT_IMAGES) &: $(GRT_DB) flow/grt_images.tcl
	@$(call run_stage,5_1_grt_images,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/grt_images.tcl)

# Fill, final views and GDS
export FINAL_DB = $(FLOW_DIR)/6_final.odb
FINAL_GDS = $(FLOW_DIR)/6_final.gds
FINAL_INPUTS = $(ROUTE_DB) flow/setup.tcl flow/final.tcl flow/checks.tcl $(SDC)
final: $(FINAL_GDS) $(GRT_IMAGES)
$(STAMP_DIR)/final: $(ROUTE_DB) FORCE
	@$(call stamp,$@,$(FINAL_INPUTS),)
$(FINAL_DB): $(STAMP_DIR)/final $(ROUTE_DB)
	@$(call run_stage,6_final,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final.tcl)
$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	@$(call run_stage,6_gds,$(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $@)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	@$(OPENROAD) -python -exit flow/check_floorplan.py $(PLACE_DB) $(FLOORPLAN_DB) 2>&1 | sed -nE '/^(PASS|FAIL|INFO|check):|^(PASS|FAIL|INFO)  |Error|Traceback/,$$p' 

# The floorplan check must fail on a layout with a turned macro
BAD_DB = $(FLOW_DIR)/bad/3_place_bad.odb
check-floorplan-fails: $(PLACE_DB)
	@mkdir -p $(dir $(BAD_DB))
	@$(OPENROAD) -python -exit flow/make_bad_layout.py $(PLACE_DB) $(BAD_DB) 2>&1 | grep '^bad layout:'
	@if $(OPENROAD) -python -exit flow/check_floorplan.py $(BAD_DB) $(FLOORPLAN_DB) > $(dir $(BAD_DB))check.log 2>&1; then \
		echo "check: the bad layout passed the floorplan check"; exit 1; fi
	@grep -E '^FAIL  u_ref_raw orientation' $(dir $(BAD_DB))check.log
	@grep -E '^FAIL  scan chains' $(dir $(BAD_DB))check.log
	@echo "check: the floorplan check fails on the bad layout, as it must"

# The flow's checks must stop on a constraint that matches nothing, an input without a delay and an
# unconnected supply pin
check-flow-fails: $(FLOORPLAN_DB)
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) -no_init -threads $(THREADS) -exit flow/test_checks.tcl 2>&1 | tee $(LOG_DIR)/flow_checks_bad.log | \
		grep '^test:'

# Continuous integration: the flow through placement with its checks, at quick effort
ci-flow:
	@$(MAKE) --no-print-directory FLOW_EFFORT=quick $(REPORT_DIR)/3_place_summary.txt check-floorplan check-floorplan-fails check-flow-fails

# Constraints and taps by the sign-off command
early: $(PLACE_DB)
	signoff run signoff/dianthus.toml --early $(PLACE_DB) --out $(FLOW_DIR)/early

clean-flow:
	rm -rf $(FLOW_DIR)

# Continuous integration
# The test command of the README. Each step prints its progress and stops the run on a failure.
CI_DIR = build/ci
PYTHON_TEST ?= python3
.PHONY: ci ci-tests ci-cases ci-signoff ci-four-state
ci: ci-tests ci-cases ci-signoff ci-four-state
	@$(MAKE) --no-print-directory FLOW_EFFORT=quick ci-flow early
	@echo "ci: all steps passed"

ci-tests:
	@echo "ci: model tests and tests of the project's checks"
	$(PYTHON_TEST) -m pytest -q tests

# Regenerate the cases into a scratch folder and compare with the committed ones.
ci-cases:
	@echo "ci: generated cases against their generator"
	rm -rf $(CI_DIR)/cases && mkdir -p $(CI_DIR)
	$(PYTHON_TEST) tests/gen_cases.py --out $(CI_DIR)/cases
	diff -r $(CI_DIR)/cases tests/cases

ci-signoff:
	@echo "ci: signoff lock, design, bench, mutants, coverage"
	signoff run signoff/dianthus.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/signoff

ci-four-state:
	@echo "ci: four-state simulation in Icarus"
	$(PYTHON_TEST) scripts/four_state_sim.py --work $(CI_DIR)/four_state

# Sign-off
# The full run of the sign-off command on the final layout, in both modes, and the project's own checks of what
# the command does not measure. Every step runs even when an earlier one fails; the summary lists each verdict
# and make fails at the end if any step failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_DIR = build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_DIR = $(SIGNOFF_DIR)/own
.PHONY: signoff signoff-run power-runs power-ratios own-checks
signoff: $(FINAL_GDS) $(GRT_IMAGES)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/failed
	-@$(MAKE) --no-print-directory -k -j 3 signoff-run power-runs own-checks || touch $(OWN_DIR)/failed
	-@$(MAKE) --no-print-directory power-ratios || touch $(OWN_DIR)/failed
	@grep -h -E '^(SIGNOFF|own:)' $(SIGNOFF_DIR)/dianthus.log $(SIGNOFF_DIR)/power_*.log $(OWN_DIR)/*.log 2>/dev/null | \
		tee $(SIGNOFF_DIR)/summary.txt
	@test ! -f $(OWN_DIR)/failed

signoff-run: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/dianthus.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/dianthus 2>&1 | \
		tee $(SIGNOFF_DIR)/dianthus.log

# Power at idle and half rate
# The full run measures power on the workload run. Each other figure is the power check alone on its own bench
# run, and the ratios come from the three reports.
POWER_RUNS = idle half_rate
power-runs: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)
	@for run in $(POWER_RUNS); do \
		echo "power: sign-off power check on the $$run run"; \
		signoff run signoff/dianthus.toml --only power -j $(SIGNOFF_JOBS) -D power_run=test=$$run \
			--out $(SIGNOFF_DIR)/power_$$run > $(SIGNOFF_DIR)/power_$$run.log 2>&1; \
		tail -n 1 $(SIGNOFF_DIR)/power_$$run.log; \
	done

power-ratios:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(call own_check,power_ratios,$(PYTHON) scripts/power_ratios.py --full $(SIGNOFF_DIR)/dianthus/report.json \
		--idle $(SIGNOFF_DIR)/power_idle/report.json --half $(SIGNOFF_DIR)/power_half_rate/report.json); \
	exit $$status

# The project's own checks
# Each writes its log under build/signoff/own, which ends with a line "own: NAME PASS" or "own: NAME FAIL".
own_check = if $(2) > $(OWN_DIR)/$(1).log 2>&1; then echo "own: $(1) PASS" >> $(OWN_DIR)/$(1).log; \
	else echo "own: $(1) FAIL" >> $(OWN_DIR)/$(1).log; status=1; fi; tail -n 1 $(OWN_DIR)/$(1).log
own-checks: $(FINAL_DB)
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(call own_check,clock_tree,$(OPENROAD) -no_init -python -exit scripts/clock_tree.py $(FINAL_DB) \
		$(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.spef --quiet-sinks); \
	$(call own_check,utilization,$(OPENROAD) -no_init -python -exit scripts/utilization.py $(FLOORPLAN_DB)); \
	$(call own_check,slvt_share,$(PYTHON) scripts/slvt_share.py $(FINAL_DB)); \
	$(call own_check,gating_share,$(PYTHON) scripts/gating_share.py $(FLOW_DIR)/6_final.v); \
	$(call own_check,four_state,$(PYTHON_TEST) scripts/four_state_sim.py --work $(OWN_DIR)/four_state); \
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift.py $(FLOW_DIR)/6_final.v $(REPORT_DIR)/scan_chains.txt \
		--work $(OWN_DIR)/scan_shift); \
	exit $$status
