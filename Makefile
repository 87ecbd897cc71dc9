# dsrx: ORFS synthesis, then our own OpenROAD stages

BUILD ?= build/flow
# Runs repeat exactly only at the same thread count, so it is pinned here.
THREADS ?= 12

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(THREADS)
NETLIST = $(BUILD)/results/ihp-sg13g2/dsrx/base/1_2_yosys.v
OPENROAD = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_THREADS=$(THREADS) \
	openroad -exit -no_init -threads $(THREADS)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth floorplan gpl place congestion check-floorplan early cts route eco final views views-b signoff eco-b FORCE
.SECONDARY:

# synthesis
synth: $(NETLIST)

$(BUILD)/synth.hash: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) flow/config.mk flow/synth_registers.tcl flow/dsrx_func.sdc

$(NETLIST): $(BUILD)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(NETLIST) $(BUILD)/results/1_synth.v
	scripts/unit_cells.py $(NETLIST) $(SLOW_LIBS) $(BUILD)/unit_cells.txt

# Each stage reruns when the content of its script, the shared setup, the
# constraints or the stamp of the stage before it has changed.
$(BUILD)/%.hash: FORCE
	@scripts/stamp.sh $@ flow/$*.tcl flow/setup.tcl flow/wire_rc.tcl flow/dsrx_func.sdc \
		$(patsubst %.odb,%.hash,$(filter %.odb,$^)) $(filter %.v %.tcl,$^)

# A database newer than its stamp was built from the current inputs, and is
# kept. GNU make can still ask for it once a stage before it was rebuilt with
# the same result ("due to: unknown reasons" in --trace), which restarted
# run11 at global placement with unchanged stamps.
$(BUILD)/%.odb: $(BUILD)/%.hash
	@mkdir -p $(BUILD)/logs
	@if [ -f $@ ] && [ $@ -nt $< ]; then echo "$@: newer than its stamp, kept"; \
	else echo "$(OPENROAD) -log $(BUILD)/logs/$*.log flow/$*.tcl"; \
		$(OPENROAD) -log $(BUILD)/logs/$*.log flow/$*.tcl; fi

$(BUILD)/01_floorplan.hash: $(NETLIST)
$(BUILD)/02_macros.hash: $(BUILD)/01_floorplan.odb
$(BUILD)/03_pins.hash: $(BUILD)/02_macros.odb
$(BUILD)/04_tapcell.hash: $(BUILD)/03_pins.odb
$(BUILD)/05_scan.hash: $(BUILD)/04_tapcell.odb
$(BUILD)/06_pdn.hash: $(BUILD)/05_scan.odb
$(BUILD)/07_gpl.hash: $(BUILD)/06_pdn.odb flow/scan_chains.tcl $(BUILD)/gpl_mode.tcl
$(BUILD)/08_repair.hash: $(BUILD)/07_gpl.odb
$(BUILD)/09_dpl.hash: $(BUILD)/08_repair.odb
$(BUILD)/10_cts.hash: $(BUILD)/09_dpl.odb flow/repair.tcl flow/cts_typ_edges.tcl
$(BUILD)/11_grt.hash: $(BUILD)/10_cts.odb flow/route_layers.tcl flow/repair.tcl
$(BUILD)/12_drt.hash: $(BUILD)/11_grt.odb flow/route_layers.tcl
$(BUILD)/13_eco.hash: $(BUILD)/12_drt.odb flow/route_layers.tcl flow/repair.tcl flow/eco_fixes.tcl flow/extract.tcl $(BUILD)/eco/12_drt_slow.spef $(BUILD)/eco/12_drt.hash
$(BUILD)/14_final.hash: $(BUILD)/13_eco.odb flow/extract.tcl
$(BUILD)/15_eco.hash: $(BUILD)/14_final.odb flow/route_layers.tcl flow/repair.tcl flow/eco_fixes.tcl flow/eco_round.tcl flow/extract.tcl $(BUILD)/eco/14_final_slow.spef $(BUILD)/eco/14_final.hash
$(BUILD)/16_final.hash: $(BUILD)/15_eco.odb flow/extract.tcl
$(BUILD)/17_eco.hash: $(BUILD)/16_final.odb flow/route_layers.tcl flow/repair.tcl flow/eco_fixes.tcl flow/eco_round.tcl flow/extract.tcl $(BUILD)/eco/16_final_slow.spef $(BUILD)/eco/16_final.hash
$(BUILD)/18_final.hash: $(BUILD)/17_eco.odb flow/extract.tcl

# Global placement is timing-driven. CI gives GPL_MODE=wirelength, which
# leaves the timing out. The mode is a file so that its stamp follows it.
# Its draft has the shell's process number in its name, because two makes
# on one build folder (make release beside make handoff) both rewrite it.
GPL_MODE ?= timing
$(BUILD)/gpl_mode.tcl: FORCE
	@mkdir -p $(BUILD)
	@new=$@.$$$$; echo 'set gpl_mode $(GPL_MODE)' > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The routed database extracted at both corners for the ECO, in a session of
# its own (flow/extract_db.tcl says why).
$(BUILD)/eco/12_drt.hash: $(BUILD)/12_drt.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/12_drt.hash flow/extract.tcl flow/extract_db.tcl flow/setup.tcl

$(BUILD)/eco/12_drt_slow.spef: $(BUILD)/eco/12_drt.hash
	@mkdir -p $(BUILD)/eco $(BUILD)/logs
	@if [ -f $@ ] && [ $@ -nt $< ]; then echo "$@: newer than its stamp, kept"; \
	else EXTRACT_DB=$(BUILD)/12_drt.odb EXTRACT_PREFIX=$(BUILD)/eco/12_drt \
		$(OPENROAD) -log $(BUILD)/logs/12_drt_extract.log flow/extract_db.tcl; fi

# The first round's final database, extracted for the second round.
$(BUILD)/eco/14_final.hash: $(BUILD)/14_final.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/14_final.hash flow/extract.tcl flow/extract_db.tcl flow/setup.tcl

$(BUILD)/eco/14_final_slow.spef: $(BUILD)/eco/14_final.hash
	@mkdir -p $(BUILD)/eco $(BUILD)/logs
	@if [ -f $@ ] && [ $@ -nt $< ]; then echo "$@: newer than its stamp, kept"; \
	else EXTRACT_DB=$(BUILD)/14_final.odb EXTRACT_PREFIX=$(BUILD)/eco/14_final \
		$(OPENROAD) -log $(BUILD)/logs/14_final_extract.log flow/extract_db.tcl; fi

# The second round's final database, extracted for the third round.
$(BUILD)/eco/16_final.hash: $(BUILD)/16_final.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/16_final.hash flow/extract.tcl flow/extract_db.tcl flow/setup.tcl

$(BUILD)/eco/16_final_slow.spef: $(BUILD)/eco/16_final.hash
	@mkdir -p $(BUILD)/eco $(BUILD)/logs
	@if [ -f $@ ] && [ $@ -nt $< ]; then echo "$@: newer than its stamp, kept"; \
	else EXTRACT_DB=$(BUILD)/16_final.odb EXTRACT_PREFIX=$(BUILD)/eco/16_final \
		$(OPENROAD) -log $(BUILD)/logs/16_final_extract.log flow/extract_db.tcl; fi

# Congestion estimate of the placed design with the routing settings.
congestion: $(BUILD)/09_dpl.odb
	$(OPENROAD) -log $(BUILD)/logs/congestion.log flow/congestion.tcl

floorplan: $(BUILD)/06_pdn.odb
gpl: $(BUILD)/07_gpl.odb
place: $(BUILD)/09_dpl.odb
cts: $(BUILD)/10_cts.odb
route: $(BUILD)/12_drt.odb
eco: $(BUILD)/17_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# The final database is the third ECO round's, filled.
$(BUILD)/final.odb: $(BUILD)/18_final.odb
	cp $< $@

# GDS by the flow's own KLayout merge of the final DEF with the cell and SRAM
# layouts, run in the flow's results folder so that the LEF paths resolve.
ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/dsrx/base
$(BUILD)/final.gds: $(BUILD)/18_final.odb
	cp $(BUILD)/results/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(BUILD)/logs/ihp-sg13g2/dsrx/base $(BUILD)/reports/ihp-sg13g2/dsrx/base
	$(ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	cp $(ORFS_RESULTS)/6_final.gds $@

# Revision B: the hold and transition ECO on the final database, in rounds.
# Each round reads the extraction of the database before it. Rounds 1 to 3
# repair what is over a limit (eco/b_eco.tcl), and round 4 what lies within
# 2% of one (eco/b_touch_up.tcl). The last round's filled database is
# revision B's.
B_ROUNDS ?= 4
B_SCRIPTS = eco/b_eco.tcl eco/dsrx_b.sdc flow/setup.tcl flow/wire_rc.tcl flow/extract.tcl flow/repair.tcl \
	flow/eco_fixes.tcl flow/eco_round.tcl flow/route_layers.tcl flow/dsrx_func.sdc
B_FINAL_SCRIPTS = eco/b_final.tcl flow/extract.tcl flow/wire_rc.tcl eco/dsrx_b.sdc
B_LAST = $(BUILD)/b/$(B_ROUNDS)_final

$(BUILD)/b/1_eco.hash: $(BUILD)/18_final.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/18_final.hash $(B_SCRIPTS)

$(BUILD)/b/1_eco.odb: $(BUILD)/b/1_eco.hash $(BUILD)/18_final.odb
	@mkdir -p $(BUILD)/logs
	B_ROUND=1 $(OPENROAD) -log $(BUILD)/logs/b_1_eco.log eco/b_eco.tcl

$(BUILD)/b/1_final.hash: $(BUILD)/b/1_eco.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/1_eco.hash $(B_FINAL_SCRIPTS)

$(BUILD)/b/1_final.odb: $(BUILD)/b/1_final.hash $(BUILD)/b/1_eco.odb
	B_ROUND=1 $(OPENROAD) -log $(BUILD)/logs/b_1_final.log eco/b_final.tcl

$(BUILD)/b/2_eco.hash: $(BUILD)/b/1_final.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/1_final.hash $(B_SCRIPTS)

$(BUILD)/b/2_eco.odb: $(BUILD)/b/2_eco.hash $(BUILD)/b/1_final.odb
	B_ROUND=2 $(OPENROAD) -log $(BUILD)/logs/b_2_eco.log eco/b_eco.tcl

$(BUILD)/b/2_final.hash: $(BUILD)/b/2_eco.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/2_eco.hash $(B_FINAL_SCRIPTS)

$(BUILD)/b/2_final.odb: $(BUILD)/b/2_final.hash $(BUILD)/b/2_eco.odb
	B_ROUND=2 $(OPENROAD) -log $(BUILD)/logs/b_2_final.log eco/b_final.tcl

$(BUILD)/b/3_eco.hash: $(BUILD)/b/2_final.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/2_final.hash $(B_SCRIPTS)

$(BUILD)/b/3_eco.odb: $(BUILD)/b/3_eco.hash $(BUILD)/b/2_final.odb
	B_ROUND=3 $(OPENROAD) -log $(BUILD)/logs/b_3_eco.log eco/b_eco.tcl

$(BUILD)/b/3_final.hash: $(BUILD)/b/3_eco.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/3_eco.hash $(B_FINAL_SCRIPTS)

$(BUILD)/b/3_final.odb: $(BUILD)/b/3_final.hash $(BUILD)/b/3_eco.odb
	B_ROUND=3 $(OPENROAD) -log $(BUILD)/logs/b_3_final.log eco/b_final.tcl

$(BUILD)/b/4_eco.hash: $(BUILD)/b/3_final.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/3_final.hash eco/b_touch_up.tcl $(B_SCRIPTS)

$(BUILD)/b/4_eco.odb: $(BUILD)/b/4_eco.hash $(BUILD)/b/3_final.odb
	B_ROUND=4 $(OPENROAD) -log $(BUILD)/logs/b_4_eco.log eco/b_touch_up.tcl

$(BUILD)/b/4_final.hash: $(BUILD)/b/4_eco.hash FORCE
	@scripts/stamp.sh $@ $(BUILD)/b/4_eco.hash $(B_FINAL_SCRIPTS)

$(BUILD)/b/4_final.odb: $(BUILD)/b/4_final.hash $(BUILD)/b/4_eco.odb
	B_ROUND=4 $(OPENROAD) -log $(BUILD)/logs/b_4_final.log eco/b_final.tcl

$(BUILD)/b/final.odb: $(B_LAST).odb
	cp $< $@

# GDS of revision B, by the same KLayout merge under a flow variant of its own.
B_ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/dsrx/b
$(BUILD)/b/final.gds: $(B_LAST).odb
	mkdir -p $(B_ORFS_RESULTS) $(BUILD)/logs/ihp-sg13g2/dsrx/b $(BUILD)/reports/ihp-sg13g2/dsrx/b
	cp $(B_LAST).def $(B_ORFS_RESULTS)/6_final.def
	rm -f $(B_ORFS_RESULTS)/6_1_merged.gds $(B_ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds FLOW_VARIANT=b ADDITIONAL_GDS="$(SRAM_GDS)"
	cp $(B_ORFS_RESULTS)/6_final.gds $@

eco-b: $(BUILD)/b/final.odb $(BUILD)/b/final.gds

# Placed design against the floorplan and scan targets. CI, which stops at
# global placement, gives PLACED=07_gpl.
PLACED ?= 09_dpl

check-floorplan: $(BUILD)/$(PLACED).odb
	CHECK_FLOORPLAN_DB=$(BUILD)/01_floorplan.odb CHECK_PLACED_DB=$(BUILD)/$(PLACED).odb \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

early: $(BUILD)/$(PLACED).odb
	@test -f signoff/dsrx.toml || { echo "early: signoff/dsrx.toml does not exist yet"; exit 1; }
	signoff run signoff/dsrx.toml --early $(BUILD)/$(PLACED).odb

# Sign-off of both revisions and the project's own checks on them. The two
# sign-off runs go one after the other and write their figures to
# runs/signoff.csv (--record): side by side at six jobs each they ran out of
# the machine's 47 GB on run8, and the kernel ended revision B's run. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= $(THREADS)

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/b/final.odb $(BUILD)/b/final.gds
	@mkdir -p $(BUILD)/logs; failed=""; \
	echo "make signoff: dsrx, then dsrx_b, logs in $(BUILD)/logs/signoff_a.log and signoff_b.log"; \
	signoff run signoff/dsrx.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
		--out build/signoff/full > $(BUILD)/logs/signoff_a.log 2>&1 || failed="$$failed signoff"; \
	signoff run signoff/dsrx_b.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
		--out build/signoff/b > $(BUILD)/logs/signoff_b.log 2>&1 || failed="$$failed signoff-b"; \
	tail -n 1 $(BUILD)/logs/signoff_a.log $(BUILD)/logs/signoff_b.log; \
	for level in dsrx dsrx_b; do \
		grep -q "^$$level," runs/signoff.csv || failed="$$failed record-$$level"; \
	done; \
	$(MAKE) --no-print-directory check-floorplan PLACED=final || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_DB=$(BUILD)/final.odb || failed="$$failed check-clock-tree"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(BUILD)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory revision-b-checks || failed="$$failed revision-B"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The release bars on the same build, after make signoff: a release run
# compares its figures with runs/signoff.csv, which it cannot write itself, so
# it is a run of its own. One level after the other; nothing may be open.
.PHONY: release
release: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/b/final.odb $(BUILD)/b/final.gds
	@mkdir -p $(BUILD)/logs; failed=""; \
	echo "make release: dsrx, then dsrx_b, with --release, logs in $(BUILD)/logs/release_a.log and release_b.log"; \
	signoff run signoff/dsrx.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release \
		--out build/signoff/release > $(BUILD)/logs/release_a.log 2>&1 || failed="$$failed dsrx"; \
	signoff run signoff/dsrx_b.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release \
		--out build/signoff/release_b > $(BUILD)/logs/release_b.log 2>&1 || failed="$$failed dsrx_b"; \
	tail -n 1 $(BUILD)/logs/release_a.log $(BUILD)/logs/release_b.log; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi; \
	echo "make release: SIGNOFF PASS at both levels with the release bars"

# Revision B's sign-off alone, and the project's own checks on its final database.
.PHONY: signoff-b signoff-b-steps revision-b-checks
signoff-b: $(BUILD)/b/final.odb $(BUILD)/b/final.gds
	$(MAKE) --no-print-directory signoff-b-steps

signoff-b-steps:
	@failed=""; \
	signoff run signoff/dsrx_b.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out build/signoff/b || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory revision-b-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "revision B: failed:$$failed"; exit 1; fi; \
	echo "revision B: every step passed"

revision-b-checks:
	@failed=""; \
	$(MAKE) --no-print-directory check-eco || failed="$$failed check-eco"; \
	$(MAKE) --no-print-directory check-floorplan PLACED=b/final || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(BUILD)/b/final.odb || failed="$$failed scan-shift"; \
	if [ -n "$$failed" ]; then echo "revision B checks: failed:$$failed"; exit 1; fi; \
	echo "revision B checks: every step passed"

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC.
views: $(BUILD)/final.gds $(BUILD)/final.odb
	VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_slow.log flow/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/views_fast.log flow/views.tcl
	VIEW_CORNER=typ $(OPENROAD) -log $(BUILD)/logs/views_typ.log flow/views.tcl
	cp $(BUILD)/final.gds $(BUILD)/views/dsrx.gds

# Revision B's hand-off views, from its last round's database and extraction.
B_VIEWS = VIEW_DB=$(BUILD)/b/final.odb VIEW_PREFIX=$(B_LAST) VIEW_DIR=$(BUILD)/b/views \
	VIEW_SDC="flow/dsrx_func.sdc eco/dsrx_b.sdc"
views-b: $(BUILD)/b/final.gds $(BUILD)/b/final.odb
	$(B_VIEWS) VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_b_slow.log flow/views.tcl
	$(B_VIEWS) VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/views_b_fast.log flow/views.tcl
	$(B_VIEWS) VIEW_CORNER=typ $(OPENROAD) -log $(BUILD)/logs/views_b_typ.log flow/views.tcl
	cp $(BUILD)/b/final.gds $(BUILD)/b/views/dsrx.gds

# verification
.PHONY: model-check unit ci-function picture

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

unit:
	@failed=0; for suite in front bm chien dec mgmt rx; do \
		(cd tests/unit/$$suite && ./run.sh) || failed=1; \
	done; exit $$failed

ci-function:
	signoff run signoff/dsrx.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Layout picture of the placed database for the README and the run records.
PYTHON_EXE ?= /opt/eda/bin/python3
PICTURE ?= runs/layout_gpl.png

picture: $(BUILD)/$(PLACED).odb
	echo 'read_db $(BUILD)/$(PLACED).odb' > $(BUILD)/picture.tcl
	echo 'source scripts/layout_boxes.tcl' >> $(BUILD)/picture.tcl
	LAYOUT_BOXES=$(BUILD)/layout.boxes openroad -exit -no_init $(BUILD)/picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout.boxes $(PICTURE) 900

-include mk/ownchecks.mk
-include mk/views.mk
-include mk/mutants.mk
