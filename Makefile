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
-include scripts/power.mk
-include scripts/speed.mk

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

# EQUIVALENCE OF THE ROUTED NETLIST
# The routed netlist holds the scan chains, lockup latches and memory clock gates that layout put in or resized.
equiv-final: final
	$(STAGE) $(LEVEL_DIR)/.stamps/equiv_final -k "$(EQUIV_VERSION) $(SYNTH_VERSION)" \
	    $(addprefix -i ,$(RTL_FILES) $(LEVEL_DIR)/6_final.v tools/equiv.sh tools/tools.mk) -- \
	    $(call equiv_final_command,$(LEVEL_DIR)/6_final.v,$(LEVEL_DIR)/equiv_final)

# The bad case clocks one memory of the routed face straight from core_clk, past its gate, and passes only when the
# check refuses it.
UNGATED_MEMORY := tests/cases/ungated_memory.txt

equiv-final-bad:
	$(MAKE) final LEVEL=crp_face THREADS=$(THREADS)
	@mkdir -p $(FACE_DIR)/equiv_bad
	python3 scripts/ungate_memory.py $(FACE_DIR)/6_final.v "$$(cat $(UNGATED_MEMORY))" $(FACE_DIR)/equiv_bad/ungated.v
	@if $(call equiv_final_command,$(FACE_DIR)/equiv_bad/ungated.v,$(FACE_DIR)/equiv_bad/work) \
	    > $(FACE_DIR)/equiv_bad/equiv.log 2>&1; then echo "equivalence passed a memory clocked past its gate"; exit 1; fi
	@grep -m1 -o 'Verdict: [A-Z-]*' $(FACE_DIR)/equiv_bad/equiv.log

.PHONY: equiv-final equiv-final-bad

# LAYOUT
floorplan: synth
	$(MAKE) flow-floorplan LEVEL=$(LEVEL) THREADS=$(THREADS)

place: floorplan
	$(MAKE) flow-place LEVEL=$(LEVEL) THREADS=$(THREADS)

final: place
	$(MAKE) flow-final LEVEL=$(LEVEL) THREADS=$(THREADS)

# DESIGN FILES
# Sign-off reads each level's design file with core_clk at the period of the level's constraints, so that the one
# value in constraints/LEVEL/core_clock.sdc sets the grade. The committed design files leave that period open.
# They are written on every call, because CORE_PERIOD_PS in the environment moves the period too.
design-files:
	@mkdir -p $(BUILD)/designs
	$(foreach level,$(LEVELS),python3 scripts/core_period.py $(level) --design designs/$(level).json $(BUILD)/designs/$(level).json &&) true

# The bad case gives the face and the top different periods, and passes only when the script refuses them.
design-files-bad:
	@mkdir -p $(BUILD)/pnr
	@if python3 scripts/core_period.py crp_top --constraints tests/cases/core_period_mismatch \
	    > $(BUILD)/pnr/core_period_bad.log 2>&1; then echo "core_period passed two periods"; exit 1; fi
	@grep -E '^core_period: the levels set different core periods' $(BUILD)/pnr/core_period_bad.log

.PHONY: design-files design-files-bad

# EARLY SIGN-OFF
# Each level is judged on its placed DEF where the flow has written one, else on its synthesized netlist.
PLACED_DEF_NAME ?= place.def
early_input = $(firstword $(wildcard $(BUILD)/$(1)/$(PLACED_DEF_NAME)) $(BUILD)/$(1)/synth.v)

early: design-files
	@status=0; \
	$(foreach level,$(LEVELS),signoff run signoff/$(level)_$(subst .,_,$(CURRENT_RELEASE)).toml --early $(call early_input,$(level)) || status=1;) \
	exit $$status

# CI FLOW
ci-flow:
	for level in $(LEVELS); do $(MAKE) $(CI_STAGES) equiv LEVEL=$$level THREADS=$(THREADS) || exit 1; done
	$(MAKE) early

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# RELEASES
# The tree builds release 1.3. Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, each exported to a folder
# of its own under the build folder, by the make of that tree.
CURRENT_RELEASE := 1.3
RELEASE_1.0_COMMIT := fa9a58f0492bc69860ad8efae7e4961f0b21c867
RELEASE_1.1_COMMIT := 5f59969817cd097c655fb44f16c6534844f6b375
RELEASE_1.2_COMMIT := 72686f06eacc93603efb22a461553866a6ad25b2
release_dir = $(BUILD)/release-$(1)
# $(call release_make,VERSION,MAKE ARGUMENTS) exports the release where needed, then runs its make with the arguments
release_make = THREADS=$(THREADS) scripts/release.sh \
    $(or $(RELEASE_$(1)_COMMIT),$(error no commit is listed for release $(1))) $(call release_dir,$(1)) $(2)

.PHONY: release-1.0 release-1.1 release-1.2

release-1.0:
	$(call release_make,1.0,final equiv LEVEL=crp_face)
	$(call release_make,1.0,final equiv LEVEL=crp_top)
	$(call release_make,1.0,handoff)

# Release 1.0's layouts, then the face's ECO on them and the top around the changed face, with the views of both
release-1.1:
	$(call release_make,1.1,final equiv LEVEL=crp_face)
	$(call release_make,1.1,final equiv LEVEL=crp_top)
	$(call release_make,1.1,eco eco-handoff)

# Release 1.2's face and top, the 1.41 GHz grade, with their views
release-1.2:
	$(call release_make,1.2,final equiv LEVEL=crp_face)
	$(call release_make,1.2,final equiv LEVEL=crp_top)
	$(call release_make,1.2,handoff)

# SIGN-OFF
# Every level rebuilt from the committed files, signed off whole, with the project's own checks and the hand-off views.
# RELEASE=1.0, 1.1 and 1.2 run the make signoff of that release's own tree.
RELEASE ?= $(CURRENT_RELEASE)
.PHONY: signoff
signoff:
ifeq ($(RELEASE),$(CURRENT_RELEASE))
	THREADS=$(THREADS) scripts/signoff.sh
else
	$(call release_make,$(RELEASE),signoff RELEASE=$(RELEASE))
endif

# CELL COUNTS
# Release 1.2 holds the repair and hold buffers of crp_top alone to 10,500, half of release 1.1's 21,147. The
# cell-counts target of the flow passes the limit to its script through the environment.
cell-counts: export TOP_REPAIR_MAX := 10500

# The bad case holds the same layouts to a far tighter limit, and passes only when the gate refuses them.
CELL_COUNTS_BAD_LIMIT := tests/cases/top_repair_tight.txt

cell-counts-bad: $(FACE_DIR)/6_final.def $(TOP_DIR)/6_final.def $(FACE_DIR)/synth_counts.txt $(TOP_DIR)/synth_counts.txt \
    $(CELL_COUNTS_BAD_LIMIT)
	@mkdir -p $(BUILD)/pnr
	@if python3 scripts/cell_counts.py --face $(FACE_DIR)/6_final.def --top $(TOP_DIR)/6_final.def \
	    --face-synth $(FACE_DIR)/synth_counts.txt --top-synth $(TOP_DIR)/synth_counts.txt \
	    --top-repair-max "$$(cat $(CELL_COUNTS_BAD_LIMIT))" > $(BUILD)/pnr/cell_counts_bad.log 2>&1; then \
	    echo "cell_counts passed the bad case"; exit 1; \
	fi
	@grep -E '^MISS cell_counts' $(BUILD)/pnr/cell_counts_bad.log

.PHONY: cell-counts-bad

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
