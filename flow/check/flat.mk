# Flat timing and clock checks of the engine with its tiles linked in

.PHONY: flat-timing flat-clock flat-selftest

FLAT_DIR := $(BUILD)/flat
FLAT_SELFTEST_DIR := $(BUILD)/flat_selftest
FLAT_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_SOURCES := flow/check/flat_design.tcl flow/check/timing_common.tcl constraints/edgecheck.func.sdc \
	constraints/edgecheck.shift.sdc

# Inputs
# They can be pointed at copies, for example while the levels are being rebuilt.
FLAT_TOP_NETLIST ?= $(BUILD)/edgecheck/final.v
FLAT_TOP_SPEF ?= $(BUILD)/edgecheck/final.spef
FLAT_TILE_NETLIST ?= $(BUILD)/edgecheck_tile/final.v
FLAT_TILE_SPEF ?= $(BUILD)/edgecheck_tile/final.spef
# A corner can be given parasitics of its own.
$(foreach corner,SS TT FF,$(eval FLAT_TOP_SPEF_$(corner) ?= $$(FLAT_TOP_SPEF))$(eval FLAT_TILE_SPEF_$(corner) ?= $$(FLAT_TILE_SPEF)))
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
	$(sort $(foreach corner,SS TT FF,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_TILE_SPEF_$(corner))))
FLAT_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_LIBS_SS="$(LIBS_SLOW) $(FLAT_MACRO_LIBS)" FLAT_LIBS_TT="$(LIBS_TYPICAL) $(FLAT_MACRO_LIBS)" \
	FLAT_LIBS_FF="$(LIBS_FAST) $(FLAT_MACRO_LIBS)"

# The sessions take four threads. The setting is private, so that the levels' own stamps never see it.
$(FLAT_DIR)/timing_%.txt: private LAYOUT_THREADS := 4
$(FLAT_DIR)/clock_%.txt: private LAYOUT_THREADS := 4
flat-selftest: private LAYOUT_THREADS := 4

# Timing
flat_corner = $(word 2,$(subst _, ,$*))

# Each mode and corner gets a session of its own, because the port budgets take the clock latency of the
# session, which would mix across corners.
$(FLAT_DIR)/timing_%.txt: $(FLAT_INPUTS) flow/check/flat_timing.tcl $(FLAT_SOURCES)
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat timing: $*"
	@$(flat_env) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(FLAT_DIR) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(flat_corner)) \
		$(call layout,flow/check/flat_timing.tcl,$(FLAT_DIR)/logs/timing_$*.log) || \
		{ grep FAIL $(FLAT_DIR)/logs/timing_$*.log; exit 1; }

# A report of a failed session is kept for reading, so the summary lines are checked here as well.
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing_$(run).txt)
	@grep -hE '^flat [a-z]+ [A-Z]+ setup ' $^
	@! grep '^FAIL' $^
	@test $$(cat $^ | grep -cE '^flat [a-z]+ [A-Z]+ setup ') -eq $(words $^)

# Clock tree
# The tree is balanced at SS and judged at SS and at FF, where the tiles' and the spine's cells scale apart.
# The report stays after a failed limit, for reading.
FLAT_CLOCK_CORNERS := SS FF
.PRECIOUS: $(FLAT_DIR)/clock_%.txt

$(FLAT_DIR)/clock_%.txt: $(FLAT_INPUTS) flow/check/flat_clock.tcl $(FLAT_SOURCES)
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat clock: $*"
	@$(flat_env) FLAT_CORNER=$* FLAT_OUT=$(FLAT_DIR) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$*) \
		FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$*) $(call layout,flow/check/flat_clock.tcl,$(FLAT_DIR)/logs/clock_$*.log) || \
		{ grep -E '^(PASS|FAIL|flat)' $(FLAT_DIR)/logs/clock_$*.log; exit 1; }

flat-clock: $(foreach corner,$(FLAT_CLOCK_CORNERS),$(FLAT_DIR)/clock_$(corner).txt)
	@grep -E '^(PASS|FAIL|flat)' $^
	@! grep -q '^FAIL' $^

# Self-test
# Each case hands a script one bad input or limit, which it must refuse with its own FAIL line. The clock
# check runs once with loose limits first, so that its refusal cannot come from the layout itself.
flat_case = $(flat_env) FLAT_OUT=$(FLAT_SELFTEST_DIR)/$(1) $(2) \
	$(call layout,flow/check/$(3),$(FLAT_SELFTEST_DIR)/$(1).log)
flat_refused = ! $(call flat_case,$(1),$(2),$(3)) && grep '^FAIL $(4)' $(FLAT_SELFTEST_DIR)/$(1).log
FLAT_LOOSE := FLAT_INSERTION_LIMIT=100000 FLAT_TILE_SKEW_LIMIT=100000 FLAT_ENGINE_SKEW_LIMIT=100000

flat-selftest: $(FLAT_INPUTS) flow/check/flat_timing.tcl flow/check/flat_clock.tcl $(FLAT_SOURCES)
	@rm -rf $(FLAT_SELFTEST_DIR) && mkdir -p $(FLAT_SELFTEST_DIR)
	@$(call flat_refused,tile_spef_as_top,FLAT_TOP_SPEF=$(FLAT_TILE_SPEF),flat_timing.tcl,top SPEF .* is of edgecheck_tile)
	@$(call flat_refused,no_macro_libs,FLAT_LIBS_SS="$(LIBS_SLOW)",flat_timing.tcl,[0-9]* cells have no Liberty view)
	@$(call flat_refused,bad_mode,FLAT_MODE=capture,flat_timing.tcl,mode capture)
	@$(call flat_refused,clock_at_tt,FLAT_CORNER=TT,flat_clock.tcl,the clock check runs at SS or FF)
	@$(call flat_case,loose,$(FLAT_LOOSE),flat_clock.tcl) || { echo "FAIL the clock check refused loose limits"; exit 1; }
	@grep '^flat clock SS' $(FLAT_SELFTEST_DIR)/loose.log
	@$(call flat_refused,tile_skew,$(FLAT_LOOSE) FLAT_TILE_SKEW_LIMIT=1,flat_clock.tcl,core_clk skew within u_tile_0)
	@! grep '^FAIL' $(FLAT_SELFTEST_DIR)/tile_skew.log | grep -v 'skew within u_tile_'
	@echo "flat self-test: every bad input was refused"
