# TOP HAND-OFF VIEWS
# The top's sessions always read the tile's own views, whatever TILE_VIEW the layout took.
TOP_VIEWS = $(TOP)/views
TOP_VIEW_SDC = constraints/crenel_lcr_func.sdc
TOP_VIEW_LEFS = $(TOP_SRAM_LEFS) $(TILE_VIEWS)/lcr_tile.lef
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ  = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
top_view_libs = $(VIEW_LIB_$(1)) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_$(SRAM_CORNER_$(1)).lib) \
	$(TILE_VIEWS)/lcr_tile_$(1).lib

$(TOP_VIEWS)/crenel_lcr_views.sdc.inputs: $(TOP_VIEW_SDC) FORCE
	@$(call stamp,)

$(TOP_VIEWS)/crenel_lcr_views.sdc: $(TOP_VIEWS)/crenel_lcr_views.sdc.inputs
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(TOP_VIEW_SDC) > $@

$(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.spef.inputs): $(TOP_VIEWS)/crenel_lcr_%.spef.inputs: $(TOP)/final.odb FORCE
	@$(call stamp,$(RC_SCALE_$*))

$(TOP_VIEWS)/crenel_lcr_%.spef: $(TOP_VIEWS)/crenel_lcr_%.spef.inputs
	$(call corner_spef,$(TOP)/final.spef,$*)

$(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.lib.inputs): $(TOP_VIEWS)/crenel_lcr_%.lib.inputs: $(TOP)/final.odb $(TOP_VIEWS)/crenel_lcr_views.sdc $(TOP_VIEWS)/crenel_lcr_%.spef \
	$(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile_%.lib flow/crenel_lcr/views.tcl flow/common.tcl tools/tools.mk FORCE
	@$(call stamp,$(call top_view_libs,$*))

$(TOP_VIEWS)/crenel_lcr_%.lib: $(TOP_VIEWS)/crenel_lcr_%.lib.inputs
	$(call view_session,crenel_lcr,corner,$(TOP_VIEWS)/$*.log,FLOW_SDC=$(TOP_VIEWS)/crenel_lcr_views.sdc \
	MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_CORNER=$* VIEW_LIBS="$(call top_view_libs,$*)" \
	VIEW_SPEF=$(TOP_VIEWS)/crenel_lcr_$*.spef)

$(TOP_VIEWS)/crenel_lcr.lef.inputs: $(TOP_VIEWS)/crenel_lcr_typ.lib flow/crenel_lcr/abstract.py FORCE
	@$(call stamp,)

$(TOP_VIEWS)/crenel_lcr.lef: $(TOP_VIEWS)/crenel_lcr.lef.inputs
	python3 flow/crenel_lcr/abstract.py $(TOP_VIEWS)/crenel_lcr_abstract.lef -o $@

$(VIEW_MODES:%=$(TOP_VIEWS)/crenel_lcr_%.sdc.inputs): $(TOP_VIEWS)/crenel_lcr_%.sdc.inputs: \
	constraints/crenel_lcr_%.sdc $(TOP)/final.odb $(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.spef) \
	$(TILE_VIEWS)/lcr_tile.lef $(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.lib) flow/crenel_lcr/views.tcl flow/common.tcl \
	tools/tools.mk FORCE
	@$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(call top_view_libs,$(corner))))

$(VIEW_MODES:%=$(TOP_VIEWS)/crenel_lcr_%.sdc): $(TOP_VIEWS)/crenel_lcr_%.sdc: $(TOP_VIEWS)/crenel_lcr_%.sdc.inputs
	$(call view_session,crenel_lcr,mode,$(TOP_VIEWS)/$*_sdc.log,FLOW_SDC=constraints/crenel_lcr_$*.sdc MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_MODE=$* \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call top_view_libs,$(corner))"))

# The 125 MHz grade's functional constraints.
$(TOP_VIEWS)/crenel_lcr_func_125.sdc.inputs: constraints/crenel_lcr_func.sdc $(TOP)/final.odb \
	$(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.spef) $(TILE_VIEWS)/lcr_tile.lef $(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.lib) \
	flow/crenel_lcr/views.tcl flow/common.tcl tools/tools.mk FORCE
	@$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(call top_view_libs,$(corner))) $(GRADE_PERIOD))

$(TOP_VIEWS)/crenel_lcr_func_125.sdc: $(TOP_VIEWS)/crenel_lcr_func_125.sdc.inputs
	$(call view_session,crenel_lcr,mode,$(TOP_VIEWS)/func_125_sdc.log,CORE_PERIOD=$(GRADE_PERIOD) \
	FLOW_SDC=constraints/crenel_lcr_func.sdc MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_MODE=func_125 \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call top_view_libs,$(corner))"))

$(TOP_VIEWS)/crenel_lcr_pg.v.inputs: $(TOP)/final.odb $(TOP_VIEW_SDC) \
	$(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile_typ.lib $(TILE_VIEWS)/lcr_tile_scan.stil \
	flow/crenel_lcr/views.tcl flow/common.tcl scripts/scan_chains.tcl tools/tools.mk FORCE
	@$(call stamp,$(call top_view_libs,typ))

$(TOP_VIEWS)/crenel_lcr_pg.v $(TOP_VIEWS)/crenel_lcr_scan.stil &: $(TOP_VIEWS)/crenel_lcr_pg.v.inputs
	mkdir -p $(TOP_VIEWS)
	$(call view_session,crenel_lcr,netlist,$(TOP_VIEWS)/netlist.log,FLOW_SDC=$(TOP_VIEW_SDC) \
	MACRO_LEFS="$(TOP_VIEW_LEFS)" VIEW_LIBS="$(call top_view_libs,typ)" BLOCK_SCAN="lcr_tile $(TILE_VIEWS)/lcr_tile_scan.stil")

$(TOP_VIEWS)/crenel_lcr.v.inputs: $(TOP)/final.odb FORCE
	@$(call stamp,)

$(TOP_VIEWS)/crenel_lcr.v: $(TOP_VIEWS)/crenel_lcr.v.inputs
	mkdir -p $(@D)
	cp $(TOP)/final.v $@

# SPARE MAP
$(TOP_VIEWS)/crenel_lcr_spares.csv.inputs: $(TOP)/final.def scripts/spare_map.py FORCE
	@$(call stamp,)

$(TOP_VIEWS)/crenel_lcr_spares.csv: $(TOP_VIEWS)/crenel_lcr_spares.csv.inputs
	mkdir -p $(@D)
	python3 scripts/spare_map.py $(TOP)/final.def -o $@ > $(TOP_VIEWS)/spares.log || { cat $(TOP_VIEWS)/spares.log; false; }
	@head -1 $(TOP_VIEWS)/spares.log

TOP_HANDOFF = $(TOP)/final.gds $(TOP_VIEWS)/crenel_lcr.lef $(TOP_VIEWS)/crenel_lcr.v $(TOP_VIEWS)/crenel_lcr_pg.v \
	$(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.lib) $(VIEW_CORNERS:%=$(TOP_VIEWS)/crenel_lcr_%.spef) \
	$(VIEW_MODES:%=$(TOP_VIEWS)/crenel_lcr_%.sdc) $(TOP_VIEWS)/crenel_lcr_func_125.sdc $(TOP_VIEWS)/crenel_lcr_scan.stil \
	$(TOP_VIEWS)/crenel_lcr_spares.csv

.PHONY: top-views views
top-views: $(TOP_HANDOFF)
views: $(TILE_HANDOFF) $(TOP_HANDOFF)

# VIEW CHECK
# The abstracts and timing views of both levels against the DEF of their final databases and their
# GDS, the scan chain descriptions against the chains traced in the final netlists, and the spare
# maps against the final DEF and the scan descriptions.
.PHONY: check-views
check-views: $(TILE_HANDOFF) $(TOP_HANDOFF)
	$(PYTHON_EXE) scripts/check_views.py --def $(TILE)/final.def --lef $(TILE_VIEWS)/lcr_tile.lef \
	$(VIEW_CORNERS:%=--lib $(TILE_VIEWS)/lcr_tile_%.lib) --gds $(TILE)/final.gds
	$(PYTHON_EXE) scripts/check_views.py --def $(TOP)/final.def --lef $(TOP_VIEWS)/crenel_lcr.lef \
	$(VIEW_CORNERS:%=--lib $(TOP_VIEWS)/crenel_lcr_%.lib) --gds $(TOP)/final.gds
	python3 scripts/check_scan_description.py lcr_tile $(TILE)/final.v $(TILE_VIEWS)/lcr_tile_scan.stil
	python3 scripts/check_scan_description.py crenel_lcr $(TOP)/final.v $(TOP_VIEWS)/crenel_lcr_scan.stil \
	--block $(TILE)/final.v
	python3 scripts/check_spare_map.py --def $(TILE)/final.def --map $(TILE_VIEWS)/lcr_tile_spares.csv \
	--scan $(TILE_VIEWS)/lcr_tile_scan.stil
	python3 scripts/check_spare_map.py --def $(TOP)/final.def --map $(TOP_VIEWS)/crenel_lcr_spares.csv \
	--scan $(TOP_VIEWS)/crenel_lcr_scan.stil
