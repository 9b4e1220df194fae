# mapper_port stages

PORT := mapper_port
PORT_OUT := build/$(PORT)
# The partition's RTL, without the modules that only the top uses, so that a
# change to those does not rebuild the partition
TOP_ONLY_RTL := $(addprefix rtl/,mapper_top.sv bus_stage.sv odu_timing.sv pm_counters.sv pm_port_banks.sv \
  ring_controller.sv sram_sp_256x64.sv)
PORT_RTL ?= $(filter-out $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))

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

# Static IR drop on the power grid, and its feed points written into the
# sign-off configuration
.PHONY: sources-port
ir-port: $(PORT_OUT)/reports/power_pdn.txt
$(PORT_OUT)/reports/power_pdn.txt: $(PORT_OUT)/pdn.odb flow/port_ir.tcl
	THREADS=$(THREADS) PORT_IR_STAGE=pdn $(PORT_OPENROAD) -threads $(THREADS) -log $(PORT_OUT)/logs/ir_pdn.log flow/port_ir.tcl
sources-port: ir-port
	$(PYTHON) flow/splice_sources.py signoff/$(PORT).toml $(PORT_OUT)/reports/ir_sources.toml
	$(PYTHON) flow/splice_sources.py signoff/$(PORT)_eco.toml $(PORT_OUT)/reports/ir_sources.toml

# Fast copies of the macro views under their own library names, so that a
# session can hold both corners
PORT_MACRO_FF_LIBS := $(foreach macro,$(MACROS),$(PORT_LIB)/$(macro)_FF.lib)
export PORT_MACRO_FF_LIBS
$(PORT_MACRO_FF_LIBS): $(PORT_LIB)/%_FF.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library *( *$* *)/library($*_FF)/' $< > $@

# Clock trees, routing, final database and views
# Wall time and peak memory of each stage go to logs/STAGE.time.
ROUTE_THREADS := 8
PORT_TIMED = /usr/bin/time -v -o $(PORT_OUT)/logs/$(1).time $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) \
  -log $(PORT_OUT)/logs/$(1).log flow/port_$(1).tcl
.PHONY: cts-port route-port final-port views-port

CTS_STAMP := $(call stamp,cts,flow/port_cts.tcl flow/port_setup.tcl flow/port_checks.tcl $(PORT_SDC))
cts-port: $(PORT_OUT)/cts.odb
$(PORT_OUT)/cts.odb: $(CTS_STAMP) $(PORT_OUT)/placed.odb $(FF_LIBS) $(PORT_MACRO_FF_LIBS)
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,cts)

GLOBAL_ROUTE_STAMP := $(call stamp,global_route,flow/port_global_route.tcl flow/port_setup.tcl flow/port_checks.tcl $(PORT_SDC))
route-port: $(PORT_OUT)/routed.odb
$(PORT_OUT)/global_route.odb: $(GLOBAL_ROUTE_STAMP) $(PORT_OUT)/cts.odb
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,global_route)

DETAIL_ROUTE_STAMP := $(call stamp,detail_route,flow/port_detail_route.tcl flow/port_setup.tcl)
$(PORT_OUT)/routed.odb: $(DETAIL_ROUTE_STAMP) $(PORT_OUT)/global_route.odb
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,detail_route)

# Timing ECO on the routed database: one repair round on extracted
# parasitics, then the incremental route of what it touched. Its detailed
# route stopped with a crash after a connectivity error on an untouched
# port net (run route-3), so the final stage reads the routed database
# until the stage is mended.
ROUTE_ECO_STAMP := $(call stamp,route_eco,flow/port_route_eco.tcl flow/eco_round.tcl flow/port_setup.tcl flow/port_checks.tcl $(PORT_SDC))
.PHONY: route-eco-port
route-eco-port: $(PORT_OUT)/route_eco.odb
$(PORT_OUT)/route_eco.odb: $(ROUTE_ECO_STAMP) $(PORT_OUT)/routed.odb
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,route_eco)

FINAL_STAMP := $(call stamp,final,flow/port_final.tcl flow/port_final_write.tcl flow/port_setup.tcl flow/port_checks.tcl $(PORT_SDC))
final-port: $(PORT_OUT)/final.gds $(PORT_OUT)/final.png
$(PORT_OUT)/final.odb: $(FINAL_STAMP) $(PORT_OUT)/routed.odb
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,final)
	THREADS=$(ROUTE_THREADS) $(call PORT_TIMED,final_write)

# GDS
# The DEF is streamed with the platform's layer map, and the cells' GDS is
# merged in. The kit has no layout for the fakeram and fakeregfile banks, so
# their cells stay empty.
PORT_GDS_FILES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACRO_LEFS)
$(PORT_OUT)/final.gds: $(PORT_OUT)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(PORT_OUT)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(PORT_OUT)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -v -o $(PORT_OUT)/logs/gds.time klayout -zz \
	  -rd design_name=$(PORT) -rd in_def=$(PORT_OUT)/final.def -rd in_files="$(PORT_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(PORT_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_OUT)/logs/gds.log 2>&1 || (tail -20 $(PORT_OUT)/logs/gds.log; exit 1)

# Picture of the routed partition, drawn from a copy of the final DEF
# without the filler and decap cells, which cover every free site
$(PORT_OUT)/final.png: $(PORT_OUT)/final.odb flow/layout_image.py
	grep -v -E '^ *- FILLER_[^ ]+ (FILLER|DECAP)' $(PORT_OUT)/final.def > $(PORT_OUT)/final_cells.def
	IMAGE_DEF=$(PORT_OUT)/final_cells.def IMAGE_LEFS="$(IMAGE_LEFS) $(MACRO_LEFS)" IMAGE_PNG=$@ IMAGE_WIDTH=500 \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py

# Hand-off views, one corner a session
TT_LIBS := $(addprefix $(PORT_LIB)/,$(call lib_names,TT))
export PORT_TT_LIBS := $(TT_LIBS)
PORT_VIEWS := $(PORT_OUT)/views
VIEW_THREADS := 2
views-port: $(foreach corner,SS TT FF,$(PORT_VIEWS)/$(PORT)_$(corner).lib) $(PORT_VIEWS)/$(PORT).sdc
$(PORT_VIEWS)/$(PORT).sdc: $(PORT_SDC)
	@mkdir -p $(@D)
	(echo "# Generated by flow/port.mk from $(PORT_SDC), without set_driving_cell"; sed '/^set_driving_cell/d' $<) > $@
$(PORT_VIEWS)/$(PORT)_%.lib: $(PORT_OUT)/final.odb $(PORT_VIEWS)/$(PORT).sdc flow/port_views.tcl flow/derated_model.tcl $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	PORT_VIEW_CORNER=$* THREADS=$(VIEW_THREADS) /usr/bin/time -v -o $(PORT_OUT)/logs/views_$*.time \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(PORT_OUT)/logs/views_$*.log flow/port_views.tcl
