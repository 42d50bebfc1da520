source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_corner_libraries
read_db $flow_dir/7_route.odb
set_layers
set_repair_cells
set block [ord::get_db_block]
set reports $flow_dir/reports
set clocks {clk lite_clk link_clk}

# extracted wires
# The routed layout is extracted by OpenROAD's extractor, as at sign-off,
# before this stage (7_route_rcx.spef). The constraints are read on those
# wires, since the port budgets refer to the register nearest the trees'
# mean latency.
estimate_parasitics -placement
read_spef $flow_dir/7_route_rcx.spef
set ::clock_tree_built 1

# Cells that stand before a repair are locked while the new and resized ones
# are legalized, so only those move. Unchanged nets keep their extracted
# wires, and the nets that a repair changes are estimated from the placement.
set record [open $reports/eco.txt w]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0
open_hold_log eco
proc repair {found mode} {
    if {!$::repaired} {
        remove_fillers
        global_route -start_incremental
        set ::repaired 1
    }
    set before [hold_cell_names]
    if {[dict get $found slew] || [dict get $found load]} {
        repair_design_scan $::scan_value
    }
    if {[dict get $found setup]} {
        repair_timing -setup -setup_margin 2
    }
    log_hold_cells eco_${mode}_setup $mode $before
    if {[dict get $found hold]} {
        repair_hold $::hold_keep eco_${mode} $mode
    }
}

# functional mode, then scan shift
# Shift is checked alone, in a mode of its own, because the functional mode
# holds the scan inputs constant and never times them.
read_sdc $::env(PDET_SDC)
keep_slew_margin
set scan_value 0
set_propagated_clock [all_clocks]
timing_summary $reports/timing_eco_before.txt $clocks {slow fast}
set found [violations]
puts $record "func before: $found"
if {[tcl::mathop::+ {*}[dict values $found]]} {
    repair $found func
}
set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
keep_slew_margin
set scan_value 1
set_propagated_clock [all_clocks]
set found [violations]
puts $record "shift before: $found"
if {[tcl::mathop::+ {*}[dict values $found]]} {
    repair $found shift
}
if {!$repaired} {
    file copy -force $flow_dir/7_route_rcx.spef $flow_dir/final.spef
    puts $record "final.odb, final.def, final.v and final.spef are the router's"
    close $record
    exit
}

lassign [legalize_and_route $masters $reports/eco_drc.rpt] changed_count touched_count
puts $record "$changed_count cells added or resized, $touched_count nets routed again"

filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
check_placement -verbose -report_file_name $reports/placement_eco.rpt
global_connect

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set handle [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts $record "router violations $violations"

# the shift mode on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set found [violations]
puts $record "shift after: $found"

# slew and load once more on the extracted wires
# A delay cell that hold repair puts on a scan hop can end up driving a longer
# route than its estimate, so a slew or load limit that the new wires break is
# repaired in a second round, and its nets are routed again.
if {[dict get $found slew] || [dict get $found load]} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    set before [hold_cell_names]
    repair_design_scan $scan_value
    log_hold_cells eco_second shift $before
    lassign [legalize_and_route $masters $reports/eco_drc_second.rpt] changed_count touched_count
    puts $record "second round: $changed_count cells added or resized, $touched_count nets routed again"

    filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
    check_placement -verbose -report_file_name $reports/placement_eco.rpt
    global_connect
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v

    set handle [open $reports/eco_drc_second.rpt]
    puts $record "router violations after the second round [regexp -all -line {^violation type} [read $handle]]"
    close $handle
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/final.spef
    read_spef $flow_dir/final.spef
    puts $record "shift after the second round: [violations]"
}
close $record
