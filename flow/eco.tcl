# ------------------------------------------------------------------
# eco.tcl : timing ECO on the routed and extracted database
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] hold_recovery.tcl]

set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_stage    [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
load_stage $run_dir/$source_stage.odb
foreach corner $analysis_corners {
    read_spef -corner $corner $run_dir/$source_stage.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The same layers and reductions as route.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

set eco_report $report_dir/${eco_stage}_repair.rpt
report_worst_slack -max > $eco_report
report_worst_slack -min >> $eco_report
report_tns >> $eco_report

# ------------------------------------------------------------------
# Cells before the ECO
# ------------------------------------------------------------------

# Fill stays in place, and only the fill around new and resized cells
# is taken out before they are legalized (eco_place.tcl), so that the
# kept wires keep the neighbours that they were routed beside.
set before [eco_cells $block]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental

# Tree nets over the slew target on the extracted wires
source [file join [file dirname [info script]] eco_tree.tcl]

# Clock pins over the slew target on the extracted wires get a buffer
# of their own at their centroid, fed from their leaf net. The target
# is taken at the slow corner, which is above the typical corner where
# the clock-pin limit applies.
set sink_slew_limit 55
set dbu [$block getDbUnitsPerMicron]
set far_sinks {}
foreach clock [all_clocks] {
    foreach pin [clock_sinks $clock] {
        if {[get_property $pin slew_max] > $sink_slew_limit} {
            dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
}
set sink_buffers 0
dict for {net pins} $far_sinks {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set buffer_name "eco_clkbuf_sink_$sink_buffers"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [lmap pin $pins {get_full_name $pin}] \
        -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
        -buffer_name $buffer_name \
        -net_name ${buffer_name}_net
    [$iterm getNet] setSigType CLOCK
    incr sink_buffers
}
set handle [open $eco_report a]
puts $handle "clock pins over $sink_slew_limit ps at the slow corner: [llength [concat {*}[dict values $far_sinks]]], $sink_buffers buffers added"
close $handle

# ------------------------------------------------------------------
# Port registers near the mean clock arrival
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival, and the registers on
# port paths must be clocked near it. A leaf whose parent also feeds
# SRAM branches can reach them late. Such registers (more than the
# window after the mean at the slow corner) get a buffer of their own
# at their centroid, fed from the ancestor net in their tree whose
# arrival plus the leaf's own stage delay comes nearest the mean. The
# walk up the tree passes buffers only, never a clock gate. The two
# stages of a reset synchronizer move together.
set port_window 25
set slow_corner [lindex $analysis_corners 0]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}

proc slow_arrival {pin} {
    return [dict get [clock_arrivals $pin] $::slow_corner]
}

set all_arrivals {}
foreach clock [all_clocks] {
    foreach pin [clock_sinks $clock] {
        dict lappend all_arrivals [get_name $clock] [slow_arrival $pin]
    }
}
set late_groups {}
foreach name [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set values [dict get $all_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {[slow_arrival $clock_pin] - $mean > $port_window} {
        dict lappend late_groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        dict set group_mean [get_full_name [get_nets -of_objects $clock_pin]] $mean
    }
}

set moved_registers 0
set port_buffers 0
dict for {net pins} $late_groups {
    # Reset synchronizer stages move together.
    foreach pin $pins {
        if {[regexp {^(u_\w+_reset_sync)\.u_stage[12]/CLK$} [get_full_name $pin] -> sync]} {
            foreach stage {u_stage1 u_stage2} {
                set partner [get_pins $sync.$stage/CLK]
                if {[get_full_name $partner] ni [lmap p $pins {get_full_name $p}]} {
                    lappend pins $partner
                }
            }
        }
    }
    set mean [dict get $group_mean $net]
    set leaf_driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set leaf_cell [get_cells -of_objects $leaf_driver]
    if {![string match BUF* [get_property $leaf_cell ref_name]]} {
        continue
    }
    set leaf_input [get_pins [get_full_name $leaf_cell]/A]
    set stage_delay [expr {[slow_arrival [lindex $pins 0]] - [slow_arrival $leaf_input]}]
    set best_net ""
    set best_error 1e9
    set pin $leaf_input
    for {set depth 0} {$depth < 16} {incr depth} {
        set error [expr {abs([slow_arrival $pin] + $stage_delay - $mean)}]
        if {$error < $best_error} {
            set best_error $error
            set best_net [get_nets -of_objects $pin]
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
            break
        }
        set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    if {$best_net eq "" || [get_full_name $best_net] eq [get_full_name [get_nets -of_objects $leaf_input]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set touched_cells {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend touched_cells $inst
        }
    }
    set count [llength $pins]
    set buffer_name "eco_clkbuf_port_$port_buffers"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [lmap pin $pins {get_full_name $pin}] \
        -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
        -buffer_name $buffer_name \
        -net_name ${buffer_name}_net
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} {
            set input [[$other getInst] findITerm A]
            $input disconnect
            $input connect [sta::sta_to_db_net $best_net]
        }
    }
    foreach inst $touched_cells {
        $inst setDoNotTouch 1
    }
    incr moved_registers $count
    incr port_buffers
}
set handle [open $eco_report a]
puts $handle "port registers: [dict size $port_registers], $moved_registers late ones on $port_buffers buffers fed from higher in their tree"
close $handle

# ------------------------------------------------------------------
# Far scan_en loads
# ------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, and scan_en
# carries a case in both modes. Lifted, it rebuilt the whole scan_en
# tree in eco-1. Loads over the slew target get a buffer of their own at
# their centroid instead, fed from their net, so that only that net is
# routed again.
set load_slew_limit 290
unset_case_analysis [get_ports scan_en]
set far_loads {}
set tree_nets [list [get_nets scan_en]]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $load_slew_limit} {
            dict lappend far_loads [get_full_name $net] $pin
        }
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
set load_buffers 0
dict for {net pins} $far_loads {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set buffer_name "eco_loadbuf_$load_buffers"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [lmap pin $pins {get_full_name $pin}] \
        -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
        -buffer_name $buffer_name \
        -net_name ${buffer_name}_net
    incr load_buffers
}
set handle [open $eco_report a]
puts $handle "scan_en loads over $load_slew_limit ps: [llength [concat {*}[dict values $far_loads]]], $load_buffers buffers added"
close $handle

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------

repair_design_at_synchronizers -slew_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Hold may not take setup below the 25 ps that the hand-off keeps, and
# hold cells on paths short of 50 ps are stepped down after it.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R *_ASAP7_75t_R}]
hide_synchronizer_hold
set hold_report $report_dir/${eco_stage}_hold_cells.rpt
file delete -force $hold_report
report_hold_repair $hold_report $eco_stage func [counted_hold_repair func -hold_margin 8 -setup_margin 25 -max_buffer_percent 10]
report_hold_repair $hold_report $eco_stage shift [counted_hold_repair shift -hold_margin 8 -setup_margin 25 -max_buffer_percent 5]
recover_hold_cells 50 15 $hold_report $eco_stage
show_synchronizer_hold $report_dir/${eco_stage}_synchronizer_hold.rpt
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Legalize and release the nets to route
# ------------------------------------------------------------------

lassign [eco_legalize $block $before] removed_fill restored_fill
lassign [eco_release_nets $block $before] changed rerouted
report_vt_mix $report_dir/${eco_stage}_repair_vt_mix.rpt
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
set handle [open $eco_report a]
puts $handle "cells: $added added, $changed changed, $removed_fill fill cells taken out and $restored_fill put back, $rerouted nets rerouted"
close $handle

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_stage}_congestion.rpt

# The router runs in eco_route.tcl, in a session of its own for each
# attempt, so that every attempt starts from this database.
write_db $run_dir/${eco_stage}_placed.odb
