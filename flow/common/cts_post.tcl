# AFTER THE CLOCK TREE
# 1. Each macro clock pin that cts_pre.tcl took off joins the leaf net of
#    its clock whose driver stands nearest to the pin, so the macro is
#    clocked with the flops of that leaf.
# 2. The constraints are read again with ::clock_tree_built set, so that the
#    port budgets follow the mean arrival of the built tree, and timing is
#    repaired once with them (the flow's own repair is skipped,
#    SKIP_CTS_REPAIR_TIMING).
set block [ord::get_db_block]

# A leaf net is one that a tree buffer drives and a flop's clock pin loads.
proc jre_leaf_nets {block root} {
  set leaves {}
  set seen {}
  set todo [list [$block findNet $root]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      # Buffers are part of the tree. A clock gate ends the
      # search, because a macro behind it would lose edges.
      if {[regexp {^ICG} [$master getName]]} continue
      if {[regexp {^BUF} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net [$iterm getInst]]
        }
      }
    }
  }
  return $leaves
}

if {![info exists ::jre_macro_clock_pins]} {
  set ::jre_macro_clock_pins {}
}
# Each pin gets a buffer of its own, of the leaf driver's size, placed beside
# the nearest leaf driver and fed from the same net, so it sits at the leaf's
# level of the tree and drives the long wire to the macro's pin. Hung on the
# leaf net itself, several SRAMs shared one leaf and arrived 210 ps after its
# flops; a buffer at the macro's pin, fed over that wire, still arrived 50 ps
# late.
set sram_buffer_count 0
foreach entry $::jre_macro_clock_pins {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok px py
  set best {}
  set best_distance 1e18
  foreach leaf [jre_leaf_nets $block $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "jre cts: no leaf net of $root for $inst_name/$pin_name"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "jre_macro_clkbuf_$sram_buffer_count"]
  set net [odb::dbNet_create $block "jre_macro_clknet_$sram_buffer_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$best getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr sram_buffer_count
  puts [format "jre cts: %s/%s on its own %s fed from %s beside the nearest leaf driver, %.1f um away" \
    $inst_name $pin_name [[$best getMaster] getName] [$feed getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set ::clock_tree_built 1
source $::env(JRE_SDC_FILE)
detailed_placement
estimate_parasitics -placement
puts "jre cts: constraints read again with the tree built"
report_clock_skew
report_clock_latency
# The fakeram inputs need about 50 ps of hold at every corner, about five
# buffers each, which is more than the resizer's default share of new
# buffers.
repair_timing_helper -max_buffer_percent 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
