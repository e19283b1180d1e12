# Panpipe-LPM build

SHELL := /bin/bash
export TMPDIR := /tmp

# tool commands
include tools/tools.mk

# reference model and vectors
include model/model.mk

# benches
include tb/bench.mk

# layout
include flow/flow.mk

# own scan and four-state checks
include tests/tests.mk

# own flat timing and measures
include scripts/flat.mk
include scripts/measure.mk

# hand-off views of both levels
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_BUILD := build/signoff
SIGNOFF_CORES ?= 8
LEVELS := lpm_pipe lpm_top

.PHONY: all test lock bench signoff-ci signoff-early flow-ci signoff signoff-pipe signoff-top clean

all: flow-place

# the test that CI runs
# Model, vectors, sign-off's source checks with both benches, coverage and mutants, the
# partition placed, equivalence of its placed netlist, the early constraint checks of both
# levels and the own layout checks. Sign-off's bench check builds and runs every run of
# both benches, so CI leaves out make bench, which built the top's bench a second time
# (17 of CI's 31.5 minutes).
test: lock model-test vectors-check signoff-ci flow-ci equiv-place-pipe signoff-early check-flow-pipe
	@echo "test: every step passed"

lock:
	$(SIGNOFF) lock

bench: bench-pipe bench-top

# source checks, coverage and mutants of both levels
# Coverage joined at the RTL freeze.
signoff-ci:
	@for level in $(LEVELS); do \
	  echo "signoff: $$level lock,design,bench,coverage,mutants"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_BUILD)/ci_$$level || exit 1; \
	done

# constraints on the placed partition and on the top's synthesised netlist
signoff-early: $(FLOW_BUILD)/lpm_pipe/3_place.odb synth-top
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/lpm_pipe/3_place.def \
	  --out $(SIGNOFF_BUILD)/early_lpm_pipe
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_CORES) --early $(SYN_DIR)/lpm_top/synth.v \
	  --out $(SIGNOFF_BUILD)/early_lpm_top

# the partition through global placement
flow-ci: place-pipe

# full sign-off of every level, partition first, then the own checks
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did, so one run lists all that is open.
OWN_CHECKS := check-flow check-routed check-scan check-reset equiv-final flat-timing measure

signoff: flow-pipe flow-top
	@failed=""; \
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_CORES) || failed="$$failed lpm_pipe"; \
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_CORES) || failed="$$failed lpm_top"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-pipe: flow-pipe
	$(SIGNOFF) run signoff/lpm_pipe.toml -j $(SIGNOFF_CORES)

signoff-top: flow-top
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
