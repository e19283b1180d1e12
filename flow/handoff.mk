# Hand-off views

# This file uses the layout's and the flat timing's rules and names, so the
# Makefile includes it after flow/flow.mk and scripts/flat.mk.
ifndef FLAT_BUILD
$(error flow/handoff.mk: include it after flow/flow.mk and scripts/flat.mk)
endif
HANDOFF_BUILD := build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := build/handoff_work$(GRADE_SUFFIX)
HANDOFF_LEVELS := lpm_pipe lpm_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
STA ?= sta -no_splash -exit

.PHONY: handoff views-top

# take the routed layouts as they stand
# make handoff HANDOFF_REBUILD=0 gathers the views of the layouts already in
# build/flow: each level's final database and GDS get a rule of their own with
# no inputs, which stops make from going back to the flow's stages. The views,
# SDC files and flat timing are still made again when their own inputs change.
HANDOFF_REBUILD ?= 1
ifeq ($(HANDOFF_REBUILD),0)
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(FLOW_BUILD)/$(level)/6_final.odb $(FLOW_BUILD)/$(level)/6_final.gds)
$(HANDOFF_LAYOUTS):
	@test -f $@ || { echo "handoff: FAIL $@ is missing, and HANDOFF_REBUILD=0 builds no layout"; exit 1; }
HANDOFF_FLOW := views-pipe
else
HANDOFF_FLOW := flow-pipe flow-top
endif

# views of the top and the SDC of each mode
# flow/views_lef.tcl, flow/views_lib.tcl and flow/views.tcl make them from
# each level's routed layout, one corner or mode a session, as they make the partition's views
# for the top. The top's sessions read the partition's views.
PIPE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(FLOW_BUILD)/lpm_pipe/views/lpm_pipe_$(mode).sdc)
TOP_VIEWS := $(FLOW_BUILD)/lpm_top/views/lpm_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/lpm_top/views/lpm_top_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(FLOW_BUILD)/lpm_top/views/lpm_top_$(mode).sdc)
views-top: $(TOP_VIEWS)

VIEWS_INPUTS_lpm_top := $(FLOW_BUILD)/lpm_top/views.sha $(FLOW_SEQ_DIR)/libs.done $(FLOW_BUILD)/lpm_top/6_final.def $(FLOW_BUILD)/lpm_top/6_final.spef
$(FLOW_BUILD)/lpm_top/views_lef.sha: $(FLOW_BUILD)/lpm_top/6_final.odb FORCE
	$(call flow_stamp,flow/views_lef.tcl $(FLOW_BUILD)/lpm_top/6_final.sha)
$(FLOW_BUILD)/lpm_top/views/lpm_top.lef: $(FLOW_BUILD)/lpm_top/views_lef.sha
	$(call flow_run,lpm_top,views_lef)
$(FLOW_BUILD)/lpm_top/views.sha: $(FLOW_BUILD)/lpm_top/6_final.odb $(FLOW_SEQ_DIR)/libs.sha $(PIPE_VIEWS) FORCE
	$(call flow_stamp,flow/views.tcl flow/views_lib.tcl flow/corners.tcl constraints/lpm_top.sdc $(FLOW_SEQ_DIR)/libs.sha $(FLOW_BUILD)/lpm_top/6_final.sha $(PIPE_VIEWS))
$(FLOW_BUILD)/lpm_top/views/lpm_top_%.lib: $(VIEWS_INPUTS_lpm_top)
	$(call flow_run,lpm_top,views_lib,FLOW_CORNER=$*,views_$*)
$(FLOW_BUILD)/lpm_top/views/lpm_top_%.sdc: $(VIEWS_INPUTS_lpm_top)
	$(call views_run,lpm_top,FLOW_MODE=$*,views_$*)
$(FLOW_BUILD)/lpm_pipe/views/lpm_pipe_%.sdc: $(VIEWS_INPUTS_lpm_pipe)
	$(call views_run,lpm_pipe,FLOW_MODE=$*,views_$*)

# reference registers of the hand-off SDC against sign-off's
# Sign-off writes the constraints as it read them into its timing folder
# (MODE/SS/effective.sdc). Each port delay of a written SDC must name the
# same reference pin as sign-off's at SS, and both files must hold the same
# port delays (flow/views_reference.tcl). Every level and mode is compared
# even when one fails, and a missing file fails.
VIEWS_REFERENCE_lpm_pipe ?= build/signoff/lpm_pipe/timing
VIEWS_REFERENCE_lpm_top ?= build/signoff/lpm_top/timing
TCLSH ?= tclsh
.PHONY: check-views-reference check-views-reference-demo
check-views-reference:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  reference=$$([ $$level = lpm_pipe ] && echo $(VIEWS_REFERENCE_lpm_pipe) || echo $(VIEWS_REFERENCE_lpm_top)); \
	  for mode in $(HANDOFF_MODES); do \
	    $(TCLSH) flow/views_reference.tcl "$$level $$mode" $(FLOW_BUILD)/$$level/views/$${level}_$$mode.sdc $$reference/$$mode/SS/effective.sdc || status=1; \
	  done; \
	done; exit $$status

# The check on bad inputs: the partition's functional port delays with the
# router's pick of the reference register, against sign-off's SDC and
# against a sign-off folder that does not exist. The target
# passes only when the check fails on both for that reason. The first case
# needs a sign-off run's timing folder (VIEWS_REFERENCE_lpm_pipe); without one
# it fails on the missing file, and so does the target.
check-views-reference-demo:
	@mkdir -p $(HANDOFF_WORK) && rm -rf $(HANDOFF_WORK)/no_signoff
	@if $(TCLSH) flow/views_reference.tcl "demo router pick" tests/cases/views_reference_router_pick.sdc \
	  $(VIEWS_REFERENCE_lpm_pipe)/func/SS/effective.sdc > $(HANDOFF_WORK)/views_reference_demo.log 2>&1; then \
	  echo "demo: FAIL the reference check passed tests/cases/views_reference_router_pick.sdc"; exit 1; fi; \
	grep -E '^views_reference: FAIL .* port delays ' $(HANDOFF_WORK)/views_reference_demo.log; \
	grep -q -F 'names u_root.correct_side[39]$$_DFF_P_/CLK, sign-off ' $(HANDOFF_WORK)/views_reference_demo.log \
	  || { echo "demo: FAIL the reference check did not report the other reference pin"; exit 1; }
	@if $(TCLSH) flow/views_reference.tcl "demo missing" tests/cases/views_reference_router_pick.sdc \
	  $(HANDOFF_WORK)/no_signoff/func/SS/effective.sdc > $(HANDOFF_WORK)/views_reference_missing.log 2>&1; then \
	  echo "demo: FAIL the reference check passed a missing sign-off file"; exit 1; fi; \
	cat $(HANDOFF_WORK)/views_reference_missing.log; \
	grep -q 'effective.sdc is missing' $(HANDOFF_WORK)/views_reference_missing.log \
	  || { echo "demo: FAIL the reference check did not report the missing file"; exit 1; }
	@echo "demo: PASS the reference check failed on both bad inputs"

# flat timing summary
# flat-timing fails when a figure misses, and still writes its summary; the
# hand-off carries the summary either way, so a miss is shown and the copy
# goes on. A session that ended without a verdict fails here.
HANDOFF_FLAT := $(FLAT_BUILD)/summary.txt
$(HANDOFF_FLAT): $(FLAT_NETLISTS) $(FLAT_SDC_1) scripts/flat_timing.tcl
	@rm -f $@
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP=1 || echo "handoff: flat timing has misses or failed sessions"
	@test -f $@ || { echo "handoff: FAIL flat timing wrote no $@"; exit 1; }
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -q -E '^flat: (PASS|FAIL) ' $(FLAT_BUILD)/$${mode}_$$corner.log 2>/dev/null \
	    || { echo "handoff: FAIL flat timing $${mode}_$$corner ended without a verdict"; exit 1; }; \
	done; done

# flat timing reports, with the top's files
HANDOFF_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	$(FLAT_BUILD)/paths_$(mode)_$(corner).txt:flat_timing_paths_$(mode)_$(corner).txt \
	$(FLAT_BUILD)/ports_$(mode)_$(corner).txt:flat_timing_ports_$(mode)_$(corner).txt))

# files of one level, each as source:copy
# The kit has one set of extraction rules, so the final stage extracts once
# and each corner's SPEF is a byte copy of that one file, under the corner's
# name.
handoff_files = $(FLOW_BUILD)/$(1)/6_final.gds:$(1).gds \
	$(FLOW_BUILD)/$(1)/views/$(1).lef:$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(FLOW_BUILD)/$(1)/6_final.v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(1)/6_final.spef:$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(FLOW_BUILD)/$(1)/views/$(1)_$(mode).sdc:$(1)_$(mode).sdc) \
	plan/bus_plan$(GRADE_SUFFIX).tsv:bus_plan.tsv \
	$(HANDOFF_FLAT):flat_timing_summary.txt \
	$(if $(filter lpm_top,$(1)),$(HANDOFF_FLAT_REPORTS))

# copy, check and list one level
# The ports of the final netlist are the reference: the LEF's signal pins
# and each timing view's pins must be exactly those, and the LEF must have
# the supply pins VDD and VSS. The flat timing summary must list the
# level's SPEF among its inputs.
define handoff_level
	@rm -rf $(HANDOFF_BUILD)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_WORK)/$(1)
	@for pair in $(call handoff_files,$(1)); do \
	  source=$${pair%%:*}; copy=$(HANDOFF_BUILD)/$(1)/$${pair##*:}; \
	  test -s $$source || { echo "handoff: FAIL $(1) has no $$source"; exit 1; }; \
	  cp $$source $$copy.part && mv $$copy.part $$copy || exit 1; \
	done
	$(call handoff_check,$(HANDOFF_BUILD)/$(1),$(1),$(HANDOFF_WORK)/$(1),$(if $(filter lpm_top,$(1)),$(HANDOFF_BUILD)/lpm_pipe/lpm_pipe_ss.lib))
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q "^$$(sha256sum < $(HANDOFF_BUILD)/$(1)/$(1)_$$corner.spef | cut -c1-64)  .*/$(1)\.spef$$" $(HANDOFF_BUILD)/$(1)/flat_timing_summary.txt \
	    || { echo "handoff: FAIL the flat timing summary was not made from $(1)_$$corner.spef"; exit 1; }; \
	done
	@cd $(HANDOFF_BUILD)/$(1) && { \
	  echo "# Generated by flow/handoff.mk through make handoff"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in *; do \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(CURDIR)/$(HANDOFF_WORK)/$(1)/manifest.tsv && mv $(CURDIR)/$(HANDOFF_WORK)/$(1)/manifest.tsv manifest.tsv
	@echo "handoff: wrote $(HANDOFF_BUILD)/$(1), $$(($$(grep -c . $(HANDOFF_BUILD)/$(1)/manifest.tsv) - 2)) files, $$(du -sm $(HANDOFF_BUILD)/$(1) | cut -f1) MB"
endef

# check the views of a level against its netlist
# $(call handoff_check,FOLDER,LEVEL,WORK,LIBS) reads FOLDER/LEVEL.v, .lef,
# each corner's .lib and each mode's .sdc, and writes its lists and the
# timer's logs into WORK, which stays out of the hand-off folder. Each SDC is
# read on the netlist with the SS views and the timing views in LIBS (the
# partition's, for the top); a warning on any of its lines fails.
define handoff_check
	@awk '/^ *(input|output|inout) /{sub(/;.*/, ""); count = split($$0, word, " "); name = word[count]; \
	  if (count == 3 && word[2] ~ /^\[[0-9]+:[0-9]+\]$$/) { split(substr(word[2], 2, length(word[2]) - 2), range, ":"); \
	    low = range[1] + 0; high = range[2] + 0; if (low > high) { swap = low; low = high; high = swap }; \
	    for (bit = low; bit <= high; bit++) print name "[" bit "]" } else print name } \
	  /^ *(wire|assign) /{exit}' $(1)/$(2).v | sort > $(3)/netlist_ports.txt
	@test -s $(3)/netlist_ports.txt || { echo "handoff: FAIL $(2) netlist has no ports"; exit 1; }
	@awk '/^  PIN /{pin = $$2; supply = 0} /^    USE (POWER|GROUND) /{supply = 1} \
	  /^  END /{if (pin != "" && $$2 == pin) print (supply ? "supply " : "") pin; pin = ""}' $(1)/$(2).lef > $(3)/lef_pins.txt
	@grep -v '^supply ' $(3)/lef_pins.txt | sort | diff -q $(3)/netlist_ports.txt - > /dev/null \
	  || { echo "handoff: FAIL $(2).lef pins differ from the netlist's ports:"; \
	       grep -v '^supply ' $(3)/lef_pins.txt | sort | diff $(3)/netlist_ports.txt - | head -5; exit 1; }
	@for supply in VDD VSS; do grep -q -x "supply $$supply" $(3)/lef_pins.txt \
	  || { echo "handoff: FAIL $(2).lef has no supply pin $$supply"; exit 1; }; done
	@for corner in $(HANDOFF_CORNERS); do \
	  printf '%s\n' "read_liberty $(1)/$(2)_$$corner.lib" \
	    'foreach pin [get_lib_pins $(2)_'$$corner'/$(2)/*] { if {![$$pin is_bus]} { puts "port [get_name $$pin]" } }' \
	    | $(STA) /dev/stdin > $(3)/liberty_$$corner.log 2>&1 \
	    || { echo "handoff: FAIL the timer did not read $(2)_$$corner.lib"; tail -3 $(3)/liberty_$$corner.log; exit 1; }; \
	  sed -n 's/^port //p' $(3)/liberty_$$corner.log | sort | diff -q $(3)/netlist_ports.txt - > /dev/null \
	    || { echo "handoff: FAIL $(2)_$$corner.lib pins differ from the netlist's ports"; exit 1; }; \
	done
	@echo "handoff: $(2) LEF and $(words $(HANDOFF_CORNERS)) timing views match the netlist's $$(grep -c . $(3)/netlist_ports.txt) ports"
	@for mode in $(HANDOFF_MODES); do \
	  printf '%s\n' 'suppress_msg 1212' \
	    'foreach lib [glob $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*] { read_liberty $$lib }' \
	    'foreach memory {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39} { read_liberty $(KIT_LIB_DIR)/$$memory.lib }' \
	    $(foreach lib,$(4),'read_liberty $(lib)') \
	    'read_verilog $(1)/$(2).v' 'link_design $(2)' \
	    'if {[catch {read_sdc $(1)/$(2)_'$$mode'.sdc} message]} { puts "sdc: error $$message"; exit 1 }' \
	    'puts "sdc: [llength [all_clocks]] clocks"' \
	    | $(GRADE_ENV) $(STA) /dev/stdin > $(3)/sdc_$$mode.log 2>&1 \
	    || { echo "handoff: FAIL the timer did not read $(2)_$$mode.sdc"; grep -m 3 'sdc: error' $(3)/sdc_$$mode.log; exit 1; }; \
	  grep -q '^sdc: [1-9][0-9]* clocks$$' $(3)/sdc_$$mode.log \
	    || { echo "handoff: FAIL $(2)_$$mode.sdc defines no clock"; exit 1; }; \
	  ! grep -m 3 '$(2)_'$$mode'\.sdc line' $(3)/sdc_$$mode.log \
	    || { echo "handoff: FAIL $(2)_$$mode.sdc names objects that $(2).v does not hold"; exit 1; }; \
	done
	@echo "handoff: $(2) SDC of $(words $(HANDOFF_MODES)) modes read on the netlist without a warning"
endef

# both levels
# The flow's targets come first, so that make handoff builds every level
# from a clean checkout, unless HANDOFF_REBUILD is 0.
handoff: $(HANDOFF_FLOW) views-top $(PIPE_SDCS) $(HANDOFF_FLAT)
	$(call handoff_level,lpm_pipe)
	$(call handoff_level,lpm_top)
	@echo "handoff: PASS every file of $(HANDOFF_LEVELS) is in $(HANDOFF_BUILD)"

# the check on bad inputs
# Each case breaks one file of the partition's views; the target passes
# only when the check fails on every case. The SDC case names a port that the
# partition does not have.
HANDOFF_DEMO := $(HANDOFF_WORK)/demo
HANDOFF_DEMO_CASES := missing_pin broken_liberty unknown_port_sdc
.PHONY: handoff-check handoff-demo

handoff-check:
	$(call handoff_check,$(HANDOFF_CHECK_FOLDER),$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_FOLDER)/check)

handoff-demo: $(PIPE_VIEWS) $(PIPE_SDCS)
	@for case in $(HANDOFF_DEMO_CASES); do \
	  rm -rf $(HANDOFF_DEMO)/$$case && mkdir -p $(HANDOFF_DEMO)/$$case/check || exit 1; \
	  cp $(FLOW_BUILD)/lpm_pipe/6_final.v $(HANDOFF_DEMO)/$$case/lpm_pipe.v && cp $(PIPE_VIEWS) $(PIPE_SDCS) $(HANDOFF_DEMO)/$$case/ || exit 1; \
	done
	@awk '/^  PIN lk_valid$$/{skip = 1} !skip; /^  END lk_valid$$/{skip = 0}' $(FLOW_BUILD)/lpm_pipe/views/lpm_pipe.lef \
	  > $(HANDOFF_DEMO)/missing_pin/lpm_pipe.lef
	@head -c 200000 $(FLOW_BUILD)/lpm_pipe/views/lpm_pipe_tt.lib > $(HANDOFF_DEMO)/broken_liberty/lpm_pipe_tt.lib
	@echo 'set_input_delay 10.0 -clock [get_clocks {clk}] [get_ports {lk_spare}]' >> $(HANDOFF_DEMO)/unknown_port_sdc/lpm_pipe_shift.sdc
	@for case in $(HANDOFF_DEMO_CASES); do \
	  echo "demo: $$case"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check \
	    HANDOFF_CHECK_FOLDER=$(HANDOFF_DEMO)/$$case HANDOFF_CHECK_LEVEL=lpm_pipe; then \
	    echo "demo: FAIL the hand-off check passed $$case"; exit 1; fi; \
	done
	@echo "demo: PASS the hand-off check failed on every bad input"
