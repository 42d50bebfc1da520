source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/3_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set domains {clk lite_clk link_clk}

# synchronizers are found by name, their first stage by structure
set sync_pattern *sync*

# source of a net: the port or instance that drives it, looking through buffers
# and inverters, and through clock gates when asked
proc source_of {net through_gates} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver getFirstInput] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list inst $driver]
        }
    }
}

# clock domain of each clock net, by its root port
set net_domain [dict create]
proc domain_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $::net_domain $net]} {
        lassign [source_of $net 1] kind root
        if {$kind ne "port" || $root ni $::domains} {
            error "[$flop getName] is clocked from $kind $root, no clock port"
        }
        dict set ::net_domain $net $root
    }
    dict get $::net_domain $net
}

# scan flops by domain
set flops [dict create]
foreach name $domains {
    dict set flops $name {}
}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend flops [domain_of $inst] $inst
    if {[string match $sync_pattern [$inst getName]]} {
        lassign [source_of [[$inst findITerm D] getNet] 0] kind source
        if {$kind ne "inst" || ![string match $sync_pattern [$source getName]]} {
            lappend first_stages $inst
        }
    }
}
if {[llength $first_stages] < 2} {
    error "found [llength $first_stages] synchronizer first stages by $sync_pattern, expected one per reset"
}
puts "synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# order by placement
# Each domain is walked in vertical bands from west to east, up one band and
# down the next.
set band [expr {8 * [$block getDbUnitsPerMicron]}]
set walks [dict create]
foreach name $domains {
    set keyed {}
    foreach inst [dict get $flops $name] {
        lassign [$inst getLocation] x y
        set column [expr {$x / $band}]
        if {$column % 2} {
            set y [expr {-$y}]
        }
        lappend keyed [list $column $y $inst]
    }
    dict set walks $name [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    puts "$name: [llength [dict get $flops $name]] scan flops"
}
set total [tcl::mathop::+ {*}[lmap name $domains {llength [dict get $flops $name]}]]
if {!$total} {
    error "no scan flops"
}

# chains per clock group
# link_clk is asynchronous to the other two, so it gets whole chains of its own
# when its share of flops allows lengths within 5 %. No chain then crosses
# between unrelated clocks. Otherwise all domains form one walk, cut evenly.
proc spread {sizes} {
    expr {100.0 * ([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / [tcl::mathfunc::min {*}$sizes]}
}
proc cut {order count} {
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        lappend pieces [lrange $order [expr {$index * [llength $order] / $count}] \
            [expr {($index + 1) * [llength $order] / $count - 1}]]
    }
    return $pieces
}
set clock_groups {{clk lite_clk} {link_clk}}
set shares {}
foreach group $clock_groups {
    set size [tcl::mathop::+ {*}[lmap name $group {llength [dict get $flops $name]}]]
    lappend shares [expr {max(1, round(double($chain_count) * $size / $total))}]
}
lset shares [lsearch $shares [tcl::mathfunc::max {*}$shares]] \
    [expr {[tcl::mathfunc::max {*}$shares] + $chain_count - [tcl::mathop::+ {*}$shares]}]
set pieces {}
foreach group $clock_groups share $shares {
    set order [concat {*}[lmap name $group {dict get $walks $name}]]
    lappend pieces {*}[cut $order $share]
}
if {[spread [lmap piece $pieces {llength $piece}]] > 5.0} {
    puts "clock groups give uneven chains, so all domains share one walk"
    set pieces [cut [concat {*}[lmap name $domains {dict get $walks $name}]] $chain_count]
}

# no chain ends on a synchronizer's first stage
set chains {}
foreach members $pieces {
    set last [expr {[llength $members] - 1}]
    while {[lindex $members $last] in $first_stages} {
        incr last -1
    }
    if {$last != [llength $members] - 1} {
        set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
    }
    lappend chains $members
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
proc add_cell {master name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# drop what drove a scan_out port: the tie and the port buffer of synthesis
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        while {$driver ne "" && [regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
            set loaded 0
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin getNet] eq "NULL"} continue
                if {[$pin isOutputSignal]} {
                    set loaded 1
                } elseif {[$pin isInputSignal]} {
                    lappend inputs [$pin getNet]
                }
            }
            if {$loaded} break
            odb::dbInst_destroy $driver
            set driver ""
            foreach input $inputs {
                set pins [$input getITerms]
                if {[llength $pins] == 1 && ![llength [$input getBTerms]] && [[lindex $pins 0] isOutputSignal]} {
                    set driver [[lindex $pins 0] getInst]
                    odb::dbNet_destroy $input
                }
            }
        }
    }
    return $net
}

# stitch
# A DLLx1 on the launching flop's clock holds the bit for half a cycle wherever
# a chain passes to another domain.
set report [open $flow_dir/reports/scan_chains.rpt w]
set lockups 0
set lengths {}
set chain 0
foreach members $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm scan_in\[$chain\]] connect $previous
    }
    set last_flop ""
    set crossings {}
    foreach flop $members {
        if {$last_flop ne "" && [domain_of $flop] ne [domain_of $last_flop]} {
            set latch [add_cell DLLx1_ASAP7_75t_$flop_vt scan_lockup_${chain}_$lockups [$last_flop getLocation]]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            set previous [net_of $latch Q]
            lappend crossings "[domain_of $last_flop] -> [domain_of $flop]"
            incr lockups
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [net_of $flop QN]
        set last_flop $flop
    }
    set out_net [free_port [$block findBTerm scan_out\[$chain\]]]
    set buffer [add_cell BUFx2_ASAP7_75t_$flop_vt scan_out_buffer_$chain [$last_flop getLocation]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set length [llength $members]
    lappend lengths $length
    puts $report [format "chain %d  %5d flops  first %s  last %s  %s" $chain $length \
        [[lindex $members 0] getName] [$last_flop getName] \
        [expr {[llength $crossings] ? "lockup [join $crossings {, }]" : "one domain"}]]
    incr chain
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set uneven [spread $lengths]
puts $report [format "%d scan flops in %d chains, lengths %d to %d (%.2f %%), %d lockup latches" \
    $total $chain_count $shortest $longest $uneven $lockups]
close $report
set handle [open $flow_dir/reports/scan_chains.rpt]
puts [read $handle]
close $handle
if {$uneven > 5.0} {
    error "chain lengths differ by [format %.1f $uneven] %"
}

global_connect
write_db $flow_dir/4_scan.odb
