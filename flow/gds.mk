# TILE GDS
# The routed DEF takes the kit's drawn cells in KLayout, with the platform's layer map.
PYTHON_EXE ?= python3
$(TILE)/final.gds: $(TILE)/final.odb flow/lcr_tile/gds.py
	$(PYTHON_EXE) flow/lcr_tile/gds.py --def $(TILE)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --cells $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	--top lcr_tile -o $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; false; }

# TOP GDS
# The routed DEF takes the kit's drawn cells and SRAMs and the tile's own GDS, with the platform's layer map.
TOP_GDS_INPUTS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(TILE)/final.gds
$(TOP)/final.gds: $(TOP)/final.odb flow/crenel_lcr/gds.py $(TOP_GDS_INPUTS)
	$(PYTHON_EXE) flow/crenel_lcr/gds.py --def $(TOP)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	--lef $(TECH_LEF) --lef $(CELL_LEF) $(TOP_LEFS:%=--lef %) $(TOP_GDS_INPUTS:%=--gds %) \
	--top crenel_lcr -o $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; false; }

