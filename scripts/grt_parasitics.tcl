foreach lib $::env(GRT_LIBS) {
  read_liberty $lib
}
read_db $::env(GRT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the global routes give each net its layers and length
estimate_parasitics -global_routing -spef_file $::env(GRT_OUT).spef
write_verilog $::env(GRT_OUT).v
puts "grt: [llength [get_nets -hierarchical *]] nets of $::env(GRT_DB) written to $::env(GRT_OUT).spef"
