# ----------------------------------------------------------------------------
# settings.tcl    Flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

set design_name     segrel_lir

# ============================================================================
# Block names
# ============================================================================

# The stage scripts take the block's clocks, macros and scan ports from
# here and from the floorplan script, and name none of their own.
set flow_clocks         {core_clk ring_clk}
set macro_masters       {fakeram_256x128 fakeram_256x64}
set bank_master         fakeram_256x128
set attribute_master    fakeram_256x64

# Modes of the hand-off constraints. Synthesis, the timing views and the
# layout's sign-off reports take the functional mode's constraints.
set view_modes          {func shift capture}
set functional_mode     func

# ============================================================================
# Routing layers
# ============================================================================

# Signals route on M2 to M7, M1 serving only inside cells. M8 and M9
# carry only the grid.
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4

# ============================================================================
# Wire RC before routing
# ============================================================================

# Resistance in kohm/um and capacitance in fF/um. M2 to M7 are fitted to
# OpenRCX extraction of the routed block (make rc-fit). Capacitance moves
# with the routing density from one layout to the next, so each value was
# set within the spread of the routed runs' fits, M4 alone 1% above it
# (doc/correlation.rst). M1 keeps the platform's value, since signals do not
# route on it.
set layer_rc {
    M1  7.04175E-02  1e-10
    M2  2.9708E-02   1.670E-01
    M3  3.1272E-02   1.600E-01
    M4  1.8029E-02   1.870E-01
    M5  1.8986E-02   1.860E-01
    M6  1.1885E-02   1.580E-01
    M7  1.2518E-02   1.860E-01
}
set signal_wire_rc  {3.23151E-02  1.73323E-01}
set clock_wire_rc   {5.13971E-02  1.44549E-01}

# ============================================================================
# Setup margins
# ============================================================================

# Extra setup time in ps that each stage closes to, on top of the
# constraints' setup uncertainty, which the stages set again with the margin
# added. Routing closes with none. The post-CTS slack lay 21.4 ps below to
# 4.3 ps above sign-off in release 1.4, but only because the repair on
# global routes mends what the routes add, up to 200 ps on the derivative
# (doc/correlation.rst, stage slacks), so the CTS margin is small.
set setup_uncertainty   30
set synth_setup_margin  50
set place_setup_margin  30
set cts_setup_margin    5

# ============================================================================
# Synthesis
# ============================================================================

set synth_effort        medium

# Synthesis closes the core clock with its margin. The ring clock has ten
# times the period and needs none.
set synth_clock         core_clk

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze, from run 004: a 4:1 core that started at 52%
# utilization. The floorplan stops if the netlist moves the starting
# utilization out of the band.
set core_width          343.224
set core_height         85.590
set core_utilization    0.52
set utilization_band    0.01

# Die margins in um, whole rows and M4 tracks. The east and west margins are
# four times the others, so that the die keeps the core's 4:1.
set core_margin_y       2.16
set core_margin_x       8.64

# Arrangement A stands the 84.0 um banks upright, flush with the south core
# edge, and needs only a few rows above them. The laid-down banks of B failed
# their one-bank routing trial, so A is taken down to 85.0 um.
set arrangement_min_height 85.0

# Arrangement A, west to east: edge strips, channels and the gap between
# neighbouring banks, in um at a 364 um core. Channels share any other width
# in proportion. The edge strips hold rows at least 14 um wide beside the end
# banks' keep-outs, so that they get taps, take the logic of the side pins,
# and keep the rows spanning the whole core.
set edge_strip          16.2
set bank_gap            2.0
set channel_widths      {W1 40 W2 30 centre 74 E2 30 E1 40}

# The stacked attribute macros stand apart by whole M4 tracks. The upper
# macro's lowest pin lies 0.048 um above its edge, and with the two abutted
# the router reaches it only over the lower macro's obstruction.
set attribute_gap       0.96

# Orientations that the stages after the floorplan accept
set macro_orientations  {R0 MY R90 MYR90}

# Keep-out around each macro. Above the banks it is two rows, so that the
# rows over the banks span the whole core and the core keeps its width.
set macro_halo          2.0
set macro_halo_y        0.54
set tap_distance        25
set slvt_cap            0.25

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_pitch           {north 0.576  south 0.576  west 1.056  east 1.056}
set pin_clearance       14.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set rail_pitch          0.54
# The four M8 pairs are centred on the core, 8.3 um from the south and the
# north edges. At an offset of 2.0 the north 15.4 um had none, and the rows
# under the north pins showed the block's worst drop (runs/010).
# Signals cross the full-height attribute macro stacks on M6 alone, so the
# M6 pairs are narrow. At 0.288 um they took 14% of M6, and nets across a
# stack were routed round it. A 10.8 um pitch freed more but raised the
# drop at the attribute macros by half (runs/014).
set m5_strap            {width 0.12  spacing 0.072  pitch 5.4   offset 0.300}
set m6_strap            {width 0.160 spacing 0.096  pitch 5.4   offset 0.513}
set m7_strap            {width 0.544 spacing 0.256  pitch 10.8  offset 1.0}
set m8_strap            {width 1.6   spacing 1.0    pitch 21.6  offset 9.1}
set m9_strap            {width 1.6   spacing 1.0    pitch 21.6  offset 2.0}

# ============================================================================
# Scan
# ============================================================================

# Chains per clock in port order: scan_in[0] to scan_in[7] on core_clk and
# scan_in[8] on ring_clk. The synchronizers (lir_reset_sync, lir_sync) are
# found by their instance names and stay out of the chains.
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chains         {core_clk 8 ring_clk 1}
set scan_column_width   5.0
set scan_keep_patterns  {u_core_reset u_ring_reset u_*sync}

# ============================================================================
# Placement
# ============================================================================

set place_density       0.60
set place_seed          1

# Share in percent of each transition and load limit that the repairs before
# routing keep in hand for the routed wires. The ECO round on the routed
# database repairs to the limits themselves.
set repair_slew_margin  10
set repair_cap_margin   10

# Bank probe instances, for the probe-region trial of run 006 (make
# trial-regions), which the signed-off flow does not use
set probe_pattern       {^g_probe\[([0-9]+)\]\.u_probe\.}

# ============================================================================
# Spare cells
# ============================================================================

# A cluster of the mix stands in each column and row of spare sites, placed
# after global placement. The kit has no two-input multiplexer, and its XOR2
# and XNOR2 cells are barred, so AO22 with an inverter serves as a
# multiplexer and NOR2 with AOI21 as an XOR. Every standard-cell row lies
# within spare_reach um (Manhattan) of a cluster. At SS the x1 gates reach
# the 150 ps transition limit at about 10 fF, so the cluster's buffers are
# BUFx4 (about 40 fF), which can drive a new net across several clusters.
# ECO 1 alone takes seven buffers in the centre columns, so each cluster
# has two (specification, section 6.6).
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_mix {
    nand2   NAND2x1_ASAP7_75t_R    2
    nor2    NOR2x1_ASAP7_75t_R     2
    inv     INVx1_ASAP7_75t_R      2
    aoi21   AOI21x1_ASAP7_75t_R    1
    oai21   OAI21x1_ASAP7_75t_R    1
    ao22    AO22x1_ASAP7_75t_R     1
    buf     BUFx4_ASAP7_75t_R      2
    dff     DFFHQNx1_ASAP7_75t_R   1
}
set spare_rows          5
set spare_column_width  30
set spare_reach         25

# A new net of an ECO that spans more than this, in um, is driven through the
# free spare buffer nearest its driver. An x1 gate then keeps to 30 um of
# wire and five loads, about 8.4 fF, within 90% of its 150 ps load.
set spare_buffer_span   30

# ============================================================================
# Clock tree
# ============================================================================

# The trunk runs east and west from the north-centre root along the strip,
# so clock wires are estimated on M5 once the tree stands. Leaf clusters of
# 15 um keep each leaf's wire short, so that the routed tree stays close to
# the skew that the tree builder balanced (runs/007).
set clock_wire_layer       M5
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew         20
set clock_max_slew         50
set clock_cluster_diameter 15

# A first-level buffer of the 900 ps tree drove six leaf buffers over 150 um
# of trunk, and the farthest leaf's input reached 60.2 ps at SS against the
# 60 ps clock-path limit. A limit between tree cells keeps each trunk net
# short. At 40 um the 900 ps tree put a macro clock pin 20.1 ps ahead of its
# registers' mean, and 60 um kept it within 1 ps.
set clock_buffer_distance  60

# Hold slack kept in hand at the fast corner, in ps
set hold_margin            10

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing keeps back for the
# detailed router. M6 is the only horizontal layer over the macros, and the
# bank buses that cross the strip fill it, so it keeps back less.
set global_route_adjustment {M2 0.20  M3 0.25  M4 0.20  M5 0.25  M6 0.10  M7 0.25}
set route_seed          1

# ============================================================================
# Finish
# ============================================================================

# Early drop estimate. Every net toggles at the workload's mean rate, 0.086
# transitions a core cycle on the final netlist (sign-off, run 008), and each
# macro draws the specification's power (section 6.4) on top of its Liberty.
set drop_activity       0.086
set macro_power_mw      {fakeram_256x128 2.5  fakeram_256x64 1.5}

# ============================================================================
# Derivatives
# ============================================================================

# A derivative's settings that differ from these stand in one file of its
# own, read last.
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
    source flow/settings_$::env(DERIVATIVE).tcl
}
