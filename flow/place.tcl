source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $flow_dir/2_pdn.odb
read_sdc $::env(PDET_SDC)
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement regions
# Members are held inside their region, and other cells may still use it.
proc region {name box members} {
    if {![llength $members]} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %-14s %5d cells in %s um" $name [llength $members] \
        [lmap value $box {format %.1f [expr {double($value) / $::dbu}]}]]
}
proc cells_under {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}
proc macro {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$name\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro $name"
}

# bank ports
# The weight ports (pair registers, enable mask, capture register) of each bank
# column stay in a band 15 um deep in front of the column's pin edge. Each port
# is found through its bank's address pins and the inverters behind them. The
# band spans the whole column, so the three captures of one lane can meet the
# adder that sums them.
set band_depth [expr {15 * $dbu}]
foreach {side banks} {west {0 1 2} east {3 4 5}} {
    set members {}
    set boxes {}
    foreach bank $banks {
        set inst [macro u_weight$bank]
        set driver [[[$inst findITerm {addr_in[0]}] getNet] getFirstOutput]
        while {[regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] getFirstInput] getNet] getFirstOutput]
        }
        set prefix "[join [lrange [split [[$driver getInst] getName] .] 0 end-1] .]."
        lappend members {*}[cells_under $prefix]
        lappend boxes [$inst getBBox]
    }
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {[$inst getOrient] eq "MY"} {
        set edge [[lindex $boxes 0] xMax]
        set band [list $edge $low [expr {$edge + $band_depth}] $high]
    } else {
        set edge [[lindex $boxes 0] xMin]
        set band [list [expr {$edge - $band_depth}] $low $edge $high]
    }
    region ${side}_bank_ports $band $members
}

# link stage 1
# Stage 1 stays in the rows under the front-end column, next to its pins. Stage 2
# is left to the placer: held in the rows under the score line, its flops piled
# up along the region's west side and tripled the global-route overflow, while
# unheld three quarters of them settle there anyway.
set core [$block getCoreArea]
set lowest_front [[macro u_label_row] getBBox]
set west_bank [[macro u_weight2] getBBox]
set keep_out [[[macro u_label_row] getHalo] yMin]
region link_stage_1 [list [$core xMin] [$core yMin] [$west_bank xMin] [expr {[$lowest_front yMin] - $keep_out}]] \
    [concat [cells_under u_link.first_] [cells_under u_link.rst_n_copy]]

# global placement
# The free rows are about a fifth full on average. Target densities of 0.5 and
# 0.7 moved neither the overflow nor the slack much.
global_placement -timing_driven -routability_driven -density 0.6 -random_seed $seed

write_db $flow_dir/3_place.odb
