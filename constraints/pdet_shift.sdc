# clocks
# the tester drives all three clock ports from one 200 MHz source, so every path between them is timed
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
create_clock -name link_clk -period 5000 [get_ports link_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -setup 40 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk link_clk}]

# port skew between clk and lite_clk
# The SoC may deliver the two clocks up to 30 ps apart at the ports, either way
# round (integration rule), so that much is added to the uncertainty of every
# path between them.
set_clock_uncertainty -setup 90 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 38 -from [get_clocks lite_clk] -to [get_clocks clk]

# test controls
# every scan flop takes its scan input, and the clock gates pass the clock whatever their enables
set_case_analysis 1 [get_ports scan_en]
# the tester holds all three resets inactive while it shifts
set_case_analysis 1 [get_ports {rst_n lite_rst_n link_rst_n}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their delays carry twice the margin
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl

# scan ports
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# functional ports
# The tester holds the functional inputs and ignores the functional outputs while the chains shift.
# Each interface gets the tester's delays on its own clock, so that its ports have arrivals for the false paths below.
set stream_inputs [get_ports -filter "direction == input" {pix_* det_*}]
set stream_outputs [get_ports -filter "direction == output" {pix_* det_*}]
set_input_delay {*}$tester -max 2000 $stream_inputs
set_input_delay {*}$tester -min 0 $stream_inputs
set_output_delay {*}$tester -max 2000 $stream_outputs
set_output_delay {*}$tester -min 0 $stream_outputs

set lite [at_mean_arrival lite_clk]
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$lite -max 2000 $config_inputs
set_input_delay {*}$lite -min 0 $config_inputs
set_output_delay {*}$lite -max 2000 $config_outputs
set_output_delay {*}$lite -min 0 $config_outputs

set link [at_mean_arrival link_clk]
set link_inputs [get_ports link_in_*]
set link_outputs [get_ports link_out_*]
set_input_delay {*}$link -max 2000 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 2000 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# staging register into the macros' write data
# The chains shift through the staging register while the macros' enables take
# random values, so what a macro stores during shift is never used, and the
# weights and thresholds are loaded again after test. These paths keep their
# setup check and have no hold requirement in this mode.
set staging [get_cells u_config.g_slot*slot_data*]
set macro_write_data [get_pins {u_weight*.u_ram/wd_in* u_score_line.u_ram/wd_in*}]
set_false_path -hold -from $staging -to $macro_write_data

# no functional data moves while the chains shift
set_false_path -from [concat $stream_inputs $config_inputs $link_inputs]
set_false_path -to [concat $stream_outputs $config_outputs $link_outputs]
