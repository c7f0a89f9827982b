# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M9 straps, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Give every net an M9 strap each 5.4 um, so that every macro column, the narrowest
# 14.63 um wide, has at least two straps of each net across its M4 supply stripes.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Join the rails to M9 by via stacks
add_pdn_connect -grid core -layers {M1 M2}
# Keep each stack two cuts wide, because a full-width stack would close 1.6 um of
# M3, M5 and M7 tracks under every strap. Space the cuts for V6 and V8 at the deck's pitch.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Data macros: M8 straps across each macro, M4 stripes and M8 joined to M9.
# M8 stays off the cell rows, because pdngen cannot stack the rails up to M9
# through an M8 layer that carries straps (PDN-0179).
define_pdn_grid -name data -macro -cells {fakeram7_128x64} -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid data -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid data -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
add_pdn_connect -grid data -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tag macros, 6 um tall: one narrower M8 pair each
define_pdn_grid -name tags -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid tags -layer M8 -width 1.0 -spacing 2.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid tags -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
add_pdn_connect -grid tags -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
