# MODEL CHECKING
# Run outside CI. Every model under model/murphi must finish within five
# minutes and catch each of its mutants under tests/cases/model.
model_names := $(sort $(basename $(notdir $(wildcard model/murphi/*.m))))

.PHONY: model $(model_names:%=model-%)
model: $(model_names:%=model-%)

$(model_names:%=model-%): model-%:
	bash model/check.sh $*
