# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of the block with gatesyn
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl FILE_LIST OUT_DIR TECH_DIR THREADS

lassign $argv file_list out_dir tech_dir threads
foreach word {file_list out_dir tech_dir threads} {
    if {[set $word] eq ""} {
        puts stderr "usage: gatesyn tools/synth.tcl FILE_LIST OUT_DIR TECH_DIR THREADS"
        exit 2
    }
}
source flow/settings.tcl

proc list_file {path} {
    if {![file readable $path]} {
        puts stderr "synth: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set items {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
        lappend items $line
    }
    close $channel
    return $items
}

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only; the first file sets the units (ps, fF).
read_liberty {*}[list_file $tech_dir/lib_ss.list]
read_lef {*}[list_file $tech_dir/lef.list]
flow_source $tech_dir/layer_rc.tcl

# Scan flops are also barred here, so that every register maps to a plain
# DFFHQNx* and the layout's scan swap finds them all.
set_dont_use [concat [list_file $tech_dir/dont_use.txt] {SDFH*}]
set_tie_cells -high [lindex [list_file $tech_dir/tie.txt] 0] -low [lindex [list_file $tech_dir/tie.txt] 1]

# ============================================================================
# Design
# ============================================================================

# A derivative's list opens with +define+NAME[=VALUE] lines.
set sources {}
set defines {}
foreach source [list_file $file_list] {
    if {[regexp {^\+define\+(.+)$} $source -> define]} {
        lappend defines -define $define
        continue
    }
    if {![file readable $source]} {
        puts stderr "synth: $file_list names $source, which cannot be read"
        exit 1
    }
    lappend sources $source
}
read_rtl -top $design_name {*}$defines {*}$sources

# Registers pair by name and polarity with the RTL, so that the register
# check and the equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints
# ============================================================================

# The design-rule limits are the layout's to repair, and synthesis keeps the
# netlist of the frozen release without them.
set ::skip_design_rule_limits 1
read_sdc -read_dir /opt/signoff constraints/$functional_mode.sdc
set_clock_uncertainty -setup [expr {$setup_uncertainty + $synth_setup_margin}] [get_clocks $synth_clock]

# ============================================================================
# Build and write
# ============================================================================

file mkdir $out_dir/reports
synthesize -effort $synth_effort -stages $out_dir/1_synth_stages
write_netlist $out_dir/1_synth.v
write_reference -findings $out_dir/1_synth.findings $out_dir/1_synth.ref.v
write_register_record $out_dir/1_synth.registers.tsv

report_results > $out_dir/reports/1_synth_results.rpt
report_cell_usage -flat > $out_dir/reports/1_synth_cells.rpt
report_design_area > $out_dir/reports/1_synth_area.rpt
report_estimate -path_count 4 > $out_dir/reports/1_synth_estimate.rpt
report_checks -path_count 20 > $out_dir/reports/1_synth_checks.rpt
report_self_check > $out_dir/reports/1_synth_self_check.rpt
report_results
