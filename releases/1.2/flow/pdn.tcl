add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so upright M7 straps join them. Vias stacked
# from M5 to M8 left M6 pads taller than the 640 nm that M6 allows and M7 pads
# that failed the V7 enclosure, and fed the mesh at too few points for the
# drop limit. The default via arrays on V6 and V8 break the kit's cut spacing,
# so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The macros' supply pins are M4 bars across the short side, which every
# macro, upright, meets with the vertical M5 straps.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macro -layers {M4 M5}
