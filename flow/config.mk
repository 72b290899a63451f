# Flow settings of prach_engine, by stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x64 fakeram7_64x28 fakeregfile_64x64

# Standard-cell Liberty of one corner (SS, TT or FF) for a list of Vt flavours
cell_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
seq_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The macros have a typical view only, which every corner reads.
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis
# Flops and tie cells are RVT. Logic may take RVT or LVT cells, and SLVT is
# left to timing repair.
SYNTH_CLOCK_PS := 1000
SYNTH_LIBS := $(call cell_libs,SS,RVT LVT)
SYNTH_DFF_LIB := $(call seq_libs,SS,RVT)
SYNTH_DRIVER := BUFx2_ASAP7_75t_R
SYNTH_LOAD_FF := 5
SYNTH_TIEHI := TIEHIx1_ASAP7_75t_R H
SYNTH_TIELO := TIELOx1_ASAP7_75t_R L
SYNTH_BUFFER := BUFx2_ASAP7_75t_R A Y
CLOCK_GATE_MAP := flow/cells/clock_gate.v

# DFFHQx4 has no scan twin and DFFHQNx3 is not swapped for one, so both are
# kept out along with the scan flops, which only scan insertion places.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx3_* DFFL* DHL* DLL* SDF* ICG*

# Timing views for placement, clock tree and routing
LIB_SLOW := $(call cell_libs,SS,RVT LVT SLVT) $(call seq_libs,SS,RVT LVT SLVT) $(MACRO_LIBS)
LIB_TYPICAL := $(call cell_libs,TT,RVT LVT SLVT) $(call seq_libs,TT,RVT LVT SLVT) $(MACRO_LIBS)
LIB_FAST := $(call cell_libs,FF,RVT LVT SLVT) $(call seq_libs,FF,RVT LVT SLVT) $(MACRO_LIBS)

# Physical views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Floorplan
# Outline of RTL freeze: 56% starting utilization of the frozen netlist
CORE_WIDTH := 163.296
CORE_HEIGHT := 228.96

# Routing
SIGNAL_LAYERS := M1-M7
