source flow/setup.tcl
read_db $::env(FLOORPLAN_ODB)

# SUPPLY NETS

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID

# The SRAMs stand upright, so their met4 ring sides run across the core's met5 straps and are
# joined to them there.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -orient {R0 MX} \
    -halo {4 4 4 4} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# CHECKS

check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(PDN_ODB)
