# Synthesis, layout, simulation and equivalence tools of this project

SYNTH ?= gatesyn
LAYOUT ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(LAYOUT) --version)

# synthesize TOP,FILE_LIST,LIBERTY,BLACKBOXES,SDC,NETLIST,REPORT_DIR,LOG[,STAGE_DIR,REFERENCE]
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -files $(2) -libs "$(3)" -blackboxes "$(4)" \
	-sdc $(5) -netlist $(6) -reports $(7) -threads $(SYNTH_THREADS) \
	$(if $(9),-stages $(9) -reference $(10)) > $(8) 2>&1

# layout SCRIPT,LOG
layout = $(LAYOUT) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1

# Options of the router's own clock tree builder
# It spends skew on timing unless this bound holds it.
CTS_TOOL_ARGS ?= -max_skew 25
export CTS_TOOL_ARGS

# The same bound for the engine top's gated and register trees. The builder keeps about 25 ps back
# for legalizing and routing, which leaves a bound of 20 ps no room, so the top asks for 30.
TOP_CTS_TOOL_ARGS ?= -max_skew 30
export TOP_CTS_TOOL_ARGS

# Options of the router's hold repair
# By default it also pads ends that already meet the hold margin, to keep slack in hand; with
# -hold_missed_only it pads only the ends that miss the margin. On the tile this took the tree stage
# from 615 to 481 hold buffers and global routing from 1,148 to 643.
HOLD_TOOL_ARGS ?= -hold_missed_only
export HOLD_TOOL_ARGS

# reference TOP,LIBERTY,BLACKBOXES,SOURCES,OUT,LOG: the RTL as the equivalence check's reference, without scan outputs
# OUT.findings lists what the check should know of the reference, such as the x that simulation gives for a read
# past the end of a vector.
reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	--remove-port scan_out --findings $(5).findings -o $(5) $(4) > $(6) 2>&1

# stage_hints STAGE_DIR,OUT_DIR,BOXES: synthesis's inner stages as hints of the equivalence check
# A stage instantiates the black boxes without defining them, and the checker leaves such a stage out, so each
# copy gets the boxes' ports appended.
stage_hints = cp -r $(1) $(2) && for stage in $(2)/*.v; do cat $(3) >> $$stage; done

EQUIV_THREADS ?= 8

# equivalence FOLDER,JOB,LOG
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one folder below.
equivalence = cd "$$(realpath $(1))" && $(EQUIV) --config $(2) > $(abspath $(3)) 2>&1

# final_equivalence FOLDER,TOP,LIBERTY,BLACKBOXES,SOURCES,NETLIST,CLOCKS,GUARD,X[,STAGE_DIR]
# A level's final netlist against its RTL. Shift is held off and the scan outputs leave both sides. GUARD is on or
# off: the control rule against pulses on clocks and resets. X is matched (the netlist must agree with every value
# of an x of the RTL) or any (an x may take any value), for a reference whose findings name an x.
equivalence_x = $(if $(filter matched,$(1)),free,$(if $(filter any,$(1)),dont_care,$(error X is $(1), not matched or any)))

define final_equivalence
	@echo "equivalence: $(2) final netlist"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(call reference,$(2),$(3),$(4),$(5),$(1)/reference.v,$(1)/reference.log)
	@cp $(1)/reference.v $(1)/reference.v.boxes $(1)/in/
	@$(if $(10),$(call stage_hints,$(10),$(1)/in/stages,$(1)/in/reference.v.boxes))
	@python3 flow/check/equivalence_copy.py $(6) --top $(2) --out $(1)/in/netlist.v > $(1)/copy.log
	@sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(call quoted_list,$(3))|" -e "s|@CLOCKS@|$(call quoted_list,$(7))|" \
		-e 's|@CONTROL@|$(8)|' -e 's|@GOLDEN_X@|$(call equivalence_x,$(9))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		-e 's|@HINTS@|$(if $(10),hints: [in/stages])|' tools/equivalence_final_job.yaml > $(1)/job.yaml
	@$(call equivalence,$(1),job.yaml,$(1)/run.log) || { tail -5 $(abspath $(1))/run.log; rm -f $(abspath $(1))/report.json; exit 1; }
	@tail -1 $(abspath $(1))/run.log
endef
