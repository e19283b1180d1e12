# Testbench targets

# tools: VERILATOR, the four-state simulator's call fourstate_run and design_list come from the tools include
# The 1,250 MHz grade (GRADE=1250) runs the benches at its own clock, in a folder of its own, with the
# defines of its design files.
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= $(if $(GRADE),0.8,0.8888)
BENCH_SEED ?= 1

BENCH_BUILD := build/tb$(GRADE_SUFFIX)
BENCH_SOURCES := $(wildcard rtl/*.v rtl/*.vh sim/macros/*.v sim/cells/*.v) tb/lpm_tb_ecc.svh
BENCH_SEARCH := -Irtl -Itb -y rtl -y sim/macros -y sim/cells +libext+.v
# $(call bench_defines,LEVEL) is a space and +define+NAME for each define of the grade's design file of LEVEL,
# and empty where there is none.
bench_defines = $(foreach name,$(call design_list,$(1),defines), +define+$(name))

# runs of each bench
PIPE_RUNS := workload basic errors ordering reset beats
TOP_RUNS := workload vectors_basic vectors_errors vectors_update tags update errors \
            commit_resets core_reset ahb_reset both_resets registers

.PHONY: bench-pipe bench-top bench-fourstate

# build one bench; warnings do not stop the build, as in sign-off
$(BENCH_BUILD)/%/bench: tb/%_tb.sv $(BENCH_SOURCES) $(if $(GRADE),designs/%_$(GRADE).json)
	@echo "bench: building $*"
	@mkdir -p $(BENCH_BUILD)/$*
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  $(BENCH_SEARCH)$(call bench_defines,$*) --top-module $*_tb --Mdir $(BENCH_BUILD)/$*/obj -o ../bench \
	  tb/$*_tb.sv > $(BENCH_BUILD)/$*/build.log 2>&1 || (tail -30 $(BENCH_BUILD)/$*/build.log; exit 1)

# the two builds never overlap, so make -j stays within the thread budget
$(BENCH_BUILD)/lpm_top/bench: | $(BENCH_BUILD)/lpm_pipe/bench

# one run: the last line must be BENCH PASS
$(BENCH_BUILD)/lpm_pipe/%.log: $(BENCH_BUILD)/lpm_pipe/bench FORCE
	@$(BENCH_BUILD)/lpm_pipe/bench +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "bench lpm_pipe $*: $$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)"

$(BENCH_BUILD)/lpm_top/%.log: $(BENCH_BUILD)/lpm_top/bench FORCE
	@$(BENCH_BUILD)/lpm_top/bench +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "bench lpm_top $*: $$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)"

FORCE:

# verdict over all runs of one bench
define bench_verdict
	@failed=0; \
	for run in $(2); do \
	  log=$(BENCH_BUILD)/$(1)/$$run.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "bench $(1) $$run: FAIL (see $$log)"; failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(foreach run,$(2),$(BENCH_BUILD)/$(1)/$(run).log) | sort | uniq -c; \
	test $$failed = 0 && echo "bench $(1): all runs pass"
endef

bench-pipe: $(foreach run,$(PIPE_RUNS),$(BENCH_BUILD)/lpm_pipe/$(run).log)
	$(call bench_verdict,lpm_pipe,$(PIPE_RUNS))

bench-top: $(foreach run,$(TOP_RUNS),$(BENCH_BUILD)/lpm_top/$(run).log)
	$(call bench_verdict,lpm_top,$(TOP_RUNS))

# four-state runs in the simulator, one compile and run per bench run

$(BENCH_BUILD)/fourstate/%.f: FORCE
	@mkdir -p $(BENCH_BUILD)/fourstate
	@printf '%s\n' -Irtl -Itb$(call bench_defines,$*) -y rtl -y sim/macros -y sim/cells +libext+.v tb/$*_tb.sv > $@

$(BENCH_BUILD)/fourstate/lpm_pipe.%.log: $(BENCH_BUILD)/fourstate/lpm_pipe.f
	@$(call fourstate_run,$<,lpm_pipe_tb,$(BENCH_SEED)) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "four-state lpm_pipe $*: $$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)"

$(BENCH_BUILD)/fourstate/lpm_top.%.log: $(BENCH_BUILD)/fourstate/lpm_top.f
	@$(call fourstate_run,$<,lpm_top_tb,$(BENCH_SEED)) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "four-state lpm_top $*: $$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)"

bench-fourstate: $(foreach run,$(PIPE_RUNS),$(BENCH_BUILD)/fourstate/lpm_pipe.$(run).log) \
             $(foreach run,$(TOP_RUNS),$(BENCH_BUILD)/fourstate/lpm_top.$(run).log)
	@failed=0; \
	for log in $^; do \
	  if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then echo "four-state: FAIL $$log"; failed=1; fi; \
	done; \
	test $$failed = 0 && echo "four-state benches: all runs pass"
