# BEFORE THE CLOCK TREE
# The tree builder puts every macro clock pin on a macro tree of its own,
# balanced apart from the flops, which clocks the SRAMs (and, at the top, the
# banks) well before the registers that talk to them. Their clock pins are
# taken off the clock net here and hung on a leaf of the register tree by
# cts_post.tcl, so they get the same arrival as the flops beside them.
# JRE_MACRO_CLOCK_PINS lists them as MASTER/PIN, because the views mark no
# pin as a clock.
set block [ord::get_db_block]
set ::jre_macro_clock_pins {}
set ::jre_removed_buffers 0
foreach entry $::env(JRE_MACRO_CLOCK_PINS) {
  lassign [split $entry /] master_name pin_name
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "jre cts: [$inst getName]/$pin_name is not connected"
    }
    # Repair at placement may have put buffers on the long wires to the
    # macros. The pin's root is the net ahead of them, and buffers that are
    # left driving nothing go.
    set net [$iterm getNet]
    $iterm disconnect
    while {[$net getBTermCount] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr ::jre_removed_buffers
      }
      set net $input_net
    }
    lappend ::jre_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    incr count
  }
  if {!$count} {
    error "jre cts: no instance of $master_name"
  }
}
puts "jre cts: [llength $::jre_macro_clock_pins] macro clock pins taken off the tree,\
  $::jre_removed_buffers buffers before them removed"

# Clock nets route on M4 and above, at about 20 ohm/um, while the
# platform's estimate for clock wires is 51 ohm/um, which made the tree
# longer than it routes.
set_wire_rc -clock -layer M5
