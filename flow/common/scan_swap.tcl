source [file join [file dirname [info script]] checks.tcl]

# SCAN ENABLE
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  jre_fail scan "the block has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# SWAP
# Each DFFHQNx* becomes the SDFHx* of the same drive and Vt, by odb, because
# scan_replace crashes on ASAP7. The twin has only QN, like the flop it
# replaces, so every net keeps its sense. Flops named in JRE_SCAN_EXCLUDE
# (the synchronizer stages) stay plain, and the reset synchronizers'
# DFFASRHQNx1 has no twin at all.
set excluded [expr { [info exists ::env(JRE_SCAN_EXCLUDE)] ? $::env(JRE_SCAN_EXCLUDE) : {} }]
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set kept {}
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set keep 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set keep 1
    }
  }
  if { $keep } {
    lappend kept $name
    continue
  }

  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin eq "NULL" } {
    jre_fail scan "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# LEFTOVERS
# Any other register left now would be missing from the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DH|DL|SDFL)} $master] &&
       ![regexp {^DFFASRHQNx1_} $master] && [lsearch -exact $kept [$inst getName]] < 0 } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] > 0 } {
  jre_fail scan "[llength $plain] registers have no scan twin, first [lrange $plain 0 4]"
}
if { $swapped == 0 } {
  jre_fail scan "no flop was swapped"
}
# SI stays open, and unconstrained, until the chains are stitched after
# global placement.
puts "jre scan: $swapped flops swapped to SDFH, [llength $kept] kept plain: $kept"
