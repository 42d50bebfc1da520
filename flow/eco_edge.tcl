source [file join [file dirname [info script]] setup.tcl]

set base_flow $::env(PDET_BASE_FLOW)
set edit_file $::env(PDET_EDITS)
set reports $flow_dir/reports
set cell_limit 200
set hold_keep 13
set clocks {clk lite_clk link_clk}
set fillers [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]

read_corner_libraries
read_db $base_flow/final.odb
set_layers
set_repair_cells
set db [ord::get_db]
set block [ord::get_db_block]

# kinds of cells
proc kind {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        return macro
    }
    if {$type eq "CORE_SPACER"} {
        return filler
    }
    if {$type eq "CORE_WELLTAP"} {
        return tap
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        return register
    }
    return logic
}

# clock tree: every cell from a clock port down to the registers and macros
proc clock_cells {} {
    set found [dict create]
    set nets [lmap port $::clocks {[$::block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $found [$inst getName]] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set found [$inst getName] [list $master {*}[$inst getLocation]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# what must stay: macros, pins, clock tree and grid
proc frozen_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set state macro:[$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    foreach bterm [$::block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set state pin:[$bterm getName] $shapes
    }
    dict for {name place} [clock_cells] {
        dict set state clock:$name $place
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set state grid:[$net getName] [lsort $shapes]
    }
    return $state
}

# placement of every cell, fillers apart
proc placement {} {
    set cells [dict create]
    set filler_sites [dict create]
    foreach inst [$::block getInsts] {
        set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[kind $inst] eq "filler"} {
            dict set filler_sites $place 1
        } else {
            dict set cells [$inst getName] $place
        }
    }
    list $cells $filler_sites
}

# worst setup and hold of the paths through some pins, per corner
set touched_ends [dict create]
proc touched_timing {pins} {
    set result [dict create]
    foreach corner {slow fast} {
        foreach delay {max min} check {setup hold} limit [list 0 $::hold_keep] {
            set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set ends [dict create]
            set failing 0
            foreach path $paths {
                set end [get_full_name [get_property $path endpoint]]
                dict set ends $end 1
                dict set ::touched_ends $end 1
                if {[get_property $path slack] < $limit} {
                    incr failing
                }
            }
            dict set result $corner $check [list $worst $failing [dict size $ends]]
        }
    }
    return $result
}

proc timing_lines {label timing} {
    set lines {}
    foreach corner {slow fast} {
        foreach check {setup hold} {
            lassign [dict get $timing $corner $check] worst failing ends
            if {$worst ne "none"} {
                set worst [format %.1f $worst]
            }
            lappend lines [format "%-7s %-5s %-6s %9s ps %5d ends %4d failing" $label $corner $check $worst $ends $failing]
        }
    }
    return $lines
}

proc load_parasitics {spef} {
    estimate_parasitics -placement
    read_spef $spef
}

# timing name of the pin that drives a net
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return {}
}

# base state and timing
set frozen_before [frozen_state]
lassign [placement] base_cells base_filler_sites
load_parasitics $base_flow/final.spef
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
keep_slew_margin
set_propagated_clock [all_clocks]

# edits
# The edit list names base nets and cells as the database stores them.
proc must {kind name object} {
    if {$object eq "NULL" || $object eq ""} {
        error "edit list: no $kind $name"
    }
    return $object
}
set handle [open $edit_file]
set edit_lines [split [read $handle] \n]
close $handle

set new_cells {}
set new_flops {}
set clock_root [dict create]
set reconnected {}
set touched [dict create]
set before_pins {}
foreach line $edit_lines {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "connect" && [set net [$block findNet [lindex $words 3]]] ne "NULL"} {
        lappend before_pins {*}[driver_pin $net]
    }
    if {[lindex $words 0] eq "reconnect"} {
        lassign $words _ cell pin
        set iterm [must pin $cell/$pin [[must cell $cell [$block findInst $cell]] findITerm $pin]]
        lappend before_pins [get_pins -quiet $cell/$pin] {*}[driver_pin [$iterm getNet]]
    }
}
set before [touched_timing [lsort -unique $before_pins]]

remove_fillers
global_route -start_incremental

foreach line $edit_lines {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        "" {}
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "edit list: net [lindex $words 1] exists already"
            }
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words _ name master_name
            set twin [scan_twin $master_name]
            set master [must master $master_name [$db findMaster [expr {$twin eq "" ? $master_name : $twin}]]]
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            if {$twin ne ""} {
                lappend new_flops $inst
            }
        }
        connect {
            lassign $words _ name pin net_name
            set iterm [must pin $name/$pin [[must cell $name [$block findInst $name]] findITerm $pin]]
            $iterm connect [must net $net_name [$block findNet $net_name]]
        }
        clock {
            lassign $words _ name pin root
            dict set clock_root $name $root
        }
        reconnect {
            lassign $words _ name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [must net $net_name [$block findNet $net_name]]
            dict set touched [$old getName] $old
            lappend reconnected $iterm
        }
        default {
            error "edit list: cannot read '$line'"
        }
    }
}
puts "edit list: [llength $new_cells] cells, [llength $reconnected] pins reconnected"

# sweep what the old cones leave unloaded
# Registers, macros, clock cells, taps and fillers stay even without loads.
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
set removed {}
set clock_tree [clock_cells]
set queue [dict keys $touched]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loaded $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [kind $driver] ne "logic" || [dict exists $clock_tree [$driver getName]]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    set used 0
    foreach output $outputs {
        incr used [loaded $output]
    }
    if {$used} continue
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend queue [$input getName]
    }
}
puts "sweep: [llength $removed] cells removed"

# new cells at the centre of the cells on their nets
# Inputs count their driver, outputs their loads. Cells that see only other
# new cells take their places over a few rounds.
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
set placed [dict create]
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$other isOutputSignal] == $output} continue
            if {[dict exists $::placed [$cell getName]]} {
                lappend points [dict get $::placed [$cell getName]]
            } elseif {[$cell getPlacementStatus] ne "NONE" && $cell ni $::new_cells} {
                lappend points [$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return $points
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        dict set placed [$inst getName] [list $x $y]
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] has no placed cell on its nets"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# new flops: clock leaf and scan chain of the nearest flop on the same clock
# A flop has no place until its clock and chain are found, so the edit fails
# here rather than leave an unclocked or unscanned register.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : "cell:[$driver getName]"}]
        }
        set net [[$driver getFirstInput] getNet]
    }
}
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        # placement repair can take the output buffer's place with one of its own, so a chain
        # may end at its scan output port
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
foreach flop $new_flops {
    set name [$flop getName]
    if {![dict exists $clock_root $name]} {
        error "new flop $name has no clock in the edit list"
    }
    set root [dict get $clock_root $name]
    lassign [$flop getLocation] x y
    set nearest ""
    set best Inf
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} continue
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $root} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "new flop $name: no flop on clock $root to share a clock leaf and scan chain with"
    }
    set chain_net [[$nearest findITerm QN] getNet]
    set next [chain_loads $chain_net]
    if {[llength $next] != 1} {
        error "new flop $name: [$nearest getName] has [llength $next] scan chain loads, not one"
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$flop findITerm SI] connect $chain_net
    set load [lindex $next 0]
    if {[$load getTypeName] eq "dbBTerm"} {
        error "new flop $name: [$nearest getName] ends its chain at [$load getName]"
    }
    dict set touched [[$load getNet] getName] [$load getNet]
    $load disconnect
    $load connect [[$flop findITerm QN] getNet]
    puts "new flop $name: clock leaf and chain of [$nearest getName]"
}

# legalize, route and write
# Every cell but the given ones is locked while they are legalized, so only
# they move. The wires of every net on them are destroyed and routed again.
proc legalize {movable} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
proc route_again {cells} {
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::touched [$net getName] $net
            }
        }
    }
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_edge_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $::fillers
    check_placement -verbose -report_file_name $::reports/placement_eco_edge.rpt
    global_connect
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }

    # the router's patches are lost at extraction, so the results are written first
    write_db $::flow_dir/final.odb
    write_def $::flow_dir/final.def
    write_verilog $::flow_dir/final.v
    set ::violations 0
    if {[file exists $::reports/eco_edge_drc.rpt]} {
        set handle [open $::reports/eco_edge_drc.rpt]
        set ::violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
}

# touched paths on extracted wires: through the reconnected pins, the new
# cells and the drivers of every net whose loads changed
proc extracted_timing {cells} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/final.spef
    load_parasitics $::flow_dir/final.spef
    set pins [lmap iterm $::reconnected {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict for {name net} $::touched {
        if {[$::block findNet $name] ne "NULL"} {
            lappend pins {*}[driver_pin $net]
        }
    }
    foreach inst $cells {
        lappend pins {*}[get_pins -quiet [$inst getName]/*]
    }
    touched_timing [lsort -unique $pins]
}
proc failing {timing check} {
    expr {[lindex [dict get $timing slow $check] 1] + [lindex [dict get $timing fast $check] 1]}
}

legalize $new_cells
route_again $new_cells
set after [extracted_timing $new_cells]
set slew_over [sta::max_slew_violation_count]

# repair, only where touched paths fail
# Slew is repaired against the flow's aim of 290 ps: on the base layout of
# release 1.3 the new gate that drives enable_q[6], east of both east bank
# columns, read 353 ps at sign-off with no repair here.
# Failing ends that no touched path reaches are taken out of timing while
# repair runs, so that it changes nothing for them. Cell moves and the changes
# to the clock tree that close near misses are left out, since the placement
# and the tree are frozen.
set repair_lines {}
if {[failing $after setup] || [failing $after hold] || $slew_over} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set held {}
    foreach delay {max min} side {-setup -hold} limit [list 0 $hold_keep] {
        set ends [dict create]
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $limit] {
                set end [get_property $path endpoint]
                if {![dict exists $touched_ends [get_full_name $end]]} {
                    dict set ends [get_full_name $end] $end
                }
            }
        }
        if {[dict size $ends]} {
            puts "repair: [dict size $ends] failing ends beyond the touched paths held out of [string range $side 1 end] repair"
            set_false_path $side -to [dict values $ends]
            lappend held $side [dict values $ends]
        }
    }
    remove_fillers
    global_route -start_incremental
    if {$slew_over} {
        lappend repair_lines "slew over [set ::flow_max_slew] ps on $slew_over pins"
        repair_design
    }
    if {[failing $after setup]} {
        repair_timing -setup -setup_margin 2 -skip_last_gasp
    }
    if {[failing $after hold]} {
        repair_hold $hold_keep
    }
    foreach {side ends} $held {
        unset_path_exceptions $side -to $ends
    }
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend repaired $inst
            lappend repair_lines "repair added   $name [[$inst getMaster] getName]"
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
            lappend repair_lines "repair resized $name [dict get $masters $name] -> [[$inst getMaster] getName]"
        }
    }
    legalize $repaired
    route_again [concat $new_cells $repaired]
    set after [extracted_timing [concat $new_cells $repaired]]
}

# changes against the base, by name, master and place
lassign [placement] eco_cells eco_filler_sites
set counts [dict create added 0 removed 0 resized 0 moved 0 taps 0]
set lines {}
dict for {name place} $eco_cells {
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        set line "added   $name [lindex $place 0] at [um [lindex $place 1]] [um [lindex $place 2]]"
        if {[dict exists $placed $name]} {
            append line ", centre of its nets [um [lindex [dict get $placed $name] 0]] [um [lindex [dict get $placed $name] 1]]"
        }
        lappend lines $line
        continue
    }
    set old [dict get $base_cells $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
        dict incr counts resized
        lappend lines "resized $name [lindex $old 0] -> [lindex $place 0]"
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
        if {[string match TAPCELL* [lindex $place 0]]} {
            dict incr counts taps
        } else {
            dict incr counts moved
            lappend lines "moved   $name [lrange $old 1 end] -> [lrange $place 1 end]"
        }
    }
}
dict for {name place} $base_cells {
    if {![dict exists $eco_cells $name]} {
        dict incr counts removed
        lappend lines "removed $name [lindex $place 0]"
    }
}
set fillers_gone 0
dict for {place _} $base_filler_sites {
    if {![dict exists $eco_filler_sites $place]} {
        incr fillers_gone
    }
}
set fillers_new 0
dict for {place _} $eco_filler_sites {
    if {![dict exists $base_filler_sites $place]} {
        incr fillers_new
    }
}

# frozen objects
set frozen_after [frozen_state]
set frozen_faults {}
dict for {key value} $frozen_before {
    if {![dict exists $frozen_after $key] || [dict get $frozen_after $key] ne $value} {
        lappend frozen_faults $key
    }
}
dict for {key value} $frozen_after {
    if {![dict exists $frozen_before $key]} {
        lappend frozen_faults $key
    }
}

# scan chains: each runs from its scan_in to its scan_out buffer, lengths within 5 %
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain ends after $length flops at [llength $next] scan loads"
            break
        }
        set load [lindex $next 0]
        if {[$load getTypeName] eq "dbBTerm"} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_buffer_$chain"} {
                lappend chain_faults "chain $chain ends on [$inst getName]"
            }
            break
        }
        set net [[$inst findITerm [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]] getNet]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr length
        }
    }
    lappend lengths $length
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / max(1, [tcl::mathfunc::min {*}$lengths])}]
if {$spread > 5.0} {
    lappend chain_faults [format "chain lengths differ by %.1f %%" $spread]
}

set total [expr {[dict get $counts added] + [dict get $counts moved]}]
set record [open $reports/eco_edge.txt w]
puts $record "base           $base_flow/final.odb"
puts $record "edit list      $edit_file"
puts $record "registers      [llength $reconnected] reconnected: [join [lsort [lmap iterm $reconnected {string map {\\ {}} [[$iterm getInst] getName]}]] {, }]"
puts $record "cells added    [dict get $counts added]"
puts $record "cells removed  [dict get $counts removed]"
puts $record "cells resized  [dict get $counts resized]"
puts $record "cells moved    [dict get $counts moved]"
puts $record "added + moved  $total of $cell_limit"
puts $record "taps moved     [dict get $counts taps]"
puts $record "fillers        [dict size $base_filler_sites] before, [dict size $eco_filler_sites] after, $fillers_gone places emptied, $fillers_new filled anew (not counted above)"
puts $record "router violations $violations"
puts $record "scan chains    [join $lengths {, }] flops[expr {[llength $chain_faults] ? ", [join $chain_faults {; }]" : ""}]"
set kinds {}
foreach kind {macro pin clock grid} {
    lappend kinds "[llength [dict keys $frozen_before $kind:*]] $kind"
}
puts $record "frozen         [join $kinds {, }]; [llength $frozen_faults] changed[expr {[llength $frozen_faults] ? ": [lrange $frozen_faults 0 19]" : ""}]"
puts $record ""
puts $record "touched paths, worst slack and ends missing setup or $hold_keep ps of hold"
puts $record [join [timing_lines before $before] \n]
puts $record [join [timing_lines after $after] \n]
puts $record ""
if {[llength $repair_lines]} {
    puts $record [join $repair_lines \n]
} else {
    puts $record "no repair: every touched path meets setup and $hold_keep ps of hold at both corners"
}
puts $record ""
puts $record [join [lsort $lines] \n]
close $record
set handle [open $reports/eco_edge.txt]
puts [read $handle]
close $handle

if {[failing $after setup] || [failing $after hold]} {
    error "touched paths still miss setup or $hold_keep ps of hold after repair"
}
if {[llength $chain_faults]} {
    error "scan chains: [join $chain_faults {; }]"
}
if {[llength $frozen_faults]} {
    error "frozen objects changed: [lrange $frozen_faults 0 19]"
}
if {$total > $cell_limit} {
    error "$total cells added or moved, over the limit of $cell_limit"
}
