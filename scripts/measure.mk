# Own measures of the routed layouts

# Each measure reads a level's final layout as the flow left it, prints its
# figures and PASS or FAIL, and exits 1 on a failure or a missing input. The
# measures never start the flow. The open timer and layout reader run them,
# pinned to MEASURE_THREADS threads. With GRADE=1250 they read the grade's
# layouts and sign-off reports, with the grade's constraints (GRADE_ENV) and
# bars.
MEASURE_BUILD := build/measure$(GRADE_SUFFIX)
MEASURE_FLOW ?= build/flow$(GRADE_SUFFIX)
MEASURE_THREADS ?= 2
MEASURE_RUN ?= openroad -no_splash -exit -threads $(MEASURE_THREADS)
PYTHON ?= python3
MEASURE_KIT := $(FLOW_HOME)/platforms/asap7

# level views
# The top reads the partition's final abstract and its timing view of the
# same corner.
MEASURE_LEFS_lpm_pipe := $(MEASURE_KIT)/lef/fakeram7_64x256.lef $(MEASURE_KIT)/lef/fakeram_256x128.lef
MEASURE_LEFS_lpm_top := $(MEASURE_KIT)/lef/fakeram7_2048x39.lef $(MEASURE_FLOW)/lpm_pipe/views/lpm_pipe.lef
MEASURE_LIBS_lpm_pipe = $(MEASURE_KIT)/lib/NLDM/fakeram7_64x256.lib $(MEASURE_KIT)/lib/NLDM/fakeram_256x128.lib
MEASURE_LIBS_lpm_top = $(MEASURE_KIT)/lib/NLDM/fakeram7_2048x39.lib $(MEASURE_FLOW)/lpm_pipe/views/lpm_pipe_$(1).lib

# Ports left out of the port-register skew: scan runs at 100 MHz, and the
# top's resets enter their synchronisers with no budget.
MEASURE_FREE_PORTS_lpm_pipe := scan_*
MEASURE_FREE_PORTS_lpm_top := scan_* rst_n hresetn

# utilisation at the start, held as the flow's check holds it
MEASURE_START_lpm_pipe := CHECK_TARGET=56 CHECK_TOLERANCE=0.5
MEASURE_START_lpm_top := CHECK_MAX=70

# Sign-off reports of the routed levels, read for the static IR drop: by
# default those that make signoff writes. A report of an older layout fails.
MEASURE_SIGNOFF_lpm_pipe ?= build/signoff/lpm_pipe$(GRADE_SUFFIX)/report.json
MEASURE_SIGNOFF_lpm_top ?= build/signoff/lpm_top$(GRADE_SUFFIX)/report.json

.PHONY: measure measure-pipe measure-top measure-demos

measure: measure-pipe measure-top
	@echo "measure: PASS every measure of both levels"
measure-pipe: measure-utilisation-lpm_pipe measure-clock-lpm_pipe measure-vt-lpm_pipe measure-cells-lpm_pipe measure-ir-lpm_pipe measure-agreement-lpm_pipe
measure-top: measure-utilisation-lpm_top measure-clock-lpm_top measure-vt-lpm_top measure-cells-lpm_top measure-ir-lpm_top measure-agreement-lpm_top

# run a measure and keep its log
# $(call measure_run,LEVEL,NAME,ENVIRONMENT,COMMAND) shows the measure's own lines and exits with its status.
# The grade's sessions get LPM_GRADE (GRADE_ENV).
measure_run = @mkdir -p $(MEASURE_BUILD)/$(1); echo "measure: $(1) $(2)"; \
	$(GRADE_ENV) $(3) $(4) > $(MEASURE_BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	grep -E '^[a-z_]+: ' $(MEASURE_BUILD)/$(1)/$(2).log; \
	if [ $$status -ne 0 ] && ! grep -q ': FAIL' $(MEASURE_BUILD)/$(1)/$(2).log; then tail -5 $(MEASURE_BUILD)/$(1)/$(2).log; fi; exit $$status

# utilisation at the start and on the final layout
measure-utilisation-%:
	$(call measure_run,$*,utilisation_start,CHECK_DEF=$(MEASURE_FLOW)/$*/2_scan.def CHECK_LEFS="$(MEASURE_LEFS_$*)" $(MEASURE_START_$*),$(MEASURE_RUN) scripts/check_utilisation.tcl)
	$(call measure_run,$*,utilisation_final,CHECK_DEF=$(MEASURE_FLOW)/$*/6_final.def CHECK_LEFS="$(MEASURE_LEFS_$*)" MEASURE_OUT=$(MEASURE_BUILD)/$*/utilisation_final.tsv,$(MEASURE_RUN) scripts/measure_utilisation.tcl)

# clock latency and skew at SS and FF in func, each corner in its own session
# $(call measure_clock,LEVEL,CORNER)
measure_clock = $(call measure_run,$(1),clock_$(2),MEASURE_LEVEL=$(1) MEASURE_CORNER=$(2) MEASURE_MODE=func \
	MEASURE_DEF=$(MEASURE_FLOW)/$(1)/6_final.def MEASURE_SPEF=$(MEASURE_FLOW)/$(1)/6_final.spef MEASURE_SDC=constraints/$(1).sdc \
	MEASURE_LEFS="$(MEASURE_LEFS_$(1))" MEASURE_LIBS="$(call MEASURE_LIBS_$(1),$(2))" MEASURE_FREE_PORTS="$(MEASURE_FREE_PORTS_$(1))" \
	MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_SLEW_AIM=$(MEASURE_SLEW_AIM) MEASURE_OUT=$(MEASURE_BUILD)/$(1)/clock_$(2).tsv,$(MEASURE_RUN) scripts/measure_clock.tcl)
# the flow's clock slew aim at SS, cts_max_slew in both levels' settings
MEASURE_SLEW_AIM := 45

measure-clock-%:
	$(call measure_clock,$*,ss)
	$(call measure_clock,$*,ff)

# SLVT share of the final cells, by the flow's own check
measure-vt-%:
	$(call measure_run,$*,vt_final,CHECK_DEF=$(MEASURE_FLOW)/$*/6_final.def CHECK_LEFS="$(MEASURE_LEFS_$*)",$(MEASURE_RUN) scripts/check_vt.tcl)

# Cells by class; the top's count adds the partition's once per placement.
measure-cells-lpm_pipe:
	$(call measure_run,lpm_pipe,cells,CHECK_DEF=$(MEASURE_FLOW)/lpm_pipe/6_final.def CHECK_LEFS="$(MEASURE_LEFS_lpm_pipe)" MEASURE_LEVEL=lpm_pipe \
		MEASURE_OUT=$(MEASURE_BUILD)/lpm_pipe/cells.tsv,$(MEASURE_RUN) scripts/measure_cells.tcl)
measure-cells-lpm_top: measure-cells-lpm_pipe
	$(call measure_run,lpm_top,cells,CHECK_DEF=$(MEASURE_FLOW)/lpm_top/6_final.def CHECK_LEFS="$(MEASURE_LEFS_lpm_top)" MEASURE_LEVEL=lpm_top \
		MEASURE_OUT=$(MEASURE_BUILD)/lpm_top/cells.tsv MEASURE_PARTITION_CELLS=$(MEASURE_BUILD)/lpm_pipe/cells.tsv,$(MEASURE_RUN) scripts/measure_cells.tcl)

# Static IR drop from the sign-off reports: the partition against its share,
# and at the top both levels added. The base grade's shares are the script's
# own, 1.0 and 2.0 % of its 3 %, as its limits files give them. The grade's
# shares are ir_drop_pct of its limits files (0.7 and 2.3 % at 1,250 MHz).
limits_ir_pct = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' signoff/$(1)$(GRADE_SUFFIX).limits.toml)
MEASURE_IR_SHARES = $(if $(GRADE),MEASURE_PARTITION_SHARE=$(or $(call limits_ir_pct,lpm_pipe),unknown) MEASURE_TOP_SHARE=$(or $(call limits_ir_pct,lpm_top),unknown))
MEASURE_IR_lpm_pipe = $(MEASURE_IR_SHARES) MEASURE_PARTITION_REPORT=$(MEASURE_SIGNOFF_lpm_pipe) MEASURE_PARTITION_DEF=$(MEASURE_FLOW)/lpm_pipe/6_final.def
measure-ir-lpm_pipe:
	$(call measure_run,lpm_pipe,ir,$(MEASURE_IR_lpm_pipe),$(PYTHON) scripts/measure_ir.py)
measure-ir-lpm_top:
	$(call measure_run,lpm_top,ir,$(MEASURE_IR_lpm_pipe) MEASURE_TOP_REPORT=$(MEASURE_SIGNOFF_lpm_top) MEASURE_TOP_DEF=$(MEASURE_FLOW)/lpm_top/6_final.def,$(PYTHON) scripts/measure_ir.py)

# Each measure once on a bad input: a demo passes only when the measure fails
# with its own finding, so a crash does not count.
# $(call measure_demo,NAME,ENVIRONMENT,COMMAND,FINDING)
measure_demo = @mkdir -p $(MEASURE_BUILD)/demos; echo "demo: $(1)"; \
	$(2) $(3) > $(MEASURE_BUILD)/demos/$(1).log 2>&1; status=$$?; \
	grep -E '^[a-z_]+: (FAIL|PASS)' $(MEASURE_BUILD)/demos/$(1).log | head -3; \
	if [ $$status -eq 0 ]; then echo "demo: FAIL $(1) passed a bad input"; exit 1; fi; \
	if ! grep -q -E '$(4)' $(MEASURE_BUILD)/demos/$(1).log; then echo "demo: FAIL $(1) failed without its finding"; exit 1; fi

measure-demos:
	$(call measure_demo,utilisation,CHECK_DEF=tests/cases/measure_utilisation_overfull.def CHECK_LEFS="",$(MEASURE_RUN) scripts/measure_utilisation.tcl,utilisation: FAIL .* outside 0 to 100)
	$(call measure_demo,clock,MEASURE_LEVEL=lpm_pipe MEASURE_CORNER=ss MEASURE_DEF=$(MEASURE_FLOW)/lpm_pipe/6_final.def MEASURE_SPEF=$(MEASURE_FLOW)/lpm_pipe/6_final.spef \
		MEASURE_SDC="constraints/lpm_pipe.sdc tests/cases/measure_clock_late_branch.sdc" MEASURE_LEFS="$(MEASURE_LEFS_lpm_pipe)" \
		MEASURE_LIBS="$(call MEASURE_LIBS_lpm_pipe,ss)" MEASURE_FREE_PORTS="$(MEASURE_FREE_PORTS_lpm_pipe)" MEASURE_THREADS=$(MEASURE_THREADS) \
		MEASURE_OUT=$(MEASURE_BUILD)/demos/clock.tsv,$(MEASURE_RUN) scripts/measure_clock.tcl,clock: FAIL clk port register .* more than 44.4 ps)
	$(call measure_demo,clock_slew,MEASURE_LEVEL=lpm_pipe MEASURE_CORNER=ss MEASURE_DEF=$(MEASURE_FLOW)/lpm_pipe/6_final.def MEASURE_SPEF=$(MEASURE_FLOW)/lpm_pipe/6_final.spef \
		MEASURE_SDC="constraints/lpm_pipe.sdc tests/cases/measure_clock_heavy_leaf.sdc" MEASURE_LEFS="$(MEASURE_LEFS_lpm_pipe)" \
		MEASURE_LIBS="$(call MEASURE_LIBS_lpm_pipe,ss)" MEASURE_FREE_PORTS="$(MEASURE_FREE_PORTS_lpm_pipe)" MEASURE_THREADS=$(MEASURE_THREADS) \
		MEASURE_SLEW_AIM=$(MEASURE_SLEW_AIM) MEASURE_OUT=$(MEASURE_BUILD)/demos/clock_slew.tsv,$(MEASURE_RUN) scripts/measure_clock.tcl,clock: FAIL .* clock pins over the 45.0 ps slew aim)
	$(call measure_demo,vt,CHECK_DEF=tests/cases/flow_vt_slvt.def CHECK_LEFS="",$(MEASURE_RUN) scripts/check_vt.tcl,vt: FAIL SLVT is)
	$(call measure_demo,cells,CHECK_DEF=tests/cases/measure_cells_no_partitions.def CHECK_LEFS="" MEASURE_LEVEL=lpm_top \
		MEASURE_OUT=$(MEASURE_BUILD)/demos/cells.tsv MEASURE_PARTITION_CELLS=$(MEASURE_BUILD)/lpm_pipe/cells.tsv,$(MEASURE_RUN) scripts/measure_cells.tcl,cells: FAIL lpm_top holds no partition)
	$(call measure_demo,ir,MEASURE_PARTITION_REPORT=tests/cases/measure_ir_over_share.json,$(PYTHON) scripts/measure_ir.py,ir: FAIL partition VDD drops .* share)
	$(call measure_demo,agreement,,$(PYTHON) scripts/measure_agreement.py lpm_top tests/cases/agreement tests/cases/agreement/report.json $(MEASURE_BUILD)/demos/agreement.tsv,agreement: FAIL lpm_top: a judged final slack of the flow differs from sign-off.s by up to 8.1 ps)
	@echo "demo: PASS every measure failed on its bad input"

# The flow's final slacks (flow/timing.tcl, one session a mode and corner)
# beside sign-off's, within 5 ps at SS and FF.
measure-agreement-%:
	$(call measure_run,$*,agreement,,$(PYTHON) scripts/measure_agreement.py $* $(MEASURE_FLOW)/$*/reports $(MEASURE_SIGNOFF_$*) $(MEASURE_BUILD)/$*/agreement.tsv)
