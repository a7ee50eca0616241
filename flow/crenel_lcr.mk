# TOP LEVEL
TOP     = $(BUILD)/crenel_lcr
TOP_SDC = constraints/crenel_lcr_func.sdc

SRAM_VIEWS    = $(KIT_LIBS)/sg13g2_sram
TOP_SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
TOP_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)

# TILE_VIEW=final takes the tile's own abstract and slow timing view, and builds the tile through them
# where they are missing or stale. TILE_VIEW=stand-in takes a LEF made from the tile's floorplan, with no
# timing view, so the top can be placed before the tile is through. Without a setting, the final views
# are taken where they exist.
TILE_VIEW ?= $(if $(wildcard $(TILE_VIEWS)/lcr_tile_layout.lef),final,stand-in)
ifeq ($(TILE_VIEW),final)
TOP_TILE_LEF = $(TILE_VIEWS)/lcr_tile_layout.lef
TOP_TILE_LIB = $(TILE_VIEWS)/lcr_tile_slow.lib
else
TOP_TILE_LEF = $(TOP)/lcr_tile_stand_in.lef
TOP_TILE_LIB =
endif

TOP_LIBS = $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)
TOP_LEFS = $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)

# The stand-in follows the tile's floorplan and grid where its flow has run that far, and never starts
# that flow itself. It is made on every call and replaced only when its content changes.
$(TOP)/lcr_tile_stand_in.lef: flow/crenel_lcr/tile_stand_in.py doc/interface.rst FORCE
	mkdir -p $(@D)
	python3 flow/crenel_lcr/tile_stand_in.py \
	$(if $(wildcard $(TILE)/3_power.def),--def $(TILE)/3_power.def) -o $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(eval $(call synthesis,crenel_lcr,$(TOP_DESIGN),$(TOP_SDC),lcr_tile,$(TOP_LIBS),$(TOP_SRAM_LEFS)))

# LAYOUT
$(eval $(call stage,crenel_lcr,1_floorplan,flow/crenel_lcr/floorplan.tcl,$(TOP)/synth.v,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,2_grid,flow/crenel_lcr/grid.tcl,$(TOP)/1_floorplan.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,3_seed_place,flow/crenel_lcr/seed_place.tcl,$(TOP)/2_grid.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,4_stitch,flow/crenel_lcr/stitch.tcl,$(TOP)/3_seed_place.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,5_global_place,flow/crenel_lcr/global_place.tcl,$(TOP)/4_stitch.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,6_repair,flow/crenel_lcr/repair.tcl,$(TOP)/5_global_place.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,7_detail_place,flow/crenel_lcr/detail_place.tcl,$(TOP)/6_repair.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))

# Views and helper scripts that the stage rules do not list.
$(TOP)/1_floorplan.stamp: $(TOP_LEFS) $(TOP_LIBS) flow/crenel_lcr/scan.tcl
$(TOP)/4_stitch.stamp: flow/crenel_lcr/scan.tcl
$(TOP)/7_detail_place.stamp: flow/crenel_lcr/reports.tcl

# PICTURE
$(TOP)/7_detail_place.png.inputs: $(TOP)/7_detail_place.odb flow/crenel_lcr/picture.tcl FORCE
	@$(call stamp,$(VIEW_RUN))

$(TOP)/7_detail_place.png: $(TOP)/7_detail_place.png.inputs
	PICTURE_DEF=$(TOP)/7_detail_place.def PICTURE=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	$(VIEW_RUN) flow/crenel_lcr/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; false; }

.PHONY: top-synth top-floorplan top-grid top-global-place top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/2_grid.odb
top-global-place: $(TOP)/5_global_place.odb
top-place: $(TOP)/7_detail_place.odb
top-picture: $(TOP)/7_detail_place.png

# From the clock tree on, the stages read the fast corner too, with the fast views of the SRAMs and the tile.
TOP_FAST_LIBS = $(FAST_LIB) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
	$(if $(TOP_TILE_LIB),$(TILE_VIEWS)/lcr_tile_fast.lib)
$(eval $(call stage,crenel_lcr,8_clock_tree,flow/crenel_lcr/clock_tree.tcl,$(TOP)/7_detail_place.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,9_global_route,flow/crenel_lcr/global_route.tcl,$(TOP)/8_clock_tree.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,10_detail_route,flow/crenel_lcr/detail_route.tcl,$(TOP)/9_global_route.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr,final,flow/final.tcl,$(TOP)/10_detail_route.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
TOP_CORNER_STAGES = 8_clock_tree 9_global_route 10_detail_route final
$(TOP_CORNER_STAGES:%=$(TOP)/%.stamp): flow/corners.tcl flow/crenel_lcr/reports.tcl flow/crenel_lcr/trunk.tcl $(TOP_FAST_LIBS)
$(TOP)/9_global_route.stamp: scripts/check_route_overflow.py
$(TOP_CORNER_STAGES:%=$(TOP)/%.odb): export FAST_LIBS = $(TOP_FAST_LIBS)

.PHONY: top-clock-tree top-global-route top-route top-final
top-clock-tree: $(TOP)/8_clock_tree.odb
top-global-route: $(TOP)/9_global_route.odb
top-route: $(TOP)/10_detail_route.odb
top-final: $(TOP)/final.odb

# The routed top's picture is kept in the documents, cut to 64 colours to stay small.
$(TOP)/final.png.inputs: $(TOP)/final.odb flow/crenel_lcr/picture.tcl FORCE
	@$(call stamp,$(VIEW_RUN))

$(TOP)/final.png: $(TOP)/final.png.inputs
	PICTURE_DEF=$(TOP)/final.def PICTURE=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	$(VIEW_RUN) flow/crenel_lcr/picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; false; }

$(TOP)/picture_doc.inputs: $(TOP)/final.png FORCE
	@$(call stamp,)

doc/pictures/crenel_lcr.png: $(TOP)/picture_doc.inputs
	mkdir -p $(@D)
	convert $(TOP)/final.png -resize 1000x -colors 64 $(PNG_FLAGS) $@

.PHONY: top-gds top-picture-final
top-gds: $(TOP)/final.gds
top-picture-final: doc/pictures/crenel_lcr.png
$(TOP)/final.stamp: flow/crenel_lcr/early_branch.tcl
