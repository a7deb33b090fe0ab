source [file join [file dirname [info script]] geometry.tcl]

# The die is built from the partitions, so it is set here from the bank's
# LEF rather than given in the configuration. The core spans the whole
# width, and the banks reach its north and south edges.
set geometry [jre_top_geometry]
set width [jre_um $geometry [dict get $geometry die_width]]
set height [jre_um $geometry [dict get $geometry die_height]]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 [jre_um $geometry [dict get $geometry core_bottom]] $width\
  [jre_um $geometry [dict get $geometry core_top]]"

set columns [lmap x [dict get $geometry columns] { jre_um $geometry $x }]
puts "jre die: $width x $height um, bank [jre_um $geometry [dict get $geometry bank_width]] x\
  [jre_um $geometry [dict get $geometry bank_height]] um, columns at $columns um"
puts "jre die: spine from [jre_um $geometry [dict get $geometry spine_bottom]] to\
  [jre_um $geometry [dict get $geometry spine_top]] um, middle channel from\
  [jre_um $geometry [dict get $geometry middle_west]] to [jre_um $geometry [dict get $geometry middle_east]] um"
