# what fails in a mode: setup, hold, slew and load
# Slew and load are counted with scan_en free, so that its tree is seen too.
# Hold counts as failing below 13 ps: a top that reads the block's views sees
# a few ps less hold slack than the block alone, and sign-off reads port
# inputs up to 1.6 ps below the flow on the same wires, because its port
# budgets refer to another register near the trees' mean latency.
set hold_keep 13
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

# worst slew of the final wires, for the target check
proc write_slew_report {file} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {report_check_types -max_slew -digits 1 -verbose}
    set_case_analysis $::scan_value [get_ports scan_en]
    if {![regexp {Pin (\S+) \S+ \(corner (\S+)\)} $text -> pin corner] ||
            ![regexp -line {^slew\s+([0-9.]+)} $text -> slew]} {
        error "no worst slew in report_check_types"
    }
    set handle [open $file w]
    puts $handle "worst_slew_ps $slew $pin"
    puts $handle "limit_ps $::library_max_slew"
    close $handle
}

# SLVT cells back to LVT where setup allows
# A swap keeps the footprint and the pins, so no net is routed again. Cells
# are swapped in steps of falling slack at their outputs; after each step the
# cells on every path under the margin at either corner go back to SLVT, and
# so do cells whose output slew then exceeds the flow's limit. Slower cells
# only add hold slack, and the clock tree is left alone.
proc recover_vt {margin} {
    set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
        set margin [expr {min($margin, [get_property [lindex $worst 0] slack])}]
    }
    set candidates {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [$inst isDoNotTouch] ||
                [regexp {^(ICG|SDF|DFF|DHL|DLL|TAP|FILL|DECAP)} $master] ||
                [regexp {^(clkbuf|clknet|lite_clk_delay)|_clock(_feed)?[0-9]*$} [$inst getName]]} continue
        set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$lvt eq "NULL"} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        lappend candidates [list $slack $inst $lvt [$inst getMaster]]
    }
    set swapped [dict create]
    foreach floor {300 200 150 110 80 60} {
        set step {}
        foreach candidate $candidates {
            lassign $candidate slack inst lvt slvt
            if {$slack > $floor && ![dict exists $swapped $inst]} {
                $inst swapMaster $lvt
                dict set swapped $inst $slvt
                lappend step $inst
            }
        }
        if {![llength $step]} continue
        set restored 0
        while {1} {
            set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $margin]
            if {![llength $paths]} break
            set undone 0
            foreach path $paths {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$inst ne "NULL" && [dict exists $swapped $inst]} {
                        $inst swapMaster [dict get $swapped $inst]
                        dict unset swapped $inst
                        incr undone
                    }
                }
            }
            incr restored $undone
            if {!$undone} {
                error "setup under $margin ps on paths with no swapped cell"
            }
        }
        puts [format "vt recovery above %d ps: %d swapped, %d taken back" $floor [llength $step] $restored]
    }
    set slow 0
    dict for {inst slvt} $swapped {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $::flow_max_slew} {
                $inst swapMaster $slvt
                dict unset swapped $inst
                incr slow
            }
        }
    }
    puts "vt recovery: [dict size $swapped] cells from SLVT to LVT, $slow taken back for slew"
    dict size $swapped
}
