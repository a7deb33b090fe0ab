# Feed points of the chip's bumps on the top's M9 straps, written as the
# [power] sources lines of signoff/jre_top.toml (make top-power-sources).
#
# The chip's bump array puts each rail's bumps 50 um apart in both
# directions, with the other rail's bumps halfway between them in x, and
# each bump sits on a 16 um pad. Every M9 strap of the rail that runs under
# a pad gets three feed points, at the pad's centre line and 6 um to either
# side.
read_db $::env(JRE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

set bump_pitch 50.0
set pad_half 8.0

set lines {}
foreach {net_name shift} {VDD 0.0 VSS 25.0} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } continue
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  if { ![llength $straps] } {
    error "power_sources: $net_name has no M9 strap"
  }
  set points {}
  for { set bump_x [expr { $bump_pitch / 2 + $shift }] } { $bump_x < $die_width } { set bump_x [expr { $bump_x + $bump_pitch }] } {
    for { set bump_y [expr { $bump_pitch / 2 }] } { $bump_y < $die_height } { set bump_y [expr { $bump_y + $bump_pitch }] } {
      foreach strap $straps {
        lassign $strap x low high
        if { abs($x - $bump_x) > $pad_half } continue
        foreach dy {-6.0 0.0 6.0} {
          set y [expr { $bump_y + $dy }]
          if { $y < $low || $y > $high } continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if { ![llength $points] } {
    error "power_sources: no feed point on $net_name"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "power_sources: $net_name [llength $points] feed points"
}
# The lines replace those between the two marker lines of the sign-off
# configuration named by JRE_SOURCES.
set begin "# BEGIN power sources, written by scripts/power_sources.tcl (make top-power-sources)"
set end "# END power sources"
set in [open $::env(JRE_SOURCES)]
set text [read $in]
close $in
set first [string first $begin $text]
set last [string first $end $text]
if { $first < 0 || $last < $first } {
  error "power_sources: $::env(JRE_SOURCES) has no marker lines"
}
set text "[string range $text 0 [expr { $first - 1 }]]$begin\n[join $lines \n]\n[string range $text $last end]"
set out [open $::env(JRE_SOURCES) w]
puts -nonewline $out $text
close $out
