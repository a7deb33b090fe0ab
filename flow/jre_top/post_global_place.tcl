source [file join [file dirname [info script]] geometry.tcl]

# FENCE
# The hard blockage that kept the global placer out of the fence goes, since
# the detailed placer takes the fixed cells under it for cells off the rows
# (DPL-0004). From here the exclusive region keeps other cells out.
# The fence keeps the box that the floorplan gave its blockage, the one
# blockage that lies in the spine (the others cover the banks).
set block [ord::get_db_block]
set geometry [jre_top_geometry]
lassign [jre_fence_members $block] members area flops
set fence {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] >= [dict get $geometry spine_bottom] && [$box yMax] <= [dict get $geometry spine_top] } {
    lappend fence $blockage
  }
}
if { [llength $fence] != 1 } {
  jre_fail fence "[llength $fence] blockages in the spine, not the fence's one"
}
set box [[lindex $fence 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west bottom east top
odb::dbBlockage_destroy [lindex $fence 0]
set region [odb::dbRegion_create $block pass_through]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $bottom $east $top
set group [odb::dbGroup_create $region pass_through]
foreach inst $members {
  $group addInst $inst
}
# The companions (geometry.tcl) join the group, and the detailed placer
# moves them into the region.
set companions [jre_fence_companions $block $members]
foreach inst $companions {
  $group addInst $inst
}

# The array cells are released, so that the detailed placer can legalize any
# that repair resizes, inside the region.
foreach inst [concat $members $companions] {
  $inst setPlacementStatus PLACED
}
set used 0
foreach inst [concat $members $companions] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
puts "jre fence: region pass_through holds [llength $members] cells and [llength $companions] companions,\
  [format %.0f [expr { 100 * $used / (double($east - $west) * ($top - $bottom)) }]] % of its area"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
