# mapper_port stages

PORT := mapper_port
PORT_OUT := build/$(PORT)
PORT_RTL ?= $(filter-out rtl/mapper_top.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-port floorplan-port pdn-port global-place-port place-port congestion-port early-port ir-port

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
SYNTH_STAMP := $(call stamp,synth,$(PORT_RTL) flow/port_synth.tcl $(notdir $(SS_LIBS) $(MACRO_LIBS)))
port: place-port

synth-port: $(PORT_OUT)/synth.v
$(PORT_OUT)/synth.v: $(SYNTH_STAMP) $(SS_LIBS)
	@mkdir -p $(PORT_OUT)/reports $(PORT_OUT)/logs
	PORT_RTL="$(PORT_RTL)" \
	PORT_SYNTH_LIBS="$(SS_LIBS)" \
	PORT_FLOP_LIB=$(PORT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(YOSYS) -q -l $(PORT_OUT)/logs/synth.log -c flow/port_synth.tcl

# Floorplan, power grid and placement
# Placement and the global route estimate run on 8 threads, every other
# stage on THREADS.
PLACE_THREADS := 8
PORT_OPENROAD = $(OPENROAD) -exit -no_init
export PORT_SDC := constraints/mapper_port.sdc
# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

FLOORPLAN_STAMP := $(call stamp,floorplan,flow/port_floorplan.tcl flow/port_setup.tcl flow/port_checks.tcl)
floorplan-port: $(PORT_OUT)/floorplan.odb
$(PORT_OUT)/floorplan.odb: $(FLOORPLAN_STAMP) $(PORT_OUT)/synth.v
	THREADS=$(THREADS) $(PORT_OPENROAD) -threads $(THREADS) -log $(PORT_OUT)/logs/floorplan.log flow/port_floorplan.tcl

PDN_STAMP := $(call stamp,pdn,flow/port_pdn.tcl flow/port_setup.tcl flow/port_checks.tcl)
pdn-port: $(PORT_OUT)/pdn.odb
$(PORT_OUT)/pdn.odb: $(PDN_STAMP) $(PORT_OUT)/floorplan.odb
	THREADS=$(THREADS) $(PORT_OPENROAD) -threads $(THREADS) -log $(PORT_OUT)/logs/pdn.log flow/port_pdn.tcl

GLOBAL_PLACE_STAMP := $(call stamp,global_place,flow/port_global_place.tcl flow/port_setup.tcl flow/port_checks.tcl flow/scan_swap.tcl $(PORT_SDC))
global-place-port: $(PORT_OUT)/global_place.odb
$(PORT_OUT)/global_place.odb: $(GLOBAL_PLACE_STAMP) $(PORT_OUT)/pdn.odb
	THREADS=$(PLACE_THREADS) $(PORT_OPENROAD) -threads $(PLACE_THREADS) -log $(PORT_OUT)/logs/global_place.log flow/port_global_place.tcl

PLACE_STAMP := $(call stamp,place,flow/port_place.tcl flow/port_setup.tcl flow/port_checks.tcl flow/scan_stitch.tcl $(PORT_SDC))
place-port: $(PORT_OUT)/placed.odb
$(PORT_OUT)/placed.odb: $(PLACE_STAMP) $(PORT_OUT)/global_place.odb
	THREADS=$(PLACE_THREADS) $(PORT_OPENROAD) -threads $(PLACE_THREADS) -log $(PORT_OUT)/logs/place.log flow/port_place.tcl

# Global route estimate of the placed database
CONGESTION_STAMP := $(call stamp,congestion,flow/port_congestion.tcl flow/port_setup.tcl)
congestion-port: $(PORT_OUT)/reports/congestion_layers.txt
$(PORT_OUT)/reports/congestion_layers.txt: $(CONGESTION_STAMP) $(PORT_OUT)/placed.odb
	THREADS=$(PLACE_THREADS) $(PORT_OPENROAD) -threads $(PLACE_THREADS) -log $(PORT_OUT)/logs/congestion.log flow/port_congestion.tcl

# Constraints and taps of the placed database
early-port: $(PORT_OUT)/placed.odb
	signoff run signoff/$(PORT).toml --early $(PORT_OUT)/placed.odb

# Static IR drop on the power grid
ir-port: $(PORT_OUT)/pdn.odb
	THREADS=$(THREADS) PORT_IR_STAGE=pdn $(PORT_OPENROAD) -threads $(THREADS) -log $(PORT_OUT)/logs/ir_pdn.log flow/port_ir.tcl
