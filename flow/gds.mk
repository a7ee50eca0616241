# GDS
# The routed DEF takes the drawn cells, macros and blocks in KLayout, with the platform's layer map, and
# then gets its own metal and Activ fill in its top cell.
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) --lef $(CELL_LEF)
FILL = $(PYTHON_EXE) flow/fill.py
STDCELL_GDS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# TILE GDS
# The tile owns Metal1 to Metal5 and TopMetal1. Its fill stays out of the Metal4 pin strip, where the
# top's wires reach the pins.
#
# The kit's density deck also wants TopMetal2 in every level, and the top's TopMetal2 supply straps
# cross the tiles. They are 10 um wide every 50 um from y = 27.56 um. The tile rows stand at
# y = 37.80 um and, mirrored, at y = 650.16 um (the top of the 468.72 um tile at 1,118.88 um), so in
# the tile's own frame the straps cover 39.76 to 49.76 um and 31.32 to 41.32 um, every 50 um. The
# tile's TopMetal2 fill keeps out of both bands, and the top's DRC and routing checks find any strap
# that meets the fill. The bands move with the tile's height, which sets the rows of the top.
TILE_TM2_STRAPS = 50 31.32 49.76

$(TILE)/unfilled.gds.inputs: $(TILE)/final.odb flow/gds.py $(STDCELL_GDS) FORCE
	@$(call stamp,$(GDS_MERGE))

$(TILE)/unfilled.gds: $(TILE)/unfilled.gds.inputs
	$(GDS_MERGE) --def $(TILE)/final.def --gds $(STDCELL_GDS) --top lcr_tile -o $@ \
	> $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; false; }

$(TILE)/final.gds.inputs: $(TILE)/unfilled.gds flow/fill.py FORCE
	@$(call stamp,$(FILL) $(TILE_TM2_STRAPS))

$(TILE)/final.gds: $(TILE)/final.gds.inputs
	$(FILL) $(TILE)/unfilled.gds --top lcr_tile --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 --pin-band Metal4 \
	--reserve TopMetal2 $(TILE_TM2_STRAPS) \
	-o $@ > $(TILE)/fill.log 2>&1 || { tail -20 $(TILE)/fill.log; false; }

# TOP GDS
# The top takes the tile's filled GDS. Its own fill keeps the floorplan's 4 um macro halo from the tiles
# on every layer, and from the SRAMs on the layers that they draw, so that it passes over the SRAMs on
# Metal5 and the top metals.
TOP_BLOCKS = lcr_tile $(TOP_SRAMS)
TOP_GDS_INPUTS = $(STDCELL_GDS) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(TILE)/final.gds
TOP_HALO = 4.0

$(TOP)/unfilled.gds.inputs: $(TOP)/final.odb flow/gds.py $(TOP_GDS_INPUTS) $(TOP_LEFS) FORCE
	@$(call stamp,$(GDS_MERGE) $(TOP_BLOCKS))

$(TOP)/unfilled.gds: $(TOP)/unfilled.gds.inputs
	$(GDS_MERGE) --def $(TOP)/final.def $(TOP_LEFS:%=--lef %) $(TOP_GDS_INPUTS:%=--gds %) \
	$(TOP_BLOCKS:%=--block %) --top crenel_lcr -o $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; false; }

$(TOP)/final.gds.inputs: $(TOP)/unfilled.gds flow/fill.py FORCE
	@$(call stamp,$(FILL) $(TOP_SRAMS) $(TOP_HALO))

$(TOP)/final.gds: $(TOP)/final.gds.inputs
	$(FILL) $(TOP)/unfilled.gds --top crenel_lcr --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 \
	--block lcr_tile $(TOP_SRAMS:%=--macro %) --halo $(TOP_HALO) -o $@ > $(TOP)/fill.log 2>&1 || { tail -20 $(TOP)/fill.log; false; }
