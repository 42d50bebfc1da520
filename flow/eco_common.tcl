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
