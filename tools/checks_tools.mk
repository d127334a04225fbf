ifndef CHECKS_TOOLS_MK
CHECKS_TOOLS_MK := 1

# SIMULATION: Poppy, in four states
SIM_EXE ?= poppy
SIM_VERSION = $(shell $(SIM_EXE) --version 2>&1)

# sim_command: top, threads. The file list is appended as the last argument.
sim_command = $(SIM_EXE) sim --threads $(2) --seed 1 --timescale 1ns/1ps --top $(1) -f

endif
