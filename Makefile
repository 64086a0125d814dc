# Dianthus build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts global-route route eco final images ci-flow early clock-power-estimate check-floorplan check-floorplan-fails check-flow-fails clean-flow FORCE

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
export ESTIMATE_DB
export SDC = flow/constraints/func.sdc

# Content stamps
# A stage runs again when the content of its inputs or its settings change, not their dates. Its stamp holds a
# hash of both and is rewritten only when the hash differs. Stamp commands start with + so that they run under
# make -n too, which then lists only the stages that would run. The rules after a stage hash that stage's stamp
# in place of its database, which would take about a second a rule to hash, and follow the database's date.
#
# Under make -n, a database that an earlier stage would write may not exist yet. Its stamp is then left as it is,
# because the stage after it is listed anyway when the earlier one is. A dry run does record changed inputs in the
# stamps, so their stages run at the next make even when the change has been undone.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp = mkdir -p $(STAMP_DIR) && \
	if [ -n '$(DRY_RUN)' ]; then for file in $(2); do test -e $$file || exit 0; done; fi && \
	{ cat $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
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
	@+test -f $(RTL_DIR)/dianthus.sv || { echo "flow: $(RTL_DIR)/dianthus.sv is missing"; exit 1; }
	@+$(call stamp,$@,$(SYNTH_INPUTS),SAD_LANES=$(SAD_LANES) PERIOD=$(CLOCK_PERIOD_PS) RTL=$(RTL_FILES))
$(NETLIST): $(STAMP_DIR)/synth
	@echo "flow: synthesis with SAD_LANES=$(SAD_LANES)"
	@$(call run_stage,1_synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/synth_report.py

# Cells by unit, sub-block and class
.PHONY: area-units
area-units: $(REPORT_DIR)/1_synth_area_units.txt
$(REPORT_DIR)/1_synth_area_units.txt: $(NETLIST) flow/area_units.py
	@$(PYTHON) flow/area_units.py $(NETLIST) --platform $(PLATFORM_DIR) --out $@ | tail -n 12

# Floorplan, scan swap and power grid
FLOORPLAN_INPUTS = $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/checks.tcl
floorplan: $(FLOORPLAN_DB)
$(STAMP_DIR)/floorplan: $(NETLIST) FORCE
	@+$(call stamp,$@,$(FLOORPLAN_INPUTS),$(if $(CORE_SIDE),CORE_SIDE=$(CORE_SIDE)))
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan $(NETLIST)
	@$(call run_stage,2_floorplan,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl)

# Placement
# FLOW_EFFORT=full places timing driven and repairs setup; quick does neither, for continuous integration.
FLOW_EFFORT ?= full
export FLOW_EFFORT
PLACE_INPUTS = $(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC)
place: $(REPORT_DIR)/3_place_summary.txt images
$(STAMP_DIR)/place: $(FLOORPLAN_DB) FORCE
	@+$(call stamp,$@,$(PLACE_INPUTS),EFFORT=$(FLOW_EFFORT))
$(PLACE_DB): $(STAMP_DIR)/place $(FLOORPLAN_DB)
	@$(call run_stage,3_place,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl)

# Placement reports
PLACE_REPORT_INPUTS = $(STAMP_DIR)/place flow/setup.tcl flow/report.tcl $(SDC)
$(STAMP_DIR)/place_report: $(PLACE_DB) FORCE
	@+$(call stamp,$@,$(PLACE_REPORT_INPUTS),)
$(REPORT_DIR)/3_place_summary.txt: $(STAMP_DIR)/place_report $(PLACE_DB)
	@$(call run_stage,3_place_report,REPORT_DB=$(PLACE_DB) REPORT_STAGE=3_place \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/report.tcl)

# Layout pictures
IMAGES = $(REPORT_DIR)/3_place_layout.png $(REPORT_DIR)/3_place_congestion.png
images: $(IMAGES)
$(STAMP_DIR)/place_images: $(PLACE_DB) FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/place flow/images.tcl,)
$(IMAGES) &: $(STAMP_DIR)/place_images $(PLACE_DB)
	@$(call run_stage,3_place_images,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/images.tcl)

# Clock tree
export CTS_DB = $(FLOW_DIR)/4_cts.odb
CTS_INPUTS = $(PLACE_DB) flow/setup.tcl flow/cts.tcl flow/checks.tcl $(SDC)
cts: $(CTS_DB)
$(STAMP_DIR)/cts: $(PLACE_DB) FORCE
	@+$(call stamp,$@,$(CTS_INPUTS),)
$(CTS_DB): $(STAMP_DIR)/cts $(PLACE_DB)
	@$(call run_stage,4_cts,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl)

# Clock tree slew on the placement estimate
# Clock-pin slew of the gates, flip-flops and macros, and the gates' test-enable slew, at one corner a session.
TREE_REPORTS = $(REPORT_DIR)/4_cts_tree_tt.txt $(REPORT_DIR)/4_cts_tree_ss.txt
.PHONY: tree-reports
tree-reports: $(TREE_REPORTS)
$(REPORT_DIR)/4_cts_tree_%.txt: $(CTS_DB) flow/setup.tcl flow/tree_reports.tcl $(SDC)
	@REPORT_CORNER=$* REPORT_DB=$(CTS_DB) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/tree_reports.tcl 2>&1 | \
		tee $@.log | sed -n '/^tree:/p' > $@.new && test -s $@.new && mv $@.new $@ && cat $@

# Global routing
export GRT_DB = $(FLOW_DIR)/5_1_grt.odb
GRT_INPUTS = $(CTS_DB) flow/setup.tcl flow/global_route.tcl flow/checks.tcl $(SDC)
global-route: $(GRT_DB)
$(STAMP_DIR)/global_route: $(CTS_DB) FORCE
	@+$(call stamp,$@,$(GRT_INPUTS),)
$(GRT_DB): $(STAMP_DIR)/global_route $(CTS_DB)
	@$(call run_stage,5_1_grt,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_route.tcl)

# Setup of each mode after placement, with ideal clocks
PLACE_SLACK = $(REPORT_DIR)/3_place_slack_func_ss.txt $(REPORT_DIR)/3_place_slack_shift_ss.txt
.PHONY: place-slack
place-slack: $(PLACE_SLACK)
$(REPORT_DIR)/3_place_slack_%.txt: $(PLACE_DB) flow/setup.tcl flow/mode_slack.tcl flow/constraints/func.sdc flow/constraints/shift.sdc
	@REPORT_IDEAL=1 REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
		REPORT_DB=$(PLACE_DB) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/mode_slack.tcl > $@.new 2>&1 && \
		grep -q '^slack:' $@.new && mv $@.new $@ && sed -n '/^slack:/p' $@

# Slack of each mode after global route, on the placement estimate
# The flow's own global-route figures are for the functional mode on the router's wires. These give setup at SS
# and hold at FF in both modes, one session each.
GRT_SLACK = $(foreach mode,func shift,$(REPORT_DIR)/5_1_grt_slack_$(mode)_ss.txt $(REPORT_DIR)/5_1_grt_slack_$(mode)_ff.txt)
.PHONY: grt-slack
grt-slack: $(GRT_SLACK)
$(REPORT_DIR)/5_1_grt_slack_%.txt: $(GRT_DB) flow/setup.tcl flow/mode_slack.tcl flow/constraints/func.sdc flow/constraints/shift.sdc
	@REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_DB=$(GRT_DB) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/mode_slack.tcl > $@.new 2>&1 && \
		grep -q '^slack:' $@.new && mv $@.new $@ && sed -n '/^slack:/p' $@

# Detailed routing
export ROUTE_DB = $(FLOW_DIR)/5_2_route.odb
ROUTE_INPUTS = $(GRT_DB) flow/setup.tcl flow/detail_route.tcl
route: $(ROUTE_DB)
$(STAMP_DIR)/route: $(GRT_DB) FORCE
	@+$(call stamp,$@,$(ROUTE_INPUTS),)
$(ROUTE_DB): $(STAMP_DIR)/route $(GRT_DB)
	@$(call run_stage,5_2_route,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/detail_route.tcl)

# Hold ECO on the routed database
export ECO_DB = $(FLOW_DIR)/5_3_eco.odb
export ECO_PLACED_DB = $(FLOW_DIR)/5_3_eco_placed.odb
ECO_INPUTS = $(ROUTE_DB) flow/setup.tcl flow/eco.sh flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl $(SDC)
eco: $(ECO_DB)
$(STAMP_DIR)/eco: $(ROUTE_DB) FORCE
	@+$(call stamp,$@,$(ECO_INPUTS),)
$(ECO_DB): $(STAMP_DIR)/eco $(ROUTE_DB)
	@$(call run_stage,5_3_eco,OPENROAD=$(OPENROAD) sh flow/eco.sh)

# Global route pictures
GRT_IMAGES = $(REPORT_DIR)/5_1_grt_layout.png $(REPORT_DIR)/5_1_grt_congestion.png
$(STAMP_DIR)/grt_images: $(GRT_DB) FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/global_route flow/grt_images.tcl,)
$(GRT_IMAGES) &: $(STAMP_DIR)/grt_images $(GRT_DB)
	@$(call run_stage,5_1_grt_images,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/grt_images.tcl)

# Fill and final database
export FINAL_DB = $(FLOW_DIR)/6_final.odb
FINAL_GDS = $(FLOW_DIR)/6_final.gds
FINAL_IMAGES = $(REPORT_DIR)/6_final_layout.png $(REPORT_DIR)/6_final_layout_small.png $(REPORT_DIR)/6_final_clock_tree.png
FINAL_REPORTS = $(REPORT_DIR)/6_final_func_gate_slew_tt.txt $(REPORT_DIR)/6_final_func_enable_ss.txt \
	$(REPORT_DIR)/6_final_func_macro_ss.txt $(REPORT_DIR)/6_final_func_setup_ss.txt \
	$(REPORT_DIR)/6_final_shift_setup_ss.txt $(REPORT_DIR)/6_final_func_hold_ff.txt $(REPORT_DIR)/6_final_shift_hold_ff.txt
FINAL_INPUTS = $(ECO_DB) flow/setup.tcl flow/final.tcl flow/checks.tcl $(SDC)
final: $(FINAL_GDS) $(GRT_IMAGES) $(FINAL_IMAGES) $(FINAL_REPORTS)
$(STAMP_DIR)/final: $(ECO_DB) FORCE
	@+$(call stamp,$@,$(FINAL_INPUTS),)
$(FINAL_DB): $(STAMP_DIR)/final $(ECO_DB)
	@$(call run_stage,6_final,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final.tcl)

# GDS stream of the final DEF
$(STAMP_DIR)/gds: $(FINAL_DB) FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/final flow/gds.py,)
$(FINAL_GDS): $(STAMP_DIR)/gds $(FINAL_DB)
	@$(call run_stage,6_gds,$(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $@)

# Pictures of the routed block and its clock tree
FINAL_IMAGES_INPUTS = $(STAMP_DIR)/final flow/setup.tcl flow/final_images.tcl $(SDC)
$(STAMP_DIR)/final_images: $(FINAL_DB) FORCE
	@+$(call stamp,$@,$(FINAL_IMAGES_INPUTS),)
$(FINAL_IMAGES) &: $(STAMP_DIR)/final_images $(FINAL_DB)
	@$(call run_stage,6_final_images,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/final_images.tcl)

# Final reports
# The clock-pin slew of every clock gate at TT, their test-enable slew and the enable slack of the macro gates at
# SS, and the worst setup paths at SS and hold paths at FF in each mode, all on the final SPEF. Each report has a session of its own, at one corner and in
# one mode, because with several corners loaded one corner's view can take another's delays. A report is named MODE_CHECK_CORNER.
REPORT_STAMPS = $(FINAL_REPORTS:$(REPORT_DIR)/6_final_%.txt=$(STAMP_DIR)/report_%)
report_words = $(subst _, ,$*)
$(REPORT_STAMPS): $(STAMP_DIR)/report_%: $(FINAL_DB) FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/final flow/setup.tcl flow/final_reports.tcl \
		flow/constraints/$(firstword $(report_words)).sdc,)
$(FINAL_REPORTS): $(REPORT_DIR)/6_final_%.txt: $(STAMP_DIR)/report_% $(FINAL_DB)
	@$(call run_stage,6_final_$*,REPORT_MODE=$(firstword $(report_words)) REPORT_CHECK=$(word 2,$(report_words)) \
		REPORT_CORNER=$(lastword $(report_words)) REPORT_SPEF=$(FLOW_DIR)/6_final.spef REPORT_FILE=$@ \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final_reports.tcl)

# Hand-off views
# The abstract, both netlists, the SPEF and a timing model at each corner, and the SDC of each mode, under
# $(VIEWS_DIR). make views then copies the LEF and the Liberty to the committed views/, and the sign-off run holds
# that copy equal to the files built here.
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/dianthus_%.lib)
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/dianthus_%.spef)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS_DIR)/dianthus_%.sdc)
VIEW_ABSTRACT = $(VIEWS_DIR)/dianthus.lef $(VIEWS_DIR)/dianthus.v $(VIEWS_DIR)/dianthus_physical.v
VIEW_FILES = $(VIEW_ABSTRACT) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
.PHONY: views
views: $(FINAL_GDS) $(VIEW_FILES)
	@mkdir -p views
	@for file in $(VIEWS_DIR)/dianthus.lef $(VIEW_LIBS); do \
		cmp -s $$file views/$${file##*/} || { cp $$file views/ && echo "views: copied $$file to views/"; }; \
	done
$(STAMP_DIR)/views_abstract: $(FINAL_DB) FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/final flow/setup.tcl flow/abstract.tcl,)
$(VIEW_ABSTRACT) &: $(STAMP_DIR)/views_abstract $(FINAL_DB)
	@mkdir -p $(VIEWS_DIR)
	@$(call run_stage,views_abstract,VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/abstract.tcl)

# The timing models are written from the functional SDC without its port drivers, which write_timing_model
# would count into every arc.
$(STAMP_DIR)/func_model: FORCE
	@+$(call stamp,$@,$(SDC),)
$(VIEWS_DIR)/func_model.sdc: $(STAMP_DIR)/func_model
	@mkdir -p $(VIEWS_DIR)
	@sed '/^set_driving_cell /d' $(SDC) > $@
	@if grep -n set_driving_cell $@; then echo "views: set_driving_cell left in $@"; rm $@; exit 1; fi

# One timing model and SPEF a corner
VIEW_STAMPS = $(VIEW_CORNERS:%=$(STAMP_DIR)/views_%)
$(VIEW_STAMPS): $(STAMP_DIR)/views_%: $(FINAL_DB) $(VIEWS_DIR)/func_model.sdc FORCE
	@+$(call stamp,$@,$(STAMP_DIR)/final $(VIEWS_DIR)/func_model.sdc flow/setup.tcl flow/views.tcl,CORNER=$*)
$(VIEWS_DIR)/dianthus_%.lib $(VIEWS_DIR)/dianthus_%.spef: $(STAMP_DIR)/views_% $(FINAL_DB)
	@$(call run_stage,views_$*,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/func_model.sdc \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)

# One SDC a mode
MODE_STAMPS = $(VIEW_MODES:%=$(STAMP_DIR)/views_sdc_%)
$(MODE_STAMPS): $(STAMP_DIR)/views_sdc_%: $(FINAL_DB) $(VIEW_SPEFS) FORCE
	@+$(call stamp,$@,flow/constraints/$*.sdc $(STAMP_DIR)/final $(VIEW_STAMPS) flow/setup.tcl flow/mode_sdc.tcl,)
$(VIEWS_DIR)/dianthus_%.sdc: $(STAMP_DIR)/views_sdc_% $(FINAL_DB) $(VIEW_SPEFS)
	@$(call run_stage,views_sdc_$*,VIEW_MODE=$* VIEW_SOURCE_SDC=flow/constraints/$*.sdc VIEWS_DIR=$(VIEWS_DIR) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/mode_sdc.tcl)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	@$(OPENROAD) -python -exit flow/check_floorplan.py $(PLACE_DB) $(FLOORPLAN_DB) 2>&1 | sed -nE '/^(PASS|FAIL|INFO|check):|^(PASS|FAIL|INFO)  |Error|Traceback/,$$p' 

# The floorplan check must fail on a layout with a turned macro, a macro 5 um from an edge and a broken chain
BAD_DB = $(FLOW_DIR)/bad/3_place_bad.odb
check-floorplan-fails: $(PLACE_DB)
	@mkdir -p $(dir $(BAD_DB))
	@$(OPENROAD) -python -exit flow/make_bad_layout.py $(PLACE_DB) $(BAD_DB) 2>&1 | grep '^bad layout:'
	@if $(OPENROAD) -python -exit flow/check_floorplan.py $(BAD_DB) $(FLOORPLAN_DB) > $(dir $(BAD_DB))check.log 2>&1; then \
		echo "check: the bad layout passed the floorplan check"; exit 1; fi
	@grep -E '^FAIL  u_ref_raw orientation' $(dir $(BAD_DB))check.log
	@grep -E '^FAIL  u_luma_store edge clearance' $(dir $(BAD_DB))check.log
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

# Always-on clock power of a tree, estimated before routing (ESTIMATE_DB: a database with the tree built)
ESTIMATE_DB ?= $(FLOW_DIR)/4_cts_tree.odb
clock-power-estimate:
	@$(OPENROAD) -no_init -threads $(THREADS) -exit flow/clock_power_estimate.tcl 2>&1 | grep '^power_est:'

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
ci: ci-tests ci-cases ci-signoff ci-four-state ci-lanes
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

# Workload at other lane counts
# A bench may not override a parameter, so each lane count builds the bench on a copy of the top level whose
# SAD_LANES default is changed, beside every other RTL file as it stands. A run passes when the workload matches
# and prints window_cycles 160.
LANES_DIR ?= build/lanes
BENCH_LANES ?= 5 10
LANES_JOBS ?= 2
VERILATOR ?= verilator
LANES_RTL = $(RTL_DIR)/dianthus_pkg.sv $(filter-out $(RTL_DIR)/dianthus_pkg.sv $(RTL_DIR)/dianthus.sv,$(RTL_FILES))
.PHONY: bench-lanes
bench-lanes: $(BENCH_LANES:%=bench-lanes-%)
	@echo "lanes: workload passed at SAD_LANES = $(BENCH_LANES)"

bench-lanes-%: FORCE
	@echo "lanes: building the bench at SAD_LANES=$*"
	@rm -rf $(LANES_DIR)/$* && mkdir -p $(LANES_DIR)/$*
	@sed 's/^\(  parameter int SAD_LANES = \)[0-9]*$$/\1$*/' $(RTL_DIR)/dianthus.sv > $(LANES_DIR)/$*/dianthus.sv
	@grep -qx '  parameter int SAD_LANES = $*' $(LANES_DIR)/$*/dianthus.sv || \
		{ echo "lanes: no SAD_LANES default found in $(RTL_DIR)/dianthus.sv"; exit 1; }
	@start=$$(date +%s); \
	$(VERILATOR) --binary -j $(LANES_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --Mdir $(LANES_DIR)/$*/obj --top-module dianthus_tb -o bench \
		$(sort $(wildcard tb/models/*.sv)) $(LANES_RTL) $(LANES_DIR)/$*/dianthus.sv tb/dianthus_tb.sv \
		> $(LANES_DIR)/$*/build.log 2>&1 || \
		{ tail -n 20 $(LANES_DIR)/$*/build.log; echo "lanes: build failed at SAD_LANES=$*"; exit 1; }; \
	echo "lanes: running the workload at SAD_LANES=$*"; \
	$(LANES_DIR)/$*/obj/bench +test=workload +period_ns=1.0 > $(LANES_DIR)/$*/workload.log 2>&1; \
	grep -E '^(ERROR|FIGURE window_cycles|BENCH)' $(LANES_DIR)/$*/workload.log | sed 's/^/lanes: $*: /'; \
	if grep -q 'BENCH FAIL' $(LANES_DIR)/$*/workload.log || ! grep -qx 'BENCH PASS' $(LANES_DIR)/$*/workload.log || \
		! grep -qx 'FIGURE window_cycles 160' $(LANES_DIR)/$*/workload.log; then \
		echo "lanes: SAD_LANES=$* failed, see $(LANES_DIR)/$*/workload.log"; exit 1; fi; \
	echo "lanes: SAD_LANES=$* passed in $$(( $$(date +%s) - start )) s"

.PHONY: ci-lanes
ci-lanes:
	@echo "ci: workload at SAD_LANES = $(BENCH_LANES)"
	@$(MAKE) --no-print-directory -j 2 LANES_DIR=$(CI_DIR)/lanes bench-lanes

# Sign-off
# The full run of the sign-off command on the final layout, in both modes, and the project's own checks of what
# the command does not measure. Every step runs even when an earlier one fails; the summary lists each verdict
# and make fails at the end if any step failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_DIR = build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_DIR = $(SIGNOFF_DIR)/own
.PHONY: signoff signoff-run power-runs power-ratios own-checks
signoff: $(FINAL_GDS) $(GRT_IMAGES) $(FINAL_IMAGES) $(FINAL_REPORTS) $(VIEW_FILES)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/failed
	-@$(MAKE) --no-print-directory -k -j 3 signoff-run power-runs own-checks || touch $(OWN_DIR)/failed
	-@$(MAKE) --no-print-directory power-ratios || touch $(OWN_DIR)/failed
	@grep -h -E '^(SIGNOFF|own:)' $(SIGNOFF_DIR)/dianthus.log $(SIGNOFF_DIR)/power_*.log $(OWN_DIR)/*.log 2>/dev/null | \
		tee $(SIGNOFF_DIR)/summary.txt
	@test ! -f $(OWN_DIR)/failed

signoff-run: $(FINAL_GDS) $(VIEW_FILES)
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/dianthus.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/dianthus 2>&1 | \
		tee $(SIGNOFF_DIR)/dianthus.log

# Power at idle and half rate
# The full run measures power on the workload run. Each other figure is the power check alone on its own bench
# run, and the ratios come from the three reports. The idle report also gives the macros' power, which is held to
# their figures and leakage, so that a macro clock gate that never closes fails.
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
	$(call own_check,macro_power,$(PYTHON) scripts/macro_power.py $(SIGNOFF_DIR)/power_idle/report.json); \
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
