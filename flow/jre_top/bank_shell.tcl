# The shell stands in for the bank until its placed database exists. It has
# the bank's outline, its pins placed by the bank's own pin script, its supply
# grid, and one flop behind every port, so that its views carry the register
# boundary that the interface specification promises.
source [file join $::env(JRE_BANK_HOOKS) checks.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(JRE_CELL_LEFS) {
  read_lef $lef
}

# PORTS
# The port list is a black-box Verilog module written by yosys from the RTL.
read_verilog $::env(JRE_BANK_PORTS)
link_design jre_bank
set block [ord::get_db_block]
set db [ord::get_db]

initialize_floorplan -die_area $::env(JRE_BANK_DIE_AREA) -core_area $::env(JRE_BANK_CORE_AREA) \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source [file join $::env(JRE_BANK_HOOKS) pins.tcl]

# BOUNDARY REGISTERS
set flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set reset_flop [$db findMaster DFFASRHQNx1_ASAP7_75t_L]
set clock_net [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $name eq "clk_core" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { $name eq "rst_core_n" } {
    set inst [odb::dbInst_create $block $reset_flop "boundary_$count"]
    [$inst findITerm RESETN] connect $net
  } else {
    set inst [odb::dbInst_create $block $flop "boundary_$count"]
    if { [$bterm getIoType] eq "INPUT" } {
      [$inst findITerm D] connect $net
    } else {
      [$inst findITerm QN] connect $net
    }
  }
  [$inst findITerm CLK] connect $clock_net

  # Each flop stands in the first row above its pin
  set pin_box [$bterm getBBox]
  set x [expr { (([$pin_box xMin] - [$core xMin]) / $site_width) * $site_width + [$core xMin] }]
  $inst setLocation [expr { min($x, [$core xMax] - [[$inst getMaster] getWidth]) }] [$core yMin]
  $inst setPlacementStatus PLACED
  incr count
}
puts "jre shell: $count boundary registers"

# SUPPLY
source [file join $::env(JRE_BANK_HOOKS) pdn.tcl]
pdngen
jre_check_supplies shell

# OBSTRUCTIONS
# The placed bank fills M1 to M6 with its cells, macros and wiring. The shell
# blocks those layers over its whole core so that the top sees the same free
# layers as it will over the real bank.
set tech [$db getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

write_db $::env(JRE_BANK_DB)
