# ECO 1: HANDOVER INTERRUPT (release 1.1)
# The change is made on the routed top of release 1.0, whose RTL, bench and flow stay as they are.
# eco/*.patch change a copy of the RTL and bench under build/; the layout stages below take the
# routed 1.0 top, put in the cones of the registers that the patched RTL changes, and route them.
ECO      = $(BUILD)/crenel_lcr_eco
ECO_SRC  = $(ECO)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)

# PATCHED SOURCES
# The copy's design file names the patched files; the bench data stay where they are.
$(ECO)/design.json: design.json $(call design_files,design.json) $(wildcard tb/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	jq --arg src $(ECO_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .bench.inc |= map($$src + "/" + .)' \
	$(ECO_SRC)/design.json > $@

.PHONY: eco-src
eco-src: $(ECO)/design.json

# SYNTHESIS
# The same script and settings as the top's synthesis, on the patched copy.
$(ECO)/synth.stamp: $(ECO)/design.json eco/rtl.patch $(call design_files,design.json) $(TOP_SDC) $(SYNTH_SCRIPT) \
	tools/tools.mk $(TOP_LIBS) $(TOP_SRAM_LEFS) FORCE
	@$(call stamp,crenel_lcr lcr_tile $(DONT_USE) $(SLOW_LIB) $(TOP_LIBS) $(TOP_SRAM_LEFS) $(SYNTH_RUN))

$(ECO)/synth.v: $(ECO)/synth.stamp
	jq -r '.files[]' $(ECO)/design.json > $(ECO)/synth.files
	LEVEL=crenel_lcr SYNTH_DIR=$(ECO) SYNTH_FILES=$(ECO)/synth.files SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOX=lcr_tile SYNTH_LIBS="$(SLOW_LIB) $(TOP_LIBS)" SYNTH_LEFS="$(CELL_LEF) $(TOP_SRAM_LEFS)" \
	$(SYNTH_RUN) > $(ECO)/synth.log 2>&1 || { tail -30 $(ECO)/synth.log; false; }
	@grep -h "Chip area\|^Total\|design area" $(ECO)/synth_cells.rpt | tail -2

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v
