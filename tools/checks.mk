# Hobby-LL check commands

# Keep the checks on four pinned cores of their own
CHECK_CORES ?= 11-14
export CHECK_CORES

# Simulate in four states: FILES.. --top TOP, exits 1 on $error
SIMULATE_4STATE = taskset -c $(CHECK_CORES) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps

# Take a netlist with the kit's cell models, without their timing
SIMULATE_NETLIST = $(SIMULATE_4STATE) -nospecify

# Take a netlist with SDF delays; the check fills in {delays} (min or max), {scope}, {sdf} and {violations}.
# Notifiers rest so that a synchronizer's first stage does not go unknown, and every violation is still reported.
SIMULATE_TIMED = $(SIMULATE_4STATE) +no_notifier -sdf {delays}:{scope}={sdf} -tchk_report {violations}

# Write delays from a layout, on the check cores
CHECK_DELAYS = taskset -c $(CHECK_CORES) laypnr -threads 1 -exit

# Take the two-block netlist bench with SDF delays, one scope a block, the memories timed at their pins;
# the check fills in {delays}, {scope0}, {scope1}, {sdf} and {violations}
SIMULATE_TRAFFIC = $(SIMULATE_4STATE) +no_notifier -sdf_macro fakeram_256x64,fakeregfile_128x64,fakeregfile_64x64 \
  -sdf {delays}:{scope0}={sdf} -sdf {delays}:{scope1}={sdf} -tchk_report {violations}

# Read a layout database on the check cores
CHECK_LAYOUT_DB = taskset -c $(CHECK_CORES) laypnr -threads 1 -exit
