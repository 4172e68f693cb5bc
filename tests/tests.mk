include tools/sims.mk

SIMS_DIR := $(BUILD)/sims
SIM_ARGS ?=
# The benches that run the core clock take the grade's period from the top's constraints.
CORE_PERIOD_ARGS := +period_ns=$(shell python3 scripts/core_period.py crp_top)

# CELL MODELS
# The kit has RVT models only. The netlists mix flavours, so LVT and SLVT copies are written under build.
CELL_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(CELL_KIT)/asap7sc7p5t_*_RVT_*.v)) $(CELL_KIT)/empty.v
VT_MODELS := $(SIMS_DIR)/cells/asap7sc7p5t_LVT.v $(SIMS_DIR)/cells/asap7sc7p5t_SLVT.v
CELL_MODELS := $(KIT_MODELS) $(VT_MODELS)

$(VT_MODELS) &: tests/cell_models.sh $(KIT_MODELS)
	tests/cell_models.sh $(CELL_KIT) $(SIMS_DIR)/cells

# $(call sim_list,FILE,DESIGN_LISTS,BENCH_LISTS,SED) writes one file list for a run,
# with the cells as libraries and SED applied to the design's lines.
sim_list = { scripts/rtl_files.sh $(2) | sed -e '$(4)'; \
    for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY_FLAG) $$model"; done; scripts/rtl_files.sh $(3); } > $(1)

.PHONY: sims sims-bad sim-rate-switch sim-rate-switch-bad sim-reset-x sim-reset-x-bad sim-scan-shift sim-scan-shift-bad \
    sim-scan-shift-top sim-scan-shift-top-bad

sims: sim-rate-switch sim-reset-x sim-scan-shift sim-scan-shift-top
sims-bad: sim-rate-switch-bad sim-reset-x-bad sim-scan-shift-bad sim-scan-shift-top-bad

# RATE SWITCH
# RATE_FACE=netlist runs the four faces from the face's final netlist.
RATE_FACE ?= rtl
RATE_DIR = $(SIMS_DIR)/rate_switch_$(RATE_FACE)
RATE_FLAGS = $(if $(filter netlist,$(RATE_FACE)),$(SIM_GATE_FLAGS))
RATE_PATCH := tests/cases/rate_switch_no_cross.patch
RATE_REVERSE_PATCH := tests/cases/rate_switch_reverse_arm.patch

# $(call rate_bad,DIR,PATCH,PATTERN) runs the RTL bench with PATCH applied to a copy of the mux
rate_bad = mkdir -p $(1) && cp rtl/crp_clk_mux.sv $(1)/crp_clk_mux.sv && patch -s $(1)/crp_clk_mux.sv $(2) && \
    $(call sim_list,$(1)/files.f,tests/rate_switch/face_rtl.f tests/rate_switch/top.f,\
      tests/rate_switch/bench.f,s|^rtl/crp_clk_mux.sv$$|$(1)/crp_clk_mux.sv|) && \
    { $(call sim_run,$(1)/files.f,crp_rate_switch_tb,$(CORE_PERIOD_ARGS)  $(SIM_ARGS)) > $(1)/sim.log 2>&1; tests/verdict.sh $$? $(1)/sim.log $(3); }

.PHONY: sim-rate-switch-reverse-bad
sims-bad: sim-rate-switch-reverse-bad

sim-rate-switch: $(VT_MODELS)
	@mkdir -p $(RATE_DIR)
	$(call sim_list,$(RATE_DIR)/files.f,tests/rate_switch/face_$(RATE_FACE).f tests/rate_switch/top.f,tests/rate_switch/bench.f)
	$(call sim_run,$(RATE_DIR)/files.f,crp_rate_switch_tb,$(CORE_PERIOD_ARGS) $(RATE_FLAGS) $(SIM_ARGS)) > $(RATE_DIR)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RATE_DIR)/sim.log

sim-rate-switch-bad: $(VT_MODELS)
	$(call rate_bad,$(SIMS_DIR)/rate_switch_bad,$(RATE_PATCH),'pix_clk .* pulse')

# Each branch waits for the other's enable alone, which only a select reversed in mid-switch can get past
sim-rate-switch-reverse-bad: $(VT_MODELS)
	$(call rate_bad,$(SIMS_DIR)/rate_switch_reverse_bad,$(RATE_REVERSE_PATCH),'pix_clk .* pulse .* in reverse point')

# HUB THAT POLLS RATE
# The rate-switch bench with +hub=poll: the hub sends its first word as soon as a RATE read shows the port open
# and no switch in progress, with no fixed wait, and the bench holds the status to the rules of doc/interface.rst
# (Rate switch). Release 1.0 fails it, which doc/verification.rst lists. The miss target runs this bench on release
# 1.0's RTL, taken from the export of its commit, and passes only while the run fails there on pix_clk pulses skipped
# after the port opened.
RATE_POLL_DIR = $(SIMS_DIR)/rate_poll_$(RATE_FACE)
RATE_POLL_MISS := 'pix_clk pulses of face 2 were skipped after the port opened'
RATE_MISS_DIR = $(SIMS_DIR)/rate_poll_release_miss
RATE_MISS_TREE = $(call release_dir,1.0)

.PHONY: sim-rate-poll sim-rate-poll-release-miss

sim-rate-poll: $(VT_MODELS)
	@mkdir -p $(RATE_POLL_DIR)
	$(call sim_list,$(RATE_POLL_DIR)/files.f,tests/rate_switch/face_$(RATE_FACE).f tests/rate_switch/top.f,tests/rate_switch/bench.f)
	$(call sim_run,$(RATE_POLL_DIR)/files.f,crp_rate_switch_tb,$(CORE_PERIOD_ARGS) $(RATE_FLAGS) +hub=poll $(SIM_ARGS)) > $(RATE_POLL_DIR)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RATE_POLL_DIR)/sim.log

sim-rate-poll-release-miss: $(VT_MODELS)
	@$(call release_make,1.0)
	@mkdir -p $(RATE_MISS_DIR)
	$(call sim_list,$(RATE_MISS_DIR)/files.f,$(RATE_MISS_TREE)/rtl/crp_face.f $(RATE_MISS_TREE)/tests/rate_switch/top.f,\
	    tests/rate_switch/bench.f,s|^rtl/|$(RATE_MISS_TREE)/rtl/|)
	$(call sim_run,$(RATE_MISS_DIR)/files.f,crp_rate_switch_tb,$(CORE_PERIOD_ARGS) +hub=poll $(SIM_ARGS)) > $(RATE_MISS_DIR)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RATE_MISS_DIR)/sim.log $(RATE_POLL_MISS)

# FOUR-STATE RESET
RESET_DIR := $(SIMS_DIR)/reset_x
RESET_PATCH := tests/cases/reset_x_count.patch

sim-reset-x: $(VT_MODELS)
	@mkdir -p $(RESET_DIR)
	$(call sim_list,$(RESET_DIR)/files.f,rtl/crp_top.f,tests/reset_x/bench.f)
	$(call sim_run,$(RESET_DIR)/files.f,crp_reset_x_tb,$(CORE_PERIOD_ARGS)  $(SIM_ARGS)) > $(RESET_DIR)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RESET_DIR)/sim.log

sim-reset-x-bad: $(VT_MODELS)
	@mkdir -p $(RESET_DIR)_bad
	cp rtl/crp_box_out.sv $(RESET_DIR)_bad/crp_box_out.sv
	patch -s $(RESET_DIR)_bad/crp_box_out.sv $(RESET_PATCH)
	$(call sim_list,$(RESET_DIR)_bad/files.f,rtl/crp_top.f,tests/reset_x/bench.f,s|^rtl/crp_box_out.sv$$|$(RESET_DIR)_bad/crp_box_out.sv|)
	$(call sim_run,$(RESET_DIR)_bad/files.f,crp_reset_x_tb,$(CORE_PERIOD_ARGS)  $(SIM_ARGS)) > $(RESET_DIR)_bad/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RESET_DIR)_bad/sim.log 'box_tvalid is'

# The settle count of the rate switch cleared in core reset, with no regard to the branch, must fail the run on RATE
# bit 2 just after the reset.
RESET_SETTLE_DIR := $(SIMS_DIR)/reset_x_settle_bad
RESET_SETTLE_PATCH := tests/cases/eco_settle_reset_clear.patch

.PHONY: sim-reset-x-settle-bad
sims-bad: sim-reset-x-settle-bad

sim-reset-x-settle-bad: $(VT_MODELS)
	@mkdir -p $(RESET_SETTLE_DIR)
	cp rtl/crp_clk_mux.sv $(RESET_SETTLE_DIR)/crp_clk_mux.sv
	patch -s $(RESET_SETTLE_DIR)/crp_clk_mux.sv $(RESET_SETTLE_PATCH)
	$(call sim_list,$(RESET_SETTLE_DIR)/files.f,rtl/crp_top.f,\
	    tests/reset_x/bench.f,s|^rtl/crp_clk_mux.sv$$|$(RESET_SETTLE_DIR)/crp_clk_mux.sv|)
	$(call sim_run,$(RESET_SETTLE_DIR)/files.f,crp_reset_x_tb,$(CORE_PERIOD_ARGS)  $(SIM_ARGS)) > $(RESET_SETTLE_DIR)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(RESET_SETTLE_DIR)/sim.log 'RATE bit 2 is'

# SCAN SHIFT
# The face's netlist after routing, with the chains that layout stitched
SCAN_NETLIST ?= $(BUILD)/crp_face/6_final.v
SCAN_REPORT ?= $(BUILD)/crp_face/reports/scan_stitch.txt
SCAN_DIR := $(SIMS_DIR)/scan_shift
SCAN_CASE := tests/cases/scan_shift_swap.txt

# $(call scan_shift,DIR,NETLIST,PATTERN) traces the chains, then shifts through them
scan_shift = mkdir -p $(1); \
    tests/scan_shift/chains.py expect $(2) $(SCAN_REPORT) $(1)/chains.args > $(1)/chains.txt && cat $(1)/chains.txt && \
    { echo $(2); for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY_FLAG) $$model"; done; \
      scripts/rtl_files.sh tests/scan_shift/bench.f; } > $(1)/files.f && \
    { $(call sim_run,$(1)/files.f,crp_scan_shift_tb,$(SIM_GATE_FLAGS) $$(cat $(1)/chains.args) $(SIM_ARGS)) > $(1)/sim.log 2>&1; \
      tests/verdict.sh $$? $(1)/sim.log $(3); }

sim-scan-shift: $(VT_MODELS)
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_REPORT) || { echo "no $(SCAN_NETLIST) or $(SCAN_REPORT), run the layout first"; exit 1; }
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLIST))

sim-scan-shift-bad: $(VT_MODELS)
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_REPORT) || { echo "no $(SCAN_NETLIST) or $(SCAN_REPORT), run the layout first"; exit 1; }
	@mkdir -p $(SCAN_DIR)_bad
	tests/scan_shift/chains.py swap $(SCAN_NETLIST) $(SCAN_DIR)_bad/crp_face_swapped.v $(SCAN_CASE)
	$(call scan_shift,$(SCAN_DIR)_bad,$(SCAN_DIR)_bad/crp_face_swapped.v,'chain 3 does not shift')

# TOP SCAN SHIFT
# The top's netlist after routing, with the face's netlist inside it and the chains that both layouts stitched
SCAN_TOP_NETLIST ?= $(BUILD)/crp_top/6_final.v
SCAN_TOP_REPORT ?= $(BUILD)/crp_top/reports/scan_stitch.txt
SCAN_TOP_INPUTS = $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_NETLIST) $(SCAN_REPORT)
SCAN_TOP_DIR := $(SIMS_DIR)/scan_shift_top
SCAN_TOP_CASE := tests/cases/scan_shift_top_cross.txt

# $(call scan_shift_top,DIR,NETLIST,PATTERN) traces the chains through the faces, then shifts through them
scan_shift_top = mkdir -p $(1); \
    tests/scan_shift/chains.py expect-top $(2) $(SCAN_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_REPORT) $(1)/chains.args \
      > $(1)/chains.txt && cat $(1)/chains.txt && \
    { echo $(2); echo $(SCAN_NETLIST); for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY_FLAG) $$model"; done; \
      scripts/rtl_files.sh tests/scan_shift/bench_top.f; } > $(1)/files.f && \
    { $(call sim_run,$(1)/files.f,crp_scan_shift_top_tb,$(SIM_GATE_FLAGS) $$(cat $(1)/chains.args) $(SIM_ARGS)) \
      > $(1)/sim.log 2>&1; tests/verdict.sh $$? $(1)/sim.log $(3); }

scan_top_inputs = for file in $(SCAN_TOP_INPUTS); do test -f $$file || { echo "no $$file, run the layout first"; exit 1; }; done

sim-scan-shift-top: $(VT_MODELS)
	@$(scan_top_inputs)
	$(call scan_shift_top,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST))

sim-scan-shift-top-bad: $(VT_MODELS)
	@$(scan_top_inputs)
	@mkdir -p $(SCAN_TOP_DIR)_bad
	tests/scan_shift/chains.py cross $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)_bad/crp_top_crossed.v $(SCAN_TOP_CASE)
	$(call scan_shift_top,$(SCAN_TOP_DIR)_bad,$(SCAN_TOP_DIR)_bad/crp_top_crossed.v,'chain [23] does not shift')

# BENCH BAD CASES
# $(call bench_bad,NAME,PATCH,TEST,PATTERN) runs one test of crp_tb on a copy of the RTL with PATCH applied, and
# passes only when the test fails on a check whose message holds PATTERN.
BENCH_BAD_DIR = $(SIMS_DIR)/bench_bad
bench_bad = rm -rf $(BENCH_BAD_DIR)/$(1) && mkdir -p $(BENCH_BAD_DIR)/$(1)/rtl && cp rtl/*.sv $(BENCH_BAD_DIR)/$(1)/rtl/ && \
    patch -s -p1 -d $(BENCH_BAD_DIR)/$(1)/rtl < $(2) && \
    $(call sim_list,$(BENCH_BAD_DIR)/$(1)/files.f,rtl/crp_top.f,tb/crp_tb.f,s|^rtl/|$(BENCH_BAD_DIR)/$(1)/rtl/|) && \
    { $(call sim_run,$(BENCH_BAD_DIR)/$(1)/files.f,crp_tb,+test=$(3) $(CORE_PERIOD_ARGS) $(SIM_ARGS)) > $(BENCH_BAD_DIR)/$(1)/sim.log 2>&1; \
      tests/verdict.sh $$? $(BENCH_BAD_DIR)/$(1)/sim.log $(4); }

.PHONY: bench-bad
sims-bad: bench-bad

# The box output loads a packet's header behind a waiting reply, ties between frame ends go to the higher face,
# RATE writes during a switch are ignored, the close leaves a frame it could not queue uncounted, a pixel reset
# withdraws RATE writes until the pixel side acknowledges it, RATE reads the port open before the pixel side takes
# words, RATE reads it open early in a pixel reset, and a frame that ends with its START in the close's hold is
# lost.
bench-bad: $(VT_MODELS)
	$(call bench_bad,box_order,tests/cases/box_order_header_not_empty.patch,box_order,'header of face .* after a read was taken')
	$(call bench_bad,same_end,tests/cases/same_end_tie_high.patch,same_end,'served in face order')
	$(call bench_bad,rate_reverse,tests/cases/rate_reverse_ignored.patch,rate,'read reply differs.* address 0x00 ')
	$(call bench_bad,drop_uncounted,tests/cases/close_drop_uncounted.patch,short_frames,'frames were lost silently')
	$(call bench_bad,withdraw_late,tests/cases/rate_withdraw_late.patch,rate_in_reset,'so the port never opened')
	$(call bench_bad,ready_early,tests/cases/rate_ready_early.patch,first_word,'PIXELS grew by .* sent at once')
	$(call bench_bad,ready_in_reset,tests/cases/rate_ready_in_reset.patch,poll_in_reset,'PIXELS grew by .* showed the port open')
	$(call bench_bad,hold_cancelled,tests/cases/close_hold_cancelled_end.patch,short_frames,'frames were lost silently')

# FUNCTIONAL FAULTS
# Runs of the RTL bench that the sign-off bench leaves out for their length, each to its own log. The short frames
# also run with one tile grid, from a copy of the package.
FAULTS_DIR = $(SIMS_DIR)/faults
FAULT_TESTS := short_frames rate_in_reset first_word wide_after_short poll_in_reset

.PHONY: sim-faults

sim-faults: $(VT_MODELS)
	@mkdir -p $(FAULTS_DIR)/grids_1
	sed -e 's/GRIDS = 4;/GRIDS = 1;/' rtl/crp_pkg.sv > $(FAULTS_DIR)/grids_1/crp_pkg.sv
	grep -q 'GRIDS = 1;' $(FAULTS_DIR)/grids_1/crp_pkg.sv
	$(call sim_list,$(FAULTS_DIR)/files.f,rtl/crp_top.f,tb/crp_tb.f)
	$(call sim_list,$(FAULTS_DIR)/grids_1/files.f,rtl/crp_top.f,tb/crp_tb.f,s|^rtl/crp_pkg.sv$$|$(FAULTS_DIR)/grids_1/crp_pkg.sv|)
	@status=0; \
	for test in $(FAULT_TESTS); do \
	    $(call sim_run,$(FAULTS_DIR)/files.f,crp_tb,+test=$$test $(CORE_PERIOD_ARGS) $(SIM_ARGS)) > $(FAULTS_DIR)/$$test.log 2>&1; \
	    tests/verdict.sh $$? $(FAULTS_DIR)/$$test.log || status=1; \
	done; \
	$(call sim_run,$(FAULTS_DIR)/grids_1/files.f,crp_tb,+test=short_frames $(CORE_PERIOD_ARGS) $(SIM_ARGS)) \
	    > $(FAULTS_DIR)/grids_1/short_frames.log 2>&1; \
	tests/verdict.sh $$? $(FAULTS_DIR)/grids_1/short_frames.log || status=1; \
	exit $$status
