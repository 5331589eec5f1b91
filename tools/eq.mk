# Equivalence of the synthesized and final netlists against the RTL

EQ_BUILD := $(RRB)/eq
EQ_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DECODER_SLICES=$(DECODER_SLICES) PYTHON=$(PYTHON) \
           bash tools/eqcheck.sh

.PHONY: equivalence equivalence_synth equivalence_bad

equivalence: $(RRB)/13_final.odb
	$(EQ_CHECK) --stages $(RRB)/synth/stages $(RRB)/final.v $(EQ_BUILD)/final

equivalence_synth: $(RRB)/synth/rrb.v
	$(EQ_CHECK) --stages $(RRB)/synth/stages $< $(EQ_BUILD)/synth

# The check must fail on a copy of the synthesized netlist with two inputs of one gate swapped
equivalence_bad: $(RRB)/synth/rrb.v
	@mkdir -p $(EQ_BUILD)/bad
	$(PYTHON) tools/eq/mutate.py $< $(EQ_BUILD)/bad/rrb_mutant.v --names $(EQ_BUILD)/bad/names.txt
	$(EQ_CHECK) --stages $(RRB)/synth/stages --expect-difference $(EQ_BUILD)/bad/names.txt $(EQ_BUILD)/bad/rrb_mutant.v $(EQ_BUILD)/bad/check
