source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# last check of the final wires, as sign-off extracts them
# final.spef comes from OpenROAD's extractor, run on final.def after the ECO
# stage. Shift mode comes first, so that functional setup is timed with the
# shift mode's hold cells in place: on the layouts of release 1.2 such cells
# at the end of accumulator adder chains took functional setup to +2.1 ps at
# sign-off. The functional mode then swaps SLVT cells back to LVT, and mends
# setup under the recovery margin and hold under the margin, keeping hold
# cells off paths with less than the recovery margin of setup. The setup
# repair aims at the recovery margin, the release's setup at SS, since a
# shift hold cell at an adder chain's end can leave less. The stage routes the changed
# nets, the Makefile extracts final.def again, and final_report.tcl judges it.
read_corner_libraries
read_db $flow_dir/final.odb
set_layers
set_repair_cells
set block [ord::get_db_block]
set reports $flow_dir/reports
set setup_keep $vt_recovery_margin
estimate_parasitics -placement
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
set record [open $reports/eco_setup.txt w]
open_hold_log eco_setup

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0
proc start_repair {} {
    if {!$::repaired} {
        remove_fillers
        global_route -start_incremental
        set ::repaired 1
    }
}

# shift mode
read_sdc $::env(PDET_SHIFT_SDC)
keep_slew_margin
set scan_value 1
set_propagated_clock [all_clocks]
set found [violations]
puts $record "shift: $found"
if {[dict get $found hold]} {
    start_repair
    repair_hold $hold_keep eco_check_shift shift
}
if {[dict get $found slew] || [dict get $found load]} {
    start_repair
    repair_design_scan $scan_value
}

# functional mode
set_mode func
read_sdc $::env(PDET_SDC)
keep_slew_margin
set scan_value 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef

# leakage recovery
# In release 1.2 the grade's repairs left 10.7 % of its cells in SLVT, and
# most of them sat on paths with over 60 ps of setup slack.
set swapped [recover_vt $vt_recovery_margin $hold_keep]
puts $record "SLVT to LVT: $swapped cells, setup kept at $vt_recovery_margin ps and hold at $hold_keep ps"

proc late_ends {} {
    llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::setup_keep]
}
set late [late_ends]
set found [violations]
puts $record "func: $found, $late ends under $setup_keep ps of setup"
if {$late} {
    start_repair
    set before [hold_cell_names]
    repair_timing -setup -setup_margin $setup_keep -skip_buffer_removal
    log_hold_cells eco_setup func $before
}
if {[dict get $found hold]} {
    start_repair
    set hold_setup_margin $vt_recovery_margin
    repair_hold $hold_keep eco_check_func func
}
if {[dict get $found slew] || [dict get $found load]} {
    start_repair
    repair_design_scan $scan_value
}

if {!$repaired} {
    puts $record "no repair"
    close $record
    if {$swapped} {
        remove_fillers
        filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
        check_placement -verbose -report_file_name $reports/placement_eco_setup.rpt
        global_connect
        write_db $flow_dir/final.odb
        write_def $flow_dir/final.def
        write_verilog $flow_dir/final.v
    }
    exit
}

# swapped cells keep their place and wires, so only repaired cells count
foreach inst [dict keys $masters] {
    set current [$block findInst $inst]
    if {$current ne "NULL" && [regsub {_SL$} [dict get $masters $inst] _L] eq [[$current getMaster] getName]} {
        dict set masters $inst [[$current getMaster] getName]
    }
}
lassign [legalize_and_route $masters $reports/eco_setup_drc.rpt] changed_count touched_count
puts $record "$changed_count cells added or resized, $touched_count nets routed again"
filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
check_placement -verbose -report_file_name $reports/placement_eco_setup.rpt
global_connect
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
set handle [open $reports/eco_setup_drc.rpt]
puts $record "router violations [regexp -all -line {^violation type} [read $handle]]"
close $handle
close $record
