source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries
read_verilog $::env(PDET_NETLIST)
link_design pdet
read_sdc $::env(PDET_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc um2 {value} { format %.1f [expr {double($value) / $::dbu / $::dbu}] }

# area of the scan-inserted netlist
# Each flop is counted at the area of its scan twin, which the next stage swaps in.
set cell_area 0
set scan_area 0
set macro_area 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
        continue
    }
    incr cell_area $area
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        incr scan_area [expr {[$twin_master getWidth] * [$twin_master getHeight] - $area}]
        incr flops
    }
}
set netlist_area [expr {$cell_area + $scan_area}]

# core outline
# The core is 3:2, long side west to east. Its north edge sits on a multiple of
# 2.16 um (8 rows, 45 M4 tracks), so the macros hung from it have their M4 pins
# on track. The bottom margin takes up the difference.
set utilization 0.52
set aspect 1.5
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_area [expr {($netlist_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
set margin 2160
set bottom_rows [expr {8 + (8 - $rows % 8) % 8}]
set core_lx $margin
set core_ly [expr {$bottom_rows * $row_height}]
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
    -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform/openRoad/make_tracks.tcl

set real_area [expr {double($core_width) * $core_height}]
set figures [list \
    "flops swapped to scan        $flops" \
    "cell area, netlist           [um2 $cell_area] um2" \
    "scan swap adds               [um2 $scan_area] um2 (factor [format %.3f [expr {double($netlist_area) / $cell_area}]])" \
    "cell area, scan-inserted     [um2 $netlist_area] um2" \
    "macro area                   [um2 $macro_area] um2" \
    "core                         [um $core_width] x [um $core_height] um, $rows rows of $sites sites" \
    "die                          [um $die_ux] x [um $die_uy] um" \
    "aspect                       [format %.4f [expr {double($core_width) / $core_height}]]" \
    "utilization                  [format %.2f [expr {100.0 * ($netlist_area + $macro_area) / $real_area}]] %"]
set report [open $flow_dir/reports/floorplan.rpt w]
foreach line $figures {
    puts $line
    puts $report $line
}

# macro columns
# Left edges in the architecture's trial core of 275 um, scaled to the real width.
# The first and last columns stay on the core's west and east edges. Each stack
# hangs from the north edge, top first, and stacked macros abut.
set trial_width 275.0
proc trial_x {value} {
    expr {$::core_lx + round($value * $::core_width / $::trial_width)}
}
set columns {
    0.0   MY {u_grad_row0 u_grad_row1 u_label_row}
    36.7  MY {u_weight0 u_weight1 u_weight2}
    120.0 R0 {u_weight3 u_weight4 u_weight5}
    183.2 R0 {u_partial0 u_partial1}
    241.8 R0 {u_score_line}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc find_macro {name} {
    set found {}
    foreach inst $::macros {
        if {[regexp "^[string map {. \\.} $name](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# keep-outs
# Pin edges get room for the M4 escapes, the others a few rows. The halo is kept
# on each instance and the rows are cut to it.
set halo_x 2160
set halo_y 1080
set placed 0
set column_bottoms {}
foreach {left orient names} $columns {
    set width 0
    foreach name $names {
        set width [expr {max($width, [[[find_macro $name] getMaster] getWidth])}]
    }
    if {$left == 0.0} {
        set x $core_lx
    } elseif {$left + double($width) / $dbu >= $trial_width - 0.5} {
        set x [expr {$core_ux - $width}]
    } else {
        set x [trial_x $left]
    }
    set x [expr {$core_lx + (($x - $core_lx) / $site_width) * $site_width}]
    set top $core_uy
    foreach name $names {
        set inst [find_macro $name]
        set y [expr {$top - [[$inst getMaster] getHeight]}]
        place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
        set line [format "%-16s %-18s %s x %8s y %8s" $name [[$inst getMaster] getName] $orient [um $x] [um $y]]
        puts $line
        puts $report $line
        set top $y
        incr placed
    }
    lappend column_bottoms $left $top
}
if {$placed != [llength $macros]} {
    error "placed $placed of [llength $macros] macros"
}

# pins
# Each interface takes a stretch of its edge, one pin per slot in the order given,
# alternating over the layers. Every slot is snapped to a track of its layer.
proc track {layer_name position} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    }
    expr {$origin + round(double($position - $origin) / $step) * $step}
}
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}
# The placer reports every pin that it pulls inside the die edge, which is all of
# them here, so that message is silenced and the slots are checked instead.
suppress_message PPL 70
proc place_edge {edge names from to layers} {
    set count [llength $names]
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [track $layer [expr {$from + ($index + 0.5) * $step}]]
        incr index
        if {$name eq ""} continue
        switch $edge {
            north {set location [list [um $along] [um $::die_uy]]}
            south {set location [list [um $along] 0]}
            west  {set location [list 0 [um $along]]}
            east  {set location [list [um $::die_ux] [um $along]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
        if {$edge in {north south}} {
            set placed [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set placed [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$placed != $along} {
            error "pin $name landed at [um $placed], not on its slot at [um $along]"
        }
    }
}

# north: pixel stream over the front-end zone, configuration and clocks over
# field A, detections over the window zone
set north_layers {M5 M7}
place_edge north [ports pix_tvalid pix_tready pix_tlast pix_tuser* pix_tkeep* pix_tdata*] \
    [trial_x 17.7] [trial_x 35.7] $north_layers
place_edge north [concat \
    [ports cfg_aw* cfg_w* cfg_b*] \
    [ports rst_n clk lite_clk lite_rst_n] \
    [ports cfg_ar* cfg_r*]] \
    [trial_x 71.0] [trial_x 119.0] $north_layers
place_edge north [ports det_tvalid det_tready det_tlast det_tdata*] \
    [trial_x 217.5] [trial_x 240.8] $north_layers

# west and east: the link, below the front-end column
# Output bit i sits level with input bit i, so the 576 wires run straight across.
set link_top [expr {[dict get $column_bottoms 0.0] - $halo_y - 1000}]
set link_bottom [expr {$core_ly + 1000}]
set link_layers {M4 M6}
set data_low [ports link_in_data*]
set side [ports link_in_side*]
set west [concat [lrange $data_low 0 255] [lrange $side 0 31] \
    [ports link_clk link_rst_n] [lrange $side 32 63] [lrange $data_low 256 511]]
set east [lmap name $west {
    if {$name in {link_clk link_rst_n}} {
        set name ""
    } else {
        string map {link_in_ link_out_} $name
    }
}]
place_edge west $west $link_bottom $link_top $link_layers
place_edge east $east $link_bottom $link_top $link_layers

# south: one scan_in and scan_out pair per eighth of the width, scan_en between 3 and 4
set south {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend south scan_in\[$chain\] scan_out\[$chain\]
    if {$chain == 3} {
        lappend south scan_en
    }
    lappend south "" "" "" "" "" "" "" "" "" "" "" "" "" ""
}
place_edge south $south [expr {$core_lx + 4000}] [expr {$core_ux - 4000}] {M5 M7}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins unplaced"
}

# taps
# Rows are cut to the keep-outs, so no short row is left beside a macro.
set tap_cell TAPCELL_ASAP7_75t_$flop_vt
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [um $halo_x] -halo_width_y [um $halo_y]

close $report
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
