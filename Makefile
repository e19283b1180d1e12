# Panpipe-LPM build

SHELL := /bin/bash
export TMPDIR := /tmp

# speed grade
# GRADE is empty for the base grade (clk 888.8 ps) or 1250 for the 1,250 MHz
# grade (clk 800 ps). The grade's design files, sign-off configurations and
# build folders carry the suffix _1250. Tool sessions that read constraints
# get LPM_GRADE from GRADE_ENV; a stray LPM_GRADE in the environment is
# refused, so that the base grade never runs with it.
GRADE ?=
ifneq ($(filter-out 1250,$(GRADE)),)
$(error GRADE is '$(GRADE)': leave it empty or use 1250)
endif
ifneq ($(origin LPM_GRADE),undefined)
ifneq ($(LPM_GRADE),$(GRADE))
$(error LPM_GRADE is '$(LPM_GRADE)' in the environment: choose the grade with GRADE)
endif
endif
unexport LPM_GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_ENV := $(if $(GRADE),LPM_GRADE=$(GRADE))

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
# sign-off configurations of the grade: signoff/LEVEL.toml or signoff/LEVEL_1250.toml
SIGNOFF_LEVELS := $(addsuffix $(GRADE_SUFFIX),$(LEVELS))

.PHONY: all test lock bench signoff-ci signoff-ci-1250 signoff-early flow-ci signoff signoff-pipe signoff-top clean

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
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level lock,design,bench,coverage,mutants"; \
	  $(GRADE_ENV) $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_BUILD)/ci_$$level || exit 1; \
	done

# the same source checks for the 1,250 MHz grade, outside CI
signoff-ci-1250:
	@$(MAKE) --no-print-directory signoff-ci GRADE=1250

# constraints on the placed partition and on the top's synthesised netlist
signoff-early: $(FLOW_BUILD)/lpm_pipe/3_place.odb synth-top
	$(GRADE_ENV) $(SIGNOFF) run signoff/lpm_pipe$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/lpm_pipe/3_place.def \
	  --out $(SIGNOFF_BUILD)/early_lpm_pipe$(GRADE_SUFFIX)
	$(GRADE_ENV) $(SIGNOFF) run signoff/lpm_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) --early $(SYN_DIR)/lpm_top/synth.v \
	  --out $(SIGNOFF_BUILD)/early_lpm_top$(GRADE_SUFFIX)

# the partition through global placement
flow-ci: place-pipe

# full sign-off of every level, partition first, then the own checks
# Both levels are rebuilt to GDS, then signoff runs in full on the partition
# and then on the top, each with --record so that runs/signoff.csv holds
# both records of this run. The own checks that read only the layouts run
# beside the top's sign-off, each with its log in build/signoff_checks; the
# measures, which read both sign-off reports, run last. Every step runs even
# when an earlier one fails, and the target fails at the end if any did, so
# one run lists all that is open. The wall time of each part is printed.
# SIGNOFF_RUN_FLAGS is --record for a closure run, which writes both levels'
# figures to runs/signoff.csv. A release run (SIGNOFF_RUN_FLAGS=--release)
# applies the release bars, under which any open item fails, and compares
# its figures with that committed record, which it cannot write itself.
SIGNOFF_RUN_FLAGS ?= --record
OWN_CHECKS := check-flow check-routed check-scan check-reset equiv-final flat-timing
SIGNOFF_LOGS := build/signoff_checks$(GRADE_SUFFIX)

signoff: flow-pipe flow-top
	@mkdir -p $(SIGNOFF_LOGS); failed=""; start=$$(date +%s); \
	echo "signoff: lpm_pipe$(GRADE_SUFFIX)"; \
	$(GRADE_ENV) $(SIGNOFF) run signoff/lpm_pipe$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) || failed="$$failed lpm_pipe$(GRADE_SUFFIX)"; \
	echo "signoff: lpm_pipe$(GRADE_SUFFIX) done after $$(( $$(date +%s) - start )) s"; \
	echo "signoff: lpm_top$(GRADE_SUFFIX), with the own checks beside it"; \
	( $(GRADE_ENV) $(SIGNOFF) run signoff/lpm_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) > $(SIGNOFF_LOGS)/lpm_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/lpm_top.status ) & top=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1 && echo "signoff: $$check passed" \
	    || { echo "signoff: $$check FAILED (log $(SIGNOFF_LOGS)/$$check.log)"; failed="$$failed $$check"; }; \
	done; \
	wait $$top; cat $(SIGNOFF_LOGS)/lpm_top.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/lpm_top.status 2>/dev/null)" = 0 ] || failed="$$failed lpm_top$(GRADE_SUFFIX)"; \
	echo "signoff: lpm_top$(GRADE_SUFFIX) done after $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory measure || failed="$$failed measure"; \
	echo "signoff: all parts done after $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-pipe: flow-pipe
	$(GRADE_ENV) $(SIGNOFF) run signoff/lpm_pipe$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES)

signoff-top: flow-top
	$(GRADE_ENV) $(SIGNOFF) run signoff/lpm_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
