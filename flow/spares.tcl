source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# group mix
# Each group holds small gates for fixes in enable, compare and decode logic, at
# x1 drive or the nearest, and a scan flop in every second group. Gate inputs
# hang on the group's own tie cells.
set gate_mix {
    nand2_0 NAND2x1 high  nand2_1 NAND2x1 high
    nor2_0  NOR2x1  low   nor2_1  NOR2x1  low
    inv_0   INVx1   low   inv_1   INVx1   low
    aoi21   AOI21x1 low   oai21   OAI21x1 high
    xor2    XOR2x1  low   buf     BUFx2   low
}
set flop_master SDFHx1
set pitch_target [expr {35.0 * $dbu}]
set channel_width [expr {10 * $dbu}]
set edge_margin [expr {3 * $dbu}]
set min_free 0.1

# keep-outs: macros with their halos, the capture bands, channels between macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow_x [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        set grow_y [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
        lappend macros [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
            [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
    }
}
set bands {}
foreach region [$block getRegions] {
    if {[string match bank_ports_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $macros] < 12 || [llength $bands] < 2} {
    error "found [llength $macros] macros and [llength $bands] capture bands"
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A point lies in a channel when the macros on both sides of it, across x or
# across y, are closer together than a channel width.
proc in_channel {x y} {
    set west [$::core xMin]
    set east [$::core xMax]
    set south [$::core yMin]
    set north [$::core yMax]
    set west_macro 0
    set east_macro 0
    set south_macro 0
    set north_macro 0
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
            if {$x1 <= $x && $x1 >= $west} { set west $x1; set west_macro 1 }
            if {$x0 >= $x && $x0 <= $east} { set east $x0; set east_macro 1 }
        }
        if {$x >= $x0 && $x <= $x1} {
            if {$y1 <= $y && $y1 >= $south} { set south $y1; set south_macro 1 }
            if {$y0 >= $y && $y0 <= $north} { set north $y0; set north_macro 1 }
        }
    }
    expr {($west_macro && $east_macro && $east - $west < $::channel_width) ||
          ($south_macro && $north_macro && $north - $south < $::channel_width)}
}
proc free {x y} {
    if {$x < [$::core xMin] + $::edge_margin || $x > [$::core xMax] - $::edge_margin ||
        $y < [$::core yMin] + $::edge_margin || $y > [$::core yMax] - $::edge_margin} {
        return 0
    }
    foreach box [concat $::macros $::bands] {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    expr {![in_channel $x $y]}
}

# A group is a row of gates east of its place and a second row above it, and
# its place is later snapped down to a row, so that whole box must be free. A group whose place was
# free but whose gates reached into a capture band was pushed out of the
# band by legalization, together with the cells beside it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [[$db findMaster TIEHIx1_ASAP7_75t_$flop_vt] getWidth]
foreach {suffix master level} $gate_mix {
    incr group_width [[$db findMaster ${master}_ASAP7_75t_$flop_vt] getWidth]
}
proc group_free {x y} {
    set east [expr {$x + $::group_width}]
    set south [expr {$y - $::row_height}]
    set north [expr {$y + 2 * $::row_height}]
    expr {[free $x $south] && [free $east $south] && [free $x $north] && [free $east $north] &&
          [free [expr {($x + $east) / 2}] $y]}
}

# dense areas
# The pair-enable registers count only inside field A, between the first two
# capture bands from the west, which face each other across it.
lassign [lindex [lsort -integer -index 0 $bands] 0] field_a_west
lassign [lindex [lsort -integer -index 0 $bands] 1] - - field_a_east
set dense_kinds {
    pair_enable  {u_pairs.enable_q*}
    compare      {u_window.threshold* u_window.judge*}
    config       {u_config.*}
}
set dense_threshold {pair_enable 1 compare 4 config 20}

# tiles of about 35 um over the core
set columns [expr {max(1, round([$core dx] / $pitch_target))}]
set rows [expr {max(1, round([$core dy] / $pitch_target))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
proc tile_of {x y} {
    set column [expr {min($::columns - 1, int(($x - [$::core xMin]) / $::pitch_x))}]
    set row [expr {min($::rows - 1, int(($y - [$::core yMin]) / $::pitch_y))}]
    list $column $row
}
set dense [dict create]
set dense_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {kind patterns} $dense_kinds {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            lassign [$inst getLocation] x y
            if {$kind eq "pair_enable" && ($x < $field_a_west || $x > $field_a_east)} continue
            dict incr dense "[tile_of $x $y] $kind"
            dict lappend dense_places "[tile_of $x $y] $kind" [list $x $y]
        }
    }
}

# A dense tile's two groups stand a few microns either side of the centre of
# the cells that make it dense, by the first kind in the list above.
set dense_tiles [dict create]
set dense_centres [dict create]
foreach {first_kind -} $dense_kinds {
    dict for {key count} $dense {
        lassign $key column row kind
        if {$kind eq $first_kind && $count >= [dict get $dense_threshold $kind]} {
            dict lappend dense_tiles "$column $row" $kind
            if {![dict exists $dense_centres "$column $row"]} {
                set points [dict get $dense_places $key]
                dict set dense_centres "$column $row" [list \
                    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points])}] \
                    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points])}]]
            }
        }
    }
}
# A dense tile's groups go to the emptiest free points near the cells'
# centre, at least a group's pitch apart. Placed at the centre itself, as in
# the first layouts with spares, they added 20 to 25 tracks of global-route
# overflow on the field-A capture band beside them.
set dense_reach [expr {12 * $dbu}]
set dense_spacing [expr {8 * $dbu}]
set bin [expr {2 * $dbu}]
set cell_bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict incr cell_bins "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
}
# standard-cell area within 4 um of a point
proc crowding {x y} {
    set column [expr {$x / $::bin}]
    set row [expr {$y / $::bin}]
    set area 0
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {[dict exists $::cell_bins $key]} {
                incr area [dict get $::cell_bins $key]
            }
        }
    }
    return $area
}

# group places: the free point nearest each target, one target per tile at
# its centre, and two in a dense tile
set step [expr {$dbu / 2}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $pitch_x}]
        set y0 [expr {[$core yMin] + $row * $pitch_y}]
        set free_points {}
        set total 0
        for {set y [expr {$y0 + $step / 2}]} {$y < $y0 + $pitch_y} {set y [expr {$y + $step}]} {
            for {set x [expr {$x0 + $step / 2}]} {$x < $x0 + $pitch_x} {set x [expr {$x + $step}]} {
                incr total
                if {[group_free [expr {round($x)}] [expr {round($y)}]]} {
                    lappend free_points [list [expr {round($x)}] [expr {round($y)}]]
                }
            }
        }
        if {[llength $free_points] < $min_free * $total} continue
        set centre_x [expr {$x0 + $pitch_x / 2}]
        set centre_y [expr {$y0 + $pitch_y / 2}]
        if {[dict exists $dense_tiles "$column $row"]} {
            lassign [dict get $dense_centres "$column $row"] centre_x centre_y
            set reason [join [dict get $dense_tiles "$column $row"] +]
            set ranked {}
            foreach point $free_points {
                lassign $point px py
                if {hypot($px - $centre_x, $py - $centre_y) <= $dense_reach} {
                    lappend ranked [list [crowding $px $py] $point]
                }
            }
            set chosen {}
            foreach entry [lsort -integer -index 0 $ranked] {
                lassign [lindex $entry 1] px py
                set apart 1
                foreach point $chosen {
                    if {hypot($px - [lindex $point 0], $py - [lindex $point 1]) < $dense_spacing} {
                        set apart 0
                    }
                }
                if {$apart} {
                    lappend chosen [lindex $entry 1]
                }
                if {[llength $chosen] == 2} break
            }
            if {[llength $chosen] < 2} {
                error "no room for two groups within [um $dense_reach] um of the $reason cells at [um $centre_x] [um $centre_y]"
            }
            foreach point $chosen {
                lappend places [list {*}$point $reason]
            }
            continue
        }
        set targets [list [list $centre_x $centre_y]]
        set reason grid
        foreach target $targets {
            lassign $target tx ty
            set best ""
            set best_distance ""
            foreach point $free_points {
                lassign $point px py
                set distance [expr {hypot($px - $tx, $py - $ty)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            lappend places [list {*}$best $reason]
        }
    }
}
if {[llength $places] < 20} {
    error "only [llength $places] spare groups found room"
}

# clock domain of a group: the root port of most of the 16 nearest flops
proc clock_root {net} {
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
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver getFirstInput] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y [clock_root [[$inst findITerm CLK] getNet]]]
    }
}
proc zone_clock {x y} {
    set near [lrange [lsort -real -index 0 [lmap flop $::flops {
        lassign $flop fx fy root
        list [expr {hypot($fx - $x, $fy - $y)}] $root
    }]] 0 15]
    set votes [dict create]
    foreach item $near {
        dict incr votes [lindex $item 1]
    }
    set best ""
    dict for {root count} $votes {
        if {$root ne "" && ($best eq "" || $count > [dict get $votes $best])} {
            set best $root
        }
    }
    if {$best ni {clk lite_clk link_clk}} {
        error "no clock domain near [um $x] [um $y]"
    }
    list $best [dict get $votes $best]
}

# A flop goes to every second group, or to the next group after it, where
# at least 14 of the 16 nearest flops share one clock. Placement repair moves
# port registers toward their pins after this stage: in the grade's first
# layout of release 1.3 two zones decided by 12 and 9 votes here had another
# majority in the final layout.
set flop_votes 14

# create the groups
# Gates are kept from every repair, and so are the tie nets, which tie-fanout
# repair would otherwise split. The flop stays free for the tree builder, and
# its scan input stays open for the stitch, which can't take a pin off a net
# kept from repairs.
set scan_enable [[$block findBTerm scan_en] getNet]
proc make_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_$::flop_vt] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
set report [open $flow_dir/reports/spares.rpt w]
puts $report [format "%-8s %9s %9s  %-9s %-8s %s" group "x (um)" "y (um)" clock flop reason]
set counts [dict create]
set group_count 0
set flop_count 0
set owed 0
set spare_area 0
foreach place $places {
    lassign $place x y reason
    set group [format spare%02d $group_count]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set high [odb::dbNet_create $block ${group}_high]
    set low [odb::dbNet_create $block ${group}_low]
    set tie_high [make_cell ${group}_tiehi TIEHIx1 $x $y]
    [$tie_high findITerm H] connect $high
    set tie_low [make_cell ${group}_tielo TIELOx1 $x [expr {$y + $row_height}]]
    [$tie_low findITerm L] connect $low
    set cells [list $tie_high $tie_low]
    set offset [[$tie_high getMaster] getWidth]
    foreach {suffix master level} $gate_mix {
        set gate [make_cell ${group}_$suffix $master [expr {$x + $offset}] $y]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$level eq "high" ? $high : $low}]
            }
        }
        $gate setDoNotTouch 1
        set offset [expr {$offset + [[$gate getMaster] getWidth]}]
        lappend cells $gate
        dict incr counts $master
    }
    set clock ""
    if {$group_count % 2 == 0} {
        incr owed
    }
    if {$owed} {
        lassign [zone_clock $x $y] zone votes
    }
    if {$owed && $votes >= $flop_votes} {
        set clock $zone
        incr owed -1
        set flop [make_cell ${group}_flop $flop_master $x [expr {$y + $row_height}]]
        [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $scan_enable
        lappend cells $flop
        dict incr counts $flop_master
        incr flop_count
    }
    foreach cell [list $tie_high $tie_low] {
        $cell setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    foreach cell $cells {
        set master [$cell getMaster]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    dict incr counts TIEHIx1
    dict incr counts TIELOx1
    puts $report [format "%-8s %9s %9s  %-9s %-8s %s" $group [um $x] [um $y] \
        [expr {$clock eq "" ? "-" : $clock}] [expr {$clock eq "" ? "no" : "yes"}] $reason]
    incr group_count
}

# share of the standard-cell area
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts $report ""
puts $report "tiles        $columns x $rows of [um $pitch_x] x [um $pitch_y] um"
puts $report "groups       $group_count, $flop_count with a flop"
dict for {master count} $counts {
    puts $report [format "  %-10s %4d" $master $count]
}
puts $report [format "spare area   %.1f um2, %.2f %% of the standard-cell area" \
    [expr {$spare_area / double($dbu * $dbu)}] [expr {100.0 * $spare_area / $cell_area}]]
close $report
set handle [open $flow_dir/reports/spares.rpt]
puts [read $handle]
close $handle

global_connect
write_db $flow_dir/3_spares.odb
