read_db $::env(GATESIM_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# ctl_ready leaves its own driver for a flop without reset that holds its
# power-up value.
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spoil_ready_flop]
set hold [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] spoil_ready_hold]
set state_n [odb::dbNet_create $block spoil_ready_state_n]
set state [odb::dbNet_create $block spoil_ready_state]
[$flop findITerm CLK] connect [[$block findBTerm clk_core] getNet]
[$flop findITerm QN] connect $state_n
[$hold findITerm A] connect $state_n
[$hold findITerm Y] connect $state
[$flop findITerm D] connect $state

set port [$block findBTerm ctl_ready]
$port disconnect
$port connect $state_n
puts "spoil: ctl_ready comes from [$flop getName], which has no reset"

write_verilog $::env(GATESIM_NETLIST)
