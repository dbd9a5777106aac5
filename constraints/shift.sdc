# ============================================================
# shift.sdc   scan shift constraints, milos_rast
# ============================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The depth macros have a typical view only, so they take twice the cell
# derate, and their setup and hold checks ask 10% more. The timer takes a
# hold check's derate from the early side, so both sides raise the check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, south
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Scan enable, south. It is left free, so that the mode times the shift
# paths, the capture paths at the test clock and the switch between them,
# from scan_en to every scan flop's enable and every clock gate's test enable.
set_input_delay  {*}$outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$outside -min    0 [get_ports scan_en]

# functional ports, held by the tester during shift
set data_inputs [get_ports {rst_n tri_valid tri_data[*] quad_ready}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set data_outputs [get_ports {tri_ready quad_valid quad_data[*]}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min    0 $data_outputs
