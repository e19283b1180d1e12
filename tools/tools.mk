# Tool commands

# tools
# The rest of the repository names these only through the variables below.
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr -no_init -no_splash -exit
PNR_SETTINGS ?= tools/router_settings.tcl
SIM ?= poppy
VERILATOR ?= verilator
YOSYS ?= yosys
PYTHON ?= python3
# The including Makefile gives GRADE, GRADE_SUFFIX (_1250 or empty) and
# GRADE_ENV (LPM_GRADE=1250 or empty) for the speed grade.
SYN_DIR := build/syn$(GRADE_SUFFIX)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# read a design description
# $(call design_list,LEVEL,KEY) is one list of the grade's design file of LEVEL, such as its files:
# designs/LEVEL.json, or designs/LEVEL_1250.json with GRADE=1250. A key that the file lacks, such as defines, is empty.
design_file = designs/$(1)$(GRADE_SUFFIX).json
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(call design_file,$(1)) $(2))

# stamp a stage's inputs
# The stamp holds the tool version and the SHA-256 of each input, and is rewritten only when that text changes.
# make then redoes a stage when the content of an input changes, never for a new date alone. An optional third
# argument is a line of settings that the stamp holds too.
define stamp_inputs
	@mkdir -p $(@D)
	@{ $(1) --version; sha256sum $(2); $(if $(3),echo "$(3)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: synth-pipe synth-top eqcheck-pipe eqcheck-top FORCE
.PRECIOUS: $(SYN_DIR)/%/synth.sha256
FORCE:

synth-pipe: $(SYN_DIR)/lpm_pipe/synth.v
synth-top: $(SYN_DIR)/lpm_top/synth.v

# synthesis inputs
# The grade's stamp also holds the grade and the design file's defines.
$(SYN_DIR)/%/synth.sha256: FORCE
	$(call stamp_inputs,$(GATESYN),$(call design_file,$*) $(call design_list,$*,files) $(wildcard rtl/*.vh) constraints/$*.sdc tools/synth.tcl /opt/signoff/sdc.tcl,$(if $(GRADE),grade $(GRADE); defines: $(or $(call design_list,$*,defines),none)))

# synthesise one level
# The log is kept beside the netlist; its last lines are shown. Each define of the design file is passed as
# -define NAME ahead of the sources.
$(SYN_DIR)/%/synth.v: $(SYN_DIR)/%/synth.sha256
	@echo "synth: $* from $(words $(call design_list,$*,files)) files$(if $(GRADE), of $(call design_file,$*))"
	@rm -rf $(SYN_DIR)/$*/stages
	@$(GRADE_ENV) $(GATESYN) tools/synth.tcl $* $(SYN_DIR)/$* $(firstword $(call design_list,$*,inc)) $(addprefix -define ,$(call design_list,$*,defines)) $(call design_list,$*,files) > $(SYN_DIR)/$*/synth.log 2>&1 || { tail -40 $(SYN_DIR)/$*/synth.log; exit 1; }
	@grep -E 'FLOW-040|worst slack|synth:' $(SYN_DIR)/$*/synth.log
	@cat $(SYN_DIR)/$*/counts.txt

# libraries for equivalence
# The slow-corner RVT and LVT views and SRAM views that synthesis reads, and the SLVT views that the 1,250 MHz grade's
# layout swaps cells to.
EQ_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
	$(addprefix $(KIT_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram7_2048x39.lib)
eq_comma := ,
EQ_LIBERTY_LIST := $(subst ' ','$(eq_comma) ',$(patsubst %,'%',$(EQ_LIBERTY)))

eqcheck-pipe: $(SYN_DIR)/eq_lpm_pipe/report.json
eqcheck-top: $(SYN_DIR)/eq_lpm_top/report.json

# prove a netlist equal to its RTL
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own folder, so each job runs in
# the real folder with its inputs in in/. Scan is held off and scan_out, tied low in the RTL and stitched later, is
# taken off both designs. At the top the partition stays a black box, proved at its own level.
# $(call eq_job,LEVEL,FOLDER,NETLIST) writes the reference and the netlist copy into FOLDER/in and runs
# tools/eqcheck_LEVEL.yaml in FOLDER, with the synthesis stages of LEVEL as hints.
define eq_job
	@test -s $(3) || { echo "eqcheck: no netlist $(3)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIBERTY)) $(if $(filter lpm_top,$(1)),--blackbox lpm_pipe) \
		--remove-port scan_out --threads 4 -I $(firstword $(call design_list,$(1),inc)) $(addprefix -D ,$(call design_list,$(1),defines)) \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(call design_list,$(1),files) \
		> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@perl -0pe 's/\bscan_out\s*,\s*(?=[^;]*\);)|,\s*scan_out\b(?=\s*\);)//; s/\boutput\s+(\[\d+:0\]\s+)?scan_out;/wire $$1scan_out;/' \
		$(3) > $(2)/in/net.v
	@cp -r $(SYN_DIR)/$(1)/stages $(2)/in/stages
	@sed "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" tools/eqcheck_$(1).yaml > $(2)/job.yaml
	@cd $$(readlink -f $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -1 run.log; if [ $$status -ne 0 ]; then mv report.json report.failed.json; fi; exit $$status
endef

# synthesised netlists
$(SYN_DIR)/eq_%/report.json: $(SYN_DIR)/%/synth.v tools/eqcheck_%.yaml
	@echo "eqcheck: $* netlist against its RTL"
	$(call eq_job,$*,$(SYN_DIR)/eq_$*,$(SYN_DIR)/$*/synth.v)

# final netlists
# The routed netlist beside the final layout, with stitched scan chains, clock trees and hold buffers, against the
# same RTL and job as the synthesised one. The layout stage writes the netlist with its database.
# Filler and tap cells stay in the copy: they have no pins, and eqcheck drops them and counts them in its verdict.
EQ_FINAL_DIR := $(SYN_DIR)/equiv_final
EQ_LAYOUT_DIR := build/flow$(GRADE_SUFFIX)
$(EQ_FINAL_DIR)/%/report.json: $(EQ_LAYOUT_DIR)/%/6_final.odb $(SYN_DIR)/%/synth.v tools/eqcheck_%.yaml
	@echo "eqcheck: $* final netlist against its RTL"
	$(call eq_job,$*,$(EQ_FINAL_DIR)/$*,$(EQ_LAYOUT_DIR)/$*/6_final.v)

# placed netlist
# The last netlist of the flow that CI runs: the partition after placement,
# with its scan chains stitched.
EQ_PLACE_DIR := $(SYN_DIR)/equiv_place
$(EQ_PLACE_DIR)/%/report.json: $(EQ_LAYOUT_DIR)/%/3_place.odb $(SYN_DIR)/%/synth.v tools/eqcheck_%.yaml
	@echo "eqcheck: $* placed netlist against its RTL"
	$(call eq_job,$*,$(EQ_PLACE_DIR)/$*,$(EQ_LAYOUT_DIR)/$*/3_place.v)

# names the rest of the repository uses
.PHONY: equiv-pipe equiv-top equiv-place-pipe equiv-final-pipe equiv-final-top equiv-final tools-check
equiv-pipe: eqcheck-pipe
equiv-top: eqcheck-top
equiv-place-pipe: $(EQ_PLACE_DIR)/lpm_pipe/report.json
equiv-final-pipe: $(EQ_FINAL_DIR)/lpm_pipe/report.json
equiv-final-top: $(EQ_FINAL_DIR)/lpm_top/report.json
equiv-final: equiv-final-pipe equiv-final-top

# the installed tools that the build needs
tools-check:
	@for tool in signoff $(GATESYN) $(EQCHECK) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(VERILATOR)) openroad; do \
	  command -v $$tool >/dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	  echo "tools: found $$tool"; \
	done

# four-state simulation of one bench run: $(call fourstate_run,FILE_LIST,TOP,SEED)
fourstate_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads $(BENCH_JOBS) --cache $(BENCH_BUILD)/fourstate/cache
