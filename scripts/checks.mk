# Project checks beside sign-off, one target each; included from the top Makefile

CHECK_BUILD    ?= build/oxt_ntt
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CHECK_PYTHON   := $(or $(PYTHON_EXE),python3)

SLVT_DESIGN            ?= $(CHECK_BUILD)/3_place.odb
CLOCK_TREE_ODB         ?= $(CHECK_BUILD)/4_cts.odb
CLOCK_TREE_SPEF        ?=
CLOCK_TREE_MODES       ?= func shift
CLOCK_TREE_CORNERS     ?= SS TT FF
UTILIZATION_FLOORPLAN  ?= $(CHECK_BUILD)/2_floorplan.odb
UTILIZATION_PLACED     ?= $(CHECK_BUILD)/3_place.odb
UTILIZATION_SYNTH_STAT ?= $(CHECK_BUILD)/reports/synth_stat.txt
FINAL_GDS              ?= $(CHECK_BUILD)/6_final.gds
SCAN_DESIGN            ?= $(CHECK_BUILD)/3_place.odb
# the chains as stitched after global placement; the tree stage stitches them again
SCAN_REPORT            ?= $(CHECK_BUILD)/reports/scan_chains.txt
OUTLINE_ODB            ?= $(CHECK_BUILD)/2_floorplan.odb
OUTLINE_NETLIST        ?= $(CHECK_BUILD)/1_synth.v

.PHONY: check_slvt_share check_clock_tree check_utilization check_gds_layers check_scan check_outline

check_slvt_share:
	python3 scripts/check_slvt_share.py $(SLVT_DESIGN)

# One session per corner and mode, each mode with its own constraints. Every
# session runs, and any failure fails the target. A functional section keeps
# the bare corner as its header, because scripts/integration_figures.tcl reads
# the insertion rows by that header.
check_clock_tree:
	@failed=""; \
	for corner in $(CLOCK_TREE_CORNERS); do \
		for mode in $(CLOCK_TREE_MODES); do \
			section=$$corner; \
			if [ $$mode != func ]; then section=$$corner/$$mode; fi; \
			echo "== $$section"; \
			ODB=$(CLOCK_TREE_ODB) CORNER=$$corner MODE=$$mode SPEF=$(CLOCK_TREE_SPEF) SDC=constraints/$$mode.sdc \
				$(CHECK_OPENROAD) scripts/check_clock_tree.tcl || failed="$$failed $$section"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check_clock_tree: failed at$$failed"; exit 1; fi; \
	echo "PASS check_clock_tree"

check_utilization:
	FLOORPLAN_ODB=$(UTILIZATION_FLOORPLAN) PLACED_ODB=$(UTILIZATION_PLACED) SYNTH_STAT=$(UTILIZATION_SYNTH_STAT) \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl

check_gds_layers:
	$(CHECK_PYTHON) scripts/check_gds_layers.py $(FINAL_GDS)

check_scan:
	SCAN_REPORT=$(SCAN_REPORT) tests/scan/run.sh $(SCAN_DESIGN)

check_outline:
	OUTLINE_ODB=$(OUTLINE_ODB) SYNTH_NETLIST=$(OUTLINE_NETLIST) $(CHECK_OPENROAD) scripts/check_outline.tcl

POWER_ODB      ?= $(CHECK_BUILD)/6_final.odb
# The kit has one set of extraction rules, so the SS file holds the TT parasitics too.
POWER_SPEF     ?= $(CHECK_BUILD)/6_final_ss.spef
POWER_ACTIVITY ?= build/signoff/oxt_ntt/activity/activity.tcl
POWER_SDC      ?= constraints/func.sdc
POWER_REPORT   ?= build/checks/power_breakdown/power_breakdown.txt

.PHONY: power_breakdown check_scan_enable_bounds

power_breakdown:
	ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) SDC=$(POWER_SDC) REPORT=$(POWER_REPORT) \
		$(CHECK_OPENROAD) scripts/power_breakdown.tcl

# the test mode's scan_en bounds between the clocks
SCAN_ENABLE_ODB  ?= $(CHECK_BUILD)/6_final.odb
SCAN_ENABLE_SPEF ?= $(CHECK_BUILD)/6_final_ss.spef
SCAN_ENABLE_SDC  ?= constraints/test.sdc
check_scan_enable_bounds:
	ODB=$(SCAN_ENABLE_ODB) SPEF=$(SCAN_ENABLE_SPEF) SDC=$(SCAN_ENABLE_SDC) $(CHECK_OPENROAD) scripts/check_scan_enable_bounds.tcl
