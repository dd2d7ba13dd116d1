# Checks of both levels: model, bench and mutants, own simulations, early sign-off and the CI gate

.PHONY: test ci signoff release model-test bench-tile bench-top own-checks own-checks-netlist mutant-runs early-tile early-top \
	flow-gate-tile flow-gate-top flow-gate-selftest gate-tile gate-top

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := $(BUILD)/signoff

# Reference model
model-test:
	python3 -m unittest discover model

# Bench, design and lock at each level, and the mutants
bench-tile:
	$(SIGNOFF) run signoff/edgecheck_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bench_tile

# The top's mutants are drawn over every module, the tile's included, so the tile needs no run of its own here.
bench-top:
	$(SIGNOFF) run signoff/edgecheck.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_DIR)/bench_top

# Own simulations on the RTL, each with its self-test
own-checks:
	tests/reset_x/run.sh rtl
	tests/reset_x/run.sh selftest
	tests/mbist/run.sh rtl
	tests/mbist/run.sh selftest
	tests/scan_shift/run.sh selftest
	tests/tile_load/run.sh rtl
	tests/tile_load/run.sh selftest
	tests/tile_ports/run.sh rtl
	tests/tile_ports/run.sh selftest

# The survivors of sign-off's mutant draws, each planted by hand and run under the tile monitors
mutant-runs:
	tests/mutants/run.sh

# Own simulations on the final netlists: the scan shift through every chain, the reset from X and the memory BIST
own-checks-netlist: $(TOP_DIR)/final.v $(TILE_DIR)/final.v
	tests/scan_shift/run.sh --top edgecheck --lengths $(TOP_DIR)/reports/scan_lengths.txt \
		--tile-lengths $(TILE_DIR)/reports/scan_lengths.txt $(TOP_DIR)/final.v $(TILE_DIR)/final.v
	tests/reset_x/run.sh netlist $(TOP_DIR)/final.v $(TILE_DIR)/final.v
	tests/mbist/run.sh netlist $(TOP_DIR)/final.v $(TILE_DIR)/final.v

# Sign-off's own checks on each routed level, for the CI gate: every endpoint constrained, no constraint that
# matches nothing, legal macros, a connected grid, every net routed and no negative slack, unless signoff/pending
# lists the miss. The router's violations are held by the flow gate below.
GATE_CHECKS := sdc,constrained,macros,grid,routing,slack

gate-tile: $(TILE_DIR)/final.def
	$(SIGNOFF) run signoff/edgecheck_tile.toml --only $(GATE_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/gate_tile

gate-top: $(TOP_DIR)/final.def
	$(SIGNOFF) run signoff/edgecheck.toml --only $(GATE_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/gate_top

# Constraints and taps on each level's placed design
early-tile: $(TILE_DIR)/6_place.odb
	$(SIGNOFF) run signoff/edgecheck_tile.toml --early $(TILE_DIR)/6_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_tile

early-top: $(TOP_DIR)/4_place.odb
	$(SIGNOFF) run signoff/edgecheck.toml --early $(TOP_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_top

# Routed levels against their own stage reports: no negative slack and no router violation that the
# pending list doesn't name. The self-test feeds it a report with a setup miss and one violation.
flow-gate-tile: $(TILE_DIR)/final.def
	python3 flow/check/flow_gate.py edgecheck_tile $(TILE_DIR)/reports/10_eco.txt $(TILE_DIR)/reports/10_eco.drc
	python3 flow/check/flow_gate.py edgecheck_tile $(TILE_DIR)/reports/11_leakage.txt $(TILE_DIR)/reports/10_eco.drc

flow-gate-top: $(TOP_DIR)/final.def
	python3 flow/check/flow_gate.py edgecheck $(TOP_DIR)/reports/8_eco.txt $(TOP_DIR)/reports/8_eco.drc
	python3 flow/check/flow_gate.py edgecheck $(TOP_DIR)/reports/9_leakage.txt $(TOP_DIR)/reports/8_eco.drc

flow-gate-selftest:
	@mkdir -p $(BUILD)/flow_gate
	@printf 'worst slack max -3.0\nworst slack min 1.0\n' > $(BUILD)/flow_gate/miss.txt
	@printf 'violation type: Short\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' > $(BUILD)/flow_gate/miss.drc
	! python3 flow/check/flow_gate.py selftest $(BUILD)/flow_gate/miss.txt $(BUILD)/flow_gate/miss.drc \
		--pending /dev/null > $(BUILD)/flow_gate/selftest.log
	grep -q 'selftest_flow_setup, selftest_flow_router_violations' $(BUILD)/flow_gate/selftest.log

# The test command of the README
test: model-test bench-tile bench-top own-checks mutant-runs

# Continuous integration: the tests, both flows at full size as far as they go, and their checks
# The top is a second make, so that it reads the tile's own views, which the first one writes.
ci:
	$(MAKE) test
	$(MAKE) tile tile-check-fault tile-spare-check-fault flow-gate-tile flow-gate-selftest early-tile gate-tile \
		tile-final-equivalence tile-final-equivalence-fault base-layers-selftest tile-metal-eco-selftest
	$(MAKE) top top-check-fault top-spare-check-fault flow-gate-top early-top gate-top top-final-equivalence \
		top-final-equivalence-fault own-checks-netlist power-sources-check-fault ir-maps-selftest flat-selftest \
		census-selftest

# Whole sign-off: both levels rebuilt to GDS, each level's whole run in every mode at every corner (the tile's first,
# since the top reads its verdict), then the final-netlist proofs and the project's own scripts on the final results.
# A miss does not stop the later steps, so that one call reports every miss; the call fails at the end if any.
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

# A release compares its figures with runs/signoff.csv, which sign-off writes only in a run of its own, so with
# SIGNOFF_RECORD set each level's figures are first recorded by the checks that give them.
SIGNOFF_RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
signoff_record = $(SIGNOFF) run signoff/$(1).toml --only $(SIGNOFF_RECORD_CHECKS) -j $(SIGNOFF_JOBS) --record \
	--out $(SIGNOFF_DIR)/record_$(1) || echo "$(1) record" >> $(SIGNOFF_MISSES)

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_MISSES)
	$(MAKE) tile
	$(if $(SIGNOFF_RECORD),$(call signoff_record,edgecheck_tile))
	$(SIGNOFF) run signoff/edgecheck_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) || echo "tile sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) top
	$(if $(SIGNOFF_RECORD),$(call signoff_record,edgecheck))
	$(SIGNOFF) run signoff/edgecheck.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) || echo "top sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k tile-final-equivalence top-final-equivalence own-checks own-checks-netlist flat-timing flat-clock ir-maps \
		flat-ir flat-ir-selftest || echo "proofs and own scripts (see above)" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff: missed:"; cat $(SIGNOFF_MISSES); exit 1; fi

# Release: each level's figures recorded in runs/signoff.csv, the whole sign-off with the release bars, and then the
# hand-off views and their timing on the same layouts, which are made even after a miss
release:
	$(MAKE) signoff SIGNOFF_RECORD=1 SIGNOFF_RUN_FLAGS=--release || true
	$(MAKE) -k handoff-timing handoff-view-check handoff-gds-check || echo "hand-off (see above)" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make release: missed:"; cat $(SIGNOFF_MISSES); exit 1; fi
