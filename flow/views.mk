# Hand-off views of one revision of prach_engine
#
# make views builds the base revision from the flow's final database. For the
# merge-rule revision, name its database and revision:
#   make views VIEWS_ODB=build/flow_eco/7_2_eco_hold.odb VIEWS_REVISION=prach_engine_eco

.PHONY: views

VIEWS_REVISION ?= $(DESIGN)
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Extraction rules by corner
# The platform has one set of rules, so the three SPEF files carry the same
# parasitics. Each corner keeps its own variable for corner rules.
VIEWS_RCX_RULES_SS ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_RCX_RULES_TT ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_RCX_RULES_FF ?= $(PLATFORM_DIR)/rcx_patterns.rules

VIEWS_PREFIX := $(VIEWS_DIR)/$(DESIGN)
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_MODEL_SDC := $(VIEWS_LOGS)/$(DESIGN)_model.sdc
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).lib)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_PREFIX)_$(mode).sdc)
VIEWS_FILES := $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_SPEFS) $(VIEWS_LIBERTY) $(VIEWS_SDCS)

# Every session reads the shared flow settings and writes its log beside the views.
VIEWS_OPENROAD = BUILD_DIR=$(VIEWS_LOGS) VIEWS_ODB=$(VIEWS_ODB) \
  openroad -no_init -exit -threads $(THREADS)

views: $(VIEWS_DIR)/checks.log

# Layout
$(VIEWS_PREFIX).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract and netlist
$(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v &: $(VIEWS_ODB) flow/scripts/views_abstract.tcl flow/scripts/lib.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_LEF=$(VIEWS_PREFIX).lef VIEWS_NETLIST=$(VIEWS_PREFIX).v \
	  $(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1

# Parasitics, one session a corner
$(VIEWS_SPEFS): $(VIEWS_PREFIX)_%.spef: $(VIEWS_ODB) flow/scripts/views_spef.tcl flow/scripts/lib.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* VIEWS_RCX_RULES=$(VIEWS_RCX_RULES_$*) VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) flow/scripts/views_spef.tcl > $(VIEWS_LOGS)/spef_$*.log 2>&1

# Timing models, one session a corner, from the functional SDC without its
# input driving cells
$(VIEWS_MODEL_SDC): $(SDC_FUNC) flow/scripts/views_sdc_filter.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_SDC_SOURCE=$(SDC_FUNC) VIEWS_MODEL_SDC=$@ \
	  openroad -no_init -no_splash -exit flow/scripts/views_sdc_filter.tcl

$(VIEWS_LIBERTY): $(VIEWS_PREFIX)_%.lib: $(VIEWS_PREFIX)_%.spef $(VIEWS_MODEL_SDC) flow/scripts/views_liberty.tcl flow/scripts/lib.tcl
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIBERTY=$@ \
	  $(VIEWS_OPENROAD) flow/scripts/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1

# Constraints of each mode, on the slow corner's parasitics
$(VIEWS_SDCS): $(VIEWS_PREFIX)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS_PREFIX)_SS.spef flow/scripts/views_sdc.tcl flow/scripts/lib.tcl
	VIEWS_MODE_SDC=$< VIEWS_SPEF=$(VIEWS_PREFIX)_SS.spef VIEWS_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1

# Checks of every view against the database
$(VIEWS_DIR)/checks.log: $(VIEWS_FILES) flow/scripts/views_check.tcl flow/scripts/views_gds.py
	VIEWS_PREFIX=$(VIEWS_PREFIX) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
	  $(VIEWS_OPENROAD) flow/scripts/views_check.tcl > $(VIEWS_LOGS)/checks.log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOGS)/checks.log; exit 1; }
	cp $(VIEWS_LOGS)/checks.log $@
	tail -n 20 $@
