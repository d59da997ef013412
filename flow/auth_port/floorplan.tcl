# auth_port floorplan hook

# Swap the flops for scan flops
source $::env(COMMON_DIR)/scan_swap.tcl
