source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_common.tcl]

set reports $flow_dir/reports
set edit_file $::env(PDET_EDITS)

read_corner_libraries
read_lefs
read_def $flow_dir/final.def
set_layers
set block [ord::get_db_block]

write_db $flow_dir/final.odb
write_verilog $flow_dir/final.v

# changed layers: the old wires of the changed nets and their new ones
set handle [open $flow_dir/metal_nets.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
set handle [open $flow_dir/metal_old_layers.txt]
set layers [dict create]
foreach layer [split [string trim [read $handle]] \n] {
    dict set layers $layer old
}
close $handle
set wire_length 0
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "changed net $name has no wire"
    }
    incr wire_length [[$net getWire] getLength]
    foreach layer [wire_layers $net] {
        dict set layers $layer [expr {[dict exists $layers $layer] ? "both" : "new"}]
    }
}

# Masks are counted per routing and cut layer. The layers that stay are all
# those above the highest changed metal, in the order of the stack.
set routing {}
set cuts {}
set stack {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
        lappend stack [$layer getName]
    } elseif {[$layer getType] eq "CUT"} {
        lappend cuts [$layer getName]
        lappend stack [$layer getName]
    }
}
set highest -1
foreach layer [dict keys $layers] {
    if {$layer in $routing} {
        set highest [expr {max($highest, [lsearch $stack $layer])}]
    }
}
set held [lrange $stack $highest+1 end]

# timing after the change, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
load_parasitics_file $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]
set handle [open $reports/metal_touched.txt]
foreach line [split [string trim [read $handle]] \n] {
    set [lindex $line 0] [lrange $line 1 end]
}
close $handle
metal_timing $reports/metal_timing_after.txt $registers $tapped
net_slews $reports/metal_slews.txt $nets
check_antennas -report_file $reports/metal_antenna.rpt

# record
set handle [open $edit_file]
set summary [lsearch -all -inline [split [read $handle] \n] {# spares*}]
close $handle
set record [open $reports/metal.txt w]
puts $record "base           $::env(PDET_BASE_FLOW)/final.odb"
foreach line $summary {
    puts $record [string range $line 2 end]
}
puts $record "nets rerouted  [llength $nets], [format %.1f [expr {$wire_length / 1000.0}]] um of new wire"
set changed_metal [lsort -dictionary [lmap layer [dict keys $layers] {expr {$layer in $routing ? $layer : [continue]}}]]
set changed_cut [lsort -dictionary [lmap layer [dict keys $layers] {expr {$layer in $cuts ? $layer : [continue]}}]]
puts $record "changed layers [join $changed_metal { }] and [join $changed_cut { }]: [dict size $layers] masks"
puts $record "layers held    [join $held { }]"
close $record
foreach file {metal.txt metal_timing_before.txt metal_timing_after.txt metal_slews.txt} {
    set handle [open $reports/$file]
    puts "== $file"
    puts [read $handle]
    close $handle
}
