set platform $::env(PLATFORM_DIR)
set flow_dir [expr {[info exists ::env(PDET_FLOW)] ? $::env(PDET_FLOW) : "build/flow"}]
set threads [expr {[info exists ::env(PDET_THREADS)] ? $::env(PDET_THREADS) : 4}]
set seed [expr {[info exists ::env(PDET_SEED)] ? $::env(PDET_SEED) : 1}]
file mkdir $flow_dir/reports
set_thread_count $threads

# libraries
# Synthesis maps to all three thresholds, so every stage reads them all at the slow corner.
set vt_tags {L R SL}
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256}
set nldm $platform/lib/NLDM

# cells that repairs must leave alone
# Flops, clock gates and latches keep the masters that synthesis, the scan swap
# and the tree gave them. Cells of fractional diffusion (xp33 to xp67) and of
# drive 1.5 stay barred for logic, as in synthesis, because the kit flow bars
# them for pin access. The delay cells HB3xp67 and HB4xp67 are taken back for
# hold repair alone: at FF they give 21 and 28 ps, where a BUFx2 of about the
# same area gives 11 ps, so an endpoint needs a third of the cells.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFF* DHL* DLL*
}
set delay_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc set_repair_cells {} {
    set_dont_use $::dont_use_cells
    set_dont_use [get_lib_cells $::delay_cells]
}

# options that the layout tool needs for the repairs below, from tools/
set hold_repair_options {}
if {[info exists ::env(PDET_PNR_SETTINGS)]} {
    source $::env(PDET_PNR_SETTINGS)
}

# hold cells by the step that added them
# Each stage writes reports/hold_log_STAGE.txt, which the hold report reads:
# "need STEP MODE CORNER END SLACK" for every end under the margin before a
# hold repair, and "cell STEP MODE NAME" for every hold cell a step added.
proc hold_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    lsort $names
}
proc open_hold_log {stage} {
    set ::hold_log [open $::flow_dir/reports/hold_log_$stage.txt w]
}
proc log_hold_cells {step mode before} {
    if {![info exists ::hold_log]} {
        error "no hold log is open"
    }
    set kept [dict create]
    foreach name $before {
        dict set kept $name 1
    }
    foreach name [hold_cell_names] {
        if {![dict exists $kept $name]} {
            puts $::hold_log "cell $step $mode $name"
        }
    }
    flush $::hold_log
}
proc log_hold_needs {step mode margin} {
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $margin] {
            puts $::hold_log [format "need %s %s %s %s %.1f" $step $mode $corner \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}

# hold repair with the delay cells, and with no other buffer
proc repair_hold {margin {step ""} {mode func}} {
    if {$step ne ""} {
        log_hold_needs $step $mode $margin
        set before [hold_cell_names]
    }
    set buffers [get_lib_cells {*/BUF*}]
    set_dont_use $buffers
    unset_dont_use [get_lib_cells $::delay_cells]
    if {$::hold_setup_margin eq ""} {
        repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    } else {
        repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin {*}$::hold_repair_options
    }
    unset_dont_use $buffers
    set_dont_use [get_lib_cells $::delay_cells]
    if {$step ne ""} {
        log_hold_cells $step $mode $before
    }
}

# flops take the leftmost threshold, and so do the cells the flow adds itself
set flop_vt L

# repair settings of the speed grade
# PDET_GRADE names the grade in MHz. The base revision (1000) keeps the values
# below; another grade sets its own in flow/grade_GRADE.tcl. An empty margin
# leaves the option off, so the base revision's commands stay as they were.
set grade [expr {[info exists ::env(PDET_GRADE)] ? $::env(PDET_GRADE) : 1000}]
set setup_margin_cts 10
set setup_margin_route 5
set vt_recovery_margin 38
set hold_setup_margin ""
set slew_margin_route ""
set cluster_diameter ""
set sram_pin_buffer BUFx8
if {$grade != 1000} {
    source [file join [file dirname [info script]] grade_$grade.tcl]
}

# settings of the six-offset derivative
# PDET_OFFSETS names the offset count. The block (8) keeps the values that each
# stage sets; the derivative sets its own in flow/offsets_6.tcl, and each stage
# takes them where they exist.
set offsets [expr {[info exists ::env(PDET_OFFSETS)] ? $::env(PDET_OFFSETS) : 8}]
if {$offsets != 8} {
    source [file join [file dirname [info script]] offsets_$offsets.tcl]
}

proc read_libraries {} {
    foreach tag $::vt_tags {
        set vt [string map {L LVT R RVT SL SLVT} $tag]
        read_liberty [glob $::nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $::nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
    }
    foreach sram $::srams {
        read_liberty $::nldm/$sram.lib
    }
}

# slow and fast corners, for the stages from the clock tree on
# The SRAMs have a typical view only, which serves both corners. Where a corner
# has two issues of one library, the one that matches the slow corner is taken.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt_tag $::vt_tags {
            set vt [string map {L LVT R RVT SL SLVT} $vt_tag]
            read_liberty -corner $corner [glob $::nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [lsort [glob $::nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
            }
        }
        foreach sram $::srams {
            read_liberty -corner $corner $::nldm/$sram.lib
        }
    }
}

proc read_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach tag $::vt_tags {
        read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach sram $::srams {
        read_lef $::platform/lef/$sram.lef
    }
}

# signal layers and wire values
# M8 and M9 carry only the grid. The platform gives them no resistance, which stops
# the drop analysis, so they get the extraction rules' values.
proc set_layers {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# scan twin of a flop master, empty for cells that are no flops
# DFFHQx4 has Q and no twin, and set-reset flops have none either: both are errors.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
        return SDF${edge}${size}_ASAP7_75t_$vt
    }
    if {[string match DFF* $master_name]} {
        error "flop $master_name has no scan twin"
    }
    return ""
}

# rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "no rising clock edge reaches [get_full_name $pin]"
}

# clock pins of the registers of a clock, clock gates and macros left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
        if {![string match ICG* $master] && ![[[[ord::get_db_block] findInst $cell] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# setup and hold of each clock in each corner, to a file and the log
proc timing_summary {file clocks corners} {
    set summary [open $file w]
    puts $summary [format "%-10s %-6s %10s %12s %8s %10s %12s %8s" clock corner \
        "WNS (ps)" "TNS (ps)" failing "hold WNS" "hold TNS" failing]
    foreach clock $clocks {
        foreach corner $corners {
            set line [format "%-10s %-6s" $clock $corner]
            foreach delay {max min} {
                set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                    -group_path_count 1 -sort_by_slack]
                set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
                set tns 0.0
                set failing 0
                foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                    set tns [expr {$tns + [get_property $path slack]}]
                    incr failing
                }
                append line [format " %10s %12.1f %8d" [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns $failing]
            }
            puts $summary $line
        }
    }
    close $summary
    set handle [open $file]
    puts [read $handle]
    close $handle
}

# slew kept in hand
# Repairs on routes aim at 290 ps, under the libraries' 320 ps, because
# sign-off read up to 316 ps on nets that the flow had left just under the
# limit, and 4.7 ps more than the flow on a trial layout repaired to 300 ps.
# The limit is set on the design after each read_sdc.
set flow_max_slew 290
set library_max_slew 320
proc keep_slew_margin {} {
    set_max_transition $::flow_max_slew [current_design]
}

# electrical repair, scan_en included
# The constraints hold scan_en constant, which takes its net out of slew and
# load repair, so the constant is lifted while repair buffers its 9,000 loads
# and then put back at the mode's value.
proc repair_design_scan {value {slew_margin ""}} {
    unset_case_analysis [get_ports scan_en]
    if {$slew_margin eq ""} {
        repair_design
    } else {
        repair_design -slew_margin $slew_margin
    }
    set_case_analysis $value [get_ports scan_en]
}
