# prach_engine build: synthesis, physical stages and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= prach_engine
LANES ?= 4
THREADS ?= 4
BUILD ?= build

include flow/config.mk

SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

export DESIGN LANES THREADS TMPDIR := /tmp
export SYNTH_DIR RTL_FILES MACRO_LIBS CLOCK_GATE_MAP
export SYNTH_CLOCK_PS SYNTH_LIBS SYNTH_DFF_LIB SYNTH_DRIVER SYNTH_LOAD_FF
export SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER SYNTH_DONT_USE
export PLATFORM_DIR NETLIST SDC_FUNC SDC_SHIFT
export LIB_SLOW LIB_TYPICAL LIB_FAST TECH_LEF SC_LEFS MACRO_LEFS
export CORE_WIDTH CORE_HEIGHT SIGNAL_LAYERS

.PHONY: all flow synth floorplan pdn global_place place cts grt route fix final early early-synth signoff base-signoff checks ci clean FORCE

all: flow
flow: final

# Stamps
# Each output depends on a stamp that flow/stamp.sh rewrites only when the
# content of the inputs changes, so a touched but unchanged file rebuilds
# nothing and a changed one rebuilds every stage after it.
FORCE:

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sha: FORCE
	@flow/stamp.sh $@ "LANES=$(LANES) $$(yosys -V)" $(RTL_FILES) flow/synth.tcl $(CLOCK_GATE_MAP) flow/config.mk

$(NETLIST): $(SYNTH_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)/reports
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	cat $(SYNTH_DIR)/reports/synth_area.txt

# Physical stages
# Each stage reads the database of the one before (the floorplan reads the
# netlist) and writes its own under $(FLOW_DIR). The stage scripts read the
# functional SDC with scan_en and test_mode held low.
STAGES := 1_floorplan 2_pdn 3_1_global_place 3_place 4_cts 5_1_grt 5_route 5_3_fix 6_final
# Scripts that every stage sources; a stage's own helpers are its third
# argument below, so a new helper rebuilds only the stages that use it.
SHARED_SCRIPTS := flow/scripts/layout_image.tcl flow/scripts/lib.tcl

define stage_rules
$(FLOW_DIR)/$(1).sha: $(2) FORCE
	@flow/stamp.sh $$@ "$$$$(openroad -version)" $(2) flow/scripts/$(1).tcl $$(SHARED_SCRIPTS) $(3) $(SDC_FUNC) $(SDC_SHIFT) flow/config.mk

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	mkdir -p $(FLOW_DIR)/logs
	BUILD_DIR=$(FLOW_DIR) \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	test -f $$@
endef

$(eval $(call stage_rules,1_floorplan,$(NETLIST)))
$(eval $(call stage_rules,2_pdn,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage_rules,3_1_global_place,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage_rules,3_place,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call stage_rules,4_cts,$(FLOW_DIR)/3_place.odb,flow/scripts/clock_lib.tcl flow/scripts/port_registers.tcl))
$(eval $(call stage_rules,5_1_grt,$(FLOW_DIR)/4_cts.odb,flow/scripts/clock_lib.tcl flow/scripts/port_registers.tcl))
$(eval $(call stage_rules,5_route,$(FLOW_DIR)/5_1_grt.odb,flow/scripts/clock_lib.tcl))
$(eval $(call stage_rules,5_3_fix,$(FLOW_DIR)/5_route.odb,flow/scripts/clock_lib.tcl flow/scripts/port_registers.tcl flow/scripts/route_lib.tcl flow/scripts/views_spef.tcl))
$(eval $(call stage_rules,6_final,$(FLOW_DIR)/5_3_fix.odb,flow/scripts/clock_lib.tcl flow/scripts/port_registers.tcl flow/scripts/final_db.tcl flow/scripts/routed_image.tcl))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
global_place: $(FLOW_DIR)/3_1_global_place.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
fix: $(FLOW_DIR)/5_3_fix.odb
final: $(FLOW_DIR)/6_final.odb

# Sign-off
early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/signoff_early_synth -j $(THREADS)

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

# The full sign-off run of the base revision and the project's own checks of
# what it does not judge, then the same for the merge-rule ECO revision. All
# parts always run; the target fails if any fails.
#
# The base revision's sign-off run goes beside the ECO stages, and the ECO
# stage's detailed route waits for its marker (ECO_ROUTE_AFTER), since a
# sign-off run beside that route left 2 GB of the machine's 47 free in a
# trial. The base checks need little memory and go beside the route.
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_DIR := $(BUILD)/checks
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SIGNOFF_DONE := $(BUILD)/signoff.done

signoff: $(FLOW_DIR)/6_final.odb $(NETLIST)
	rm -f $(SIGNOFF_DONE)
	status=0; \
	$(MAKE) -j2 -k base-signoff eco ECO_ROUTE_AFTER=$(SIGNOFF_DONE) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

base-signoff: $(FLOW_DIR)/6_final.odb $(NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) --record -j $(THREADS) || status=$$?; \
	touch $(SIGNOFF_DONE); \
	$(MAKE) checks || status=1; \
	exit $$status

checks: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	status=0; \
	BUILD_DIR=$(FLOW_DIR) PLACED_ODB=$(FLOW_DIR)/6_final.odb openroad -no_init -exit -threads $(THREADS) \
	  scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1 || status=1; \
	FINAL_ODB=$(FLOW_DIR)/6_final.odb SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef openroad -no_init -exit -threads $(THREADS) \
	  scripts/check_routed.tcl > $(CHECKS_DIR)/routed.log 2>&1 || status=1; \
	scripts/check_reset_x.sh rtl $(BUILD)/reset_x > $(CHECKS_DIR)/reset_x.log 2>&1 || status=1; \
	scripts/check_scan_shift.sh $(FLOW_DIR)/6_final.odb $(SCAN_SHIFT_DIR) > $(CHECKS_DIR)/scan_shift.log 2>&1 || status=1; \
	scripts/check_rtl_binds.sh . $(BUILD)/rtl_binds > $(CHECKS_DIR)/rtl_binds.log 2>&1 || status=1; \
	for log in floorplan routed reset_x scan_shift rtl_binds; do echo "== $$log"; tail -n 25 $(CHECKS_DIR)/$$log.log; done; \
	exit $$status

# Continuous integration
# The RTL checks need no layout, so they run beside synthesis and placement:
# the flow with 10 threads and the checks with 4, within the machine's 15
# cores. Both parts always finish, and ci fails if either fails.
CI_FLOW_THREADS ?= 10
CI_CHECK_THREADS ?= 4

.PHONY: ci-checks ci-flow ci-flow-checks

ci:
	$(MAKE) -j2 -k --output-sync=target ci-checks ci-flow

# The bench, coverage and mutants, the four-state reset simulation and the
# bench with the RTL checks bound in
ci-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(CI_CHECK_THREADS)
	scripts/check_reset_x.sh rtl $(BUILD)/reset_x
	scripts/check_rtl_binds.sh . $(BUILD)/rtl_binds

# The flow through global placement, the early sign-off run on that database
# and the floorplan and scan targets
ci-flow:
	$(MAKE) THREADS=$(CI_FLOW_THREADS) ci-flow-checks

ci-flow-checks: $(FLOW_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_global_place.odb --out $(BUILD)/signoff_early_ci -j $(THREADS)
	BUILD_DIR=$(FLOW_DIR) PLACED_ODB=$(FLOW_DIR)/3_1_global_place.odb GLOBAL_PLACEMENT=1 openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

include flow/views.mk
include flow/eco.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
