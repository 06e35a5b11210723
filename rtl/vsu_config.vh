`ifndef VSU_CONFIG_VH
`define VSU_CONFIG_VH

// elements translated per cycle, 4 to 12
`define VSU_LANES 4

`endif
