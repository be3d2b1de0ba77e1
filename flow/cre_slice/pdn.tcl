# Rail slice power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The M7 straps are the block's supply pins, which the
# top joins from M8. The top's drop analysis feeds each pin's share of the
# slice's current into the pin's centre, and at a 10.8 um pitch the 0.544 um
# strap between that point and the next M8 crossing took 5.5 mV of the
# top's 12.7 mV (cre_top-route-8). M7 allows no wider strap, so the pitch is
# 5.4 um, which halves each pin's share.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps at 2.16 and 3.6 um. At 5.4 um each, the staging macros'
# M4 rails met two M5 straps, and the drop reached 1.5% at the macros.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts for the deck, which wants more than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the staging macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
