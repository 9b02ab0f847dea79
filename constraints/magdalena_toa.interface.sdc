# shared by both modes, sourced after the clocks and the case analysis

# every port faces a registered port of a neighbouring block: a BUFx2 drives
# the inputs, and each output sees a BUFx2 input (about 0.6 fF) behind some
# 20 um of wire, about 4 fF in all
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so both their delays and their setup
# and hold checks take 10%, pessimistic each way: clock-to-output 0.90 early
# and 1.10 late; the checks 1.10 in both, since the early factor scales the
# hold requirement and the late one the setup requirement (50 ps in the view,
# 55 ps here)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

source constraints/signoff_sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival reg_clk]

# channel-estimate stream
set_input_delay {*}$core_outside -max 400 [get_ports {chest_valid chest_data* chest_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {chest_valid chest_data* chest_last}]
set_output_delay {*}$core_outside -max 400 [get_ports chest_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chest_ready]

# report stream
set_input_delay {*}$core_outside -max 445 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data*}]

# register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# both resets are asynchronous and enter only the reset synchronizers, whose
# first stages resolve them, and one core period bounds the spread of the
# release over the synchronizers of both domains
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# an asynchronous reset has no hold relation to either clock, the bound above stays
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
