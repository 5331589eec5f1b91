# Scan flops ignore D while SE is high, the ground of the shift-mode hold exception
.PHONY: shift_d_proof shift_d_proof_bad
shift_d_proof:
	bash formal/shift_d/run.sh $(BUILD)/formal/shift_d

# A copy of SDFHx1 that lets D through in shift must be rejected
shift_d_proof_bad:
	bash formal/shift_d/run.sh --bad $(BUILD)/formal/shift_d_bad
