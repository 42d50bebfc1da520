source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $flow_dir/4_scan.odb
read_sdc $::env(PDET_SDC)
set_layers
set_repair_cells
set block [ord::get_db_block]
set reports $flow_dir/reports

# electrical repair
open_hold_log place
set before [hold_cell_names]
estimate_parasitics -placement
repair_design_scan 0
repair_tie_fanout -separation 0.5

# setup repair
# The weight fields leave long adder inputs and wide fanouts behind their
# capture registers, so the worst paths are resized and buffered before the
# cells are legalized.
estimate_parasitics -placement
repair_timing -setup

# legalize
detailed_placement
improve_placement -random_seed $seed

# setup on legal positions
# Legalizing moves cells out of the crowded fields, which cost the longest
# adder inputs up to 100 ps, so setup is mended once more and the few cells
# that change are legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt
log_hold_cells place_setup func $before

# supplies of the cells added since the grid
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins unconnected"
}
check_power_grid -net VDD -error_file $reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/grid_vss.rpt

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
write_verilog $flow_dir/5_place.v

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set summary [open $reports/timing_place.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk lite_clk link_clk} {
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        error "no timed path on $clock"
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $failing]
}
puts $summary ""
foreach clock {clk lite_clk link_clk} {
    puts $summary "worst paths to $clock"
    foreach path [find_timing_paths -path_group $clock -group_path_count 5 -sort_by_slack] {
        puts $summary [format "  %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $summary
set handle [open $reports/timing_place.txt]
puts [read $handle]
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $reports/paths_place.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $reports/paths_place.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/constraints_place.rpt
report_design_area
report_cell_usage > $reports/cells_place.rpt

# static drop, estimated
# Cells take the default activity, the macros the specification's power.
foreach {master watts} {fakeram7_64x256 0.003 fakeram_256x64 0.002 fakeram7_256x256 0.0015 fakeram7_256x32 0.001} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts
        }
    }
}
report_power > $reports/power_place.rpt
foreach net {VDD VSS} {
    tee -append -file $reports/power_place.rpt [list analyze_power_grid -net $net -source_type STRAPS]
}

# congestion
# The routes are only an estimate for this stage and are not kept. A quarter of
# each layer's tracks is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# constraints must reach every endpoint
# The list also holds the ends that a max delay bounds but that have no hold
# check, such as the reset synchronizers' first stages. Only ends with no
# constrained late path count.
set handle [open $reports/constraints_place.rpt]
set listed [lmap line [split [read $handle] \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set name
}]
close $handle
set unconstrained {}
foreach name $listed {
    set ends [get_ports -quiet $name]
    if {![llength $ends]} {
        set ends [get_pins -quiet $name]
    }
    if {![llength [find_timing_paths -to $ends -path_delay max]]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
