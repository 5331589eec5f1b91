# Cells of the routed block by kind and unit, with sign-off's power by kind when sign-off has run
# It reads $(RRB) and the sign-off results as they stand, so it never starts the flow.

SIGNOFF_RESULTS := $(BUILD)/signoff/rrb
CELL_REPORT := $(RRB)/reports/cell_report.txt
CELL_REPORT_BAD := $(BUILD)/bad_cell_report
CELL_REPORT_NETLISTS := --def $(RRB)/final.def --synth $(RRB)/synth/rrb.v
CELL_REPORT_SIGNOFF = $(if $(wildcard $(SIGNOFF_RESULTS)/power/instances.tsv),--power $(SIGNOFF_RESULTS)/power/instances.tsv) \
    $(if $(wildcard $(SIGNOFF_RESULTS)/power/power.log),--power-log $(SIGNOFF_RESULTS)/power/power.log) \
    $(if $(wildcard $(SIGNOFF_RESULTS)/report.json),--signoff-report $(SIGNOFF_RESULTS)/report.json)

.PHONY: cell_report cell_report_bad

# An earlier report can be given as CELL_REPORT_BASELINE=file, to print each row beside it
cell_report:
	@mkdir -p $(dir $(CELL_REPORT))
	$(PYTHON) scripts/cell_report.py $(CELL_REPORT_NETLISTS) $(CELL_REPORT_SIGNOFF) \
	    $(if $(CELL_REPORT_BASELINE),--baseline $(CELL_REPORT_BASELINE)) --out $(CELL_REPORT)

# The report must stop on a copy of the power table with one instance that the DEF does not hold
cell_report_bad:
	@test -f $(SIGNOFF_RESULTS)/power/instances.tsv || \
	    { echo "no $(SIGNOFF_RESULTS)/power/instances.tsv to plant an instance in"; exit 1; }
	@mkdir -p $(CELL_REPORT_BAD)
	@{ cat $(SIGNOFF_RESULTS)/power/instances.tsv; \
	   printf 'planted_buffer\tBUFx2_ASAP7_75t_R\t1e-07\t1e-07\t1e-10\t2.001e-07\n'; } > $(CELL_REPORT_BAD)/instances.tsv
	@if $(PYTHON) scripts/cell_report.py $(CELL_REPORT_NETLISTS) --power $(CELL_REPORT_BAD)/instances.tsv \
	    --out $(CELL_REPORT_BAD)/cell_report.txt > $(CELL_REPORT_BAD)/report.log 2>&1; then \
	    echo "cell report passed a power table with a planted instance"; exit 1; \
	elif grep -q '^Traceback' $(CELL_REPORT_BAD)/report.log; then \
	    cat $(CELL_REPORT_BAD)/report.log; echo "cell report crashed instead of naming the planted instance"; exit 1; \
	else \
	    grep -A1 '^cell report: 1 instance of the power table not in the DEF' $(CELL_REPORT_BAD)/report.log \
	        | grep -B1 '^  planted_buffer ' || { cat $(CELL_REPORT_BAD)/report.log; exit 1; }; \
	fi
