source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# swap each flop for its scan twin
# The twins have more pins, so each flop is rebuilt under its own name. SI follows
# D until the chains are stitched after placement: the function then holds for
# either scan_en value, and placement sees no pull toward a shared tie.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    dict incr swapped "$master_name -> $twin"
}

# utilization of the scan-inserted netlist, taps left out
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        incr cell_area $area
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set report [open $flow_dir/reports/scan_swap.rpt w]
set total 0
dict for {pair count} $swapped {
    puts $report [format "%-48s %6d" $pair $count]
    incr total $count
}
puts $report [format "%-48s %6d" "flops swapped" $total]
puts $report [format "%-48s %6.1f um2" "cell area, scan-inserted" [expr {$cell_area / 1e6}]]
puts $report [format "%-48s %6.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
set handle [open $flow_dir/reports/scan_swap.rpt]
puts [read $handle]
close $handle

write_db $flow_dir/1_swap.odb
write_def $flow_dir/1_swap.def
