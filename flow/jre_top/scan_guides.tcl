# BANK SCAN GUIDES
# Each bank scan net runs from its port on the north or south die edge
# straight over its bank on M7, in a global-route column of its own that no
# strap narrows (pins.tcl, and the floorplan check), and then in the spine
# to the buffer or bank pin at its other end. The global router, alone with
# these 128 nets, sent several of them sideways on M6 over the banks, where
# M6 is blocked, though each of them routes straight down when routed alone
# (runs record of the top's route). Global routing leaves them out
# (grt_layers.tcl); before detailed routing they get guides along that
# straight path: the port's column on M7 from the die edge
# to the bank's spine edge, and a box on M1 to M7 from there to the other
# terminal's global-route cells.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr { round($::env(JRE_GCELL_UM) * $dbu) }]
set die [$block getDieArea]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
set m7 [$tech findLayer M7]

proc jre_rect { box } {
  set rect [odb::Rect]
  $rect init {*}$box
  return $rect
}

proc jre_cell_low { value } {
  upvar gcell gcell
  return [expr { ($value / $gcell) * $gcell }]
}

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "jre_bank" } {
    dict set banks [$inst getName] [$inst getBBox]
  }
}

set rewritten 0
foreach net [$block getNets] {
  if { ![regexp {^bank_scan_(?:in|out)\[([0-9]+)\]$} [$net getName] -> bit] } {
    continue
  }
  $net clearSpecial
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if { [llength $bterms] != 1 || [llength $iterms] != 1 } {
    error "scan_guides: [$net getName] has [llength $bterms] ports and [llength $iterms] cell pins"
  }
  set port [[lindex $bterms 0] getBBox]
  set pin [[lindex $iterms 0] getBBox]
  set bank [dict get $banks "u_bank[expr { $bit / 8 }]"]
  set north [expr { [$port yMax] == [$die yMax] }]

  # The column, from the die edge to the gcell row that holds the bank's
  # spine edge.
  set column_low [jre_cell_low [expr { ([$port xMin] + [$port xMax]) / 2 }]]
  set column_high [expr { $column_low + $gcell }]
  if { $north } {
    set edge_low [jre_cell_low [$bank yMin]]
    set column_box [list $column_low $edge_low $column_high [$die yMax]]
    set spine_low [expr { min($edge_low, [jre_cell_low [$pin yMin]]) }]
    set spine_high [expr { $edge_low + $gcell }]
  } else {
    set edge_low [jre_cell_low [$bank yMax]]
    set column_box [list $column_low [$die yMin] $column_high [expr { $edge_low + $gcell }]]
    set spine_low $edge_low
    set spine_high [expr { max($edge_low + $gcell, [jre_cell_low [$pin yMax]] + $gcell) }]
  }
  set spine_box [list [expr { min($column_low, [jre_cell_low [$pin xMin]]) }] $spine_low \
    [expr { max($column_high, [jre_cell_low [$pin xMax]] + $gcell) }] $spine_high]

  $net clearGuides
  odb::dbGuide_create $net $m7 $m7 [jre_rect $column_box] 0
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer [jre_rect $spine_box] 0
  }
  incr rewritten
}
if { $rewritten != 128 } {
  error "scan_guides: $rewritten bank scan nets, not 128"
}
puts "jre scan guides: 128 bank scan nets guided straight over their banks on M7"
