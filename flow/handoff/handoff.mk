# Hand-off of both levels to chip integration: views, manifest, GDS rebuild check and timing excerpt

.PHONY: handoff handoff-views handoff-gds-check handoff-gds-check-selftest handoff-timing handoff-timing-reports \
	handoff-timing-selftest handoff-view-check

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := edgecheck_tile edgecheck
HANDOFF_CORNERS := SS TT FF

# Views
# The flow writes one set of parasitics, which serves every corner, so each corner's SPEF comes from sign-off's own
# extraction of the final layout.
handoff_spef = $(SIGNOFF_DIR)/handoff_$(1)/parasitics

# handoff_level LEVEL,VIEW_DIR
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/$(1).gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/$(1).v
$(HANDOFF_DIR)/$(1)/$(1)_SS.lib: $(2)/$(1)_slow.lib
$(HANDOFF_DIR)/$(1)/$(1)_TT.lib: $(2)/$(1)_typical.lib
$(HANDOFF_DIR)/$(1)/$(1)_FF.lib: $(2)/$(1)_fast.lib
$(HANDOFF_DIR)/$(1)/$(1)_SS.spef: $(call handoff_spef,$(1))/SS.spef
$(HANDOFF_DIR)/$(1)/$(1)_TT.spef: $(call handoff_spef,$(1))/TT.spef
$(HANDOFF_DIR)/$(1)/$(1)_FF.spef: $(call handoff_spef,$(1))/FF.spef

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1))/$(corner).spef) &: $(BUILD)/$(1)/final.def
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/handoff_$(1)
endef

$(eval $(call handoff_level,edgecheck_tile,$(TILE_VIEW_OUT)))
$(eval $(call handoff_level,edgecheck,$(TOP_VIEW_OUT)))

HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Constraints by mode
# The project's constraints take their port budgets' reference pins from sign-off's helper. The hand-off copies are
# written from each level's final netlist and slow-corner parasitics with those pins resolved, so that they read
# alone. The top's take the tile's hand-off timing view.
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))

# handoff_sdc LEVEL,MODE
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: private LAYOUT_THREADS := 4
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc flow/handoff/resolved_sdc.tcl \
		$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _SS.spef) $(if $(filter edgecheck,$(1)),$(HANDOFF_DIR)/edgecheck_tile/edgecheck_tile_SS.lib)
	@mkdir -p $$(@D)/logs
	@echo "constraints: $(1) $(2), reference pins resolved"
	@$$(call level_timing_env,$(1),$(2),SS) TIMING_SDC=$$< FLAT_OUT=$$(@D)/logs RESOLVED_SDC=$$@ \
		$$(call layout,flow/handoff/resolved_sdc.tcl,$$(@D)/logs/$(1).$(2).sdc.log) || \
		{ grep FAIL $$(@D)/logs/$(1).$(2).sdc.log; rm -f $$@; exit 1; }
	@grep -q reference_pin $$@ || { echo "FAIL $$@ has no resolved reference pin"; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_SDCS)

# The top reads the tile's views when make starts, so the tile's are built by a make of their own first.
handoff:
	$(MAKE) tile-views
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_FILES)
	@bash flow/handoff/manifest.sh $(HANDOFF_DIR) "$(TOOL_VERSIONS)" $(HANDOFF_FILES)

# GDS rebuild check
# Both merges run again into a folder of their own, the top's on the rebuilt tile, and each must give the bytes
# of its hand-off copy. The self-test moves one cell of the tile's DEF by a site, which the check must refuse.
GDS_CHECK_DIR ?= $(HANDOFF_DIR)/gds_rebuild
GDS_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
GDS_CHECK_TILE_DEF ?= $(TILE_DIR)/final.def
GDS_SELFTEST_DIR := $(HANDOFF_DIR)/gds_selftest

gds_rebuilt = $(GDS_CHECK_DIR)/$(1)
GDS_CHECK_TOP_GDS = $(CELL_GDS) $(call gds_rebuilt,edgecheck_tile.gds)

handoff-gds-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).gds)
	@rm -rf $(GDS_CHECK_DIR) && mkdir -p $(GDS_CHECK_DIR)
	@echo "gds rebuild: edgecheck_tile"
	@$(call gds_merge,$(GDS_CHECK_TILE_DEF),$(TILE),$(TILE_GDS_LEFS),$(CELL_GDS),$(call gds_rebuilt,edgecheck_tile.gds),\
		$(call gds_rebuilt,edgecheck_tile.log))
	@$(if $(filter edgecheck,$(GDS_CHECK_LEVELS)),echo "gds rebuild: edgecheck" && \
		$(call gds_merge,$(TOP_DIR)/final.def,$(TOP),$(TOP_GDS_LEFS),$(GDS_CHECK_TOP_GDS),$(call gds_rebuilt,edgecheck.gds),\
		$(call gds_rebuilt,edgecheck.log),fakeram_*))
	@status=0; for level in $(GDS_CHECK_LEVELS); do \
		built=$$(sha256sum < $(HANDOFF_DIR)/$$level/$$level.gds | cut -d' ' -f1); \
		rebuilt=$$(sha256sum < $(GDS_CHECK_DIR)/$$level.gds | cut -d' ' -f1); \
		if [ "$$built" = "$$rebuilt" ]; then echo "gds $$level: rebuilt with the same bytes, sha256 $$built"; \
		else echo "FAIL gds $$level: hand-off $$built, rebuilt $$rebuilt"; status=1; fi; \
	done; exit $$status

handoff-gds-check-selftest: $(HANDOFF_DIR)/edgecheck_tile/edgecheck_tile.gds
	@rm -rf $(GDS_SELFTEST_DIR) && mkdir -p $(GDS_SELFTEST_DIR)
	awk '!moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( " $$(NF-4) + 54); moved = 1 } { print }' \
		$(TILE_DIR)/final.def > $(GDS_SELFTEST_DIR)/moved_cell.def
	! cmp -s $(TILE_DIR)/final.def $(GDS_SELFTEST_DIR)/moved_cell.def
	! $(MAKE) --no-print-directory handoff-gds-check GDS_CHECK_LEVELS=edgecheck_tile \
		GDS_CHECK_TILE_DEF=$(GDS_SELFTEST_DIR)/moved_cell.def GDS_CHECK_DIR=$(GDS_SELFTEST_DIR)/rebuild \
		> $(GDS_SELFTEST_DIR)/check.log 2>&1
	grep '^FAIL gds edgecheck_tile' $(GDS_SELFTEST_DIR)/check.log

# Timing
# Each level is timed alone from its hand-off netlist, parasitics and constraints, the top with the tiles' hand-off
# timing views, and the engine flat by the flat timing targets on the same files. Sessions take four threads.
HANDOFF_TIMING := $(HANDOFF_DIR)/timing
HANDOFF_TIMING_SOURCES := flow/check/flat_timing.tcl flow/check/level_design.tcl flow/check/timing_common.tcl
kit_libs = $(LIBS_$(if $(filter SS,$(1)),SLOW,$(if $(filter TT,$(1)),TYPICAL,FAST)))

# level_timing_env LEVEL,MODE,CORNER
level_timing_env = TIMING_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(HANDOFF_TIMING)/$(1) \
	TIMING_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v TIMING_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	TIMING_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc FLAT_LIBS_$(3)="$(call kit_libs,$(3)) \
	$(if $(filter edgecheck,$(1)),$(FLAT_MACRO_LIBS) $(HANDOFF_DIR)/edgecheck_tile/edgecheck_tile_$(3).lib)"

define level_timing
$(HANDOFF_TIMING)/$(1)/timing_%.txt: private LAYOUT_THREADS := 4
$(HANDOFF_TIMING)/$(1)/timing_%.txt: $(HANDOFF_FILES) $(HANDOFF_TIMING_SOURCES)
	@mkdir -p $$(@D)/logs
	@echo "timing: $(1) $$*"
	@$$(call level_timing_env,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*))) \
		$$(call layout,flow/check/flat_timing.tcl,$$(@D)/logs/timing_$$*.log) || \
		{ grep FAIL $$(@D)/logs/timing_$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_timing,$(level))))

handoff_flat = FLAT_DIR=$(HANDOFF_TIMING)/flat FLAT_TOP_NETLIST=$(HANDOFF_DIR)/edgecheck/edgecheck.v \
	FLAT_TILE_NETLIST=$(HANDOFF_DIR)/edgecheck_tile/edgecheck_tile.v \
	$(foreach corner,$(HANDOFF_CORNERS),FLAT_TOP_SPEF_$(corner)=$(HANDOFF_DIR)/edgecheck/edgecheck_$(corner).spef \
		FLAT_TILE_SPEF_$(corner)=$(HANDOFF_DIR)/edgecheck_tile/edgecheck_tile_$(corner).spef)

handoff-timing-reports: $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(FLAT_RUNS),$(HANDOFF_TIMING)/$(level)/timing_$(run).txt))
	$(MAKE) --no-print-directory flat-timing $(handoff_flat)

handoff-timing:
	$(MAKE) handoff
	$(MAKE) handoff-timing-reports
	python3 flow/handoff/timing_excerpt.py $(HANDOFF_DIR) runs/handoff-timing.rst

handoff-view-check:
	python3 flow/handoff/tile_view_check.py $(HANDOFF_TIMING)

# Self-test of the excerpt: a copy of the reports with one line it cannot read, and one without a section
TIMING_SELFTEST_DIR := $(HANDOFF_DIR)/timing_selftest

timing_selftest_copy = rm -rf $(TIMING_SELFTEST_DIR)/$(1) && mkdir -p $(TIMING_SELFTEST_DIR)/$(1) && \
	cp $(HANDOFF_DIR)/MANIFEST.txt $(TIMING_SELFTEST_DIR)/$(1)/ && \
	for level in $(HANDOFF_LEVELS) flat; do mkdir -p $(TIMING_SELFTEST_DIR)/$(1)/timing/$$level && \
		cp $(HANDOFF_TIMING)/$$level/timing_*.txt $(TIMING_SELFTEST_DIR)/$(1)/timing/$$level/; done
timing_selftest_refused = ! python3 flow/handoff/timing_excerpt.py $(TIMING_SELFTEST_DIR)/$(1) \
	$(TIMING_SELFTEST_DIR)/$(1).rst > $(TIMING_SELFTEST_DIR)/$(1).log && grep '^FAIL timing excerpt: .*$(2)' \
	$(TIMING_SELFTEST_DIR)/$(1).log

handoff-timing-selftest:
	@$(call timing_selftest_copy,bad_line)
	@sed -i 's/^interface edge in setup slack \([-0-9.]*\)/interface edge in setup slack \1 ps/' \
		$(TIMING_SELFTEST_DIR)/bad_line/timing/edgecheck/timing_func_SS.txt
	@$(call timing_selftest_refused,bad_line,unreadable interface line)
	@$(call timing_selftest_copy,no_section)
	@sed -i '/^== tile pin slacks/,/^$$/d' $(TIMING_SELFTEST_DIR)/no_section/timing/flat/timing_func_TT.txt
	@$(call timing_selftest_refused,no_section,no section .tile pin slacks)
	@echo "timing excerpt self-test: both bad reports were refused"
