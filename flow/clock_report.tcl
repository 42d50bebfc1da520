source [file join [file dirname [info script]] setup.tcl]

# one corner for each session, SS or FF
set corner $::env(PDET_CORNER)
if {$corner ni {SS FF}} {
    error "PDET_CORNER is $corner, not SS or FF"
}
foreach file [list $flow_dir/final.def $flow_dir/final.spef $::env(PDET_SDC)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {[file mtime $flow_dir/final.spef] < [file mtime $flow_dir/final.def]} {
    error "$flow_dir/final.spef is older than final.def"
}

# libraries of this corner; the SRAMs have one typical view for every corner
define_corners $corner
foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    read_liberty -corner $corner [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach sram $srams {
    read_liberty -corner $corner $nldm/$sram.lib
}
read_lefs
read_def $flow_dir/final.def

# every cell with signal pins has a timing model
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            if {![llength [get_lib_cells -quiet */$name]]} {
                lappend unmodelled $name
            }
            break
        }
    }
}
if {[llength $unmodelled]} {
    error "no $corner timing model for [join $unmodelled {, }]"
}

# every driven net carries extracted wires
# Unused adder carry outputs have no wire and no load, so they are expected here.
read_spef $flow_dir/final.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no annotation report for final.spef"
}
set unextracted {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
        lappend unextracted $name
    }
}
if {[llength $unextracted]} {
    error "[llength $unextracted] driven nets have no parasitics in final.spef, [lindex $unextracted 0] first"
}

# constraints on the built trees
# The port budgets refer to the register nearest each tree's mean arrival,
# which the constraints look up only once the trees are marked as built.
# The constraints set a variable srams of their own, so the names are kept apart.
set sram_masters $srams
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
set_propagated_clock [all_clocks]

# interface ports of each clock
# Clock, reset and scan ports are left out. A reset reaches every register of
# its domain and scan_en every scan flop, so either would count the whole
# domain, and a clock port reaches clock pins only.
set interfaces {
    clk      {pix_* det_*}
    lite_clk {cfg_*}
    link_clk {link_in_* link_out_*}
}

# port registers of each clock
# Clock gates and macros are no registers of the trees, so they are left out.
# Fanout stops at register data pins and fanin at register clock pins, so only
# the first and last register on each port path is found.
set lines {}
dict for {clock patterns} $interfaces {
    set registers [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master ni $sram_masters && ![string match ICG* $master]} {
            dict set registers [get_full_name [$pin instance]] $pin
        }
    }

    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {![llength $inputs] || ![llength $outputs]} {
        error "$clock lacks input or output ports named $patterns"
    }
    set ports [dict create]
    foreach {side pins} [list inputs [get_fanout -from $inputs -endpoints_only] \
            outputs [get_fanin -to $outputs -startpoints_only]] {
        set found [dict create]
        foreach pin $pins {
            set name [get_full_name [$pin instance]]
            if {[dict exists $registers $name]} {
                dict set found $name [dict get $registers $name]
            }
        }
        puts "$clock: [dict size $found] registers behind [llength [set $side]] $side"
        set ports [dict merge $ports $found]
    }
    if {![dict size $ports]} {
        error "$clock reaches no port register"
    }

    # rising clock arrival, midway between early and late
    set times {}
    foreach pin [dict values $ports] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp -line {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock edge reaches [get_full_name $pin]"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $clock] period]
    lappend lines [format "%s %s %.0f %.1f %.1f %.1f %d" $clock $corner $period $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

set report [open $flow_dir/reports/clocks_ports_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
