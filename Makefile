# sentosa-map build

PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
THREADS := 4

.DELETE_ON_ERROR:
.PHONY: all port top
all: port top

include flow/port.mk
include flow/eco.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk

# Pictures of the placed levels
IMAGE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
image = echo "read_db $(1); write_def $(2:.png=.def)" | $(OPENROAD) -no_init -exit && \
  IMAGE_DEF=$(2:.png=.def) IMAGE_LEFS="$(IMAGE_LEFS) $(3)" IMAGE_PNG=$(2) IMAGE_WIDTH=$(4) \
  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py

.PHONY: images
images: build/mapper_port/layout.png build/mapper_top/layout.png
build/mapper_port/layout.png: build/mapper_port/placed.odb flow/layout_image.py
	$(call image,$<,$@,$(MACRO_LEFS),500)
build/mapper_top/layout.png: build/mapper_top/placed.odb flow/layout_image.py
	$(call image,$<,$@,$(PLATFORM)/lef/fakeram_256x64.lef build/mapper_top/views/mapper_port.lef,900)

# Sign-off of both levels and of the ECO revision from a clean checkout: each level to GDS, sign-off's
# every check, then the project's own checks and the hand-off views. The partition's sign-off runs beside
# the top's build. The ECO's detailed route and the sign-off runs each need most of the machine's memory,
# so they follow one another. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	@mkdir -p build/logs; status=0; \
	$(MAKE) final-port views-port || status=1; \
	signoff run signoff/mapper_port.toml > build/logs/signoff_mapper_port.log 2>&1 & port=$$!; \
	$(MAKE) views-top final-top gds-top || status=1; \
	wait $$port || status=1; \
	cat build/logs/signoff_mapper_port.log; \
	$(MAKE) eco-count eco-bench eco-final eco-figures || status=1; \
	signoff run signoff/mapper_top.toml || status=1; \
	signoff run signoff/mapper_port_eco.toml || status=1; \
	signoff run signoff/mapper_top_eco.toml || status=1; \
	$(MAKE) -k check-own handoff || status=1; \
	exit $$status
