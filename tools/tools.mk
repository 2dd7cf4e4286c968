# TEAM TOOLS
# Every command line that names a tool of the team stands here. The Makefile
# and the flow scripts use only the variables below.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

NUM_CORES ?= 4
export NUM_CORES

# SYNTHESIS
# $(SYNTHESIZE) runs tools/synth.tcl. It reads SYNTH_* from the environment
# (see tools/README.rst) and writes the netlist, the stages for the
# equivalence checker and the reports.
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Cells that synthesis must not choose. The scan flops are swapped in after
# the floorplan, the delay cells are kept for hold repair, and the platform
# bars the rest.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
export SYNTH_DONT_USE

# LAYOUT
# $(LAYOUT) runs one flow script in batch mode; the script takes its
# settings from the environment and exits at its end.
LAYOUT = $(PNR_TOOL) -exit

# SIMULATION AND EQUIVALENCE
SIMULATE = $(SIM_TOOL) sim
PROVE    = $(EQUIV_TOOL) --config

# Versions enter every stage's content stamp, so a new tool redoes the stage.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)
