read_db $::env(GATESIM_ODB)
set block [ord::get_db_block]

# The scan flops of a chain from its scan_out, through any buffers
proc chain_flops { block chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $flops
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFH} $master] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return $flops
    }
  }
}

# CHAIN 1 SKIPS A FLOP
# The tenth flop from scan_out takes the scan input of the eleventh.
set flops [chain_flops $block 1]
set skipped [lindex $flops 10]
set source [[[lindex $flops 10] findITerm SI] getNet]
[[lindex $flops 9] findITerm SI] disconnect
[[lindex $flops 9] findITerm SI] connect $source
puts "spoil: [$skipped getName] is left off chain 1"

# CHAIN 3 IS BROKEN
# Its first flop takes its scan input from its own functional input.
set flops [chain_flops $block 3]
set broken [lindex $flops end]
set functional [[$broken findITerm D] getNet]
[$broken findITerm SI] disconnect
[$broken findITerm SI] connect $functional
puts "spoil: [$broken getName] on chain 3 takes SI from [$functional getName]"

# CHAIN 5 NEVER CAPTURES
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoil_scan_enable_tie]
set high [odb::dbNet_create $block spoil_scan_enable_high]
[$tie findITerm H] connect $high
set flops [chain_flops $block 5]
foreach flop $flops {
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $high
}
puts "spoil: the [llength $flops] flops of chain 5 have SE tied high"

write_verilog $::env(GATESIM_NETLIST)
