# Layout flow of rrb through detailed placement, one target per stage
# Every result goes to $(RRB); the stage scripts run from the top of the checkout.

SYNTH_RTL := $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
LAYOUT_SETTINGS := flow/settings.tcl
PICTURE = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RRB_BUILD=$(RRB) openroad -exit -no_splash -threads 4

# One stage: its log in $(RRB)/logs, its wall time appended to $(RRB)/logs/times.txt
define run_stage
	@mkdir -p $(RRB)/logs
	@echo "$(1)"
	@/usr/bin/time -f "$(1) %e s" -a -o $(RRB)/logs/times.txt $(2) > $(RRB)/logs/$(1).log 2>&1 \
	    || { tail -30 $(RRB)/logs/$(1).log; exit 1; }
endef

.PHONY: synth floorplan scan_swap pins macros taps pdn spares spare_plan global_place scan_stitch detail_place place picture check_floorplan
.PHONY: cts global_route detail_route route eco final gds

synth: $(RRB)/synth/rrb.v
floorplan: $(RRB)/1_floorplan.odb
scan_swap: $(RRB)/2_scan_swap.odb
pins: $(RRB)/3_pins.odb
macros: $(RRB)/4_macros.odb
taps: $(RRB)/5_taps.odb
pdn: $(RRB)/6_pdn.odb
spares: $(RRB)/6_spares.odb
global_place: $(RRB)/7_global_place.odb
scan_stitch: $(RRB)/8_scan_stitch.odb
detail_place: $(RRB)/9_detail_place.odb
place: detail_place picture check_floorplan
picture: $(RRB)/rrb_placed.png
cts: $(RRB)/10_cts.odb
global_route: $(RRB)/11_global_route.odb
detail_route: $(RRB)/12_detail_route.odb
route: detail_route
eco: $(RRB)/12_eco_drc.odb
final: $(RRB)/13_final.odb
gds: $(RRB)/final.gds

$(RRB)/synth/rrb.v: $(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl
	$(call run_stage,0_synth,$(SYNTHESIS))

$(RRB)/1_floorplan.odb: $(RRB)/synth/rrb.v flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,1_floorplan,$(LAYOUT) flow/floorplan.tcl)

$(RRB)/2_scan_swap.odb: $(RRB)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,2_scan_swap,$(LAYOUT) flow/scan_swap.tcl)

$(RRB)/3_pins.odb: $(RRB)/2_scan_swap.odb flow/pins.tcl $(LAYOUT_SETTINGS) flow/pin_order.txt
	$(call run_stage,3_pins,$(LAYOUT) flow/pins.tcl)

$(RRB)/4_macros.odb: $(RRB)/3_pins.odb flow/macros.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,4_macros,$(LAYOUT) flow/macros.tcl)

$(RRB)/5_taps.odb: $(RRB)/4_macros.odb flow/taps.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,5_taps,$(LAYOUT) flow/taps.tcl)

$(RRB)/6_pdn.odb: $(RRB)/5_taps.odb flow/pdn.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,6_pdn,$(LAYOUT) flow/pdn.tcl)

# Spare-cell groups, fixed before placement so that placement, the clock tree and repair see them
$(RRB)/6_spares.odb: $(RRB)/6_pdn.odb flow/spares.tcl flow/spare_cells.txt $(LAYOUT_SETTINGS)
	$(call run_stage,6_spares,$(LAYOUT) flow/spares.tcl)

# The spare plan is committed; it is made again only by hand, from release 1.1's placed layout
SPARE_SOURCE ?= $(RRB)/9_detail_place.odb
spare_plan:
	env SPARE_SOURCE=$(SPARE_SOURCE) $(LAYOUT) scripts/spare_plan.tcl

$(RRB)/7_global_place.odb: $(RRB)/6_spares.odb flow/place.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,7_global_place,$(LAYOUT) flow/place.tcl)

$(RRB)/8_scan_stitch.odb: $(RRB)/7_global_place.odb flow/scan_stitch.tcl flow/clock_domains.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,8_scan_stitch,$(LAYOUT) flow/scan_stitch.tcl)

$(RRB)/9_detail_place.odb: $(RRB)/8_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,9_detail_place,$(LAYOUT) flow/detail_place.tcl)

$(RRB)/rrb_placed.png: $(RRB)/9_detail_place.odb flow/picture.tcl
	$(call run_stage,10_picture,$(PICTURE) flow/picture.tcl)

check_floorplan: $(RRB)/9_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(RRB) --settings $(LAYOUT_SETTINGS) --pin-order flow/pin_order.txt --pending signoff/pending

$(RRB)/10_tree.odb: $(RRB)/9_detail_place.odb flow/cts.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,10_cts,$(LAYOUT) flow/cts.tcl)

$(RRB)/10_cts.odb: $(RRB)/10_tree.odb flow/scan_clock.tcl $(LAYOUT_SETTINGS) $(SHIFT_SDC)
	$(call run_stage,10_scan_clock,$(LAYOUT) flow/scan_clock.tcl)

# Scan order by clock arrival inside each chain, once the trees are built
$(RRB)/10_scan_order.odb: $(RRB)/10_cts.odb flow/scan_order.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,10_scan_order,$(LAYOUT) flow/scan_order.tcl)

$(RRB)/11_global_route.odb: $(RRB)/10_scan_order.odb flow/route.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,11_global_route,$(LAYOUT) flow/route.tcl)

$(RRB)/11_shift_hold.odb: $(RRB)/11_global_route.odb flow/shift_hold.tcl $(LAYOUT_SETTINGS) $(SHIFT_SDC)
	$(call run_stage,11_shift_hold,$(LAYOUT) flow/shift_hold.tcl)

$(RRB)/12_detail_route.odb: $(RRB)/11_shift_hold.odb flow/detail_route.tcl $(LAYOUT_SETTINGS)
	$(call run_stage,12_detail_route,$(LAYOUT) flow/detail_route.tcl)

# The functional ECO first, then shift-mode hold, which setup repair in the functional ECO had undone on
# one scheduler input (runs/routed-sixth.rst)
$(RRB)/12_eco.odb: $(RRB)/12_detail_route.odb flow/eco.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,12_eco,$(LAYOUT) flow/eco.tcl)

$(RRB)/12_eco_shift.odb: $(RRB)/12_eco.odb flow/eco_shift.tcl $(LAYOUT_SETTINGS) $(SHIFT_SDC) $(FUNC_SDC)
	$(call run_stage,12_eco_shift,$(LAYOUT) flow/eco_shift.tcl)

# Cell V0s on horizontal M1 stubs of their pins, from the kit's cell views
$(RRB)/v0_stubs.txt: scripts/v0_pins.py
	$(call run_stage,12_v0_stubs,$(PYTHON) scripts/v0_pins.py --out $@)

# V0.M1.AUX.3 on those stubs, which the router cannot see (flow/drc_rule.tcl)
$(RRB)/12_eco_drc.odb: $(RRB)/12_eco_shift.odb $(RRB)/v0_stubs.txt flow/eco_drc.tcl flow/drc_rule.tcl \
                       $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,12_eco_drc,$(LAYOUT) flow/eco_drc.tcl)

$(RRB)/13_final.odb: $(RRB)/12_eco_drc.odb flow/final.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_stage,13_final,$(LAYOUT) flow/final.tcl)

# GDS: the routed DEF with the cells' own layouts, streamed by KLayout with the platform's layer map
$(RRB)/final.gds: $(RRB)/13_final.odb scripts/def_to_gds.py
	$(call run_stage,14_gds,klayout -zz -r scripts/def_to_gds.py -rd platform=$(PLATFORM_DIR) -rd routed=$(RRB)/final.def -rd stream=$@)

# Clock, lane and SLVT checks on the routed design; each fails on a miss
CHECK_SESSION = env PLATFORM_DIR=$(PLATFORM_DIR) RRB_BUILD=$(RRB) openroad -exit -no_splash -threads 4

.PHONY: clock_report lane_report slvt_share clock_paths
clock_report: $(RRB)/13_final.odb
	REPORT=clocks PENDING=signoff/pending $(CHECK_SESSION) scripts/clock_report.tcl
# CK_CORE clock path to the latest and the earliest register, stage by stage (a report, not a check)
clock_paths: $(RRB)/13_final.odb
	$(CHECK_SESSION) scripts/clock_paths.tcl
lane_report: $(RRB)/13_final.odb
	REPORT=lanes $(CHECK_SESSION) scripts/clock_report.tcl
# Flow against sign-off slack on the worst endpoints of a sign-off run with slack (a report, not a check):
# make correlation SIGNOFF_OUT=FOLDER, FOLDER being that run's --out
CORRELATION = $(RRB)/correlation
.PHONY: correlation
correlation: $(RRB)/13_final.odb
	@test -n "$(SIGNOFF_OUT)" || { echo "correlation: name the sign-off run's folder as SIGNOFF_OUT"; exit 1; }
	@mkdir -p $(CORRELATION) && rm -f $(CORRELATION)/flow.tsv
	$(PYTHON) scripts/correlation.py pick --signoff $(SIGNOFF_OUT) --list $(CORRELATION)/list.tsv
	for mode in func shift; do \
	    MODE=$$mode LIST=$(CORRELATION)/list.tsv RESULT=$(CORRELATION)/flow.tsv \
	        $(LAYOUT) scripts/correlation.tcl > $(CORRELATION)/$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/correlation.py table --list $(CORRELATION)/list.tsv --flow $(CORRELATION)/flow.tsv \
	    --out $(CORRELATION)/table.txt
slvt_share: $(RRB)/13_final.odb
	$(PYTHON) scripts/slvt_share.py $(RRB)/final.def
