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
