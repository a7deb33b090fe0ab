# BEFORE REPAIR OF THE PLACED TOP
# test_mode is held at 0 by case analysis in the flow's constraints, so the
# flow's port buffering passed it by and the design repair never saw its net:
# on the first routed top it reached 37 pins across the die straight from
# the port, and sign-off read 10.36 ns of slew on u_axi_master's clock gate.
# Here the port gets its buffer, and the case analysis is lifted for this
# stage's design repair alone, which fixes slew, capacitance, fanout and
# wire length but no timing. The next stage reads the constraints again.
source [file join $::env(JRE_HOOKS) checks.tcl]

set block [ord::get_db_block]
set port [$block findBTerm test_mode]
if { $port eq "NULL" } {
  jre_fail resize "the top has no test_mode port"
}
set port_net [$port getNet]
set buffered 0
foreach iterm [$port_net getITerms] {
  if { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] } {
    set buffered 1
  }
}
if { !$buffered } {
  set master [[ord::get_db] findMaster $::env(JRE_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master test_mode_port_buffer]
  set net [odb::dbNet_create $block test_mode_buffered]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  # Beside the port, inside the core; the detailed placer legalizes it.
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "jre resize: test_mode gets a port buffer before [llength $loads] loads"
}
unset_case_analysis [get_ports test_mode]
puts "jre resize: test_mode is free for this stage's design repair"
