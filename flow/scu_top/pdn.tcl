# scu_top power grid: rails and M5/M6 straps in the zones and corridor, M7 over everything, M8/M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# M8 and M9 carry the power at 1.6 um and a 25 um pitch, so each rail has a strap crossing every
# 50 um square that a bump may feed. The via pitches keep the deck's spacing on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice's supply pins are its M6 straps; the top's M7 straps cross them and drop vias there.
define_pdn_grid -name slice -macro -cells scu_slice -voltage_domains CORE -halo 0.54
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
