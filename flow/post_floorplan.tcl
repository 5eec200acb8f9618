# After the floorplan: scan flops in, then the port regions
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl
source $::env(PROJECT_ROOT)/flow/port_regions.tcl
