# ----------------------------------------------------------------------------
# setup.tcl : technology set-up from the installed kit
# ----------------------------------------------------------------------------
# Run in openroad from the project root. Every list starts from what the
# platform gives and only removes or tightens. The files written to SETUP_DIR
# are plain Tcl, so Yosys sources the kit and cell lists too.

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  build/setup
if {[info exists ::env(SETUP_DIR)]} {
    set out_dir $::env(SETUP_DIR)
}
file mkdir $out_dir

proc fail {message} {
    puts stderr "setup.tcl: $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "the kit has no $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# RVT is the primary flavour (flops, clock gates, ties, taps and fill), as in
# the platform. Synthesis maps logic from LVT and RVT. SLVT is never mapped by
# synthesis and serves only timing repair on paths that LVT cannot close,
# within the specification's 25% of instances.
set vt_primary   R
set vt_synthesis {L R}
set vt_all       {R L SL}
set vt_name      {R RVT L LVT SL SLVT}
set slvt_limit_pct 25

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set lib_dir  $platform/lib/NLDM
set tech_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]

set cell_lefs {}
set cell_gds  {}
foreach vt $vt_all {
    lappend cell_lefs [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    lappend cell_gds  [need_file $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}

# Liberty by corner, with the platform's file dates
proc liberty_files {lib_dir vt corner} {
    set name [dict get $::vt_name $vt]
    set files {}
    foreach {group date suffix} {
        AO     211120 .lib.gz
        INVBUF 220122 .lib.gz
        OA     211120 .lib.gz
        SIMPLE 211120 .lib.gz
        SEQ    220123 .lib
    } {
        lappend files [need_file $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}${suffix}]
    }
    return $files
}

set corners {slow SS typical TT fast FF}
foreach {role corner} $corners {
    set cell_libs($role) {}
    foreach vt $vt_all {
        lappend cell_libs($role) {*}[liberty_files $lib_dir $vt $corner]
    }
}

set synth_libs {}
foreach vt $vt_synthesis {
    lappend synth_libs {*}[liberty_files $lib_dir $vt SS]
}
set synth_dff_lib [lindex [liberty_files $lib_dir $vt_primary SS] end]

# The macros have a typical view only, used at every corner under a 10%
# derate in the SDC. The block names its masters.
if {![info exists ::env(FLOW_BLOCK)]} {
    fail "FLOW_BLOCK must name the block's flow folder"
}
source $::env(FLOW_BLOCK)/macros.tcl
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [need_file $platform/lef/$macro.lef]
    lappend macro_libs [need_file $lib_dir/$macro.lib]
}

# ----------------------------------------------------------------------------
# Cell masters
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] $master
    }
}

proc matching {pattern} {
    set found [lsort [lsearch -all -inline -glob [dict keys $::masters] $pattern]]
    if {![llength $found]} {
        fail "no cell matches $pattern"
    }
    return $found
}

proc output_pins {name} {
    set pins {}
    foreach term [[dict get $::masters $name] getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
            lappend pins [$term getName]
        }
    }
    return [lsort $pins]
}

proc cell {base vt} {
    set name ${base}_ASAP7_75t_$vt
    if {![dict exists $::masters $name]} {
        fail "the kit has no cell $name"
    }
    return $name
}

# ----------------------------------------------------------------------------
# Don't-use list
# ----------------------------------------------------------------------------
# Each entry is a pattern and its reason. The patterns are expanded against
# the loaded LEFs, so an entry that matches nothing stops the set-up.
set dont_use_rules {
    *x1p*_ASAP7*  "barred by the platform: fractional drives with poor pin access"
    *xp*_ASAP7*   "barred by the platform: fractional drives with poor pin access"
    SDF*          "scan flops are placed by the scan swap only, never by mapping or repair"
    ICG*          "clock gates come from pre_clock_gate only, one per enable"
    DFFL*         "falling-edge flops: every register of the design is rising-edge"
    SDFL*         "falling-edge scan flops: every register of the design is rising-edge"
    DHLx*         "latches: the design holds none, so an inferred latch fails mapping"
    DLLx*         "latches: the design holds none, and no chain mixes clocks to need a lockup"
}

# A flop is usable only where a scan flop of the same drive takes its place
# pin for pin (D, CLK and the same output).
foreach name [matching DFF*] {
    if {![regexp {^DFF(H|L)Q?N?(x[0-9]+)_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
        lappend dont_use_rules $name "asynchronous set and reset, and no scan flop has them"
        continue
    }
    set twin SDF${edge}${drive}_ASAP7_75t_$vt
    if {![dict exists $masters $twin]} {
        lappend dont_use_rules $name "no scan flop $twin to swap it for"
    } elseif {[output_pins $name] ne [output_pins $twin]} {
        lappend dont_use_rules $name "its scan flop $twin has output [output_pins $twin], not [output_pins $name]"
    }
}

set dont_use {}
set dont_use_reason {}
foreach {pattern reason} $dont_use_rules {
    foreach name [matching $pattern] {
        if {![dict exists $dont_use_reason $name]} {
            dict set dont_use_reason $name $reason
            lappend dont_use $name
        }
    }
}

# Weak x1 drives stay usable. repair_design sizes the driver of every long
# net by slew and capacitance, so barring them would only cost area on the
# short nets that are most of the design.

proc usable {name} {
    if {[dict exists $::dont_use_reason $name]} {
        fail "$name is on a cell list but barred: [dict get $::dont_use_reason $name]"
    }
    return $name
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# The trees use LVT buffers, for an insertion delay well inside the 400 ps
# budget at the slow corner. The clock gate is the RVT ICG that the RTL
# instantiates, and the scan swap keeps it.
set clock_buffers {}
foreach base {BUFx4 BUFx8 BUFx12 BUFx16f} {
    lappend clock_buffers [usable [cell $base L]]
}
set clock_root_buffer [usable [cell BUFx24 L]]
set clock_inverters {}
foreach base {CKINVDCx8 CKINVDCx12 CKINVDCx16 CKINVDCx20} {
    lappend clock_inverters [usable [cell $base L]]
}
set clock_gate [cell ICGx1 R]

# ----------------------------------------------------------------------------
# Hold-fix cells
# ----------------------------------------------------------------------------
# RVT buffers, which give the most delay for their area among the cells that
# are not barred (the HB delay cells fall under the platform's *xp* bar).
set hold_buffers {}
foreach base {BUFx2 BUFx3} {
    lappend hold_buffers [usable [cell $base R]]
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------
proc of_type {type vt} {
    set found {}
    dict for {name master} $::masters {
        if {[$master getType] eq $type && [string match *_ASAP7_75t_$vt $name]} {
            lappend found $name
        }
    }
    if {![llength $found]} {
        fail "no $type cell in flavour $vt"
    }
    return [lsort $found]
}

# Fill and decap by LEF class, widest first for the filler placer. DECAPx2b
# stays out, as it is out of the platform's fill list.
proc by_width {names} {
    set sized {}
    foreach name $names {
        lappend sized [list [[dict get $::masters $name] getWidth] $name]
    }
    set sorted {}
    foreach pair [lsort -integer -decreasing -index 0 $sized] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

set spacers [of_type CORE_SPACER $vt_primary]
set fillers [by_width [lsearch -all -inline -glob $spacers FILLER*]]
set decaps  [by_width [lsearch -all -inline -not -glob [lsearch -all -inline -glob $spacers DECAP*] DECAPx2b*]]

# The tap doubles as the endcap, as in the platform. Its 25 um pitch keeps
# every cell within the 30 um that sign-off allows.
set tap_cell     [lindex [lsearch -all -inline -glob [of_type CORE_WELLTAP $vt_primary] TAPCELL_ASAP7*] 0]
set tap_distance 25

set tie_high [lindex [of_type CORE_TIEHIGH $vt_primary] 0]
set tie_low  [lindex [of_type CORE_TIELOW $vt_primary] 0]

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------
# Repair targets in ps beyond zero slack, for repair_timing -setup_margin and
# -hold_margin. Each stage keeps what the later stages are expected to take.
#
# Placement, setup 50: clocks are ideal until the tree, which may place a
#   launch and a capture register up to 47 ps apart (the port window) and
#   adds the clock gates' own delay to gated branches.
# Placement, hold 0: hold is not repaired on ideal clocks.
# Clock tree, setup 30: global routes replace the placement estimate. The
#   specification allows 25 ps between global-route and sign-off WNS, and
#   5 ps more covers the hold buffers still to come.
# Clock tree, hold 15: routing the tree moves its skew after repair, and a
#   session that reads one SPEF for every corner misreads fast-corner hold
#   by about 6 ps. The SDC's 8 ps uncertainty comes on top.
# Global route, setup 15: hold buffers, fill and the detailed routes follow.
# Global route, hold 10: detailed routes shorten some data nets.
# Detailed route, setup 5 and hold 5: only extraction and the sign-off
#   session's own reading remain.
set margins {
    place    {setup 50 hold 0}
    cts      {setup 30 hold 15}
    grt      {setup 15 hold 10}
    drt      {setup  5 hold  5}
}

# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
# The table lives in setup_rc.tcl, which the correlation step rewrites. The
# clock estimate is that of M5, the middle of the clock layers (M4 to M7),
# in place of the platform's 51 ohm/um, which is an M2 figure.
source [file join [file dirname [info script]] setup_rc.tcl]

set rc_lines {}
foreach {layer resistance capacitance source} $rc_layers {
    if {$capacitance eq "-"} {
        lappend rc_lines [format "set_layer_rc -layer %-3s -resistance %s" $layer $resistance]
    } else {
        lappend rc_lines [format "set_layer_rc -layer %-3s -resistance %s -capacitance %s" $layer $resistance $capacitance]
    }
}
foreach {via resistance source} $rc_vias {
    lappend rc_lines [format "set_layer_rc -via   %-3s -resistance %s" $via $resistance]
}
foreach {kind resistance capacitance source} $rc_wires {
    lappend rc_lines [format "set_wire_rc -%-6s -resistance %s -capacitance %s" $kind $resistance $capacitance]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
proc write_file {path banner lines} {
    set channel [open $path.tmp w]
    puts $channel "# [string repeat - 76]"
    puts $channel "# [file tail $path] : $banner"
    puts $channel "# [string repeat - 76]"
    puts $channel "# Written by flow/lib/setup.tcl from the installed kit. Do not edit."
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    file rename -force $path.tmp $path
}

proc one_per_line {name values} {
    set lines [list "set $name \{"]
    foreach value $values {
        lappend lines "    $value"
    }
    lappend lines "\}"
    return $lines
}

set lines {"namespace eval ::setup {}"}
foreach name {platform tech_lef vt_primary slvt_limit_pct synth_dff_lib} {
    lappend lines [list set ::setup::$name [set $name]]
}
foreach name {vt_synthesis vt_all macros} {
    lappend lines [list set ::setup::$name [set $name]]
}
foreach name {cell_lefs cell_gds macro_lefs macro_libs synth_libs} {
    lappend lines {*}[one_per_line ::setup::$name [set $name]]
}
foreach {role corner} $corners {
    lappend lines {*}[one_per_line ::setup::cell_libs($role) $cell_libs($role)]
}
write_file $out_dir/kit.tcl "kit views by flavour and corner" $lines

set lines {"namespace eval ::setup {}" "set ::setup::dont_use {}"}
set previous ""
foreach name $dont_use {
    set reason [dict get $dont_use_reason $name]
    if {$reason ne $previous} {
        lappend lines "" "# $reason"
        set previous $reason
    }
    lappend lines "lappend ::setup::dont_use $name"
}
lappend lines ""
foreach name {clock_buffers clock_inverters hold_buffers fillers decaps} {
    lappend lines {*}[one_per_line ::setup::$name [set $name]]
}
foreach name {clock_root_buffer clock_gate tap_cell tap_distance tie_high tie_low} {
    lappend lines [list set ::setup::$name [set $name]]
}
write_file $out_dir/cells.tcl "cell lists of the technology set-up" $lines

set lines {"namespace eval ::setup {}"}
foreach {stage values} $margins {
    dict for {kind value} $values {
        lappend lines [format "set ::setup::margin(%s,%s) %3d" $stage $kind $value]
    }
}
write_file $out_dir/margins.tcl "setup and hold repair margins by stage, ps" $lines

write_file $out_dir/rc.tcl "layer and wire RC for estimates" $rc_lines

puts "setup.tcl: [llength $dont_use] cells barred, lists written to $out_dir"
