# Power grid of burwell_vd

# Supply nets
add_global_connection -net $pdn(power_net) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# Core grid
# The met5 straps run over the macros from the west to the east edge, where
# the chip grid joins them. The met4 straps stop at the macros, whose own
# met4 supply pins take their place there.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) \
  -offset [expr {$pdn(met4_pitch) / 4}]
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) \
  -offset [expr {$pdn(met5_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
define_pdn_grid -name macros -macro -cells [list $floorplan(survivor_master) $floorplan(delay_master)] \
  -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
