set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, top-metal straps and the ring on the pads
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 across the Metal4 supply pins, up to TopMetal1
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
# the offset keeps every strap clear of the ends of the macros' supply pins, in both orientations
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -pitch 20.0 -offset 0.5
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
