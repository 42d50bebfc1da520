source [file join [file dirname [info script]] setup.tcl]

set report $flow_dir/reports/worst_paths.txt
file delete $report

# final layout with its extracted wires
# Nothing is estimated here: a missing or stale SPEF is an error.
foreach file [list $flow_dir/final.odb $flow_dir/final.spef $::env(PDET_SDC)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {[file mtime $flow_dir/final.spef] < [file mtime $flow_dir/final.odb]} {
    error "$flow_dir/final.spef is older than final.odb"
}
read_corner_libraries
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no annotation report for final.spef"
}
set unannotated [dict create]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    dict set unannotated [string map {\\ ""} $name] 1
}

# functional constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]

# one bus for all bits of a register or port
proc bus_of {name} {
    regsub -all {(\[[0-9]+\])+((\$_\w+)?)(/|$)} $name {\2\4}
}

# worst path of each bus, five worst buses
# Path objects do not outlive the next search, so their pins and arrivals are
# copied out at once.
proc worst_buses {delay scene} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set points [lmap point [get_property $path points] {
            list [get_property $point pin] [get_property $point arrival]
        }]
        lappend rows [list [get_property $path slack] [get_property $path startpoint] \
            [get_property $path endpoint] $points]
    }
    set chosen {}
    set buses {}
    foreach row [lsort -real -index 0 $rows] {
        set bus [bus_of [get_full_name [lindex $row 2]]]
        if {$bus ni $buses} {
            lappend buses $bus
            lappend chosen $row
        }
        if {[llength $chosen] == 5} {
            return $chosen
        }
    }
    error "only [llength $chosen] buses have $delay paths in scene $scene"
}

proc is_sram {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[lindex [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}

# split of one path from its full report
# Lines of the launch clock run up to the startpoint pin, the data path from
# there to the endpoint, and the capture clock from its edge to the first
# adjustment (uncertainty, pessimism removal, setup or hold, output delay).
# Every item is taken as printed, and the split must give back the slack.
proc split_path {kind text start points} {
    set pin_line {^\s*(?:[-0-9.]+\s+)*?([-0-9.]+)\s+([-0-9.]+) [\^v] (\S+) \(\S+\)$}
    set item_line {^\s*(?:[-0-9.]+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+(?:[\^v] )?([a-z].*)$}
    set sign [expr {$kind eq "setup" ? -1 : 1}]
    set section launch
    set split [dict create edges 0.0 launch 0.0 capture 0.0 crpr 0.0 uncertainty 0.0 check 0.0 \
        port 0.0 sram 0.0 cell 0.0 wire 0.0 levels 0]
    set data_lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+data (arrival|required) time$} $line -> time which]} {
            if {$section eq "data" && $which eq "arrival"} {
                set section between
            } elseif {$section in {capture adjust} && $which eq "required"} {
                set section required
            }
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            break
        }
        if {[regexp $pin_line $line -> delay time name]} {
            if {$section eq "launch" && $name eq [get_full_name $start]} {
                set section data
            }
            switch $section {
                launch {
                    dict set split launch [expr {[dict get $split launch] + $delay}]
                }
                data {
                    lappend data_lines [list $name $time $delay]
                }
                capture {
                    dict set split capture [expr {[dict get $split capture] + $delay}]
                }
                default {
                    error "unexpected pin in the $kind report of [get_full_name $start]: $line"
                }
            }
            continue
        }
        if {![regexp $item_line $line -> delay time item]} {
            continue
        }
        switch -regexp -- "$section/$item" {
            {^launch/clock \S+ \((rise|fall) edge\)$} {
                set launch_edge $time
            }
            {^launch/clock (source latency|network delay)} {
                dict set split launch [expr {[dict get $split launch] + $delay}]
            }
            {^launch/input external delay$} {
                dict set split port [expr {[dict get $split port] + $delay}]
            }
            {^between/clock \S+ \((rise|fall) edge\)$} {
                set section capture
                dict set split edges [expr {$time - $launch_edge}]
            }
            {^capture/clock (source latency|network delay)} {
                dict set split capture [expr {[dict get $split capture] + $delay}]
            }
            {^(capture|adjust)/(inter-)?clock uncertainty$} {
                set section adjust
                dict set split uncertainty [expr {$sign * $delay}]
            }
            {^(capture|adjust)/clock reconvergence pessimism$} {
                set section adjust
                dict set split crpr [expr {-$sign * $delay}]
            }
            {^(capture|adjust)/(library|clock gating) (setup|hold) time$} {
                set section adjust
                dict set split check [expr {$sign * $delay}]
            }
            {^(capture|adjust)/output external delay$} {
                set section adjust
                dict set split port [expr {[dict get $split port] - $delay}]
            }
            {^required/} {
            }
            default {
                error "unexpected line in the $kind report of [get_full_name $start]: $line"
            }
        }
    }
    if {![info exists slack] || $section ne "required"} {
        error "incomplete $kind report of [get_full_name $start]"
    }

    # the report and the path found are one path
    if {[llength $data_lines] != [llength $points]} {
        error "[get_full_name $start]: the report has [llength $data_lines] data pins, the path [llength $points]"
    }
    # The path holds arrivals from the launch edge of its own cycle, so only
    # their steps are compared.
    set first_time [lindex $data_lines 0 1]
    set first_arrival [lindex $points 0 1]
    set driver ""
    foreach printed $data_lines point $points {
        lassign $printed name time delay
        lassign $point pin arrival
        if {$name ne [get_full_name $pin] || abs(($time - $first_time) - ($arrival - $first_arrival)) > 0.01} {
            error "report and path part at $name: $time against [get_full_name $pin] $arrival"
        }

        # arcs into output pins are cells, the others wires
        if {$pin eq $start} {
            if {[$pin is_top_level_port]} {
                dict set split port [expr {[dict get $split port] + $delay}]
            } elseif {[is_sram $pin]} {
                dict set split sram $delay
            } else {
                dict set split cell $delay
                dict incr split levels
            }
        } elseif {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            dict set split cell [expr {[dict get $split cell] + $delay}]
            dict incr split levels
        } else {
            dict set split wire [expr {[dict get $split wire] + $delay}]
            if {[dict exists $::unannotated $driver]} {
                error "no extracted wire behind $driver"
            }
        }
        set driver $name
    }

    dict set split skew [expr {[dict get $split capture] - [dict get $split launch]}]
    set data [expr {[dict get $split sram] + [dict get $split cell] + [dict get $split wire]}]
    dict with split {
        if {$kind eq "setup"} {
            set sum [expr {$edges + $skew + $crpr - $uncertainty - $check - $port - $data}]
        } else {
            set sum [expr {$data + $port - $edges - $skew + $crpr - $uncertainty - $check}]
        }
    }
    dict set split slack $slack
    dict set split sum $sum
    if {abs($sum - $slack) > 0.1} {
        error "$kind split of [get_full_name $start] sums to [format %.2f $sum] ps, the slack is $slack ps"
    }
    return $split
}

# five paths of one check
set tables {}
set reports {}
foreach {kind delay scene corner} {setup max slow SS hold min fast FF} {
    set rows {}
    set rank 0
    foreach path [worst_buses $delay $scene] {
        lassign $path slack start end points
        incr rank
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $scene -through $start -to $end \
                -format full_clock_expanded -fields {input_pin fanout capacitance slew} \
                -digits 4 -no_line_splits
        }
        set split [split_path $kind $text $start $points]
        if {abs([dict get $split slack] - $slack) > 0.01} {
            error "the report of [get_full_name $end] has slack [dict get $split slack], the path $slack"
        }
        lassign [location $start] x0 y0
        lassign [location $end] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        dict with split {
            lappend rows [format "%2d %7s %6s %6s %5s %6s %6s %6s %6s %5s %6s %7s %5d %6.0f  %s  %s" \
                $rank {*}[lmap value [list $slack $edges $skew $crpr $sram $cell $wire $check $uncertainty $port $sum] {
                    regsub {^-(0\.0)$} [format %.1f $value] {\1}
                }] $levels $distance [get_full_name $start] [get_full_name $end]]
        }
        append reports "$kind $rank at $corner\n\n$text\n"
    }
    if {$kind eq "setup"} {
        set title "setup at $corner, slack = edges + skew + CRPR - setup - uncertainty - port - SRAM - cell - wire"
    } else {
        set title "hold at $corner, slack = SRAM + cell + wire + port - edges - skew + CRPR - hold - uncertainty"
    }
    lappend tables [join [list $title [format "%2s %7s %6s %6s %5s %6s %6s %6s %6s %5s %6s %7s %5s %6s  %s  %s" \
        "" slack edges skew CRPR SRAM cell wire $kind uncert port sum levels um start end] {*}$rows] \n]
}

# hold delay cells on setup-critical paths
# Each delay cell is taken with the worst setup slack at SS of the paths
# through it, since a delay cell on a path short of setup costs it about
# 87 ps there.
set delay_rows {}
foreach inst [get_cells -filter "ref_name =~ HB*"] {
    set slack [get_property [get_pins [get_full_name $inst]/Y] slack_max]
    if {$slack eq "" || ![string is double $slack]} {
        error "no setup slack through [get_full_name $inst]"
    }
    lappend delay_rows [list $slack [get_full_name $inst] [get_property $inst ref_name]]
}
set delay_rows [lsort -real -index 0 $delay_rows]
set delay_lines [list "hold delay cells by the worst setup slack through them at SS: [llength $delay_rows] cells"]
foreach limit {50 100} {
    set below [llength [lmap row $delay_rows {if {[lindex $row 0] >= $limit} continue; set row}]]
    lappend delay_lines [format "  below %3d ps: %d" $limit $below]
}
foreach row [lrange $delay_rows 0 4] {
    lappend delay_lines [format "  %8.1f  %s (%s)" {*}$row]
}

set handle [open $report w]
puts $handle "worst paths of final.odb with final.spef, functional mode, worst path of each bus (ps)"
puts $handle "skew: capture clock arrival less launch clock arrival; CRPR: pessimism removed;"
puts $handle "port: input or output delay, with the driving cell at an input; levels: cell arcs,"
puts $handle "SRAM access excluded; um: Manhattan distance from the start pin to the end pin"
puts $handle ""
puts $handle [join $tables \n\n]
puts $handle ""
puts $handle [join $delay_lines \n]
puts $handle ""
puts $handle $reports
close $handle

set handle [open $report]
puts [join [lrange [split [read $handle] \n] 0 27] \n]
close $handle
