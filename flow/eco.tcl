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

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental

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
set bucket [expr {5 * $dbu}]
set reach  [expr {1 * $dbu}]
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
                    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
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
puts $handle "cells: [expr {[llength [$block getInsts]] - [dict size $before]}] added, [llength $changed] changed, [dict size $touched] nets rerouted ($neighbours beside changed cells)"
close $handle

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# The fill taken out above goes back before detailed routing, so the
# router sees the decaps' M1 shapes.
set fillers {}
foreach flavor {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_args [list \
    -output_drc $report_dir/eco_drt_violations.rpt \
    -droute_end_iter 64 \
    -verbose 1]

# Should the router still stop with DRT-1231 (a pin without access
# point), the nets on that pin's cell lose their wires and the route
# runs again, up to three times. After that every signal wire is
# removed and the design is routed again on the kept guides.
proc destroy_cell_wires {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set routed 0
for {set attempt 0} {$attempt < 3 && !$routed} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log {detailed_route {*}$route_args}} message]} {
        set routed 1
        break
    }
    set pin_name ""
    regexp {Pin (\S+) does not have access point} $route_log -> pin_name
    set pin_name [string map {"\\" ""} $pin_name]
    set inst [$block findInst [regsub {/[^/]+$} $pin_name ""]]
    if {$inst eq "NULL"} {
        break
    }
    puts "eco: detailed route stopped at $pin_name, its cell's nets are routed again"
    destroy_cell_wires $inst
}
if {!$routed} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route {*}$route_args
}

set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

set handle [open $eco_report a]
puts $handle "routing violations: $violations, antenna nets: $antenna_nets"
close $handle
puts [exec cat $eco_report]

# Extraction and the stream follow in finish.tcl, run on this database.
# A database with violations is kept under another name, so that make
# does not take it for a finished stage.
if {$violations > 0 || $antenna_nets > 0} {
    write_db $run_dir/7_eco_route_violations.odb
    error "eco: $violations routing violations and $antenna_nets antenna nets remain"
}
write_db $run_dir/7_eco_route.odb
