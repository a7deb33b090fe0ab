# A copy of the database with one SRAM on the root of the clock tree and one
# flop behind twenty more buffers
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

# SRAM ON THE ROOT
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $root
    puts "clock_tree_spoil: [$inst getName]/clk on [$root getName]"
    break
  }
}

# LATE FLOP
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for { set index 0 } { $index < 20 } { incr index } {
  set inst [odb::dbInst_create $block $buffer spoil_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block spoil_delay_net_$index]
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  set previous $net
}
$clock_pin connect $previous
puts "clock_tree_spoil: [$flop getName]/CLK behind 20 buffers"
write_db $::env(BAD_ODB)
