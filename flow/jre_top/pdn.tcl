# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails serve the rows of the spine and channels. M7 straps run
# the full die height, over the banks too, and M8 and M9 form the mesh
# that the supply pins sit on. M3 to M6 carry no power at the top, so the
# spine keeps its horizontal tracks for the buses.
set m7_width $::env(JRE_M7_STRAP_WIDTH)
set m7_pitch $::env(JRE_M7_STRAP_PITCH)

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset $::env(JRE_M7_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}

# Vias from M6 upwards stand at least 45 nm apart (V6 and V8 spacing), which
# the default arrays do not give.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANK GRID
# Each bank brings its supply up to M6 pins. The top only drops its M7
# straps onto them.
define_pdn_grid -name bank -macro -cells jre_bank -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
