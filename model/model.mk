# Reference model and vectors

PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model-test vectors vectors-check

# run the model tests
model-test:
	$(PYTHON) model/test_lpm_model.py

# regenerate the committed vector files for the NB in rtl/lpm_params.vh
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# regenerate into the build folder and compare with the committed files
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_vectors.py --out $(MODEL_BUILD)/cases
	@for file in $(MODEL_BUILD)/cases/*.hex; do \
	  if diff -q $$file tests/cases/$$(basename $$file) >/dev/null; then \
	    echo "same: tests/cases/$$(basename $$file)"; \
	  else \
	    echo "differs or missing: tests/cases/$$(basename $$file)"; exit 1; \
	  fi; \
	done
