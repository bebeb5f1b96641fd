# Global route on M2 to M7 after the clock trees, with setup and hold repair
# on global-route parasitics at both corners.
source [file dirname [info script]]/corners.tcl
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The port budgets refer to the mean clock arrival of the built trees.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source [file dirname [info script]]/controller_clocks.tcl
buffer_controller_clocks stdout
detailed_placement

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route"
slack_table stdout

# Repair on global-route parasitics. Slew and capacitance keep a margin of
# 10%, since sign-off's parasitics read a 122-pin net 4% over the fast
# corner's slew limit where these read under it (run r1). Hold keeps a margin
# of 15 ps, since sign-off's extraction read hold a little worse than the
# estimates at the clock-tree stage (run c1).
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 50
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs
# so that a kit with rules would show them here.
repair_antennas
check_antennas -report_file $reports/grt_antennas.txt

estimate_parasitics -global_routing
global_connect
write_db $::env(FLOW_BUILD)/7_grt.odb

set report [open $reports/grt.txt w]
slack_table $report
cell_summary $report
close $report
source [file dirname [info script]]/clock_nets.tcl
set report [open $reports/grt_clock_nets.txt w]
clock_net_table $report "after global route and its repair, global-route estimates"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/grt_hold.txt
# hold from the adc and APB inputs, against each clock that captures them
set inputs [get_ports {adc_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
report_checks -path_delay min -from $inputs -group_path_count 2 -format full_clock_expanded -corner fast \
  > $reports/grt_hold_inputs.txt
