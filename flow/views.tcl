source [file join [file dirname [info script]] setup.tcl]

# One session for each corner, since a view written with several corners loaded
# takes the slow corner's clock-to-output. PDET_CORNER is SS, TT or FF.
set corner $::env(PDET_CORNER)
set views $flow_dir/views
file mkdir $views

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
read_lefs
read_db $flow_dir/final.odb
set_layers

# The view's SDC leaves out the port drivers, which would otherwise be counted
# into every arc of the model.
set sdc_in [open $::env(PDET_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views/pdet_view.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pdet_$corner.spef
read_spef $views/pdet_$corner.spef
write_timing_model -library_name pdet_$corner $views/pdet_$corner.lib

# corner-free views, written once with the slow corner
if {$corner eq "SS"} {
    file copy -force $views/pdet_$corner.spef $views/pdet.spef
    write_abstract_lef -bloat_occupied_layers $views/pdet.lef
    write_verilog $views/pdet.v
    write_sdc $views/pdet.sdc
}
