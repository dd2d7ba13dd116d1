# Bump feed list and IR drop maps of both levels

.PHONY: power-sources-check power-sources-check-fault ir-maps ir-maps-selftest flat-ir flat-ir-selftest

POWER_SOURCES := flow/power/edgecheck_sources.toml

# Feed list against the grid
# Sign-off reads the committed list, so a top whose grid or outline has moved must not pass with the old one.
power-sources-check: $(TOP_DIR)/power_sources.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "power: $(POWER_SOURCES) differs from $<; copy it after checking the grid"; exit 1; }
	@echo "power: $(POWER_SOURCES) matches the grid of $(TOP_DIR)"

top: power-sources-check

# The same comparison against a list with one VDD feed point moved, which it must refuse
power-sources-check-fault: $(TOP_DIR)/power_sources.toml
	@mkdir -p $(BUILD)/power_check
	sed -E '0,/\["M9", [0-9.]+, /s//["M9", 1.000, /' $< > $(BUILD)/power_check/moved_point.toml
	! cmp -s $(BUILD)/power_check/moved_point.toml $(POWER_SOURCES)

# Maps at 1.25 times the virus power, from the sign-off runs named here, against each level's share
IR_SCALE ?= 1.25
IR_RUN_TOP ?= $(BUILD)/signoff/edgecheck
IR_RUN_TILE ?= $(BUILD)/signoff/edgecheck_tile
IR_MAP_DIR ?= $(BUILD)/ir_maps
# ir_map RUN,DESIGN,LIMIT,OUT[,OPTIONS]
ir_map = python3 flow/power/ir_map.py $(1) --design $(2) --limit $(3) --scale $(IR_SCALE) --out $(4) $(5)

ir-maps:
	$(call ir_map,$(IR_RUN_TILE),edgecheck_tile,0.8,$(IR_MAP_DIR))
	$(call ir_map,$(IR_RUN_TOP),edgecheck,2.2,$(IR_MAP_DIR),--sources $(POWER_SOURCES))

# A missing report and a report with a cut-off line must both stop the script
SELFTEST_DIR := $(BUILD)/ir_map_selftest

ir-maps-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/missing/ir $(SELFTEST_DIR)/cut/ir
	! $(call ir_map,$(SELFTEST_DIR)/missing,missing,0.8,$(SELFTEST_DIR)) 2> $(SELFTEST_DIR)/missing.log
	grep -q 'VDD.voltage.csv is missing' $(SELFTEST_DIR)/missing.log
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_a,VDD,M1,1.0,2.0,0.699\nu_b,VDD,M1,3.0\n' \
		> $(SELFTEST_DIR)/cut/ir/VDD.voltage.csv
	! $(call ir_map,$(SELFTEST_DIR)/cut,cut,0.8,$(SELFTEST_DIR)) 2> $(SELFTEST_DIR)/cut.log
	grep -q 'line 3 has 4 fields' $(SELFTEST_DIR)/cut.log
	test ! -e $(SELFTEST_DIR)/cut_VDD.png
	@echo "ir-maps-selftest: both bad reports refused"

# Flat drop of the engine (review finding S2)
# Both levels' final layouts merged flat, every cell drawing the power of its own level's whole run (each tile copy
# the tile's, cell by cell, scaled by its own test count), the SRAMs the specification's extra power, fed at the
# bump feed points alone. Each rail is solved in a session of its own, and the map holds every pin to 3% at 1.25
# times the virus.
FLAT_IR_DIR ?= $(BUILD)/flat_ir
FLAT_IR_TOP_DEF ?= $(TOP_DIR)/final.def
FLAT_IR_TILE_DEF ?= $(BUILD)/edgecheck_tile/final.def
# Each tile copy's test count in the workload window, from the tile-load check (make own-checks)
FLAT_IR_TILE_TESTS ?= $(BUILD)/ownchecks/tile_load/rtl/sim.log
FLAT_IR_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# flat_def OUT,TOP_POWER,TILE_POWER[,OPTIONS]
flat_def = python3 flow/power/flat_def.py --top-def $(FLAT_IR_TOP_DEF) --tile-def $(FLAT_IR_TILE_DEF) \
	--top-power $(2) --tile-power $(3) --macro-power signoff/edgecheck.limits.toml signoff/edgecheck.toml \
	--sources $(POWER_SOURCES) --lef $(CELL_LEFS) $(FLAT_IR_MACRO_LEFS) --out $(1)/flat.def --power-out $(1)/power.txt $(4)
# flat_ir_net DIR,NET,LOG[,LEF]: one rail solved; LEF adds a view, for the tiles kept as macros
flat_ir_net = FLAT_IR_DEF=$(1)/flat.def FLAT_IR_POWER=$(1)/power.txt FLAT_IR_NET=$(2) FLAT_IR_OUT=$(1) \
	FLAT_IR_LEFS="$(TECH_LEF) $(CELL_LEFS) $(FLAT_IR_MACRO_LEFS) $(4)" FLAT_IR_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(call layout,flow/power/flat_ir.tcl,$(3))

flat-ir: private LAYOUT_THREADS := 4
flat-ir:
	@rm -rf $(FLAT_IR_DIR) && mkdir -p $(FLAT_IR_DIR)
	$(call flat_def,$(FLAT_IR_DIR),$(IR_RUN_TOP)/power/instances.tsv,$(IR_RUN_TILE)/power/instances.tsv,\
		--tile-tests $(FLAT_IR_TILE_TESTS))
	$(call flat_ir_net,$(FLAT_IR_DIR),VDD,$(FLAT_IR_DIR)/VDD.log) || { grep -E '^FAIL|Error' $(FLAT_IR_DIR)/VDD.log; exit 1; }
	$(call flat_ir_net,$(FLAT_IR_DIR),VSS,$(FLAT_IR_DIR)/VSS.log) || { grep -E '^FAIL|Error' $(FLAT_IR_DIR)/VSS.log; exit 1; }
	@grep -h 'PSM-0040' $(FLAT_IR_DIR)/VDD.log $(FLAT_IR_DIR)/VSS.log
	$(call ir_map,$(FLAT_IR_DIR),edgecheck_flat,3.0,$(IR_MAP_DIR),--sources $(POWER_SOURCES) --parts)

# The flat solve refuses a power list that misses the tile's cells, test counts that miss a tile copy, and a list
# that names a cell the layout lacks
FLAT_IR_SELFTEST_DIR := $(BUILD)/flat_ir_selftest

flat-ir-selftest: private LAYOUT_THREADS := 4
flat-ir-selftest:
	@rm -rf $(FLAT_IR_SELFTEST_DIR) && mkdir -p $(FLAT_IR_SELFTEST_DIR)/short $(FLAT_IR_SELFTEST_DIR)/extra
	head -1000 $(IR_RUN_TILE)/power/instances.tsv > $(FLAT_IR_SELFTEST_DIR)/tile_short.tsv
	! $(call flat_def,$(FLAT_IR_SELFTEST_DIR)/short,$(IR_RUN_TOP)/power/instances.tsv,$(FLAT_IR_SELFTEST_DIR)/tile_short.tsv) \
		2> $(FLAT_IR_SELFTEST_DIR)/short.log
	grep -q 'has no power in' $(FLAT_IR_SELFTEST_DIR)/short.log
	grep '^TILE-TESTS u_tile_0 ' $(FLAT_IR_TILE_TESTS) > $(FLAT_IR_SELFTEST_DIR)/one_tile.log
	! $(call flat_def,$(FLAT_IR_SELFTEST_DIR)/short,$(IR_RUN_TOP)/power/instances.tsv,$(IR_RUN_TILE)/power/instances.tsv,\
		--tile-tests $(FLAT_IR_SELFTEST_DIR)/one_tile.log) 2> $(FLAT_IR_SELFTEST_DIR)/one_tile_refused.log
	grep -q 'gives no test count for u_tile_1' $(FLAT_IR_SELFTEST_DIR)/one_tile_refused.log
	$(call flat_def,$(FLAT_IR_SELFTEST_DIR)/extra,$(IR_RUN_TOP)/power/instances.tsv,$(IR_RUN_TILE)/power/instances.tsv,--keep-tiles) \
		> $(FLAT_IR_SELFTEST_DIR)/extra.log
	echo 'no_such_cell 1.0e-3' >> $(FLAT_IR_SELFTEST_DIR)/extra/power.txt
	! $(call flat_ir_net,$(FLAT_IR_SELFTEST_DIR)/extra,VDD,$(FLAT_IR_SELFTEST_DIR)/extra/VDD.log,$(BUILD)/edgecheck_tile/edgecheck_tile.lef)
	grep -q '^FAIL .* names [0-9]* instances, the DEF holds' $(FLAT_IR_SELFTEST_DIR)/extra/VDD.log
	@echo "flat-ir-selftest: both bad power lists and the short test counts refused"
