# Builds of the tile and the engine top; results go under build/

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE tile tile-synth tile-floorplan tile-pdn tile-gplace tile-scan tile-place tile-cts \
	tile-grt tile-route tile-eco tile-leakage tile-fill tile-final tile-views tile-check tile-check-fault tile-spare-check-fault tile-equivalence \
	tile-final-equivalence tile-final-equivalence-fault tile-excerpts tile-pictures tile-routed-picture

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

tile: tile-final tile-views tile-check tile-routed-picture

# Synthesis
# list_file FILE,WORDS: a list that is rewritten only when its words change
list_file = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(TILE_DIR)/rtl.f: FORCE
	@$(call list_file,$@,$(TILE_RTL))

$(TILE_DIR)/stamps/1_synth: $(TILE_DIR)/rtl.f $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(LIBS_SLOW) $(SYNTH_THREADS))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/stamps/1_synth
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "synthesis: $(TILE)"
	@$(call synthesize,$(TILE),$(TILE_DIR)/rtl.f,$(LIBS_SLOW),,$(TILE_SDC),$@,$(TILE_DIR)/reports,\
		$(TILE_DIR)/logs/1_synth.log,$(TILE_DIR)/1_synth_stages,$(TILE_DIR)/1_synth_reference.v)

tile-synth: $(TILE_DIR)/1_synth.v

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
$(eval $(call tile_stage,11_leakage,$(TILE_DIR)/10_eco.odb,leakage))
$(eval $(call tile_stage,12_fill,$(TILE_DIR)/11_leakage.odb,fill))

tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-gplace: $(TILE_DIR)/4_gplace.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-cts: $(TILE_DIR)/7_cts.odb
tile-grt: $(TILE_DIR)/8_grt.odb
tile-route: $(TILE_DIR)/9_route.odb
tile-eco: $(TILE_DIR)/10_eco.odb
tile-leakage: $(TILE_DIR)/11_leakage.odb
tile-fill: $(TILE_DIR)/12_fill.odb

# Results
$(TILE_DIR)/stamps/12_final: $(TILE_DIR)/12_fill.odb flow/tile/final.tcl $(TILE_FLOW) FORCE
	@$(call stamp,$(LAYOUT_THREADS))

TILE_FINAL := $(addprefix $(TILE_DIR)/,final.def final.v final.spef $(TILE).lef reports/scan_lengths.txt)

$(TILE_FINAL) &: $(TILE_DIR)/stamps/12_final
	@echo "layout: 12_final"
	@$(call layout,flow/tile/final.tcl,$(TILE_DIR)/logs/12_final.log)

# gds_merge LAYOUT,TOP,LEFS,GDS,OUT,LOG[,EMPTY]
gds_merge = klayout -zz -r flow/lib/gds_merge.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(3)" -rd gds="$(4)" \
	$(if $(7),-rd empty="$(7)") -rd layout=$(1) -rd top=$(2) -rd out=$(5) > $(6) 2>&1
TILE_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/lib/gds_merge.py
	@echo "gds: $@"
	@$(call gds_merge,$<,$(TILE),$(TILE_GDS_LEFS),$(CELL_GDS),$@,$(TILE_DIR)/logs/12_gds.log)

tile-final: $(TILE_FINAL) $(TILE_DIR)/final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own, from the final parasitics.
VIEW_CORNERS := slow typical fast
TILE_VIEW_OUT := $(TILE_DIR)/views
.PRECIOUS: $(TILE_DIR)/stamps/view_%
view_libs = $(LIBS_$(shell echo $(1) | tr a-z A-Z))

$(TILE_DIR)/stamps/view_%: $(TILE_DIR)/final.spef flow/tile/views.tcl flow/tile/settings.tcl $(TILE_SDC) FORCE
	@$(call stamp,$(call view_libs,$*))

$(TILE_VIEW_OUT)/$(TILE)_%.lib: $(TILE_DIR)/stamps/view_%
	@echo "layout: timing view $*"
	@VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" $(call layout,flow/tile/views.tcl,$(TILE_DIR)/logs/12_view_$*.log)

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

tile-views: $(TILE_HANDOFF)

# Pictures of the placed and the final tile
$(TILE_DIR)/reports/%.png: $(TILE_DIR)/%.def flow/tile/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -exit -no_init -no_splash flow/tile/picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

tile-pictures: $(TILE_DIR)/reports/6_place.png $(TILE_DIR)/reports/final.png $(TILE_DIR)/routed.png

# Cell density, spare groups and the upper wires of the final tile
$(TILE_DIR)/routed.png: $(TILE_DIR)/final.def flow/top/routed_picture.py
	python3 flow/top/routed_picture.py $< --lef $(CELL_LEFS) --layers M5 M6 --title "tile cells (grey)" --out $@

tile-routed-picture: $(TILE_DIR)/routed.png

# Summary lines of the tile's logs
tile-excerpts: tile-final
	bash tools/excerpts.sh $(TILE_DIR) > tools/logs/edgecheck_tile.txt

# Floorplan check
# It judges the placed and the final tile, and is seen to fail on a copy whose clock pin is moved off the south edge
# and on one without a spare group.
TILE_CHECK = CHECK_DEF=$(1) openroad -exit -no_init -no_splash flow/check/tile_floorplan_check.tcl

tile-check: $(TILE_DIR)/6_place.odb $(TILE_DIR)/final.def
	$(call TILE_CHECK,$(TILE_DIR)/6_place.def) > $(TILE_DIR)/reports/floorplan_check.txt 2>&1 || \
		{ grep FAIL $(TILE_DIR)/reports/floorplan_check.txt; exit 1; }
	@grep -E 'FAIL|failed|spares:' $(TILE_DIR)/reports/floorplan_check.txt
	CHECK_FINAL=1 $(call TILE_CHECK,$(TILE_DIR)/final.def) > $(TILE_DIR)/reports/floorplan_check_final.txt 2>&1 || \
		{ grep FAIL $(TILE_DIR)/reports/floorplan_check_final.txt; exit 1; }
	@grep -E 'FAIL|failed|spares:' $(TILE_DIR)/reports/floorplan_check_final.txt

tile-check-fault: $(TILE_DIR)/6_place.odb
	awk '/^ *- core_clk \+ NET/ { pin = 1 } pin && /FIXED/ { sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 0 5000 )"); pin = 0 } { print }' \
		$(TILE_DIR)/6_place.def > $(TILE_DIR)/fault_moved_pin.def
	! $(call TILE_CHECK,$(TILE_DIR)/fault_moved_pin.def) > $(TILE_DIR)/reports/floorplan_check_fault.txt 2>&1
	grep FAIL $(TILE_DIR)/reports/floorplan_check_fault.txt

# drop_spare_group DEF,OUT: a copy of a DEF without the components and tie nets of group g02
drop_spare_group = awk '$$1 == "-" && index($$2, "spare_g02_") == 1 { skip = 1 } !skip { print } skip && /;[[:space:]]*$$/ { skip = 0 }' \
	$(1) > $(2) && ! cmp -s $(1) $(2)

tile-spare-check-fault: $(TILE_DIR)/final.def
	$(call drop_spare_group,$(TILE_DIR)/final.def,$(TILE_DIR)/fault_no_spare_group.def)
	! CHECK_FINAL=1 $(call TILE_CHECK,$(TILE_DIR)/fault_no_spare_group.def) > $(TILE_DIR)/reports/floorplan_check_spare_fault.txt 2>&1
	grep 'FAIL.*g02 is missing' $(TILE_DIR)/reports/floorplan_check_spare_fault.txt

-include flow/top/top.mk
-include checks.mk
-include flow/power/power.mk
-include flow/power/census.mk
-include flow/check/flat.mk
-include flow/handoff/handoff.mk
-include flow/eco/eco.mk
