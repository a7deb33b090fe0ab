# TIMING ECO, SECOND SESSION
# Puts the threshold-voltage swaps that eco_timing.tcl found
# (JRE_ECO_OUT.swaps) on the routed database as it was read, with its
# detailed router's patches, and writes JRE_ECO_OUT. Each swap must name a
# cell of the database and a master of the same outline, as eco_timing.tcl
# checked.
foreach name {JRE_ECO_IN JRE_ECO_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "jre eco: $name is not set"
  }
}
read_db $::env(JRE_ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open "$::env(JRE_ECO_OUT).swaps"]
set applied 0
foreach line [split [read $channel] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line inst_name master_name
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "jre eco: swap $line names no cell or no master"
  }
  if { [[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight] } {
    error "jre eco: $inst_name and $master_name differ in size"
  }
  $inst swapMaster $master
  incr applied
}
close $channel
write_db $::env(JRE_ECO_OUT)
puts "jre eco: $applied swaps put on [file tail $::env(JRE_ECO_IN)], written [file tail $::env(JRE_ECO_OUT)]"
