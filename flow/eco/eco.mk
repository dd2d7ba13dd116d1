# Metal-only ECOs on spare cells, and the base-layer comparison that guards them

.PHONY: base-layers-selftest tile-metal-eco top-metal-eco tile-metal-eco-selftest

KLAYOUT_PYTHON ?= python3
BASE_LAYERS = $(KLAYOUT_PYTHON) flow/check/base_layers.py --threads 4

# Base layers
# The self-test takes the released tile against itself, a copy with one cell moved by a site, and a missing file.
BASE_SELFTEST ?= $(TILE_DIR)/base_layers_selftest
BASE_SELFTEST_DB ?= $(TILE_DIR)/12_fill.odb
BASE_SELFTEST_GDS ?= $(TILE_DIR)/final.gds

base-layers-selftest: private LAYOUT_THREADS := 4
base-layers-selftest: $(BASE_SELFTEST_GDS) $(BASE_SELFTEST_DB) flow/check/base_layers.py flow/eco/move_cell.tcl
	@rm -rf $(BASE_SELFTEST) && mkdir -p $(BASE_SELFTEST)
	$(BASE_LAYERS) $(BASE_SELFTEST_GDS) $(BASE_SELFTEST_GDS) > $(BASE_SELFTEST)/same.log
	tail -1 $(BASE_SELFTEST)/same.log
	MOVE_DB=$(BASE_SELFTEST_DB) MOVE_DEF=$(BASE_SELFTEST)/moved.def \
		$(call layout,flow/eco/move_cell.tcl,$(BASE_SELFTEST)/move_cell.log)
	grep '^move_cell:' $(BASE_SELFTEST)/move_cell.log
	$(call gds_merge,$(BASE_SELFTEST)/moved.def,$(TILE),$(TILE_GDS_LEFS),$(CELL_GDS),$(BASE_SELFTEST)/moved.gds,\
		$(BASE_SELFTEST)/moved_gds.log)
	! $(BASE_LAYERS) $(BASE_SELFTEST_GDS) $(BASE_SELFTEST)/moved.gds > $(BASE_SELFTEST)/moved.log
	grep -E '^FAIL (BOUNDARY|Active|Gate) ' $(BASE_SELFTEST)/moved.log
	! $(BASE_LAYERS) $(BASE_SELFTEST_GDS) $(BASE_SELFTEST)/missing.gds > $(BASE_SELFTEST)/missing.log
	grep '^FAIL base layers: no file' $(BASE_SELFTEST)/missing.log

# Metal-only ECO
# metal_eco DATABASE,CHANGE,FOLDER,SDC,SLOW_LIBS,FAST_LIBS,SIGNAL_LAYERS,CLOCK_LAYERS
metal_eco = ECO_DB=$(1) ECO_CHANGE=$(2) ECO_OUT=$(3) ECO_SDC=$(4) ECO_LIBS_SLOW="$(5)" ECO_LIBS_FAST="$(6)" \
	ECO_SIGNAL_LAYERS=$(7) ECO_CLOCK_LAYERS=$(8) $(call layout,flow/eco/metal_eco.tcl,$(3)/metal_eco.log) || \
	{ grep FAIL $(3)/metal_eco.log || tail -5 $(3)/metal_eco.log; exit 1; }

# eco_level NAME,DATABASE,REFERENCE,CHANGE,FOLDER,SDC,SLOW_LIBS,FAST_LIBS,SIGNAL_LAYERS,CLOCK_LAYERS,LEFS,GDS[,EMPTY]
# The stage, the merge of its GDS and the base layers against the level's released GDS (REFERENCE.gds)
define eco_level
	@rm -rf $(5) && mkdir -p $(5)
	@echo "metal eco: $(1) from $(4)"
	@$(call metal_eco,$(2),$(4),$(5),$(6),$(7),$(8),$(9),$(10))
	@grep '^metal_eco:' $(5)/metal_eco.log
	@$(call gds_merge,$(5)/final.def,$(1),$(11),$(12),$(5)/final.gds,$(5)/gds.log,$(13))
	@$(BASE_LAYERS) --top $(1) $(3).gds $(5)/final.gds > $(5)/base_layers.log || { cat $(5)/base_layers.log; exit 1; }
	@tail -1 $(5)/base_layers.log
endef

# Tile
TILE_ECO_CHANGE ?= flow/eco/example_tile.eco
TILE_ECO_DIR ?= $(TILE_DIR)/metal_eco
TILE_ECO_DB ?= $(TILE_DIR)/12_fill.odb
TILE_ECO_REFERENCE ?= $(TILE_DIR)/final
TILE_ECO_INPUTS := $(TILE_ECO_DB) $(TILE_ECO_REFERENCE).gds $(TILE_ECO_REFERENCE).v $(TILE_ECO_REFERENCE).def \
	flow/eco/metal_eco.tcl flow/check/base_layers.py

tile_eco_run = $(call metal_eco,$(TILE_ECO_DB),$(1),$(2),$(TILE_SDC),$(LIBS_SLOW),$(LIBS_FAST),M2-M6,M4-M6)

tile-metal-eco: private LAYOUT_THREADS := 4
tile-metal-eco: $(TILE_ECO_INPUTS) $(TILE_ECO_CHANGE)
	$(call eco_level,$(TILE),$(TILE_ECO_DB),$(TILE_ECO_REFERENCE),$(TILE_ECO_CHANGE),$(TILE_ECO_DIR),$(TILE_SDC),$(LIBS_SLOW),$(LIBS_FAST),M2-M6,M4-M6,$(TILE_GDS_LEFS),$(CELL_GDS))

# Self-test: the example change, held to its netlist, nearest spares, router and base layers; then a change that
# asks for a function that no spare has and one that names a missing net, which the stage must refuse
TILE_ECO_SELFTEST ?= $(TILE_DIR)/metal_eco_selftest

tile-metal-eco-selftest: private LAYOUT_THREADS := 4
tile-metal-eco-selftest: tile-metal-eco flow/eco/eco_check.py flow/eco/no_spare.eco flow/eco/missing_net.eco \
		flow/eco/no_clock.eco
	grep -x 'router violations 0' $(TILE_ECO_DIR)/router.txt
	grep 'layers equal' $(TILE_ECO_DIR)/base_layers.log
	python3 flow/eco/eco_check.py --change $(TILE_ECO_CHANGE) --before $(TILE_ECO_REFERENCE).v \
		--after $(TILE_ECO_DIR)/final.v --def $(TILE_ECO_REFERENCE).def --lef $(CELL_LEFS)
	@rm -rf $(TILE_ECO_SELFTEST) && mkdir -p $(TILE_ECO_SELFTEST)/no_spare $(TILE_ECO_SELFTEST)/missing_net
	@echo "metal eco: flow/eco/no_spare.eco, which must fail"
	@! $(call tile_eco_run,flow/eco/no_spare.eco,$(TILE_ECO_SELFTEST)/no_spare)
	grep 'no free spare of function XNOR2' $(TILE_ECO_SELFTEST)/no_spare/metal_eco.log
	@echo "metal eco: flow/eco/missing_net.eco, which must fail"
	@! $(call tile_eco_run,flow/eco/missing_net.eco,$(TILE_ECO_SELFTEST)/missing_net)
	grep 'no net eco_missing_net' $(TILE_ECO_SELFTEST)/missing_net/metal_eco.log
	@mkdir -p $(TILE_ECO_SELFTEST)/no_clock
	@echo "metal eco: flow/eco/no_clock.eco, which must fail"
	@! $(call tile_eco_run,flow/eco/no_clock.eco,$(TILE_ECO_SELFTEST)/no_clock)
	grep 'names neither its clock port' $(TILE_ECO_SELFTEST)/no_clock/metal_eco.log

# Top
TOP_ECO_CHANGE ?= flow/eco/example_top.eco
TOP_ECO_DIR ?= $(TOP_DIR)/metal_eco
TOP_ECO_DB ?= $(TOP_DIR)/10_fill.odb
TOP_ECO_REFERENCE ?= $(TOP_DIR)/final

TOP_ECO_SLOW_LIBS = $(LIBS_SLOW) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_SLOW)
TOP_ECO_FAST_LIBS = $(LIBS_FAST) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_FAST)

top-metal-eco: private LAYOUT_THREADS := 4
top-metal-eco: $(TOP_ECO_DB) $(TOP_ECO_REFERENCE).gds $(TOP_ECO_CHANGE) flow/eco/metal_eco.tcl flow/check/base_layers.py
	$(call eco_level,$(TOP),$(TOP_ECO_DB),$(TOP_ECO_REFERENCE),$(TOP_ECO_CHANGE),$(TOP_ECO_DIR),$(TOP_SDC),$(TOP_ECO_SLOW_LIBS),$(TOP_ECO_FAST_LIBS),M2-M7,M4-M7,$(TOP_GDS_LEFS),$(CELL_GDS) $(TILE_GDS),fakeram_*)
