# Hobby-LL check commands

# Keep the checks on four pinned cores of their own
CHECK_CORES ?= 11-14
export CHECK_CORES

# Simulate in four states: FILES.. --top TOP, exits 1 on $error
SIMULATE_4STATE = taskset -c $(CHECK_CORES) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps

# Take a netlist with the kit's cell models, without their timing
SIMULATE_NETLIST = $(SIMULATE_4STATE) -nospecify
