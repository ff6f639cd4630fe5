# ----------------------------------------------------------------------------
# hold_cells.tcl : hold buffers of a layout by the endpoint they serve
# ----------------------------------------------------------------------------
# Run as: DB=odb openroad -no_splash -exit scripts/analysis/hold_cells.tcl
# A hold cell is an instance of an HB master or a buffer that hold repair
# placed (named hold*). Fails on a layout without one. Each chain of buffers,
# inverters and hold cells is followed downstream to its sinks, and the cell
# is counted under the kind of the first sink found: macro input, output
# port, scan input or enable, flop D pin (split by whether the chain starts
# at an input port), or the first logic pin.
read_db $::env(DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match HB* $name] || [string match BUF* $name] || [string match INV* $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Sink kind of a net, following repeaters downstream
proc sink_kind {net depth} {
    if {$net eq "NULL" || $depth > 40} {
        return other
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return output_port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return macro_input
        }
        switch [[$iterm getMTerm] getName] {
            D       { return flop_d }
            SI      { return scan_in_pin }
            SE      { return scan_enable_pin }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            return [sink_kind [output_net $inst] [expr {$depth + 1}]]
        }
    }
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend names [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        }
    }
    return "other:[lindex [lsort $names] 0]"
}

# Whether a net is driven, through repeaters, by an input port
proc from_input {net depth} {
    if {$net eq "NULL" || $depth > 40} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
            return [from_input [input_net [$iterm getInst]] [expr {$depth + 1}]]
        }
    }
    return 0
}

array set count {}
set total 0
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set kind [sink_kind [output_net $inst] 0]
    if {$kind eq "flop_d"} {
        set kind [expr {[from_input [input_net $inst] 0] ? "input_port_flop" : "internal_flop"}]
    }
    regsub {^(other:)([A-Z]+)[^/]*} $kind {\1\2} kind
    incr count($kind)
    incr count([[$inst getMaster] getName])
}
if {$total == 0} {
    error "hold_cells: no hold cell in $::env(DB)"
}
puts "hold cells: $total"
foreach key [lsort [array names count]] {
    puts [format "  %-20s %6d" $key $count($key)]
}
