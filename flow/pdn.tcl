# Power grid

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from met1 rails, met4 vertical and met5 horizontal straps. The met5 straps run to the
# west and east die edges, where their ends are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {met5}
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 55.20 -offset 27.60
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 40.80 -offset 20.40 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAMs' met4 supply pins to the met5 straps that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
