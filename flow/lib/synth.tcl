# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis at the slow corner
# ----------------------------------------------------------------------------
# Run as yosys -c flow/lib/synth.tcl from the project root, with SYNTH_TOP,
# SYNTH_FILES, SYNTH_PERIOD (ps) and SYNTH_OUT set by flow/lib/synth.mk.
yosys -import

source build/setup/kit.tcl
source build/setup/cells.tcl

set top      $::env(SYNTH_TOP)
set files    $::env(SYNTH_FILES)
set period   $::env(SYNTH_PERIOD)
set out      $::env(SYNTH_OUT)
set work_dir build/synth
file mkdir $work_dir [file dirname $out]

set dont_use_args {}
foreach name $::setup::dont_use {
    lappend dont_use_args -dont_use $name
}

set liberty_args {}
foreach lib $::setup::synth_libs {
    lappend liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells and macros are black boxes from their Liberty, so that the RTL's
# wrappers bind to the macros and never to a simulation model.
foreach lib [concat $::setup::synth_libs $::setup::macro_libs] {
    read_liberty -lib $lib
}

# pre_clock_gate is written as the gate's function for simulation. It stays a
# black box here and becomes the kit's ICG below.
read_slang --threads 4 --top $top --blackboxed-module pre_clock_gate {*}$files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder map and no early ABC pass: the final ABC run maps every adder and
# comparator for delay, and carry chains use Kogge-Stone lookahead.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# Clock gates
techmap -map flow/lib/synth_clock_gate.v
select -assert-none t:pre_clock_gate

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names, one bit per cell, so that equivalence and
# the SDC's crossing exceptions can find them.
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $::setup::synth_dff_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
setundef -zero

# The ABC environment: a port-sized driver and a load of about four inputs.
set constraints $work_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$::setup::vt_primary"
puts $channel "set_load 3.9"
close $channel

# Standard-cell mapping with delay targets, then buffering and sizing. The
# default &nf script of abc maps for area and left the replay scan 130 ps
# short of the period at synthesis.
abc -D $period -constr $constraints -script flow/lib/synth_abc.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}[list $::setup::tie_high H] -locell {*}[list $::setup::tie_low L]
insbuf -buf BUFx2_ASAP7_75t_$::setup::vt_primary A Y

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
tee -o $work_dir/check.txt check -assert -mapped
set stat_libs $liberty_args
lappend stat_libs -liberty $::setup::synth_dff_lib
foreach lib $::setup::macro_libs {
    lappend stat_libs -liberty $lib
}
tee -q -o $work_dir/stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out

# ----------------------------------------------------------------------------
# Cell-count report
# ----------------------------------------------------------------------------
# Buffers and ties are left out of the logic count, as sign-off counts it.
set channel [open $work_dir/stat.txt r]
set stat [read $channel]
close $channel

set count(all) 0
foreach kind {buffer tie flop gate macro slvt} {
    set count($kind) 0
}
set area ""
foreach line [split $stat \n] {
    if {[regexp {Chip area for module '[^']*': ([0-9.]+)} $line -> value]} {
        set area $value
    }
    if {![regexp {^\s+([0-9]+)\s+[0-9.E+-]+\s+([A-Za-z0-9_]+)$} $line -> number cell]} {
        continue
    }
    if {![string match *_ASAP7_75t_* $cell] && ![string match fakeram* $cell]} {
        continue
    }
    incr count(all) $number
    switch -glob $cell {
        BUF*      { incr count(buffer) $number }
        TIE*      { incr count(tie) $number }
        DFF*      { incr count(flop) $number }
        ICG*      { incr count(gate) $number }
        fakeram*  { incr count(macro) $number }
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr count(slvt) $number
    }
}
if {$area eq "" || $count(all) == 0} {
    error "synth.tcl: no cell count or area in $work_dir/stat.txt"
}

set logic [expr {$count(all) - $count(macro) - $count(buffer) - $count(tie)}]
set cells [expr {$count(all) - $count(macro)}]
set summary [list \
    [format "%-34s %10d" "instances" $count(all)] \
    [format "%-34s %10d" "standard cells" $cells] \
    [format "%-34s %10d" "standard cells less buffers and ties" $logic] \
    [format "%-34s %10d" "buffers" $count(buffer)] \
    [format "%-34s %10d" "ties" $count(tie)] \
    [format "%-34s %10d" "flops" $count(flop)] \
    [format "%-34s %10d" "clock gates" $count(gate)] \
    [format "%-34s %10d" "macros" $count(macro)] \
    [format "%-34s %10.1f" "SLVT share of cells (%)" [expr {100.0 * $count(slvt) / $cells}]] \
    [format "%-34s %10.1f" "area, cells and macros (um2)" $area]]

set report [file rootname $out].stat
set channel [open $report w]
puts $channel "# [string repeat - 76]"
puts $channel "# [file tail $report] : cell counts of the synthesised netlist"
puts $channel "# [string repeat - 76]"
puts $channel "# Written by flow/lib/synth.tcl."
puts $channel [join $summary \n]
puts $channel ""
puts $channel $stat
close $channel
puts [join $summary \n]
