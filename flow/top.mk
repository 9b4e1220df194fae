# mapper_top stages

TOP := mapper_top
TOP_OUT := build/$(TOP)
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: top synth-top views-top floorplan-top pdn-top place-top ir-top cts-top groute-top route-top route-eco-top final-top gds-top image-top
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
# final, placed, then power grid, then floorplan. Before its floorplan exists
# they come from its netlist, in an outline sized from its synthesized area.
# TOP_PORT_STAGE names another stage: cts gives views with the partition's
# trees while it routes.
PORT_STAGE := $(if $(TOP_PORT_STAGE),$(PORT_OUT)/$(TOP_PORT_STAGE).odb,\
  $(firstword $(foreach stage,final placed pdn floorplan,$(wildcard $(PORT_OUT)/$(stage).odb))))
PORT_VIEW_SOURCE := $(strip $(if $(PORT_STAGE),$(PORT_STAGE),$(PORT_OUT)/synth.v))
TOP_VIEWS := $(TOP_OUT)/views
TOP_VIEW_LIBS := $(foreach corner,SS FF TT,$(TOP_VIEWS)/mapper_port_$(corner).lib)
TOP_VIEW_FILES := $(TOP_VIEWS)/mapper_port.lef $(TOP_VIEW_LIBS)
TOP_VIEW_STAMP := $(call top_stamp,views,$(PORT_VIEW_SOURCE) constraints/mapper_port.sdc flow/top_views.tcl flow/derated_model.tcl flow/top_setup.tcl flow/mesh.tcl)
views-top: $(TOP_VIEWS)/written
# Each corner in a session of its own, side by side, into a scratch folder.
# Only a routed partition gives parasitics (SPEF).
# A view replaces the old one only where its content changed, so that a new
# timing model alone leaves the floorplan, which reads the abstract, and the
# placement standing. The models redo the trees and every stage after them,
# since the tree balances the top's flops against the partitions' clock
# latency in the models (route-top-10: trees built on the clock-tree views
# missed setup into the partitions by 38.9 ps on the final views). A new
# abstract redoes every stage from the floorplan.
$(TOP_VIEWS)/written: $(TOP_VIEW_STAMP) $(TOP_SS_LIBS) $(TOP_FF_LIBS) $(TOP_TT_LIBS)
	rm -rf $(TOP_VIEWS)/new
	@mkdir -p $(TOP_VIEWS)/new $(TOP_OUT)/logs $(TOP_OUT)/reports
	pids=""; for corner in SS FF TT; do \
	  TOP_PORT_SOURCE=$(PORT_VIEW_SOURCE) TOP_CORNER=$$corner TOP_VIEW_DIR=$(TOP_VIEWS)/new \
	  $(TOP_OPENROAD) -log $(TOP_OUT)/logs/views_$$corner.log flow/top_views.tcl > /dev/null & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; [ $$failed -eq 0 ]
	for file in $(notdir $(TOP_VIEW_FILES)); do \
	  cmp -s $(TOP_VIEWS)/new/$$file $(TOP_VIEWS)/$$file || mv $(TOP_VIEWS)/new/$$file $(TOP_VIEWS)/$$file; \
	done
	for file in $(foreach corner,SS FF TT,mapper_port_$(corner).spef); do \
	  if [ ! -f $(TOP_VIEWS)/new/$$file ]; then rm -f $(TOP_VIEWS)/$$file; \
	  elif ! cmp -s $(TOP_VIEWS)/new/$$file $(TOP_VIEWS)/$$file; then mv $(TOP_VIEWS)/new/$$file $(TOP_VIEWS)/$$file; fi; \
	done
	rm -rf $(TOP_VIEWS)/new
	touch $@
$(TOP_VIEW_FILES): $(TOP_VIEWS)/written ;

# Floorplan, power grid and placement
TOP_FLOORPLAN_STAMP := $(call top_stamp,floorplan,flow/top_floorplan.tcl flow/top_setup.tcl flow/mesh.tcl)
floorplan-top: $(TOP_OUT)/floorplan.odb
$(TOP_OUT)/floorplan.odb: $(TOP_FLOORPLAN_STAMP) $(TOP_OUT)/synth.v $(TOP_VIEWS)/mapper_port.lef
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/floorplan.log flow/top_floorplan.tcl

TOP_PDN_STAMP := $(call top_stamp,pdn,flow/top_pdn.tcl flow/top_setup.tcl flow/mesh.tcl)
pdn-top: $(TOP_OUT)/pdn.odb
$(TOP_OUT)/pdn.odb: $(TOP_PDN_STAMP) $(TOP_OUT)/floorplan.odb
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/pdn.log flow/top_pdn.tcl

TOP_PLACE_STAMP := $(call top_stamp,place,flow/top_place.tcl flow/top_setup.tcl flow/mesh.tcl flow/scan_swap.tcl flow/scan_stitch.tcl constraints/mapper_top.sdc)
place-top: $(TOP_OUT)/placed.odb
$(TOP_OUT)/placed.odb: $(TOP_PLACE_STAMP) $(TOP_OUT)/pdn.odb
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/place.log flow/top_place.tcl

# Static IR drop on the power grid, fed at the bump pads
# The partition's logic power comes from its own IR run.
ir-top: $(TOP_OUT)/placed.odb $(PORT_OUT)/reports/power_pdn.txt
	$(TOP_OPENROAD) -log $(TOP_OUT)/logs/ir_pdn.log flow/top_ir.tcl
.PHONY: sources-top
sources-top: ir-top
	$(PYTHON) flow/splice_sources.py signoff/$(TOP).toml $(TOP_OUT)/reports/ir_sources.toml
	$(PYTHON) flow/splice_sources.py signoff/$(TOP)_eco.toml $(TOP_OUT)/reports/ir_sources.toml

# Clock trees, routing and the final database, repaired and timed at SS and FF
TOP_CTS_STAMP := $(call top_stamp,cts,flow/top_cts.tcl flow/top_setup.tcl flow/mesh.tcl constraints/mapper_top.sdc)
cts-top: $(TOP_OUT)/cts.odb
$(TOP_OUT)/cts.odb: $(TOP_CTS_STAMP) $(TOP_OUT)/placed.odb $(TOP_VIEW_LIBS)
	TOP_CORNERS="SS FF" $(TOP_OPENROAD) -log $(TOP_OUT)/logs/cts.log flow/top_cts.tcl

TOP_GROUTE_STAMP := $(call top_stamp,groute,flow/top_groute.tcl flow/top_setup.tcl flow/mesh.tcl constraints/mapper_top.sdc)
groute-top: $(TOP_OUT)/groute.odb
$(TOP_OUT)/groute.odb: $(TOP_GROUTE_STAMP) $(TOP_OUT)/cts.odb
	TOP_CORNERS="SS FF" $(TOP_OPENROAD) -log $(TOP_OUT)/logs/groute.log flow/top_groute.tcl

# The two detailed routes run on eight threads, whatever THREADS says, since
# the router's result depends on its thread count.
TOP_ROUTE_THREADS := 8
TOP_ROUTE_OPENROAD = THREADS=$(TOP_ROUTE_THREADS) /usr/bin/time -v -o $(TOP_OUT)/logs/$(1).time \
  $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) -log $(TOP_OUT)/logs/$(1).log flow/top_$(1).tcl

TOP_ROUTE_STAMP := $(call top_stamp,route,flow/top_route.tcl flow/top_setup.tcl flow/mesh.tcl threads=$(TOP_ROUTE_THREADS))
route-top: $(TOP_OUT)/route.odb
$(TOP_OUT)/route.odb: $(TOP_ROUTE_STAMP) $(TOP_OUT)/groute.odb
	$(call TOP_ROUTE_OPENROAD,route)

# Timing ECO on the routed database, on extracted parasitics
TOP_ROUTE_ECO_STAMP := $(call top_stamp,route_eco,flow/top_route_eco.tcl flow/eco_round.tcl flow/top_setup.tcl flow/mesh.tcl constraints/mapper_top.sdc threads=$(TOP_ROUTE_THREADS))
route-eco-top: $(TOP_OUT)/route_eco.odb
$(TOP_OUT)/route_eco.odb: $(TOP_ROUTE_ECO_STAMP) $(TOP_OUT)/route.odb $(TOP_VIEW_LIBS)
	TOP_CORNERS="SS FF" $(call TOP_ROUTE_OPENROAD,route_eco)

TOP_FINAL_STAMP := $(call top_stamp,final,flow/top_final.tcl flow/top_setup.tcl flow/mesh.tcl constraints/mapper_top.sdc)
final-top: $(TOP_OUT)/final.odb
$(TOP_OUT)/final.odb: $(TOP_FINAL_STAMP) $(TOP_OUT)/route_eco.odb $(TOP_VIEW_LIBS)
	TOP_CORNERS="SS FF" $(TOP_OPENROAD) -log $(TOP_OUT)/logs/final.log flow/top_final.tcl

# GDS
# The DEF is streamed with the platform's layer map, and the cells' and the
# partition's GDS are merged in. The counter banks and the partition's
# banks have no layout in the kit. Until the partition has its final GDS,
# its cell stays empty and the log says so. The partition's via and fill cells are
# renamed first (flow/gds_prefix.py), since the top's vias and fill share
# their names.
TOP_GDS_FILES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_GDS := $(wildcard $(PORT_OUT)/final.gds)
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_MACRO_LEFS) $(TOP_VIEWS)/mapper_port.lef
# The partition's GDS is taken as it stands and is no prerequisite, so that
# this rule never starts the partition's own stages.
gds-top: $(TOP_OUT)/final.gds
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_OUT)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_OUT)
	$(if $(PORT_GDS),,@echo "gds-top: $(PORT_OUT)/final.gds is missing, so the partition cell stays empty")
	$(if $(PORT_GDS),QT_QPA_PLATFORM=offscreen klayout -zz -rd in_file=$(PORT_GDS) \
	  -rd out_file=$(TOP_OUT)/mapper_port_cells.gds -r flow/gds_prefix.py > $(TOP_OUT)/logs/gds_prefix.log 2>&1)
	GDS_ALLOW_EMPTY='fake.*$(if $(PORT_GDS),,|mapper_port)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(TOP_OUT)/final.def \
	  -rd in_files="$(TOP_GDS_FILES) $(if $(PORT_GDS),$(TOP_OUT)/mapper_port_cells.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_OUT)/logs/gds.log 2>&1 || (tail -20 $(TOP_OUT)/logs/gds.log; exit 1)

# Picture of the routed top
image-top: $(TOP_OUT)/final.png
$(TOP_OUT)/final.png: $(TOP_OUT)/final.odb flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_OUT)/logs/image.log flow/top_image.tcl
