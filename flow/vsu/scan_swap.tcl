set scan_reset_ports {rst_n ring_rst_n}
source $::env(DESIGN_DIR)/../common/scan_swap.tcl
