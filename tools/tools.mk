# LIBRARIES
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= L R SL
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
cell_views = $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,\
    INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
# A standard-cell view comes first, because the first library sets the units (ps, fF). The fakeram views are in ns and pF.
export SYNTH_LIB_FILES := $(call cell_views,SS) $(addprefix $(ASAP7_NLDM)/,$(addsuffix .lib,$(MACROS)))
export SYNTH_LEF_FILES := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(addprefix $(ASAP7_LEF)/,$(addsuffix .lef,$(MACROS)))

# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_MODE_SDC = constraints/$(LEVEL)/func_hi.sdc
SYNTH_COMMAND = $(SYNTH_TOOL) --run-record $(LEVEL_DIR)/synth.run.json $(SYNTH_SCRIPT) \
    $(LEVEL) $(LEVEL_DIR) $(THREADS) $(SYNTH_MODE_SDC) $(RTL_FILES)

# The synthesis log's closing estimate of slack after layout
SYNTH_SUMMARY = grep -h '\[FLOW-040\]' $(LEVEL_DIR)/synth.log

# PLACE AND ROUTE
PNR_TOOL := laypnr
# The router's commands of its own, which the layout scripts reach through procs
export TOOL_HOOKS := tools/hooks
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
PNR_COMMAND = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
# Outputs that the netlist has and the RTL leaves undriven, such as the stitched scan outputs, are left out.
EQUIV_REMOVE_PORTS ?=
EQUIV_COMMAND = env EQUIV_REMOVE_PORTS='$(EQUIV_REMOVE_PORTS)' tools/equiv.sh $(LEVEL) $(EQUIV_NETLIST) $(LEVEL_DIR)/stages $(LEVEL_DIR)/equiv $(THREADS) $(RTL_FILES)

# The last netlist of the flow against the RTL: $(call equiv_final_command,NETLIST,WORK). Its stitched scan outputs
# have no counterpart in the RTL and leave both designs.
equiv_final_command = env EQUIV_REMOVE_PORTS=scan_out tools/equiv.sh $(LEVEL) $(1) $(LEVEL_DIR)/stages $(2) $(THREADS) \
    $(RTL_FILES)
