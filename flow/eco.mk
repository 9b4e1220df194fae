# Adjustment spacing ECO: patched copies of the frozen RTL and bench, the ECO's cell count and its bench runs

ECO_OUT := build/eco
ECO_PATCH := eco/spacing.patch
ECO_BENCH_PATCH := eco/spacing_bench.patch

.PHONY: eco-rtl eco-count eco-bench

# Patched copy of the RTL and the interface specification
eco-rtl: $(ECO_OUT)/patched
$(ECO_OUT)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv) doc/interface.rst
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/doc
	mkdir -p $(ECO_OUT)/doc
	cp -r rtl $(ECO_OUT)/rtl
	cp doc/interface.rst $(ECO_OUT)/doc/
	patch -p1 -d $(ECO_OUT) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesis of the patched partition with the base's script, compared with the base synthesis.
# ECO_BASE may name another synthesis of the frozen RTL than the partition's own. The file lists
# are taken from the copy when the recipe runs, because the patch may add files.
ECO_BASE ?= $(PORT_OUT)
ECO_PORT_RTL = $(filter-out %/mapper_top.sv,$(sort $(wildcard $(ECO_OUT)/rtl/*.sv)))

eco-count: $(ECO_OUT)/reports/compare.txt
$(ECO_OUT)/synth.v: $(ECO_OUT)/patched flow/port_synth.tcl $(SS_LIBS)
	@mkdir -p $(ECO_OUT)/reports $(ECO_OUT)/logs
	TMPDIR=/tmp \
	PORT_OUT=$(ECO_OUT) \
	PORT_RTL="$(ECO_PORT_RTL)" \
	PORT_SYNTH_LIBS="$(SS_LIBS)" \
	PORT_FLOP_LIB=$(PORT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(YOSYS) -q -l $(ECO_OUT)/logs/synth.log -c flow/port_synth.tcl

$(ECO_OUT)/reports/compare.txt: $(ECO_OUT)/synth.v $(ECO_BASE)/synth.v eco/compare_synth.py
	$(PYTHON) eco/compare_synth.py $(ECO_BASE) $(ECO_OUT) $(ECO_PATCH) --report $@.new
	mv $@.new $@

# Patched copy of the bench
$(ECO_OUT)/bench_patched: $(ECO_BENCH_PATCH) $(wildcard tb/*.sv)
	rm -rf $(ECO_OUT)/tb
	cp -r tb $(ECO_OUT)/tb
	patch -p1 -d $(ECO_OUT) --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

# The patched bench on the patched RTL (eco) and on the frozen RTL (base)
ECO_BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ECO_CELL_MODELS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
eco_bench_build = mkdir -p $(ECO_OUT)/logs && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j $(THREADS) --Mdir $(ECO_OUT)/bench_$(1) --top-module mapper_tb \
  -o bench --x-initial unique --x-assign unique -I$(ECO_OUT)/tb -I$(2) tb/macros/*.sv \
  $(sort $(wildcard $(2)/*.sv)) $(addprefix $(ECO_OUT)/,$(ECO_BENCH_FILES)) -v $(ECO_CELL_MODELS) \
  > $(ECO_OUT)/logs/bench_build_$(1).log 2>&1

$(ECO_OUT)/bench_eco/bench: $(ECO_OUT)/patched $(ECO_OUT)/bench_patched
	$(call eco_bench_build,eco,$(ECO_OUT)/rtl)

$(ECO_OUT)/bench_base/bench: $(wildcard rtl/*.sv) $(ECO_OUT)/bench_patched
	$(call eco_bench_build,base,rtl)

# Runs. Spacing codes 0 to 3 select 4, 6, 8 and 16 frames. The second upstream adjustment comes
# after the first generated one, so that both generated ones wait for the spacing. Two upstream
# adjustments before the first generated one would cancel or take the store out of range, and no
# adjustment would be generated. Every log ends with the bench's exit code.
ECO_SECOND_EVENT_0 := 9
ECO_SECOND_EVENT_1 := 9
ECO_SECOND_EVENT_2 := 11
ECO_SECOND_EVENT_3 := 20
ECO_SPACING_ARGS = +test=spacing +spacing=$(1) +second_event=$(ECO_SECOND_EVENT_$(1)) +max_cycles=6000000
# The slip run at 16 frames: the second of three upstream adjustments four frames apart slips the
# store. The frozen RTL stays at 4 frames and follows every adjustment, so it must fail the run.
ECO_SLIP_ARGS := +test=slip +spacing=3 +max_cycles=5000000
ECO_RUNS := spacing_0 spacing_1 spacing_2 spacing_3 slip workload ring resets jitter
eco_run = $(1) +verilator+seed+1 +period_ns=1 $(2) > $(3) 2>&1; echo "exit $$?" >> $(3)

$(ECO_OUT)/logs/eco_spacing_%.log: $(ECO_OUT)/bench_eco/bench
	$(call eco_run,$<,$(call ECO_SPACING_ARGS,$*),$@)

$(ECO_OUT)/logs/eco_slip.log: $(ECO_OUT)/bench_eco/bench
	$(call eco_run,$<,$(ECO_SLIP_ARGS),$@)

$(ECO_OUT)/logs/base_slip.log: $(ECO_OUT)/bench_base/bench
	$(call eco_run,$<,$(ECO_SLIP_ARGS),$@)

$(ECO_OUT)/logs/eco_%.log: $(ECO_OUT)/bench_eco/bench
	$(call eco_run,$<,+test=$*,$@)

$(ECO_OUT)/logs/base_spacing_3.log: $(ECO_OUT)/bench_base/bench
	$(call eco_run,$<,$(call ECO_SPACING_ARGS,3),$@)

# Every run on the patched RTL must pass. The frozen RTL at 16 frames must fail on adjustments
# generated before the spacing ends, and the slip run on stores that never slip.
eco_passed = [ "$$(grep -v '^-' $(1) | grep -v '^$$' | tail -2 | tr '\n' ' ')" = "BENCH PASS exit 0 " ]
eco-bench: $(foreach run,$(ECO_RUNS),$(ECO_OUT)/logs/eco_$(run).log) $(ECO_OUT)/logs/base_spacing_3.log $(ECO_OUT)/logs/base_slip.log
	@failed=0; \
	for run in $(ECO_RUNS); do \
	  log=$(ECO_OUT)/logs/eco_$$run.log; \
	  grep -h -e "adjustments generated" -e "recentred as expected" $$log; \
	  if $(call eco_passed,$$log); then echo "eco $$run: PASS"; else echo "eco $$run: FAIL, see $$log"; failed=1; fi; \
	done; \
	log=$(ECO_OUT)/logs/base_spacing_3.log; \
	grep -m 3 "decrements generated up to frame" $$log; \
	if grep -q "BENCH FAIL.*decrements generated up to frame" $$log && ! $(call eco_passed,$$log); then \
	  echo "base spacing_3: fails as it must"; else echo "base spacing_3: FAIL, no early adjustment on the frozen RTL at 16 frames"; failed=1; fi; \
	log=$(ECO_OUT)/logs/base_slip.log; \
	grep -m 1 "store recentrings" $$log; \
	if grep -q "BENCH FAIL.*: 0 store recentrings" $$log && ! $(call eco_passed,$$log); then \
	  echo "base slip: fails as it must"; else echo "base slip: FAIL, a store slipped on the frozen RTL at 4 frames"; failed=1; fi; \
	exit $$failed

# Layout of the revision on the base's final database: the netlist edits, placement of the new
# cells, the new flops on ring clock leaves and in the ring chain, and the incremental global
# route (eco-groute), then fill and detailed route (eco-route), final database, GDS and views
# (eco-final). The detailed route starts from the guides of every net, like the base's own, so
# it needs the machine's memory to itself (29 GB in route-6) and runs on 8 threads.
ECO_THREADS := 4
ECO_TIMED = /usr/bin/time -v -o $(ECO_OUT)/logs/$(1).time $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
  -log $(ECO_OUT)/logs/$(1).log flow/$(2).tcl
eco_env = PORT_OUT=$(ECO_OUT) ECO_BASE=$(ECO_BASE) THREADS=$(ECO_THREADS) PYTHON=$(PYTHON)
.PHONY: eco-groute eco-route eco-final eco-figures

eco-groute: $(ECO_OUT)/global_route.odb
$(ECO_OUT)/global_route.odb: $(ECO_OUT)/synth.v $(ECO_BASE)/final.odb $(ECO_BASE)/synth.v flow/port_eco.tcl \
  eco/eco_netlist.py flow/port_setup.tcl $(SS_LIBS) $(FF_LIBS) $(PORT_MACRO_FF_LIBS)
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	$(eco_env) $(call ECO_TIMED,eco_global_route,port_eco)

eco-route: $(ECO_OUT)/routed.odb
$(ECO_OUT)/routed.odb: ECO_THREADS := 8
$(ECO_OUT)/routed.odb: $(ECO_OUT)/global_route.odb flow/eco_detail_route.tcl flow/eco_round.tcl
	$(eco_env) $(call ECO_TIMED,eco_detail_route,eco_detail_route)

# The base's final stage, views and GDS, on the revision's folder
eco-final: $(ECO_OUT)/final.gds $(foreach corner,SS TT FF,$(ECO_OUT)/views/$(PORT)_$(corner).lib) $(ECO_OUT)/views/$(PORT).sdc
$(ECO_OUT)/final.odb: $(ECO_OUT)/routed.odb flow/eco_hierarchy.tcl flow/port_final.tcl flow/port_final_write.tcl \
  $(FF_LIBS) $(PORT_MACRO_FF_LIBS)
	$(eco_env) $(call ECO_TIMED,eco_hierarchy,eco_hierarchy)
	$(eco_env) $(call ECO_TIMED,final,port_final)
	$(eco_env) $(call ECO_TIMED,final_write,port_final_write)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(ECO_OUT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(PORT) -rd in_def=$(ECO_OUT)/final.def -rd in_files="$(PORT_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/logs/gds.log 2>&1 || (tail -20 $(ECO_OUT)/logs/gds.log; exit 1)

$(ECO_OUT)/views/$(PORT).sdc: $(PORT_VIEWS)/$(PORT).sdc
	@mkdir -p $(@D)
	cp $< $@
$(ECO_OUT)/views/$(PORT)_%.lib: $(ECO_OUT)/final.odb $(ECO_OUT)/views/$(PORT).sdc flow/port_views.tcl flow/derated_model.tcl $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	PORT_VIEW_CORNER=$* $(eco_env) THREADS=$(VIEW_THREADS) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
	  -log $(ECO_OUT)/logs/views_$*.log flow/port_views.tcl

# The revision's figures against the base database. ECO_DB names the stage to judge, the final
# database by default.
ECO_DB ?= $(ECO_OUT)/final.odb
eco-figures: $(ECO_DB) flow/eco_figures.tcl
	ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_DB=$(ECO_DB) ECO_FIGURES=$(ECO_OUT)/reports/eco_figures.txt \
	  $(OPENROAD) -exit -no_init flow/eco_figures.tcl

# Design descriptions of the revision for its sign-off: the patched RTL and bench, with the bench
# patch's spacing runs beside the base's runs
ECO_DESIGN_RUNS := $(foreach code,0 1 2 3,--run "$(call ECO_SPACING_ARGS,$(code))")
$(ECO_OUT)/$(PORT).json: designs/$(PORT).json eco/eco_design.py $(ECO_OUT)/patched $(ECO_OUT)/bench_patched
	$(PYTHON) eco/eco_design.py $< $(ECO_OUT) $@ $(ECO_DESIGN_RUNS)
$(ECO_OUT)/mapper_top.json: design.json eco/eco_design.py $(ECO_OUT)/patched $(ECO_OUT)/bench_patched
	$(PYTHON) eco/eco_design.py $< $(ECO_OUT) $@ $(ECO_DESIGN_RUNS)
eco-final: $(ECO_OUT)/$(PORT).json $(ECO_OUT)/mapper_top.json
