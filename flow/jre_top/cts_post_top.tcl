# AFTER THE TOP'S CLOCK TREE
# Two delays that the tree builder cannot give, since it builds each net
# that clock_trunk.tcl names on its own, are added here by chains of buffers,
# each as long as brings a mean arrival at the slow corner to the one it is
# measured against. The chains are cells only, while the trunk's delay is
# partly wire, so at the fast corner the chains' groups come early (clk_ctl
# by 54.3 ps in make signoff at 83b6ef8), and hold repair covers it. Then the
# constraints are read again and timing is repaired (flow/common/cts_post.tcl).
#
# 1. The banks' flops are clocked the bank's own insertion after its clock
#    pin, and the top's registers must meet them there. Every group of the
#    top's registers (those behind one clock gate, and those on a column's
#    tap) gets a chain ahead of it until its mean meets the mean of the
#    banks' clock pins plus the mean, after the pin, of the bank's flops
#    that launch its outputs, less JRE_BANK_CLOCK_AHEAD, which sets them a
#    little ahead of those flops (cts_route.mk says why). Balanced per tap
#    instead, to the latest tap, the fifth routed top's registers spread
#    from 450 to 603 ps.
# 2. clk_ctl is divided from clk_core outside the block and timed with it
#    (func constraints). On the first routed top its registers were clocked
#    351.6 ps before clk_core's, and the clk_ctl to clk_core paths in u_csr
#    missed hold by up to 37 ps at the fast corner. clk_ctl's root gets a
#    chain until its mean meets clk_core's.
set ::jre_top_hooks [file dirname [file normalize [info script]]]
source [file join $::env(JRE_HOOKS) checks.tcl]
# The stage reads the constraints that the flow wrote, which lack the mean
# arrival procedures that the project's SDC sources.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::jre_strong [[ord::get_db] findMaster $::env(JRE_TRUNK_BUFFER)]
set ::jre_delay [[ord::get_db] findMaster $::env(JRE_CTL_DELAY_BUFFER)]
if { $::jre_strong eq "NULL" || $::jre_delay eq "NULL" } {
  jre_fail cts "no master $::env(JRE_TRUNK_BUFFER) or $::env(JRE_CTL_DELAY_BUFFER)"
}

# A buffer between the net and all its loads but the banks' clock buffers,
# placed at the first load.
proc jre_delay_buffer { block net_name master } {
  set root [$block findNet $net_name]
  if { $root eq "NULL" } {
    jre_fail cts "no net $net_name"
  }
  set index [incr ::jre_delay_count]
  set buffer [odb::dbInst_create $block $master "clk_delay_$index"]
  set net [odb::dbNet_create $block "clk_delay_${index}_net"]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && ![string match jre_bank_clkbuf_* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    jre_fail cts "$net_name drives no cell"
  }
  lassign [[lindex $loads 0] getAvgXY] ok x y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set ::jre_delay_count 0

# The group of a register's clock pin: a far-sink buffer fed from a tap
# (FAR GROUPS below), the cell on a gate tap above it (a clock gate, or a
# buffer that the tree builder put ahead of several), looking through the
# balancing chains, or else the register tap net that it hangs under; ""
# for none.
set ::jre_far_groups [dict create]
proc jre_group_of { iterm } {
  set net [$iterm getNet]
  set head [$iterm getInst]
  for { set level 0 } { $level < 60 && $net ne "NULL" } { incr level } {
    if { [regexp {^clk_core_gate_tap_[0-3]_net$} [$net getName]] } {
      return [$head getName]
    }
    if { [regexp {^clk_core_tap_[0-3]_net$} [$net getName]] } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [dict exists $::jre_far_groups [$inst getName]] } {
      return [$inst getName]
    }
    if { ![string match clk_delay_* [$inst getName]] } {
      set head $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean slow-corner arrival in ps of the registers of each group (a clock
# gate's name, a tap net, clk_core, clk_ctl) and of the banks' clock pins
# (bank_pins).
proc jre_means {} {
  estimate_parasitics -placement
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } continue
      set ps [expr { [dict get $corners slow] * 1e12 }]
      set groups [list $clock]
      if { $clock eq "clk_core" } {
        set group [jre_group_of [sta::sta_to_db_pin $pin]]
        if { $group ne "" } {
          lappend groups $group
        }
      }
      foreach group $groups {
        dict set sums $group [expr { ([dict exists $sums $group] ? [dict get $sums $group] : 0) + $ps }]
        dict incr counts $group
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "jre_bank" } continue
    set pin [get_pins [$inst getName]/clk_core]
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $corners clk_core slow] } {
      jre_fail cts "clk_core does not reach [$inst getName]/clk_core"
    }
    dict set sums bank_pins [expr { ([dict exists $sums bank_pins] ? [dict get $sums bank_pins] : 0) \
      + [dict get $corners clk_core slow] * 1e12 }]
    dict incr counts bank_pins
  }
  set means {}
  dict for {group sum} $sums {
    dict set means $group [expr { $sum / [dict get $counts $group] }]
  }
  return $means
}

# One more buffer at the head of a group's chain: between the group's feed
# net and the pins that the group now takes from it, placed at their centre.
proc jre_group_buffer { block group master } {
  lassign [dict get $::jre_groups $group] feed heads
  set index [incr ::jre_delay_count]
  set buffer [odb::dbInst_create $block $master "clk_delay_$index"]
  set net [odb::dbNet_create $block "clk_delay_${index}_net"]
  $net setSigType CLOCK
  set sx 0
  set sy 0
  foreach iterm $heads {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($sx / [llength $heads]) }] [expr { round($sy / [llength $heads]) }]
  $buffer setPlacementStatus PLACED
  dict set ::jre_groups $group [list $feed [list [$buffer findITerm A]]]
}

# Chains at the head of the nets of groups {net group}, so that each
# group's mean meets the target group's. The first buffer of a chain (the
# one that ends up driving the loads) is strong, the rest are small; the
# small ones' step is measured on the second and third. A group left more
# than 30 ps off is reported, and the clock tree check judges the result.
proc jre_balance { block groups target } {
  set means [jre_means]
  set todo {}
  foreach entry $groups {
    lassign $entry net group
    if { ![dict exists $means $group] || ![dict exists $means $target] } {
      jre_fail cts "no registers measured for $group or $target"
    }
    puts [format "jre cts: %s %.1f ps, %s %.1f ps" $group [dict get $means $group] $target [dict get $means $target]]
    if { [dict get $means $target] - [dict get $means $group] > 20 } {
      lappend todo $entry
    }
  }
  if { [llength $todo] == 0 } {
    return
  }
  foreach entry $todo {
    jre_delay_buffer $block [lindex $entry 0] $::jre_strong
    jre_delay_buffer $block [lindex $entry 0] $::jre_delay
  }
  set first [jre_means]
  foreach entry $todo {
    jre_delay_buffer $block [lindex $entry 0] $::jre_delay
  }
  set second [jre_means]
  foreach entry $todo {
    lassign $entry net group
    set step [expr { [dict get $second $group] - [dict get $first $group] }]
    set gap [expr { [dict get $second $target] - [dict get $second $group] }]
    if { $step <= 1 } {
      jre_fail cts [format "a buffer on %s moved its registers by %.1f ps" $net $step]
    }
    set more [expr { max(0, int(round($gap / $step))) }]
    if { $more > 80 } {
      jre_fail cts [format "%s would need %d more buffers of %.1f ps" $net $more $step]
    }
    for { set i 0 } { $i < $more } { incr i } {
      jre_delay_buffer $block $net $::jre_delay
    }
    puts [format "jre cts: %s gets %d buffers after its first three, %.1f ps each" $net $more $step]
  }
  set final [jre_means]
  foreach entry $todo {
    lassign $entry net group
    set gap [expr { [dict get $final $group] - [dict get $final $target] }]
    puts [format "jre cts: %s now %+.1f ps from %s" $group $gap $target]
    if { abs($gap) > 30 } {
      puts "jre cts: warning, $group stays more than 30 ps from $target"
    }
  }
}

# BANK CLOCK PINS
# A bank's flops are clocked about 226 to 296 ps after its clock pin (the
# routed bank at the slow corner). Hung at the leaf level of the top's tree
# (flow/common/cts_post.tcl), the first routed top's bank flops came 92 to
# 233 ps after the top's, and fed from the column's tap they were the latest
# sinks of the fifth routed top (634 ps). So each bank's clock pin gets a
# strong buffer of its own at the level of the taps, fed from the column's
# driver, and placed in the spine at the pin.
set kept {}
foreach entry $::jre_macro_clock_pins {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  if { [[$inst getMaster] getName] ne "jre_bank" } {
    lappend kept $entry
    continue
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  foreach column {0 1 2 3} {
    set tap [$block findInst clk_core_tap_$column]
    if { $tap eq "NULL" } {
      jre_fail cts "no clk_core_tap_$column"
    }
    lassign [$tap getLocation] tx ty
    if { $best eq "" || abs($tx - $px) < $best_distance } {
      set best $tap
      set best_distance [expr { abs($tx - $px) }]
    }
  }
  lassign [$best getLocation] tx ty
  set buffer [odb::dbInst_create $block $::jre_strong "jre_bank_clkbuf_$inst_name"]
  set net [odb::dbNet_create $block "jre_bank_clknet_$inst_name"]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  $feed setDoNotTouch 0
  [$buffer findITerm A] connect $feed
  $feed setDoNotTouch 1
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $px $ty
  $buffer setPlacementStatus PLACED
  assign_ndr -ndr jre_trunk -net [$net getName]
  $net setDoNotTouch 1
  puts [format "jre cts: %s/%s on its own %s fed from %s, %.1f um along the spine" $inst_name $pin_name \
    [$::jre_strong getName] [$feed getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
set ::jre_macro_clock_pins $kept

# CLOCK GATES ON THEIR NEAREST GATE TAP
# clock_trunk.tcl hangs each clock gate on the gate tap of the column
# nearest to it where placement left it, but the tree builder moves a gate
# towards the registers that it clocks: in make signoff at 9322639,
# u_evict_merge0.u_out_gate and u_skid_gate went from x = 204 um (98 um from
# the tap of column 0, 103 um from that of column 1) to 255 to 261 um, and
# u_evict_merge1's two from 393 to 452 to 455 um. The tree builder's repair
# of long clock wires then put one buffer (wire9219) between gate tap 0 and
# ten gates, up to 133 um away, and the ten became one group, balanced on
# their mean. The two far gates' registers came 25 to 35 ps after the top's
# mean in the routed top (492.4 ps, the latest register behind no far-sink
# buffer), while the tree stage's estimate had them 9 ps early. So each gate
# is hung, by where the tree builder left it, on the nearest gate tap
# itself, and a buffer that is left driving nothing goes; each gate is then
# a group of its own.
proc jre_from_gate_tap { net } {
  for { set level 0 } { $level < 20 && $net ne "NULL" } { incr level } {
    if { [regexp {^clk_core_gate_tap_[0-3]_net$} [$net getName]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set rehung 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if { $net eq "NULL" || ![jre_from_gate_tap $net] } {
    puts "jre cts: [$inst getName] is not fed from a gate tap and stays"
    continue
  }
  lassign [$clock getAvgXY] ok x y
  set best ""
  foreach column {0 1 2 3} {
    lassign [[$block findInst clk_core_gate_tap_$column] getLocation] tx ty
    set distance [expr { (abs($tx - $x) + abs($ty - $y)) / double([$block getDbUnitsPerMicron]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [$block findNet clk_core_gate_tap_${column}_net]
      set best_distance $distance
    }
  }
  if { $net eq $best } continue
  $clock disconnect
  $clock connect $best
  incr rehung
  puts [format "jre cts: %s from %s to %s, %.1f um away" [$inst getName] [$net getName] [$best getName] $best_distance]
}
set removed 1
set removed_buffers 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } continue
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || ![jre_from_gate_tap [[$inst findITerm A] getNet]] } continue
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr removed_buffers
    }
  }
}
puts "jre cts: $rehung clock gates hung on another gate tap, $removed_buffers clock buffers left driving nothing removed"

# FAR SINKS
# The tree builder hangs a small group of registers that stands apart on the
# nearest branch of its tree, however far: on the fourth routed top,
# clkbuf_3_5_0_clk_core_tap_2_net ran 134 um to seven of u_evict_merge2's
# registers, and four more of its nets 90 to 100 um to registers of
# u_dispatch and u_core_reset_tree. Their clock slew was 65 to 186 ps at
# every corner against sign-off's 60 ps, all of it in the wire, and a sink
# 58.6 um from its driver had 58.8 ps. On every net that a buffer of the
# tree builder drives and that has a register or clock gate more than
# JRE_CLOCK_FAR_SINK um from the driver, the clock pins more than half that
# far are grouped, each group within JRE_CLOCK_GROUP um of its farthest
# pin, and each group gets a buffer of the driver's master at its centre,
# fed from the net. The tree's own buffers stay where the tree builder hung
# them, so its levels keep their balance. A clock pin that stays more than
# JRE_CLOCK_FAR_SINK um from its driver afterwards fails the stage.
proc jre_sink_distance { block driver iterm } {
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok x y
  return [expr { (abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron]) }]
}
proc jre_split_far_sinks { block far group_size } {
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } continue
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } continue
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" } continue
      set distance [jre_sink_distance $block $driver $iterm]
      lappend loads [list $distance $iterm]
      set farthest [expr { max($farthest, $distance) }]
    }
    if { $farthest <= $far } continue
    # The sinks beyond half the limit are grouped, farthest first.
    set left {}
    foreach entry [lsort -real -decreasing -index 0 $loads] {
      if { [lindex $entry 0] > $far / 2.0 } {
        lappend left [lindex $entry 1]
      }
    }
    while { [llength $left] } {
      set seed [lindex $left 0]
      set members {}
      set rest {}
      foreach iterm $left {
        if { [jre_sink_distance $block $seed $iterm] <= $group_size } {
          lappend members $iterm
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set count [llength $members]
      set index [incr ::jre_split_count]
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clk_split_$index"]
      set out [odb::dbNet_create $block "clk_split_${index}_net"]
      $out setSigType CLOCK
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr { round($sx / $count) }] [expr { round($sy / $count) }]
      $buffer setPlacementStatus PLACED
      incr split
      puts [format "jre cts: %s ran %.1f um; clk_split_%d takes %d of its sinks" [$net getName] $farthest $index $count]
    }
  }
  return $split
}
set ::jre_split_count 0
set split [jre_split_far_sinks $block $::env(JRE_CLOCK_FAR_SINK) $::env(JRE_CLOCK_GROUP)]
puts "jre cts: $split buffers for far sinks"

# GROUPS AGAINST THE BANKS
# A column's tap feeds the root of its register tree, and each clock gate
# hangs alone on its column's gate tap, so a group's chain goes between the
# tap net and those pins.
set ::jre_groups [dict create]
foreach column {0 1 2 3} {
  set tap [$block findNet clk_core_tap_${column}_net]
  set heads {}
  foreach iterm [$tap getITerms] {
    if { [$iterm isInputSignal] } {
      lappend heads $iterm
    }
  }
  dict set ::jre_groups [$tap getName] [list $tap $heads]
  set gate_tap [$block findNet clk_core_gate_tap_${column}_net]
  foreach iterm [$gate_tap getITerms] {
    if { [$iterm isInputSignal] } {
      dict set ::jre_groups [[$iterm getInst] getName] [list $gate_tap [list $iterm]]
    }
  }
}

# FAR GROUPS
# A far-sink buffer fed over its long wire from the tree came late: in make
# signoff at 9322639 and 83b6ef8 every top register after 496 ps at the slow
# corner hung behind one (clk_split_5 at 533.4 ps, the top's latest sink,
# against the 500 ps insertion limit). clknet_3_1_0_clk_core_tap_2_net ran
# 138.6 um from its driver to clk_split_5; the wire took 47.0 ps and left a
# slew at which the BUFx24 took 49.5 ps to drive one flop 1.4 um away, so its
# flop came 96.5 ps after the tree's own leaf. A far-sink buffer on a
# register tap's tree (no clock gate above it) is therefore taken off the
# tree and fed from the nearest register tap, whose SLVT BUFx24 drives the
# wire, through a chain of its own: it becomes a group of its own, balanced
# to the banks' flops as the taps and the gates are. A far-sink buffer behind
# a clock gate stays on the gate's tree, whose edges it must keep.
foreach inst [$block getInsts] {
  if { ![string match clk_split_* [$inst getName]] } continue
  set input [$inst findITerm A]
  if { ![regexp {^clk_core_tap_[0-3]_net$} [jre_group_of $input]] } {
    puts "jre cts: [$inst getName] stays on its tree, behind [jre_group_of $input]"
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach column {0 1 2 3} {
    lassign [[$block findInst clk_core_tap_$column] getLocation] tx ty
    set distance [expr { (abs($tx - $x) + abs($ty - $y)) / double([$block getDbUnitsPerMicron]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best clk_core_tap_${column}_net
      set best_distance $distance
    }
  }
  set from [[$input getNet] getName]
  $input disconnect
  $input connect [$block findNet $best]
  dict set ::jre_far_groups [$inst getName] 1
  dict set ::jre_groups [$inst getName] [list [$block findNet $best] [list $input]]
  puts [format "jre cts: %s taken off %s and fed from %s, %.1f um away" [$inst getName] $from $best $best_distance]
}

# FAR SINKS BEHIND A CLOCK GATE
# A far-sink buffer behind a clock gate stays on the gate's tree, but the
# leaf net that the tree builder gave its sinks already ran far, and the
# buffer adds a level: in make signoff at a06280e clk_split_1 took one
# register of u_evict_merge0.u_out_gate 78.0 um from its leaf driver, and
# that register was the top's latest sink at the slow corner (520.9 ps
# against the 500 ps limit, 59.8 ps after the mean of its gate's other
# registers and 40.1 ps after the next latest register of the top). The
# tree stage's estimate had it 51.5 ps after the rest of its gate. So each
# such buffer is hung in turn on each net of the gate's tree from its leaf
# net up to the gate's output, and is left on the one where the mean of its
# registers comes nearest the mean of the gate's other registers. On that
# run's tree database this moved clk_split_1 one level up, to -6.0 ps, with
# 77.7 ps of estimated slew at the buffer's input (a buffer's input, not a
# register's clock pin, so the Liberty limit holds there).
proc jre_far_gap { block split group } {
  estimate_parasitics -placement
  set out [[$split findITerm Y] getNet]
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if { $clock ne "clk_core" } continue
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } continue
      set iterm [sta::sta_to_db_pin $pin]
      if { [$iterm getNet] eq $out } {
        set k 0
      } elseif { [jre_group_of $iterm] eq $group } {
        set k 1
      } else {
        continue
      }
      lset sums $k [expr { [lindex $sums $k] + [dict get $corners slow] * 1e12 }]
      lset counts $k [expr { [lindex $counts $k] + 1 }]
    }
  }
  if { [lindex $counts 0] == 0 || [lindex $counts 1] == 0 } {
    jre_fail cts "no registers measured behind [$split getName], or none else behind $group"
  }
  return [expr { [lindex $sums 0] / [lindex $counts 0] - [lindex $sums 1] / [lindex $counts 1] }]
}
proc jre_hang { input net } {
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input disconnect
  $input connect $net
  $net setDoNotTouch $keep
}
foreach split [$block getInsts] {
  if { ![string match clk_split_* [$split getName]] || [dict exists $::jre_far_groups [$split getName]] } continue
  set input [$split findITerm A]
  set group [jre_group_of $input]
  if { $group eq "" } {
    jre_fail cts "[$split getName] hangs under no group"
  }
  # The nets from the leaf up to the gate's output
  set candidates {}
  set net [$input getNet]
  for { set level 0 } { $level < 20 && $net ne "NULL" } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    lappend candidates $net
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^BUF} $master] } break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  foreach net $candidates {
    jre_hang $input $net
    set gap [jre_far_gap $block $split $group]
    puts [format "jre cts: %s on %s: its registers %+.1f ps from the rest of %s, %.1f ps of slew at its input" \
      [$split getName] [$net getName] $gap $group [get_property [get_pins [$split getName]/A] slew_max]]
    if { $best eq "" || abs($gap) < abs($best_gap) } {
      set best $net
      set best_gap $gap
    }
  }
  jre_hang $input $best
  puts [format "jre cts: %s stays on %s, %+.1f ps from the rest of %s" [$split getName] [$best getName] $best_gap $group]
}

# The mean arrival, after the bank's clock pin at the slow corner, of the
# bank's flops that launch its outputs, from the line
# 'outputs clk_core EARLY MEAN LATE COUNT' that the views wrote (the mean of
# all its flops, on the line 'flops', is printed beside it).
proc jre_bank_clock_mean { kind } {
  if { ![info exists ::env(JRE_BANK_CLOCK_FILE)] || ![file readable $::env(JRE_BANK_CLOCK_FILE)] } {
    jre_fail cts "no bank clock arrivals (JRE_BANK_CLOCK_FILE)"
  }
  set handle [open $::env(JRE_BANK_CLOCK_FILE)]
  set mean ""
  while { [gets $handle line] >= 0 } {
    if { [lindex $line 0] eq $kind && [lindex $line 1] eq "clk_core" } {
      set mean [lindex $line 3]
    }
  }
  close $handle
  if { ![string is double -strict $mean] || $mean <= 0 } {
    jre_fail cts "$::env(JRE_BANK_CLOCK_FILE) gives no mean of the bank's $kind flops"
  }
  return $mean
}
set ::jre_bank_clock [expr { [jre_bank_clock_mean outputs] - $::env(JRE_BANK_CLOCK_AHEAD) }]
puts [format "jre cts: the bank's flops average %.1f ps after its clock pin, those that launch its outputs %.1f ps; the top's registers aim %.1f ps after the pins" \
  [jre_bank_clock_mean flops] [jre_bank_clock_mean outputs] $::jre_bank_clock]

proc jre_gaps { means } {
  set target [expr { [dict get $means bank_pins] + $::jre_bank_clock }]
  set gaps {}
  foreach group [dict keys $::jre_groups] {
    if { ![dict exists $means $group] } {
      jre_fail cts "no registers hang under $group"
    }
    dict set gaps $group [expr { $target - [dict get $means $group] }]
  }
  return [list $target $gaps]
}

# Rounds: each measures every group against the target and gives a group
# that is more than half a step early as many buffers as its gap holds
# steps, at least one. A group's step is what its buffers of the round
# before moved it, and JRE_CLOCK_STEP (ps) before it has any. Groups that
# are later than that get none. In make signoff at 9322639 each group more
# than 10 ps early took three buffers first to measure the step, and
# u_evict_merge2.u_skid_gate, 13.8 ps early, ended 33.1 ps late.
set steps [dict create]
set counts [dict create]
set before [jre_means]
for { set round 1 } { $round <= 4 } { incr round } {
  lassign [jre_gaps $before] target gaps
  set added [dict create]
  dict for {group gap} $gaps {
    set step [expr { [dict exists $steps $group] ? [dict get $steps $group] : $::env(JRE_CLOCK_STEP) }]
    if { $gap <= $step / 2.0 } continue
    set more [expr { max(1, int(round($gap / $step))) }]
    set total [expr { ([dict exists $counts $group] ? [dict get $counts $group] : 0) + $more }]
    if { $total > 80 } {
      jre_fail cts [format "%s would need %d buffers of %.1f ps" $group $total $step]
    }
    for { set i 0 } { $i < $more } { incr i } {
      jre_group_buffer $block $group $::jre_delay
    }
    dict set counts $group $total
    dict set added $group $more
    puts [format "jre cts: round %d, %s %.1f ps before its target (%.1f ps): %d buffers of %.1f ps" \
      $round $group $gap $target $more $step]
  }
  if { [dict size $added] == 0 } break
  set after [jre_means]
  dict for {group more} $added {
    set step [expr { ([dict get $after $group] - [dict get $before $group]) / double($more) }]
    if { $step <= 1 } {
      jre_fail cts [format "a buffer ahead of %s moved its registers by %.1f ps" $group $step]
    }
    dict set steps $group $step
  }
  set before $after
}
lassign [jre_gaps $before] target gaps
dict for {group gap} $gaps {
  puts [format "jre cts: %s now %+.1f ps from its target (%.1f ps), %d buffers" $group [expr { -$gap }] $target \
    [expr { [dict exists $counts $group] ? [dict get $counts $group] : 0 }]]
  if { abs($gap) > 30 } {
    puts "jre cts: warning, $group stays more than 30 ps from its target"
  }
}

jre_balance $block [list [list clk_ctl clk_ctl]] clk_core
puts "jre cts: $::jre_delay_count delay buffers in all"

source [file join $::env(JRE_HOOKS) cts_post.tcl]

# The far sinks' check, on the legalized placement.
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^(clkbuf|clk_split)_} [[$driver getInst] getName]] } continue
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" } continue
    set distance [jre_sink_distance $block $driver $iterm]
    if { $distance > $::env(JRE_CLOCK_FAR_SINK) } {
      jre_fail cts [format "%s/%s stands %.1f um from its clock driver [[$driver getInst] getName]" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
    }
  }
}

# FENCE AFTER REPAIR
# Repair's hold buffers on the pass-through's paths join no group, so the
# legalizer put them just outside the fence: on the placed top, 298 of them
# stood in the 4 um west of its edge, and global routing overflowed there.
# Every new cell that serves only the fence's cells and ports joins the
# fence, and the placement is legalized again.
source [file join $::jre_top_hooks geometry.tcl]
set group [$block findGroup pass_through]
if { $group eq "NULL" } {
  jre_fail cts "no pass_through group"
}
set joined [jre_fence_companions $block [$group getInsts]]
foreach inst $joined {
  $group addInst $inst
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "jre cts: [llength $joined] repair cells joined the pass-through fence, which holds [llength [$group getInsts]] cells"
report_worst_slack -max
report_worst_slack -min

# TRUNK CENTRE
set centre [$block findInst clk_core_trunk_centre]
set west [$block findInst clk_core_trunk_west]
set east [$block findInst clk_core_trunk_east]
if { $centre eq "NULL" || $west eq "NULL" || $east eq "NULL" } {
  jre_fail cts "the trunk's centre buffer or repeaters are missing"
}
set centre_x [lindex [$centre getLocation] 0]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
puts [format "jre cts: trunk centre buffer at x %.3f um, %.3f um to the west repeater and %.3f um to the east" \
  [expr { $centre_x / $dbu }] [expr { ($centre_x - [lindex [$west getLocation] 0]) / $dbu }] \
  [expr { ([lindex [$east getLocation] 0] - $centre_x) / $dbu }]]
