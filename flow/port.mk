# mapper_port stages

PORT := mapper_port
PORT_OUT := build/$(PORT)
PORT_RTL ?= $(filter-out rtl/mapper_top.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-port

# Run-time copies of the kit's Liberty, unpacked for ABC
LIB_DIR := $(PLATFORM)/lib/NLDM
PORT_LIB := $(PORT_OUT)/lib
VT_TAGS := L R SL
lib_names = $(foreach vt,$(VT_TAGS),\
  asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS := $(addprefix $(PORT_LIB)/,$(call lib_names,SS))
FF_LIBS := $(addprefix $(PORT_LIB)/,$(call lib_names,FF))
MACROS := fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

$(PORT_LIB)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(LIB_DIR)/$*.lib.gz ]; then gzip -dc $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

export FLOW_HOME PLATFORM PORT_OUT THREADS
export PORT_SS_LIBS := $(SS_LIBS)
export PORT_FF_LIBS := $(FF_LIBS)
export PORT_MACRO_LIBS := $(MACRO_LIBS)
export PORT_MACRO_LEFS := $(MACRO_LEFS)

stamp = $(shell flow/stamp.sh $(PORT_OUT)/stamps/$(1) $(2))

# Synthesis
SYNTH_STAMP := $(call stamp,synth,$(PORT_RTL) flow/port_synth.tcl Makefile)
synth-port: $(PORT_OUT)/synth.v
$(PORT_OUT)/synth.v: $(SYNTH_STAMP) $(SS_LIBS)
	@mkdir -p $(PORT_OUT)/reports $(PORT_OUT)/logs
	PORT_RTL="$(PORT_RTL)" \
	PORT_SYNTH_LIBS="$(SS_LIBS)" \
	PORT_FLOP_LIB=$(PORT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(YOSYS) -q -l $(PORT_OUT)/logs/synth.log -c flow/port_synth.tcl
