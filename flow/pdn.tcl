source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/1_swap.odb
set block [ord::get_db_block]
set_layers

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and the M8/M9 mesh
# M5 runs over the macros as well and meets their M4 supply pins there. M6 and
# M7 are left to signals. The M9 straps are the block's supply pins. Most of the
# drop is along the M5 straps between two M8 straps, so M8 is narrow and dense:
# at 1.0 um every 21.6 um the estimate read 3.1 %, at 0.5 um every 10.8 um 1.3 %,
# for the same M6 and M7 tracks lost to the via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 0.5 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the cut spacing of V6 (M6-M7) and the wide-metal
# rules at V8, so the stacks get wider cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, and each net joined
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins unconnected"
}
check_power_grid -net VDD -floorplanning -error_file $flow_dir/reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $flow_dir/reports/grid_vss.rpt

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
