source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# functional setup on the final wires
# Shift mode times register inputs between clk and lite_clk with 38 ps of
# hold uncertainty, and the ECO stage's hold repair there put delay cells at
# the end of accumulator adder chains, where functional setup, which that
# mode can't see, fell to +2.1 ps at sign-off on the base revision and to
# -3.5 ps on the 1.1 GHz grade. Functional setup is timed again on the
# extracted wires in a session of its own, and ends under 10 ps are mended
# with the hold cells kept. Shift mode is then timed once more.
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
set scan_value 0
set_propagated_clock [all_clocks]

proc late_ends {} {
    llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::setup_keep]
}
set record [open $reports/eco_setup.txt w]
set late [late_ends]
puts $record "func: [violations], $late ends under $setup_keep ps of setup"
if {!$late} {
    puts $record "no repair"
    close $record
    exit
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_keep -skip_buffer_removal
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
puts $record "func after: [violations], [late_ends] ends under $setup_keep ps of setup"
set_mode shift
read_sdc $::env(PDET_SHIFT_SDC)
set scan_value 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $flow_dir/final.spef
puts $record "shift after: [violations]"
close $record
