# ----------------------------------------------------------------------------
# grid.tcl    Power grid definition, M1 rails to M9 pins
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

# The kit's default via arrays break V6 and V8 spacing, so those cuts are
# set to the pitches that pass (0.078 and 0.114 um).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grids
# ============================================================================

# An upright macro's supply stripes run east-west on M4, and the M5 straps
# of the core grid cross them.
define_pdn_grid -name macros_upright -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY R180 MX} -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y]
add_pdn_connect -grid macros_upright -layers {M4 M5}

# A laid-down macro's stripes run north-south, parallel to M5, so M5 straps
# are laid over them at their own pitch and the M6 straps above join those.
# Its VDD stripes start 0.576 um from the macro's edge. pdngen counts the
# offset from a point 0.444 um short of that edge (measured), hence 1.008.
# The supply checks of the power grid stage stop the flow if either net
# misses its stripes.
define_pdn_grid -name macros_turned -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R90 MYR90 R270 MXR90} -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y]
add_pdn_stripe -grid macros_turned -layer M5 -width 0.12 -spacing 0.264 -pitch 0.768 -offset 1.008
add_pdn_connect -grid macros_turned -layers {M4 M5}
add_pdn_connect -grid macros_turned -layers {M5 M6}
