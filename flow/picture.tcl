set platform $::env(PLATFORM_DIR)
set flow_dir [expr {[info exists ::env(PDET_FLOW)] ? $::env(PDET_FLOW) : "build/flow"}]
set stage [expr {[info exists ::env(PDET_PICTURE_STAGE)] ? $::env(PDET_PICTURE_STAGE) : "5_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $flow_dir/$stage.def

# cells, macros and pins; the supply mesh and rails would hide them
# Display controls need the viewer, so the picture is taken inside it.
# PDET_PICTURE_AREA (x1 y1 x2 y2 in um) draws that part alone, to ${stage}_area.png
set area [expr {[info exists ::env(PDET_PICTURE_AREA)] ? $::env(PDET_PICTURE_AREA) : ""}]
set picture $flow_dir/$stage[expr {$area eq "" ? "" : "_area"}].png

# PDET_PICTURE_CLOCK names a clock port, whose tree is drawn alone over the
# macros, to ${stage}_clock.png: its nets, buffers and clock gates
set clock_view [info exists ::env(PDET_PICTURE_CLOCK)]
set tree_nets {}
set tree_cells {}
if {$clock_view} {
    set picture $flow_dir/${stage}_clock.png
    set pending [list [[[ord::get_db_block] findBTerm $::env(PDET_PICTURE_CLOCK)] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([regexp {^(BUF|INV)} $master] ||
                    ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"))} continue
            lappend tree_cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set area_option [expr {$area eq "" ? "" : [list -area $area]}]
set width [expr {[info exists ::env(PDET_PICTURE_WIDTH)] ? $::env(PDET_PICTURE_WIDTH) : 800}]
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    # a part is drawn without its wiring, with the cells of a change picked out:
    # those named in PDET_PICTURE_CELLS, or else the ECO's
    if {$area ne ""} {
        gui::set_display_controls "Nets/*" visible false
        set cells [expr {[info exists ::env(PDET_PICTURE_CELLS)] ? $::env(PDET_PICTURE_CELLS) : "eco_*"}]
        foreach name $cells {
            select -type Inst -name $name -highlight 0
        }
    }
    if {$clock_view} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        foreach name $tree_nets {
            select -type Net -name $name -highlight 0
        }
        foreach name $tree_cells {
            select -type Inst -name $name -highlight 1
        }
    }
    save_image {*}$area_option -width $width $picture
    exit
} false
