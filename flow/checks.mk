# Own checks beside sign-off: flat timing, scan shift, four-state run and the layout targets

CHECKS := build/checks
CHECK_THREADS := 3
.PHONY: check-own check-flat check-scan check-four-state check-targets check-netlists check-derated-model
check-own: check-flat check-scan check-four-state check-targets check-derated-model

# Each level's latest database: final once routed, else placed
# The checks read whatever database a level has, and no target here depends on
# a file that port.mk or top.mk builds, so a check never starts a flow stage.
PORT_CHECK_DB = $(firstword $(wildcard $(PORT_OUT)/final.odb) $(PORT_OUT)/placed.odb)
TOP_CHECK_DB = $(firstword $(wildcard $(TOP_OUT)/final.odb) $(TOP_OUT)/placed.odb)

# The kit's Liberty at one corner, packed or not
kit_libs = $(foreach name,$(call lib_names,$(1)),$(firstword $(wildcard $(LIB_DIR)/$(name) $(LIB_DIR)/$(name).gz)))

# Netlists of both levels, written afresh from their databases
level_netlist = CHECK_DATABASE=$(1) CHECK_NETLIST=$(2) $(OPENROAD) -exit -no_init -threads 1 \
  -log $(2:.v=.log) tests/level_netlist.tcl
check-netlists:
	@mkdir -p $(CHECKS)/mapper_port $(CHECKS)/mapper_top
	$(call level_netlist,$(PORT_CHECK_DB),$(CHECKS)/mapper_port/netlist.v) > /dev/null
	$(call level_netlist,$(TOP_CHECK_DB),$(CHECKS)/mapper_top/netlist.v) > /dev/null

# Flat timing, one corner and mode a session
# It needs both levels' final databases and their extracted SPEF per corner.
# With FLAT_ESTIMATE=1 it runs on earlier databases instead, placed ones by
# default, with placement parasitics, and its verdict says so. Their clocks
# are ideal unless FLAT_CLOCKS=propagated names databases with clock trees.
PORT_SPEF_PATTERN ?= $(PORT_OUT)/views/mapper_port_%.spef
TOP_SPEF_PATTERN ?= $(TOP_OUT)/final_%.spef
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
ifeq ($(FLAT_ESTIMATE),1)
FLAT_PARASITICS := estimated
FLAT_CLOCKS ?= ideal
FLAT_PORT_DB ?= $(PORT_OUT)/placed.odb
FLAT_TOP_DB ?= $(TOP_OUT)/placed.odb
FLAT_DIR := $(CHECKS)/estimate
flat_port_spef = $(FLAT_DIR)/mapper_port.spef
flat_top_spef = $(FLAT_DIR)/mapper_top.spef
else
FLAT_PARASITICS := extracted
FLAT_CLOCKS := propagated
FLAT_DIR := $(CHECKS)/final
flat_port_spef = $(subst %,$(1),$(PORT_SPEF_PATTERN))
flat_top_spef = $(subst %,$(1),$(TOP_SPEF_PATTERN))
endif

.PHONY: flat-inputs $(addprefix flat-,$(FLAT_RUNS))
flat-inputs:
	@mkdir -p $(FLAT_DIR) $(CHECKS)/flat
ifeq ($(FLAT_ESTIMATE),1)
	CHECK_DATABASE=$(FLAT_PORT_DB) CHECK_NETLIST=$(FLAT_DIR)/mapper_port.v CHECK_SPEF=$(FLAT_DIR)/mapper_port.spef \
	CHECK_LIBS="$(call kit_libs,SS) $(MACRO_LIBS)" \
	$(OPENROAD) -exit -no_init -threads 1 -log $(FLAT_DIR)/mapper_port.log tests/level_netlist.tcl > /dev/null
	CHECK_DATABASE=$(FLAT_TOP_DB) CHECK_NETLIST=$(FLAT_DIR)/mapper_top.v CHECK_SPEF=$(FLAT_DIR)/mapper_top.spef \
	CHECK_LIBS="$(call kit_libs,SS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/mapper_port_SS.lib" \
	$(OPENROAD) -exit -no_init -threads 1 -log $(FLAT_DIR)/mapper_top.log tests/level_netlist.tcl > /dev/null
else
	@if [ ! -f $(PORT_OUT)/final.odb ] || [ ! -f $(TOP_OUT)/final.odb ]; then \
	  echo "check-flat: FAIL, a level has no final database (FLAT_ESTIMATE=1 runs on the placed ones)"; exit 1; fi
	$(call level_netlist,$(PORT_OUT)/final.odb,$(FLAT_DIR)/mapper_port.v) > /dev/null
	$(call level_netlist,$(TOP_OUT)/final.odb,$(FLAT_DIR)/mapper_top.v) > /dev/null
endif

check-flat: $(addprefix flat-,$(FLAT_RUNS))
$(addprefix flat-,$(FLAT_RUNS)): flat-%: flat-inputs
	FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(lastword $(subst _, ,$*)) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_LIBS="$(call kit_libs,$(firstword $(subst _, ,$*))) $(MACRO_LIBS) $(TOP_MACRO_LIBS)" \
	FLAT_PORT_NETLIST=$(FLAT_DIR)/mapper_port.v FLAT_TOP_NETLIST=$(FLAT_DIR)/mapper_top.v \
	FLAT_PORT_SPEF=$(call flat_port_spef,$(firstword $(subst _, ,$*))) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(firstword $(subst _, ,$*))) \
	FLAT_REPORT=$(CHECKS)/flat/$*.txt \
	sta -no_init -exit -threads 1 tests/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1 || \
	{ grep -v "^Warning 1212" $(CHECKS)/flat/$*.log | tail -n 14; exit 1; }

# Scan shift through every chain, in chains of at most 690 flops in the
# partition and 700 at the top (the specification's). Both levels run, and
# either one's miss fails the target.
check-scan: check-netlists
	export CHECK_THREADS=$(CHECK_THREADS); \
	$(PYTHON) tests/scan_shift/run_scan.py mapper_port 690 $(CHECKS)/scan/mapper_port $(CHECKS)/mapper_port/netlist.v; \
	port=$$?; \
	$(PYTHON) tests/scan_shift/run_scan.py mapper_top 700 $(CHECKS)/scan/mapper_top \
	  $(CHECKS)/mapper_top/netlist.v $(CHECKS)/mapper_port/netlist.v; \
	top=$$?; \
	[ $$port -eq 0 ] && [ $$top -eq 0 ]

# Four-state run of the RTL top
check-four-state:
	bash tests/four_state/run.sh $(CHECKS)/four_state

# Floorplan, Vt, scan and keep-out targets of each level's database
check-targets:
	$(OPENROAD) -python -exit flow/check_floorplan.py mapper_port $(PORT_CHECK_DB) $(PORT_OUT)/floorplan.odb; \
	port=$$?; \
	$(OPENROAD) -python -exit flow/check_floorplan.py mapper_top $(TOP_CHECK_DB); \
	top=$$?; \
	[ $$port -eq 0 ] && [ $$top -eq 0 ]

# The derated timing models of flow/derated_model.tcl against a small block's
# netlist, with the plain model shown to miss
check-derated-model:
	bash tests/derated_model/run.sh $(CHECKS)/derated_model $(call kit_libs,SS)
