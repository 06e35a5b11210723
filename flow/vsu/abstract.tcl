set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set top $::env(VIEW_TOP)

write_abstract_lef -bloat_occupied_layers $out/$top.lef

# A routed partition also hands over its netlist and the parasitics of its
# wires. The platform's extraction rules hold one model, so every corner's
# file carries the same extraction.
if {$::env(VIEW_ROUTED)} {
  write_verilog $out/$top.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner $::env(VIEW_CORNERS) {
    write_spef $out/${top}_$corner.spef
  }
}
