# ------------------------------------------------------------------
# route.tcl : global route and its repair
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] hold_recovery.tcl]

load_stage $run_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals use M2 to M7. Clock nets between tree buffers stay on M5 and
# M6, and leaf nets route as signals. The reserved M7 bands are
# obstructions in the floorplan, so both routers leave them empty.
set_routing_layers -signal M2-M7 -clock M5-M6

# The same reduction as in global placement, whose congestion estimate
# then holds here too.
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The overflow left after the congestion iterations sits in single
# gcells over the rule SRAMs, where only M6 runs east and west. The
# global router did not clear it in 40 minutes, so the route goes on to
# the detailed router, which resolves such overflow or reports it as
# violations that stop this stage.
pin_access
global_route \
    -congestion_iterations 5 \
    -congestion_report_file $report_dir/grt_congestion.rpt \
    -allow_congestion \
    -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/grt_slack_pre_repair.rpt
report_worst_slack -min >> $report_dir/grt_slack_pre_repair.rpt
report_tns >> $report_dir/grt_slack_pre_repair.rpt

# Clock-tree slew on global-route wires, for the record
source [file join [file dirname [info script]] tree_slew.tcl]
set slow_tree [slow_tree_nets 70]
puts "route: [dict size $slow_tree] clock nets over 70 ps on global-route wires: $slow_tree"

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Repeaters on long wires can land over a macro, 173 rows from the
# nearest free row for a rule SRAM. The legalizer is given reach enough
# to leave the macro.
set legalize_reach {500 200}
repair_design_at_synchronizers -slew_margin 15
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing

# LVT first, then SLVT for what is left, and RVT and HB cells for hold.
# Setup is repaired to 30 ps here, ahead of the 25 ps that the hand-off
# must keep, and hold repair may not take setup below 25 ps.
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R *_ASAP7_75t_R}]
hide_synchronizer_hold
set hold_report $report_dir/grt_hold_cells.rpt
file delete -force $hold_report
report_hold_repair $hold_report grt func [counted_hold_repair func -hold_margin 15 -setup_margin 25 -max_buffer_percent 30]
report_hold_repair $hold_report grt shift [counted_hold_repair shift -hold_margin 15 -setup_margin 25 -max_buffer_percent 10]
recover_hold_cells 50 15 $hold_report grt
show_synchronizer_hold $report_dir/grt_synchronizer_hold.rpt
set_dont_use $dont_use_cells

global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_repair_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_worst_slack -max > $report_dir/grt_slack.rpt
report_worst_slack -min >> $report_dir/grt_slack.rpt
report_tns >> $report_dir/grt_slack.rpt
report_clock_figures $report_dir/grt_clock_figures.rpt
report_vt_mix $report_dir/grt_vt_mix.rpt
write_db $run_dir/5_1_grt.odb
