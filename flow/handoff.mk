# Hand-off views of both levels, and of the ECO revision once it is built

HANDOFF_PORT_OUT ?= $(PORT_OUT)
HANDOFF_TOP_OUT ?= $(TOP_OUT)
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The ECO revision goes to folders of its own, once its final databases exist
HANDOFF_PORT_ECO_OUT ?= $(ECO_OUT)
HANDOFF_TOP_ECO_OUT ?= build/mapper_top_eco
HANDOFF_REVISION ?=

# Each level's files are named by absolute path, so that make takes them as
# they stand and never starts a flow stage. A missing one stops the hand-off.
HANDOFF_PORT_IN := $(abspath $(HANDOFF_PORT_OUT))
HANDOFF_TOP_IN := $(abspath $(HANDOFF_TOP_OUT))
HANDOFF_PORT := $(HANDOFF_OUT)/mapper_port$(HANDOFF_REVISION)
HANDOFF_TOP := $(HANDOFF_OUT)/mapper_top$(HANDOFF_REVISION)

handoff_views = $(addprefix $(1)/$(2),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_session = HANDOFF_DIR=$(@D) HANDOFF_DATABASE=$(1) HANDOFF_LIBS="$(2)" THREADS=$(HANDOFF_THREADS) \
  /usr/bin/time -v -o $(@D)/logs/$(3).time $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) \
  -log $(@D)/logs/$(3).log flow/top_handoff.tcl > /dev/null || { tail -n 5 $(@D)/logs/$(3).log; exit 1; }

.PHONY: handoff handoff-port handoff-top handoff-eco handoff-port-eco handoff-top-eco
handoff: handoff-port handoff-top \
  $(if $(wildcard $(HANDOFF_PORT_ECO_OUT)/final.odb),handoff-port-eco) \
  $(if $(wildcard $(HANDOFF_TOP_ECO_OUT)/final.odb),handoff-top-eco)
	@$(if $(wildcard $(HANDOFF_PORT_ECO_OUT)/final.odb),,echo "handoff: no $(HANDOFF_PORT_ECO_OUT)/final.odb, so no ECO partition")
	@$(if $(wildcard $(HANDOFF_TOP_ECO_OUT)/final.odb),,echo "handoff: no $(HANDOFF_TOP_ECO_OUT)/final.odb, so no ECO top")
handoff-port: $(call handoff_views,$(HANDOFF_PORT),mapper_port)
handoff-top: $(call handoff_views,$(HANDOFF_TOP),mapper_top)

handoff-eco: handoff-port-eco handoff-top-eco
handoff-port-eco:
	$(MAKE) handoff-port HANDOFF_REVISION=-eco HANDOFF_PORT_OUT=$(HANDOFF_PORT_ECO_OUT)
handoff-top-eco:
	$(MAKE) handoff-top HANDOFF_REVISION=-eco HANDOFF_TOP_OUT=$(HANDOFF_TOP_ECO_OUT)

# mapper_port: its final GDS and the views of views-port
HANDOFF_PORT_VIEWS := mapper_port.lef mapper_port.v \
  $(foreach corner,$(HANDOFF_CORNERS),mapper_port_$(corner).lib mapper_port_$(corner).spef)
$(HANDOFF_PORT)/mapper_port.gds: $(HANDOFF_PORT_IN)/final.gds
	@mkdir -p $(@D)/logs
	cp $< $@
$(addprefix $(HANDOFF_PORT)/,$(HANDOFF_PORT_VIEWS)): $(HANDOFF_PORT)/%: $(HANDOFF_PORT_IN)/views/%
	@mkdir -p $(@D)/logs
	cp $< $@

# mapper_top: its final GDS and netlist, then the abstract, and the timing
# model and SPEF one corner a session
$(HANDOFF_TOP)/mapper_top.gds: $(HANDOFF_TOP_IN)/final.gds
	@mkdir -p $(@D)/logs
	cp $< $@
$(HANDOFF_TOP)/mapper_top.v: $(HANDOFF_TOP_IN)/final.v
	@mkdir -p $(@D)/logs
	cp $< $@
$(HANDOFF_TOP)/mapper_top.lef: $(HANDOFF_TOP_IN)/final.odb flow/top_handoff.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=abstract $(call handoff_session,$<,,abstract)
$(HANDOFF_TOP)/mapper_top_%.lib $(HANDOFF_TOP)/mapper_top_%.spef: $(HANDOFF_TOP_IN)/final.odb \
  $(HANDOFF_TOP_IN)/views/mapper_port_%.lib constraints/mapper_top.sdc flow/top_handoff.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_VIEW=model HANDOFF_CORNER=$* \
	$(call handoff_session,$<,$(call kit_libs,$*) $(TOP_MACRO_LIBS) $(word 2,$^),model_$*)

# SDC of each mode at each corner, as sign-off reads it, with the port
# budgets bound to the register nearest the mean clock arrival there
$(HANDOFF_PORT)/mapper_port_%.sdc: $(HANDOFF_PORT_IN)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/mapper_port_$(corner).spef) \
  constraints/mapper_port.sdc flow/top_handoff.tcl
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(call handoff_corner,$*) \
	$(call handoff_session,$<,$(call kit_libs,$(call handoff_corner,$*)) $(MACRO_LIBS),sdc_$*)
$(HANDOFF_TOP)/mapper_top_%.sdc: $(HANDOFF_TOP_IN)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mapper_top_$(corner).spef) \
  constraints/mapper_top.sdc flow/top_handoff.tcl
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(call handoff_corner,$*) \
	$(call handoff_session,$<,$(call kit_libs,$(call handoff_corner,$*)) $(TOP_MACRO_LIBS) \
	  $(HANDOFF_TOP_IN)/views/mapper_port_$(call handoff_corner,$*).lib,sdc_$*)
