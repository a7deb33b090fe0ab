# A copy of the database with 8 % of the core added in buffers
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr { 0.08 * [$core dx] * [$core dy] }]
set added 0.0
set count 0
while { $added < $wanted } {
  set inst [odb::dbInst_create $block $master spoil_buffer_$count]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set added [expr { $added + double([$master getWidth]) * [$master getHeight] }]
  incr count
}
puts "utilization_spoil: $count buffers added"
write_db $::env(BAD_ODB)
