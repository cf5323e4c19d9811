source flow/setup.tcl
load_design 2_floorplan

set sram $::env(SRAM_NAME)

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Rails on met1, upright met4 straps and flat met5 straps. Only the met5
# straps reach the die edge, so the supply pins lie on the west and east
# edges and nowhere else.
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $width -pitch [expr {$pitch - 0.06}] -offset [expr {$pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $width -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The met5 straps run on over the macros and drop onto their met4 rings.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Every supply pin must be on its net and every net must reach its pins.
connect_supplies
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb
