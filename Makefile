# sentosa-map build

PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
THREADS := 4

.PHONY: all port top
all: port top

include flow/port.mk
include flow/top.mk
