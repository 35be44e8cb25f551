# Partition power grid

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $build_dir/2_floorplan.odb

# Connect cell supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

# Build met1 rails and met4 straps
# The supply pins stay on met4, where the top's met5 straps cross them.
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $supply_pin_layer]
pdngen

check_supplies $power_net $ground_net
write_db $build_dir/3_power.odb
