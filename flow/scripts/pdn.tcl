add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm spacing of the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: the M5 straps that cross them land on their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x128} -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
