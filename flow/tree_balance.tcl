# clk tree balanced on the extracted wires
# The tree stage balances clk on placement estimates, and the routes can
# spread it further (r32: 28 ps at the tree stage, 49 ps extracted). Buffers
# and clock gates on the paths to the latest and the earliest leaf are sized
# again in place, one cell a round, keeping the size that narrows the spread
# most, until the spread is under the goal or no size narrows it. A size is
# taken only where its input pin covers the routed one's, so the wire into
# the cell stays as routed and only its output net is routed again: routed
# anew, a trunk net of the tree came out longer and moved whole subtrees by
# 11 ps. The goal stays 4 ps under the 40 ps target, for those new output
# routes, and the mean may move by at most 4 ps, since the port budgets and
# lite_clk were set against it. A cell whose output net feeds an SRAM clock
# pair keeps its size, because that net routed anew moved a macro's lead by
# 7 ps.
set balance_goal 36.0
set balance_drift 4.0
set kept_wires [dict create]

# sizes of a clock cell that keep the wire into it, routed for the master of
# the stage's start unless another is given
proc clock_cell_sizes {inst {routed ""}} {
    if {$routed eq ""} {
        set routed [dict get $::masters [$inst getName]]
    }
    if {[regexp {^BUFx[0-9f]+_ASAP7_75t_(\S+)$} $routed -> vt]} {
        set pin A
        set names [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f} {set cell BUFx${size}_ASAP7_75t_$vt}]
    } elseif {[regexp {^ICGx[0-9]+_ASAP7_75t_(\S+)$} $routed -> vt]} {
        set pin CLK
        set names [lmap size {1 2 3 4 5} {set cell ICGx${size}_ASAP7_75t_$vt}]
    } else {
        return {}
    }
    set old [[ord::get_db] findMaster $routed]
    set sizes {}
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL" && [pin_covered $old $master $pin]} {
            lappend sizes $name
        }
    }
    return $sizes
}
proc keep_input_wire {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    dict lappend ::kept_wires [[$inst findITerm $pin] getNet] $inst
}

# leaves: each driver of register clock pins, with the pins' delays behind it
proc tree_leaves {clock} {
    set leaves [dict create]
    set driver_arrival [dict create]
    foreach pin [register_clock_pins $clock] {
        set net [get_nets -of_objects $pin]
        set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
        if {$driver eq ""} {
            error "no cell drives the clock pin [get_full_name $pin]"
        }
        if {![dict exists $driver_arrival $driver]} {
            dict set driver_arrival $driver [clock_arrival [get_pins $driver] slow]
        }
        dict lappend leaves $driver [expr {[clock_arrival $pin slow] - [dict get $driver_arrival $driver]}]
    }
    set summary [dict create]
    dict for {driver delays} $leaves {
        dict set summary $driver [list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [tcl::mathop::+ {*}$delays] [llength $delays]]
    }
    return $summary
}

# lowest, mean and highest register arrival, with the leaves that give the extremes
proc tree_extremes {leaves} {
    set low {}
    set high {}
    set sum 0.0
    set count 0
    dict for {driver figures} $leaves {
        lassign $figures first last total pins
        set arrival [clock_arrival [get_pins $driver] slow]
        if {![llength $low] || $arrival + $first < [lindex $low 0]} {
            set low [list [expr {$arrival + $first}] $driver]
        }
        if {![llength $high] || $arrival + $last > [lindex $high 0]} {
            set high [list [expr {$arrival + $last}] $driver]
        }
        set sum [expr {$sum + $arrival * $pins + $total}]
        incr count $pins
    }
    list [lindex $low 0] [expr {$sum / $count}] [lindex $high 0] [lindex $low 1] [lindex $high 1]
}

# buffers from a leaf's driver up to the clock port
proc tree_path {driver} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]]
    set path {}
    while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend path $inst
            set input [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            lappend path $inst
            set input [$inst findITerm CLK]
        } else {
            break
        }
        set output [[$input getNet] getFirstOutput]
        set inst [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
    }
    return $path
}

# a net that feeds an SRAM clock pair, which the macro's lead rests on
proc feeds_sram {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set next [[$load getInst] findITerm Y]
            if {![$load isInputSignal] || $next eq "NULL" || [$next getNet] eq "NULL"} continue
            foreach end [[$next getNet] getITerms] {
                if {[[[$end getInst] getMaster] isBlock]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set leaves [tree_leaves clk]
lassign [tree_extremes $leaves] low start_mean high
puts $record [format "clk on the extracted wires: %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $low $high $start_mean [expr {$high - $low}]]
set balanced {}
for {set round 0} {$round < 40} {incr round} {
    lassign [tree_extremes $leaves] low mean high early late
    set spread [expr {$high - $low}]
    if {$spread <= $balance_goal} break
    set early_path [tree_path $early]
    set late_path [tree_path $late]
    set candidates {}
    foreach inst [concat $early_path $late_path] {
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        if {($inst in $early_path) != ($inst in $late_path) && ![feeds_sram [$output getNet]]} {
            lappend candidates $inst
        }
    }
    set best [list $spread {} {}]
    foreach inst $candidates {
        set current [[$inst getMaster] getName]
        foreach size [clock_cell_sizes $inst] {
            if {$size eq $current} continue
            $inst swapMaster [[ord::get_db] findMaster $size]
            lassign [tree_extremes $leaves] trial_low trial_mean trial_high
            if {$trial_high - $trial_low < [lindex $best 0] - 0.5 && abs($trial_mean - $start_mean) <= $balance_drift
                    && [free_place $inst]} {
                set best [list [expr {$trial_high - $trial_low}] $inst $size]
            }
            $inst swapMaster [[ord::get_db] findMaster $current]
        }
    }
    lassign $best new_spread inst size
    if {$inst eq ""} break
    puts $record [format "  %s %s to %s, spread %.1f to %.1f ps" [$inst getName] \
        [[$inst getMaster] getName] $size $spread $new_spread]
    $inst swapMaster [[ord::get_db] findMaster $size]
    if {$inst ni $balanced} {
        lappend balanced $inst
        keep_input_wire $inst
    }
    set leaves [tree_leaves clk]
}
lassign [tree_extremes $leaves] low mean high
puts $record [format "clk balanced: %.1f to %.1f ps, mean %.1f, spread %.1f, %d buffers resized" \
    $low $high $mean [expr {$high - $low}] [llength $balanced]]
