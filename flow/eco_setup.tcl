source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# last check of the final wires, as sign-off extracts them
# final.spef comes from OpenROAD's extractor, run on final.def after the ECO
# stage. Functional setup under 10 ps, and hold under the ECO stage's margin
# in either mode, are mended here with the hold cells kept; the stage then
# routes the changed nets, and the Makefile extracts final.def again. On the
# layouts of release 1.2 the shift mode's hold repair had put delay cells at
# the end of accumulator adder chains, where functional setup fell to +2.1 ps
# at sign-off; this stage was added then.
read_corner_libraries
read_db $flow_dir/final.odb
set_layers
set_repair_cells
set block [ord::get_db_block]
set reports $flow_dir/reports
set setup_keep 10
estimate_parasitics -placement
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(PDET_SDC)
keep_slew_margin
set scan_value 0
set_propagated_clock [all_clocks]

proc late_ends {} {
    llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::setup_keep]
}
set record [open $reports/eco_setup.txt w]
open_hold_log eco_setup

# leakage recovery before the check
# In release 1.2 the grade's repairs left 10.7 % of its cells in SLVT, and
# most of them sat on paths with over 60 ps of setup slack.
set swapped [recover_vt $vt_recovery_margin]
puts $record "SLVT to LVT: $swapped cells, setup kept at $vt_recovery_margin ps"

set late [late_ends]
set found [violations]
puts $record "func: $found, $late ends under $setup_keep ps of setup"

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
if {$late} {
    start_repair
    set before [hold_cell_names]
    repair_timing -setup -setup_margin $setup_keep -skip_buffer_removal
    log_hold_cells eco_setup func $before
}
if {[dict get $found hold]} {
    start_repair
    repair_hold $hold_keep eco_check_func func
}
if {[dict get $found slew] || [dict get $found load]} {
    start_repair
    repair_design_scan $scan_value
}
# shift mode
set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
keep_slew_margin
set scan_value 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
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
if {!$repaired} {
    puts $record "no repair"
    close $record
    if {$swapped} {
        write_db $flow_dir/final.odb
        write_def $flow_dir/final.def
        write_verilog $flow_dir/final.v
    }
    exit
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

# the router's own extraction of the new wires, for the record; the
# Makefile extracts final.def again for every later step
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final_check.spef
read_spef $flow_dir/final_check.spef
puts $record "shift after: [violations]"
close $record
