# Scan flush of the final netlist and four-state reset check of the RTL, included by the top Makefile

SCAN_NETLIST ?= $(RRB)/final.v
SCAN_CHAINS ?= $(RRB)/scan_chains.txt
SCAN_CUT_CHAIN ?= 7

.PHONY: scan_flush scan_flush_bad xcheck xcheck_bad

scan_flush:
	bash tools/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan/flush

# The flush must fail on the chain that a copy of the netlist has cut.
scan_flush_bad:
	bash tools/scan_flush.sh --expect-cut $(SCAN_CUT_CHAIN) $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan/cut

xcheck:
	bash tools/xcheck.sh $(BUILD)/xcheck/resets

# The check must fail when core_rst_n is never asserted.
xcheck_bad:
	bash tools/xcheck.sh --expect-fail $(BUILD)/xcheck/no_core_reset +no_reset=core
