# Merge-rule ECO on the base design's final routed database
#
# The patched sources are copied to $(ECO_SRC) by eco/apply.sh and synthesized
# there with the base flow's script. The ECO stage then edits a copy of the
# base database into $(ECO_FLOW_DIR)/7_eco.odb, the fix stage swaps cell
# flavours on the routed result into $(ECO_FLOW_DIR)/7_1_eco_fix.odb, and the
# hold stage buffers the register pins that still miss hold on its extraction
# into $(ECO_FLOW_DIR)/7_2_eco_hold.odb.

ECO_SRC := $(BUILD)/eco/src
ECO_SYNTH_DIR := $(ECO_SRC)/build/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_FLOW_DIR := $(BUILD)/flow_eco
ECO_BASE_ODB := $(FLOW_DIR)/6_final.odb
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_LIMIT := 400
ECO_FINAL := $(ECO_FLOW_DIR)/7_2_eco_hold.odb

.PHONY: eco eco-place eco-synth eco-checks eco-checks-database eco-checks-routed eco-signoff eco-signoff-run

eco: $(ECO_FINAL)
eco-synth: $(ECO_NETLIST)

# Synthesis of the patched sources
ECO_INPUTS := eco/apply.sh eco/merge_rule.patch $(RTL_FILES) flow/synth.tcl $(CLOCK_GATE_MAP) \
  flow/config.mk design.json $(SDC_FUNC) $(SDC_SHIFT) $(sort $(wildcard tb/*.sv models/*.v))

$(BUILD)/eco/synth.sha: FORCE
	@flow/stamp.sh $@ "LANES=$(LANES) $$(yosys -V)" $(ECO_INPUTS)

$(ECO_NETLIST): $(BUILD)/eco/synth.sha
	eco/apply.sh $(ECO_SRC)
	mkdir -p $(ECO_SYNTH_DIR)/reports
	cd $(ECO_SRC) && SYNTH_DIR=build/synth RTL_FILES="$$(LC_ALL=C ls rtl/*.sv)" \
	  yosys -q -l build/synth/synth.log -c flow/synth.tcl
	cat $(ECO_SYNTH_DIR)/reports/synth_area.txt

# ECO stage
$(ECO_FLOW_DIR)/7_eco.sha: $(ECO_NETLIST) $(ECO_BASE_ODB) FORCE
	@flow/stamp.sh $@ "$$(openroad -version) $$(yosys -V)" $(ECO_NETLIST) $(ECO_BASE_ODB) flow/scripts/7_eco.tcl \
	  flow/scripts/eco_lib.tcl flow/scripts/eco_netlist.tcl flow/scripts/route_lib.tcl flow/scripts/clock_lib.tcl $(SHARED_SCRIPTS) \
	  $(ECO_SRC)/$(SDC_FUNC) flow/config.mk

ECO_RUN = BUILD_DIR=$(ECO_FLOW_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_NETLIST=$(ECO_NETLIST) ECO_LIMIT=$(ECO_LIMIT) \
  SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) SDC_SHIFT=$(ECO_SRC)/$(SDC_SHIFT) ECO_ROUTE_AFTER=$(ECO_ROUTE_AFTER)

$(ECO_FLOW_DIR)/7_eco.odb: $(ECO_FLOW_DIR)/7_eco.sha
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_RUN) openroad -no_init -exit -threads $(THREADS) flow/scripts/7_eco.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/7_eco.log
	test -f $@

# Flavour swaps on the routed ECO database
$(ECO_FLOW_DIR)/7_1_eco_fix.sha: $(ECO_FLOW_DIR)/7_eco.odb FORCE
	@flow/stamp.sh $@ "$$(openroad -version)" $(ECO_FLOW_DIR)/7_eco.odb $(ECO_BASE_ODB) flow/scripts/7_1_eco_fix.tcl \
	  flow/scripts/views_spef.tcl flow/scripts/clock_lib.tcl $(SHARED_SCRIPTS) $(ECO_SRC)/$(SDC_FUNC) $(ECO_SRC)/$(SDC_SHIFT) flow/config.mk

$(ECO_FLOW_DIR)/7_1_eco_fix.odb: $(ECO_FLOW_DIR)/7_1_eco_fix.sha
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_RUN) openroad -no_init -exit -threads $(THREADS) flow/scripts/7_1_eco_fix.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/7_1_eco_fix.log
	test -f $@

# Hold buffers on the routed database after the swaps
$(ECO_FLOW_DIR)/7_2_eco_hold.sha: $(ECO_FLOW_DIR)/7_1_eco_fix.odb FORCE
	@flow/stamp.sh $@ "$$(openroad -version)" $(ECO_FLOW_DIR)/7_1_eco_fix.odb $(ECO_BASE_ODB) flow/scripts/7_2_eco_hold.tcl \
	  flow/scripts/eco_lib.tcl flow/scripts/route_lib.tcl flow/scripts/views_spef.tcl flow/scripts/clock_lib.tcl $(SHARED_SCRIPTS) \
	  $(ECO_SRC)/$(SDC_FUNC) $(ECO_SRC)/$(SDC_SHIFT) flow/config.mk

$(ECO_FLOW_DIR)/7_2_eco_hold.odb: $(ECO_FLOW_DIR)/7_2_eco_hold.sha
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_RUN) openroad -no_init -exit -threads $(THREADS) flow/scripts/7_2_eco_hold.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/7_2_eco_hold.log
	test -f $@

# The edit, placement and repair alone, up to 7_eco_place.odb, with no
# detailed route
eco-place: $(ECO_NETLIST) $(ECO_BASE_ODB)
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_RUN) ECO_PLACE_ONLY=1 openroad -no_init -exit -threads $(THREADS) flow/scripts/7_eco.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/7_eco_place.log
	test -f $(ECO_FLOW_DIR)/7_eco_place.odb

# Checks of the ECO database: the cell count and the supply grid's shapes
# against the base, the loop's slack on both on global-route estimates, the
# floorplan and scan targets, the four-state reset simulation of the patched
# RTL, the scan shift simulation and the revision's bench with the RTL checks
# bound in, then the routed targets on the ECO sign-off run's extraction.
# The floorplan check reads the base floorplan for the starting utilization,
# since the ECO keeps the outline and macros.
ECO_CHECKS_DIR := $(BUILD)/checks_eco
ECO_CHECK_LOGS := eco_count grid loop_base loop_eco floorplan reset_x scan_shift rtl_binds

eco-checks: eco-checks-database eco-checks-routed

eco-checks-database: $(ECO_FINAL) $(FLOW_DIR)/1_floorplan.odb
	mkdir -p $(ECO_CHECKS_DIR)
	status=0; \
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_FINAL) ECO_LIMIT=$(ECO_LIMIT) \
	  openroad -no_init -exit scripts/eco_count.tcl > $(ECO_CHECKS_DIR)/eco_count.log 2>&1 || status=1; \
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_FINAL) \
	  openroad -no_init -exit scripts/check_grid_unchanged.tcl > $(ECO_CHECKS_DIR)/grid.log 2>&1 || status=1; \
	for stage in base eco; do \
	  odb=$(ECO_BASE_ODB); [ $$stage = base ] || odb=$(ECO_FINAL); \
	  BUILD_DIR=$(ECO_CHECKS_DIR) LOOP_ODB=$$odb LOOP_STAGE=loop_$$stage SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) \
	    openroad -no_init -exit -threads $(THREADS) flow/scripts/eco_loop.tcl > $(ECO_CHECKS_DIR)/loop_$$stage.log 2>&1 || status=1; \
	done; \
	BUILD_DIR=$(ECO_FLOW_DIR) FLOORPLAN_ODB=$(FLOW_DIR)/1_floorplan.odb PLACED_ODB=$(ECO_FINAL) \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(ECO_CHECKS_DIR)/floorplan.log 2>&1 || status=1; \
	scripts/check_reset_x.sh $(ECO_SRC)/rtl $(BUILD)/reset_x_eco > $(ECO_CHECKS_DIR)/reset_x.log 2>&1 || status=1; \
	scripts/check_scan_shift.sh $(ECO_FINAL) $(BUILD)/scan_shift_eco > $(ECO_CHECKS_DIR)/scan_shift.log 2>&1 || status=1; \
	scripts/check_rtl_binds.sh $(ECO_SRC) $(BUILD)/rtl_binds_eco > $(ECO_CHECKS_DIR)/rtl_binds.log 2>&1 || status=1; \
	for log in $(ECO_CHECK_LOGS); do echo "== $$log"; tail -n 25 $(ECO_CHECKS_DIR)/$$log.log; done; \
	exit $$status

eco-checks-routed: $(ECO_FINAL)
	mkdir -p $(ECO_CHECKS_DIR)
	status=0; \
	FINAL_ODB=$(ECO_FINAL) SPEF_SLOW=$(BUILD)/signoff_eco/parasitics/SS.spef SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_routed.tcl > $(ECO_CHECKS_DIR)/routed.log 2>&1 || status=1; \
	echo "== routed"; tail -n 12 $(ECO_CHECKS_DIR)/routed.log; \
	exit $$status

# Sign-off runs from the project's root, where the base revision's RTL and
# bench lie, so the revision's design description names the patched copy's.
ECO_DESIGN_JSON := $(BUILD)/eco/design.json

$(ECO_DESIGN_JSON): $(ECO_NETLIST) scripts/eco_design_json.py
	scripts/eco_design_json.py $(ECO_SRC) $@

# The checks that need no extraction run beside the sign-off run.
eco-signoff: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_DESIGN_JSON)
	status=0; \
	$(MAKE) -j2 -k eco-signoff-run eco-checks-database || status=1; \
	$(MAKE) eco-checks-routed || status=1; \
	exit $$status

eco-signoff-run: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_DESIGN_JSON)
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff_eco --record -j $(THREADS)
