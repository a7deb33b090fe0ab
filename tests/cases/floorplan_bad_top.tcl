# A spoiled copy of the placed jre_top for the floorplan check: a south
# bank turned R0, a bank moved into its channel, a master pin moved to the
# west edge and a pass-through flop taken out of the fence.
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

# FENCE
set group [lindex [[$block findRegion pass_through] getGroups] 0]
foreach inst [$group getInsts] {
  if { [[$inst getMaster] isSequential] } {
    set flop $inst
  }
}
$group removeInst $flop
$flop setLocation [expr { 100 * $dbu }] [expr { 80 * $dbu }]

write_db $::env(BAD_ODB)
