# mapper_top stages

TOP := mapper_top
TOP_OUT := build/$(TOP)
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: top synth-top views-top floorplan-top pdn-top place-top
top: place-top

# Run-time copies of the kit's Liberty, unpacked for ABC
TOP_LIB := $(TOP_OUT)/lib
TOP_SS_LIBS := $(addprefix $(TOP_LIB)/,$(call lib_names,SS))
TOP_FF_LIBS := $(addprefix $(TOP_LIB)/,$(call lib_names,FF))
TOP_TT_LIBS := $(addprefix $(TOP_LIB)/,$(call lib_names,TT))

$(TOP_LIB)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(LIB_DIR)/$*.lib.gz ]; then gzip -dc $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

export TOP_OUT
export TOP_SS_LIBS TOP_FF_LIBS TOP_TT_LIBS
export TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
export TOP_MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef

top_stamp = $(shell flow/stamp.sh $(TOP_OUT)/stamps/$(1) $(2))
TOP_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS)

# Synthesis
TOP_SYNTH_STAMP := $(call top_stamp,synth,$(TOP_RTL) flow/top_synth.tcl Makefile)
synth-top: $(TOP_OUT)/synth.v
$(TOP_OUT)/synth.v: $(TOP_SYNTH_STAMP) $(TOP_SS_LIBS)
	@mkdir -p $(TOP_OUT)/reports $(TOP_OUT)/logs
	TOP_RTL="$(TOP_RTL)" \
	TOP_SYNTH_LIBS="$(TOP_SS_LIBS)" \
	TOP_PORT_MACRO_LIBS="$(MACRO_LIBS)" \
	TOP_FLOP_LIB=$(TOP_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(YOSYS) -q -l $(TOP_OUT)/logs/synth.log -c flow/top_synth.tcl

# Partition views
# The abstract and timing models come from the partition's latest database:
# placed, then power grid, then floorplan. Before its floorplan exists they
# come from its netlist, in an outline sized from its synthesized area.
PORT_STAGE := $(firstword $(foreach stage,placed pdn floorplan,$(wildcard $(PORT_OUT)/$(stage).odb)))
PORT_VIEW_SOURCE := $(if $(PORT_STAGE),$(PORT_STAGE),$(PORT_OUT)/synth.v)
TOP_VIEWS := $(TOP_OUT)/views
TOP_VIEW_STAMP := $(call top_stamp,views,$(PORT_VIEW_SOURCE) constraints/mapper_port.sdc flow/top_views.tcl flow/top_setup.tcl)
views-top: $(TOP_VIEWS)/mapper_port.lef
$(TOP_VIEWS)/mapper_port.lef: $(TOP_VIEW_STAMP) $(TOP_SS_LIBS) $(TOP_FF_LIBS) $(TOP_TT_LIBS)
	@mkdir -p $(TOP_VIEWS) $(TOP_OUT)/logs $(TOP_OUT)/reports
	for corner in SS FF TT; do \
	  TOP_PORT_SOURCE=$(PORT_VIEW_SOURCE) TOP_CORNER=$$corner \
	  $(TOP_OPENROAD) -log $(TOP_OUT)/logs/views_$$corner.log flow/top_views.tcl || exit 1; \
	done

# Floorplan, power grid and placement
TOP_FLOORPLAN_STAMP := $(call top_stamp,floorplan,flow/top_floorplan.tcl flow/top_setup.tcl)
floorplan-top: $(TOP_OUT)/floorplan.odb
$(TOP_OUT)/floorplan.odb: $(TOP_FLOORPLAN_STAMP) $(TOP_OUT)/synth.v $(TOP_VIEWS)/mapper_port.lef
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/floorplan.log flow/top_floorplan.tcl

TOP_PDN_STAMP := $(call top_stamp,pdn,flow/top_pdn.tcl flow/top_setup.tcl)
pdn-top: $(TOP_OUT)/pdn.odb
$(TOP_OUT)/pdn.odb: $(TOP_PDN_STAMP) $(TOP_OUT)/floorplan.odb
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/pdn.log flow/top_pdn.tcl

TOP_PLACE_STAMP := $(call top_stamp,place,flow/top_place.tcl flow/top_setup.tcl flow/scan_swap.tcl constraints/mapper_top.sdc)
place-top: $(TOP_OUT)/placed.odb
$(TOP_OUT)/placed.odb: $(TOP_PLACE_STAMP) $(TOP_OUT)/pdn.odb
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/place.log flow/top_place.tcl

# Static IR drop on the power grid, fed at the bump sites
ir-top: $(TOP_OUT)/pdn.odb
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/ir_pdn.log flow/top_ir.tcl
