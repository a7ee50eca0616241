# HAND-OFF VIEWS
# The views' constraints drop the driving cells, which the timing model would count into every arc,
# and the case analysis, so that the model keeps the scan arcs for the top's shift mode.
TILE_VIEWS = $(TILE)/views
VIEW_LIB_slow = $(SLOW_LIB)
VIEW_LIB_typ  = $(TYP_LIB)
VIEW_LIB_fast = $(FAST_LIB)

$(TILE_VIEWS)/lcr_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(TILE_VIEWS)/lcr_tile_%.lib: $(TILE)/final.odb $(TILE_VIEWS)/lcr_tile_views.sdc flow/lcr_tile/views.tcl flow/common.tcl
	LEVEL=lcr_tile STAGE_DIR=$(TILE) FLOW_SDC=$(TILE_VIEWS)/lcr_tile_views.sdc SLOW_LIBS= MACRO_LEFS= \
	VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) \
	$(PNR_RUN) -log $(TILE_VIEWS)/$*.log flow/lcr_tile/views.tcl > /dev/null || { tail -30 $(TILE_VIEWS)/$*.log; false; }

$(TILE_VIEWS)/lcr_tile.lef: $(TILE_VIEWS)/lcr_tile_typ.lib flow/lcr_tile/abstract.py
	python3 flow/lcr_tile/abstract.py $(TILE_VIEWS)/lcr_tile_abstract.lef -o $@

$(TILE_VIEWS)/lcr_tile.v: $(TILE)/final.odb
	cp $(TILE)/final.v $@

TILE_HANDOFF = $(TILE)/final.gds $(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile.v \
	$(foreach corner,slow typ fast,$(TILE_VIEWS)/lcr_tile_$(corner).lib)

