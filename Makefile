THREADS ?= 8
BUILD   ?= build

include tools/tools.mk

# KIT
# The layout takes the flow platform's LEF views, which sign-off reads too. Their via rules
# differ from the kit's own technology LEF, so a DEF from one does not load with the other.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB     = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Clock gates come only from the RTL's wrapper, scan flops only from the scan step, and the
# probe and hold cells have no use here.
DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

export PLATFORM_DIR TECH_LEF CELL_LEF DONT_USE THREADS

# SPEED GRADE
# Synthesis and layout are timed at the 125 MHz grade's period. Sign-off times the same layout at
# 115 MHz too, and the hand-off constraints keep the requirements' period unless a grade is named.
LAYOUT_PERIOD ?= 8.0
GRADE_PERIOD  = 8.0

# PICTURES
# The committed pictures carry no time chunk, so that an unchanged layout writes the same bytes.
PNG_FLAGS = -define png:exclude-chunks=date,time

# DESIGNS
TILE_DESIGN ?= designs/lcr_tile.json
TOP_DESIGN  ?= design.json
design_files = $(shell jq -r '.files[]' $(1))

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs or its settings change, so that a stage
# reruns on content and not on file dates. Every other rule that reads build files (views, GDS,
# pictures, proofs) takes its inputs through a stamp of its own, TARGET.inputs, for the same reason.
stamp = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE

# SYNTHESIS
# $(call synthesis,LEVEL,DESIGN,SDC,BLACKBOXES,MORE_LIBS,MORE_LEFS)
define synthesis
$(BUILD)/$(1)/synth.stamp: $(2) $(call design_files,$(2)) $(3) $(SYNTH_SCRIPT) tools/tools.mk $(5) $(6) FORCE
	@$$(call stamp,$(1) $(4) $(DONT_USE) $(SLOW_LIB) $(5) $(6) $(SYNTH_RUN) $(LAYOUT_PERIOD))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	jq -r '.files[]' $(2) > $(BUILD)/$(1)/synth.files
	CORE_PERIOD=$(LAYOUT_PERIOD) LEVEL=$(1) SYNTH_DIR=$(BUILD)/$(1) SYNTH_FILES=$(BUILD)/$(1)/synth.files SYNTH_SDC=$(3) \
	SYNTH_BLACKBOX="$(4)" SYNTH_LIBS="$(SLOW_LIB) $(5)" SYNTH_LEFS="$(CELL_LEF) $(6)" \
	$(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; false; }
	@grep -h "Chip area\|^Total\|design area" $(BUILD)/$(1)/synth_cells.rpt | tail -2
endef

$(eval $(call synthesis,lcr_tile,$(TILE_DESIGN),constraints/lcr_tile_func.sdc,,,))

# LAYOUT STAGES
# $(call stage,LEVEL,NAME,SCRIPT,INPUT,SDC,MORE_LIBS,MORE_LEFS)
define stage
$(BUILD)/$(1)/$(2).stamp: $(3) flow/common.tcl flow/spares.tcl $(4) $(5) tools/tools.mk FORCE
	@$$(call stamp,$(PNR_RUN) $(6) $(7) $(LAYOUT_PERIOD))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) FLOW_SDC=$(5) SLOW_LIBS="$(SLOW_LIB) $(6)" \
	CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(7)" \
	$(PNR_RUN) -log $(BUILD)/$(1)/$(2).log $(3) > /dev/null || { tail -30 $(BUILD)/$(1)/$(2).log; false; }
	@grep -h "FLOW\|setup WNS" $(BUILD)/$(1)/$(2).log | tail -3
endef

# Every stage writes its DEF beside the database, and some a netlist too.
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/%.v: $(BUILD)/%.odb ;

TILE = $(BUILD)/lcr_tile
TILE_SDC = constraints/lcr_tile_func.sdc

$(eval $(call stage,lcr_tile,1_floorplan,flow/lcr_tile/floorplan.tcl,$(TILE)/synth.v,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,2_scan,flow/lcr_tile/scan_swap.tcl,$(TILE)/1_floorplan.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,3_power,flow/lcr_tile/power.tcl,$(TILE)/2_scan.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,4_seed_place,flow/lcr_tile/seed_place.tcl,$(TILE)/3_power.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,5_stitch,flow/lcr_tile/scan_stitch.tcl,$(TILE)/4_seed_place.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,6_global_place,flow/lcr_tile/global_place.tcl,$(TILE)/5_stitch.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,7_repair,flow/lcr_tile/repair.tcl,$(TILE)/6_global_place.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,8_detail_place,flow/lcr_tile/detail_place.tcl,$(TILE)/7_repair.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,9_clock_tree,flow/lcr_tile/clock_tree.tcl,$(TILE)/8_detail_place.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,10_global_route,flow/lcr_tile/global_route.tcl,$(TILE)/9_clock_tree.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,11_detail_route,flow/lcr_tile/detail_route.tcl,$(TILE)/10_global_route.odb,$(TILE_SDC),,))
$(eval $(call stage,lcr_tile,final,flow/final.tcl,$(TILE)/11_detail_route.odb,$(TILE_SDC),,))

# From the clock tree on, the stages read the fast corner too.
FAST_LIB = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB  = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_CORNER_STAGES = 9_clock_tree 10_global_route 11_detail_route final
$(TILE_CORNER_STAGES:%=$(TILE)/%.stamp): flow/corners.tcl $(FAST_LIB)
$(TILE)/10_global_route.stamp: scripts/check_route_overflow.py
$(TILE_CORNER_STAGES:%=$(TILE)/%.odb): export FAST_LIBS = $(FAST_LIB)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-clock-tree tile-global-route tile-route tile-final
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-global-place: $(TILE)/6_global_place.odb
tile-place: $(TILE)/8_detail_place.odb
tile-clock-tree: $(TILE)/9_clock_tree.odb
tile-global-route: $(TILE)/10_global_route.odb
tile-route: $(TILE)/11_detail_route.odb
tile-final: $(TILE)/final.odb

# PICTURES
$(TILE)/8_detail_place.png.inputs $(TILE)/final.png.inputs: $(TILE)/%.png.inputs: $(TILE)/%.odb \
	flow/lcr_tile/picture.tcl FORCE
	@$(call stamp,$(VIEW_RUN))

$(TILE)/8_detail_place.png $(TILE)/final.png: $(TILE)/%.png: $(TILE)/%.png.inputs
	LEVEL=lcr_tile STAGE_DIR=$(TILE) PICTURE_STAGE=$* PICTURE_WIDTH=1000 \
	$(VIEW_RUN) flow/lcr_tile/picture.tcl > $(TILE)/picture.log 2>&1 || { tail -20 $(TILE)/picture.log; false; }

# The routed tile's picture is kept in the documents, cut to 64 colours to stay small.
$(TILE)/picture_doc.inputs: $(TILE)/final.png FORCE
	@$(call stamp,)

doc/pictures/lcr_tile.png: $(TILE)/picture_doc.inputs
	mkdir -p $(@D)
	convert $(TILE)/final.png -colors 64 $(PNG_FLAGS) $@

include flow/views.mk

.PHONY: tile-gds tile-views tile-picture-final
tile-gds: $(TILE)/final.gds
tile-picture-final: doc/pictures/lcr_tile.png
tile-views: $(TILE_HANDOFF)

# CHECKS
# Equivalence of the netlist that global placement leaves, scan chains included, with the RTL.
TILE_EQUIV_NETLIST ?= $(TILE)/6_global_place.v
$(TILE)/equiv.inputs: $(TILE_EQUIV_NETLIST) $(TILE)/synth.v tools/tools.mk FORCE
	@$(call stamp,$(EQUIV_CHECK) $(THREADS))

$(TILE)/equiv.pass: $(TILE)/equiv.inputs
	rm -f $@
	$(EQUIV_CHECK) lcr_tile $(TILE_EQUIV_NETLIST) $(TILE)/synth.files $(SLOW_LIB) $(TILE)/stages $(TILE)/equiv $(THREADS)
	touch $@

# The same proof must reject that netlist with one NAND2 turned into an OR2 (exit status 1).
$(TILE)/equiv_mutant.inputs: $(TILE_EQUIV_NETLIST) $(TILE)/synth.v scripts/mutate_netlist.py tools/tools.mk FORCE
	@$(call stamp,$(EQUIV_CHECK) $(THREADS))

$(TILE)/equiv_mutant.pass: $(TILE)/equiv_mutant.inputs
	rm -f $@
	mkdir -p $(TILE)/equiv_mutant
	python3 scripts/mutate_netlist.py $(TILE_EQUIV_NETLIST) $(TILE)/equiv_mutant/net.v
	$(EQUIV_CHECK) lcr_tile $(TILE)/equiv_mutant/net.v $(TILE)/synth.files $(SLOW_LIB) $(TILE)/stages \
	$(TILE)/equiv_mutant/out $(THREADS); test $$? -eq 1
	touch $@

TILE_SIGNOFF ?= signoff/lcr_tile.toml
TILE_PLACED_DEF ?= $(TILE)/8_detail_place.def

.PHONY: tile-picture tile-equiv tile-equiv-mutant tile-early tile-check-floorplan
tile-picture: $(TILE)/8_detail_place.png
tile-equiv: $(TILE)/equiv.pass
tile-equiv-mutant: $(TILE)/equiv_mutant.pass
tile-early: $(TILE_PLACED_DEF)
	signoff run $(TILE_SIGNOFF) --early $(TILE_PLACED_DEF)
tile-check-floorplan: $(TILE_PLACED_DEF)
	python3 scripts/check_floorplan.py --level lcr_tile --def $(TILE_PLACED_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF)

# TOP LEVEL
include flow/crenel_lcr.mk
include flow/gds.mk
include flow/top_views.mk

# OWN CHECKS
# What the sign-off command does not measure. Each script fails when an input is missing.
.PHONY: checks check-xprop check-apb-crossing check-span-window check-bcast-spacing verify-places power-groups power-whole-run clock-tree-report check-scan check-flat-timing check-tm2 check-ir-share check-outline check-views

check-xprop:
	mkdir -p $(BUILD)/xcheck
	$(SIM_RUN) -f tb/models.f $(call design_files,$(TOP_DESIGN)) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
	> $(BUILD)/xcheck/sim.log 2>&1 || { tail -20 $(BUILD)/xcheck/sim.log; false; }
	tail -1 $(BUILD)/xcheck/sim.log | grep -qx "BENCH PASS"

# The power window of both levels must cover the workload's span, whose first and last sample
# times a probe prints from a run of the RTL, at 115 MHz and at the grade's period.
check-span-window:
	mkdir -p $(BUILD)/span $(BUILD)/span_125
	$(SIM_RUN) -f tb/models.f $(call design_files,$(TOP_DESIGN)) -I tb tb/crenel_lcr_tb.sv scripts/span_probe.sv \
	--top crenel_lcr_tb --top span_probe +test=workload --seed 1 > $(BUILD)/span/sim.log 2>&1 || { tail -20 $(BUILD)/span/sim.log; false; }
	python3 scripts/check_span_window.py $(BUILD)/span/sim.log signoff/lcr_tile.toml signoff/crenel_lcr.toml
	$(SIM_RUN) -f tb/models.f $(call design_files,$(TOP_DESIGN)) -I tb tb/crenel_lcr_tb.sv scripts/span_probe.sv \
	--top crenel_lcr_tb --top span_probe +test=workload +period_ns=$(GRADE_PERIOD) --seed 1 \
	> $(BUILD)/span_125/sim.log 2>&1 || { tail -20 $(BUILD)/span_125/sim.log; false; }
	python3 scripts/check_span_window.py $(BUILD)/span_125/sim.log signoff/lcr_tile_125.toml signoff/crenel_lcr_125.toml

# The broadcast's issue spacing on bursty traffic that the bench never makes. A probe prints each
# pair of credit-bound search issues behind a search sample, and the script checks their spacing.
# Any output line that the script cannot read fails the check, a failed assertion among them. The
# failing cases in tests/checks point SPACING_RTL at a patched copy of the RTL.
SPACING_RTL ?= rtl
SPACING_OUT ?= $(BUILD)/spacing

# The APB reset against the crossing, with the request taken through two path delays (tb/crossing_tb.sv)
check-apb-crossing:
	mkdir -p $(BUILD)/crossing
	$(SIM_RUN) -Itb -f tb/models.f $(call design_files,$(TOP_DESIGN)) tb/crenel_lcr_tb.sv tb/crossing_tb.sv \
	--top crossing_tb --seed 1 +test=reset_apb > $(BUILD)/crossing/sim.log 2>&1 || { tail -20 $(BUILD)/crossing/sim.log; false; }
	grep -q "^crossing probe: .* 40 of 40 offsets met" $(BUILD)/crossing/sim.log
	tail -1 $(BUILD)/crossing/sim.log | grep -qx "BENCH PASS"

check-bcast-spacing:
	mkdir -p $(SPACING_OUT)
	$(SIM_RUN) -f tb/models.f $(patsubst rtl/%,$(SPACING_RTL)/%,$(call design_files,$(TOP_DESIGN))) \
	scripts/spacing_tb.sv scripts/spacing_probe.sv --top spacing_tb --top spacing_probe --seed 1 \
	> $(SPACING_OUT)/sim.log 2> $(SPACING_OUT)/sim.err; \
	python3 scripts/check_bcast_spacing.py $(SPACING_OUT)/sim.log --sim-status $$? --sim-errors $(SPACING_OUT)/sim.err

# The tile, lane and entry places of the twelve bench runs where a lane took a verification sample
# and sent its sum in a verification dump, one a line.
verify-places:
	mkdir -p $(BUILD)/verify
	for run in $$(jq -r '.bench.plusargs[] | gsub(" "; ",")' $(TOP_DESIGN)); do \
	$(SIM_RUN) -f tb/models.f $(call design_files,$(TOP_DESIGN)) -I tb tb/crenel_lcr_tb.sv scripts/verify_probe.sv \
	--top crenel_lcr_tb --top verify_probe $$(echo $$run | tr , ' ') --seed 1 > $(BUILD)/verify/$$run.log 2>&1 || exit 1; \
	tail -1 $(BUILD)/verify/$$run.log | grep -qx "BENCH PASS" || exit 1; done
	cat $(BUILD)/verify/*.log | awk '/^VPLACE/ {print $$3, $$5, $$7}' | sort -u > $(BUILD)/verify/places.txt
	@echo "$$(wc -l < $(BUILD)/verify/places.txt) of 1024 tile, lane and entry places written and dumped in verification"

# Power of the last sign-off runs by unit and group.
power-groups:
	python3 scripts/power_groups.py $(BUILD)/signoff/lcr_tile --level lcr_tile --json $(BUILD)/signoff/lcr_tile/power_groups.json
	python3 scripts/power_groups.py $(BUILD)/signoff/crenel_lcr --level crenel_lcr --json $(BUILD)/signoff/crenel_lcr/power_groups.json

# Power over the whole workload run, beside the goals' span window: copies of both configurations
# without the window, the top counting each tile at the tile's whole-run figure. Runs after make signoff.
power-whole-run:
	python3 scripts/whole_run_power.py signoff/lcr_tile.toml --out $(BUILD)/whole_run
	signoff run $(BUILD)/whole_run/lcr_tile.toml --only power --out $(BUILD)/signoff-whole/lcr_tile
	python3 scripts/whole_run_power.py signoff/crenel_lcr.toml --out $(BUILD)/whole_run \
	--block-report lcr_tile $(BUILD)/signoff-whole/lcr_tile/report.json
	signoff run $(BUILD)/whole_run/crenel_lcr.toml --only power --out $(BUILD)/signoff-whole/crenel_lcr

# Gates, buffers, insertion delay and skew of both levels' clock trees, on sign-off's parasitics.
clock-tree-report:
	for level in lcr_tile crenel_lcr; do for corner in slow fast; do \
	LEVEL=$$level CORNER=$$corner BUILD=$(BUILD) $(PNR_RUN) scripts/clock_tree.tcl > /dev/null || exit 1; done; done
	cat $(BUILD)/checks/clock_tree/*/*.rpt

check-scan: $(TILE)/final.v $(TOP)/final.v
	SCAN_SIM="$(SIM_RUN)" python3 scripts/check_scan_chains.py lcr_tile $(TILE)/final.v --build $(BUILD)/checks
	SCAN_SIM="$(SIM_RUN)" python3 scripts/check_scan_chains.py crenel_lcr $(TOP)/final.v --block $(TILE)/final.v \
	--build $(BUILD)/checks

# Runs after both levels' sign-off, whose extracted parasitics it reads, at 115 MHz and at the grade's 125 MHz.
check-flat-timing:
	for period in 8.695 8.0; do for mode in func shift; do for corner in slow typ fast; do \
	CORE_PERIOD=$$period CORNER=$$corner MODE=$$mode SIGNOFF_DIR=$(BUILD)/signoff \
	REPORT_DIR=$(BUILD)/checks/flat_timing/$$period/$$mode/$$corner $(PNR_RUN) scripts/flat_timing.tcl || exit 1; \
	done; done; done

check-tm2: $(TOP)/final.gds
	python3 scripts/check_tm2_spacing.py $(TOP)/final.gds

check-ir-share:
	python3 scripts/check_ir_share.py --tile $(BUILD)/signoff/lcr_tile/report.json \
	--top $(BUILD)/signoff/crenel_lcr/report.json

# The plan sizes the tile's core from the placed scan netlist, so utilization is judged on the
# globally placed tile, before the clock tree and repair add their cells.
check-outline: $(TILE)/6_global_place.def $(TOP)/final.def
	python3 scripts/check_outline.py --tile $(TILE)/6_global_place.def --top $(TOP)/final.def \
	--lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(TOP_SRAM_LEFS))

checks: check-xprop check-apb-crossing check-span-window check-bcast-spacing check-scan check-tm2 check-ir-share check-outline check-flat-timing check-views

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on the tile and then the top (whose power
# counts each tile with the tile's own run), at 115 MHz and for the 125 MHz grade on the same layouts,
# and the own checks. A failing level does not stop the next, but fails the target at the end.
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff:
	@echo "== layout of lcr_tile from $$(date +%T)"
	$(MAKE) tile-final tile-gds tile-views tile-picture-final
	@echo "== layout of crenel_lcr from $$(date +%T)"
	$(MAKE) top-final top-gds top-views top-picture-final
	status=0; \
	echo "== sign-off of lcr_tile from $$(date +%T)"; \
	signoff run signoff/lcr_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	echo "== sign-off of lcr_tile at 125 MHz from $$(date +%T)"; \
	signoff run signoff/lcr_tile_125.toml $(SIGNOFF_FLAGS) || status=1; \
	echo "== sign-off of crenel_lcr from $$(date +%T)"; \
	signoff run signoff/crenel_lcr.toml $(SIGNOFF_FLAGS) || status=1; \
	echo "== sign-off of crenel_lcr at 125 MHz from $$(date +%T)"; \
	signoff run signoff/crenel_lcr_125.toml $(SIGNOFF_FLAGS) || status=1; \
	echo "== own checks from $$(date +%T)"; \
	$(MAKE) -k checks || status=1; \
	echo "== done at $$(date +%T)"; \
	exit $$status
