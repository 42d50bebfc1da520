source [file join [file dirname [info script]] setup.tcl]

# one mode for each session, func or shift
set mode $::env(PDET_MODE)
if {$mode ni {func shift}} {
    error "PDET_MODE is $mode, not func or shift"
}
set sdc_in $::env([dict get {func PDET_SDC shift PDET_SHIFT_SDC} $mode])
set handoff $::env(PDET_HANDOFF)
set spef $flow_dir/views/pdet.spef
foreach file [list $flow_dir/final.odb $spef $sdc_in] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {[file mtime $spef] < [file mtime $flow_dir/final.odb]} {
    error "$spef is older than final.odb"
}

read_corner_libraries
read_db $flow_dir/final.odb
read_spef $spef

# constraints on the built trees, at both corners
# The port budgets count from the register nearest each tree's mean latency.
# With both corners loaded that register is the one nearest the mean at both,
# and the written delays name it as their reference pin.
set ::clock_tree_built 1
read_sdc $sdc_in
set_propagated_clock [all_clocks]
set written $handoff/pdet_$mode.written.sdc
file mkdir $handoff
write_sdc -no_timestamp $written

# The driving cell is written with the slow library's name, which a session at
# another corner does not have, so the library is left to the reader.
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written
set lines [lmap line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1}
}]

# nothing of the sign-off helper is left, and every port delay has its reference
set faults {}
foreach line $lines {
    if {[regexp {^\s*source\M} $line] || [string match */opt/* $line]} {
        lappend faults "refers to a file: $line"
    }
    if {[regexp {^set_(input|output)_delay } $line] && ![string match "* -reference_pin *" $line]} {
        lappend faults "port delay without reference pin: $line"
    }
}
if {[llength $faults]} {
    error "[llength $faults] faults in the $mode constraints, first: [lindex $faults 0]"
}

set handle [open $handoff/pdet_$mode.sdc w]
puts $handle "# pdet, mode $mode, from $flow_dir/final.odb and [file tail $sdc_in]"
puts $handle "# Clocks are propagated. Port delays count from the clock at the register named by -reference_pin."
puts $handle [join $lines \n]
close $handle
puts "wrote $handoff/pdet_$mode.sdc"
