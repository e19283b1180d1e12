# Layout flow

# The including Makefile names the router's command in PNR (tools/tools.mk),
# the command that runs a Tcl script and exits, and the open layout viewer
# in VIEWER. Every stage is pinned to FLOW_THREADS threads.
# The Makefile also gives the speed grade (GRADE, GRADE_SUFFIX, GRADE_ENV).
# The own checks run this file alone in a second make, which gets GRADE only,
# so the other two are made from it here when they are missing.
GRADE_SUFFIX ?= $(if $(GRADE),_$(GRADE))
GRADE_ENV ?= $(if $(GRADE),LPM_GRADE=$(GRADE))
FLOW_BUILD := build/flow$(GRADE_SUFFIX)
FLOW_THREADS ?= 8
VIEWER ?= openroad -no_splash -exit
# The final timing runs in openroad, whose OpenSTA has the inner commands
# that the constraints' mean-arrival helper uses (flow/timing.tcl).
TIMER ?= openroad -no_init -no_splash -exit
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLOW_COMMON := flow/setup.tcl flow/pins.tcl flow/grid.tcl plan/bus_plan$(GRADE_SUFFIX).tsv plan/outline.tsv $(PNR_SETTINGS)
PIPE_VIEWS := $(addprefix $(FLOW_BUILD)/lpm_pipe/views/,lpm_pipe.lef lpm_pipe_ss.lib lpm_pipe_tt.lib lpm_pipe_ff.lib)
# Level settings: the grade's file sources the base file and then sets what
# the grade changes; flow/setup.tcl picks it by LPM_GRADE.
FLOW_CFG_lpm_pipe := $(strip flow/lpm_pipe.cfg.tcl $(if $(GRADE),flow/lpm_pipe_$(GRADE).cfg.tcl))
FLOW_CFG_lpm_top := $(strip flow/lpm_top.cfg.tcl $(if $(GRADE),flow/lpm_top_$(GRADE).cfg.tcl))
# Database that the final stage reads: the routed one, or at the grade's
# top that of the ECO stage.
FINAL_FROM_lpm_pipe := 5_route
FINAL_FROM_lpm_top := $(if $(GRADE),5_eco,5_route)
# layout pictures of the grade: doc/img/LEVEL_STAGE.png or doc/img/LEVEL_1250_STAGE.png
PICTURE_NAME = doc/img/$(1)$(GRADE_SUFFIX)_$(2).png

.PHONY: floorplan-pipe scan-pipe place-pipe abstract-pipe picture-pipe
.PHONY: cts-pipe route-pipe final-pipe gds-pipe views-pipe picture-route-pipe flow-pipe
.PHONY: floorplan-top scan-top place-top picture-top flow-place FORCE
.PHONY: cts-top route-top eco-top final-top gds-top picture-route-top flow-top timing-pipe timing-top
.PRECIOUS: $(FLOW_BUILD)/%.sha $(foreach level,lpm_pipe lpm_top,$(FLOW_BUILD)/$(level)/timing.sha $(FLOW_BUILD)/$(level)/extract.sha) $(FLOW_BUILD)/libs/libs.sha
.DELETE_ON_ERROR:
# The final netlist, DEF and parasitics come with the final database and are
# kept: make would take them for intermediates of the flat timing and delete
# them after a run that named them.
.SECONDARY: $(foreach level,lpm_pipe lpm_top,$(addprefix $(FLOW_BUILD)/$(level)/6_final.,v spef def))
FORCE:

floorplan-pipe: $(FLOW_BUILD)/lpm_pipe/1_floorplan.odb
scan-pipe: $(FLOW_BUILD)/lpm_pipe/2_scan.odb
place-pipe: $(FLOW_BUILD)/lpm_pipe/3_place.odb
abstract-pipe: $(FLOW_BUILD)/lpm_pipe/lpm_pipe.lef
picture-pipe: $(call PICTURE_NAME,lpm_pipe,place)
floorplan-top: $(FLOW_BUILD)/lpm_top/1_floorplan.odb
scan-top: $(FLOW_BUILD)/lpm_top/2_scan.odb
place-top: $(FLOW_BUILD)/lpm_top/3_place.odb
picture-top: $(call PICTURE_NAME,lpm_top,place)
flow-place: place-pipe place-top picture-pipe picture-top
cts-pipe: $(FLOW_BUILD)/lpm_pipe/4_cts.odb
route-pipe: $(FLOW_BUILD)/lpm_pipe/5_route.odb
final-pipe: $(FLOW_BUILD)/lpm_pipe/6_final.odb
gds-pipe: $(FLOW_BUILD)/lpm_pipe/6_final.gds
views-pipe: $(PIPE_VIEWS)
picture-route-pipe: $(call PICTURE_NAME,lpm_pipe,route)
timing-pipe: $(FLOW_BUILD)/lpm_pipe/reports/timing.tsv
flow-pipe: gds-pipe views-pipe picture-route-pipe timing-pipe
cts-top: $(FLOW_BUILD)/lpm_top/4_cts.odb
route-top: $(FLOW_BUILD)/lpm_top/5_route.odb
eco-top: $(FLOW_BUILD)/lpm_top/5_eco.odb
final-top: $(FLOW_BUILD)/lpm_top/6_final.odb
gds-top: $(FLOW_BUILD)/lpm_top/6_final.gds
picture-route-top: $(call PICTURE_NAME,lpm_top,route)
timing-top: $(FLOW_BUILD)/lpm_top/reports/timing.tsv
flow-top: gds-top picture-route-top timing-top

# stamp a stage's inputs
# The stamp holds the SHA-256 of each input and is rewritten only when that
# text changes, so a stage reruns on new content, never on a new date alone.
# A stage takes the stamp of the stage before as its input.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# run one stage
# $(call flow_run,LEVEL,SCRIPT) runs flow/SCRIPT.tcl for LEVEL in its build folder and keeps the log there.
# An optional third argument adds to the environment, and a fourth names the log in place of SCRIPT.
define flow_run
	@$(if $(PNR),,echo "flow: PNR, the router's command, is not set"; exit 1)
	@mkdir -p $(FLOW_BUILD)/$(1)
	@echo "flow: $(1) $(or $(4),$(2))"
	@cd $(FLOW_BUILD)/$(1) && $(GRADE_ENV) FLOW_LEVEL=$(1) FLOW_REPO=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTER_SETTINGS=$(abspath $(PNR_SETTINGS)) $(3) \
		$(PNR) $(CURDIR)/flow/$(2).tcl > $(or $(4),$(2)).log 2>&1 || { tail -30 $(or $(4),$(2)).log; exit 1; }
	@grep -E '^[a-z0-9_]+: ' $(FLOW_BUILD)/$(1)/$(or $(4),$(2)).log | grep -v -E '^(read|wrote) ' || true
endef

# partition stages
$(FLOW_BUILD)/lpm_pipe/1_floorplan.sha: $(SYN_DIR)/lpm_pipe/synth.v FORCE
	$(call flow_stamp,flow/1_floorplan.tcl $(FLOW_CFG_lpm_pipe) $(FLOW_COMMON) $(SYN_DIR)/lpm_pipe/synth.v constraints/lpm_pipe.sdc)
$(FLOW_BUILD)/lpm_pipe/2_scan.sha: $(FLOW_BUILD)/lpm_pipe/1_floorplan.odb FORCE
	$(call flow_stamp,flow/2_scan.tcl $(FLOW_BUILD)/lpm_pipe/1_floorplan.sha)
$(FLOW_BUILD)/lpm_pipe/3_place.sha: $(FLOW_BUILD)/lpm_pipe/2_scan.odb FORCE
	$(call flow_stamp,flow/3_place.tcl $(FLOW_BUILD)/lpm_pipe/2_scan.sha)
$(FLOW_BUILD)/lpm_pipe/abstract.sha: $(FLOW_BUILD)/lpm_pipe/3_place.odb FORCE
	$(call flow_stamp,flow/abstract.tcl $(FLOW_BUILD)/lpm_pipe/3_place.sha)
$(FLOW_BUILD)/lpm_pipe/4_cts.sha: $(FLOW_BUILD)/lpm_pipe/3_place.odb FORCE
	$(call flow_stamp,flow/4_cts.tcl flow/corners.tcl flow/vt_swap.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_pipe/3_place.sha)
$(FLOW_BUILD)/lpm_pipe/5_route.sha: $(FLOW_BUILD)/lpm_pipe/4_cts.odb FORCE
	$(call flow_stamp,flow/5_route.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_pipe/4_cts.sha)
$(FLOW_BUILD)/lpm_pipe/6_final.sha: $(FLOW_BUILD)/lpm_pipe/5_route.odb FORCE
	$(call flow_stamp,flow/6_final.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_pipe/5_route.sha)
$(FLOW_BUILD)/lpm_pipe/6_final_gds.sha: $(FLOW_BUILD)/lpm_pipe/6_final.odb FORCE
	$(call flow_stamp,flow/stream.py $(FLOW_BUILD)/lpm_pipe/6_final.sha)

# top stages
# The top reads the routed partition's abstract and timing views, and its
# chain lengths.
$(FLOW_BUILD)/lpm_top/1_floorplan.sha: $(SYN_DIR)/lpm_top/synth.v $(PIPE_VIEWS) FORCE
	$(call flow_stamp,flow/1_floorplan.tcl $(FLOW_CFG_lpm_top) $(FLOW_COMMON) $(SYN_DIR)/lpm_top/synth.v constraints/lpm_top.sdc $(PIPE_VIEWS))
$(FLOW_BUILD)/lpm_top/2_scan.sha: $(FLOW_BUILD)/lpm_top/1_floorplan.odb FORCE
	$(call flow_stamp,flow/2_scan.tcl $(FLOW_BUILD)/lpm_top/1_floorplan.sha)
$(FLOW_BUILD)/lpm_top/3_place.sha: $(FLOW_BUILD)/lpm_top/2_scan.odb FORCE
	$(call flow_stamp,flow/3_place.tcl $(FLOW_BUILD)/lpm_top/2_scan.sha $(FLOW_BUILD)/lpm_pipe/scan_chains.tsv)
$(FLOW_BUILD)/lpm_top/4_cts.sha: $(FLOW_BUILD)/lpm_top/3_place.odb FORCE
	$(call flow_stamp,flow/4_cts.tcl flow/corners.tcl flow/vt_swap.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_top/3_place.sha)
$(FLOW_BUILD)/lpm_top/5_route.sha: $(FLOW_BUILD)/lpm_top/4_cts.odb FORCE
	$(call flow_stamp,flow/5_route.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_top/4_cts.sha)
# The grade's top has an ECO stage on its routed database (flow/eco.tcl),
# which the final stage reads in place of the routed one.
$(FLOW_BUILD)/lpm_top/5_eco.sha: $(FLOW_BUILD)/lpm_top/5_route.odb FORCE
	$(call flow_stamp,flow/eco.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_top/5_route.sha)
$(FLOW_BUILD)/lpm_top/6_final.sha: $(FLOW_BUILD)/lpm_top/$(FINAL_FROM_lpm_top).odb FORCE
	$(call flow_stamp,flow/6_final.tcl flow/vt_classes.tcl $(FLOW_BUILD)/lpm_top/$(FINAL_FROM_lpm_top).sha)
# The top's GDS takes in the partition's final layout.
$(FLOW_BUILD)/lpm_top/6_final_gds.sha: $(FLOW_BUILD)/lpm_top/6_final.odb $(FLOW_BUILD)/lpm_pipe/6_final.gds FORCE
	$(call flow_stamp,flow/stream.py $(FLOW_BUILD)/lpm_top/6_final.sha $(FLOW_BUILD)/lpm_pipe/6_final.gds)

# stage rules
$(FLOW_BUILD)/%/1_floorplan.odb: $(FLOW_BUILD)/%/1_floorplan.sha
	$(call flow_run,$*,1_floorplan)
$(FLOW_BUILD)/%/2_scan.odb: $(FLOW_BUILD)/%/2_scan.sha
	$(call flow_run,$*,2_scan)
$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/3_place.sha
	$(call flow_run,$*,3_place)
$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/4_cts.sha
	$(call flow_run,$*,4_cts)
$(FLOW_BUILD)/%/5_route.odb: $(FLOW_BUILD)/%/5_route.sha
	$(call flow_run,$*,5_route)
$(FLOW_BUILD)/%/5_eco.odb: $(FLOW_BUILD)/%/5_eco.sha
	$(call flow_run,$*,eco)
$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/6_final.sha
	$(call flow_run,$*,6_final,FLOW_FINAL_FROM=$(FINAL_FROM_$*))
# The final stage writes the netlist and DEF with its database.
$(FLOW_BUILD)/%/6_final.v $(FLOW_BUILD)/%/6_final.def: $(FLOW_BUILD)/%/6_final.odb
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }
# Final parasitics: openroad extracts the final DEF (flow/extract.tcl), as
# sign-off does; the router's extractor gave about 5 % more capacitance.
$(FLOW_BUILD)/%/extract.sha: $(FLOW_BUILD)/%/6_final.odb FORCE
	$(call flow_stamp,flow/extract.tcl $(FLOW_BUILD)/$*/6_final.sha)
$(FLOW_BUILD)/%/6_final.spef: $(FLOW_BUILD)/%/extract.sha $(FLOW_BUILD)/%/6_final.def
	@echo "flow: $* extract"
	@cd $(FLOW_BUILD)/$* && $(GRADE_ENV) FLOW_LEVEL=$* FLOW_REPO=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) \
	  $(TIMER) $(CURDIR)/flow/extract.tcl > extract.log 2>&1 || { tail -30 extract.log; exit 1; }
	@grep -E '^extract: ' $(FLOW_BUILD)/$*/extract.log
$(FLOW_BUILD)/lpm_pipe/lpm_pipe.lef: $(FLOW_BUILD)/lpm_pipe/abstract.sha
	$(call flow_run,lpm_pipe,abstract)

# Final GDS: the routed DEF with the kit's cell layouts and the memories'
# cells, which are made from their abstracts since the kit has no layout
# for them. The top takes the partition's own final layout for its four
# copies. The open layout tool's Python module does the merge.
STREAM_MACRO_LEFS_lpm_pipe := $(KIT_LEF_DIR)/fakeram7_64x256.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
STREAM_MACRO_LEFS_lpm_top := $(KIT_LEF_DIR)/fakeram7_2048x39.lef
STREAM_BLOCK_LEFS_lpm_top := $(FLOW_BUILD)/lpm_pipe/views/lpm_pipe.lef
STREAM_BLOCK_GDS_lpm_top := $(FLOW_BUILD)/lpm_pipe/6_final.gds
$(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/6_final_gds.sha
	@echo "flow: $* stream"
	@STREAM_DESIGN=$* STREAM_DEF=$(FLOW_BUILD)/$*/6_final.def STREAM_GDS=$@ STREAM_MACRO_GDS=$(FLOW_BUILD)/$*/memories.gds \
		STREAM_MACRO_LEFS="$(STREAM_MACRO_LEFS_$*)" STREAM_BLOCK_LEFS="$(STREAM_BLOCK_LEFS_$*)" STREAM_BLOCK_GDS="$(STREAM_BLOCK_GDS_$*)" \
		$(PYTHON) flow/stream.py > $(FLOW_BUILD)/$*/stream.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_BUILD)/$*/stream.log; exit 1; }
	@grep -E '^stream: (FAIL|wrote)' $(FLOW_BUILD)/$*/stream.log

# Sequential Liberty for the final timing: run-time copies with the clock
# gates' CLK to GCLK arcs free of their condition (flow/icg_libs.py).
FLOW_SEQ_DIR := $(FLOW_BUILD)/libs
$(FLOW_SEQ_DIR)/libs.sha: FORCE
	$(call flow_stamp,flow/icg_libs.py)
$(FLOW_SEQ_DIR)/libs.done: $(FLOW_SEQ_DIR)/libs.sha
	@$(PYTHON) flow/icg_libs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(FLOW_SEQ_DIR) > $(FLOW_SEQ_DIR)/icg_libs.log 2>&1 \
	  || { cat $(FLOW_SEQ_DIR)/icg_libs.log; exit 1; }
	@touch $@

# Final timing as sign-off reads it: one session for each mode and corner,
# on the final layout and its parasitics (flow/timing.tcl). The table
# joins the six sessions' lines; measure-agreement sets it beside
# sign-off's figures.
FLOW_TIMING_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
$(FLOW_BUILD)/%/timing.sha: $(FLOW_BUILD)/%/6_final.odb $(FLOW_SEQ_DIR)/libs.sha FORCE
	$(call flow_stamp,flow/timing.tcl flow/corners.tcl constraints/$*.sdc $(FLOW_SEQ_DIR)/libs.sha $(FLOW_BUILD)/$*/6_final.sha)
$(FLOW_BUILD)/%/reports/timing.tsv: $(FLOW_BUILD)/%/timing.sha $(FLOW_SEQ_DIR)/libs.done $(FLOW_BUILD)/%/6_final.def $(FLOW_BUILD)/%/6_final.spef
	@echo "flow: $* timing"
	@cd $(FLOW_BUILD)/$* && for run in $(FLOW_TIMING_RUNS); do \
	  $(GRADE_ENV) FLOW_MODE=$${run%_*} FLOW_CORNER=$${run#*_} FLOW_LEVEL=$* FLOW_REPO=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_SEQ_DIR=$(abspath $(FLOW_SEQ_DIR)) $(TIMER) $(CURDIR)/flow/timing.tcl > timing_$$run.log 2>&1 \
	    || { tail -30 timing_$$run.log; exit 1; }; \
	  grep -E '^timing: ' timing_$$run.log; \
	done
	@{ printf 'mode\tcorner\tsetup_ps\thold_ps\n'; for run in $(FLOW_TIMING_RUNS); do tail -n 1 $(FLOW_BUILD)/$*/reports/timing_$$run.tsv; done; } > $@

# Partition views for the top: LEF abstract, and Liberty at SS, TT and FF.
# The router writes the abstract from its final database
# (flow/views_lef.tcl), and each timing view in a session of its own corner
# on the final parasitics (flow/views_lib.tcl), since openroad's writer
# leaves the derates out of the arcs. The timer writes the hand-off SDC of
# each mode on the final timing's inputs (flow/views.tcl).
# $(call views_run,LEVEL,ENVIRONMENT,LOG) runs flow/views.tcl for LEVEL in the timer.
define views_run
	@echo "flow: $(1) $(3)"
	@cd $(FLOW_BUILD)/$(1) && $(GRADE_ENV) $(2) FLOW_LEVEL=$(1) FLOW_REPO=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_SEQ_DIR=$(abspath $(FLOW_SEQ_DIR)) $(TIMER) $(CURDIR)/flow/views.tcl > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
	@grep -E '^views: ' $(FLOW_BUILD)/$(1)/$(3).log
endef
VIEWS_INPUTS_lpm_pipe := $(FLOW_BUILD)/lpm_pipe/views.sha $(FLOW_SEQ_DIR)/libs.done $(FLOW_BUILD)/lpm_pipe/6_final.def $(FLOW_BUILD)/lpm_pipe/6_final.spef
$(FLOW_BUILD)/lpm_pipe/views_lef.sha: $(FLOW_BUILD)/lpm_pipe/6_final.odb FORCE
	$(call flow_stamp,flow/views_lef.tcl $(FLOW_BUILD)/lpm_pipe/6_final.sha)
$(FLOW_BUILD)/lpm_pipe/views/lpm_pipe.lef: $(FLOW_BUILD)/lpm_pipe/views_lef.sha
	$(call flow_run,lpm_pipe,views_lef)
$(FLOW_BUILD)/lpm_pipe/views.sha: $(FLOW_BUILD)/lpm_pipe/6_final.odb $(FLOW_SEQ_DIR)/libs.sha FORCE
	$(call flow_stamp,flow/views.tcl flow/views_lib.tcl flow/corners.tcl constraints/lpm_pipe.sdc $(FLOW_SEQ_DIR)/libs.sha $(FLOW_BUILD)/lpm_pipe/6_final.sha)
$(FLOW_BUILD)/lpm_pipe/views/lpm_pipe_%.lib: $(VIEWS_INPUTS_lpm_pipe)
	$(call flow_run,lpm_pipe,views_lib,FLOW_CORNER=$*,views_$*)

# layout pictures
# The viewer reads the DEF with the kit's views and the level's macros.
PICTURE_LEFS_lpm_pipe := $(KIT_LEF_DIR)/fakeram7_64x256.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
PICTURE_LEFS_lpm_top := $(KIT_LEF_DIR)/fakeram7_2048x39.lef $(abspath $(FLOW_BUILD))/lpm_pipe/views/lpm_pipe.lef
doc/img/%$(GRADE_SUFFIX)_place.png: $(FLOW_BUILD)/%/3_place.odb
	@mkdir -p doc/img
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$(FLOW_BUILD)/$*/3_place.def \
		PICTURE_FILE=$(CURDIR)/$@ PICTURE_WIDTH=2400 $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$*/picture.log; exit 1; }
	@echo "flow: wrote $@"
doc/img/%$(GRADE_SUFFIX)_route.png: $(FLOW_BUILD)/%/6_final.odb
	@mkdir -p doc/img
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$(FLOW_BUILD)/$*/6_final.def \
		PICTURE_FILE=$(CURDIR)/$@ PICTURE_WIDTH=2400 $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/$*/picture_route.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$*/picture_route.log; exit 1; }
	@echo "flow: wrote $@"

# own checks
# Each check prints PASS or FAIL and exits 1 on a failure. The partition is
# held to 56 % at the start (after the scan swap), the top strip to 70 % once
# placed.
CHECK_RUN = $(VIEWER)
CHECK_LEFS_lpm_pipe := $(PICTURE_LEFS_lpm_pipe)
CHECK_LEFS_lpm_top := $(PICTURE_LEFS_lpm_top)
CHECK_TOP_LAYER_lpm_pipe := M6
CHECK_TOP_LAYER_lpm_top := M7
CHECK_UTILISATION_lpm_pipe := CHECK_DEF=$(FLOW_BUILD)/lpm_pipe/2_scan.def CHECK_TARGET=56 CHECK_TOLERANCE=0.5
CHECK_UTILISATION_lpm_top := CHECK_DEF=$(FLOW_BUILD)/lpm_top/3_place.def CHECK_MAX=70
# the level's settings files, quoted when the grade adds its own
check_config = $(if $(word 2,$(FLOW_CFG_$(1))),"$(FLOW_CFG_$(1))",$(FLOW_CFG_$(1)))
.PHONY: check-flow check-flow-pipe check-flow-top check-flow-demos check-routed check-bumps

check-flow: check-flow-pipe check-flow-top
check-flow-pipe: $(FLOW_BUILD)/lpm_pipe/3_place.odb
	@$(MAKE) -f flow/flow.mk --no-print-directory check-level-lpm_pipe
check-flow-top: $(FLOW_BUILD)/lpm_top/3_place.odb
	@$(MAKE) -f flow/flow.mk --no-print-directory check-level-lpm_top

# bus plan and outline held to the routed layouts
check-routed: $(FLOW_BUILD)/lpm_pipe/6_final.odb $(FLOW_BUILD)/lpm_top/6_final.odb
	@$(MAKE) -f flow/flow.mk --no-print-directory check-routed-lpm_pipe check-routed-lpm_top check-bumps check-bus-routes

# bus routes: layers, repeaters, lengths and stations of every hop
# The check writes one table for each level into BUS_CHECK_DIR, and the top's
# table of every driver-to-load connection beside it. Both levels run even
# when the first fails.
BUS_ROUTES ?= plan/bus_routes$(GRADE_SUFFIX).tsv
BUS_CHECK_DIR ?= $(FLOW_BUILD)/checks
.PHONY: check-bus-routes check-routed-demos
bus_routes_run = CHECK_DEF=$(FLOW_BUILD)/$(1)/6_final.def CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_ROUTES=$(2) CHECK_LEVEL=$(1) \
	CHECK_REPORT=$(BUS_CHECK_DIR)/$(3).tsv $(CHECK_RUN) scripts/check_bus_routes.tcl > $(BUS_CHECK_DIR)/$(3).log 2>&1
check-bus-routes:
	@mkdir -p $(BUS_CHECK_DIR)
	@status=0; \
	for level in lpm_pipe lpm_top; do \
	  if [ $$level = lpm_pipe ]; then $(call bus_routes_run,lpm_pipe,$(BUS_ROUTES),bus_routes_lpm_pipe) || status=1; \
	  else $(call bus_routes_run,lpm_top,$(BUS_ROUTES),bus_routes_lpm_top) || status=1; fi; \
	  grep -E '^bus_routes: ' $(BUS_CHECK_DIR)/bus_routes_$$level.log || { echo "bus_routes: FAIL $$level gave no verdict"; status=1; }; \
	done; exit $$status

# bus plan tables for the documents
# The tables come from the bus route check in BUS_CHECK_DIR and the hop
# reports of flat timing in BUS_TIMING_DIR. BUS_LAYOUT_COMMIT names the commit
# whose layouts both were run on, and has no default.
BUS_TIMING_DIR ?= build/flat$(GRADE_SUFFIX)
# The floorplan chapter's table of layout results per stage, from the stage
# summaries in build/flow; STAGE_LAYOUT_COMMIT names the commit that built them.
.PHONY: doc-stage-table
doc-stage-table:
	@test -n "$(STAGE_LAYOUT_COMMIT)" || { echo "stage_table: FAIL set STAGE_LAYOUT_COMMIT to the commit of the layouts"; exit 1; }
	@python3 scripts/stage_table_doc.py $(FLOW_BUILD) $(STAGE_LAYOUT_COMMIT) doc/stage_table$(GRADE_SUFFIX).rst

.PHONY: doc-bus-plan
doc-bus-plan:
	@test -n "$(BUS_LAYOUT_COMMIT)" || { echo "bus_doc: FAIL set BUS_LAYOUT_COMMIT to the commit of the layouts"; exit 1; }
	@python3 scripts/bus_plan_doc.py --routes $(BUS_CHECK_DIR)/bus_routes_lpm_top.tsv \
	  --partition $(BUS_CHECK_DIR)/bus_routes_lpm_pipe.tsv --log $(BUS_CHECK_DIR)/bus_routes_lpm_top.log \
	  --plan $(BUS_ROUTES) --timing $(BUS_TIMING_DIR) \
	  --commit $(BUS_LAYOUT_COMMIT) --out doc/bus_plan_tables$(GRADE_SUFFIX).rst

# The bus route check on a plan that holds the requests to M5 and M6 and
# puts station 1 in the region of station 2: the target passes only when the
# check fails for both reasons.
check-routed-demos:
	@mkdir -p $(BUS_CHECK_DIR)
	@$(call bus_routes_run,lpm_top,tests/cases/flow_bus_routes_off_plan.tsv,bus_routes_demo); status=$$?; \
	grep -E '^bus_routes: (PASS|FAIL)' $(BUS_CHECK_DIR)/bus_routes_demo.log | head -4; \
	if [ $$status -ne 0 ] && grep -q '^bus_routes: FAIL requests W-S1: .* um of wire on M2, planned M5,M6' $(BUS_CHECK_DIR)/bus_routes_demo.log \
	  && grep -q '^bus_routes: FAIL requests W-S1: .* cells of station S2 lie outside region station_S2' $(BUS_CHECK_DIR)/bus_routes_demo.log; then \
	  echo "demo: PASS the bus route check failed on tests/cases/flow_bus_routes_off_plan.tsv"; \
	else echo "demo: FAIL the bus route check did not find the planned faults"; exit 1; fi

# The top's sign-off reads its bumps' supply points from a file made from
# the routed DEF; the committed file must equal a fresh one.
BUMPS_FILE ?= signoff/lpm_top$(GRADE_SUFFIX).bumps.toml
check-bumps:
	@mkdir -p $(FLOW_BUILD)/checks
	@python3 scripts/bump_points.py $(FLOW_BUILD)/lpm_top/6_final.def $(FLOW_BUILD)/checks/lpm_top.bumps.toml
	@cmp -s $(FLOW_BUILD)/checks/lpm_top.bumps.toml $(BUMPS_FILE) || \
		{ echo "bumps: FAIL $(BUMPS_FILE) differs from the routed top; run scripts/bump_points.py"; exit 1; }
	@echo "bumps: PASS $(BUMPS_FILE) matches the routed top"
check-routed-%:
	$(call check_run,CHECK_DEF=$(FLOW_BUILD)/$*/6_final.def CHECK_LEFS="$(CHECK_LEFS_$*)" CHECK_PLAN=plan/bus_plan$(GRADE_SUFFIX).tsv CHECK_LEVEL=$*,check_bus_plan)
	$(call check_run,CHECK_DEF=$(FLOW_BUILD)/$*/6_final.def CHECK_LEFS="$(CHECK_LEFS_$*)" CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$*) CHECK_HALO=2.0 CHECK_CONFIG=$(call check_config,$*) CHECK_OUTLINE=plan/outline.tsv CHECK_LEVEL=$*,check_floorplan)

# run a check and keep its status
# $(call check_run,ENVIRONMENT,SCRIPT) shows the check's own lines and exits with its status;
# $(call check_demo,...) does the same and succeeds only when the check failed.
check_run = @mkdir -p $(FLOW_BUILD)/checks; $(1) $(CHECK_RUN) scripts/$(2).tcl > $(FLOW_BUILD)/checks/$(2).log 2>&1; status=$$?; \
	grep -E '^[a-z_]+: ' $(FLOW_BUILD)/checks/$(2).log; exit $$status
check_demo = @mkdir -p $(FLOW_BUILD)/checks; $(1) $(CHECK_RUN) scripts/$(2).tcl > $(FLOW_BUILD)/checks/$(2).demo.log 2>&1; status=$$?; \
	grep -E '^[a-z_]+: (PASS|FAIL)' $(FLOW_BUILD)/checks/$(2).demo.log | head -3; \
	if [ $$status -eq 0 ]; then echo "demo: $(2) passed a bad input"; exit 1; fi

# all four checks on one placed level
check-level-%:
	$(call check_run,$(CHECK_UTILISATION_$*) CHECK_LEFS="$(CHECK_LEFS_$*)",check_utilisation)
	$(call check_run,CHECK_DEF=$(FLOW_BUILD)/$*/3_place.def CHECK_LEFS="$(CHECK_LEFS_$*)",check_vt)
	$(call check_run,CHECK_DEF=$(FLOW_BUILD)/$*/3_place.def CHECK_LEFS="$(CHECK_LEFS_$*)" CHECK_PLAN=plan/bus_plan$(GRADE_SUFFIX).tsv CHECK_LEVEL=$*,check_bus_plan)
	$(call check_run,CHECK_DEF=$(FLOW_BUILD)/$*/3_place.def CHECK_LEFS="$(CHECK_LEFS_$*)" CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$*) CHECK_HALO=2.0 CHECK_CONFIG=$(call check_config,$*) CHECK_OUTLINE=plan/outline.tsv CHECK_LEVEL=$*,check_floorplan)

# Each check once on a bad input from tests/cases: the target passes only
# when every one of them fails. The bus plan case needs the placed top.
check-flow-demos: $(FLOW_BUILD)/lpm_top/3_place.odb $(FLOW_SEQ_DIR)/libs.done
	$(call check_demo,CHECK_DEF=tests/cases/flow_utilisation_sparse.def CHECK_LEFS="" CHECK_TARGET=56 CHECK_TOLERANCE=0.5,check_utilisation)
	$(call check_demo,CHECK_DEF=tests/cases/flow_vt_slvt.def CHECK_LEFS="",check_vt)
	@# the Liberty copier, given its own copies, finds no conditioned arc left to take off
	@if $(PYTHON) flow/icg_libs.py $(FLOW_SEQ_DIR) $(FLOW_BUILD)/checks/icg_libs_again > $(FLOW_BUILD)/checks/icg_libs.demo.log 2>&1; then \
		echo "demo: icg_libs passed a bad input"; exit 1; fi; grep -E '^icg_libs: FAIL' $(FLOW_BUILD)/checks/icg_libs.demo.log | head -1
	$(call check_demo,CHECK_DEF=$(FLOW_BUILD)/lpm_top/3_place.def CHECK_LEFS="$(CHECK_LEFS_lpm_top)" CHECK_PLAN=tests/cases/flow_bus_plan_wrong_edge.tsv CHECK_LEVEL=lpm_top,check_bus_plan)
	$(call check_demo,CHECK_DEF=tests/cases/flow_floorplan_pins_out.def CHECK_LEFS="$(KIT_LEF_DIR)/fakeram_256x128.lef" CHECK_TOP_LAYER=M6 CHECK_HALO=2.0 CHECK_CONFIG=flow/lpm_pipe.cfg.tcl,check_floorplan)
	$(call check_demo,CHECK_DEF=$(FLOW_BUILD)/lpm_pipe/3_place.def CHECK_LEFS="$(CHECK_LEFS_lpm_pipe)" CHECK_TOP_LAYER=M6 CHECK_HALO=2.0 CHECK_CONFIG=flow/lpm_pipe.cfg.tcl CHECK_OUTLINE=tests/cases/flow_outline_wide.tsv CHECK_LEVEL=lpm_pipe,check_floorplan)
	@if $(MAKE) -f flow/flow.mk --no-print-directory check-bumps BUMPS_FILE=tests/cases/flow_bumps_moved.toml; then \
		echo "demo: check-bumps passed a bad input"; exit 1; fi
	@echo "demo: PASS every check failed on its bad input"
