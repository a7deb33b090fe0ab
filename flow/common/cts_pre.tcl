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
foreach entry $::env(JRE_MACRO_CLOCK_PINS) {
  lassign [split $entry /] master_name pin_name
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "jre cts: [$inst getName]/$pin_name is not connected"
    }
    lappend ::jre_macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
    incr count
  }
  if {!$count} {
    error "jre cts: no instance of $master_name"
  }
}
puts "jre cts: [llength $::jre_macro_clock_pins] macro clock pins taken off the tree"

# Clock nets route on M4 and above, at about 20 ohm/um, while the
# platform's estimate for clock wires is 51 ohm/um, which made the tree
# longer than it routes.
set_wire_rc -clock -layer M5
