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

# Sign-off of both levels from a clean checkout: each level to GDS, sign-off's every check, then the
# project's own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) final-port views-port || status=1; \
	signoff run signoff/mapper_port.toml || status=1; \
	$(MAKE) views-top final-top gds-top || status=1; \
	signoff run signoff/mapper_top.toml || status=1; \
	$(MAKE) -k check-own || status=1; \
	$(MAKE) eco-count eco-bench || status=1; \
	exit $$status
