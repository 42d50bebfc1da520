proc load_parasitics_file {spef} {
    estimate_parasitics -placement
    read_spef $spef
}

# worst slack of some paths in one corner, with the cells between the ends of the worst
proc worst_path {delay corner args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list none 0 -]
    }
    set path [lindex $paths 0]
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    list [format %.1f [get_property $path slack]] [expr {max(0, [llength $cells] - 2)}] \
        [get_full_name [get_property $path endpoint]]
}

# the registers that a change feeds, the drivers of the nets that it taps, and
# the bank access cycle, from the weight banks' read data to the captures
proc metal_timing {file registers tapped} {
    set ends [lmap cell $registers {get_pins $cell/D}]
    set drivers {}
    foreach name $tapped {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set read_data [get_pins -of_objects [get_cells -hierarchical u_weight*] -filter "direction == output"]
    set handle [open $file w]
    puts $handle [format "%-16s %-5s %-6s %9s %6s  %s" paths corner check "slack (ps)" cells "worst end"]
    foreach {label selection} [list "changed inputs" [list -to $ends] "tapped nets" [list -through $drivers] \
            "bank access" [list -through $read_data]] {
        foreach corner {slow fast} {
            foreach delay {max min} check {setup hold} {
                lassign [worst_path $delay $corner {*}$selection] slack cells end
                puts $handle [format "%-16s %-5s %-6s %9s %6s  %s" $label $corner $check $slack $cells $end]
            }
        }
    }
    close $handle
}

# worst slew on each net, slow corner
proc net_slews {file names} {
    set handle [open $file w]
    puts $handle [format "%-28s %10s %6s" net "slew (ps)" pins]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set worst 0.0
        set count 0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            incr count
        }
        puts $handle [format "%-28s %10.1f %6d" $name $worst $count]
    }
    close $handle
}

# layers of a net's wires, metal and cut
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    dict keys $layers
}
