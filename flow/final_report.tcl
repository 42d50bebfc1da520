source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# timing and slew of the final layout on OpenROAD's extraction of final.def
# The layout stops here if functional setup at SS is under 30 ps, or hold
# under 10 ps in either mode, the release's margins at sign-off.
read_corner_libraries
read_db $flow_dir/final.odb
set_layers
set block [ord::get_db_block]
set reports $flow_dir/reports
estimate_parasitics -placement
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
set short {}
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no timed path ($delay, $corner)"
    }
    get_property [lindex $paths 0] slack
}

read_sdc $::env(PDET_SDC)
set scan_value 0
set_propagated_clock [all_clocks]
timing_summary $reports/timing_final.txt {clk lite_clk link_clk} {slow fast}
write_slew_report $reports/slew.txt
if {[worst_slack max slow] < 30} {
    lappend short "functional setup [format %.1f [worst_slack max slow]] ps at SS"
}
foreach corner {slow fast} {
    if {[worst_slack min $corner] < 10} {
        lappend short "functional hold [format %.1f [worst_slack min $corner]] ps at $corner"
    }
}

set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
set scan_value 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
timing_summary $reports/timing_final_shift.txt {clk lite_clk link_clk} {slow fast}
foreach corner {slow fast} {
    if {[worst_slack min $corner] < 10} {
        lappend short "shift hold [format %.1f [worst_slack min $corner]] ps at $corner"
    }
}
if {[llength $short]} {
    error "final layout short of the release's margins: [join $short {, }]"
}
