# Hobby-LL drivers, loads and derates

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 10 [all_outputs]

# Apply on-chip variation to cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the memories, whose Liberty has a typical view only
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells
