# Partition scan flops

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $build_dir/3_power.odb

# Swap the flops
# Chains are stitched by location after global placement, so this stage only swaps.
swap_scan_flops

# Reconnect supplies of the new flops
global_connect
check_supplies $power_net $ground_net

write_db $build_dir/4_scan.odb
