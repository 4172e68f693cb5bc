LEVEL ?= crp_face
THREADS ?= 4
LEVELS := crp_face crp_top
BUILD := build
LEVEL_DIR = $(BUILD)/$(LEVEL)
STAGE := scripts/stage.sh

# SOURCES
# The design description lists the RTL of a level. Without one, the level's file list in rtl/ does.
DESIGN_JSON = designs/$(LEVEL).json
RTL_LIST = rtl/$(LEVEL).f
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(call json_files,$(DESIGN_JSON)),$(shell scripts/rtl_files.sh $(RTL_LIST)))
SDC_FILES = $(sort $(filter-out %/views.sdc,$(wildcard constraints/$(LEVEL)/*.sdc)))
SYNTH_NETLIST = $(LEVEL_DIR)/synth.v

include tools/tools.mk
include tests/tests.mk

CI_STAGES := synth floorplan place final
-include flow/flow.mk
-include eco/eco.mk

.PHONY: synth equiv floorplan place final early ci-flow clean

# SYNTHESIS
synth:
	@mkdir -p $(LEVEL_DIR)
	$(STAGE) $(LEVEL_DIR)/.stamps/synth -k "$(SYNTH_VERSION)" \
	    $(addprefix -i ,$(RTL_FILES) $(wildcard $(RTL_LIST)) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk /opt/signoff/sdc.tcl) \
	    -o $(SYNTH_NETLIST) -o $(LEVEL_DIR)/synth_counts.txt -- \
	    sh -c '$(SYNTH_COMMAND) > $(LEVEL_DIR)/synth.log 2>&1 || { tail -40 $(LEVEL_DIR)/synth.log; exit 1; }'
	@cat $(LEVEL_DIR)/synth_counts.txt
	@$(SYNTH_SUMMARY)

# EQUIVALENCE
equiv: synth
	$(STAGE) $(LEVEL_DIR)/.stamps/equiv -k "$(EQUIV_VERSION) $(SYNTH_VERSION)" \
	    $(addprefix -i ,$(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.sh tools/tools.mk) -- $(EQUIV_COMMAND)

# LAYOUT
floorplan: synth
	$(MAKE) flow-floorplan LEVEL=$(LEVEL) THREADS=$(THREADS)

place: floorplan
	$(MAKE) flow-place LEVEL=$(LEVEL) THREADS=$(THREADS)

final: place
	$(MAKE) flow-final LEVEL=$(LEVEL) THREADS=$(THREADS)

# EARLY SIGN-OFF
# Each level is judged on its placed DEF where the flow has written one, else on its synthesized netlist.
PLACED_DEF_NAME ?= place.def
early_input = $(firstword $(wildcard $(BUILD)/$(1)/$(PLACED_DEF_NAME)) $(BUILD)/$(1)/synth.v)

early:
	@status=0; \
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(call early_input,$(level)) || status=1;) \
	exit $$status

# CI FLOW
ci-flow:
	for level in $(LEVELS); do $(MAKE) $(CI_STAGES) equiv LEVEL=$$level THREADS=$(THREADS) || exit 1; done
	$(MAKE) early

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# SIGN-OFF
# Every level rebuilt from the committed files, signed off whole, with the project's own checks and the hand-off views:
# release 1.1, the face's ECO on release 1.0's layouts, unless RELEASE=1.0 asks for release 1.0 as it was signed off.
RELEASE ?= 1.1
.PHONY: signoff release-1.0
signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) scripts/signoff.sh

# Release 1.0's layouts and hand-off views alone
release-1.0:
	$(MAKE) final equiv LEVEL=crp_face THREADS=$(THREADS)
	$(MAKE) final equiv LEVEL=crp_top THREADS=$(THREADS)
	$(MAKE) handoff THREADS=$(THREADS)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
