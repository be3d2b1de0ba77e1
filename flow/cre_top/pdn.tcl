# Engine top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the strips, under the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Fill three quarters of M8 and M9, which carry no signals. The slices draw
# 93 mA each. With 1.6 um straps at 10.8 um on M8 and 21.6 um on M9, the
# drop read 2.7% even when fed along every M9 strap, most of it in the
# slices' M7 supply pins between M8 crossings. With M8 as below but M9 as
# before, it read 4.5% from the 40 um bump array.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts for the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each slice's M7 supply straps from the M8 mesh above it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cre_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M7 M8}
