# One case of the hold round's reading of a detailed router report
# (flow/common/eco_drc_nets.tcl), on a database of its own that holds the
# nets of the top's route at 601007f: net8817, net8969 and the ground net
# VSS. Prints the signal nets that the round would route again, or fails as
# the round would. Run by make eco-drc-nets-bad with JRE_CASE_REPORT set.
set here [file dirname [info script]]
source [file join $here .. flow common eco_route.tcl]
source [file join $here .. flow common eco_drc_nets.tcl]
if { ![info exists ::env(JRE_CASE_REPORT)] || $::env(JRE_CASE_REPORT) eq "" } {
  error "jre eco case: JRE_CASE_REPORT is not set"
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [odb::dbTech_create $db case_tech]]
set block [odb::dbBlock_create $chip case_block]
foreach name {net8817 net8969} {
  odb::dbNet_create $block $name
}
set vss [odb::dbNet_create $block VSS]
$vss setSpecial
$vss setSigType GROUND
puts "jre eco case: nets routed again: [jre_eco_drc_nets $block $::env(JRE_CASE_REPORT)]"
