source [file join [file dirname [info script]] setup.tcl]

# The changed nets are routed in a session of their own, read from the DEF,
# in which every other net is held as special wiring. An incremental route
# on the database would move neighbouring wires on any layer, which a change
# in metal alone can't allow.
read_lefs
read_def $flow_dir/metal_patched.def
set_layers
set block [ord::get_db_block]

set handle [open $flow_dir/metal_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set changed $name 1
}
close $handle

# hold every other net
# Global routing takes no account of special signal wiring, so held wires on
# the layers that cross the macro columns are also given to it as
# obstructions, or it sends changed nets along tracks that are taken. The
# detailed router, which sees the wires, gets no obstructions.
set upper_layers {M5 M6 M7}
set obstructions {}
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                if {[$layer getName] in $upper_layers} {
                    lappend obstructions [odb::dbObstruction_create $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring, [dict size $changed] to route"

global_route -allow_congestion -verbose
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
# A call that ends with violations leaves its wires, and a further call goes
# on from them.
proc violations {} {
    set handle [open $::flow_dir/reports/metal_route_drc.rpt]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $flow_dir/reports/metal_route_drc.rpt -droute_end_iter 64 -droute_time_limit 300 -verbose 1
    set left [violations]
    puts "route call $call: $left violations"
    if {!$left} break
}

# only the changed nets' wiring is taken from here
write_def $flow_dir/metal_routed.def
if {$left} {
    error "$left routing violations are left on the changed nets"
}
