set platform $::env(FLOW_HOME)/platforms/asap7

# The estimated wires are written in the libraries' units, and without
# libraries their capacitance comes out 1e9 times too large.
if {$::env(VIEW_PARASITICS) eq "global_routing"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set top $::env(VIEW_TOP)

write_abstract_lef -bloat_occupied_layers $out/$top.lef

# A routed partition also hands over its netlist and the parasitics of its
# wires. The platform's extraction rules hold one model, so every corner's
# file carries the same extraction. A partition taken at global route hands
# over the wires that the global route estimates, to time a first top.
switch $::env(VIEW_PARASITICS) {
  extracted {
    write_verilog $out/$top.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $::env(VIEW_CORNERS) {
      write_spef $out/${top}_$corner.spef
    }
  }
  global_routing {
    write_verilog $out/$top.v
    source $platform/setRC.tcl
    estimate_parasitics -global_routing -spef_file $out/${top}_grt.spef
    foreach corner $::env(VIEW_CORNERS) {
      file copy -force $out/${top}_grt.spef $out/${top}_$corner.spef
    }
  }
}
