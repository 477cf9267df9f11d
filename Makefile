SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk

FLOW_DIR := flow
BUILD := build/$(DESIGN)
LIB_DIR := $(BUILD)/lib
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
DESIGN_JSON ?= design.json

# a scripted ECO on the final database, for a layout that needs one, writes final_eco.*
FINAL_ECO ?=
FINAL := $(BUILD)/$(if $(FINAL_ECO),final_eco,final)
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
ODB_PYTHON := openroad -no_splash -exit -threads $(NUM_THREADS) -python

export FLOW_DIR LIB_DIR PLATFORM_DIR DESIGN NUM_THREADS
export REPORTS_DIR := $(REPORTS)

.DELETE_ON_ERROR:
.PHONY: all setup synth floorplan pdn scan spare place groute cts grt route eco gds ci-flow model clean-flow FORCE
all: groute

setup: $(LIB_DIR)/done
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
spare: $(BUILD)/spared.odb
place: $(BUILD)/placed.odb
groute: $(BUILD)/groute.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb
gds: $(FINAL).gds

# the flow through global placement, scan stitching and the spare gates, with its checks
ci-flow: $(BUILD)/spared.odb

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/final.* $(BUILD)/synth.v $(STAMPS) $(LOGS) $(REPORTS)

# a stage runs again when the content of its inputs or settings changes, not their dates;
# the stages it reads are brought up to date first
define stamp
$(STAMPS)/$(1).sum: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a stage with its log, and keep its run time
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	{ $(2); } 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/runtime_$(1).txt
endef

SETUP_SETTINGS := $(CELL_FLAVOURS) $(CORNERS) $(MACROS) $(WITHDRAWN_MACROS) $(PLATFORM_DIR)
$(eval $(call stamp,setup,$(FLOW_DIR)/setup_lib.py,$(SETUP_SETTINGS)))
$(LIB_DIR)/done: $(STAMPS)/setup.sum
	$(call run,setup,python3 $(FLOW_DIR)/setup_lib.py --platform $(PLATFORM_DIR) --out $(LIB_DIR) \
	  --flavours $(CELL_FLAVOURS) --corners $(CORNERS) --macros $(MACROS) --withdrawn $(WITHDRAWN_MACROS))
	touch $@

SYNTH_SETTINGS := $(SYNTH_CORNER) $(SYNTH_FLAVOUR) $(SYNTH_DONT_USE) $(CLOCK_PERIOD_PS)
$(eval $(call stamp,synth,$(STAMPS)/setup.sum $(FLOW_DIR)/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_SETTINGS),$(LIB_DIR)/done))
$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call run,synth,RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" SYNTH_CORNER=$(SYNTH_CORNER) \
	  SYNTH_FLAVOUR=$(SYNTH_FLAVOUR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  OUT_DIR=$(BUILD) yosys -c $(FLOW_DIR)/synth.tcl)

FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(FACING_CHANNEL) \
  $(RASTER_GAP) $(PIN_PITCH) $(TAP_DISTANCE)$(if $(CORE_SIZE_UM), core $(CORE_SIZE_UM))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,common.tcl floorplan.tcl \
  place_macros.py place_pins.py taps.tcl),$(FLOORPLAN_SETTINGS),$(BUILD)/synth.v))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,floorplan,STA_CORNERS=$(SYNTH_CORNER) NETLIST=$(BUILD)/synth.v SDC=$(FLOW_SDC) \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_MARGIN=$(CORE_MARGIN) CORE_SIZE_UM="$(CORE_SIZE_UM)" \
	  OUTPUT_DB=$(BUILD)/floorplan_outline.odb $(OPENROAD) $(FLOW_DIR)/floorplan.tcl && \
	  $(ODB_PYTHON) $(FLOW_DIR)/place_macros.py $(BUILD)/floorplan_outline.odb $(BUILD)/floorplan_macros.odb \
	    --halo $(MACRO_HALO) --channel $(FACING_CHANNEL) --raster-gap $(RASTER_GAP) && \
	  $(ODB_PYTHON) $(FLOW_DIR)/place_pins.py $(BUILD)/floorplan_macros.odb $(BUILD)/floorplan_pins.odb \
	    --pitch $(PIN_PITCH) && \
	  INPUT_DB=$(BUILD)/floorplan_pins.odb OUTPUT_DB=$@ TAP_DISTANCE=$(TAP_DISTANCE) MACRO_HALO=$(MACRO_HALO) \
	    $(OPENROAD) $(FLOW_DIR)/taps.tcl)

PDN_SETTINGS := $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_M7_PITCH) $(PDN_MACRO_M5_PITCH) $(PDN_MACRO_M6_PITCH) $(MACRO_HALO)
$(eval $(call stamp,pdn,$(BUILD)/floorplan.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pdn.tcl,$(PDN_SETTINGS),$(BUILD)/floorplan.odb))
$(BUILD)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run,pdn,INPUT_DB=$(BUILD)/floorplan.odb OUTPUT_DB=$@ MACRO_HALO=$(MACRO_HALO) \
	  PDN_M5_PITCH=$(PDN_M5_PITCH) PDN_M6_PITCH=$(PDN_M6_PITCH) PDN_M7_PITCH=$(PDN_M7_PITCH) \
	  PDN_MACRO_M5_PITCH=$(PDN_MACRO_M5_PITCH) PDN_MACRO_M6_PITCH=$(PDN_MACRO_M6_PITCH) \
	  $(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(eval $(call stamp,scan,$(BUILD)/pdn.odb $(BUILD)/synchronizers.txt $(FLOW_DIR)/scan_common.py $(FLOW_DIR)/scan_swap.py,,$(BUILD)/pdn.odb))
$(BUILD)/scan.odb: $(STAMPS)/scan.sum
	$(call run,scan,$(ODB_PYTHON) $(FLOW_DIR)/scan_swap.py $(BUILD)/pdn.odb $@ \
	  --synchronizers $(BUILD)/synchronizers.txt --report $(REPORTS)/scan_swap.txt)

PLACE_ENV = STA_CORNERS=$(PLACE_CORNER) SDC=$(FLOW_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS)
GPLACE_SETTINGS := $(PLACE_CORNER) $(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(CELL_PAD) $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
$(eval $(call stamp,gplace,$(BUILD)/scan.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place_global.tcl,$(GPLACE_SETTINGS),$(BUILD)/scan.odb))
$(BUILD)/gplace.odb: $(STAMPS)/gplace.sum
	$(call run,gplace,$(PLACE_ENV) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) \
	  CELL_PAD=$(CELL_PAD) PLACE_DONT_USE="$(PLACE_DONT_USE)" \
	  INPUT_DB=$(BUILD)/scan.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/place_global.tcl)

$(eval $(call stamp,stitch,$(BUILD)/gplace.odb $(FLOW_DIR)/scan_common.py $(FLOW_DIR)/scan_stitch.py,$(SCAN_CORE_CHAINS),$(BUILD)/gplace.odb))
$(BUILD)/stitched.odb: $(STAMPS)/stitch.sum
	$(call run,stitch,$(ODB_PYTHON) $(FLOW_DIR)/scan_stitch.py $(BUILD)/gplace.odb $@ \
	  --synchronizers $(BUILD)/synchronizers.txt --core-chains $(SCAN_CORE_CHAINS) \
	  --chains-json $(BUILD)/scan_chains.json)

SPARE_SETTINGS := $(SPARE_CELLS) $(SPARE_PITCH) $(SPARE_FIELD)
$(eval $(call stamp,spare,$(BUILD)/stitched.odb $(FLOW_DIR)/spare_gates.py,$(SPARE_SETTINGS),$(BUILD)/stitched.odb))
$(BUILD)/spared.odb: $(STAMPS)/spare.sum
	$(call run,spare,$(ODB_PYTHON) $(FLOW_DIR)/spare_gates.py $(BUILD)/stitched.odb $@ \
	  --cells $(SPARE_CELLS) --pitch $(SPARE_PITCH) --field $(SPARE_FIELD) --report $(REPORTS)/spare_gates.txt)

PLACE_SETTINGS := $(PLACE_CORNER) $(PLACE_DONT_USE) $(SETUP_MARGIN_PS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
$(eval $(call stamp,place,$(BUILD)/spared.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place_repair.tcl,$(PLACE_SETTINGS),$(BUILD)/spared.odb))
$(BUILD)/placed.odb: $(STAMPS)/place.sum
	$(call run,place,$(PLACE_ENV) PLACE_DONT_USE="$(PLACE_DONT_USE)" SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) \
	  INPUT_DB=$(BUILD)/spared.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/place_repair.tcl)

GROUTE_SETTINGS := $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2) $(ROUTE_ADJUSTMENT_M3)
$(eval $(call stamp,groute,$(BUILD)/placed.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/groute.tcl \
  $(FLOW_DIR)/pictures.tcl $(FLOW_DIR)/crossing_report.py,$(GROUTE_SETTINGS),$(BUILD)/placed.odb))
$(BUILD)/groute.odb: $(STAMPS)/groute.sum
	$(call run,groute,$(PLACE_ENV) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_ADJUSTMENT_M2=$(ROUTE_ADJUSTMENT_M2) ROUTE_ADJUSTMENT_M3=$(ROUTE_ADJUSTMENT_M3) \
	  INPUT_DB=$(BUILD)/placed.odb OUTPUT_DB=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -gui $(FLOW_DIR)/groute.tcl && \
	  $(ODB_PYTHON) $(FLOW_DIR)/crossing_report.py $@ --report $(REPORTS)/m6_crossing.txt)

CTS_SETTINGS := $(CTS_CORNERS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_BUFFER_DISTANCE) $(CTS_TREE_ARGS) $(CTS_MAX_WIRE_LENGTH) $(CTS_PORT_EARLY_PS) $(CTS_PORT_BUFFER) $(CTS_SRAM_BUFFER) $(CTS_SRAM_BUFFER_PS) $(CTS_SRAM_LEAD_PS) $(CTS_SRAM_TOLERANCE_PS) $(CTS_SRAM_READ_LEAD_PS) $(CTS_CLOCK_SLEW_PS) $(CTS_SLEW_BUFFER) $(PLACE_DONT_USE) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS)
$(eval $(call stamp,cts,$(BUILD)/placed.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/eco_clock_slew.tcl,$(CTS_SETTINGS),$(BUILD)/placed.odb))
$(BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(call run,cts,STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  PLACE_DONT_USE="$(PLACE_DONT_USE)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
	  CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CTS_TREE_ARGS="$(CTS_TREE_ARGS)" CTS_MAX_WIRE_LENGTH=$(CTS_MAX_WIRE_LENGTH) CTS_PORT_EARLY_PS=$(CTS_PORT_EARLY_PS) CTS_PORT_BUFFER=$(CTS_PORT_BUFFER) CTS_SRAM_BUFFER=$(CTS_SRAM_BUFFER) CTS_SRAM_BUFFER_PS=$(CTS_SRAM_BUFFER_PS) CTS_SRAM_LEAD_PS=$(CTS_SRAM_LEAD_PS) \
	  CTS_SRAM_TOLERANCE_PS=$(CTS_SRAM_TOLERANCE_PS) CTS_SRAM_READ_LEAD_PS=$(CTS_SRAM_READ_LEAD_PS) CTS_CLOCK_SLEW_PS=$(CTS_CLOCK_SLEW_PS) CTS_SLEW_BUFFER=$(CTS_SLEW_BUFFER) \
	  SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	  INPUT_DB=$(BUILD)/placed.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/cts.tcl)

GRT_SETTINGS := $(CTS_CORNERS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2) $(ROUTE_ADJUSTMENT_M3) \
  $(PLACE_DONT_USE) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(GRT_CLOCK_SLEW_PS) $(GRT_SLEW_BUFFER)
$(eval $(call stamp,grt,$(BUILD)/cts.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/eco_clock_slew.tcl $(FLOW_DIR)/grt_clock_slew.tcl,$(GRT_SETTINGS),$(BUILD)/cts.odb))
$(BUILD)/grt.odb: $(STAMPS)/grt.sum
	$(call run,grt,STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_ADJUSTMENT_M2=$(ROUTE_ADJUSTMENT_M2) ROUTE_ADJUSTMENT_M3=$(ROUTE_ADJUSTMENT_M3) \
	  PLACE_DONT_USE="$(PLACE_DONT_USE)" SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	  GRT_CLOCK_SLEW_PS=$(GRT_CLOCK_SLEW_PS) GRT_SLEW_BUFFER=$(GRT_SLEW_BUFFER) INPUT_DB=$(BUILD)/cts.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/grt.tcl)

ROUTE_SETTINGS := $(CTS_CORNERS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_END_ITER)
$(eval $(call stamp,route,$(BUILD)/grt.odb $(FLOW_SDC) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl,$(ROUTE_SETTINGS),$(BUILD)/grt.odb))
$(BUILD)/routed.odb: $(STAMPS)/route.sum
	$(call run,route,STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  ROUTE_END_ITER=$(ROUTE_END_ITER) INPUT_DB=$(BUILD)/grt.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/route.tcl)

# timing ECO on the routed database: extraction in a session of its own, then repair, a new
# route of the changed nets only (every net if that route keeps stopping), and fill, then the
# slack of the result from its own extraction
ECO_SETTINGS := $(CTS_CORNERS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_END_ITER) $(PLACE_DONT_USE) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) \
  $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_BUFFER) $(ECO_ROUTE_RETRIES)
$(eval $(call stamp,eco,$(BUILD)/routed.odb $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,common.tcl eco_parasitics.tcl eco_slack.tcl eco.tcl eco_clock_slew.tcl eco_fallback.tcl fill_write.tcl),$(ECO_SETTINGS),$(BUILD)/routed.odb))
$(BUILD)/final.odb: $(STAMPS)/eco.sum
	$(call run,eco,export STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) && \
	  INPUT_DB=$(BUILD)/routed.odb SPEF=$(BUILD)/routed.spef REPORT=$(REPORTS)/eco_before.txt \
	    $(OPENROAD) $(FLOW_DIR)/eco_parasitics.tcl && \
	  { SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	    PLACE_DONT_USE="$(PLACE_DONT_USE)" ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	    ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	    ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
	    ROUTE_DRC=$(REPORTS)/route_drc.rpt SPEF=$(BUILD)/routed.spef INPUT_DB=$(BUILD)/routed.odb OUTPUT_DB=$@ \
	    $(OPENROAD) $(FLOW_DIR)/eco.tcl || \
	  INPUT_DB=$(BUILD)/routed.odb OUTPUT_DB=$@ $(OPENROAD) $(FLOW_DIR)/eco_fallback.tcl; } && \
	  INPUT_DB=$@ SPEF=$(BUILD)/final.spef REPORT=$(REPORTS)/eco_after.txt \
	    $(OPENROAD) $(FLOW_DIR)/eco_parasitics.tcl)

ifneq ($(FINAL_ECO),)
$(eval $(call stamp,final_eco,$(BUILD)/final.odb $(FLOW_SDC) $(FINAL_ECO) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_parasitics.tcl,$(CTS_CORNERS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_END_ITER),$(BUILD)/final.odb))
$(FINAL).odb: $(STAMPS)/final_eco.sum
	$(call run,final_eco,export STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) && \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	    INPUT_DB=$(BUILD)/final.odb OUTPUT_DB=$@ $(OPENROAD) $(FINAL_ECO) && \
	  INPUT_DB=$@ SPEF=$(FINAL).spef REPORT=$(REPORTS)/final_eco_after.txt \
	    $(OPENROAD) $(FLOW_DIR)/eco_parasitics.tcl)
endif

$(eval $(call stamp,gds,$(FINAL).odb $(FLOW_DIR)/gds.py,,$(FINAL).odb))
$(FINAL).gds: $(STAMPS)/gds.sum
	$(call run,gds,$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FINAL).def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(LIB_DIR)/tech.lef $(wildcard $(LIB_DIR)/lef/*.lef)) \
	  --gds $(wildcard $(LIB_DIR)/gds/*.gds))

# the macro origin table of the bank map, from the floorplan database (RUN names the run)
.PHONY: bank-map
bank-map: $(BUILD)/floorplan.odb
	$(ODB_PYTHON) scripts/bank_map_origins.py $< doc/bank_map_origins.rst --run $(RUN)

# continuous integration: the steps and their summary are in scripts/ci.sh
CI_OUT := build/ci
.PHONY: ci ci-tests ci-function ci-netlist ci-floorplan ci-early
ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

ci-tests:
	python3 -m pytest -q tests

CI_SIGNOFF_CORES ?= 6

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/function

ci-netlist: $(BUILD)/synth.v
	python3 scripts/check_no_256x128.py $(BUILD)/synth.v $(LIB_DIR)
	python3 scripts/reset_x_sim.py $(BUILD)/synth.v --work $(CI_OUT)/reset_x_sim

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py $(BUILD)/spared.odb --settings flow/config.mk --chains $(BUILD)/scan_chains.json
	python3 scripts/check_spares.py $(BUILD)/spared.odb --settings flow/config.mk

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/spared.odb -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/early

# hand-off views, each corner timed in a session of its own
VIEWS := $(BUILD)/views
.PHONY: views signoff
views: $(FINAL).odb $(FINAL).gds
	@mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  STA_CORNERS=$$corner INPUT_DB=$(FINAL).odb SDC=constraints/func.sdc VIEWS_DIR=$(VIEWS) \
	    $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  STA_CORNERS=SS VIEWS_MODE=$$mode INPUT_DB=$(FINAL).odb SDC=constraints/$$mode.sdc VIEWS_DIR=$(VIEWS) \
	    $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOGS)/views_$$mode.log 2>&1 || exit 1; \
	done
	cp $(FINAL).gds $(VIEWS)/vanth_mwl.gds
	INPUT_DB=$(FINAL).odb IMAGE=$(REPORTS)/final_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui $(FLOW_DIR)/final_picture.tcl > $(LOGS)/final_picture.log 2>&1
	python3 scripts/check_views.py $(VIEWS) --odb $(FINAL).odb

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# the whole sign-off from a clean checkout: the command, then the project's own scripts;
# RECORD=--record writes the run's figures to runs/signoff.csv; the views are built beside the command
signoff: $(FINAL).gds
	failed=0; \
	$(MAKE) views > $(LOGS)/views.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(RECORD) || failed=1; \
	wait $$views || { echo "make views failed, see $(LOGS)/views.log"; failed=1; }; \
	python3 scripts/check_no_256x128.py $(BUILD)/synth.v $(VIEWS)/vanth_mwl.v $(LIB_DIR) || failed=1; \
	python3 scripts/reset_x_sim.py $(VIEWS)/vanth_mwl.v --work $(BUILD)/reset_x_final || failed=1; \
	python3 scripts/scan_shift_sim.py $(FINAL).odb --chains $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift_final || failed=1; \
	python3 scripts/slvt_share.py $(FINAL).odb || failed=1; \
	python3 scripts/check_floorplan.py $(FINAL).odb --settings flow/config.mk --chains $(BUILD)/scan_chains.json || failed=1; \
	python3 scripts/check_spares.py $(FINAL).odb --settings flow/config.mk --start $(BUILD)/spared.odb || failed=1; \
	python3 scripts/check_eco.py $(REPORTS)/eco_changes.txt --cell-aim $(ECO_CELL_AIM) || failed=1; \
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  STA_CORNERS=$$corner SPEF=$(VIEWS)/vanth_mwl_$$lower.spef INPUT_DB=$(FINAL).odb SDC=constraints/func.sdc \
	    REPORT=$(REPORTS)/clock_tree_$$corner.txt $(OPENROAD) scripts/clock_tree.tcl > $(LOGS)/clock_tree_$$corner.log 2>&1 \
	    && cat $(REPORTS)/clock_tree_$$corner.txt || { echo "clock tree report at $$corner failed, see $(LOGS)/clock_tree_$$corner.log"; failed=1; }; \
	  STA_CORNERS=$$corner SPEF=$(VIEWS)/vanth_mwl_$$lower.spef INPUT_DB=$(FINAL).odb SDC=constraints/func.sdc \
	    REPORT=$(REPORTS)/interface_timing_$$corner.txt $(OPENROAD) scripts/interface_timing.tcl > $(LOGS)/interface_timing_$$corner.log 2>&1 \
	    && cat $(REPORTS)/interface_timing_$$corner.txt || { echo "interface timing at $$corner failed, see $(LOGS)/interface_timing_$$corner.log"; failed=1; }; \
	done; \
	for stage in "cts placement" "grt global_routing" "routed $(BUILD)/routed.spef"; do \
	  set -- $$stage; \
	  STA_CORNERS=TT SPEF=$$2 INPUT_DB=$(BUILD)/$$1.odb SDC=constraints/func.sdc REPORT=$(REPORTS)/clock_slew_$$1.txt \
	    $(OPENROAD) scripts/clock_slew_pins.tcl > $(LOGS)/clock_slew_$$1.log 2>&1 \
	    || { echo "clock pin slew at $$1 failed, see $(LOGS)/clock_slew_$$1.log"; failed=1; }; \
	done; \
	python3 scripts/clock_slew_pins.py cts=$(REPORTS)/clock_slew_cts.txt grt=$(REPORTS)/clock_slew_grt.txt \
	  routed=$(REPORTS)/clock_slew_routed.txt --threshold $(ECO_CLOCK_SLEW_PS) > $(REPORTS)/clock_slew_pins.txt \
	  && cat $(REPORTS)/clock_slew_pins.txt || { cat $(REPORTS)/clock_slew_pins.txt; failed=1; }; \
	exit $$failed

# layout revision 2, an ECO on this flow's final database
include eco/rev2.mk

# layout revision 3, a new layout of the patched RTL
include eco/rev3.mk
