# ASAP7 views shared by synthesis and layout

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# Threshold flavours
# The first flavour gives the flops and the clock buffers.
VT_FLAVOURS ?= LVT RVT

vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
slow_CELL_LIBS = $(SLOW_CELL_LIBS)
fast_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
typical_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
TECH_LEF_FILE := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the platform bars the scan flops and clock
# gates, which are swapped in or instantiated by name. Flops come from the
# first flavour only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
            $(foreach vt,$(wordlist 2,9,$(VT_FLAVOURS)),DFF*_ASAP7_75t_$(call vt_tag,$(vt)))

PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_FLAVOURS)))
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
PORT_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG)

# Macros by level
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(KIT_DIR)/lef/$(macro).lef)
bank_MACROS := fakeregfile_128x64 fakeregfile_64x64
packer_MACROS := fakeram_256x128
top_MACROS :=
