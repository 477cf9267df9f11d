# layout revision 3 (release 1.3): release 1.1's flow, in a build folder of its own, on the RTL
# of revision 2 with the deeper descriptor prefetch, inside the outline frozen at RTL freeze

REV3 := build/$(DESIGN)_rev3
REV3_SRC := $(REV3)/src
REV3_PATCHES := eco/rtl.patch eco/tb.patch eco/rev3_rtl.patch eco/rev3_tb.patch
REV3_CORE_UM := 190.404 228.690
REV3_VARS = BUILD=$(REV3) DESIGN_JSON=$(REV3_SRC)/design.json CORE_SIZE_UM="$(REV3_CORE_UM)" FINAL_ECO=eco/rev3_skew.tcl \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_rev3.toml CI_OUT=$(CI_OUT)/rev3

.PHONY: rev3-src rev3 rev3-signoff rev3-ci-function

# the RTL, bench and design.json of revision 3, patched copies of the frozen ones
$(eval $(call stamp,rev3_src,design.json $(shell jq -r '.files[]' design.json) tb/vanth_mwl_tb.sv $(REV3_PATCHES),,))
$(REV3_SRC)/design.json: $(STAMPS)/rev3_src.sum
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r rtl tb $(REV3_SRC)/
	for file in $(REV3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV3_SRC) < $$file || exit 1; done
	jq --arg src $(REV3_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .)' \
	  design.json > $@
rev3-src: $(REV3_SRC)/design.json

# the base's thread counts: placement single-threaded at fixed addresses (see base)
rev3: $(REV3_SRC)/design.json
	$(MAKE) spare NUM_THREADS=10 $(REV3_VARS)
	setarch x86_64 -R $(MAKE) place NUM_THREADS=1 $(REV3_VARS)
	$(MAKE) grt NUM_THREADS=10 $(REV3_VARS)
	$(MAKE) route eco gds NUM_THREADS=12 $(REV3_VARS)

# the whole sign-off; [frozen] compares ports, pins and outline with release 1.1's floorplan
rev3-signoff: rev3 $(BUILD)/floorplan.odb
	$(MAKE) signoff $(REV3_VARS)

# CI's function checks, with no prerequisite, since they run beside the flow after rev3-src
rev3-ci-function:
	$(MAKE) ci-function $(REV3_VARS)

# any other flow or CI target on revision 3, such as rev3-grt or rev3-ci-function
rev3-%: $(REV3_SRC)/design.json
	$(MAKE) $* $(REV3_VARS)
