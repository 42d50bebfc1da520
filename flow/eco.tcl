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
file delete $reports/eco_drc_clock.rpt $reports/eco_drc.rpt $reports/eco_drc_trim.rpt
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
# input is a net of the register tree, so the feed takes only sizes that keep
# the routed wire into it, as the balanced tree cells above do. The own checks
# judge the trees and the hold cells on the final wires.
set lead 80.0
set pin_sizes [lmap size {4 6f 8 12f} {set cell BUFx${size}_ASAP7_75t_$flop_vt}]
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
proc find_obstacles {} {
    set ::obstacles {}
    foreach other [$::block getInsts] {
        if {[[$other getMaster] isBlock]} {
            lassign [corners [$other getBBox]] x0 y0 x1 y1
            set halo [$other getHalo]
            lappend ::obstacles [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]] NULL
        } elseif {[$other getPlacementStatus] ne "PLACED"} {
            lappend ::obstacles [corners [$other getBBox]] $other
        }
    }
}
find_obstacles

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
source [file join [file dirname [info script]] tree_balance.tcl]

# each macro's pair sized towards the lead; with trim set, the pin buffer alone
proc size_sram_clocks {trim} {
    set resized {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set launch {}
        foreach start [get_fanin -to [get_pins -filter "direction == input" [$inst getName]/*] -startpoints_only -flat] {
            if {[dict exists $::registers [get_full_name $start]]} {
                lappend launch [clock_arrival $start slow]
            }
        }
        if {![llength $launch]} {
            error "no clk register launches into [$inst getName]"
        }
        set goal [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $::lead}]
        set clock_pin [get_pins [$inst getName]/clk]
        set pin_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
        set feed [[[[$pin_buffer getInst] findITerm A] getNet] getFirstOutput]
        set pair [list [$feed getInst] [$pin_buffer getInst]]
        set error [expr {abs([clock_arrival $clock_pin slow] - $goal)}]
        set before [lmap cell $pair {[$cell getMaster] getName}]
        set best [list $error {*}$before]
        set was [expr {$goal + $::lead - [clock_arrival $clock_pin slow]}]

        # The pin buffer alone comes first, in sizes that keep the wire from
        # the feed. Only where that misses does the feed change too, and its
        # long output net is routed again. Routed anew, such nets came out
        # longer and took 0 to 12 ps off the lead (r33), so a pair whose
        # feed changes aims 5 ps above the lead, and the trim below takes
        # the rest.
        set pin_alone [lmap size [clock_cell_sizes [lindex $pair 1] [lindex $before 1]] {
            list [lindex $before 0] $size
        }]
        set both {}
        if {!$trim} {
            foreach feed_size [clock_cell_sizes [lindex $pair 0]] {
                foreach pin_size $::pin_sizes {
                    lappend both [list $feed_size $pin_size]
                }
            }
        }
        foreach choices [list $pin_alone $both] allowance {0.0 5.0} {
            if {[lindex $best 0] <= 3.0} break
            foreach choice $choices {
                foreach cell $pair size $choice {
                    $cell swapMaster [[ord::get_db] findMaster $size]
                }
                set error [expr {abs([clock_arrival $clock_pin slow] - $goal + $allowance)}]
                if {$error < [lindex $best 0] && [free_place [lindex $pair 0]] && [free_place [lindex $pair 1]]} {
                    set best [list $error {*}$choice]
                }
            }
        }
        foreach cell $pair size [lrange $best 1 2] {
            $cell swapMaster [[ord::get_db] findMaster $size]
        }
        set after [lrange $best 1 2]
        if {[lindex $after 0] ne [lindex $before 0]} {
            keep_input_wire [lindex $pair 0]
        } elseif {[lindex $after 1] ne [lindex $before 1] && [lsearch -exact -index 1 $pin_alone [lindex $after 1]] >= 0} {
            keep_input_wire [lindex $pair 1]
        }
        foreach cell $pair old $before new $after {
            if {$old ne $new} {
                lappend resized $cell
            }
        }
        puts $::record [format "%-20s lead at SS %.1f ps, %s (was %.1f ps)" [$inst getName] \
            [expr {$goal + $::lead - [clock_arrival $clock_pin slow]}] [join $after { and }] $was]
    }
    return $resized
}

# neighbours of resized cells make room for them
proc free_neighbours {resized} {
    foreach cell $resized {
        set box [corners [$cell getBBox]]
        foreach other [$::block getInsts] {
            if {[$other getPlacementStatus] ne "PLACED"} continue
            if {[overlaps [corners [$other getBBox]] $box]} {
                dict unset ::masters [$other getName]
            }
        }
    }
}

set resized [concat $balanced [size_sram_clocks 0]]

# leaves of the launching registers, where a pair falls short
# Where a macro's pair at its best still clocks the macro too late or too
# early, the leaf buffers of the registers that launch into it are sized in
# place, in sizes that keep the routed wire into them. A size stays where it
# narrows the worst lead's distance from 80 ps, while the clk spread stays
# within the goal above and the mean within its drift.
proc launch_leaf_drivers {inst} {
    set drivers {}
    foreach start [get_fanin -to [get_pins -filter "direction == input" [$inst getName]/*] -startpoints_only -flat] {
        if {![dict exists $::registers [get_full_name $start]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $start] -filter "direction == output"]
        set cell [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {[string match BUF* [[$cell getMaster] getName]] && $cell ni $drivers
                && ![feeds_sram [[$cell findITerm Y] getNet]]} {
            lappend drivers $cell
        }
    }
    return $drivers
}
proc worst_lead {} {
    set worst {0.0 {}}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set launch {}
        foreach start [get_fanin -to [get_pins -filter "direction == input" [$inst getName]/*] -startpoints_only -flat] {
            if {[dict exists $::registers [get_full_name $start]]} {
                lappend launch [clock_arrival $start slow]
            }
        }
        set lead [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - [clock_arrival [get_pins [$inst getName]/clk] slow]}]
        if {abs($lead - $::lead) > [lindex $worst 0]} {
            set worst [list [expr {abs($lead - $::lead)}] $inst $lead]
        }
    }
    return $worst
}
set leaves [tree_leaves clk]
for {set round 0} {$round < 10} {incr round} {
    lassign [worst_lead] error inst worst
    if {$error <= 7.0} break
    lassign [tree_extremes $leaves] low mean high
    set spread_limit [expr {max($balance_goal, $high - $low)}]
    set best [list $error {} {}]
    foreach cell [launch_leaf_drivers $inst] {
        set current [[$cell getMaster] getName]
        foreach size [clock_cell_sizes $cell] {
            if {$size eq $current} continue
            $cell swapMaster [[ord::get_db] findMaster $size]
            lassign [tree_extremes $leaves] trial_low trial_mean trial_high
            set trial [lindex [worst_lead] 0]
            if {$trial < [lindex $best 0] - 0.5 && $trial_high - $trial_low <= $spread_limit
                    && abs($trial_mean - $start_mean) <= $balance_drift && [free_place $cell]} {
                set best [list $trial $cell $size]
            }
            $cell swapMaster [[ord::get_db] findMaster $current]
        }
    }
    lassign $best new_error cell size
    if {$cell eq ""} break
    puts $record [format "  %s %s to %s for %s (lead %.1f ps), worst lead off by %.1f ps" [$cell getName] \
        [[$cell getMaster] getName] $size [$inst getName] $worst $new_error]
    $cell swapMaster [[ord::get_db] findMaster $size]
    if {$cell ni $resized} {
        lappend resized $cell
        keep_input_wire $cell
    }
    set leaves [tree_leaves clk]
}
lassign [worst_lead] error inst worst
puts $record [format "worst lead %.1f ps at %s" $worst [$inst getName]]

# clock changes routed ahead of the repairs
# The resized clock cells' nets are routed before the repairs' hold cells
# crowd the tracks. Routed together with them, a resized feed's net came out
# longer and took up to 10 ps off its macro's lead (r33).
set clock_routed 0
if {[llength $resized]} {
    remove_fillers
    global_route -start_incremental
    free_neighbours $resized
    lassign [legalize_and_route $masters $reports/eco_drc_clock.rpt $kept_wires] changed_count touched_count
    puts $record "clock cells: $changed_count changed, $touched_count nets routed again, $kept_count clock nets keep their wires"
    set clock_routed 1
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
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
if {!$repaired && !$clock_routed} {
    file copy -force $flow_dir/7_route_rcx.spef $flow_dir/final.spef
    puts $record "final.odb, final.def, final.v and final.spef are the router's"
    close $record
    exit
}

if {$repaired} {
    lassign [legalize_and_route $masters $reports/eco_drc.rpt] changed_count touched_count
    puts $record "$changed_count cells added or resized, $touched_count nets routed again"
}

filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
check_placement -verbose -report_file_name $reports/placement_eco.rpt
global_connect

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

set violations 0
foreach file [list $reports/eco_drc_clock.rpt $reports/eco_drc.rpt] {
    if {[file exists $file]} {
        set handle [open $file]
        incr violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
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

# SRAM clock pins trimmed on the new wires, in functional mode
# The feeds' output nets run up to 90 um to the macros, and routed anew they
# moved leads by up to 8 ps. Each pin buffer off its lead is sized once more,
# keeping the wire from its feed, so that only its short net to the macro is
# routed again.
set_mode func
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
find_obstacles
set kept_wires [dict create]
set trimmed [size_sram_clocks 1]
if {[llength $trimmed]} {
    remove_fillers
    global_route -start_incremental
    free_neighbours $trimmed
    lassign [legalize_and_route $masters $reports/eco_drc_trim.rpt $kept_wires] changed_count touched_count
    puts $record "trim: [llength $trimmed] pin buffers resized, $changed_count cells changed, $touched_count nets routed again"

    filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
    check_placement -verbose -report_file_name $reports/placement_eco.rpt
    global_connect
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v

    set handle [open $reports/eco_drc_trim.rpt]
    puts $record "router violations after the trim [regexp -all -line {^violation type} [read $handle]]"
    close $handle
}
close $record
