source [file join [file dirname [info script]] geometry.tcl]

# FENCE
# The hard blockage that kept the global placer out of the fence goes, since
# the detailed placer takes the fixed cells under it for cells off the rows
# (DPL-0004). From here the exclusive region keeps other cells out.
set block [ord::get_db_block]
lassign [jre_fence_members $block] members area flops
lassign [jre_fence_box [jre_top_geometry] $area] west bottom east top
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == $west && [$box yMin] == $bottom && [$box xMax] == $east && [$box yMax] == $top } {
    odb::dbBlockage_destroy $blockage
  }
}
set region [odb::dbRegion_create $block pass_through]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $bottom $east $top
set group [odb::dbGroup_create $region pass_through]
foreach inst $members {
  $group addInst $inst
}

# The array cells are released, so that the detailed placer can legalize any
# that repair resizes, inside the region.
foreach inst $members {
  $inst setPlacementStatus PLACED
}
puts "jre fence: region pass_through holds [llength $members] cells"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
