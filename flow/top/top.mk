# Engine top (edgecheck): spine synthesis with the tiles as black boxes, then the layout stages

.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-leakage top-fill top-final top-views \
	top-final-equivalence top-final-equivalence-fault top-check top-check-fault top-spare-check-fault top-picture top-final-picture top-bumps top-placeholder top-clock-report \
	top-congestion-map top-routed-picture

TOP := edgecheck
TOP_DIR := $(BUILD)/$(TOP)
TOP_SCRATCH := $(BUILD)/edgecheck_top
export TOP_OUT := $(TOP_DIR)

# Tile views
# The tile flow writes its abstract and timing views under build/edgecheck_tile. Until it has, the top takes a
# stand-in of the planned size, made from the tile's port list.
TILE_VIEW_DIR := $(BUILD)/edgecheck_tile
TILE_VIEWS := $(addprefix $(TILE_VIEW_DIR)/edgecheck_tile,.lef _slow.lib _fast.lib _typical.lib)
ifeq ($(words $(wildcard $(TILE_VIEWS))),4)
export TOP_TILE_LEF := $(word 1,$(TILE_VIEWS))
export TOP_TILE_LIB_SLOW := $(word 2,$(TILE_VIEWS))
export TOP_TILE_LIB_FAST := $(word 3,$(TILE_VIEWS))
export TOP_TILE_LIB_TYPICAL := $(word 4,$(TILE_VIEWS))
TOP_TILE_VIEWS := $(TILE_VIEWS)
else
PLACEHOLDER_DIR := $(TOP_SCRATCH)/placeholder
export TOP_TILE_LEF := $(PLACEHOLDER_DIR)/edgecheck_tile.lef
export TOP_TILE_LIB_SLOW := $(PLACEHOLDER_DIR)/edgecheck_tile.lib
export TOP_TILE_LIB_FAST := $(PLACEHOLDER_DIR)/edgecheck_tile.lib
export TOP_TILE_LIB_TYPICAL := $(PLACEHOLDER_DIR)/edgecheck_tile.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF)

$(TOP_TILE_LEF): flow/top/tile_placeholder.py rtl/edgecheck_tile.sv rtl/edgecheck_pkg.sv
	python3 flow/top/tile_placeholder.py --rtl rtl --out $(PLACEHOLDER_DIR)
endif

top-placeholder: $(TOP_TILE_LEF)

# Synthesis
# The tile's own sources stay out: the tile is a black box here, timed by its view.
TOP_RTL ?= rtl/edgecheck_pkg.sv $(filter-out rtl/edgecheck_pkg.sv rtl/ec_tile_%,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/edgecheck.func.sdc
TOP_SHIFT_SDC := constraints/edgecheck.shift.sdc
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
TOP_FLOW := flow/top/setup.tcl flow/top/report.tcl flow/lib/spares.tcl

$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/stamps/1_synth: $(TOP_DIR)/rtl.f $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_TILE_VIEWS) FORCE
	@$(call stamp,$(LIBS_SLOW) $(SYNTH_THREADS) stages)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call synthesize,$(TOP),$(TOP_DIR)/rtl.f,$(LIBS_SLOW) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_SLOW),edgecheck_tile,$(TOP_SDC),$@,$(TOP_DIR)/reports,$(TOP_DIR)/logs/1_synth.log,$(TOP_DIR)/1_synth_stages,$(TOP_DIR)/1_synth_reference.v)

top-synth: $(TOP_DIR)/1_synth.v

# Equivalence of the final netlist with the RTL, the tiles as black boxes
# Two clocks meet at the crossings, which this check leaves to sign-off, so its control rule is off. An x of the RTL
# must be matched by the netlist, as at the tile. Synthesis's inner stages guide the search.
TOP_FINAL_EQUIV := $(TOP_DIR)/final_equivalence

$(TOP_FINAL_EQUIV)/report.json: $(TOP_DIR)/final.v $(TOP_DIR)/1_synth.v $(TOP_RTL) flow/check/equivalence_copy.py tools/equivalence_final_job.yaml
	$(call final_equivalence,$(TOP_FINAL_EQUIV),$(TOP),$(LIBS_SLOW) $(TOP_MACRO_LIBS),edgecheck_tile,$(TOP_RTL),$<,\
		core_clk pclk,off,matched,$(TOP_DIR)/1_synth_stages)

top-final-equivalence: $(TOP_FINAL_EQUIV)/report.json

# The same proof on a copy of the final netlist with one AND gate of the spine turned into an OR, which it must
# refuse
TOP_FAULT_EQUIV := $(TOP_DIR)/final_equivalence_fault

top-final-equivalence-fault: $(TOP_DIR)/final.v
	@mkdir -p $(TOP_FAULT_EQUIV)
	sed -E '0,/^ AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $< > $(TOP_FAULT_EQUIV)/final_or.v
	! cmp -s $< $(TOP_FAULT_EQUIV)/final_or.v
	! $(MAKE) --no-print-directory $(TOP_FAULT_EQUIV)/run/report.json TOP_FAULT_NETLIST=$(TOP_FAULT_EQUIV)/final_or.v
	grep -q 'NOT-EQUIVALENT' $(TOP_FAULT_EQUIV)/run/run.log

$(TOP_FAULT_EQUIV)/run/report.json: $(TOP_FAULT_NETLIST) $(TOP_DIR)/1_synth.v
	$(call final_equivalence,$(TOP_FAULT_EQUIV)/run,$(TOP),$(LIBS_SLOW) $(TOP_MACRO_LIBS),edgecheck_tile,$(TOP_RTL),$<,\
		core_clk pclk,off,matched,$(TOP_DIR)/1_synth_stages)

# Layout stages
# top_stage NAME,PREVIOUS,SCRIPT
define top_stage
$(TOP_DIR)/stamps/$(1): $(2) flow/top/$(3).tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_TILE_VIEWS) FORCE
	@$$(call stamp,$(LAYOUT_THREADS) $(TOP_CTS_TOOL_ARGS))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1)
	@mkdir -p $(TOP_DIR)/logs
	$$(call layout,flow/top/$(3).tcl,$(TOP_DIR)/logs/$(1).log)
endef

$(eval $(call top_stage,2_floorplan,$(TOP_DIR)/1_synth.v flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/scan_clock.tcl,floorplan))
$(eval $(call top_stage,3_pdn,$(TOP_DIR)/2_floorplan.odb,pdn))
$(eval $(call top_stage,4_place,$(TOP_DIR)/3_pdn.odb flow/top/scan.tcl flow/top/scan_clock.tcl,place))
$(eval $(call top_stage,5_cts,$(TOP_DIR)/4_place.odb,clock))
$(eval $(call top_stage,6_grt,$(TOP_DIR)/5_cts.odb,global_route))
$(eval $(call top_stage,7_route,$(TOP_DIR)/6_grt.odb,route))
$(eval $(call top_stage,8_eco,$(TOP_DIR)/7_route.odb,eco))
$(eval $(call top_stage,9_leakage,$(TOP_DIR)/8_eco.odb,leakage))
$(eval $(call top_stage,10_fill,$(TOP_DIR)/9_leakage.odb,fill))

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-grt: $(TOP_DIR)/6_grt.odb
top-route: $(TOP_DIR)/7_route.odb
top-eco: $(TOP_DIR)/8_eco.odb
top-leakage: $(TOP_DIR)/9_leakage.odb
top-fill: $(TOP_DIR)/10_fill.odb

top: top-final top-views top-check top-picture top-final-picture top-routed-picture top-bumps

# Results
# The GDS takes the kit's cells and the tile's own GDS. The SRAMs have no layout in the kit and stay empty cells.
TILE_GDS := $(TILE_VIEW_DIR)/final.gds

$(TOP_DIR)/stamps/final: $(TOP_DIR)/10_fill.odb flow/top/final.tcl flow/lib/scan.tcl $(TOP_FLOW) FORCE
	@$(call stamp,$(LAYOUT_THREADS))

TOP_FINAL := $(addprefix $(TOP_DIR)/,final.def final.v final.spef $(TOP).lef reports/scan_lengths.txt)

$(TOP_FINAL) &: $(TOP_DIR)/stamps/final
	$(call layout,flow/top/final.tcl,$(TOP_DIR)/logs/final.log)

TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(abspath $(TOP_TILE_LEF))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_GDS) flow/lib/gds_merge.py
	$(call gds_merge,$<,$(TOP),$(TOP_GDS_LEFS),$(CELL_GDS) $(TILE_GDS),$@,$(TOP_DIR)/logs/final_gds.log,fakeram_*)

top-final: $(TOP_FINAL) $(TOP_DIR)/final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own, from the final parasitics.
TOP_VIEW_OUT := $(TOP_DIR)/views
.PRECIOUS: $(TOP_DIR)/stamps/view_%

$(TOP_DIR)/stamps/view_%: $(TOP_DIR)/final.spef flow/top/views.tcl flow/top/setup.tcl $(TOP_SDC) $(TOP_TILE_VIEWS) FORCE
	@$(call stamp,$*)

$(TOP_VIEW_OUT)/$(TOP)_%.lib: $(TOP_DIR)/stamps/view_%
	VIEW_CORNER=$* $(call layout,flow/top/views.tcl,$(TOP_DIR)/logs/view_$*.log)

$(TOP_VIEW_OUT)/$(TOP).gds: $(TOP_DIR)/final.gds
$(TOP_VIEW_OUT)/$(TOP).lef: $(TOP_DIR)/$(TOP).lef
$(TOP_VIEW_OUT)/$(TOP).v: $(TOP_DIR)/final.v
$(TOP_VIEW_OUT)/$(TOP).spef: $(TOP_DIR)/final.spef
$(addprefix $(TOP_VIEW_OUT)/$(TOP),.gds .lef .v .spef):
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_OUT)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

top-views: $(addprefix $(TOP_VIEW_OUT)/$(TOP),.gds .lef .v .spef .func.sdc .shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_OUT)/$(TOP)_$(corner).lib)

# Bump feed points for the IR drop analysis
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb flow/power/bumps.py
	python3 flow/power/bumps.py $(TOP_DIR)/3_pdn.def --out $@

top-bumps: $(TOP_DIR)/power_sources.toml

# Own floorplan check of the placed and the final top
top-check: $(TOP_DIR)/4_place.odb $(TOP_DIR)/final.def flow/check/top_floorplan_check.tcl
	set -o pipefail; openroad -no_init -exit flow/check/top_floorplan_check.tcl 2>&1 | tee $(TOP_DIR)/logs/top_floorplan_check.log
	set -o pipefail; CHECK_DEF=$(TOP_DIR)/final.def openroad -no_init -exit flow/check/top_floorplan_check.tcl 2>&1 | \
		tee $(TOP_DIR)/logs/top_floorplan_check_final.log

# The same check on a copy with one tile turned, which it must refuse
top-check-fault: $(TOP_DIR)/4_place.odb flow/check/top_floorplan_check.tcl
	@mkdir -p $(TOP_SCRATCH)
	sed -E 's/^( *- u_tile_5 edgecheck_tile .*) N ;$$/\1 FS ;/' $(TOP_DIR)/4_place.def > $(TOP_SCRATCH)/turned_tile.def
	! CHECK_DEF=$(TOP_SCRATCH)/turned_tile.def openroad -no_init -exit flow/check/top_floorplan_check.tcl \
		> $(TOP_SCRATCH)/turned_tile.log 2>&1
	grep -q 'FAIL.*u_tile_5' $(TOP_SCRATCH)/turned_tile.log

# The same check on a copy of the final top without spare group g02, which it must refuse
top-spare-check-fault: $(TOP_DIR)/final.def flow/check/top_floorplan_check.tcl
	@mkdir -p $(TOP_SCRATCH)
	$(call drop_spare_group,$(TOP_DIR)/final.def,$(TOP_SCRATCH)/no_spare_group.def)
	! CHECK_DEF=$(TOP_SCRATCH)/no_spare_group.def openroad -no_init -exit flow/check/top_floorplan_check.tcl \
		> $(TOP_SCRATCH)/no_spare_group.log 2>&1
	grep -q 'FAIL.*g02 is missing' $(TOP_SCRATCH)/no_spare_group.log

# Clock insertion and skew of a stage at both corners, for the stage named by CLOCK_STAGE
CLOCK_STAGE ?= 5_cts

top-clock-report: $(TOP_DIR)/$(CLOCK_STAGE).odb flow/check/clock_report.tcl
	for corner in slow fast; do \
		CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
			$(call layout,flow/check/clock_report.tcl,$(TOP_DIR)/logs/clock_$(CLOCK_STAGE)_$$corner.log) || exit 1; \
	done
	cat $(TOP_DIR)/reports/clock_$(CLOCK_STAGE)_slow.txt $(TOP_DIR)/reports/clock_$(CLOCK_STAGE)_fast.txt

# Floorplan picture
$(TOP_DIR)/floorplan.png: $(TOP_DIR)/4_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

top-picture: $(TOP_DIR)/floorplan.png

# Picture of the final top
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1

top-final-picture: $(TOP_DIR)/final.png

# The routed top with its tiles, SRAMs and spine cells drawn under the M6 and M7 wires
$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def flow/top/routed_picture.py
	python3 flow/top/routed_picture.py $< --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) --out $@

top-routed-picture: $(TOP_DIR)/routed.png

# Congestion map of global routing: the gcell edges over capacity, over the tiles and macros
$(TOP_DIR)/congestion.png: $(TOP_DIR)/6_grt.odb flow/top/congestion_map.py
	python3 flow/top/congestion_map.py --def $(TOP_DIR)/6_grt.def \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) \
		--report $(TOP_DIR)/reports/6_grt_congestion_repaired.rpt --out $@

top-congestion-map: $(TOP_DIR)/congestion.png
