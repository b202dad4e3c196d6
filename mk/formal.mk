# MUTANT PROOFS
# Each proof builds a miter of the unit that holds a top survivor and proves
# it with SymbiYosys, then runs its variants, which must find a difference.
FORMAL_DIR    ?= $(BUILD)/formal
FORMAL_PROOFS := $(sort $(basename $(notdir $(wildcard $(ROOT)/verif/formal/m*.sby))))

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(FORMAL_PROOFS))
mutant-proofs: $(addprefix mutant-proof-,$(FORMAL_PROOFS))

$(addprefix mutant-proof-,$(FORMAL_PROOFS)): mutant-proof-%:
	cd $(ROOT) && verif/formal/run.sh $* $(FORMAL_DIR)
