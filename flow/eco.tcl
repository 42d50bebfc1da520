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

# SRAM clock drivers sized on the extracted wires
# The tree stage places each macro's pin buffer and feed on estimated wires,
# and the routes move the pin by up to 13 ps against the registers that launch
# into the macro. Each pair is sized again here, in place, towards the 80 ps
# lead at SS. A wider cell stays firm and its neighbours make room. The feed's
# input is a net of the register tree, which is then routed again; the own
# checks judge the trees and the hold cells on the final wires.
set lead 80.0
set feed_sizes [lmap size {4 6f 8 12f 16f} {set cell BUFx${size}_ASAP7_75t_$flop_vt}]
set pin_sizes [lmap size {6f 8 12f} {set cell BUFx${size}_ASAP7_75t_$flop_vt}]
set registers [dict create]
foreach pin [register_clock_pins clk] {
    dict set registers [get_full_name $pin] $pin
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}
}
set obstacles {}
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
        lassign [corners [$other getBBox]] x0 y0 x1 y1
        set halo [$other getHalo]
        lappend obstacles [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
            [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]] NULL
    } elseif {[$other getPlacementStatus] ne "PLACED"} {
        lappend obstacles [corners [$other getBBox]] $other
    }
}

# a size is taken only where the cell meets no fixed or firm cell and no keep-out
proc free_place {cell} {
    set box [corners [$cell getBBox]]
    foreach {other owner} $::obstacles {
        if {$owner ne $cell && [overlaps $box $other]} {
            return 0
        }
    }
    return 1
}
set resized {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set launch {}
    foreach start [get_fanin -to [get_pins -filter "direction == input" [$inst getName]/*] -startpoints_only -flat] {
        if {[dict exists $registers [get_full_name $start]]} {
            lappend launch [clock_arrival $start slow]
        }
    }
    if {![llength $launch]} {
        error "no clk register launches into [$inst getName]"
    }
    set goal [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $lead}]
    set clock_pin [get_pins [$inst getName]/clk]
    set pin_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    set feed [[[[$pin_buffer getInst] findITerm A] getNet] getFirstOutput]
    set pair [list [$feed getInst] [$pin_buffer getInst]]
    set error [expr {abs([clock_arrival $clock_pin slow] - $goal)}]
    set before [lmap cell $pair {[$cell getMaster] getName}]
    set best [list $error {*}$before]
    if {$error > 3.0} {
        foreach feed_size $feed_sizes {
            foreach pin_size $pin_sizes {
                foreach cell $pair size [list $feed_size $pin_size] {
                    $cell swapMaster [[ord::get_db] findMaster $size]
                }
                set error [expr {abs([clock_arrival $clock_pin slow] - $goal)}]
                if {$error < [lindex $best 0] && [free_place [lindex $pair 0]] && [free_place [lindex $pair 1]]} {
                    set best [list $error $feed_size $pin_size]
                }
            }
        }
    }
    foreach cell $pair size [lrange $best 1 2] {
        $cell swapMaster [[ord::get_db] findMaster $size]
    }
    set after [lrange $best 1 2]
    if {$after ne $before} {
        lappend resized {*}$pair
    }
    puts $record [format "%-20s lead at SS %.1f ps, %s" [$inst getName] \
        [expr {$goal + $lead - [clock_arrival $clock_pin slow]}] [join $after { and }]]
}
if {[llength $resized]} {
    remove_fillers
    global_route -start_incremental
    set repaired 1
    foreach cell $resized {
        set box [corners [$cell getBBox]]
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] ne "PLACED"} continue
            if {[overlaps [corners [$other getBBox]] $box]} {
                dict unset masters [$other getName]
            }
        }
    }
}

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
