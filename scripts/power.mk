# POWER AND CELL BASELINE
# Tables of runs/power-01.rst from a signed-off build: power by group, class, flavour and register bank from the
# sign-off runs, the top's repair cells by net group from the stage DEFs, and the hold paths of both levels from a
# timing session on each routed level. BASELINE names the build, which is only read: by default the build of release
# 1.1's own tree, as make release-1.1 and make signoff RELEASE=1.1 leave it.
BASELINE ?= $(BUILD)/release-1.1/build
BASELINE_DIR ?= $(BUILD)/power_baseline
BASELINE_FACE := $(BASELINE)/crp_face_eco
BASELINE_TOP := $(BASELINE)/crp_top_eco
BASELINE_SIGNOFF := $(BASELINE)/signoff
BASELINE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef) $(BASELINE_FACE)/crp_face.lef
BASELINE_STAGES := place=$(BASELINE)/crp_top/3_place.def cts=$(BASELINE)/crp_top/4_cts.def \
    route=$(BASELINE)/crp_top/5_route.def eco=$(BASELINE)/crp_top/5_1_eco.def final=$(BASELINE_TOP)/6_final.def

POWER_BREAKDOWN = python3 scripts/power_breakdown.py --face-limits signoff/crp_face.limits.toml \
    --top-limits signoff/crp_top.limits.toml
REPAIR_NETS = python3 scripts/repair_nets.py $(addprefix --lef ,$(BASELINE_LEFS))

# $(call hold_session,LEVEL,LEVEL DIR,OUTPUT) lists the hold path of every hold buffer chain, as the routed level's
# own report times it: extracted wires, every mode, the slow and the fast corner together. It reads this tree's
# constraints, which now time release 1.3's period and budgets, so the hold tables of runs/power-01.rst come again
# only from release 1.2's own tree.
hold_session = env FLOW_DIR=flow LEVEL=$(1) LEVEL_DIR=$(2) CORNERS='SS FF' HOLD_CORNER=FF THREADS=$(THREADS) \
    MAX_ROUTING_LAYER=$(if $(filter crp_top,$(1)),M7,M6) FLOW_SDC=$(call mode_sdc,$(1),FUNC_HI) \
    FUNC_LO_SDC=$(call mode_sdc,$(1),FUNC_LO) SHIFT_SDC=$(call mode_sdc,$(1),SHIFT) HOLD_PATHS=$(3) \
    $(if $(filter crp_top,$(1)),FACE_LEF=$(BASELINE_FACE)/crp_face.lef \
      $(foreach corner,SS FF,FACE_LIB_$(corner)=$(BASELINE_FACE)/crp_face_$(corner).lib) \
      PORTS='$(foreach mode,$(MODES),$(2)/reports/final_ports_$(mode)_SS.sdc)' \
      PORTS_MIN='$(foreach mode,$(MODES),$(2)/reports/final_ports_$(mode)_FF.sdc)') \
    $(PNR_COMMAND) scripts/hold_paths.tcl

.PHONY: power-baseline power-baseline-bad

power-baseline:
	@mkdir -p $(BASELINE_DIR)
	$(POWER_BREAKDOWN) --face $(BASELINE_SIGNOFF)/crp_face_eco --top $(BASELINE_SIGNOFF)/crp_top_eco \
	    --bank-list $(BASELINE_DIR)/banks.tsv > $(BASELINE_DIR)/power.rst
	$(REPAIR_NETS) --def $(BASELINE_TOP)/6_final.def $(addprefix --stage ,$(BASELINE_STAGES)) --rows 15 \
	    --list $(BASELINE_DIR)/repair_top.tsv > $(BASELINE_DIR)/repair_top.rst
	$(call hold_session,crp_face,$(BASELINE_FACE),$(BASELINE_DIR)/hold_face.tsv) > $(BASELINE_DIR)/hold_face.log 2>&1 || \
	    { tail -n 20 $(BASELINE_DIR)/hold_face.log; exit 1; }
	$(call hold_session,crp_top,$(BASELINE_TOP),$(BASELINE_DIR)/hold_top.tsv) > $(BASELINE_DIR)/hold_top.log 2>&1 || \
	    { tail -n 20 $(BASELINE_DIR)/hold_top.log; exit 1; }
	python3 scripts/hold_groups.py crp_face=$(BASELINE_DIR)/hold_face.tsv crp_top=$(BASELINE_DIR)/hold_top.tsv \
	    > $(BASELINE_DIR)/hold.rst
	@echo "tables in $(BASELINE_DIR): power.rst, repair_top.rst, hold.rst"

# The power tables must refuse a run whose instance table has lost rows, and the repair table a DEF that lacks
# its stage. Both copies are made under the baseline folder.
power-baseline-bad:
	@mkdir -p $(BASELINE_DIR)/bad/crp_face_eco/power
	ln -sfn $(abspath $(BASELINE_SIGNOFF)/crp_face_eco/report.json) $(BASELINE_DIR)/bad/crp_face_eco/report.json
	ln -sfn $(abspath $(BASELINE_SIGNOFF)/crp_face_eco/activity) $(BASELINE_DIR)/bad/crp_face_eco/activity
	cp $(BASELINE_SIGNOFF)/crp_face_eco/power/power.tcl $(BASELINE_DIR)/bad/crp_face_eco/power/power.tcl
	grep -v 'g_grid\[0\]' $(BASELINE_SIGNOFF)/crp_face_eco/power/instances.tsv > $(BASELINE_DIR)/bad/crp_face_eco/power/instances.tsv
	@if $(POWER_BREAKDOWN) --face $(BASELINE_DIR)/bad/crp_face_eco --top $(BASELINE_SIGNOFF)/crp_top_eco \
	    > $(BASELINE_DIR)/bad/power.log 2>&1; then echo "power_breakdown passed a table without grid 0"; exit 1; fi
	@grep -E '^power_breakdown: crp_face: .* mW in report.json' $(BASELINE_DIR)/bad/power.log
	@if $(REPAIR_NETS) --def $(BASELINE_TOP)/6_final.def --stage place=$(BASELINE)/crp_top/3_place.def \
	    > $(BASELINE_DIR)/bad/repair.log 2>&1; then echo "repair_nets passed cells that no stage DEF holds"; exit 1; fi
	@grep -E '^repair_nets: [0-9]+ repair cells, such as .* are in no stage DEF' $(BASELINE_DIR)/bad/repair.log

# POWER TABLES OF RELEASES 1.2 AND 1.3
# The same tables of power by group, class, flavour, macro and register bank for the sign-off runs of releases 1.2
# and 1.3, whose memories are clocked through their own clock gates. Only read: release 1.3's runs of make signoff in
# $(BUILD)/signoff, and release 1.2's in its own tree, as make signoff RELEASE=1.2 leaves them.
POWER_RUNS_1.2 ?= $(BUILD)/release-1.2/build/signoff
POWER_RUNS_1.3 ?= $(BUILD)/signoff
# $(call power_tables,VERSION) writes the tables of one release's runs
power_tables = mkdir -p $(BUILD)/power_$(subst .,_,$(1)) && \
    $(POWER_BREAKDOWN) --gated-macros --face $(POWER_RUNS_$(1))/crp_face_$(subst .,_,$(1)) \
    --top $(POWER_RUNS_$(1))/crp_top_$(subst .,_,$(1)) --bank-list $(BUILD)/power_$(subst .,_,$(1))/banks.tsv \
    > $(BUILD)/power_$(subst .,_,$(1))/power.rst && echo "tables in $(BUILD)/power_$(subst .,_,$(1))/power.rst"

.PHONY: power-1.2 power-1.3 power-1.3-bad

power-1.2:
	@$(call power_tables,1.2)

power-1.3:
	@$(call power_tables,1.3)

# A gated clk pin may toggle less than core_clk, never more: a copy of the face's run whose grid 0 memories toggle
# at twice the core clock's rate must be refused.
POWER_DIR := $(BUILD)/power_1_3
CORE_TOGGLES := $(shell python3 -c 'import sys; print(repr(2.0e9 / float(sys.argv[1])))' $(shell python3 scripts/core_period.py crp_face))

power-1.3-bad:
	@mkdir -p $(POWER_DIR)/bad/crp_face_1_3/activity
	ln -sfn $(abspath $(POWER_RUNS_1.3)/crp_face_1_3/report.json) $(POWER_DIR)/bad/crp_face_1_3/report.json
	ln -sfn $(abspath $(POWER_RUNS_1.3)/crp_face_1_3/power) $(POWER_DIR)/bad/crp_face_1_3/power
	python3 -c 'import re, sys; \
	    sys.stdout.write(re.sub(r"^(set \"::so::activity\(g_grid\\\[0\\\]\.u_grid\.u_sram_\w+\.u_macro\.clk\)\" \{)(\S+)", \
	        lambda m: m.group(1) + repr(2 * float(sys.argv[2])), open(sys.argv[1]).read(), flags=re.M))' \
	    $(POWER_RUNS_1.3)/crp_face_1_3/activity/activity.tcl $(CORE_TOGGLES) > $(POWER_DIR)/bad/crp_face_1_3/activity/activity.tcl
	@if $(POWER_BREAKDOWN) --gated-macros --face $(POWER_DIR)/bad/crp_face_1_3 --top $(POWER_RUNS_1.3)/crp_top_1_3 \
	    > $(POWER_DIR)/bad/power.log 2>&1; then echo "power_breakdown passed memories clocked above core_clk"; exit 1; fi
	@grep -E "^power_breakdown: the histogram macros' clk pins toggle [0-9.]+% above core_clk" $(POWER_DIR)/bad/power.log
