# Power, cell area and hold buffers of each level's final layout, by class
# Power is taken on the inputs of the level's sign-off power run (its parasitics, port file and activity), so that
# a whole sign-off run, or a run of its power check alone, must stand in the folder named here.

.PHONY: census tile-census top-census census-selftest

CENSUS_RUN_TILE ?= $(BUILD)/signoff/edgecheck_tile
CENSUS_RUN_TOP ?= $(BUILD)/signoff/edgecheck
CENSUS_DIR := $(BUILD)/census
CENSUS_TILE_STAGE ?= 12_fill
CENSUS_TOP_STAGE ?= 10_fill
TT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))

# Configured macro power from the sign-off files, master and mW in pairs
macro_mw = $(shell sed -nE 's/^macro_mw\.([A-Za-z0-9_]+) *= *([0-9.]+).*/\1 \2/p' $(1))

# census_level LEVEL,STAGE,SPEF,RUN,MACRO_MW,SIGNOFF_AREA_KEY
define census_level
	@mkdir -p $(CENSUS_DIR)
	HOLD_STAGE=$(2) HOLD_SPEF=$(3) $(call layout,flow/check/hold_census_$(if $(filter edgecheck,$(1)),top,tile).tcl,$(CENSUS_DIR)/$(1)_hold.log)
	cp $(dir $(3))reports/hold_census_$(2).txt $(CENSUS_DIR)/$(1)_hold.txt
	CLASSES_ODB=$(dir $(3))$(2).odb CLASSES_REPORT=$(CENSUS_DIR)/$(1)_cells.txt \
		CLASSES_SIGNOFF_AREA=$$(python3 -c "import json; print(json.load(open('$(4)/report.json'))['figures']['cell_area_um2'])") \
		$(call layout,flow/power/cell_classes.tcl,$(CENSUS_DIR)/$(1)_cells.log)
	POWER_LIBS="$(TT_LIBS) $(wildcard $(4)/power/macro*.lib)" POWER_ODB=$(dir $(3))$(2).odb \
		POWER_SPEF=$(4)/parasitics/TT.spef POWER_SDC=$(4)/power/ports.sdc POWER_ACTIVITY=$(4)/activity/activity.tcl \
		POWER_TABLE=$(4)/power/instances.tsv POWER_REPORT=$(CENSUS_DIR)/$(1)_power.txt POWER_MACRO_MW="$(5)" \
		$(call layout,flow/power/power_groups.tcl,$(CENSUS_DIR)/$(1)_power.log)
	cat $(CENSUS_DIR)/$(1)_hold.txt $(CENSUS_DIR)/$(1)_cells.txt $(CENSUS_DIR)/$(1)_power.txt
endef

tile-census:
	$(call census_level,edgecheck_tile,$(CENSUS_TILE_STAGE),$(TILE_DIR)/final.spef,$(CENSUS_RUN_TILE),)

top-census:
	$(call census_level,edgecheck,$(CENSUS_TOP_STAGE),$(TOP_DIR)/final.spef,$(CENSUS_RUN_TOP),\
		$(call macro_mw,signoff/edgecheck.toml) $(call macro_mw,signoff/edgecheck.limits.toml))

census: tile-census top-census

# Self-test
# Each script must pass on both levels' stages and refuse copies with one bad input each, with its own message.
# CI makes no sign-off power run, so the script writes small power inputs of its own from the same layouts.
CENSUS_SELFTEST_DIR := $(BUILD)/census_selftest

census-selftest: private LAYOUT_THREADS := 2
census-selftest:
	CENSUS_ROUTER='$(call layout,"$$1","$$2")' CENSUS_TT_LIBS="$(TT_LIBS)" \
		CENSUS_MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib" \
		CENSUS_TILE_DIR=$(TILE_DIR) CENSUS_TILE_STAGE=$(CENSUS_TILE_STAGE) \
		CENSUS_TOP_DIR=$(TOP_DIR) CENSUS_TOP_STAGE=$(CENSUS_TOP_STAGE) \
		CENSUS_TOP_MACRO_MW="$(call macro_mw,signoff/edgecheck.toml) $(call macro_mw,signoff/edgecheck.limits.toml)" \
		flow/power/census_selftest.sh $(CENSUS_SELFTEST_DIR)
