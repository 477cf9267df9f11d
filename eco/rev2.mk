# layout revision 2 (release 1.2): an ECO on release 1.1's final database, which `make base`
# builds with release 1.1's flow as committed

REV2 := build/$(DESIGN)_rev2
REV2_SRC := $(REV2)/src
REV2_REPORTS := $(REV2)/reports
REV2_LOGS := $(REV2)/logs
ECO_THREADS ?= 12

.PHONY: base base-check rev2 rev2-src rev2-synth rev2-study rev2-faults rev2-views rev2-signoff ci-eco

# release 1.1's base: the placement stage runs single-threaded at fixed addresses, since
# optimize_mirroring breaks ties between nets of equal length in an order that follows their
# addresses, and with threads the heap's layout differs from run to run
base:
	$(MAKE) spare NUM_THREADS=10
	setarch x86_64 -R $(MAKE) place NUM_THREADS=1
	$(MAKE) grt NUM_THREADS=10
	$(MAKE) route eco NUM_THREADS=12
	$(MAKE) base-check

# the ECO is judged against run p17's database exactly, and stops on any other
base-check:
	cd $(BUILD) && sha256sum --check $(CURDIR)/eco/base.sha256

# the RTL, bench and design.json of revision 2, patched copies of the frozen ones
REV2_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
$(eval $(call stamp,rev2_src,design.json $(RTL_FILES) tb/vanth_mwl_tb.sv $(REV2_PATCHES),,))
$(REV2_SRC)/design.json: $(STAMPS)/rev2_src.sum
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	for file in $(REV2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV2_SRC) < $$file || exit 1; done
	jq --arg src $(REV2_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .)' \
	  design.json > $@
rev2-src: $(REV2_SRC)/design.json

# the frozen synthesis script on the patched RTL, for the equivalence check
$(eval $(call stamp,rev2_synth,$(STAMPS)/setup.sum $(FLOW_DIR)/synth.tcl $(REV2_SRC)/design.json,$(SYNTH_SETTINGS),$(REV2_SRC)/design.json))
$(REV2)/synth/synth.v: $(STAMPS)/rev2_synth.sum
	@mkdir -p $(@D)
	$(call run,rev2_synth,RTL_FILES="$$(jq -r '.files[]' $(REV2_SRC)/design.json)" MACROS="$(MACROS)" SYNTH_CORNER=$(SYNTH_CORNER) \
	  SYNTH_FLAVOUR=$(SYNTH_FLAVOUR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  OUT_DIR=$(@D) yosys -c $(FLOW_DIR)/synth.tcl)
rev2-synth: $(REV2)/synth/synth.v

# the logic change, the route of the changed nets with every other wire held, and the database
# made again from the spliced DEF
REV2_FILES := eco/change.py eco/wires.py eco/write_def.tcl eco/route.py eco/splice.py eco/corners.py eco/mend.sh eco/finish.tcl scripts/eco_netlist.py eco/base.sha256
$(eval $(call stamp,rev2,$(BUILD)/final.odb $(REV2_FILES),$(SIGNAL_LAYERS) $(CLOCK_LAYERS),$(BUILD)/final.odb))
$(REV2)/final.odb: $(STAMPS)/rev2.sum
	@mkdir -p $(REV2_REPORTS) $(REV2_LOGS)
	$(MAKE) base-check
	@start=$$(date +%s); \
	{ $(ODB_PYTHON) eco/change.py $(BUILD)/final.odb $(REV2)/edited.odb --lib $(LIB_DIR) \
	    --record $(REV2_REPORTS)/eco_record.json && \
	  INPUT_DB=$(REV2)/edited.odb OUTPUT_DEF=$(REV2)/edited.def $(OPENROAD) eco/write_def.tcl && \
	  openroad -no_splash -exit -python eco/route.py $(REV2)/edited.def $(REV2)/route.def --lib $(LIB_DIR) \
	    --record $(REV2_REPORTS)/eco_record.json --threads $(ECO_THREADS) \
	    --signal-layers $(SIGNAL_LAYERS) --clock-layers $(CLOCK_LAYERS) --report $(REV2_REPORTS)/eco_drc.rpt && \
	  python3 eco/splice.py $(REV2)/edited.def $(REV2)/route.def $(REV2)/spliced.def \
	    --record $(REV2_REPORTS)/eco_record.json && \
	  eco/mend.sh $(REV2) $(LIB_DIR) $(REV2_REPORTS)/eco_record.json $(REV2_REPORTS) $(ECO_THREADS) \
	    $(SIGNAL_LAYERS) $(CLOCK_LAYERS) && \
	  SPLICED_DEF=$(REV2)/mended.def RECORD=$(REV2_REPORTS)/eco_record.json OUTPUT_DB=$@ \
	    $(OPENROAD) eco/finish.tcl && \
	  openroad -no_splash -exit -threads 1 -python eco/corners.py check $@ \
	    --record $(REV2_REPORTS)/eco_record.json --report $(REV2_REPORTS)/corners_check.json; \
	} 2>&1 | tee $(REV2_LOGS)/eco.log && \
	echo "rev2 $$(( $$(date +%s) - start )) s" | tee $(REV2_REPORTS)/runtime_rev2.txt

$(REV2)/final.spef: $(REV2)/final.odb
	STA_CORNERS="$(CTS_CORNERS)" SDC=$(FLOW_SDC) INPUT_DB=$< SPEF=$@ REPORT=$(REV2_REPORTS)/eco_after.txt \
	  REPORTS_DIR=$(REV2_REPORTS) $(OPENROAD) $(FLOW_DIR)/eco_parasitics.tcl > $(REV2_LOGS)/parasitics.log 2>&1

$(REV2)/final.gds: $(REV2)/final.odb
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(REV2)/final.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(LIB_DIR)/tech.lef $(wildcard $(LIB_DIR)/lef/*.lef)) \
	  --gds $(wildcard $(LIB_DIR)/gds/*.gds) > $(REV2_LOGS)/gds.log 2>&1

rev2: $(REV2)/final.gds $(REV2)/final.spef

# the change's own check, seen to fail on each fault that change.py can wire in; the three
# single-threaded runs go side by side
rev2-faults: base-check
	@mkdir -p $(REV2)/faults
	for fault in hold-as-request grant-pair id-bit0; do \
	  { openroad -no_splash -exit -threads 1 -python eco/change.py $(BUILD)/final.odb $(REV2)/faults/$$fault.odb \
	      --lib $(LIB_DIR) --record $(REV2)/faults/$$fault.json --fault $$fault > $(REV2)/faults/$$fault.log 2>&1; \
	    echo $$? > $(REV2)/faults/$$fault.status; } & \
	done; \
	wait; \
	failed=0; \
	for fault in hold-as-request grant-pair id-bit0; do \
	  status=$$(cat $(REV2)/faults/$$fault.status); \
	  if [ $$status -eq 1 ] && grep -Eq "^eco: .*(is not the|does not)" $(REV2)/faults/$$fault.log; then \
	    echo "fault $$fault: caught: $$(grep '^eco: ' $(REV2)/faults/$$fault.log)"; \
	  else \
	    echo "fault $$fault: NOT caught (exit $$status), see $(REV2)/faults/$$fault.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# timing of the changed paths and of the paths through each tapped or new net, one corner a
# session: on the base for the feasibility study, on revision 2 for the ECO record
rev2-study: rev2
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  STA_CORNERS=$$corner INPUT_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC=constraints/func.sdc \
	    RECORD=$(REV2_REPORTS)/eco_record.json NETS=tapped REPORT=$(REV2_REPORTS)/study_base_$$lower.tsv \
	    $(OPENROAD) eco/study.tcl > $(REV2_LOGS)/study_base_$$lower.log 2>&1 || exit 1; \
	  STA_CORNERS=$$corner INPUT_DB=$(REV2)/final.odb SPEF=$(REV2)/final.spef SDC=constraints/func.sdc \
	    RECORD=$(REV2_REPORTS)/eco_record.json NETS="tapped changed" REPORT=$(REV2_REPORTS)/study_rev2_$$lower.tsv \
	    $(OPENROAD) eco/study.tcl > $(REV2_LOGS)/study_rev2_$$lower.log 2>&1 || exit 1; \
	done
	python3 eco/study.py $(REV2_REPORTS) > $(REV2_REPORTS)/study.txt && tail -1 $(REV2_REPORTS)/study.txt

# hand-off views of revision 2, each corner in a session of its own
REV2_VIEWS := $(REV2)/views
rev2-views: rev2
	@mkdir -p $(REV2_VIEWS)
	for corner in SS TT FF; do \
	  STA_CORNERS=$$corner INPUT_DB=$(REV2)/final.odb SDC=constraints/func.sdc VIEWS_DIR=$(REV2_VIEWS) \
	    $(OPENROAD) $(FLOW_DIR)/views.tcl > $(REV2_LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  STA_CORNERS=SS VIEWS_MODE=$$mode INPUT_DB=$(REV2)/final.odb SDC=constraints/$$mode.sdc VIEWS_DIR=$(REV2_VIEWS) \
	    $(OPENROAD) $(FLOW_DIR)/views.tcl > $(REV2_LOGS)/views_$$mode.log 2>&1 || exit 1; \
	done
	cp $(REV2)/final.gds $(REV2_VIEWS)/vanth_mwl.gds
	INPUT_DB=$(REV2)/final.odb IMAGE=$(REV2_REPORTS)/final_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui $(FLOW_DIR)/final_picture.tcl > $(REV2_LOGS)/final_picture.log 2>&1
	python3 scripts/check_views.py $(REV2_VIEWS) --odb $(REV2)/final.odb

# sign-off of revision 2: the command on its own configuration, then the project's scripts, the
# LEF against release 1.1's (outline and pins equal; the two view builds run one after the other,
# since two makes side by side race on the setup stamp), the
# change's own check on its faults, and the timing study of the changed and tapped paths
rev2-signoff: rev2 rev2-synth
	failed=0; \
	{ $(MAKE) rev2-views > $(REV2_LOGS)/views.log 2>&1 || { echo "make rev2-views failed, see $(REV2_LOGS)/views.log"; exit 1; }; \
	  $(MAKE) views > $(REV2_LOGS)/base_views.log 2>&1 || { echo "make views (release 1.1) failed, see $(REV2_LOGS)/base_views.log"; exit 1; }; } & views=$$!; \
	signoff run signoff/vanth_mwl_rev2.toml -j $(NUM_THREADS) $(RECORD) || failed=1; \
	wait $$views || failed=1; \
	python3 scripts/compare_lef.py $(VIEWS)/$(DESIGN).lef $(REV2_VIEWS)/$(DESIGN).lef \
	  > $(REV2_REPORTS)/lef_compare.txt; status=$$?; cat $(REV2_REPORTS)/lef_compare.txt; [ $$status -eq 0 ] || failed=1; \
	python3 eco/report.py $(BUILD) $(REV2) --record $(REV2_REPORTS)/eco_record.json \
	  > $(REV2_REPORTS)/eco_report.txt && cat $(REV2_REPORTS)/eco_report.txt || failed=1; \
	python3 scripts/check_no_256x128.py $(REV2)/synth/synth.v $(REV2_VIEWS)/vanth_mwl.v $(LIB_DIR) || failed=1; \
	python3 scripts/reset_x_sim.py $(REV2_VIEWS)/vanth_mwl.v --work $(REV2)/reset_x_final || failed=1; \
	python3 scripts/scan_shift_sim.py $(REV2)/final.odb --chains $(BUILD)/scan_chains.json --work $(REV2)/scan_shift_final || failed=1; \
	python3 scripts/slvt_share.py $(REV2)/final.odb || failed=1; \
	python3 scripts/check_floorplan.py $(REV2)/final.odb --settings flow/config.mk --chains $(BUILD)/scan_chains.json || failed=1; \
	python3 scripts/check_spares.py $(REV2)/final.odb --settings flow/config.mk --start $(BUILD)/final.odb \
	  --used $(REV2_REPORTS)/eco_record.json || failed=1; \
	$(MAKE) rev2-faults > $(REV2_LOGS)/faults.log 2>&1 || failed=1; cat $(REV2_LOGS)/faults.log; \
	$(MAKE) rev2-study > $(REV2_LOGS)/study.log 2>&1 || failed=1; cat $(REV2_LOGS)/study.log; \
	exit $$failed

# revision 2's bench on the patched RTL, and the mutants of the new logic
ci-eco: rev2-src
	signoff run signoff/vanth_mwl_rev2.toml --only lock,design,bench -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/rev2
	python3 scripts/eco_mutants.py --jobs 4 --work $(CI_OUT)/eco_mutants
