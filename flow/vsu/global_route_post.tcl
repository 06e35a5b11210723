# The flow repairs slew and load after global route ahead of its timing repair, and sees no slew
# on the nets of scan_en and test_mode, which the SDC holds by case analysis while sign-off checks
# their limits in every mode: 24 pins of the scan_en tree were over 320 ps at SS, up to 387 ps,
# where global-route estimates gave them under 320. They are repaired again here with the case
# analysis lifted and a quarter of each slew limit in hand.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_design -slew_margin 25
set_case_analysis 0 $test_ports
detailed_placement

# The repairs' incremental routes left 10 to 18 gcells one track over, where the first route of
# the stage left none, so the final netlist is routed again in full.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_limits.rpt
estimate_parasitics -global_routing

source $::env(DESIGN_DIR)/../common/dont_use_check.tcl
