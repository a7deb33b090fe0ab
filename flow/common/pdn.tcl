# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The rails are doubled on M2, as in the kit's own grid, so that the vias up
# to M5 land on a wide enough shape. The M6 straps are the block's supply
# pins, and the top's M7 straps drop onto them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The fakeram carries VDD and VSS as M4 bars across its full width, under an
# obstruction of M1 to M4 only, so the core's M5 straps run over it and are
# joined to the bars here.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
