# Maoming-RRB: RTL to GDS of the read retry buffer

.DELETE_ON_ERROR:
SHELL := /bin/bash

ROOT := $(CURDIR)
BUILD := build
RRB := $(BUILD)/rrb
THREADS ?= 4
DECODER_SLICES ?= 8
PYTHON ?= python3
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SIM_MODELS := sim/fakeram7_128x64.sv
FUNC_SDC := constraints/rrb_func.sdc
SHIFT_SDC := constraints/rrb_shift.sdc

.PHONY: all help check-tools vectors model test signoff clean-rrb

all: place

help:
	@echo "make test            the CI run (.ci/run)"
	@echo "make vectors         regenerate tests/cases from the reference model"
	@echo "make model           protocol models (outside CI; needs rumur)"
	@echo "make synth | floorplan | place"
	@echo "make signoff         full sign-off from a clean checkout"

include tools/tools.mk
-include flow/flow.mk

check-tools:
	@for tool in signoff verilator yosys openroad klayout $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	bash formal/run_models.sh $(BUILD)/formal

test:
	bash .ci/run
