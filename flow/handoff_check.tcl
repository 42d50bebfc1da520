source [file join [file dirname [info script]] setup.tcl]

# The hand-off views are read back alone, as an integrator reads them: Liberty
# of one corner, the netlist, its SPEF and the written constraints of one mode.
set handoff $::env(PDET_HANDOFF)
set mode $::env(PDET_MODE)
set corner $::env(PDET_CORNER)
if {$corner ni {SS TT FF}} {
    error "PDET_CORNER is $corner, not SS, TT or FF"
}
set sdc [expr {[info exists ::env(PDET_HANDOFF_SDC)] ? $::env(PDET_HANDOFF_SDC) : "$handoff/pdet_$mode.sdc"}]
foreach file [list $handoff/pdet.v $handoff/pdet.spef $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# libraries of this corner; the SRAMs have one typical view for every corner
foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach sram $srams {
    read_liberty $nldm/$sram.lib
}
read_verilog $handoff/pdet.v
link_design pdet

# Fill and tap cells have no timing view and link as empty boxes. Any other
# cell without one, or one of those with a connection, is a fault.
set unmodelled {}
foreach master [lsort -unique [lmap cell [get_cells *] { get_property $cell ref_name }]] {
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set cells [get_cells -filter "ref_name == $master" *]
    if {![regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL)$} $master] \
            || [llength [get_pins -quiet -of_objects $cells]]} {
        lappend unmodelled "$master ([llength $cells])"
    }
}
if {[llength $unmodelled]} {
    error "no $corner timing model for [join $unmodelled {, }]"
}

read_spef $handoff/pdet.spef

# every object that the constraints name is in the netlist
set handle [open $sdc]
set text [read $handle]
close $handle
set names {}
set missing {}
foreach {call kind name} [regexp -all -inline {\[get_(ports|pins|cells|nets|lib_cells) \{([^\}]+)\}\]} $text] {
    dict set names $kind $name 1
}
foreach kind [dict keys $names] {
    foreach name [dict keys [dict get $names $kind]] {
        if {![llength [get_$kind -quiet $name]]} {
            lappend missing "$kind $name"
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] objects of [file tail $sdc] are not in the netlist, [lindex $missing 0] first"
}

read_sdc $sdc

# every clock propagated, and every port and endpoint constrained
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}
proc listed {check} {
    with_output_to_variable text {check_setup -verbose $check}
    lmap {line name} [regexp -all -inline -line {^  (\S+)$} $text] { set name }
}
set loose {}
foreach name [listed -no_input_delay] {
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
        lappend loose "input $name"
    }
}
foreach name [listed -no_output_delay] {
    lappend loose "output $name"
}
# Endpoints are checked in the functional mode only. In shift mode the false
# paths from the held functional inputs leave the registers behind them with
# no timed path, as intended. An unread input is listed as an endpoint of its own.
foreach name [expr {$mode eq "func" ? [listed -unconstrained_endpoints] : {}}] {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        if {[llength [get_fanout -from $port -endpoints_only]]} {
            lappend loose "input $name"
        }
    } elseif {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
        lappend loose "endpoint $name"
    }
}
if {[llength $loose]} {
    error "[llength $loose] ports or endpoints unconstrained, such as [lindex $loose 0]"
}

# worst setup and hold of each clock
set report $flow_dir/reports/handoff_${mode}_$corner.txt
set handle [open $report w]
puts $handle [format "%-10s %-6s %-6s %10s %8s %10s %8s" clock mode corner "setup WNS" failing "hold WNS" failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set line [format "%-10s %-6s %-6s" $clock $mode $corner]
    foreach delay {max min} {
        set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set failing [llength [find_timing_paths -path_group $clock -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        append line [format " %10s %8d" $slack $failing]
    }
    puts $handle $line
}
close $handle
set handle [open $report]
puts [read $handle]
close $handle
report_checks -path_delay min_max -digits 1 > $flow_dir/reports/handoff_paths_${mode}_$corner.rpt

# The layout passed sign-off, so a failing path here means the views disagree with it.
if {[llength [find_timing_paths -path_delay min_max -group_path_count 1 -slack_max 0]]} {
    error "paths fail with the hand-off views at $corner in $mode, see $report"
}
