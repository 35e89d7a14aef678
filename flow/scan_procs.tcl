# ----------------------------------------------------------------------------
# scan_procs.tcl    Clock tracing and synchronizer names for scan
# ----------------------------------------------------------------------------

# Synchronizer instances
# The flat netlist keeps each instance path in the cell name, so the flops of
# every synchronizer are found by a path component that matches one of the
# settings' scan_keep_patterns. The leaf, the register name, is never matched.

proc scan_path_components {name} {
    set plain [string map {\\ ""} $name]
    return [lrange [split $plain "./"] 0 end-1]
}

# Synchronizer component of a cell name, or empty
proc scan_keep_component {name} {
    foreach component [scan_path_components $name] {
        foreach pattern $::scan_keep_patterns {
            if {[string match $pattern $component]} {
                return $component
            }
        }
    }
    return ""
}

# Port behind a pin, through buffers, inverters and clock gates
# Returns {port inversions}, with an empty port where the trace stops at any
# other cell or at an undriven net.
proc scan_trace_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $inversions]
}

# Clock domain of a flop: its clock port, or an error
proc scan_clock_domain {inst} {
    lassign [scan_trace_port [$inst findITerm CLK]] port inversions
    if {$port eq ""} {
        error "[$inst getName]: clock pin does not trace back to a port"
    }
    if {$inversions % 2} {
        error "[$inst getName]: clock from $port is inverted"
    }
    return $port
}

# Supply pins of a new cell onto the block's VDD and VSS
proc scan_connect_supply {inst} {
    set block [$inst getBlock]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$block findNet [[$iterm getMTerm] getName]]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            stop "no $type net for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $net
    }
}
