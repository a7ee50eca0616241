# METAL-ONLY ECO ON THE ROUTED TOP
# The patched RTL (ECO_PATCH) is synthesized by the cone flow's rule, and the change is made from the
# routed top's spare cells by new wiring alone.
ECO_METAL        = $(BUILD)/crenel_lcr_eco_metal
ECO_BASE        ?= $(TOP)
SPARE_PREFIX    ?= spare_
ECO_MAPPER      ?= synthesis
ECO_LAYERS      ?= Metal1-Metal4
ECO_BRIDGE_LAYERS ?= $(ECO_LAYERS)
# The masks that the ECO may change: its routing layers with the cuts between them, unless the change
# is given more. The flow stops when its database changes any other layer.
ECO_MASKS       ?= $(ECO_LAYERS)
ECO_DIODE_REACH ?= 50
ECO_ROUTE_ITERATIONS ?= 16
ECO_REPAIR_ROUNDS ?= 4
ECO_PERIODS     ?= $(GRADE_PERIOD) 8.695
ECO_METAL_LIBS   = $(SLOW_LIB) $(TOP_LIBS)
ECO_METAL_SCRIPTS = flow/crenel_lcr_eco_metal

$(ECO_METAL)/settings: FORCE
	@mkdir -p $(@D) && echo '$(ECO_NAME) $(ECO_BASE) $(SPARE_PREFIX) $(ECO_MAPPER) $(ECO_LAYERS) $(ECO_BRIDGE_LAYERS) $(ECO_DIODE_REACH) $(ECO_ROUTE_ITERATIONS) $(ECO_REPAIR_ROUNDS) $(ECO_PERIODS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SPARES
# The spares as the routed database holds them, by their prefix, with every cell's place.
$(ECO_METAL)/spares.tsv.inputs: $(ECO_BASE)/final.odb $(ECO_METAL_SCRIPTS)/inventory.tcl flow/common.tcl $(ECO_METAL)/settings \
	tools/tools.mk FORCE
	@$(call stamp,$(PNR_RUN) $(TOP_LIBS) $(TOP_LEFS))

$(ECO_METAL)/spares.tsv: $(ECO_METAL)/spares.tsv.inputs
	LEVEL=crenel_lcr STAGE_DIR=$(ECO_METAL) FLOW_SDC=$(TOP_SDC) SLOW_LIBS="$(ECO_METAL_LIBS)" MACRO_LEFS="$(TOP_LEFS)" \
	ECO_BASE=$(ECO_BASE) SPARE_PREFIX=$(SPARE_PREFIX) \
	$(PNR_RUN) -log $(ECO_METAL)/inventory.log $(ECO_METAL_SCRIPTS)/inventory.tcl > /dev/null || { tail -5 $(ECO_METAL)/inventory.log; false; }
	@grep -h "inventory:" $(ECO_METAL)/inventory.log

$(ECO_METAL)/cells.tsv: $(ECO_METAL)/spares.tsv ;

# CHANGED LOGIC
# Both netlists are run on the same random words, the changed endpoints found and proved, and the new
# logic cut where its nets equal nets of the routed top.
$(ECO_METAL)/patch/patch.json.inputs: $(ECO_BASE)/final.v $(ECO)/synth.v $(ECO_METAL_SCRIPTS)/changes.py \
	$(ECO_METAL_SCRIPTS)/netlist.py $(ECO_METAL_LIBS) $(ECO_METAL)/settings FORCE
	@$(call stamp,)

$(ECO_METAL)/patch/patch.json: $(ECO_METAL)/patch/patch.json.inputs
	mkdir -p $(@D)
	python3 $(ECO_METAL_SCRIPTS)/changes.py --routed $(ECO_BASE)/final.v --new $(ECO)/synth.v $(ECO_METAL_LIBS:%=--lib %) \
	--hold scan_en=0 --hold scan_mode=0 --ignore 'scan_in*' --ignore 'scan_out*' --spare-prefix $(SPARE_PREFIX) \
	-o $(@D) > $(@D)/changes.log 2>&1 || { tail -20 $(@D)/changes.log; false; }
	@grep -h "^changed\|^new register\|^patch\|^endpoints\|^register" $(@D)/changes.log

$(ECO_METAL)/patch/patch.v: $(ECO_METAL)/patch/patch.json ;

# SPARE KINDS
# The patch is synthesized with every cell barred but the spare kinds' masters, or mapped by the flow's
# own small mapping (ECO_MAPPER=own). Either is run on the change finder's words before it is taken.
ECO_MAP = $(ECO_METAL)/map

$(ECO_MAP)/synth.v.inputs: $(ECO_METAL)/patch/patch.v $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIB) FORCE
	@$(call stamp,$(SYNTH_RUN))

$(ECO_MAP)/synth.v: $(ECO_MAP)/synth.v.inputs
	mkdir -p $(@D)
	echo $(abspath $(ECO_METAL)/patch/patch.v) > $(@D)/synth.files
	: > $(@D)/none.sdc
	LEVEL=eco_patch SYNTH_DIR=$(@D) SYNTH_FILES=$(@D)/synth.files SYNTH_SDC=$(@D)/none.sdc SYNTH_BLACKBOX= \
	SYNTH_LIBS="$(SLOW_LIB)" SYNTH_LEFS="$(CELL_LEF)" DONT_USE="$$(python3 $(ECO_METAL_SCRIPTS)/mapping.py --barred $(SLOW_LIB))" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

$(ECO_METAL)/mapping.json.inputs: $(ECO_METAL)/patch/patch.json $(if $(filter synthesis,$(ECO_MAPPER)),$(ECO_MAP)/synth.v) \
	$(ECO_METAL_SCRIPTS)/mapping.py $(ECO_METAL)/settings FORCE
	@$(call stamp,)

$(ECO_METAL)/mapping.json: $(ECO_METAL)/mapping.json.inputs
	python3 $(ECO_METAL_SCRIPTS)/mapping.py --patch $(ECO_METAL)/patch --lib $(SLOW_LIB) -o $@ \
	$(if $(filter synthesis,$(ECO_MAPPER)),--mapped $(ECO_MAP)/synth.v) > $(ECO_METAL)/mapping.log 2>&1 || { cat $(ECO_METAL)/mapping.log; false; }
	@cat $(ECO_METAL)/mapping.log

# SPARE CHOICE
$(ECO_METAL)/edits.tcl.inputs: $(ECO_METAL)/mapping.json $(ECO_METAL)/patch/patch.json $(ECO_METAL)/spares.tsv \
	$(ECO_METAL)/cells.tsv $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_METAL_SCRIPTS)/spares.py \
	$(ECO_METAL_SCRIPTS)/def_compare.py $(ECO_METAL)/settings FORCE
	@$(call stamp,)

$(ECO_METAL)/edits.tcl: $(ECO_METAL)/edits.tcl.inputs
	python3 $(ECO_METAL_SCRIPTS)/spares.py --patch $(ECO_METAL)/patch/patch.json --mapping $(ECO_METAL)/mapping.json \
	--cells $(ECO_METAL)/cells.tsv --spares $(ECO_METAL)/spares.tsv --routed $(ECO_BASE)/final.v \
	$(ECO_METAL_LIBS:%=--lib %) --prefix $(SPARE_PREFIX) --name $(ECO_NAME) -o $@ --report $(ECO_METAL)/spares.rpt \
	--def $(ECO_BASE)/final.def --layers $(ECO_LAYERS) \
	> $(ECO_METAL)/spares.log 2>&1 || { tail -20 $(ECO_METAL)/spares.log; false; }
	@grep -h "^  \|^distance\|^edits" $(ECO_METAL)/spares.log

.PHONY: eco-metal-changes eco-metal-map eco-metal-choose
eco-metal-changes: $(ECO_METAL)/patch/patch.json
eco-metal-map: $(ECO_METAL)/mapping.json
eco-metal-choose: $(ECO_METAL)/edits.tcl

# LAYOUT
# The edits and their route, the timing at both periods with spare buffers for repair, and the checks.
$(eval $(call stage,crenel_lcr_eco_metal,1_edit,$(ECO_METAL_SCRIPTS)/edit.tcl,$(ECO_BASE)/final.odb $(ECO_METAL)/edits.tcl,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr_eco_metal,2_timing,$(ECO_METAL_SCRIPTS)/timing.tcl,$(ECO_METAL)/1_edit.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))
$(eval $(call stage,crenel_lcr_eco_metal,final,$(ECO_METAL_SCRIPTS)/final.tcl,$(ECO_METAL)/2_timing.odb,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS)))

ECO_METAL_STAGES = 1_edit 2_timing final
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.stamp): flow/corners.tcl flow/crenel_lcr/reports.tcl flow/crenel_lcr/early_branch.tcl \
	$(ECO_METAL_SCRIPTS)/common.tcl $(TOP_FAST_LIBS) $(ECO_METAL)/settings
$(ECO_METAL)/2_timing.stamp $(ECO_METAL)/final.stamp: $(ECO_METAL)/edits.tcl
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export FAST_LIBS = $(TOP_FAST_LIBS)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_NAME := $(ECO_NAME)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_BASE := $(ECO_BASE)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_EDITS = $(ECO_METAL)/edits.tcl
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export SPARE_PREFIX := $(SPARE_PREFIX)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_LAYERS := $(ECO_LAYERS)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_BRIDGE_LAYERS := $(ECO_BRIDGE_LAYERS)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_DIODE_REACH := $(ECO_DIODE_REACH)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_ROUTE_ITERATIONS := $(ECO_ROUTE_ITERATIONS)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_REPAIR_ROUNDS := $(ECO_REPAIR_ROUNDS)
$(ECO_METAL_STAGES:%=$(ECO_METAL)/%.odb): export ECO_PERIODS := $(ECO_PERIODS)

# What changed against the start: no cell, and wires on these layers.
$(ECO_METAL)/layers.txt.inputs: $(ECO_BASE)/final.def $(ECO_METAL)/final.def $(ECO_METAL_SCRIPTS)/def_compare.py FORCE
	@$(call stamp,$(ECO_MASKS))

$(ECO_METAL)/layers.txt: $(ECO_METAL)/layers.txt.inputs
	python3 $(ECO_METAL_SCRIPTS)/def_compare.py $(ECO_BASE)/final.def $(ECO_METAL)/final.def \
	--touched $(ECO_METAL)/1_edit.nets --layers $(ECO_MASKS) -o $@.new > $(ECO_METAL)/layers.log 2>&1 || \
	{ tail -20 $(ECO_METAL)/layers.log; rm -f $@.new; false; }
	mv $@.new $@
	@grep -h "^nets\|^layers\|^cells" $@

.PHONY: eco-metal-route eco-metal-final
eco-metal-route: $(ECO_METAL)/1_edit.odb
eco-metal-final: $(ECO_METAL)/final.odb $(ECO_METAL)/layers.txt

# GDS
# Merged as the top is. The start's fill stays on every layer that the ECO leaves alone, Activ among them,
# and only the changed metal layers are filled anew.
$(ECO_METAL)/unfilled.gds.inputs: $(ECO_METAL)/final.odb flow/gds.py $(TOP_GDS_INPUTS) $(TOP_LEFS) FORCE
	@$(call stamp,$(GDS_MERGE) $(TOP_BLOCKS))

$(ECO_METAL)/unfilled.gds: $(ECO_METAL)/unfilled.gds.inputs
	$(GDS_MERGE) --def $(ECO_METAL)/final.def $(TOP_LEFS:%=--lef %) $(TOP_GDS_INPUTS:%=--gds %) \
	$(TOP_BLOCKS:%=--block %) --top crenel_lcr -o $@ > $(ECO_METAL)/gds.log 2>&1 || { tail -20 $(ECO_METAL)/gds.log; false; }

$(ECO_METAL)/final.gds.inputs: $(ECO_METAL)/unfilled.gds $(ECO_BASE)/final.gds $(ECO_METAL)/layers.txt flow/fill.py \
	$(ECO_METAL_SCRIPTS)/gds_layers.py FORCE
	@$(call stamp,$(FILL) $(TOP_SRAMS) $(TOP_HALO))

$(ECO_METAL)/final.gds: $(ECO_METAL)/final.gds.inputs
	refill="$$(sed -n 's/^fill layers //p' $(ECO_METAL)/layers.txt)"; \
	$(PYTHON_EXE) $(ECO_METAL_SCRIPTS)/gds_layers.py keep-fill $(ECO_BASE)/final.gds $(ECO_METAL)/unfilled.gds --top crenel_lcr \
	--refill $$refill -o $(ECO_METAL)/kept_fill.gds > $(ECO_METAL)/fill.log 2>&1 && \
	$(FILL) $(ECO_METAL)/kept_fill.gds --top crenel_lcr --layers $$refill --block lcr_tile $(TOP_SRAMS:%=--macro %) \
	--halo $(TOP_HALO) -o $@ >> $(ECO_METAL)/fill.log 2>&1 || { tail -20 $(ECO_METAL)/fill.log; false; }

$(ECO_METAL)/gds_layers.txt.inputs: $(ECO_BASE)/final.gds $(ECO_METAL)/final.gds $(ECO_METAL_SCRIPTS)/gds_layers.py FORCE
	@$(call stamp,)

$(ECO_METAL)/gds_layers.txt: $(ECO_METAL)/gds_layers.txt.inputs
	$(PYTHON_EXE) $(ECO_METAL_SCRIPTS)/gds_layers.py compare $(ECO_BASE)/final.gds $(ECO_METAL)/final.gds --top crenel_lcr \
	-o $@ > $(ECO_METAL)/gds_layers.log 2>&1 || { tail -20 $(ECO_METAL)/gds_layers.log; false; }
	@head -2 $@

.PHONY: eco-metal-gds
eco-metal-gds: $(ECO_METAL)/final.gds $(ECO_METAL)/gds_layers.txt

# SIGN-OFF CONFIGURATIONS
# One at each period, with the routed start as the frozen reference and every layer that the ECO leaves
# unchanged. The sign-off command cannot read the layout's database, so the start is its DEF.
ECO_TILE_VIEWS  ?= $(TILE_VIEWS)
ECO_TILE_GDS    ?= $(TILE)/final.gds
ECO_TILE_RUN    ?= $(BUILD)/signoff/lcr_tile
ECO_TILE_RUN_125 ?= $(BUILD)/signoff/lcr_tile_125
ECO_METAL_CONFIGS = $(ECO_METAL)/crenel_lcr_eco_metal.toml $(ECO_METAL)/crenel_lcr_eco_metal_125.toml

$(ECO_METAL_CONFIGS): $(ECO_METAL)/layers.txt $(ECO_METAL)/gds_layers.txt $(ECO_METAL_SCRIPTS)/signoff_config.py \
	signoff/crenel_lcr.toml signoff/crenel_lcr_125.toml
	python3 $(ECO_METAL_SCRIPTS)/signoff_config.py --name $(ECO_NAME) \
	--period $(if $(findstring _125,$@),$(GRADE_PERIOD),8.695) --design $(abspath $(ECO)/design.json) \
	--synth $(abspath $(ECO)/synth.v) --eco $(abspath $(ECO_METAL)) --start $(abspath $(ECO_BASE)/final.def) \
	--layers-report $(ECO_METAL)/layers.txt --layers-report $(ECO_METAL)/gds_layers.txt --tile-views $(abspath $(ECO_TILE_VIEWS)) --tile-gds $(abspath $(ECO_TILE_GDS)) \
	--tile-run $(abspath $(if $(findstring _125,$@),$(ECO_TILE_RUN_125),$(ECO_TILE_RUN))) \
	--power-from signoff/crenel_lcr$(if $(findstring _125,$@),_125).toml -o $@

.PHONY: eco-metal-signoff-config
eco-metal-signoff-config: $(ECO_METAL_CONFIGS)

# VIEWS AND OWN CHECKS
# The ECO database's hand-off views (the spare map lists the spares left free, and apart from it those
# the change took) and the top's own checks, by the cone flow's rules, which these goals point at this
# flow's database (ECO_LAYOUT). Flat timing and the IR split read the ECO's sign-off run at 8.695 ns,
# whose parasitics serve both periods.
ECO_METAL_SIGNOFF ?= $(BUILD)/signoff/crenel_lcr_eco_metal

.PHONY: eco-metal-views eco-metal-checks
eco-metal-views: eco-views

eco-metal-checks: ECO_SIGNOFF = $(ECO_METAL_SIGNOFF)
eco-metal-checks: ECO_CHECK_PERIODS = 8.695 $(GRADE_PERIOD)
eco-metal-checks: eco-checks
