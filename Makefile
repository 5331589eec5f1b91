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
	@echo "make shift_d_proof   proof that no scan flop samples D in shift (shift_d_proof_bad must fail)"
	@echo "make mutant_proof    equivalence proof of the surviving mutant on ready-queue entry 60"
	@echo "make push_room_proof no push accepted without room in queue, slots and tracker budget; planted faults fail"
	@echo "make check_drc_rule  the DRC ECO's rule selects every marked pin (check_drc_rule_bad must fail)"
	@echo "make correlation     flow against sign-off slack on the worst endpoints (SIGNOFF_OUT=run folder)"
	@echo "make synth | floorplan | place"
	@echo "make signoff         full sign-off from a clean checkout"
	@echo "make check_outline   die and pins against release 1.1 (check_outline_bad must fail)"
	@echo "make check_cell_arcs no cell with an output-to-output arc (check_cell_arcs_bad must fail)"
	@echo "make cell_report     cells by kind and unit, with sign-off's power by kind (cell_report_bad must fail)"
	@echo "make views           views of the routed block for chip integration (views_check_timing, views_check_lef)"

include tools/tools.mk
include tools/checks.mk
include tools/eq.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/own_checks.mk
-include flow/cell_report.mk
-include formal/shift_d/shift_d.mk

check-tools:
	@for tool in signoff verilator yosys openroad klayout $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	bash formal/run_models.sh $(BUILD)/formal

# The surviving mutant on ready-queue entry 60 is equivalent: proofs, a cover, and two planted faults that must fail
.PHONY: mutant_proof
mutant_proof:
	bash formal/entry60/run.sh $(BUILD)/formal/entry60

# No scheduler push is accepted without room: a proof, a cover, and two planted faults that must fail
.PHONY: push_room_proof
push_room_proof:
	bash formal/push_room/run.sh $(BUILD)/formal/push_room

test:
	bash .ci/run

# The floorplan check must reject a macro turned by 90 degrees
check_floorplan_bad: $(RRB)/9_detail_place.def
	@mkdir -p $(BUILD)/bad_floorplan
	@sed -E '0,/u_staging_a\.u_bank0_data0\.u_macro fakeram7_128x64 \+ (PLACED|FIXED) \( ([0-9-]+) ([0-9-]+) \) (N|FN)/s//u_staging_a.u_bank0_data0.u_macro fakeram7_128x64 + \1 ( \2 \3 ) W/' \
	    $(RRB)/9_detail_place.def > $(BUILD)/bad_floorplan/turned.def
	@! cmp -s $(RRB)/9_detail_place.def $(BUILD)/bad_floorplan/turned.def || { echo "no macro was turned"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --build $(RRB) --def $(BUILD)/bad_floorplan/turned.def \
	    --settings $(LAYOUT_SETTINGS) --pin-order flow/pin_order.txt --pending signoff/pending > $(BUILD)/bad_floorplan/check.log 2>&1; then \
	    echo "floorplan check passed a turned macro"; exit 1; \
	else \
	    grep "macro orientation" $(BUILD)/bad_floorplan/check.log; \
	fi

# The README's picture, made from the routed GDS of $(RRB) with the kit's layer colours
doc/rrb_layout.png: $(RRB)/final.gds scripts/gds_picture.py
	klayout -zz -r scripts/gds_picture.py -rd gds=$(RRB)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd png=$@ -rd width=800 > $(RRB)/logs/readme_picture.log 2>&1

# Floorplan picture from the routed DEF of $(RRB): cells coloured by unit, the macros and the CK_CORE trunk
doc/rrb_floorplan.png: $(RRB)/final.def scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(RRB)/final.def --platform $(PLATFORM_DIR) --png $@ \
	    --caption "Routed layout $(RRB)/final.def, made by make $@"

# Full sign-off: the layout from a clean checkout to GDS, the sign-off command, then the project's own checks
# The run records its figures in runs/signoff.csv, which is committed from the run that the README quotes.
SIGNOFF_OUT ?= $(BUILD)/signoff/rrb
signoff: gds
	signoff run signoff/rrb.toml --record -j 4 --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k check_floorplan check_outline check_cell_arcs clock_report lane_report slvt_share scan_flush xcheck \
	    equivalence cell_report cell_report_bad || status=1; \
	exit $$status
