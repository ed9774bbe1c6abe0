# Top power grid

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Repeat the slice grid in the top's own rows, and add M7 straps across the die; the M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts out, because the default via arrays break the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Land the M7 straps on each slice's M6 supply pins. The halo ends the top's own straps 1 um short of the slice, inside
# the 2 um where the rows are cut: ended at its edge, an M5 strap stood 12 nm beside a slice's M5 south pin, and the
# wire to that pin broke the M5 spacing and end-of-line rules.
define_pdn_grid -name slice -macro -cells rcu_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# cross each RAM with M5 straps that land on its M4 supply pins
define_pdn_grid -name ram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen
