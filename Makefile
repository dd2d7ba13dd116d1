# Builds of the tile and the engine top; results go under build/

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE tile tile-synth tile-floorplan tile-pdn tile-gplace tile-scan tile-place tile-cts \
	tile-grt tile-route tile-eco tile-fill tile-function-eco tile-1.0 tile-final tile-views tile-check tile-check-fault tile-equivalence \
	tile-final-equivalence tile-final-equivalence-fault tile-excerpts tile-pictures

include tools/tools.mk

BUILD := build
.PRECIOUS: $(BUILD)/%
export FLOW_HOME ?= /opt/orfs/flow

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty files of a corner, LVT first so that its units and flops lead
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export LIBS_SLOW := $(call corner_libs,SS)
export LIBS_FAST := $(call corner_libs,FF)
export LIBS_TYPICAL := $(call corner_libs,TT)
export LAYOUT_THREADS

# Content stamps
# A stamp is rewritten only when the sums of its inputs and settings differ, so a stage is redone
# when their content changes and not when only their dates do.
stamp = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Tile
TILE := edgecheck_tile
TILE_DIR := $(BUILD)/$(TILE)
TILE_RTL ?= rtl/edgecheck_pkg.sv rtl/ec_clock_gate.sv rtl/ec_check_enable.sv $(sort $(wildcard rtl/ec_tile_*.sv)) rtl/edgecheck_tile.sv
TILE_SDC := constraints/edgecheck_tile.sdc
TILE_FLOW := flow/tile/setup.tcl flow/tile/settings.tcl $(wildcard flow/lib/*.tcl)
export TILE_RESULTS := $(TILE_DIR)
export TILE_NETLIST := $(TILE_DIR)/1_synth.v
export TILE_SDC

tile: tile-final tile-views tile-check tile-1.0 $(TILE_DIR)/eco/1_synth.v

# Release 1.0's RTL
# The tile's layout is the released one, built from the RTL of release 1.0, and the functional ECO below brings it
# to the present RTL. That RTL is the present one with flow/eco/release_1_0_rtl.patch taken back.
TILE_RTL_1_0_DIR := $(TILE_DIR)/rtl_1_0
TILE_RTL_1_0 := $(addprefix $(TILE_RTL_1_0_DIR)/,$(notdir $(TILE_RTL)))

$(TILE_RTL_1_0) &: $(TILE_RTL) flow/eco/release_1_0_rtl.patch
	@rm -rf $(TILE_RTL_1_0_DIR) && mkdir -p $(TILE_RTL_1_0_DIR)
	@cp $(TILE_RTL) $(TILE_RTL_1_0_DIR)/
	cd $(TILE_RTL_1_0_DIR) && patch -R -p2 --quiet --no-backup-if-mismatch < $(abspath flow/eco/release_1_0_rtl.patch)

# Synthesis
# list_file FILE,WORDS: a list that is rewritten only when its words change
list_file = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(TILE_DIR)/rtl.f: FORCE
	@$(call list_file,$@,$(TILE_RTL_1_0))

$(TILE_DIR)/stamps/1_synth: $(TILE_DIR)/rtl.f $(TILE_RTL_1_0) tools/synth.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(LIBS_SLOW) $(SYNTH_THREADS))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/stamps/1_synth
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "synthesis: $(TILE)"
	@$(call synthesize,$(TILE),$(TILE_DIR)/rtl.f,$(LIBS_SLOW),,$(TILE_SDC),$@,$(TILE_DIR)/reports,\
		$(TILE_DIR)/logs/1_synth.log,$(TILE_DIR)/1_synth_stages,$(TILE_DIR)/1_synth_reference.v)

tile-synth: $(TILE_DIR)/1_synth.v

# The present RTL's synthesis, which sign-off takes as the tile's synthesized netlist after the functional ECO
TILE_ECO := $(TILE_DIR)/eco

$(TILE_ECO)/rtl.f: FORCE
	@$(call list_file,$@,$(TILE_RTL))

$(TILE_DIR)/stamps/1_synth_eco: $(TILE_ECO)/rtl.f $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(LIBS_SLOW) $(SYNTH_THREADS))

$(TILE_ECO)/1_synth.v: $(TILE_DIR)/stamps/1_synth_eco
	@mkdir -p $(TILE_ECO)/logs $(TILE_ECO)/reports
	@echo "synthesis: $(TILE) at the present RTL"
	@$(call synthesize,$(TILE),$(TILE_ECO)/rtl.f,$(LIBS_SLOW),,$(TILE_SDC),$@,$(TILE_ECO)/reports,\
		$(TILE_ECO)/logs/1_synth.log,$(TILE_ECO)/1_synth_stages,$(TILE_ECO)/1_synth_reference.v)

# Equivalence of the synthesized netlist with the RTL
TILE_EQUIV := $(TILE_DIR)/equivalence
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
comma := ,

$(TILE_EQUIV)/report.json: $(TILE_DIR)/1_synth.v tools/equivalence_job.yaml
	@echo "equivalence: $(TILE)"
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@cp $(TILE_DIR)/1_synth.v $(TILE_EQUIV)/in/netlist.v
	@cp $(TILE_DIR)/1_synth_reference.v $(TILE_EQUIV)/in/reference.v
	@cp $(TILE_DIR)/1_synth_reference.v.boxes $(TILE_EQUIV)/in/reference.v.boxes
	@cp -r $(TILE_DIR)/1_synth_stages $(TILE_EQUIV)/in/stages
	@sed -e 's|@TOP@|$(TILE)|' -e "s|@LIBS@|$(call quoted_list,$(LIBS_SLOW))|" -e 's|@CLOCK@|core_clk|' \
		tools/equivalence_job.yaml > $(TILE_EQUIV)/job.yaml
	@$(call equivalence,$(TILE_EQUIV),job.yaml,$(TILE_EQUIV)/run.log) || \
		{ tail -5 $(TILE_EQUIV)/run.log; rm -f $@; exit 1; }
	@tail -1 $(TILE_EQUIV)/run.log

tile-equivalence: $(TILE_EQUIV)/report.json

# Equivalence of a level's final netlist with its RTL
# final_equivalence (tools/tools.mk) holds shift off and takes the scan outputs, which layout rewires, off both sides.

# The final netlist is release 1.0's with the functional ECO, proved against the present RTL with every x matched.
TILE_FINAL_EQUIV := $(TILE_DIR)/final_equivalence
TILE_FINAL_X ?= matched
TILE_FINAL_HINTS ?=

$(TILE_FINAL_EQUIV)/report.json: $(TILE_DIR)/final.v $(TILE_RTL) flow/check/equivalence_copy.py tools/equivalence_final_job.yaml
	$(call final_equivalence,$(TILE_FINAL_EQUIV),$(TILE),$(LIBS_SLOW),,$(TILE_RTL),$<,core_clk,on,$(TILE_FINAL_X),$(TILE_FINAL_HINTS))

tile-final-equivalence: $(TILE_FINAL_EQUIV)/report.json

# The same proof on a copy of the final netlist with one AND gate turned into an OR, which it must refuse
TILE_FAULT_EQUIV := $(TILE_DIR)/final_equivalence_fault

tile-final-equivalence-fault: $(TILE_DIR)/final.v
	@mkdir -p $(TILE_FAULT_EQUIV)
	sed -E '0,/^ AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $< > $(TILE_FAULT_EQUIV)/final_or.v
	! cmp -s $< $(TILE_FAULT_EQUIV)/final_or.v
	! $(MAKE) --no-print-directory $(TILE_FAULT_EQUIV)/run/report.json TILE_FAULT_NETLIST=$(TILE_FAULT_EQUIV)/final_or.v
	grep -q 'NOT-EQUIVALENT' $(TILE_FAULT_EQUIV)/run/run.log

$(TILE_FAULT_EQUIV)/run/report.json: $(TILE_FAULT_NETLIST)
	$(call final_equivalence,$(TILE_FAULT_EQUIV)/run,$(TILE),$(LIBS_SLOW),,$(TILE_RTL),$<,core_clk,on,$(TILE_FINAL_X),$(TILE_FINAL_HINTS))

# Layout stages
# stage NAME,PREVIOUS,SCRIPT
define tile_stage
$(TILE_DIR)/stamps/$(1): $(2) flow/tile/$(3).tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	@$$(call stamp,$(LAYOUT_THREADS) $(CTS_TOOL_ARGS))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/stamps/$(1)
	@mkdir -p $(TILE_DIR)/logs
	@echo "layout: $(1)"
	@$$(call layout,flow/tile/$(3).tcl,$(TILE_DIR)/logs/$(1).log)
endef

$(eval $(call tile_stage,2_floorplan,$(TILE_DIR)/1_synth.v,floorplan))
$(eval $(call tile_stage,3_pdn,$(TILE_DIR)/2_floorplan.odb,pdn))
$(eval $(call tile_stage,4_gplace,$(TILE_DIR)/3_pdn.odb,global_place))
$(eval $(call tile_stage,5_scan,$(TILE_DIR)/4_gplace.odb,scan_stitch))
$(eval $(call tile_stage,6_place,$(TILE_DIR)/5_scan.odb,place))
$(eval $(call tile_stage,7_cts,$(TILE_DIR)/6_place.odb,clock))
$(eval $(call tile_stage,8_grt,$(TILE_DIR)/7_cts.odb,global_route))
$(eval $(call tile_stage,9_route,$(TILE_DIR)/8_grt.odb,route))
$(eval $(call tile_stage,10_eco,$(TILE_DIR)/9_route.odb,eco))
$(eval $(call tile_stage,11_fill,$(TILE_DIR)/10_eco.odb,fill))

tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-gplace: $(TILE_DIR)/4_gplace.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-cts: $(TILE_DIR)/7_cts.odb
tile-grt: $(TILE_DIR)/8_grt.odb
tile-route: $(TILE_DIR)/9_route.odb
tile-eco: $(TILE_DIR)/10_eco.odb
tile-fill: $(TILE_DIR)/11_fill.odb

# Functional ECO on the released layout
# The points are found on release 1.0's final netlist. Three sessions patch and legalize, route the touched nets with
# every other wire held, and read the joined design back as the stage.
$(TILE_ECO)/select_points.tcl: $(TILE_DIR)/release_1_0/final.v flow/eco/select_patch.py
	@mkdir -p $(@D)
	python3 flow/eco/select_patch.py $< --lef $(CELL_LEFS) --lib $(LIBS_SLOW) --out $@ | tee $(TILE_ECO)/select_points.log

TILE_ECO_FLOW := flow/tile/function_eco.tcl flow/tile/eco_route.tcl flow/tile/eco_join.tcl flow/eco/splice_routes.py

$(TILE_DIR)/stamps/12_eco: $(TILE_DIR)/11_fill.odb $(TILE_ECO)/select_points.tcl $(TILE_ECO_FLOW) $(TILE_FLOW) $(TILE_SDC) FORCE
	@$(call stamp,$(LAYOUT_THREADS))

$(TILE_DIR)/12_eco.odb: $(TILE_DIR)/stamps/12_eco
	@mkdir -p $(TILE_DIR)/logs
	@echo "layout: 12_eco"
	@TILE_ECO_POINTS=$(TILE_ECO)/select_points.tcl $(call layout,flow/tile/function_eco.tcl,$(TILE_DIR)/logs/12_eco_patch.log)
	@$(call layout,flow/tile/eco_route.tcl,$(TILE_DIR)/logs/12_eco_route.log)
	python3 flow/eco/splice_routes.py $(TILE_ECO)/placed.def $(TILE_ECO)/routed_scratch.def \
		--nets $(TILE_ECO)/route_nets.txt --out $(TILE_ECO)/routed.def
	@$(call layout,flow/tile/eco_join.tcl,$(TILE_DIR)/logs/12_eco_join.log)

tile-function-eco: $(TILE_DIR)/12_eco.odb

# Results
# final_results STAGE,FOLDER: a stage's DEF, netlist, parasitics, abstract and chain lengths
define final_results
$(TILE_DIR)/stamps/final_$(1): $(TILE_DIR)/$(1).odb flow/tile/final.tcl $(TILE_FLOW) FORCE
	@$$(call stamp,$(LAYOUT_THREADS) $(2))

$(addprefix $(2)/,final.def final.v final.spef $(TILE).lef reports/scan_lengths.txt) &: $(TILE_DIR)/stamps/final_$(1)
	@mkdir -p $(2)
	@echo "layout: results of $(1)"
	@TILE_FINAL_STAGE=$(1) TILE_FINAL_DIR=$(2) $$(call layout,flow/tile/final.tcl,$(TILE_DIR)/logs/final_$(1).log)
endef

TILE_RELEASE_1_0 := $(TILE_DIR)/release_1_0
$(eval $(call final_results,11_fill,$(TILE_RELEASE_1_0)))
$(eval $(call final_results,12_eco,$(TILE_DIR)))
TILE_FINAL := $(addprefix $(TILE_DIR)/,final.def final.v final.spef $(TILE).lef reports/scan_lengths.txt)

# gds_merge LAYOUT,TOP,LEFS,GDS,OUT,LOG[,EMPTY]
gds_merge = klayout -zz -r flow/lib/gds_merge.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(3)" -rd gds="$(4)" \
	$(if $(7),-rd empty="$(7)") -rd layout=$(1) -rd top=$(2) -rd out=$(5) > $(6) 2>&1
TILE_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/lib/gds_merge.py
	@echo "gds: $@"
	@$(call gds_merge,$<,$(TILE),$(TILE_GDS_LEFS),$(CELL_GDS),$@,$(TILE_DIR)/logs/12_gds.log)

$(TILE_RELEASE_1_0)/final.gds: $(TILE_RELEASE_1_0)/final.def flow/lib/gds_merge.py
	@echo "gds: $@"
	@$(call gds_merge,$<,$(TILE),$(TILE_GDS_LEFS),$(CELL_GDS),$@,$(TILE_DIR)/logs/11_gds.log)

tile-final: $(TILE_FINAL) $(TILE_DIR)/final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own, from the final parasitics. Release 1.0's views are
# made the same way from its own stage, for the engine top's layout stages, which were built on them.
VIEW_CORNERS := slow typical fast
TILE_VIEW_OUT := $(TILE_DIR)/views
.PRECIOUS: $(TILE_DIR)/stamps/view_% $(TILE_DIR)/stamps/view_1_0_% $(TILE_RELEASE_1_0)/views/$(TILE)_%.lib
view_libs = $(LIBS_$(shell echo $(1) | tr a-z A-Z))

$(TILE_DIR)/stamps/view_%: $(TILE_DIR)/final.spef flow/tile/views.tcl flow/tile/settings.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(call view_libs,$*))

$(TILE_VIEW_OUT)/$(TILE)_%.lib: $(TILE_DIR)/stamps/view_%
	@echo "layout: timing view $*"
	@TILE_FINAL_STAGE=12_eco TILE_FINAL_DIR=$(TILE_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" \
		$(call layout,flow/tile/views.tcl,$(TILE_DIR)/logs/12_view_$*.log)

$(TILE_DIR)/stamps/view_1_0_%: $(TILE_RELEASE_1_0)/final.spef flow/tile/views.tcl flow/tile/settings.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(call view_libs,$*))

$(TILE_RELEASE_1_0)/views/$(TILE)_%.lib: $(TILE_DIR)/stamps/view_1_0_%
	@echo "layout: release 1.0 timing view $*"
	@TILE_FINAL_STAGE=11_fill TILE_FINAL_DIR=$(TILE_RELEASE_1_0) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" \
		$(call layout,flow/tile/views.tcl,$(TILE_DIR)/logs/11_view_$*.log)

$(TILE_RELEASE_1_0)/$(TILE)_%.lib: $(TILE_RELEASE_1_0)/views/$(TILE)_%.lib
	cp $< $@

$(TILE_VIEW_OUT)/$(TILE).gds: $(TILE_DIR)/final.gds
$(TILE_VIEW_OUT)/$(TILE).lef: $(TILE_DIR)/$(TILE).lef
$(TILE_VIEW_OUT)/$(TILE).v: $(TILE_DIR)/final.v
$(TILE_VIEW_OUT)/$(TILE).spef: $(TILE_DIR)/final.spef
$(addprefix $(TILE_VIEW_OUT)/$(TILE),.gds .lef .v .spef):
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEW_OUT)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The engine top and sign-off read the timing views beside the abstract.
$(TILE_DIR)/$(TILE)_%.lib: $(TILE_VIEW_OUT)/$(TILE)_%.lib
	cp $< $@

TILE_HANDOFF := $(addprefix $(TILE_VIEW_OUT)/$(TILE),.gds .lef .v .spef .sdc .func.sdc .shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(TILE_VIEW_OUT)/$(TILE)_$(corner).lib $(TILE_DIR)/$(TILE)_$(corner).lib)
TILE_VIEWS_1_0 := $(TILE_RELEASE_1_0)/$(TILE).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_RELEASE_1_0)/$(TILE)_$(corner).lib)

tile-views: $(TILE_HANDOFF)

# Release 1.0's layout, views and GDS, which stay buildable as intermediate results
tile-1.0: $(addprefix $(TILE_RELEASE_1_0)/,final.def final.v final.spef final.gds) $(TILE_VIEWS_1_0)

# Pictures of the placed and the final tile
$(TILE_DIR)/reports/%.png: $(TILE_DIR)/%.def flow/tile/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -exit -no_init -no_splash flow/tile/picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

# The functional ECO's new cells and rerouted nets, highlighted over the cells around them
$(TILE_DIR)/reports/eco.png: $(TILE_DIR)/final.def $(TILE_ECO)/route_nets.txt flow/tile/eco_picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_NETS=$(TILE_ECO)/route_nets.txt PICTURE_PNG=$@ \
		openroad -gui -exit -no_init -no_splash flow/tile/eco_picture.tcl > $(TILE_DIR)/logs/picture_eco.log 2>&1

tile-pictures: $(TILE_DIR)/reports/6_place.png $(TILE_DIR)/reports/final.png $(TILE_DIR)/reports/eco.png

# Summary lines of the tile's logs
tile-excerpts: tile-final
	bash tools/excerpts.sh $(TILE_DIR) > tools/logs/edgecheck_tile.txt

# Floorplan check
# It judges the placed tile, and is seen to fail on a copy whose clock pin is moved off the south edge.
TILE_CHECK = CHECK_DEF=$(1) openroad -exit -no_init -no_splash flow/check/tile_floorplan_check.tcl

tile-check: $(TILE_DIR)/6_place.odb
	$(call TILE_CHECK,$(TILE_DIR)/6_place.def) > $(TILE_DIR)/reports/floorplan_check.txt 2>&1 || \
		{ grep FAIL $(TILE_DIR)/reports/floorplan_check.txt; exit 1; }
	@grep -E 'FAIL|failed' $(TILE_DIR)/reports/floorplan_check.txt

tile-check-fault: $(TILE_DIR)/6_place.odb
	awk '/^ *- core_clk \+ NET/ { pin = 1 } pin && /FIXED/ { sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 0 5000 )"); pin = 0 } { print }' \
		$(TILE_DIR)/6_place.def > $(TILE_DIR)/fault_moved_pin.def
	! $(call TILE_CHECK,$(TILE_DIR)/fault_moved_pin.def) > $(TILE_DIR)/reports/floorplan_check_fault.txt 2>&1
	grep FAIL $(TILE_DIR)/reports/floorplan_check_fault.txt

-include flow/top/top.mk
-include checks.mk
-include flow/power/power.mk
-include flow/check/flat.mk
-include flow/handoff/handoff.mk
