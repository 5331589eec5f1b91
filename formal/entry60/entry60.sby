[tasks]
prove_entry staging
prove_entry_4 staging
prove_tracker
cover_read
bmc_no_fact_4 bad
bmc_wrong_entry_4 bad

[options]
staging: mode prove
staging: depth 6
prove_tracker: mode prove
prove_tracker: depth 4
cover_read: mode cover
cover_read: depth 140
bad: mode bmc
bad: depth 40
multiclock on

[engines]
smtbmc yices

[script]
prove_entry: read_slang --top rrb_staging cells.sv rrb_clock_gate.sv rrb_sram_128x64.sv rrb_staging.sv entry_check.sv
prove_entry_4: read_slang -D ENTRY=4 --top rrb_staging cells.sv rrb_clock_gate.sv rrb_sram_128x64.sv rrb_staging.sv entry_check.sv
cover_read: read_slang --top rrb_staging cells.sv rrb_clock_gate.sv rrb_sram_128x64.sv rrb_staging.sv entry_check.sv
bmc_no_fact_4: read_slang -D ENTRY=4 --top rrb_staging cells.sv rrb_clock_gate.sv rrb_sram_128x64.sv rrb_staging.sv entry_check.sv
bmc_wrong_entry_4: read_slang -D ENTRY=4 -D WRONG_ENTRY --top rrb_staging cells.sv rrb_clock_gate.sv rrb_sram_128x64.sv rrb_staging.sv entry_check.sv
prove_tracker: read_slang --top rrb_retry_tracker cells.sv rrb_clock_gate.sv rrb_retry_tracker.sv push_check.sv
proc
flatten
setundef -undriven -anyseq
setundef -init -zero
bmc_no_fact_4: chformal -remove -assume

[files]
cells.sv
entry_check.sv
push_check.sv
../../rtl/rrb_clock_gate.sv
../../rtl/rrb_staging.sv
../../rtl/rrb_retry_tracker.sv
../../rtl/rrb_sram_128x64.sv
