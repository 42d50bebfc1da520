source [file join [file dirname [info script]] setup.tcl]

read_corner_libraries
read_db $flow_dir/5_place.odb
read_sdc $::env(PDET_SDC)
set_layers
set_repair_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
proc um {value} { expr {double($value) / $::dbu} }

# a buffer at every port that meets logic
# Sign-off wants a buffer between each port and the logic behind it, like the
# BUFx2 that drives the block's inputs. Inputs get one after the port, outputs
# one in front of the port alone, and repairs must keep them.
set port_buffer BUFx2_ASAP7_75t_$flop_vt
set port_buffers {}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set name [regsub -all {[][]} [$bterm getName] _]_buffer
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name $name -net_name $name]
    } else {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
            -buffer_name $name -net_name $name]
    }
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers"

# clock wires
# The trees are routed on M4 to M7, where the platform's single clock value of
# 51 ohm/um overstates them, so they are estimated as M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. They are taken off here and hung on the register tree
# below, at a planned offset.
set sram_clock_net [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clock_net $inst [$pin getNet]
    $pin disconnect
}

# register trees
# Clusters of 24 keep the leaf slew at the registers near 60 ps at SS. With no
# skew spent on purpose, the tree stays balanced and repair keeps it. A speed
# grade may bound the clusters' diameter as well.
set cluster_options {}
if {$cluster_diameter ne ""} {
    set cluster_options [list -sink_clustering_max_diameter $cluster_diameter]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$flop_vt \
    -buf_list [lmap size {4 8 12} {set cell BUFx${size}_ASAP7_75t_$flop_vt}] \
    -sink_clustering_size 24 {*}$cluster_options -max_skew 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# clock tree cells
# Buffers and inverters reached from a clock port, clock gates by their clock
# pin, and the SRAM clock drivers below.
proc clock_tree_cells {} {
    set cells [dict create]
    set pending {}
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        lappend pending [[$::block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {!([regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK"))} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    dict values $cells
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}
proc mean_latency {clock corner} {
    mean_arrival [register_clock_pins $clock] $corner
}
proc spread {clock corner} {
    set times [lmap pin [register_clock_pins $clock] {clock_arrival $pin $corner}]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}
set as_built [dict create]
foreach clock {clk lite_clk link_clk} {
    dict set as_built $clock [spread $clock slow]
}

# lite_clk on the clk tree's latency
# The two clocks are phase aligned at their ports and paths between them are
# timed, so the smaller tree gets buffers at its root until the mean latencies
# at SS agree within half a buffer.
set delay_cell BUFx4_ASAP7_75t_$flop_vt
set goal [mean_latency clk slow]
set root_pin [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set root_x [um [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]]
set root_y [um [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]]
set gap [expr {$goal - [mean_latency lite_clk slow]}]
set step 0
set added 0
while {$gap > $step / 2} {
    set net [get_nets -of_objects [get_ports lite_clk]]
    insert_buffer -net $net -buffer_cell $delay_cell -location [list $root_x $root_y] \
        -buffer_name lite_clk_delay -net_name lite_clk_delay
    incr added
    estimate_parasitics -placement
    set new_gap [expr {$goal - [mean_latency lite_clk slow]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
    if {$step <= 0 || $added > 20} {
        error "delay at the lite_clk root does not close a gap of [format %.1f $gap] ps"
    }
}
puts [format "lite_clk: %d delay buffers at the root, %.1f ps from clk at SS" $added $gap]

# SRAM clocks on the register tree
# Each macro clock pin is driven by a buffer in front of it, fed by a second
# buffer set at a point of its register tree outside the clock gates, so the
# tree sees only one input and the pin a sharp edge. The goal is 80 ps at SS
# before the mean of the registers that launch into the macro, so that hold
# into the macros (50 ps) is met by this skew rather than by buffer chains.
# The pair and its wire take about 60 ps plus 0.5 ps per um, so the eight
# points nearest that estimate are tried with three sizes of the feeding
# buffer, and the closest setting stays.
set offset 80.0
set sizes [lmap size {4 8 16f} {set cell BUFx${size}_ASAP7_75t_$flop_vt}]
set pin_buffer ${sram_pin_buffer}_ASAP7_75t_$flop_vt
proc tree_points {root} {
    set points {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            lappend points [list $net $x $y [clock_arrival $pin slow]]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $points
}
proc set_feed {buffer point size} {
    if {[$buffer getNet] ne [lindex $point 0]} {
        $buffer disconnect
        $buffer connect [lindex $point 0]
    }
    [$buffer getInst] setLocation [lindex $point 1] [lindex $point 2]
    [$buffer getInst] swapMaster [[ord::get_db] findMaster $size]
}

set hung [dict create]
dict for {inst net} $sram_clock_net {
    set port [[lindex [$net getBTerms] 0] getName]
    foreach clock [all_clocks] {
        if {[get_full_name [get_property $clock sources]] eq $port} {
            dict lappend hung [get_name $clock] $inst
        }
    }
}
proc best_feed {inst buffer goal candidates} {
    set best {}
    foreach point $candidates {
        foreach size $::sizes {
            set_feed $buffer $point $size
            estimate_parasitics -placement
            set error [expr {abs([clock_arrival [get_pins [$inst getName]/clk] slow] - $goal)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                set best [list $error $point $size]
            }
        }
    }
    set_feed $buffer [lindex $best 1] [lindex $best 2]
    return [lindex $best 1]
}

set sram_feed [dict create]
dict for {clock insts} $hung {
    set points [tree_points [dict get $sram_clock_net [lindex $insts 0]]]
    set registers [dict create]
    foreach pin [register_clock_pins $clock] {
        dict set registers [get_full_name $pin] $pin
    }
    foreach inst $insts {
        # the offset counts from the registers that launch into the macro
        set inputs [get_pins -filter "direction == input" [$inst getName]/*]
        set launch {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[dict exists $registers [get_full_name $start]]} {
                lappend launch $start
            }
        }
        dict set sram_launch $inst $launch
        set goal [expr {[mean_arrival $launch slow] - $offset}]
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set ranked {}
        foreach point $points {
            set distance [um [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]]
            lappend ranked [list [expr {abs([lindex $point 3] + 60 + 0.5 * $distance - $goal)}] $point]
        }
        set candidates {}
        foreach entry [lsort -real -index 0 $ranked] {
            if {[lsearch -exact -index 0 $candidates [lindex $entry 1 0]] < 0} {
                lappend candidates [lindex $entry 1]
            }
            if {[llength $candidates] == 8} break
        }
        set first [lindex $candidates 0]
        $pin connect [lindex $first 0]
        set name [string map {.u_ram "" . _} [$inst getName]]_clock
        # in front of the pin, just outside the macro's keep-out
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins [$inst getName]/clk] \
            -location [list [expr {[um $x] + 2.5 * $side}] [um $y]] -buffer_name $name -net_name $name
        set driver [[[$pin getNet] getFirstOutput] getInst]
        insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins [$driver getName]/A] \
            -location [list [um [lindex $first 1]] [um [lindex $first 2]]] -buffer_name ${name}_feed -net_name ${name}_feed
        set buffer [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        set buffer [$buffer findITerm A]
        dict set sram_feed $inst [list $clock $goal $buffer $candidates]
        best_feed $inst $buffer $goal $candidates
    }
}
# a second pass, with every macro on the tree
# The feeds load the tree, so the launching registers move too and each goal
# is taken again.
dict for {inst feed} $sram_feed {
    lassign $feed clock goal buffer candidates
    set goal [expr {[mean_arrival [dict get $sram_launch $inst] slow] - $offset}]
    dict set sram_feed $inst [list $clock $goal $buffer [best_feed $inst $buffer $goal $candidates]]
}
foreach {inst feed} $sram_feed {
    set offset_now [expr {[mean_arrival [dict get $sram_launch $inst] slow] - [clock_arrival [get_pins [$inst getName]/clk] slow]}]
    puts [format "%-20s offset at SS %6.1f ps, fed from %s" [$inst getName] $offset_now [[lindex $feed 3 0] getName]]
}

# tree cells inside the regions
# The builder puts buffers of the capture trees inside the bank-port regions,
# and can move a clock gate into one, where they are no group members. Legalizing
# would then push them out by up to 35 um and unbalance the tree, so each tree
# cell whose centre stands in a region joins that region's group.
set tree_cells [clock_tree_cells]
set joined 0
foreach inst $tree_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {$x < [$boundary xMin] || $x > [$boundary xMax] || $y < [$boundary yMin] || $y > [$boundary yMax]} continue
            set group [lindex [$region getGroups] 0]
            if {[$inst getGroup] eq $group} continue
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            $group addInst $inst
            incr joined
        }
    }
}
puts "[llength $tree_cells] clock tree cells, $joined joined the region they stand in"

# tree as built
set built [open $reports/tree_built.txt w]
puts $built "# clock tree cells where the tree was built: name master x y (um, lower left)"
foreach inst $tree_cells {
    lassign [$inst getLocation] x y
    puts $built [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $built
detailed_placement

# the tree stays where it was built
# Later legalizing moves only cells that are not firm, so repairs place their
# cells around the tree.
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
set legalized [dict create]
foreach clock {clk lite_clk link_clk} {
    dict set legalized $clock [spread $clock slow]
}

# scan chains regrouped by clock leaf, before hold repair sees them
source [file join [file dirname [info script]] scan_order.tcl]
order_chains_by_leaf 8 $reports/scan_order.rpt

# constraints again, with the port budgets on the built trees
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
open_hold_log cts
set before [hold_cell_names]
repair_timing -setup -setup_margin $setup_margin_cts
log_hold_cells cts_setup func $before
repair_hold 10 cts_hold
detailed_placement
check_placement -verbose -report_file_name $reports/placement_cts.rpt

global_connect
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def

# trees and macro offsets
estimate_parasitics -placement
set report [open $reports/clocks_cts.rpt w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean" "max" "skew"]
foreach clock {clk lite_clk link_clk} {
    set pins [register_clock_pins $clock]
    foreach corner {slow fast} {
        set times [lmap pin $pins {clock_arrival $pin $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $corner $mean
        puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}
puts $report ""
puts $report "placement parasitics at SS: as the builder left the trees, and once legalized"
puts $report [format "%-10s %-10s %9s %9s %9s %9s" clock step "min (ps)" "mean" "max" "skew"]
foreach clock {clk lite_clk link_clk} {
    foreach {step figures} [list built [dict get $as_built $clock] legalized [dict get $legalized $clock]] {
        lassign $figures low mean high
        puts $report [format "%-10s %-10s %9.1f %9.1f %9.1f %9.1f" $clock $step $low $mean $high [expr {$high - $low}]]
    }
}
puts $report ""
puts $report "offset: mean clock arrival of the registers that launch into the macro, less the macro's own"
puts $report [format "%-22s %6s %12s %12s" "macro clock pin" launch "offset SS" "offset FF"]
dict for {inst feed} $sram_feed {
    set pin [get_pins [$inst getName]/clk]
    set launch [dict get $sram_launch $inst]
    puts $report [format "%-22s %6d %12.1f %12.1f" [$inst getName] [llength $launch] \
        [expr {[mean_arrival $launch slow] - [clock_arrival $pin slow]}] \
        [expr {[mean_arrival $launch fast] - [clock_arrival $pin fast]}]]
}
close $report
set handle [open $reports/clocks_cts.rpt]
puts [read $handle]
close $handle
report_clock_skew -digits 1 > $reports/skew_cts.rpt

timing_summary $reports/timing_cts.txt {clk lite_clk link_clk} {slow fast}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/paths_cts.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/paths_cts.rpt
report_cts -out_file $reports/cts.rpt
report_design_area
