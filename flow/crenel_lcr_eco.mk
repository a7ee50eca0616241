# FUNCTIONAL ECO ON THE ROUTED TOP
# A change is made on the routed top of the current release, whose RTL, bench and flow stay as they
# are. ECO_PATCH names a patch of rtl/ (and tb/ if the bench changes too), which is applied to a copy
# under build/; the layout stages below take the routed top, put in the cones of the registers that
# the patched RTL changes, and route them. Release 1.1 was made so, as ECO 1 on the routed 1.0 top.
ECO      = $(BUILD)/crenel_lcr_eco
ECO_SRC  = $(ECO)/src
ECO_PATCH ?=
ECO_PATCHES = $(ECO_PATCH)

# The ECO's name prefixes its new cells and nets, so that a later ECO on the same database can tell
# them from its own. It follows the first patch's file name unless it is given.
ECO_NAME ?= $(basename $(notdir $(firstword $(ECO_PATCHES))))

$(ECO)/name: FORCE
	@echo '$(ECO_NAME)' | grep -qx '[A-Za-z][A-Za-z0-9_]*' || { echo "ECO_NAME '$(ECO_NAME)' is no plain name"; false; }
	@mkdir -p $(@D) && echo '$(ECO_NAME)' > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
# The copy's design file names the patched files; the bench data stay where they are.
$(ECO)/design.json.inputs: design.json $(call design_files,design.json) $(wildcard tb/*) $(ECO_PATCHES) FORCE
	@$(call stamp,$(ECO_PATCHES))

$(ECO)/design.json: $(ECO)/design.json.inputs
	@test -n "$(ECO_PATCHES)" || { echo "ECO_PATCH names no patch"; false; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	jq --arg src $(ECO_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .bench.inc |= map($$src + "/" + .)' \
	$(ECO_SRC)/design.json > $@

.PHONY: eco-src
eco-src: $(ECO)/design.json

# SYNTHESIS
# The same script and settings as the top's synthesis, on the patched copy.
$(ECO)/synth.stamp: $(ECO)/design.json $(ECO_PATCHES) $(call design_files,design.json) $(TOP_SDC) $(SYNTH_SCRIPT) \
	tools/tools.mk $(TOP_LIBS) $(TOP_SRAM_LEFS) FORCE
	@$(call stamp,crenel_lcr lcr_tile $(DONT_USE) $(SLOW_LIB) $(TOP_LIBS) $(TOP_SRAM_LEFS) $(SYNTH_RUN) $(LAYOUT_PERIOD))

$(ECO)/synth.v: $(ECO)/synth.stamp
	jq -r '.files[]' $(ECO)/design.json > $(ECO)/synth.files
	CORE_PERIOD=$(LAYOUT_PERIOD) LEVEL=crenel_lcr SYNTH_DIR=$(ECO) SYNTH_FILES=$(ECO)/synth.files SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOX=lcr_tile SYNTH_LIBS="$(SLOW_LIB) $(TOP_LIBS)" SYNTH_LEFS="$(CELL_LEF) $(TOP_SRAM_LEFS)" \
	$(SYNTH_RUN) > $(ECO)/synth.log 2>&1 || { tail -30 $(ECO)/synth.log; false; }
	@grep -h "Chip area\|^Total\|design area" $(ECO)/synth_cells.rpt | tail -2

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

# CONES
# The registers whose logic the patch changes, found by comparing the two synthesized netlists, and
# their cones as edits for the routed database.
ECO_CONE_LIBS = $(SLOW_LIB) $(TOP_LIBS)

$(ECO)/edits.tcl.inputs: $(TOP)/synth.v $(ECO)/synth.v flow/crenel_lcr_eco/cones.py $(ECO)/name $(ECO_CONE_LIBS) FORCE
	@$(call stamp,)

$(ECO)/edits.tcl: $(ECO)/edits.tcl.inputs
	python3 flow/crenel_lcr_eco/cones.py --old $(TOP)/synth.v --new $(ECO)/synth.v $(ECO_CONE_LIBS:%=--lib %) \
	--prefix $(ECO_NAME)_ -o $@.new > $(ECO)/cones.log 2>&1 || { tail -20 $(ECO)/cones.log; false; }
	mv $@.new $@
	@tail -1 $(ECO)/cones.log

# LAYOUT
# Every stage reads both corners, as the routed stages of the top do.
$(eval $(call stage,crenel_lcr_eco,1_cones,flow/crenel_lcr_eco/cones.tcl,$(TOP)/final.odb $(ECO)/edits.tcl,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))

ECO_STAGES = 1_cones 2_route 3_repair final
$(ECO_STAGES:%=$(ECO)/%.stamp): flow/corners.tcl flow/crenel_lcr/reports.tcl $(TOP_FAST_LIBS) $(ECO)/name
$(ECO_STAGES:%=$(ECO)/%.odb): export FAST_LIBS = $(TOP_FAST_LIBS)
$(ECO_STAGES:%=$(ECO)/%.odb): export ECO_NAME := $(ECO_NAME)
$(ECO)/1_cones.odb: export ECO_START = $(TOP)/final.odb
$(ECO)/1_cones.odb: export ECO_EDITS = $(ECO)/edits.tcl

.PHONY: eco-cones
eco-cones: $(ECO)/1_cones.odb
$(eval $(call stage,crenel_lcr_eco,2_route,flow/crenel_lcr_eco/route.tcl,$(ECO)/1_cones.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr_eco,3_repair,flow/crenel_lcr_eco/repair.tcl,$(ECO)/2_route.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr_eco,final,flow/crenel_lcr_eco/final.tcl,$(ECO)/3_repair.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(ECO)/final.stamp: flow/crenel_lcr/early_branch.tcl

.PHONY: eco-route eco-final
eco-route: $(ECO)/2_route.odb
eco-final: $(ECO)/final.odb

# GDS
# Merged and filled as the top is, with the same tile.
$(ECO)/unfilled.gds.inputs: $(ECO)/final.odb flow/gds.py $(TOP_GDS_INPUTS) $(TOP_LEFS) FORCE
	@$(call stamp,$(GDS_MERGE) $(TOP_BLOCKS))

$(ECO)/unfilled.gds: $(ECO)/unfilled.gds.inputs
	$(GDS_MERGE) --def $(ECO)/final.def $(TOP_LEFS:%=--lef %) $(TOP_GDS_INPUTS:%=--gds %) \
	$(TOP_BLOCKS:%=--block %) --top crenel_lcr -o $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; false; }

$(ECO)/final.gds.inputs: $(ECO)/unfilled.gds flow/fill.py FORCE
	@$(call stamp,$(FILL) $(TOP_SRAMS) $(TOP_HALO))

$(ECO)/final.gds: $(ECO)/final.gds.inputs
	$(FILL) $(ECO)/unfilled.gds --top crenel_lcr --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 \
	--block lcr_tile $(TOP_SRAMS:%=--macro %) --halo $(TOP_HALO) -o $@ > $(ECO)/fill.log 2>&1 || { tail -20 $(ECO)/fill.log; false; }

# PICTURE
$(ECO)/final.png.inputs: $(ECO)/final.odb flow/crenel_lcr/picture.tcl FORCE
	@$(call stamp,$(VIEW_RUN))

$(ECO)/final.png: $(ECO)/final.png.inputs
	PICTURE_DEF=$(ECO)/final.def PICTURE=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	$(VIEW_RUN) flow/crenel_lcr/picture.tcl > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; false; }

$(ECO)/picture_doc.inputs: $(ECO)/final.png FORCE
	@$(call stamp,)

doc/pictures/crenel_lcr_eco.png: $(ECO)/picture_doc.inputs
	mkdir -p $(@D)
	convert $(ECO)/final.png -resize 1000x -colors 64 $(PNG_FLAGS) $@

.PHONY: eco-gds eco-picture-final
eco-gds: $(ECO)/final.gds
eco-picture-final: doc/pictures/crenel_lcr_eco.png

# HAND-OFF VIEWS
# The same views as the top's, from the ECO database, with the tile's views. ECO_LAYOUT names the
# folder of the ECO's final database: this flow's own, or the metal-only flow's when a goal is
# ``eco-metal-views`` or ``eco-metal-checks``. It is chosen here, before the rules below take their
# names from it, and not by a recursive make, which would not keep the caller's -o files.
ifneq ($(filter eco-metal-views eco-metal-checks,$(MAKECMDGOALS)),)
ifneq ($(filter eco-views eco-checks,$(MAKECMDGOALS)),)
$(error the cone flow's and the metal-only flow's views or checks need make calls of their own)
endif
ECO_LAYOUT = $(BUILD)/crenel_lcr_eco_metal
endif
ECO_LAYOUT ?= $(ECO)
ECO_VIEWS = $(ECO_LAYOUT)/views
eco_view_session = LEVEL=crenel_lcr STAGE_DIR=$(ECO_LAYOUT) VIEW_DIR=$(@D) VIEW_STEP=$(1) SLOW_LIBS= $(3) \
	$(PNR_RUN) -log $(2) flow/crenel_lcr/views.tcl > /dev/null || { tail -30 $(2); false; }

$(ECO_VIEWS)/crenel_lcr_views.sdc.inputs: $(TOP_VIEW_SDC) FORCE
	@$(call stamp,)

$(ECO_VIEWS)/crenel_lcr_views.sdc: $(ECO_VIEWS)/crenel_lcr_views.sdc.inputs
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(TOP_VIEW_SDC) > $@

$(VIEW_CORNERS:%=$(ECO_VIEWS)/crenel_lcr_%.spef.inputs): $(ECO_VIEWS)/crenel_lcr_%.spef.inputs: $(ECO_LAYOUT)/final.odb FORCE
	@$(call stamp,$(RC_SCALE_$*))

$(ECO_VIEWS)/crenel_lcr_%.spef: $(ECO_VIEWS)/crenel_lcr_%.spef.inputs
	$(call corner_spef,$(ECO_LAYOUT)/final.spef,$*)

$(VIEW_CORNERS:%=$(ECO_VIEWS)/crenel_lcr_%.lib.inputs): $(ECO_VIEWS)/crenel_lcr_%.lib.inputs: $(ECO_LAYOUT)/final.odb $(ECO_VIEWS)/crenel_lcr_views.sdc $(ECO_VIEWS)/crenel_lcr_%.spef \
	$(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile_%.lib flow/crenel_lcr/views.tcl flow/common.tcl tools/tools.mk FORCE
	@$(call stamp,$(call top_view_libs,$*))

$(ECO_VIEWS)/crenel_lcr_%.lib: $(ECO_VIEWS)/crenel_lcr_%.lib.inputs
	$(call eco_view_session,corner,$(ECO_VIEWS)/$*.log,FLOW_SDC=$(ECO_VIEWS)/crenel_lcr_views.sdc \
	MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_CORNER=$* VIEW_LIBS="$(call top_view_libs,$*)" \
	VIEW_SPEF=$(ECO_VIEWS)/crenel_lcr_$*.spef)

$(ECO_VIEWS)/crenel_lcr.lef.inputs: $(ECO_VIEWS)/crenel_lcr_typ.lib flow/crenel_lcr/abstract.py FORCE
	@$(call stamp,)

$(ECO_VIEWS)/crenel_lcr.lef: $(ECO_VIEWS)/crenel_lcr.lef.inputs
	python3 flow/crenel_lcr/abstract.py $(ECO_VIEWS)/crenel_lcr_abstract.lef -o $@

$(VIEW_MODES:%=$(ECO_VIEWS)/crenel_lcr_%.sdc.inputs): $(ECO_VIEWS)/crenel_lcr_%.sdc.inputs: \
	constraints/crenel_lcr_%.sdc $(ECO_LAYOUT)/final.odb $(VIEW_CORNERS:%=$(ECO_VIEWS)/crenel_lcr_%.spef) \
	$(TILE_VIEWS)/lcr_tile.lef $(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.lib) flow/crenel_lcr/views.tcl flow/common.tcl \
	tools/tools.mk FORCE
	@$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(call top_view_libs,$(corner))))

$(VIEW_MODES:%=$(ECO_VIEWS)/crenel_lcr_%.sdc): $(ECO_VIEWS)/crenel_lcr_%.sdc: $(ECO_VIEWS)/crenel_lcr_%.sdc.inputs
	$(call eco_view_session,mode,$(ECO_VIEWS)/$*_sdc.log,FLOW_SDC=constraints/crenel_lcr_$*.sdc MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_MODE=$* \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call top_view_libs,$(corner))"))

$(ECO_VIEWS)/crenel_lcr_pg.v.inputs: $(ECO_LAYOUT)/final.odb $(TOP_VIEW_SDC) \
	$(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile_typ.lib $(TILE_VIEWS)/lcr_tile_scan.stil \
	flow/crenel_lcr/views.tcl flow/common.tcl scripts/scan_chains.tcl tools/tools.mk FORCE
	@$(call stamp,$(call top_view_libs,typ))

$(ECO_VIEWS)/crenel_lcr_pg.v $(ECO_VIEWS)/crenel_lcr_scan.stil &: $(ECO_VIEWS)/crenel_lcr_pg.v.inputs
	mkdir -p $(ECO_VIEWS)
	$(call eco_view_session,netlist,$(ECO_VIEWS)/netlist.log,FLOW_SDC=$(TOP_VIEW_SDC) \
	MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_LIBS="$(call top_view_libs,typ)" BLOCK_SCAN="lcr_tile $(TILE_VIEWS)/lcr_tile_scan.stil")

$(ECO_VIEWS)/crenel_lcr.v.inputs: $(ECO_LAYOUT)/final.odb FORCE
	@$(call stamp,)

$(ECO_VIEWS)/crenel_lcr.v: $(ECO_VIEWS)/crenel_lcr.v.inputs
	mkdir -p $(@D)
	cp $(ECO_LAYOUT)/final.v $@

# SPARE MAP
$(ECO_VIEWS)/crenel_lcr_spares.csv.inputs: $(ECO_LAYOUT)/final.def scripts/spare_map.py FORCE
	@$(call stamp,)

# The spares that the change left free, in the release's format, and apart from them those it took.
$(ECO_VIEWS)/crenel_lcr_spares.csv $(ECO_VIEWS)/crenel_lcr_spares_used.csv &: $(ECO_VIEWS)/crenel_lcr_spares.csv.inputs
	mkdir -p $(@D)
	python3 scripts/spare_map.py $(ECO_LAYOUT)/final.def -o $(ECO_VIEWS)/crenel_lcr_spares.csv \
	--used $(ECO_VIEWS)/crenel_lcr_spares_used.csv > $(ECO_VIEWS)/spares.log || { cat $(ECO_VIEWS)/spares.log; false; }
	@head -1 $(ECO_VIEWS)/spares.log

ECO_HANDOFF = $(ECO_LAYOUT)/final.gds $(ECO_VIEWS)/crenel_lcr.lef $(ECO_VIEWS)/crenel_lcr.v $(ECO_VIEWS)/crenel_lcr_pg.v \
	$(VIEW_CORNERS:%=$(ECO_VIEWS)/crenel_lcr_%.lib) $(VIEW_CORNERS:%=$(ECO_VIEWS)/crenel_lcr_%.spef) \
	$(VIEW_MODES:%=$(ECO_VIEWS)/crenel_lcr_%.sdc) $(ECO_VIEWS)/crenel_lcr_scan.stil $(ECO_VIEWS)/crenel_lcr_spares.csv \
	$(ECO_VIEWS)/crenel_lcr_spares_used.csv

.PHONY: eco-views
eco-views: $(ECO_HANDOFF)

# OWN CHECKS OF THE ECO
# The same scripts as the top's, on the ECO database and the patched RTL. Flat timing and the IR split
# read a sign-off run of the ECO, from its default folder unless ECO_SIGNOFF names another. Flat
# timing runs at each period of ECO_CHECK_PERIODS on that run's parasitics.
ECO_SIGNOFF ?= $(BUILD)/signoff/crenel_lcr_eco
ECO_PERIOD ?= 8.695
ECO_CHECK_PERIODS ?= $(ECO_PERIOD)
.PHONY: eco-checks eco-check-xprop eco-check-scan eco-check-flat-timing eco-check-tm2 eco-check-ir-share \
	eco-check-outline eco-check-views

eco-check-xprop: $(ECO)/design.json
	mkdir -p $(ECO)/xcheck
	$(SIM_RUN) -f tb/models.f $(call design_files,$(ECO)/design.json) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
	> $(ECO)/xcheck/sim.log 2>&1 || { tail -20 $(ECO)/xcheck/sim.log; false; }
	tail -1 $(ECO)/xcheck/sim.log | grep -qx "BENCH PASS"

eco-check-scan: $(TILE)/final.v $(ECO_LAYOUT)/final.v
	SCAN_SIM="$(SIM_RUN)" python3 scripts/check_scan_chains.py crenel_lcr $(ECO_LAYOUT)/final.v --block $(TILE)/final.v \
	--build $(ECO_LAYOUT)/checks

eco-check-flat-timing:
	for period in $(ECO_CHECK_PERIODS); do for mode in func shift; do for corner in slow typ fast; do \
	CORE_PERIOD=$$period CORNER=$$corner MODE=$$mode SIGNOFF_DIR=$(BUILD)/signoff \
	REPORT_DIR=$(ECO_LAYOUT)/checks/flat_timing/$$period/$$mode/$$corner \
	TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; \
	typ) echo typ_1p20V_25C;; fast) echo fast_1p32V_m40C;; esac).spef \
	$(PNR_RUN) scripts/flat_timing.tcl || exit 1; done; done; done

eco-check-tm2: $(ECO_LAYOUT)/final.gds
	python3 scripts/check_tm2_spacing.py $(ECO_LAYOUT)/final.gds

eco-check-ir-share:
	python3 scripts/check_ir_share.py --tile $(BUILD)/signoff/lcr_tile/report.json \
	--top $(ECO_SIGNOFF)/report.json

eco-check-outline: $(TILE)/6_global_place.def $(ECO_LAYOUT)/final.def
	python3 scripts/check_outline.py --tile $(TILE)/6_global_place.def --top $(ECO_LAYOUT)/final.def \
	--lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(TOP_SRAM_LEFS))

eco-check-views: $(TILE_HANDOFF) $(ECO_HANDOFF)
	$(PYTHON_EXE) scripts/check_views.py --def $(ECO_LAYOUT)/final.def --lef $(ECO_VIEWS)/crenel_lcr.lef \
	$(VIEW_CORNERS:%=--lib $(ECO_VIEWS)/crenel_lcr_%.lib) --gds $(ECO_LAYOUT)/final.gds
	python3 scripts/check_scan_description.py crenel_lcr $(ECO_LAYOUT)/final.v $(ECO_VIEWS)/crenel_lcr_scan.stil \
	--block $(TILE)/final.v
	python3 scripts/check_spare_map.py --def $(ECO_LAYOUT)/final.def --map $(ECO_VIEWS)/crenel_lcr_spares.csv \
	--used $(ECO_VIEWS)/crenel_lcr_spares_used.csv --scan $(ECO_VIEWS)/crenel_lcr_scan.stil

eco-checks: eco-check-xprop eco-check-scan eco-check-tm2 eco-check-ir-share eco-check-outline eco-check-flat-timing \
	eco-check-views

# The ECO's cells, highlighted in a window around them.
$(ECO)/eco_cells.png.inputs: $(ECO)/final.odb flow/crenel_lcr_eco/picture.tcl FORCE
	@$(call stamp,$(VIEW_RUN) $(ECO_NAME))

$(ECO)/eco_cells.png: $(ECO)/eco_cells.png.inputs
	PICTURE_DEF=$(ECO)/final.def PICTURE=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	ECO_NAME=$(ECO_NAME) ECO_CELLS=$(ECO)/added_cells.txt \
	$(VIEW_RUN) flow/crenel_lcr_eco/picture.tcl > $(ECO)/picture_cells.log 2>&1 || { tail -20 $(ECO)/picture_cells.log; false; }

$(ECO)/picture_cells_doc.inputs: $(ECO)/eco_cells.png FORCE
	@$(call stamp,)

doc/pictures/crenel_lcr_eco_cells.png: $(ECO)/picture_cells_doc.inputs
	mkdir -p $(@D)
	convert $(ECO)/eco_cells.png -resize 1000x -colors 64 $(PNG_FLAGS) $@

eco-picture-final: doc/pictures/crenel_lcr_eco_cells.png
