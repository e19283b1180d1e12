# Result table placement trial

# Run from the repository: make -f flow/trial/Makefile ORIENT=R90
# ORIENT is R0 (upright) or a turned one (R90, MXR90, R270, MYR90).
# GRID is top (the top's grid) or flat (M6 straps over the macros).
# ALIGN 0 leaves turned pins where place_macro puts them.
# RUN names the build folder and the picture.
ORIENT ?= R90
GRID ?= top
ALIGN ?= 1
ROUTE_OPTIONS ?=
RUN ?= $(ORIENT)
THREADS ?= 4
BUILD := build/trial
KIT := $(FLOW_HOME)/platforms/asap7
LIB := $(KIT)/lib/NLDM
SYNTH ?= yosys
# the router's command comes from the tools include
include tools/tools.mk
ROUTER ?= $(PNR)
PICTURE ?= openroad

.PHONY: all synth route picture clean

all: route picture

synth: $(BUILD)/rt_trial.v

route: $(BUILD)/$(RUN)/route.def

picture: doc/img/rt_trial_$(RUN).png

# run-time copies of the slow libraries
# Synthesis reads plain text, so the RVT views are unpacked and joined.
$(BUILD)/lib/cells.lib:
	@mkdir -p $(@D)
	zcat $(LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > $(@D)/simple.lib
	zcat $(LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $(@D)/invbuf.lib
	cp $(LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(@D)/seq.lib
	cp $(LIB)/fakeram7_2048x39.lib $(@D)/fakeram7_2048x39.lib
	python3 flow/trial/join_libs.py $(@D)/simple.lib $(@D)/invbuf.lib $(@D)/seq.lib > $@

# synthesis
$(BUILD)/rt_trial.v: flow/trial/rt_trial.v flow/trial/synth.ys $(BUILD)/lib/cells.lib
	@echo "trial: synthesis"
	TMPDIR=/tmp $(SYNTH) -q -l $(BUILD)/synth.log -s flow/trial/synth.ys

# place and route
$(BUILD)/$(RUN)/route.def: $(BUILD)/rt_trial.v flow/trial/trial.tcl flow/trial/rt_trial.sdc
	@mkdir -p $(@D)
	@echo "trial: place and route, $(RUN)"
	TRIAL_RUN=$(RUN) TRIAL_ORIENT=$(ORIENT) TRIAL_THREADS=$(THREADS) TRIAL_GRID=$(GRID) \
	  TRIAL_ALIGN=$(ALIGN) TRIAL_ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	  /usr/bin/time -f "trial: %e s wall, %M kB" \
	  $(ROUTER) -exit flow/trial/trial.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@tail -25 $(@D)/route.log

# picture
doc/img/rt_trial_$(RUN).png: $(BUILD)/$(RUN)/route.def flow/trial/picture.tcl
	@mkdir -p $(@D)
	TRIAL_RUN=$(RUN) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init flow/trial/picture.tcl > $(BUILD)/$(RUN)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
