# ==============================================================================
# power.tcl
# Power grid of the lane and of the strip
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 2_pins

proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
        -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
        -offset [dict get $values offset]
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "psptx_lane"} {

    # --------------------------------------------------------------------------
    # Lane: rails, M5 and M6 straps, pins on M6
    # --------------------------------------------------------------------------

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    strap core M5 $strap_m5
    strap core M6 $strap_m6
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

} else {

    # --------------------------------------------------------------------------
    # Top: rails and M5/M6 straps in the hub and band, mesh on M7 to M9
    # --------------------------------------------------------------------------

    # M6 to M7 vias are set 78 nm apart and M8 to M9 vias 114 nm apart,
    # because the grid generator's own arrays break the kit's via spacing.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    strap core M5 $strap_m5
    strap core M6 $strap_m6
    strap core M7 $strap_m7
    strap core M8 $strap_m8
    strap core M9 $strap_m9
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Lanes: their M6 pins join the M7 straps that cross them.
    define_pdn_grid -name lanes -macro -cells {psptx_lane} -voltage_domains CORE
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

    # SRAMs: M5 straps join their M4 supply pins and meet the M6 straps above.
    define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x34} \
        -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    strap srams M5 {width 0.120 spacing 0.072 pitch 2.700 offset 0.600}
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# Every supply shape must reach the grid's pins, or the stage fails.
check_power_grid -net VDD -floorplanning -error_file $results/power_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $results/power_vss.rpt

write_stage 3_power
