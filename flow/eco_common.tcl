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
# keep maps a net to the cells whose input pin on it was resized in place
# with its routed shape covered. Such a net keeps its wire, unless another
# changed cell is on it too.
proc legalize_and_route {masters drc_report {keep {}}} {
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
    set kept 0
    dict for {net cells} $keep {
        set others 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst in $changed && $inst ni $cells} {
                incr others
            }
        }
        if {!$others} {
            dict unset touched [$net getName]
            incr kept
        }
    }
    set ::kept_count $kept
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
    if {![regexp {Pin (\S+)} $text -> pin] ||
            ![regexp -line {^slew\s+([0-9.]+)} $text -> slew]} {
        error "no worst slew in report_check_types"
    }
    set handle [open $file w]
    puts $handle "worst_slew_ps $slew $pin"
    puts $handle "limit_ps $::library_max_slew"
    close $handle
}

# cells of the clock network: buffers, inverters and clock gates from each
# clock port down to the registers
proc clock_cells {} {
    set cells [dict create]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cells $inst] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

# paths under a margin: the swapped cells on them go back to SLVT
proc take_back {delay margin swapped_name} {
    upvar $swapped_name swapped
    set restored 0
    while {1} {
        set undone 0
        foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set inst [$::block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
                if {$inst ne "NULL" && [dict exists $swapped $inst]} {
                    $inst swapMaster [dict get $swapped $inst]
                    dict unset swapped $inst
                    incr undone
                }
            }
        }
        incr restored $undone
        if {!$undone} {
            return $restored
        }
    }
}

# SLVT cells back to LVT where timing allows
# A swap keeps the footprint and the pins, so no net is routed again. Cells
# are swapped in steps of falling setup slack at their outputs. After each
# step, the swapped cells on every path under the setup margin at either
# corner go back to SLVT, and so do those on functional hold paths under the
# hold margin, where a slower edge can raise a register's hold time. Last,
# a swapped cell goes back where any pin of its output net exceeds the flow's
# slew limit. Paths under a margin before the swaps keep their cells as they
# are. The clock network is left alone. Shift mode is checked afterwards.
proc recover_vt {setup_margin hold_margin} {
    set clock_network [clock_cells]
    set candidates {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [$inst isDoNotTouch] ||
                [dict exists $clock_network $inst] || [regexp {^(ICG|SDF|DFF|DHL|DLL|TAP|FILL|DECAP)} $master]} continue
        set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$lvt eq "NULL" || [$lvt getWidth] != [[$inst getMaster] getWidth]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        lappend candidates [list $slack $inst $lvt [$inst getMaster]]
    }
    set swapped [dict create]
    foreach floor {300 200 150 110 80 60} {
        set step 0
        foreach candidate $candidates {
            lassign $candidate slack inst lvt slvt
            if {$slack > $floor && ![dict exists $swapped $inst]} {
                $inst swapMaster $lvt
                dict set swapped $inst $slvt
                incr step
            }
        }
        if {!$step} continue
        set late [take_back max $setup_margin swapped]
        set early [take_back min $hold_margin swapped]
        puts [format "vt recovery above %d ps: %d swapped, %d taken back for setup, %d for hold" \
            $floor $step $late $early]
    }
    set slow 0
    dict for {inst slvt} $swapped {
        set net [[$inst getFirstOutput] getNet]
        set worst 0.0
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $::flow_max_slew} {
            $inst swapMaster $slvt
            dict unset swapped $inst
            incr slow
        }
    }
    puts "vt recovery: [dict size $swapped] cells from SLVT to LVT, $slow taken back for slew"
    dict size $swapped
}

# a master whose PIN shapes cover every shape of the same pin of another
# A cell resized to such a master at the same place keeps the via of its
# routed wire on that pin, so the wire can stay.
proc pin_boxes {master pin} {
    set boxes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
proc pin_covered {old_master new_master pin} {
    set new_boxes [pin_boxes $new_master $pin]
    foreach box [pin_boxes $old_master $pin] {
        lassign $box x0 y0 x1 y1
        set inside 0
        foreach other $new_boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}
