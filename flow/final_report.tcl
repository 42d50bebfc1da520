source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# timing and slew of the final layout on OpenROAD's extraction of final.def
read_corner_libraries
read_db $flow_dir/final.odb
set_layers
set reports $flow_dir/reports
estimate_parasitics -placement
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
set scan_value 0
set_propagated_clock [all_clocks]
timing_summary $reports/timing_final.txt {clk lite_clk link_clk} {slow fast}
write_slew_report $reports/slew.txt

set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
timing_summary $reports/timing_final_shift.txt {clk lite_clk link_clk} {slow fast}
