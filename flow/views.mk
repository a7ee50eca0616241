# HAND-OFF VIEWS
# The timing models' constraints drop the driving cells, which the model would count into every arc,
# and the case analysis, so that the models keep the scan arcs for the shift mode above them.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

# The models take the platform's cell Liberty where it has the corner, as sign-off times the level
# above with it. The kit's own revision, which the layout repairs against, is about 2% slower, and a
# tile model written with it claimed a minimum period of 8.699 ns where sign-off found the tile's
# worst path 0.32 ns inside 8.695 ns.
platform_lib = $(firstword $(wildcard $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib) $(2))
VIEW_LIB_slow = $(call platform_lib,slow_1p08V_125C,$(SLOW_LIB))
VIEW_LIB_typ  = $(call platform_lib,typ_1p20V_25C,$(TYP_LIB))
VIEW_LIB_fast = $(call platform_lib,fast_1p32V_m40C,$(FAST_LIB))

# The platform's extraction rules are nominal only. As in sign-off, the slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, the spread of the kit's other rule sets.
RC_SCALE_slow = 1.12
RC_SCALE_typ  = 1
RC_SCALE_fast = 0.88

# $(call corner_spef,NOMINAL_SPEF,CORNER)
corner_spef = mkdir -p $(@D) && grep -m 1 -qx '*C_UNIT 1 PF' $(1) && \
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$(2)) PF/' $(1) > $@.new && mv $@.new $@

# $(call view_session,LEVEL,STEP,LOG,SETTINGS)
view_session = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) VIEW_DIR=$(@D) VIEW_STEP=$(2) SLOW_LIBS= $(4) \
	$(PNR_RUN) -log $(3) flow/$(1)/views.tcl > /dev/null || { tail -30 $(3); false; }

# TILE
TILE_VIEWS = $(TILE)/views
tile_view_libs = $(VIEW_LIB_$(1))

$(TILE_VIEWS)/lcr_tile_views.sdc.inputs: $(TILE_SDC) FORCE
	@$(call stamp,)

$(TILE_VIEWS)/lcr_tile_views.sdc: $(TILE_VIEWS)/lcr_tile_views.sdc.inputs
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(TILE_SDC) > $@

$(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.spef.inputs): $(TILE_VIEWS)/lcr_tile_%.spef.inputs: $(TILE)/final.odb FORCE
	@$(call stamp,$(RC_SCALE_$*))

$(TILE_VIEWS)/lcr_tile_%.spef: $(TILE_VIEWS)/lcr_tile_%.spef.inputs
	$(call corner_spef,$(TILE)/final.spef,$*)

$(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.lib.inputs): $(TILE_VIEWS)/lcr_tile_%.lib.inputs: $(TILE)/final.odb $(TILE_VIEWS)/lcr_tile_views.sdc $(TILE_VIEWS)/lcr_tile_%.spef \
	flow/lcr_tile/views.tcl flow/common.tcl tools/tools.mk FORCE
	@$(call stamp,$(call tile_view_libs,$*))

$(TILE_VIEWS)/lcr_tile_%.lib: $(TILE_VIEWS)/lcr_tile_%.lib.inputs
	$(call view_session,lcr_tile,corner,$(TILE_VIEWS)/$*.log,FLOW_SDC=$(TILE_VIEWS)/lcr_tile_views.sdc MACRO_LEFS= \
	VIEW_CORNER=$* VIEW_LIBS="$(call tile_view_libs,$*)" VIEW_SPEF=$(TILE_VIEWS)/lcr_tile_$*.spef)

# The hand-off abstract closes TopMetal2 but for the bands of the top's supply straps, where the tile
# has no fill. The top's own layout reads a copy that leaves TopMetal2 open (the reason is in
# flow/lcr_tile/abstract.py); flow/gds.mk sets the bands.
$(TILE_VIEWS)/lcr_tile.lef.inputs: $(TILE_VIEWS)/lcr_tile_typ.lib flow/lcr_tile/abstract.py FORCE
	@$(call stamp,$(TILE_TM2_STRAPS))

$(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile_layout.lef &: $(TILE_VIEWS)/lcr_tile.lef.inputs
	python3 flow/lcr_tile/abstract.py $(TILE_VIEWS)/lcr_tile_abstract.lef --open-bands TopMetal2 $(TILE_TM2_STRAPS) \
	--layout-copy $(TILE_VIEWS)/lcr_tile_layout.lef -o $(TILE_VIEWS)/lcr_tile.lef

$(VIEW_MODES:%=$(TILE_VIEWS)/lcr_tile_%.sdc.inputs): $(TILE_VIEWS)/lcr_tile_%.sdc.inputs: constraints/lcr_tile_%.sdc \
	$(TILE)/final.odb $(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.spef) flow/lcr_tile/views.tcl flow/common.tcl \
	tools/tools.mk FORCE
	@$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(call tile_view_libs,$(corner))))

$(VIEW_MODES:%=$(TILE_VIEWS)/lcr_tile_%.sdc): $(TILE_VIEWS)/lcr_tile_%.sdc: $(TILE_VIEWS)/lcr_tile_%.sdc.inputs
	$(call view_session,lcr_tile,mode,$(TILE_VIEWS)/$*_sdc.log,FLOW_SDC=constraints/lcr_tile_$*.sdc MACRO_LEFS= VIEW_MODE=$* \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call tile_view_libs,$(corner))"))

# The 125 MHz grade's functional constraints, for a chip that runs the tile at that grade.
$(TILE_VIEWS)/lcr_tile_func_125.sdc.inputs: constraints/lcr_tile_func.sdc $(TILE)/final.odb \
	$(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.spef) flow/lcr_tile/views.tcl flow/common.tcl tools/tools.mk FORCE
	@$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(call tile_view_libs,$(corner))) $(GRADE_PERIOD))

$(TILE_VIEWS)/lcr_tile_func_125.sdc: $(TILE_VIEWS)/lcr_tile_func_125.sdc.inputs
	$(call view_session,lcr_tile,mode,$(TILE_VIEWS)/func_125_sdc.log,CORE_PERIOD=$(GRADE_PERIOD) \
	FLOW_SDC=constraints/lcr_tile_func.sdc MACRO_LEFS= VIEW_MODE=func_125 \
	$(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call tile_view_libs,$(corner))"))

$(TILE_VIEWS)/lcr_tile_pg.v.inputs: $(TILE)/final.odb $(TILE_SDC) flow/lcr_tile/views.tcl flow/common.tcl \
	scripts/scan_chains.tcl tools/tools.mk FORCE
	@$(call stamp,$(VIEW_LIB_typ))

$(TILE_VIEWS)/lcr_tile_pg.v $(TILE_VIEWS)/lcr_tile_scan.stil &: $(TILE_VIEWS)/lcr_tile_pg.v.inputs
	mkdir -p $(TILE_VIEWS)
	$(call view_session,lcr_tile,netlist,$(TILE_VIEWS)/netlist.log,FLOW_SDC=$(TILE_SDC) MACRO_LEFS= \
	VIEW_LIBS="$(VIEW_LIB_typ)")

$(TILE_VIEWS)/lcr_tile.v.inputs: $(TILE)/final.odb FORCE
	@$(call stamp,)

$(TILE_VIEWS)/lcr_tile.v: $(TILE_VIEWS)/lcr_tile.v.inputs
	mkdir -p $(@D)
	cp $(TILE)/final.v $@

# SPARE MAP
# Every spare cell with its place, ties and scan chain, read from the final DEF.
$(TILE_VIEWS)/lcr_tile_spares.csv.inputs: $(TILE)/final.def scripts/spare_map.py FORCE
	@$(call stamp,)

$(TILE_VIEWS)/lcr_tile_spares.csv: $(TILE_VIEWS)/lcr_tile_spares.csv.inputs
	mkdir -p $(@D)
	python3 scripts/spare_map.py $(TILE)/final.def -o $@ > $(TILE_VIEWS)/spares.log || { cat $(TILE_VIEWS)/spares.log; false; }
	@head -1 $(TILE_VIEWS)/spares.log

TILE_HANDOFF = $(TILE)/final.gds $(TILE_VIEWS)/lcr_tile.lef $(TILE_VIEWS)/lcr_tile.v $(TILE_VIEWS)/lcr_tile_pg.v \
	$(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.lib) $(VIEW_CORNERS:%=$(TILE_VIEWS)/lcr_tile_%.spef) \
	$(VIEW_MODES:%=$(TILE_VIEWS)/lcr_tile_%.sdc) $(TILE_VIEWS)/lcr_tile_func_125.sdc $(TILE_VIEWS)/lcr_tile_scan.stil \
	$(TILE_VIEWS)/lcr_tile_spares.csv
