# CORE CLOCK TRUNK
# The tree builder's H-tree for clk_core lands its buffers over the banks,
# which cover most of the die, and legalization pulls them into the spine
# and channels at uneven distances: the top's flops were clocked from 249 to
# 722 ps. The trunk runs instead from a buffer at the clock port to the
# spine centre, and from there east and west along the spine to each bank
# column: a repeater 100 um out on each side, a driver per column 200 um
# out, and at each column a tap for the registers, a tap for the clock gates
# and the banks' clock buffers (cts_post_top.tcl), all on the column
# driver's net. The tree builder then builds only below the
# taps and the clock gates.
source [file join [file dirname [info script]] geometry.tcl]
source [file join $::env(JRE_HOOKS) cts_pre.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set geometry [jre_top_geometry]
set dbu [dict get $geometry dbu]
set spine_y [expr { ([dict get $geometry spine_bottom] + [dict get $geometry spine_top]) / 2 }]
set half_bank [expr { [dict get $geometry bank_width] / 2 }]
set taps_x {}
foreach column [dict get $geometry columns] {
  lappend taps_x [expr { $column + $half_bank }]
}
set master [$db findMaster $::env(JRE_TRUNK_BUFFER)]

# The trunk's wires get twice the spacing on the layers that the clock
# routes on, and neither repair nor the tree builder may buffer them: on the
# fifth routed top the trunk ran on M4 at default width, and 120 to 140 ps
# of the 335 ps to a bank's clock pin was wire. Their width stays the
# layer's own. M4 to M7 allow only the widths of their width tables (0.024,
# 0.12 um and up on M4 and M5; 0.032, 0.16 um and up on M6 and M7) and only
# rectangles: at twice the width, the detailed router of make signoff at
# 10348f5 stopped on 89 violations, every one on a trunk net (rect-only
# shapes at the vias on M4 and M5, spacing on M4), and ran on at 89 for its
# last passes.
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr { [$layer getWidth] / double($dbu) }]
  lappend spacings $name [expr { $::env(JRE_TRUNK_SPACING) * [$layer getSpacing] / double($dbu) }]
}
create_ndr -name jre_trunk -width $widths -spacing $spacings

proc jre_trunk_net { net } {
  assign_ndr -ndr jre_trunk -net [$net getName]
  lappend ::jre_trunk_nets $net
}
set ::jre_trunk_nets {}

proc jre_trunk_buffer { block master name x y input } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  jre_trunk_net $net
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
# The centre of the spine lies in the pass-through fence. One centre buffer
# outside the fence was legalized to its east edge (413.4 um against 407.6
# um) in make signoff at 9322639 and 83b6ef8, so the west half of the trunk
# ran about 14 um longer and its column drivers were clocked 11 ps after
# those of the east. Two centre buffers, one at each edge of the fence
# (c20e8d4), loaded the port's driving cell twice and brought every bank
# pin about 20 ps later. So the one centre buffer joins the fence's group
# and is placed at the fence's centre, where the legalizer keeps it inside
# the fence, next to the pass-through cells (the fence is about 60 % full),
# and the two halves start from the same point.
jre_trunk_net $root
set fence [$block findRegion pass_through]
set fence_group [$block findGroup pass_through]
if { $fence eq "NULL" || [llength [$fence getBoundaries]] != 1 || $fence_group eq "NULL" } {
  jre_fail trunk "no pass_through region of one box with its group"
}
set fence_box [lindex [$fence getBoundaries] 0]
set centre_x [expr { ([$fence_box xMin] + [$fence_box xMax] - [$master getWidth]) / 2 }]
set west_x [expr { ([lindex $taps_x 0] + [lindex $taps_x 1]) / 2 }]
set east_x [expr { ([lindex $taps_x 2] + [lindex $taps_x 3]) / 2 }]

# PORT BUFFER
# The port's driving cell in the constraints (a BUFx4 at RVT) drove the 90 um
# of wire from the south edge to the centre buffer itself: in make signoff
# at a06280e the clock reached the centre buffer's input 44.9 ps after its
# edge at the slow corner, with 106.3 ps of slew. A buffer of the trunk's
# master at the port takes that wire over. On that run's routed top, with
# the placement estimate of parasitics, it brought every bank's clock pin
# and every tap 8.2 ps earlier.
set port [$block findBTerm clk_core]
if { $port eq "NULL" } {
  jre_fail trunk "no port clk_core"
}
set port_box [$port getBBox]
set core [$block getCoreArea]
set port_x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], \
  ([$port_box xMin] + [$port_box xMax] - [$master getWidth]) / 2)) }]
set port_y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], \
  ([$port_box yMin] + [$port_box yMax] - [$master getHeight]) / 2)) }]
set port_net [jre_trunk_buffer $block $master clk_core_port_buffer $port_x $port_y $root]
puts [format "jre trunk: port buffer at x %.3f um, y %.3f um" [expr { $port_x / double($dbu) }] \
  [expr { $port_y / double($dbu) }]]
set centre [jre_trunk_buffer $block $master clk_core_trunk_centre $centre_x $spine_y $port_net]
$fence_group addInst [$block findInst clk_core_trunk_centre]
set west [jre_trunk_buffer $block $master clk_core_trunk_west [expr { ($centre_x + $west_x) / 2 }] $spine_y $centre]
set east [jre_trunk_buffer $block $master clk_core_trunk_east [expr { ($centre_x + $east_x) / 2 }] $spine_y $centre]

# Each column has its own driver, so that a driver's net spans 100 um and
# not the 200 um of two columns, and on it three kinds of load: the tap of
# the registers, the tap of the clock gates, which hang on it with no tree
# so that the gate and the tree behind it stand in for the tree that the
# first tap's registers get, and the two banks' clock buffers.
set tap_nets {}
set gate_nets {}
foreach column {0 1 2 3} feed [list $west $west $east $east] x [list $west_x $west_x $east_x $east_x] {
  set driver [jre_trunk_buffer $block $master clk_core_column_$column $x $spine_y $feed]
  lappend tap_nets [jre_trunk_buffer $block $master clk_core_tap_$column [lindex $taps_x $column] $spine_y $driver]
  lappend gate_nets [jre_trunk_buffer $block $master clk_core_gate_tap_$column [lindex $taps_x $column] $spine_y $driver]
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
# The tree builder builds below the taps, so their nets are its to buffer.
foreach net $::jre_trunk_nets {
  if { $net ni [concat $tap_nets $gate_nets] } {
    $net setDoNotTouch 1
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
