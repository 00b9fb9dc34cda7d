# ASAP7 kit files

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Threshold flavours, LVT first: the first gives the flops, ties and clock buffers
VT_FLAVOURS := LVT RVT SLVT
vt_tag       = $(patsubst %VT,%,$(1))

CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Liberty of one corner (SS, TT or FF) over every flavour
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Barred everywhere: fractional drives, whose M1 pins crowd the tracks and which are weak at SS,
# falling-edge and set/reset flops, latches, clock gates, and flops of any flavour but LVT
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFL* DFFASR* DHL* DLL* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# Synthesis also bars the scan flops, and DFFHQx4, which has no scan twin, so that every
# register is a DFFHQN that the scan swap can turn into an SDFH of the same drive
DONT_USE_SYNTH := $(DONT_USE_COMMON) SDF* DFFHQx4*

# Layout may also use RVT flops, whose clock pins draw less power in the storm
DONT_USE_PNR   := $(filter-out DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R,$(DONT_USE_COMMON)) DFFHQx4*

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS LIBS_SS LIBS_TT LIBS_FF KLAYOUT_TECH DONT_USE_PNR
