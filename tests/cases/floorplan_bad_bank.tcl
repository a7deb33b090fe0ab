read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# MACRO ORIENTATION
foreach inst [$block getInsts] {
  if { [string match "*u_data_w0_lo?*" [$inst getName]] &&
       [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# PIN ON THE NORTH EDGE
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name dsp_mark -layer M5 \
  -location [list [expr { double([$die xMax] + [$die xMin]) / 2 / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# OPEN CHAIN
set cut 0
foreach inst [$block getInsts] {
  if { !$cut && [regexp {^SDFH} [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    set cut 1
  }
}

write_db $::env(BAD_ODB)
