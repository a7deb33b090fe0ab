# CORE CLOCK TRUNK
# The tree builder's H-tree for clk_core lands its buffers over the banks,
# which cover most of the die, and legalization pulls them into the spine
# and channels at uneven distances: the top's flops were clocked from 249 to
# 722 ps. The trunk runs instead from the spine centre east and west along
# the spine, in two balanced levels, to a tap at the middle of each bank
# column. Each of the core's clock sinks hangs on the tap of its column, and
# the tree builder then builds only below the taps and the clock gates.
source [file join [file dirname [info script]] geometry.tcl]
source [file join $::env(JRE_HOOKS) cts_pre.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set geometry [jre_top_geometry]
set dbu [dict get $geometry dbu]
set spine_y [expr { ([dict get $geometry spine_bottom] + [dict get $geometry spine_top]) / 2 }]
set half_bank [expr { [dict get $geometry bank_width] / 2 }]
set taps_x {}
foreach column [dict get $geometry columns] {
  lappend taps_x [expr { $column + $half_bank }]
}
set master [$db findMaster $::env(JRE_TRUNK_BUFFER)]

proc jre_trunk_buffer { block master name x y input } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# SINKS BY COLUMN
set root [$block findNet clk_core]
set sinks {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } continue
  lassign [$iterm getAvgXY] ok x y
  set best 0
  for { set column 1 } { $column < 4 } { incr column } {
    if { abs($x - [lindex $taps_x $column]) < abs($x - [lindex $taps_x $best]) } {
      set best $column
    }
  }
  lappend sinks [list $iterm $best]
}

# TRUNK
set centre_x [expr { ([lindex $taps_x 1] + [lindex $taps_x 2]) / 2 }]
set centre [jre_trunk_buffer $block $master clk_core_trunk_centre $centre_x $spine_y $root]
set west [jre_trunk_buffer $block $master clk_core_trunk_west \
  [expr { ([lindex $taps_x 0] + [lindex $taps_x 1]) / 2 }] $spine_y $centre]
set east [jre_trunk_buffer $block $master clk_core_trunk_east \
  [expr { ([lindex $taps_x 2] + [lindex $taps_x 3]) / 2 }] $spine_y $centre]
# Each column has two taps. The clock gates hang straight on the second,
# with no tree, so the gate and the tree behind it stand in for the tree
# that the first tap's flops get. On one tap with the flops, the gated flops
# came 330 ps after the others.
set tap_nets {}
set gate_nets {}
foreach column {0 1 2 3} feed [list $west $west $east $east] {
  lappend tap_nets [jre_trunk_buffer $block $master clk_core_tap_$column \
    [lindex $taps_x $column] $spine_y $feed]
  lappend gate_nets [jre_trunk_buffer $block $master clk_core_gate_tap_$column \
    [lindex $taps_x $column] $spine_y $feed]
}

set counts {0 0 0 0}
set gates {0 0 0 0}
foreach sink $sinks {
  lassign $sink iterm column
  $iterm disconnect
  if { [regexp {^ICG} [[[$iterm getInst] getMaster] getName]] } {
    $iterm connect [lindex $gate_nets $column]
    lset gates $column [expr { [lindex $gates $column] + 1 }]
  } else {
    $iterm connect [lindex $tap_nets $column]
    lset counts $column [expr { [lindex $counts $column] + 1 }]
  }
}
puts "jre trunk: clk_core taps at x [join [lmap x $taps_x { format %.1f [expr { $x / double($dbu) }] }] {, }] um,\
  sinks $counts, clock gates $gates"

# TREES BELOW THE TAPS
# With -clk_nets the tree builder builds only the nets named, so every clock
# gate's output net is named too, and the roots of clk_ctl and clk_pt.
set clock_nets [lmap net $tap_nets { $net getName }]
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } continue
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated ne "NULL" } {
    lappend clock_nets [$gated getName]
  }
}
lappend clock_nets clk_ctl clk_pt
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
puts "jre trunk: the tree builder builds [llength $clock_nets] clock nets"
