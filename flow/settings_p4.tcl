# ----------------------------------------------------------------------------
# settings_p4.tcl    Settings of the four-profile derivative
# ----------------------------------------------------------------------------

# Read last by settings.tcl when DERIVATIVE is p4. Only what differs from
# the base stands here.

# ============================================================================
# Block names
# ============================================================================

# Twelve fakeram_256x64: two ways for each of the four banks and the four
# attribute macros.
set bank_master         fakeram_256x64

# ============================================================================
# Floorplan
# ============================================================================

set core_width          299.160
set core_height         74.790

# Macro row flush with one long edge, west to east in pairs whose pin edges
# face a gap: each bank's two ways, then the attribute pairs on either side
# of the centre spacing, which holds the pins of the row's edge.
set macro_row_edge      south
if {[info exists ::env(MACRO_ROW_EDGE)]} { set macro_row_edge $::env(MACRO_ROW_EDGE) }
set macro_row_pairs {
    {{^g_probe\[0\]\.u_probe\.u_bank\.u_way0$} {^g_probe\[0\]\.u_probe\.u_bank\.u_way1$}}
    {{^g_probe\[1\]\.u_probe\.u_bank\.u_way0$} {^g_probe\[1\]\.u_probe\.u_bank\.u_way1$}}
    {{^u_attr_fetch\.g_macro\[0\]\.u_record\.u_macro$} {^u_attr_fetch\.g_macro\[1\]\.u_record\.u_macro$}}
    centre
    {{^u_attr_fetch\.g_macro\[2\]\.u_record\.u_macro$} {^u_attr_fetch\.g_macro\[3\]\.u_record\.u_macro$}}
    {{^g_probe\[2\]\.u_probe\.u_bank\.u_way0$} {^g_probe\[2\]\.u_probe\.u_bank\.u_way1$}}
    {{^g_probe\[3\]\.u_probe\.u_bank\.u_way0$} {^g_probe\[3\]\.u_probe\.u_bank\.u_way1$}}
}
set centre_spacing      17.6
set macro_orientations  {R0 MY R180 MX}

# ============================================================================
# Pins
# ============================================================================

# The pins of the macro row's edge stand in the centre spacing, the others
# span the band.
if {$macro_row_edge eq "south"} {
    set pin_pitch       {north 0.576  south 0.144  west 0.384  east 0.384}
} else {
    set pin_pitch       {north 0.144  south 0.576  west 0.384  east 0.384}
}

# ============================================================================
# Power grid
# ============================================================================

# Four M8 pairs centred on the shorter core
set m8_strap            {width 1.6   spacing 1.0    pitch 18.0  offset 8.16}

# ============================================================================
# Spare cells
# ============================================================================

# Two rows of clusters over the band, 29.8 um apart in columns
set spare_rows          2

# ============================================================================
# Placement
# ============================================================================

# Each probe's logic is held to a column of the band over its bank's gap
# during global placement (flow/probe_regions.tcl), so that the bank's
# buses run straight up the gap.
set probe_regions_in_flow 1
set probe_region_width  40.0
