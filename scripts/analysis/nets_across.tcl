# ----------------------------------------------------------------------------
# nets_across.tcl : nets whose pins lie on both sides of a vertical cut
# ----------------------------------------------------------------------------
# Run as: DB=odb CUT=x_um openroad -no_splash -exit scripts/analysis/nets_across.tcl
# Counts the signal nets with pins (or port pins) west and east of x = CUT,
# split by whether each side holds a fixed object (macro or port), and names
# the drivers of the nets whose west side holds standard cells only.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cx [expr {$::env(CUT)*$dbu}]
array set cat {}
array set drv {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wfix 0; set wstd 0; set efix 0; set estd 0; set xs {}
  set wnames {}
  foreach it [$net getITerms] {
    lassign [$it getAvgXY] f x y
    if {!$f} continue
    set inst [$it getInst]
    set fixed [[$inst getMaster] isBlock]
    if {$x < $cx} { if {$fixed} {incr wfix} else {incr wstd; lappend wnames [$inst getName]} } else { if {$fixed} {incr efix} else {incr estd} }
  }
  foreach bt [$net getBTerms] {
    foreach bp [$bt getBPins] { foreach b [$bp getBoxes] { set x [expr {([$b xMin]+[$b xMax])/2}]; if {$x < $cx} {incr wfix} else {incr efix} } }
  }
  if {($wfix+$wstd)==0 || ($efix+$estd)==0} continue
  incr total
  set k "[expr {$wfix?"Wfix":"Wstd"}]-[expr {$efix?"Efix":"Estd"}]"
  if {[$net getSigType] eq "CLOCK"} {set k clock}
  incr cat($k)
  if {$k eq "Wstd-Estd" || $k eq "Wstd-Efix"} {
    # name the driver
    set d "?"
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set d [[$it getInst] getName]; break } }
    regsub -all {\\?\[[0-9]+\\?\]} $d {[]} d
    regsub {^(u_[a-z_]+\.[a-zA-Z_]+).*} $d {\1} d
    regsub {^(_|net|hold|rebuffer|split|max_cap|wire|place|clone|input|output|load_slew)[0-9_a-z]*} $d {\1*} d
    incr drv($k:$d)
  }
}
puts "cut $::env(CUT): $total nets"
foreach k [lsort [array names cat]] { puts "  $k $cat($k)" }
set l {}
foreach k [array names drv] { lappend l [list $drv($k) $k] }
foreach e [lrange [lsort -integer -decreasing -index 0 $l] 0 35] { puts [format "%6d %s" {*}$e] }
