# speed grades
# PDET_GRADE picks the core clock in MHz, 1000 for the base revision when it is
# unset. The core and AXI4-Lite periods and the stream and configuration port
# budgets are set here and nowhere else; every other figure is the same in both.
set grade [expr {[info exists ::env(PDET_GRADE)] ? $::env(PDET_GRADE) : 1000}]
set grades {
    1000 {clk 1000 lite_clk 2000 stream_in 450 stream_out 400 config 900}
    1100 {clk 909 lite_clk 1818 stream_in 410 stream_out 365 config 820}
}
if {![dict exists $grades $grade]} {
    error "no speed grade $grade"
}
set budget [dict get $grades $grade]

# clocks
# lite_clk rises on every second clk edge and is phase aligned with it, so paths between the two are timed.
# link_clk is asynchronous, but the link uses no other clock, so no group is needed to separate it.
create_clock -name clk -period [dict get $budget clk] [get_ports clk]
create_clock -name lite_clk -period [dict get $budget lite_clk] [get_ports lite_clk]
create_clock -name link_clk -period 1250 [get_ports link_clk]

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
# scan_en is low in functional mode, so the flops take their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan inputs of flops, which scan_en low shuts out, so holding it takes out no functional path
set_case_analysis 0 [get_ports scan_in*]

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

# pixel and detection streams
set core [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" {pix_* det_*}]
set stream_outputs [get_ports -filter "direction == output" {pix_* det_*}]
set_input_delay {*}$core -max [dict get $budget stream_in] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max [dict get $budget stream_out] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# configuration port
set lite [at_mean_arrival lite_clk]
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$lite -max [dict get $budget config] $config_inputs
set_input_delay {*}$lite -min 0 $config_inputs
set_output_delay {*}$lite -max [dict get $budget config] $config_outputs
set_output_delay {*}$lite -min 0 $config_outputs

# staging register into the macros' write data
# A staging slot is loaded only when an AXI4-Lite write is accepted, and no macro
# writes at such an edge: a commit reaches its macro at least one clk cycle after
# its slot-7 write, and the next write is accepted only after the commit has
# answered. The hold check on these paths is therefore taken one clk cycle
# earlier. The testbench asserts that no macro write meets a staging load.
set staging [get_cells u_config.g_slot*slot_data*]
set macro_write_data [get_pins {u_weight*.u_ram/wd_in* u_score_line.u_ram/wd_in*}]
set_multicycle_path -hold -end 1 -from $staging -to $macro_write_data

# fabric link
# link_rst_n is released by the fabric on link_clk and is timed like the link data
set link [at_mean_arrival link_clk]
set link_inputs [get_ports {link_in_* link_rst_n}]
set link_outputs [get_ports link_out_*]
set_input_delay {*}$link -max 550 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 600 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# resets
# rst_n is asynchronous and reaches only its two-flop synchronizer, so it is bounded to one clk period instead of timed
set_max_delay [dict get $budget clk] -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes either value at any edge, so the asynchronous reset has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and reaches only its synchronizer on lite_clk, so it is bounded to one lite_clk period
set_max_delay [dict get $budget lite_clk] -ignore_clock_latency -from [get_ports lite_rst_n]
# the synchronizer takes either value at any edge, so the asynchronous reset has no hold requirement
set_false_path -hold -from [get_ports lite_rst_n]

# scan
# The chains shift only in shift mode, where scan_out is timed against the tester.
# Here it gets the tester's delay so that it has arrivals for the false path below.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
# scan_out shows only chain data, which has no function while scan_en is low
set_false_path -to $scan_outputs
