# CLOCK GATES
# slang gives every wrapper instance a module of its own (jre_clock_gate$path),
# so the instances are renamed to the plain type before the map can match them.
set gate_cells {t:jre_clock_gate t:jre_clock_gate$*}
set gate_count [llength [tee -q -s result.string select -list {*}$gate_cells]]
if {$gate_count > 0} {
  chtype -set jre_clock_gate {*}$gate_cells
  techmap -map [file join [file dirname [info script]] jre_clock_gate_map.v] t:jre_clock_gate
}
select -assert-none {*}$gate_cells
puts "jre: $gate_count jre_clock_gate instances mapped to ICGx2_ASAP7_75t_R"

# HARDENED BLOCKS
# slang writes the default of every parameter onto a black-box instance, and
# the netlist readers of OpenROAD and OpenSTA stop at a parameter list. The
# block is hardened with its defaults and instantiated without overrides, so
# the values are dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach block $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$block]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$block
      puts "jre: parameter $name dropped from the $block instances"
    }
  }
}

hierarchy -top $::env(DESIGN_NAME)
