source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set base_flow $::env(PDET_BASE_FLOW)
set edit_file $::env(PDET_EDITS)
set reports $flow_dir/reports

read_corner_libraries
read_db $base_flow/final.odb
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# timing before the change: the registers that the change feeds, the drivers
# of the nets it taps, and the bank access cycle from the pair-enable registers
load_parasitics_file $base_flow/final.spef
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]

set handle [open $edit_file]
set edit_lines [split [read $handle] \n]
close $handle
set registers {}
set tapped {}
foreach line $edit_lines {
    lassign $line word cell pin net
    if {$word eq "reconnect"} {
        lappend registers $cell
    } elseif {$word eq "connect" && ![string match metal_net* $net]} {
        lappend tapped $net
    }
}
set registers [lsort -unique $registers]
set tapped [lsort -unique $tapped]
set handle [open $reports/metal_touched.txt w]
puts $handle "registers [join $registers { }]"
puts $handle "tapped [join $tapped { }]"
close $handle
metal_timing $reports/metal_timing_before.txt $registers $tapped

# edits
# Spares and tie nets are kept from repairs by dont_touch, which also bars
# rewiring, so it is lifted on what the change takes.
# A net that lost a pin is routed anew, since its old wire would still reach
# that pin. A net that only gained pins keeps its wires and is extended, which
# the taps keep short.
set changed [dict create]
set lost [dict create]
proc mark {net {kind gained}} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::changed [$net getName] 1
        if {$kind eq "lost"} {
            dict set ::lost [$net getName] 1
        }
        $net setDoNotTouch 0
    }
}
proc must {kind name object} {
    if {$object eq "NULL"} {
        error "edit names no $kind $name"
    }
    return $object
}
set used {}
set reconnected {}
foreach line $edit_lines {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line word cell pin net
    switch $word {
        use {
            set inst [must cell $cell [$block findInst $cell]]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                mark [$iterm getNet] lost
                $iterm disconnect
            }
            lappend used $cell
        }
        net {
            odb::dbNet_create $block $cell
        }
        connect {
            set iterm [must pin $cell/$pin [[must cell $cell [$block findInst $cell]] findITerm $pin]]
            set target [must net $net [$block findNet $net]]
            mark $target
            $iterm connect $target
        }
        reconnect {
            set iterm [must pin $cell/$pin [[must cell $cell [$block findInst $cell]] findITerm $pin]]
            set target [must net $net [$block findNet $net]]
            mark [$iterm getNet] lost
            lappend reconnected [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
            mark $target
            $iterm connect $target
        }
        default {
            error "unknown edit: $line"
        }
    }
}

# freed cells
# Logic that no longer drives a load stays in place as a spare: its inputs go
# to the nearest group's low tie and its output is left open. Registers,
# macros, clock cells, taps, fill and the spare groups stay as they are.
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare*_tielo [$inst getName]]} {
        lappend ties $inst
    }
}
proc nearest_tie {inst} {
    lassign [$inst getLocation] x y
    set best ""
    foreach tie $::ties {
        lassign [$tie getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    [$best findITerm L] getNet
}
proc loaded {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set freed {}
set queue [lmap pair $reconnected {lindex $pair 1}]
while {[llength $queue]} {
    set name [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loaded $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare* [$inst getName]] ||
            [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
        set outputs_loaded 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [loaded [$pin getNet]]} {
                set outputs_loaded 1
            }
        }
        if {$outputs_loaded} continue
        set tie [nearest_tie $inst]
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
            mark $pin_net lost
            $pin disconnect
            if {[$pin isInputSignal]} {
                lappend queue [$pin_net getName]
                mark $tie
                $pin connect $tie
            }
        }
        lappend freed [$inst getName]
    }
}

# old wires of the nets that lost a pin go, and so do nets left with no pin
set old_layers [dict create]
set removed_nets {}
set routed {}
dict for {name _} $changed {
    set net [$block findNet $name]
    if {[dict exists $lost $name] && [$net getWire] ne "NULL"} {
        foreach layer [wire_layers $net] {
            dict set old_layers $layer 1
        }
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed_nets $name
        odb::dbNet_destroy $net
    } else {
        lappend routed $name
    }
}

write_def $flow_dir/metal_patched.def
set handle [open $flow_dir/metal_old_layers.txt w]
puts $handle [join [lsort -dictionary [dict keys $old_layers]] \n]
close $handle
set handle [open $flow_dir/metal_nets.txt w]
puts $handle [join [lsort $routed] \n]
close $handle
set handle [open $flow_dir/metal_spares.txt w]
foreach cell [lsort $used] {
    puts $handle $cell
}
foreach cell [lsort $freed] {
    puts $handle "freed $cell"
}
close $handle
set handle [open $reports/metal_edit.txt w]
puts $handle "spares used    [llength $used]"
puts $handle "cells freed    [llength $freed]: [join [lsort $freed] { }]"
puts $handle "nets changed   [dict size $changed], [llength $routed] to route, [dict size $lost] of them anew, [llength $removed_nets] left with no pin: [join $removed_nets { }]"
puts $handle "old wiring on  [join [lsort -dictionary [dict keys $old_layers]] { }]"
close $handle
set handle [open $reports/metal_edit.txt]
puts [read $handle]
close $handle
