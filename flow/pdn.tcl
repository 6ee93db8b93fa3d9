# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the V6 cuts 34 nm apart and the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# SRAM grids: M5 across each macro's M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
