source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# timing and slew of the final layout on OpenROAD's extraction of final.def
# The layout stops here if functional setup at SS is under 30 ps, or hold
# under 10 ps in either mode, the release's margins at sign-off.

# one corner for each session, SS or FF
# The port budgets count from the register nearest the mean clock arrival.
# Read one corner at a time, as sign-off reads them, each corner picks its own
# register; with both loaded one register served both, and the AXI4-Lite
# inputs read up to 2.4 ps apart from sign-off.
set corner $::env(PDET_CORNER)
if {$corner ni {SS FF}} {
    error "PDET_CORNER is $corner, not SS or FF"
}
set scene [dict get {SS slow FF fast} $corner]
define_corners $scene
foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    read_liberty -corner $scene [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $scene [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach sram $srams {
    read_liberty -corner $scene $nldm/$sram.lib
}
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
timing_summary $reports/timing_final_$corner.txt {clk lite_clk link_clk} $scene
if {$corner eq "SS"} {
    write_slew_report $reports/slew.txt
    if {[worst_slack max $scene] < 30} {
        lappend short "functional setup [format %.1f [worst_slack max $scene]] ps at SS"
    }
}
if {[worst_slack min $scene] < 10} {
    lappend short "functional hold [format %.1f [worst_slack min $scene]] ps at $corner"
}

set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
set scan_value 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
timing_summary $reports/timing_final_shift_$corner.txt {clk lite_clk link_clk} $scene
if {[worst_slack min $scene] < 10} {
    lappend short "shift hold [format %.1f [worst_slack min $scene]] ps at $corner"
}
if {[llength $short]} {
    error "final layout short of the release's margins: [join $short {, }]"
}
