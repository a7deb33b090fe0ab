# A spoiled copy of jre_top for the floorplan check: a south bank turned R0,
# a bank moved into its channel, a master pin moved to the west edge, a bank
# scan port moved into the column of its neighbour, a pass-through flop
# taken out of the fence and, on a routed database, a signal wire on M8.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst { block pattern } {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# BANKS
set bank [find_inst $block *u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set bank [find_inst $block *u_bank3]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr { $x + 3 * $dbu }] $y
$bank setPlacementStatus FIRM

# PIN
place_pin -pin_name m_axi_awvalid -layer M4 -location {0 50} -pin_size {0.2 0.024} \
  -force_to_die_boundary

# BANK SCAN PORT
# bank_scan_in[0] moves two M7 tracks from bank_scan_in[1], inside the same
# global-route column.
set gcell [expr { round(0.57 * $dbu) }]
set box [[$block findBTerm {bank_scan_in[1]}] getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set step [expr { 2 * [[[[ord::get_db] getTech] findLayer M7] getPitchX] }]
if { ($x - $step) / $gcell == $x / $gcell } {
  set x [expr { $x - $step }]
} else {
  set x [expr { $x + $step }]
}
place_pin -pin_name {bank_scan_in[0]} -layer M7 -location [list [expr { double($x) / $dbu }] [expr { double([[$block getDieArea] yMax]) / $dbu }]] \
  -pin_size {0.032 0.2} -force_to_die_boundary

# FENCE
set group [lindex [[$block findRegion pass_through] getGroups] 0]
foreach inst [$group getInsts] {
  if { [[$inst getMaster] isSequential] } {
    set flop $inst
  }
}
$group removeInst $flop
$flop setLocation [expr { 100 * $dbu }] [expr { 80 * $dbu }]

# SIGNAL WIRE
# Only a routed database has wires. A 2 um piece of M8 joins the wire of
# ptn_valid's net 1 um inside the north edge.
set net [[$block findBTerm ptn_valid] getNet]
set wire [$net getWire]
if { $wire ne "NULL" } {
  set box [[$block findBTerm ptn_valid] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [[$block getDieArea] yMax] - $dbu }]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr { $x + 2 * $dbu }] $y
  $encoder end
  puts "floorplan_bad_top: M8 wire added to [$net getName]"
}

write_db $::env(BAD_ODB)
