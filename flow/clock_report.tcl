source [file join [file dirname [info script]] setup.tcl]

# one corner for each session, SS, TT or FF
set corner $::env(PDET_CORNER)
if {$corner ni {SS TT FF}} {
    error "PDET_CORNER is $corner, not SS, TT or FF"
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

# trees at the registers, each gated subtree and the SRAM clock pins
# A register's arrival is taken midway between early and late, as above. The
# SRAM offset is the mean arrival of the registers that launch into the macro,
# less the arrival at its clock pin.
set block [ord::get_db_block]
proc odb_name {pin} {
    [$::block findInst [get_full_name [get_cells -of_objects $pin]]] getName
}
set lines {}
foreach clock {clk lite_clk link_clk} {
    set pins [register_clock_pins $clock]
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    lappend lines [format "clock %s %s %.1f %.1f %.1f %d" $clock $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $pins]]
    foreach pin $pins time $times {
        dict set arrival [odb_name $pin] $time
        dict set domain [odb_name $pin] $clock
    }
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pending [list [[$inst findITerm GCLK] getNet]]
    set times {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            if {[dict exists $arrival $name]} {
                lappend times [dict get $arrival $name]
            } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    if {![llength $times]} {
        error "clock gate [$inst getName] reaches no register"
    }
    lappend lines [format "gate %s %s %.1f %.1f %.1f %d" [$inst getName] $corner \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [get_pins -filter "direction == input" [$inst getName]/*]
    set times {}
    set net [[$inst findITerm clk] getNet]
    while {![llength [$net getBTerms]]} {
        set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set clock [lindex [lmap clock [all_clocks] {
        expr {[get_full_name [get_property $clock sources]] eq $port ? [get_name $clock] : [continue]}
    }] 0]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![llength [get_cells -quiet -of_objects $start]]} continue
        set name [odb_name $start]
        if {[dict exists $arrival $name] && [dict get $domain $name] eq $clock} {
            lappend times [dict get $arrival $name]
        }
    }
    if {![llength $times]} {
        error "no register launches into [$inst getName]"
    }
    set launch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pin [clock_arrival [get_pins [$inst getName]/clk] $corner]
    lappend lines [format "sram %s %s %.1f %.1f %.1f %d" [$inst getName] $corner $launch $pin \
        [expr {$launch - $pin}] [llength $times]]
}

set report [open $flow_dir/reports/clocks_tree_$corner.txt w]
puts $report [join $lines \n]
close $report
