# ------------------------------------------------------------------
# eco_hold.tcl : hold ECO on the extracted ECO result
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] hold_recovery.tcl]

set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_eco"}]
set eco_stage    [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "8_eco"}]
load_stage $run_dir/$source_stage.odb
foreach corner $analysis_corners {
    read_spef -corner $corner $run_dir/$source_stage.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

proc report_slack {handle label mode} {
    puts $handle [format "%-8s %-5s setup %8.2f ps  hold %8.2f ps" $label $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set eco_report $report_dir/${eco_stage}_repair.rpt
file delete -force $eco_report
set before [eco_cells $block]
global_route -start_incremental

# Tree nets over the slew target on the extracted first round, which
# its own tree repair can leave or make
set eco_tree_prefix eco2_clkbuf_slew
source [file join [file dirname [info script]] eco_tree.tcl]
set handle [open $eco_report a]

# ------------------------------------------------------------------
# Early port registers
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival, and the sign-off holds
# every port register to 5% of the period around it. The first round
# moves late registers up their tree. In rel-5, whose core clock enters
# at the group gap, 35 port registers came 58 ps early instead
# (u_return_buffer.entry_valid_q[3] at 322.7 ps against a mean of
# 380.8 ps at SS). Registers more than the window ahead of the mean get
# a buffer of their own at their centroid, fed from their leaf, a stage
# at a time, up to three stages. The mean is the one that the SDC's
# port budgets take, and each register's arrival is read the same way
# (clock_arrival::measure, in seconds). The flow's own arrivals of the
# register pins gave a mean 30 ps later, and with it eco-26 moved 137 pins and
# made 40 of them late.
set early_window 35
set slow_corner [lindex $analysis_corners 0]
set dbu [$block getDbUnitsPerMicron]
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
set early_buffers 0
set early_registers 0
for {set stage 0} {$stage < 3} {incr stage} {
    set means {}
    set arrivals {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins corner_means
        dict set means $name [expr {[dict get $corner_means $slow_corner] * 1e12}]
        dict for {pin corners} $pins {
            dict set arrivals [get_full_name $pin] [expr {[dict get $corners $slow_corner] * 1e12}]
        }
    }
    set early_groups {}
    foreach name [dict keys $port_registers] {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq "" || [string match *reset_sync* $name]} {
            continue
        }
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        if {![dict exists $arrivals [get_full_name $clock_pin]]} {
            continue
        }
        if {[dict get $means $clock] - [dict get $arrivals [get_full_name $clock_pin]] > $early_window} {
            dict lappend early_groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        }
    }
    if {![dict size $early_groups]} {
        break
    }
    dict for {net pins} $early_groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set buffer_name "eco2_clkbuf_early_$early_buffers"
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [lmap pin $pins {get_full_name $pin}] \
            -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
            -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr early_buffers
        incr early_registers $count
    }
}
puts $handle "early port registers: $early_registers clock pins moved behind $early_buffers buffers"

# Useful skew on the node-fetch loops. In rel-5 the loop of subset 1
# engine 1 ended the first round at +40.0 ps against its +50 ps target
# with no hold cell on it: its capture registers ram_address_q[6] and
# [7] hang on leaf 34, whose clock arrives 89 ps ahead of the launch
# register's at SS, while their own paths, to the node SRAM's address
# and the bucket registers, keep more than 650 ps. A loop endpoint
# under 55 ps at SS whose register keeps at least 150 ps on every path
# it launches is therefore moved behind a clock buffer of its own, up to
# three in series; the hold repair below mends what the later clock
# costs on paths into it.
set loop_target 55
set loop_room 150
set loop_buffers 0
set loop_registers {}
for {set stage 0} {$stage < 3} {incr stage} {
    set late_groups {}
    foreach subset {0 1 2} {
        for {set engine 0} {$engine < $::env(ENGINES_PER_SUBSET)} {incr engine} {
            set cells [get_cells -regexp "u_subset${subset}\\.g_engine\\\[$engine\\\]\\.u_engine\\..*"]
            # A later find_timing_paths frees the paths of an earlier
            # one, so the endpoints are read out first.
            set endpoints {}
            foreach path [find_timing_paths -from $cells -to $cells -path_delay max -slack_max $loop_target -group_path_count 50 -endpoint_path_count 1] {
                lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
            }
            foreach {endpoint slack} $endpoints {
                set cell [get_cells -of_objects [get_pins $endpoint]]
                set name [get_full_name $cell]
                set clock_pin [get_pins -quiet $name/CLK]
                if {$clock_pin eq "" || [dict exists $port_registers $name]} {
                    continue
                }
                if {[llength [find_timing_paths -from $cell -path_delay max -slack_max $loop_room]]} {
                    continue
                }
                set net [get_full_name [get_nets -of_objects $clock_pin]]
                if {![dict exists $late_groups $net] || [get_full_name $clock_pin] ni [lmap pin [dict get $late_groups $net] {get_full_name $pin}]} {
                    dict lappend late_groups $net $clock_pin
                }
                puts $handle [format "loop     %-60s %6.1f ps at SS, stage %d" $endpoint $slack $stage]
            }
        }
    }
    if {![dict size $late_groups]} {
        break
    }
    dict for {net pins} $late_groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            dict set loop_registers [get_full_name $pin] 1
        }
        set count [llength $pins]
        set buffer_name "eco2_clkbuf_loop_$loop_buffers"
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [lmap pin $pins {get_full_name $pin}] \
            -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
            -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr loop_buffers
    }
}
puts $handle "loop endpoints: [dict size $loop_registers] clock pins moved behind $loop_buffers buffers"

# The first round repaired hold to 8 ps on the finished route's
# parasitics (8.3 ps worst in its view) and read -7.4 ps at FF on
# u_merge.transfer_q[46] once routed and extracted. This round therefore
# repairs to 15 ps on the extracted ECO result, in both modes, and may
# not take setup at SS below the 25 ps that the hand-off keeps. Hold
# cells on paths short of 50 ps are stepped down after it, since
# nothing follows this round. Note that a net which a new buffer splits
# keeps its extracted wire in this view, so its driver can speed up
# once the round is extracted. On pass-2's database the QN net of
# u_subset2.g_engine[1].u_engine.ram_address_q[7]_reg lost its far SI
# load this way, and hold at the SRAM pin behind it went from 15.0 to
# 5.4 ps.
set hold_margin  15
set setup_margin 25
report_slack $handle before func

# Each signal net's worst load slew at SS on the extracted wires, kept
# for the slew guard after the hold repair below.
set extracted_slew {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > 200} {
        set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        if {![dict exists $extracted_slew $name] || [dict get $extracted_slew $name] < $slew} {
            dict set extracted_slew $name $slew
        }
    }
}

# A net that the first round added can come back from its route on a
# wide detour. In trial-3 the new wire buffer of tw_data[39] drove rule
# SRAMs 2 and 3 of subset 0 over a route that wandered across the die
# on M2 and M3 for a span of 97 um (89 fF, 867 ps of wire at SS), and
# setup fell from +51.1 ps in the round's view to -385.7 ps. Every net on
# a path short of the setup margin whose wire takes more than 100 ps at
# SS is rerouted: its wire is taken out and its driver reconnected, so
# that the incremental global route takes it up again.
set detour_delay 100
set detoured {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            lassign $previous driver driver_arrival
            if {[get_property $driver direction] eq "output" && $arrival - $driver_arrival > $detour_delay} {
                dict set detoured [get_full_name [get_nets -of_objects $pin]] [expr {$arrival - $driver_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
}
dict for {name delay} $detoured {
    set net [$block findNet $name]
    puts $handle [format "detour   %-48s wire %7.1f ps at SS, rerouted" $name $delay]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
puts $handle "nets rerouted for slow wires: [dict size $detoured]"

# The first round's changes can slow a net that it did not touch. In
# rel-5 the extracted first round left place7630/A, the far end of an
# 81 um BUFx2 wire of tw_data[48] across rule SRAM 1 of subset 2, at
# 333.8 ps at SS against Liberty's 320 ps. Design rules are therefore
# repaired here too, ahead of hold.
repair_design_at_synchronizers -slew_margin 5

# repair_design judges a wire that it did not change on its own
# estimate, and on eco-26 it left place7630/A as it was. A driver whose
# load is still within 5% of the slew limit on the extracted wires
# steps up the buffer ladder until the load clears it.
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set slew_target 304
set upsized 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $slew_target} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavor]} {
        continue
    }
    set step [lsearch -exact $buffer_ladder $size]
    while {$step >= 0 && $step < [llength $buffer_ladder] - 1 && [get_property $pin slew_max] > $slew_target} {
        incr step
        replace_cell $cell [lindex $buffer_ladder $step]_ASAP7_75t_$flavor
        incr upsized
    }
    puts $handle [format "slew     %-40s %6.1f ps after %s" [get_full_name $pin] [get_property $pin slew_max] [get_property $cell ref_name]]
}
puts $handle "buffer steps up for slew: $upsized"

# The first round's buffers for far scan_en loads take those loads
# alone, so a long net keeps the rest. In rel-7 net10924, from a BUFx24
# repeater at x 195 um on the south edge to 47 loads spread over 90 um
# of u_subset2.u_compare at x 242 to 252 um, came back from its route
# with SE pins at 395 ps and the first round's buffer input at 440 ps
# at SS, and no driver size helps a wire of that length. A scan_en net
# with any load over the target on the extracted wires therefore hands
# all of its loads to buffers at the centroids of groups no wider than
# 40 um along the loads' longer extent, so the driver sees only the
# buffers' inputs and each group a short net.
set scan_slew_limit 290
set group_extent [expr {40 * $dbu}]
unset_case_analysis [get_ports scan_en]
set slow_scan_nets {}
set tree_nets [list [get_nets scan_en]]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $scan_slew_limit} {
            dict set slow_scan_nets [get_full_name $net] 1
        }
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
set group_buffers 0
foreach name [dict keys $slow_scan_nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list [get_full_name $pin] $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - $x_low}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_low}]
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set low [expr {$axis == 1 ? $x_low : $y_low}]
    set span [expr {max($x_span, $y_span)}]
    set groups [expr {max(1, int(ceil(double($span) / $group_extent)))}]
    set members {}
    foreach load $loads {
        set index [expr {min($groups - 1, int(($groups * ([lindex $load $axis] - $low)) / max(1, $span)))}]
        dict lappend members $index $load
    }
    dict for {index group} $members {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set count [llength $group]
        set buffer_name "eco2_scanbuf_$group_buffers"
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
            -load_pins [lmap load $group {lindex $load 0}] \
            -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
            -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        incr group_buffers
    }
}
puts $handle "scan_en nets with a load over $scan_slew_limit ps: [dict size $slow_scan_nets], $group_buffers group buffers added"
report_slack $handle rules func

# Slew guard. A net whose pins this round changes is routed again, and
# its new route can carry more capacitance than the extracted one: in
# eco-27 the hold cell hold15057 joined net _02452_ (the QN of
# u_subset2.u_compare.best_q[11]_reg, 87 um to _35680_/A), whose route
# went from 17.1 to 22.6 fF, and the far load's slew at SS from 260.1 to
# 329.4 ps against 320. Every signal net that the round has changed so
# far and whose extracted slew was over 240 ps (320 less a quarter) has
# its driver sized up, within its Vt, until the extracted slew scaled by
# the 1.35 that eco-27 saw and by the drive ratio is within 304 ps.
# Buffers and scan flops are sized; any other driver is reported.
set guard_ladders {
    BUFx {2 3 4 5 6f 8 10 12}
    SDFHx {1 2 3 4}
    INVx {1 2 3 4 5 6 8 11 13}
}
proc slew_guard {block before extracted_slew handle apply} {
    set sized 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [lsort [dict keys $touched]] {
        if {![dict exists $extracted_slew $name] || [dict get $extracted_slew $name] <= 240} {
            continue
        }
        set slew [dict get $extracted_slew $name]
        set driver ""
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # The size is worked out from the driver that the wire was
        # extracted with.
        set original $master
        if {[dict exists $before [$inst getName]]} {
            set original [lindex [dict get $before [$inst getName]] 0]
        }
        set resized ""
        dict for {family sizes} $::guard_ladders {
            if {![regexp "^${family}(\\w+?)_ASAP7_75t_(L|R|SL)\$" $original -> size flavor]} {
                continue
            }
            set step [lsearch -exact $sizes $size]
            if {$step < 0} {
                break
            }
            set needed [expr {[string trimright $size f] * $slew * 1.35 / 304.0}]
            while {$step < [llength $sizes] - 1 && [string trimright [lindex $sizes $step] f] < $needed} {
                incr step
            }
            set resized ${family}[lindex $sizes $step]_ASAP7_75t_$flavor
            break
        }
        if {$resized eq $master} {
            continue
        }
        if {$resized eq "" || !$apply} {
            puts $handle [format "guard    %-40s %6.1f ps extracted, driver %s %s left" $name $slew [$driver getName] $master]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $resized]
        incr sized
        puts $handle [format "guard    %-40s %6.1f ps extracted, driver %s %s -> %s" $name $slew [$driver getName] $master $resized]
    }
    return $sized
}

unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R *_ASAP7_75t_R}]
hide_synchronizer_hold
set hold_report $report_dir/${eco_stage}_hold_cells.rpt
file delete -force $hold_report
# A driver that the guard sizes up is faster, so hold is repaired and
# recovered once more after it; the guard then runs again on what that
# pass changed, and what it still finds is reported only.
for {set pass 0} {$pass < 2} {incr pass} {
    report_hold_repair $hold_report $eco_stage func [counted_hold_repair func -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5]
    read_constraints shift
    report_slack $handle before shift
    read_constraints func
    report_hold_repair $hold_report $eco_stage shift [counted_hold_repair shift -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5]
    recover_hold_cells 50 $hold_margin $hold_report $eco_stage
    set guarded [slew_guard $block $before $extracted_slew $handle [expr {$pass == 0}]]
    puts $handle "slew guard pass $pass: $guarded drivers sized up"
    if {!$guarded} {
        break
    }
}
read_constraints shift
report_slack $handle repaired shift
read_constraints func
report_slack $handle repaired func
show_synchronizer_hold $report_dir/${eco_stage}_synchronizer_hold.rpt
set_dont_use $dont_use_cells
close $handle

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
