# Hand-off views against the final databases

.PHONY: check-views check-views-b

VIEWS_DIR ?= $(BUILD)/views
VIEWS_B_DIR ?= $(BUILD)/b/views
VIEWS_CHECK_OUT ?= $(BUILD)/views_check
VIEWS_CORNERS ?= slow fast typ
VIEWS_THREADS ?= 4
PYTHON_EXE ?= python3

# Liberty at every corner against flat timing, and LEF pins against the GDS.
# VIEWS_EDIT is a Python file whose edit() changes a view's text in the
# check's own copy (a bad input for the checks themselves).
# Bad inputs: make check-views VIEWS_EDIT=tests/cases/check_views_scaled_arc.py
#             make check-views VIEWS_EDIT=tests/cases/check_lef_pins_moved_pin.py
define check_views_steps
	@failed=""; \
	python3 scripts/check_views.py --views $(1) --db $(2) --sdc $(3) --out $(4) \
		--corners $(VIEWS_CORNERS) --threads $(VIEWS_THREADS) --edit "$(VIEWS_EDIT)" || failed="$$failed liberty"; \
	$(PYTHON_EXE) scripts/check_lef_pins.py --views $(1) --edit "$(VIEWS_EDIT)" || failed="$$failed lef-pins"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every step passed"
endef

check-views:
	$(call check_views_steps,$(VIEWS_DIR),$(BUILD)/final.odb,flow/dsrx_func.sdc,$(VIEWS_CHECK_OUT)/a)

check-views-b:
	$(call check_views_steps,$(VIEWS_B_DIR),$(BUILD)/b/final.odb,flow/dsrx_func.sdc eco/dsrx_b.sdc,$(VIEWS_CHECK_OUT)/b)

# Everything chip integration receives, from one run's final databases: the
# views of each revision, the view checks, the SRAM clock lead and the figures
# of the integration notes at every corner (logs in $(BUILD)/handoff). A's part
# can run while B's ECO rounds are still going. Every step runs, and the
# target fails if any of them failed.
.PHONY: handoff handoff-a handoff-b
HANDOFF_DIR ?= $(BUILD)/handoff
B_LEAD = LEAD_DB=$(BUILD)/b/final.odb LEAD_PREFIX=$(B_LAST) LEAD_SDC="flow/dsrx_func.sdc eco/dsrx_b.sdc"

# $(1) revision letter, $(2) views target, $(3) view check target,
# $(4) sram-lead settings, $(5) database, $(6) extraction prefix, $(7) SDC files,
# $(8) views folder
define handoff_steps
	@mkdir -p $(HANDOFF_DIR); failed=""; \
	$(MAKE) --no-print-directory $(2) > $(HANDOFF_DIR)/views_$(1).log 2>&1 || failed="$$failed $(2)"; \
	$(MAKE) --no-print-directory $(3) > $(HANDOFF_DIR)/check_views_$(1).log 2>&1 || failed="$$failed $(3)"; \
	$(PYTHON_EXE) scripts/gds_margins.py --gds $(8)/dsrx.gds --lef $(8)/dsrx.lef \
		> $(HANDOFF_DIR)/margins_$(1).log 2>&1 || failed="$$failed margins"; \
	$(MAKE) --no-print-directory sram-lead $(4) > $(HANDOFF_DIR)/sram_lead_$(1).log 2>&1 || failed="$$failed sram-lead"; \
	for corner in slow typ fast; do \
		FIGURES_CORNER=$$corner FIGURES_DB=$(5) FIGURES_SPEF=$(6) FIGURES_SDC="$(7)" \
			openroad -no_init -exit -threads 2 scripts/integration_figures.tcl \
			> $(HANDOFF_DIR)/figures_$(1)_$$corner.log 2>&1 || failed="$$failed figures-$$corner"; \
	done; \
	tail -n 2 $(HANDOFF_DIR)/check_views_$(1).log $(HANDOFF_DIR)/sram_lead_$(1).log; \
	cat $(HANDOFF_DIR)/margins_$(1).log; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every step passed, logs in $(HANDOFF_DIR)"
endef

handoff-a: $(BUILD)/final.odb $(BUILD)/final.gds
	$(call handoff_steps,a,views,check-views,,$(BUILD)/final.odb,$(BUILD)/results/final,flow/dsrx_func.sdc,$(VIEWS_DIR))

handoff-b: $(BUILD)/b/final.odb $(BUILD)/b/final.gds
	$(call handoff_steps,b,views-b,check-views-b,$(B_LEAD),$(BUILD)/b/final.odb,$(B_LAST),flow/dsrx_func.sdc eco/dsrx_b.sdc,$(VIEWS_B_DIR))

handoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-a || failed="$$failed handoff-a"; \
	$(MAKE) --no-print-directory handoff-b || failed="$$failed handoff-b"; \
	if [ -n "$$failed" ]; then echo "make handoff: failed:$$failed"; exit 1; fi; \
	echo "make handoff: every step passed"
