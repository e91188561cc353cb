# ------------------------------------------------------------------
# eco.tcl : timing ECO on the routed and extracted database
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]

set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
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

set eco_report $report_dir/eco.rpt
report_worst_slack -max > $eco_report
report_worst_slack -min >> $eco_report
report_tns >> $eco_report

# ------------------------------------------------------------------
# Cells before the ECO
# ------------------------------------------------------------------

# Fill stays in place here, and only the fill around new and resized
# cells is taken out before they are legalized (below). eco-1 to eco-4
# took out every filler and decap and placed them again before the
# detailed route, and each stopped on a pin without access point.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental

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

repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R *_ASAP7_75t_R}]
hide_synchronizer_hold
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
repair_shift_hold 8 5
show_synchronizer_hold $report_dir/eco_synchronizer_hold.rpt
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Legalize the changed cells only
# ------------------------------------------------------------------

# Fill within 4 um of a new or resized cell is taken out, so that the
# legalizer finds free sites beside it. Fill elsewhere, decaps
# included, keeps its place next to the wires that stay.
set fill_window [expr {4 * $dbu}]
set fill_bucket [expr {5 * $dbu}]
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fill_cells "[expr {[$box xMin] / $fill_bucket}],[expr {[$box yMin] / $fill_bucket}]" \
        [list [$inst getName] $inst]
}
set removed_fill {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $fill_window}]
    set y0 [expr {[$box yMin] - $fill_window}]
    set x1 [expr {[$box xMax] + $fill_window}]
    set y1 [expr {[$box yMax] + $fill_window}]
    for {set bx [expr {$x0 / $fill_bucket - 1}]} {$bx <= $x1 / $fill_bucket} {incr bx} {
        for {set by [expr {$y0 / $fill_bucket - 1}]} {$by <= $y1 / $fill_bucket} {incr by} {
            if {![dict exists $fill_cells "$bx,$by"]} {
                continue
            }
            foreach entry [dict get $fill_cells "$bx,$by"] {
                lassign $entry fill_name fill
                if {[dict exists $removed_fill $fill_name]} {
                    continue
                }
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] < $x0 || [$fill_box xMin] > $x1 || [$fill_box yMax] < $y0 || [$fill_box yMin] > $y1} {
                    continue
                }
                dict set removed_fill $fill_name [list [$fill getMaster] [$fill getLocation] [$fill getOrient]]
                odb::dbInst_destroy $fill
            }
        }
    }
}
puts "eco: [dict size $removed_fill] fill cells taken out around new and resized cells"

# Unchanged cells are locked around the legalizer, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repeaters on long wires can land over a macro, and the legalizer
# needs the reach to leave it.
set legalize_reach {500 200}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill that the legalized cells leave free goes back exactly where it
# was, since the kept wires were routed beside it and a decap placed
# afresh brings M1 shapes of its own. The remaining gaps are filled in
# finish.tcl, after routing, with plain fillers only.
set moved_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $fill_bucket}]} {$bx <= [$box xMax] / $fill_bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $fill_bucket}]} {$by <= [$box yMax] / $fill_bucket} {incr by} {
            dict lappend moved_boxes "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set restored_fill 0
dict for {fill_name entry} $removed_fill {
    lassign $entry master location orient
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set free 1
    for {set bx [expr {$x0 / $fill_bucket}]} {$bx <= $x1 / $fill_bucket && $free} {incr bx} {
        for {set by [expr {$y0 / $fill_bucket}]} {$by <= $y1 / $fill_bucket && $free} {incr by} {
            if {![dict exists $moved_boxes "$bx,$by"]} {
                continue
            }
            foreach box [dict get $moved_boxes "$bx,$by"] {
                lassign $box mx0 my0 mx1 my1
                if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
                    set free 0
                    break
                }
            }
        }
    }
    if {$free} {
        set fill [odb::dbInst_create $block $master $fill_name]
        $fill setOrient $orient
        $fill setLocation $x0 $y0
        $fill setPlacementStatus PLACED
        incr restored_fill
    }
}
puts "eco: $restored_fill of [dict size $removed_fill] fill cells back in place"
global_connect
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires, so the
# router connects it afresh.
set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# A new or moved cell can cover the access points of its neighbours'
# pins, and the router then stops with DRT-1231 on a net the ECO did
# not touch. The nets of every cell within reach of a changed one are
# therefore rerouted too. Cells are found through buckets of 5 um.
set dbu [$block getDbUnitsPerMicron]
# A neighbour's net with many pins is left routed: rerouted whole, its
# far pins need access points again among wires that stay, and eco-1
# and eco-2 stopped on such pins (SE pins of scan_en nets, DRT-1231).
set bucket [expr {5 * $dbu}]
set reach  [expr {1 * $dbu}]
set neighbour_net_pins 8
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend buckets "$bx,$by" $inst
        }
    }
}
set neighbours 0
foreach name $changed {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $buckets "$bx,$by"]} {
                continue
            }
            foreach other [dict get $buckets "$bx,$by"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]
                        && [llength [$net getITerms]] <= $neighbour_net_pins} {
                        dict set touched [$net getName] $net
                        incr neighbours
                    }
                }
            }
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
report_vt_mix $report_dir/eco_vt_mix.rpt
set handle [open $eco_report a]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts $handle "cells: $added added, [llength $changed] changed, [dict size $removed_fill] fill cells taken out and $restored_fill put back, [dict size $touched] nets rerouted ($neighbours beside changed cells)"
close $handle

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# The router runs in eco_route.tcl, in a session of its own for each
# attempt, so that every attempt starts from this database.
write_db $run_dir/7_eco_placed.odb
