# SIMULATION OF THE PROJECT'S CHECKS
# Four-state runs. A netlist starts from X with the kit's cell models, and
# their specify blocks stay off, since these checks judge no delay.
SIM_FLAGS := --timescale 1ns/1ps -nospecify --seed 1 --threads $(NUM_CORES)

# $(call simulate,FILE_LISTS,TOP,DEFINES)
simulate = $(SIMULATE) $(SIM_FLAGS) $(addprefix +define+,$(3)) $(addprefix -f ,$(1)) --top $(2)
