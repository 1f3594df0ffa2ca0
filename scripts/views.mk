# Checks of the hand-off views in $(VIEWS_BUILD)/views; included from the top Makefile

VIEWS_BUILD  ?= $(BUILD)
VIEWS_DIR    := $(VIEWS_BUILD)/views
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: check_abstract check_timing_model check_views_annotation check_handoff_gds

check_abstract:
	python3 scripts/check_abstract.py $(VIEWS_DIR)/oxt_ntt.lef $(VIEWS_BUILD)/6_final.def

check_timing_model:
	python3 scripts/check_timing_model.py --views $(VIEWS_DIR) --odb $(VIEWS_BUILD)/6_final.odb \
		--spef $(VIEWS_BUILD)/6_final_CORNER.spef

# One session per corner. Both run, and either failing fails the target.
check_views_annotation:
	@failed=""; \
	for corner in ss ff; do \
		echo "== $$corner"; \
		CORNER=$$corner NETLIST=$(VIEWS_DIR)/6_final.v SPEF=$(VIEWS_DIR)/6_final_$$corner.spef \
			sta -no_init -no_splash -exit scripts/check_views_annotation.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check_views_annotation: failed at$$failed"; exit 1; fi; \
	echo "PASS check_views_annotation"

check_handoff_gds:
	@$(VIEWS_PYTHON) scripts/check_gds_layers.py $(VIEWS_DIR)/6_final.gds \
		|| { echo "FAIL check_handoff_gds: check_gds_layers failed on $(VIEWS_DIR)/6_final.gds"; exit 1; }
	@echo "PASS check_handoff_gds"
