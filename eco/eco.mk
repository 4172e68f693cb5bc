# FUNCTIONAL ECO OF THE FACE
# Release 1.0's sources stay as they are, so that make still rebuilds its
# databases. The change stands as a patch that is applied to a copy of rtl/ and
# tb/, and a script that changes the routed face of release 1.0 (face-11).
# The top keeps its own layout and takes the changed face's views.
RELEASE_FACE_DIR := $(BUILD)/crp_face
RELEASE_TOP_DIR := $(BUILD)/crp_top
ECO_FACE_DIR := $(BUILD)/crp_face_eco
ECO_TOP_DIR := $(BUILD)/crp_top_eco
ECO_PATCH := eco/rate_switch.patch
ECO_SRC := $(ECO_FACE_DIR)/src
ECO_FACE_JSON := designs/crp_face_eco.json
ECO_FACE_VIEWS := $(ECO_FACE_DIR)/crp_face.lef $(foreach corner,$(FACE_CORNERS),$(ECO_FACE_DIR)/crp_face_$(corner).lib)
ECO_FACE_SDC := $(call level_sdc,crp_face)

crp_face_eco_settings = $(subst $(FACE_DIR),$(ECO_FACE_DIR),$(crp_face_settings))
crp_top_eco_settings = $(subst $(TOP_DIR),$(ECO_TOP_DIR),$(subst $(FACE_DIR),$(ECO_FACE_DIR),$(crp_top_settings)))

.PHONY: eco eco-sources eco-synth eco-equiv eco-face eco-top

# The project's checks run on the ECO build in a make of their own, which
# names the ECO's folders as FACE_DIR and TOP_DIR. That make takes the ECO's
# files as they stand and has none of the rules that build them, so that no
# stage of release 1.0 runs there with the ECO's folders.
ifeq ($(FACE_DIR),$(RELEASE_FACE_DIR))

# SOURCES
$(ECO_SRC)/.patched: $(ECO_PATCH) $(wildcard rtl/*.sv rtl/*.f tb/*.sv tb/*.f tb/macros/*.sv tests/rate_switch/*)
	@mkdir -p $(ECO_SRC)
	@$(STAGE) $(ECO_FACE_DIR)/.stamps/patch $(addprefix -i ,$^ scripts/stage.sh) -o $@ -- \
	    sh -c 'rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb $(ECO_SRC)/ && cp -r tests/rate_switch $(ECO_SRC)/tests/ && \
	        patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) && touch $@'

eco-sources: $(ECO_SRC)/.patched

# SYNTHESIS AND EQUIVALENCE
# The changed RTL is synthesized whole, as the reference for the sign-off's
# equivalence and gate-level runs. The routed netlist of the ECO is proved
# equal to the changed RTL.
eco_level = LEVEL=crp_face LEVEL_DIR=$(ECO_FACE_DIR) DESIGN_JSON=$(ECO_FACE_JSON) THREADS=$(THREADS)

eco-synth: $(ECO_SRC)/.patched
	$(MAKE) synth $(eco_level)

$(ECO_FACE_DIR)/synth.v: $(ECO_SRC)/.patched
	$(MAKE) synth $(eco_level)

eco-equiv: $(ECO_FACE_DIR)/6_final.v eco-synth
	$(MAKE) equiv $(eco_level) EQUIV_NETLIST=$(ECO_FACE_DIR)/6_final.v EQUIV_REMOVE_PORTS=scan_out

# LAYOUT
# The stage reads the routed face of release 1.0 and writes the changed one
# in the same form, fill included.
$(ECO_FACE_DIR)/6_final.odb: eco/face_eco.tcl $(RELEASE_FACE_DIR)/6_final.odb $(RELEASE_FACE_DIR)/reports/scan_stitch.txt
	$(call run_stage,crp_face_eco,$<,6_final,START_DB=$(RELEASE_FACE_DIR)/6_final.odb \
	    START_SCAN_REPORT=$(RELEASE_FACE_DIR)/reports/scan_stitch.txt,$@ $(ECO_FACE_DIR)/6_final.def $(ECO_FACE_DIR)/6_final.v \
	    $(ECO_FACE_DIR)/reports/eco_changes.txt $(ECO_FACE_DIR)/reports/scan_stitch.txt)

$(ECO_FACE_DIR)/6_final.def $(ECO_FACE_DIR)/6_final.v $(ECO_FACE_DIR)/reports/eco_changes.txt \
    $(ECO_FACE_DIR)/reports/scan_stitch.txt: $(ECO_FACE_DIR)/6_final.odb

$(ECO_FACE_DIR)/6_final.spef: flow/extract.tcl $(ECO_FACE_DIR)/6_final.odb
	$(call run_extract,crp_face_eco,$(ECO_FACE_DIR)/6_final.def,$@)

$(ECO_FACE_DIR)/6_final.gds: flow/merge_gds.py $(ECO_FACE_DIR)/6_final.def
	@echo "crp_face_eco gds"
	@mkdir -p $(ECO_FACE_DIR)/logs
	@$(STAGE) $(ECO_FACE_DIR)/.stamps/gds $(addprefix -i ,$^ scripts/stage.sh) -o $@ -- \
	    sh -c '"$$@" > $(ECO_FACE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_FACE_DIR)/logs/gds.log; exit 1; }' \
	    gds $(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(ECO_FACE_DIR)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='fakeram.*'

$(ECO_FACE_DIR)/reports/6_final_timing.txt: flow/report_timing.tcl $(ECO_FACE_DIR)/6_final.odb $(ECO_FACE_DIR)/6_final.spef \
    $(ECO_FACE_SDC)
	$(call run_stage,crp_face_eco,$<,report_6_final,$(REPAIR_SETTINGS) STAGE=6_final PARASITICS=extracted \
	    FUNC_LO_SDC=$(call mode_sdc,crp_face,FUNC_LO))

# Views of the changed face, each corner in a session of its own as for release 1.0
$(ECO_FACE_DIR)/crp_face_%.lib: flow/abstract.tcl $(ECO_FACE_DIR)/6_final.odb $(ECO_FACE_DIR)/6_final.spef \
    $(VIEWS_SDC) constraints/crp_face/cameras.sdc
	$(call run_stage,crp_face_eco,$<,abstract_$*,CORNER=$*,$@ $(if $(filter SS,$*),$(ECO_FACE_DIR)/crp_face.lef))

$(ECO_FACE_DIR)/crp_face.lef: $(ECO_FACE_DIR)/crp_face_SS.lib

$(ECO_FACE_DIR)/6_final.png: scripts/layout_picture.tcl $(ECO_FACE_DIR)/6_final.odb
	@$(STAGE) $(ECO_FACE_DIR)/.stamps/picture_6_final $(addprefix -i ,$^ scripts/stage.sh) \
	    -o $@ -o $(ECO_FACE_DIR)/6_final_small.png -- \
	    sh -c '"$$@" > $(ECO_FACE_DIR)/logs/picture_6_final.log 2>&1 || { tail -n 20 $(ECO_FACE_DIR)/logs/picture_6_final.log; exit 1; }' \
	    picture env QT_QPA_PLATFORM=offscreen DEF=$(ECO_FACE_DIR)/6_final.def PNG=$@ \
	    SMALL_PNG=$(ECO_FACE_DIR)/6_final_small.png SMALL_WIDTH=600 $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

eco-face: $(ECO_FACE_DIR)/6_final.gds $(ECO_FACE_DIR)/6_final.spef $(ECO_FACE_DIR)/reports/6_final_timing.txt \
    $(ECO_FACE_VIEWS) $(ECO_FACE_DIR)/6_final.png $(ECO_FACE_DIR)/reports/scan_stitch.txt

# TOP ON THE CHANGED FACE
# The top's layout is release 1.0's, copied as it is. Its GDS takes the
# changed face's, its extraction and views read the changed face's LEF and
# Liberty, and its port references are timed again on them.
ECO_TOP_COPIES := 6_final.odb 6_final.v reports/scan_stitch.txt reports/final_drc.rpt

$(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_COPIES)): $(ECO_TOP_DIR)/%: $(RELEASE_TOP_DIR)/%
	@mkdir -p $(dir $@)
	cp -p $< $@

# The DEF opens with a comment that names its release. Sign-off refuses a
# frozen start that is byte for byte the final layout, and with the comment
# its frozen check compares the two in full.
$(ECO_TOP_DIR)/6_final.def: $(RELEASE_TOP_DIR)/6_final.def
	@mkdir -p $(dir $@)
	{ echo "# crp_top of release 1.1: the routed top of release 1.0 (top-33) as it is, around the faces of the ECO"; \
	  cat $<; } > $@.new
	@mv $@.new $@

$(ECO_TOP_DIR)/6_final.spef: flow/extract.tcl $(ECO_TOP_DIR)/6_final.def $(ECO_FACE_DIR)/crp_face.lef
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "crp_top_eco extract 6_final.spef"
	@$(STAGE) $(ECO_TOP_DIR)/.stamps/extract_6_final -k "$(OPENROAD_VERSION)" $(addprefix -i ,$^ scripts/stage.sh) -o $@ -- \
	    sh -c '"$$@" > $(ECO_TOP_DIR)/logs/extract_6_final.log 2>&1 || { tail -n 30 $(ECO_TOP_DIR)/logs/extract_6_final.log; exit 1; }' \
	    extract env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=crp_top DEF=$(ECO_TOP_DIR)/6_final.def SPEF=$@ \
	    FACE_LEF=$(ECO_FACE_DIR)/crp_face.lef $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl

$(ECO_TOP_DIR)/6_final.gds: flow/merge_gds.py $(ECO_TOP_DIR)/6_final.def $(ECO_FACE_DIR)/6_final.gds $(ECO_FACE_DIR)/crp_face.lef
	@echo "crp_top_eco gds"
	@mkdir -p $(ECO_TOP_DIR)/logs
	@$(STAGE) $(ECO_TOP_DIR)/.stamps/gds $(addprefix -i ,$^ scripts/stage.sh) -o $@ -- \
	    sh -c '"$$@" > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }' \
	    gds $(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(ECO_TOP_DIR)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(ECO_FACE_DIR)/crp_face.lef" \
	    -rd cells="$(GDS_CELLS) $(ECO_FACE_DIR)/6_final.gds" -rd empty='fakeram.*'

ECO_TOP_PORTS := $(foreach mode,$(MODES),$(ECO_TOP_DIR)/reports/final_ports_$(mode)_SS.sdc)
ECO_TOP_PORTS_MIN := $(foreach mode,$(MODES),$(ECO_TOP_DIR)/reports/final_ports_$(mode)_FF.sdc)

$(ECO_TOP_DIR)/reports/final_ports_%.sdc: scripts/port_reference.tcl $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef \
    $(call level_sdc,crp_top) $(ECO_FACE_VIEWS)
	$(call run_stage,crp_top_eco,$<,final_ports_$*,STAGE=6_final MODE=$(call port_mode,$*) CORNER=$(call port_corner,$*) \
	    MODE_SDC=$(call mode_sdc,crp_top,$(call port_mode,$*)) \
	    PORT_DELAYS=$@ PORT_SLACKS=$(ECO_TOP_DIR)/reports/final_ports_$*.txt,$@ $(ECO_TOP_DIR)/reports/final_ports_$*.txt)
.SECONDARY: $(ECO_TOP_PORTS) $(ECO_TOP_PORTS_MIN)

$(ECO_TOP_DIR)/reports/6_final_timing.txt: flow/report_timing.tcl flow/ports.tcl $(ECO_TOP_DIR)/6_final.odb \
    $(ECO_TOP_DIR)/6_final.spef $(call level_sdc,crp_top) $(ECO_TOP_PORTS) $(ECO_TOP_PORTS_MIN)
	$(call run_stage,crp_top_eco,$<,report_6_final,$(REPAIR_SETTINGS) STAGE=6_final PARASITICS=extracted \
	    FUNC_LO_SDC=$(call mode_sdc,crp_top,FUNC_LO) PORTS='$(ECO_TOP_PORTS)' PORTS_MIN='$(ECO_TOP_PORTS_MIN)')

$(ECO_TOP_DIR)/crp_top_%.lib: flow/abstract.tcl $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef \
    $(TOP_VIEWS_SDC) constraints/crp_top/cameras.sdc $(ECO_FACE_VIEWS)
	$(call run_stage,crp_top_eco,$<,abstract_$*,CORNER=$* VIEWS_SDC=$(TOP_VIEWS_SDC),$@ $(if $(filter SS,$*),$(ECO_TOP_DIR)/crp_top.lef))

$(ECO_TOP_DIR)/crp_top.lef: $(ECO_TOP_DIR)/crp_top_SS.lib

eco-top: $(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_COPIES)) $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_DIR)/6_final.gds \
    $(ECO_TOP_DIR)/reports/6_final_timing.txt $(ECO_TOP_DIR)/crp_top.lef \
    $(foreach corner,$(FACE_CORNERS),$(ECO_TOP_DIR)/crp_top_$(corner).lib)

# The ECO netlist with one input of the settled term moved to the wrong count
# bit must fail the proof. The target passes only when it does.
ECO_EQUIV_BAD := $(ECO_FACE_DIR)/equiv_bad
eco-equiv-bad: $(ECO_FACE_DIR)/6_final.v eco-synth
	@mkdir -p $(ECO_EQUIV_BAD)
	@sed '/^ *AND3x2_ASAP7_75t_R eco_settled /,/;/ s/\.C(eco_net_settle_count1)/.C(eco_net_settle_count0)/' \
	    $(ECO_FACE_DIR)/6_final.v > $(ECO_EQUIV_BAD)/6_final.v
	@! cmp -s $(ECO_FACE_DIR)/6_final.v $(ECO_EQUIV_BAD)/6_final.v || { echo "the bad netlist equals the ECO's"; exit 1; }
	@if env EQUIV_REMOVE_PORTS=scan_out tools/equiv.sh crp_face $(ECO_EQUIV_BAD)/6_final.v $(ECO_FACE_DIR)/stages \
	    $(ECO_EQUIV_BAD)/work $(THREADS) $(call json_files,$(ECO_FACE_JSON)) > $(ECO_EQUIV_BAD)/equiv.log 2>&1; then \
	    echo "the equivalence check passed the bad netlist"; exit 1; \
	fi
	@grep -h "Verdict" $(ECO_EQUIV_BAD)/equiv.log

eco: eco-face eco-top eco-equiv

endif

# SIMULATIONS ON THE CHANGED FACE
# The rate-switch bench with the hub's fixed wait and with the hub that polls
# RATE, on the changed RTL (RATE_FACE=rtl) and with the changed face's netlist
# in face 2's place (RATE_FACE=netlist), and the four-state reset of the top
# on the changed RTL.
ECO_SIMS_DIR := $(BUILD)/sims_eco
eco_rtl = sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^$(RELEASE_FACE_DIR)/6_final.v$$|$(ECO_FACE_DIR)/6_final.v|'
eco_bench = sed -e 's|^tests/rate_switch/|$(ECO_SRC)/tests/rate_switch/|' -e 's|^tb/|$(ECO_SRC)/tb/|'
# $(call eco_list,FILE,DESIGN_LISTS,BENCH_LISTS)
eco_list = { scripts/rtl_files.sh $(2) | $(eco_rtl); for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY_FLAG) $$model"; done; \
    scripts/rtl_files.sh $(3) | $(eco_bench); } > $(1)
ECO_RATE_INPUTS = $(ECO_SRC)/.patched $(VT_MODELS) $(if $(filter netlist,$(RATE_FACE)),$(ECO_FACE_DIR)/6_final.v)

.PHONY: eco-sim-rate-switch eco-sim-rate-poll eco-sim-reset-x eco-sim-reset-x-bad eco-sim-scan-shift eco-sim-scan-shift-top

eco-sim-rate-switch: $(ECO_RATE_INPUTS)
	@mkdir -p $(ECO_SIMS_DIR)/rate_switch_$(RATE_FACE)
	$(call eco_list,$(ECO_SIMS_DIR)/rate_switch_$(RATE_FACE)/files.f,tests/rate_switch/face_$(RATE_FACE).f tests/rate_switch/top.f,\
	    tests/rate_switch/bench.f)
	$(call sim_run,$(ECO_SIMS_DIR)/rate_switch_$(RATE_FACE)/files.f,crp_rate_switch_tb,$(RATE_FLAGS) $(SIM_ARGS)) \
	    > $(ECO_SIMS_DIR)/rate_switch_$(RATE_FACE)/sim.log 2>&1; tests/verdict.sh $$? $(ECO_SIMS_DIR)/rate_switch_$(RATE_FACE)/sim.log

eco-sim-rate-poll: $(ECO_RATE_INPUTS)
	@mkdir -p $(ECO_SIMS_DIR)/rate_poll_$(RATE_FACE)
	$(call eco_list,$(ECO_SIMS_DIR)/rate_poll_$(RATE_FACE)/files.f,tests/rate_switch/face_$(RATE_FACE).f tests/rate_switch/top.f,\
	    tests/rate_switch/bench.f)
	$(call sim_run,$(ECO_SIMS_DIR)/rate_poll_$(RATE_FACE)/files.f,crp_rate_switch_tb,$(RATE_FLAGS) +hub=poll $(SIM_ARGS)) \
	    > $(ECO_SIMS_DIR)/rate_poll_$(RATE_FACE)/sim.log 2>&1; tests/verdict.sh $$? $(ECO_SIMS_DIR)/rate_poll_$(RATE_FACE)/sim.log

eco-sim-reset-x: $(ECO_SRC)/.patched $(VT_MODELS)
	@mkdir -p $(ECO_SIMS_DIR)/reset_x
	$(call eco_list,$(ECO_SIMS_DIR)/reset_x/files.f,rtl/crp_top.f,tests/reset_x/bench.f)
	$(call sim_run,$(ECO_SIMS_DIR)/reset_x/files.f,crp_reset_x_tb, $(SIM_ARGS)) > $(ECO_SIMS_DIR)/reset_x/sim.log 2>&1; \
	    tests/verdict.sh $$? $(ECO_SIMS_DIR)/reset_x/sim.log

# The settle count cleared in core reset, with no regard to the branch, must
# fail the four-state run on RATE bit 2 just after the reset.
ECO_RESET_BAD := $(ECO_SIMS_DIR)/reset_x_bad
eco-sim-reset-x-bad: $(ECO_SRC)/.patched $(VT_MODELS)
	@mkdir -p $(ECO_RESET_BAD)
	cp $(ECO_SRC)/rtl/crp_clk_mux.sv $(ECO_RESET_BAD)/crp_clk_mux.sv
	patch -s $(ECO_RESET_BAD)/crp_clk_mux.sv tests/cases/eco_settle_reset_clear.patch
	$(call eco_list,$(ECO_RESET_BAD)/files.f,rtl/crp_top.f,tests/reset_x/bench.f)
	sed -i 's|^$(ECO_SRC)/rtl/crp_clk_mux.sv$$|$(ECO_RESET_BAD)/crp_clk_mux.sv|' $(ECO_RESET_BAD)/files.f
	$(call sim_run,$(ECO_RESET_BAD)/files.f,crp_reset_x_tb, $(SIM_ARGS)) > $(ECO_RESET_BAD)/sim.log 2>&1; \
	    tests/verdict.sh $$? $(ECO_RESET_BAD)/sim.log 'RATE bit 2 is'

# Scan shift through every chain of the changed face, and of the top with the
# changed face inside
ECO_SCAN = SCAN_NETLIST=$(ECO_FACE_DIR)/6_final.v SCAN_REPORT=$(ECO_FACE_DIR)/reports/scan_stitch.txt \
    SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v SCAN_TOP_REPORT=$(ECO_TOP_DIR)/reports/scan_stitch.txt SIMS_DIR=$(ECO_SIMS_DIR)

eco-sim-scan-shift: $(ECO_FACE_DIR)/6_final.v $(ECO_FACE_DIR)/reports/scan_stitch.txt
	$(MAKE) sim-scan-shift $(ECO_SCAN)

eco-sim-scan-shift-top: $(ECO_FACE_DIR)/6_final.v $(ECO_FACE_DIR)/reports/scan_stitch.txt \
    $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/reports/scan_stitch.txt
	$(MAKE) sim-scan-shift-top $(ECO_SCAN)

# THE PROJECT'S CHECKS ON THE ECO BUILD
# Clock figures, flat timing, pin order, SLVT share and cell counts read the
# ECO's face and top folders in place of release 1.0's.
ECO_DIRS = FACE_DIR=$(ECO_FACE_DIR) TOP_DIR=$(ECO_TOP_DIR)

.PHONY: eco-clock-figures eco-flat-timing eco-pin-order eco-vt-share eco-cell-counts eco-floorplan eco-handoff

eco-clock-figures: eco-face eco-top
	$(MAKE) clock-figures $(ECO_DIRS)

eco-flat-timing: eco-face eco-top
	$(MAKE) flat-timing $(ECO_DIRS)

eco-pin-order: eco-top
	$(MAKE) pin-order $(ECO_DIRS)

eco-vt-share: eco-face eco-top
	$(MAKE) vt-share $(ECO_DIRS)

# The ECO's layout starts from release 1.0's synthesis, whose counts the table
# keeps.
eco-cell-counts: eco-face eco-top
	@mkdir -p $(ECO_TOP_DIR)/reports
	@python3 scripts/cell_counts.py --face $(ECO_FACE_DIR)/6_final.def --top $(ECO_TOP_DIR)/6_final.def \
	    --face-synth $(RELEASE_FACE_DIR)/synth_counts.txt --top-synth $(RELEASE_TOP_DIR)/synth_counts.txt \
	    > $(ECO_TOP_DIR)/reports/cell_counts.rst; status=$$?; cat $(ECO_TOP_DIR)/reports/cell_counts.rst; exit $$status

eco-floorplan: $(ECO_FACE_DIR)/6_final.def
	env $(crp_face_eco_settings) DEF=$(ECO_FACE_DIR)/6_final.def $(CHECK_FLOORPLAN)

# HAND-OFF OF RELEASE 1.1
# The changed face's views, the top's on them, and the resolved constraints of
# both, as make handoff writes them for release 1.0.
ECO_HANDOFF_DIR := $(BUILD)/handoff_eco
ECO_FACE_PORTS := $(foreach mode,$(MODES),$(foreach corner,SS FF,$(ECO_FACE_DIR)/reports/final_ports_$(mode)_$(corner).sdc))

$(ECO_FACE_DIR)/reports/final_ports_%.sdc: scripts/port_reference.tcl $(ECO_FACE_DIR)/6_final.odb $(ECO_FACE_DIR)/6_final.spef \
    $(ECO_FACE_SDC)
	$(call run_stage,crp_face_eco,$<,final_ports_$*,STAGE=6_final MODE=$(call port_mode,$*) CORNER=$(call port_corner,$*) \
	    MODE_SDC=$(call mode_sdc,crp_face,$(call port_mode,$*)) \
	    PORT_DELAYS=$@ PORT_SLACKS=$(ECO_FACE_DIR)/reports/final_ports_$*.txt,$@ $(ECO_FACE_DIR)/reports/final_ports_$*.txt)
.SECONDARY: $(ECO_FACE_PORTS)

$(ECO_FACE_DIR)/handoff_%.sdc: flow/handoff_sdc.tcl $(ECO_FACE_DIR)/6_final.odb $(ECO_FACE_DIR)/6_final.spef $(ECO_FACE_SDC) \
    $(ECO_FACE_DIR)/reports/final_ports_%_SS.sdc $(ECO_FACE_DIR)/reports/final_ports_%_FF.sdc
	$(call run_stage,crp_face_eco,$<,handoff_$*,MODE_SDC=$(call mode_sdc,crp_face,$*) OUT=$@ \
	    PORTS_SS=$(ECO_FACE_DIR)/reports/final_ports_$*_SS.sdc PORTS_FF=$(ECO_FACE_DIR)/reports/final_ports_$*_FF.sdc,$@)

$(ECO_TOP_DIR)/handoff_%.sdc: flow/handoff_sdc.tcl $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef \
    $(call level_sdc,crp_top) $(ECO_TOP_DIR)/reports/final_ports_%_SS.sdc $(ECO_TOP_DIR)/reports/final_ports_%_FF.sdc \
    $(ECO_FACE_VIEWS)
	$(call run_stage,crp_top_eco,$<,handoff_$*,MODE_SDC=$(call mode_sdc,crp_top,$*) OUT=$@ \
	    PORTS_SS=$(ECO_TOP_DIR)/reports/final_ports_$*_SS.sdc PORTS_FF=$(ECO_TOP_DIR)/reports/final_ports_$*_FF.sdc,$@)

eco_handoff_files = $(1)/6_final.gds $(1)/$(2).lef $(foreach corner,$(FACE_CORNERS),$(1)/$(2)_$(corner).lib) \
    $(1)/6_final.v $(1)/6_final.spef $(foreach mode,$(MODES),$(1)/handoff_$(mode).sdc)

eco-handoff: $(call eco_handoff_files,$(ECO_FACE_DIR),crp_face) $(call eco_handoff_files,$(ECO_TOP_DIR),crp_top) eco-pin-order
	@rm -rf $(ECO_HANDOFF_DIR)
	@for pair in $(ECO_FACE_DIR):crp_face $(ECO_TOP_DIR):crp_top; do \
	    dir=$${pair%%:*}; level=$${pair##*:}; \
	    mkdir -p $(ECO_HANDOFF_DIR)/$$level; \
	    cp $$dir/6_final.gds $(ECO_HANDOFF_DIR)/$$level/$$level.gds; \
	    cp $$dir/6_final.v $(ECO_HANDOFF_DIR)/$$level/$$level.v; \
	    cp $$dir/6_final.spef $(ECO_HANDOFF_DIR)/$$level/$$level.spef; \
	    cp $$dir/$$level.lef $$dir/$${level}_*.lib $(ECO_HANDOFF_DIR)/$$level/; \
	    for mode in $(MODES); do \
	        cp $$dir/handoff_$$mode.sdc $(ECO_HANDOFF_DIR)/$$level/$${level}_$$(echo $$mode | tr A-Z a-z).sdc; \
	    done; \
	done
	@cp $(ECO_TOP_DIR)/reports/pins.csv $(ECO_HANDOFF_DIR)/crp_top/crp_top_pins.csv
	@cd $(ECO_HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(ECO_HANDOFF_DIR)/SHA256SUMS
