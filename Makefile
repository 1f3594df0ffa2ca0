# oxt_ntt build: make synth, floorplan, place, cts, route, eco, final, views, signoff, ci-flow

DESIGN    := oxt_ntt
BUILD     := build/$(DESIGN)
KIT       := build/kit
PLATFORM  := $(FLOW_HOME)/platforms/asap7
NLDM      := $(PLATFORM)/lib/NLDM
PYTHON    ?= python3
THREADS   := 4

RTL_FILES ?= $(sort $(wildcard rtl/*.v))

export DESIGN FLOW_HOME RTL_FILES THREADS
export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)
export PLATFORM_DIR := $(PLATFORM)
export OMP_NUM_THREADS := $(THREADS)

# save_image needs no display
export QT_QPA_PLATFORM := offscreen

# synthesis corner: SS, LVT
export SYNTH_CLOCK_PS := 1000
export SYNTH_DFF_LIB := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_LIBS := $(NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                     $(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                     $(NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                     $(NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                     $(SYNTH_DFF_LIB) \
                     $(NLDM)/fakeram_256x64.lib

OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

# Run a tool with its whole output in a log, timed, and show the log's end if it fails.
define run_logged
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(BUILD)/logs/$(1).time $(2) > $(BUILD)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

STACK_FILES     := $(KIT)/asap7_tech_7m.lef $(KIT)/make_tracks.tcl $(KIT)/setRC.tcl
SYNTH_INPUTS    := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/settings.tcl flow/checks.tcl flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl $(STACK_FILES) \
                    constraints/func.sdc constraints/oxt_ntt.sdc
GLOBAL_PLACE_INPUTS := flow/settings.tcl flow/global_place.tcl flow/scan.tcl \
                       constraints/func.sdc constraints/oxt_ntt.sdc
PLACE_INPUTS    := flow/settings.tcl flow/checks.tcl flow/place.tcl flow/reports.tcl \
                   constraints/func.sdc constraints/oxt_ntt.sdc
CTS_INPUTS      := flow/settings.tcl flow/checks.tcl flow/cts.tcl flow/scan.tcl flow/clock_estimate.tcl flow/reports.tcl \
                   constraints/func.sdc constraints/oxt_ntt.sdc
ROUTE_INPUTS    := flow/settings.tcl flow/checks.tcl flow/route.tcl flow/scan.tcl flow/reports.tcl \
                   constraints/func.sdc constraints/oxt_ntt.sdc
ECO_INPUTS      := flow/settings.tcl flow/checks.tcl flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/reports.tcl \
                   constraints/func.sdc constraints/oxt_ntt.sdc
FINAL_INPUTS    := flow/settings.tcl flow/finish.tcl flow/reports.tcl \
                   constraints/func.sdc constraints/oxt_ntt.sdc
VIEWS_INPUTS    := flow/settings.tcl flow/views.tcl \
                   constraints/func.sdc constraints/shift.sdc constraints/oxt_ntt.sdc

.PHONY: all stack synth floorplan place cts route eco final views ci-flow clean FORCE
all: place

# Seven-layer stack, derived from the installed kit on every build, with its
# log beside it for the hand-off
stack:
	@mkdir -p $(KIT)
	set -o pipefail; $(PYTHON) flow/make_stack.py --out $(KIT) 2>&1 | tee $(KIT)/make_stack.log

# A stage reruns when the content of one of its inputs changes. Each hash
# file is rewritten only when the hashes differ, so make sees a new date.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_LIBS) $(SYNTH_CLOCK_PS))
$(BUILD)/floorplan.hash: FORCE | stack
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(BUILD)/global_place.hash: FORCE | stack
	$(call hash_inputs,$(GLOBAL_PLACE_INPUTS))
$(BUILD)/place.hash: FORCE | stack
	$(call hash_inputs,$(PLACE_INPUTS))
$(BUILD)/cts.hash: FORCE | stack
	$(call hash_inputs,$(CTS_INPUTS))
$(BUILD)/route.hash: FORCE | stack
	$(call hash_inputs,$(ROUTE_INPUTS))
$(BUILD)/eco.hash: FORCE | stack
	$(call hash_inputs,$(ECO_INPUTS))
$(BUILD)/final.hash: FORCE | stack
	$(call hash_inputs,$(FINAL_INPUTS))
$(BUILD)/views.hash: FORCE | stack
	$(call hash_inputs,$(VIEWS_INPUTS))

# synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_logged,1_synth,yosys -c flow/synth.tcl)

# floorplan, taps, pins, macros and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.hash
	$(call run_logged,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# global placement and scan, then repair and detailed placement
place: $(BUILD)/3_place.odb
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/global_place.hash
	$(call run_logged,3_1_global_place,$(OPENROAD) flow/global_place.tcl)
$(BUILD)/3_place.odb: $(BUILD)/3_1_global_place.odb $(BUILD)/place.hash
	$(call run_logged,3_place,$(OPENROAD) flow/place.tcl)

# clock tree, branch balancing and timing repair at SS and FF
# The tree's clock-pin slew, insertion and skew at SS and TT are reported on
# global-route parasitics before routing starts. The report does not stop
# the stage, but it must be complete.
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.hash
	$(call run_logged,4_cts,$(OPENROAD) flow/cts.tcl)
	$(call run_logged,4_cts_estimate,$(OPENROAD) flow/clock_estimate.tcl)
	-@$(MAKE) --no-print-directory check_clock_tree CLOCK_TREE_ODB=$@ CLOCK_TREE_SPEF=$(BUILD)/4_cts_estimate.spef \
		CLOCK_TREE_CORNERS="SS TT" CLOCK_TREE_MODES=func > $(BUILD)/reports/4_cts_clock_tree.txt 2>&1
	@test "$$(grep -c '^clk: .* clock pins, worst slew' $(BUILD)/reports/4_cts_clock_tree.txt)" -eq 2 \
		|| { tail -n 20 $(BUILD)/reports/4_cts_clock_tree.txt; echo "cts: clock tree report incomplete"; exit 1; }
	@grep -E "^(==|clk:)" $(BUILD)/reports/4_cts_clock_tree.txt

# global route with repair, then detailed route, which gets 8 threads
ROUTE_THREADS := 8
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(BUILD)/route.hash
	$(call run_logged,5_route,env THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl)

# repair on the routed database with parasitics extracted in a session of
# their own, routing again when it changed cells, and the better of the two
# databases kept. A kept routed database is a copy with the route stage's
# date, so the target is dated when the stage ends.
eco: $(BUILD)/5_2_eco.odb
$(BUILD)/5_route_ss.spef $(BUILD)/5_route_ff.spef &: $(BUILD)/5_route.odb $(BUILD)/eco.hash
	$(call run_logged,5_route_extract,env EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl)
$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.odb $(BUILD)/5_route_ss.spef $(BUILD)/5_route_ff.spef $(BUILD)/eco.hash
	$(call run_logged,5_2_eco,env THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl)
	@touch $@ $(BUILD)/5_2_eco.def

# fill, final database and DEF, parasitics and final timing, then the GDS,
# which the session writes last
final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/5_2_eco.odb $(BUILD)/final.hash
	$(call run_logged,6_final,env GDS_ALLOW_EMPTY=fakeram_256x64 $(OPENROAD) flow/finish.tcl)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final_ss.spef $(BUILD)/6_final_ff.spef: $(BUILD)/6_final.gds
	@test -f $@

# hand-off views: the GDS and the seven-layer technology LEF with the stack
# script's log, then netlists, parasitics and constraints in one session a
# mode, and a Liberty model in one session a corner, the FF one last
views: $(BUILD)/views/$(DESIGN)_ff.lib
$(BUILD)/views/$(DESIGN)_ff.lib: $(BUILD)/6_final.gds $(BUILD)/views.hash
	@rm -rf $(BUILD)/views
	@mkdir -p $(BUILD)/views
	cp $(BUILD)/6_final.gds $(KIT)/asap7_tech_7m.lef $(KIT)/make_stack.log $(BUILD)/views/
	$(call run_logged,views_func,env VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call run_logged,views_shift,env VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call run_logged,views_ss,env VIEW_CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call run_logged,views_ff,env VIEW_CORNER=ff $(OPENROAD) flow/views.tcl)
	@ls $(BUILD)/views

# Sign-off of this checkout: the flow to GDS and the views, then the sign-off
# command with every check and the project's own scripts on the final layout.
# Every step runs, each with its log in build/signoff/logs. The command's
# verdict line comes last, and the target fails unless it is SIGNOFF PASS and
# every script passed.
SIGNOFF_OUT  := build/signoff/$(DESIGN)
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_ARGS ?=
FINAL_CHECKS := check_scan check_clock_tree check_slvt_share check_utilization check_gds_layers x-check check_outline \
                check_abstract check_timing_model check_views_annotation check_handoff_gds power_breakdown \
                check_scan_enable_bounds
.PHONY: signoff
signoff: views
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	echo "signoff: $(SIGNOFF_LOGS)/signoff.log"; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(SIGNOFF_LOGS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" $(SIGNOFF_LOGS)/signoff.log; \
	for check in $(FINAL_CHECKS); do \
		echo "$$check: $(SIGNOFF_LOGS)/$$check.log"; \
		$(MAKE) --no-print-directory $$check SCAN_DESIGN=$(BUILD)/6_final.odb SCAN_REPORT=$(BUILD)/reports/4_cts_scan_chains.txt \
			CLOCK_TREE_ODB=$(BUILD)/6_final.odb CLOCK_TREE_SPEF=$(BUILD)/6_final_ss.spef \
			SLVT_DESIGN=$(BUILD)/6_final.odb FINAL_GDS=$(BUILD)/6_final.gds OUTLINE_ODB=$(BUILD)/6_final.odb \
			> $(SIGNOFF_LOGS)/$$check.log 2>&1 || failed="$$failed $$check"; \
		grep -E "^(PASS|FAIL)|passed, .* failed" $(SIGNOFF_LOGS)/$$check.log | tail -n 3; \
	done; \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/signoff.log | tail -n 1); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; fi; \
	echo "$${verdict:-SIGNOFF verdict missing from $(SIGNOFF_LOGS)/signoff.log}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac; \
	if [ -n "$$failed" ]; then exit 1; fi

# CI: the flow through placement, its gates, the floorplan and outline checks and the early sign-off
ci-flow: $(BUILD)/3_place.odb
	$(call run_logged,ci_checks,$(OPENROAD) flow/ci_checks.tcl)
	@grep -E "^(PASS|FAIL) " $(BUILD)/logs/ci_checks.log
	$(call run_logged,check_floorplan,env PLACED_ODB=$(BUILD)/3_place.odb \
		FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep "^check_floorplan:" $(BUILD)/logs/check_floorplan.log
	$(MAKE) --no-print-directory check_outline
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# model, own checks and tests
include model/model.mk
include scripts/checks.mk
include scripts/integration.mk
include scripts/views.mk

.PHONY: test test-full unit-test x-check clock-gating config-id ring-core-reset egress-first bench signoff-function ci

unit-test:
	bash tests/unit/run.sh

x-check:
	bash tests/x_check/run.sh

clock-gating:
	bash tests/clock_gating/run.sh

config-id:
	bash tests/config_id/run.sh

egress-first:
	bash tests/egress_first/run.sh

ring-core-reset:
	bash tests/ring_core_reset/run.sh

bench:
	bash tb/run.sh

test: model-check unit-test x-check clock-gating config-id ring-core-reset egress-first bench

# a whole 2^16-point forward and inverse transform, outside the sign-off bench
test-full: cases-full
	bash tests/full/run.sh

# The sign-off command's function checks on the RTL and its testbench.
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/$(DESIGN).function

# Everything that CI runs, in the order of its cost.
ci: model-check unit-test x-check clock-gating config-id ring-core-reset egress-first signoff-function ci-flow

clean:
	rm -rf $(BUILD)/*
