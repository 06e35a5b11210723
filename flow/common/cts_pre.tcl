source $::env(DESIGN_DIR)/../common/dont_use.tcl
source $::env(DESIGN_DIR)/../common/macro_tracks.tcl

# clock wires on M5
set_wire_rc -clock -layer M5

# Macros off the clock nets. The tree builder would give them a tree of their own, balanced
# apart from the registers, so cts_post.tcl hangs them on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName] for the tree"
  }
}
if {![llength $::macro_clock_pins]} {
  puts "cts: no macro clock pins"
}

source $::env(DESIGN_DIR)/../common/clock_gate_split.tcl
