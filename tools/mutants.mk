# Equivalence proofs of mutants that no port or register shows

# Each name of MUTANT_PROOFS from the mutant list is proved in two jobs, the mutated netlist against its own
# RTL and the original RTL against that netlist from reset. The checker left mutant 7 undecided (Tools,
# section Mutant proofs), so the names in MUTANT_INDUCTION go through Yosys's induction on the RTL instead.
MUTANT_LIST := tests/mutants/survivors.json
MUTANT_PROOFS ?= 7 14
MUTANT_INDUCTION := 7 7-control
MUTANT_DIR = $(realpath $(BUILD))/mutant_proofs
MUTANT_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define MUTANT_EQUIV_RUN
cd $(MUTANT_DIR)/$* && $(SYNTH_TOOL) ref --top $$(cat top) --lib $(MUTANT_LIB) --ignore-assertions --threads 4 \
    --findings in/reference.found -o in/reference.v $$(cat reference.f)
cd $(MUTANT_DIR)/$* && $(SYNTH_TOOL) ref --top $$(cat top) --lib $(MUTANT_LIB) --ignore-assertions --threads 4 \
    --findings in/mutated_reference.found -o in/mutated_reference.v $$(cat mutated.f)
cd $(MUTANT_DIR)/$* && $(SYNTH_TOOL) --top $$(cat top) --lib $(MUTANT_LIB) --threads 4 --same-polarity \
    --registers keep --hints in/hints -o in/mutated.v $$(cat mutated.f) > synth.log 2>&1
cd $(MUTANT_DIR)/$* && for job in mutant_synth mutant_reset; do \
  sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e "s|@TOP@|$$(cat top)|g" -e "s|@CLOCKS@|$$(cat clock)|" \
      -e "s|@RESET@|$$(cat reset)|" $(CURDIR)/tools/eqcheck/$$job.yaml > $$job.yaml; \
  $(EQUIV_TOOL) --config $$job.yaml || exit 1; \
done
endef

define MUTANT_INDUCTION_RUN
cd $(MUTANT_DIR)/$* && sed -e "s|@TOP@|$$(cat top)|g" -e "s|@REFERENCE@|$$(tr '\n' ' ' < reference.f)|" \
    -e "s|@MUTATED@|$$(tr '\n' ' ' < mutated.f)|" $(CURDIR)/tools/yosys/mutant_equiv.ys > equiv.ys
cd $(MUTANT_DIR)/$* && yosys -q -l equiv.log equiv.ys && grep "Equivalence successfully proven" equiv.log
endef

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The folder is taken through realpath for the checker, so a missing build folder must stop the rule first.
mutant-proof-%:
	test -d "$(realpath $(BUILD))"
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in
	$(PYTHON) tests/mutants/mutate.py $(MUTANT_LIST) $* $(MUTANT_DIR)/$*
	$(if $(filter $*,$(MUTANT_INDUCTION)),$(MUTANT_INDUCTION_RUN),$(MUTANT_EQUIV_RUN))

.PHONY: mutant-proofs
