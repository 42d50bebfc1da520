source [file join [file dirname [info script]] setup.tcl]

read_corner_libraries
read_db $flow_dir/7_route.odb
set_layers
set_repair_cells
set block [ord::get_db_block]
set reports $flow_dir/reports
set clocks {clk lite_clk link_clk}

# extracted wires
# The constraints are read on them, as at sign-off, since the port budgets
# refer to the register nearest the trees' mean latency.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_route.spef
estimate_parasitics -placement
read_spef $flow_dir/7_route.spef
set ::clock_tree_built 1

# what fails in a mode: setup, hold, slew and load
# Slew and load are counted with scan_en free, so that its tree is seen too.
# Hold counts as failing below 12 ps: a top that reads the block's views sees
# a few ps less hold slack than the block alone, and sign-off's extraction
# read up to 5 ps below this stage's on the link inputs.
set hold_keep 12
proc violations {} {
    set found [dict create]
    foreach delay {max min} check {setup hold} limit [list 0 $::hold_keep] {
        dict set found $check [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $limit]]
    }
    unset_case_analysis [get_ports scan_en]
    dict set found slew [sta::max_slew_violation_count]
    dict set found load [sta::max_capacitance_violation_count]
    set_case_analysis $::scan_value [get_ports scan_en]
    return $found
}

# Cells that stand before a repair are locked while the new and resized ones
# are legalized, so only those move. Unchanged nets keep their extracted
# wires, and the nets that a repair changes are estimated from the placement.
set record [open $reports/eco.txt w]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0
proc repair {found} {
    if {!$::repaired} {
        remove_fillers
        global_route -start_incremental
        set ::repaired 1
    }
    if {[dict get $found slew] || [dict get $found load]} {
        repair_design_scan $::scan_value
    }
    if {[dict get $found setup]} {
        repair_timing -setup -setup_margin 2
    }
    if {[dict get $found hold]} {
        repair_hold $::hold_keep
    }
}

# functional mode, then scan shift
# Shift is checked alone, in a mode of its own, because the functional mode
# holds the scan inputs constant and never times them.
read_sdc $::env(PDET_SDC)
set scan_value 0
set_propagated_clock [all_clocks]
timing_summary $reports/timing_eco_before.txt $clocks {slow fast}
set found [violations]
puts $record "func before: $found"
if {[tcl::mathop::+ {*}[dict values $found]]} {
    repair $found
}
set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
set scan_value 1
set_propagated_clock [all_clocks]
set found [violations]
puts $record "shift before: $found"
if {[tcl::mathop::+ {*}[dict values $found]]} {
    repair $found
}
if {!$repaired} {
    file copy -force $flow_dir/7_route.spef $flow_dir/final.spef
    puts $record "final.odb, final.def, final.v and final.spef are the router's"
    close $record
    exit
}

# legalize the changed cells, then route every net on a new, resized or moved
# cell again; returns the counts of both
proc legalize_and_route {masters drc_report} {
    set changed {}
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    list [llength $changed] [dict size $touched]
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
    repair_design_scan $scan_value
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
