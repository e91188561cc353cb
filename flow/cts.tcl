# ------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock hookup and post-tree repair
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]
source [file join [file dirname [info script]] hold_recovery.tcl]

load_stage $run_dir/3_place.odb
read_constraints func

# The platform estimates clock wires at 51 ohm/um. The trunk runs on
# M5, which has 19 ohm/um, so the tree is built and timed against M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# Left on the net, every SRAM would land on one macro tree, balanced
# apart from the registers that address it. The pins are taken off
# here and hung on the register tree next to their own engine or
# compare registers once that tree exists.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        dict set sram_clock_pins [$inst getName] [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [dict size $sram_clock_pins] SRAM clock pins taken off the tree"

# The reset synchronizer cells are marked do-not-touch for repair, and
# neither the tree builder nor the leaf split below can move their clock
# pins while they are. The mark is lifted for the tree and put back
# before repair.
set synchronizer_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend synchronizer_cells $inst
        $inst setDoNotTouch 0
    }
}
puts "cts: [llength $synchronizer_cells] do-not-touch cells freed for the tree"

# ------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------

# Buffers are LVT, and the slew target holds the clock-pin limit at
# the slow corner with room for the leaf wires routed later.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
configure_cts_characterization -max_slew 45
set_routing_layers -signal M2-M7 -clock M5-M6

# The tree is built without a routing rule, because repair after the
# tree stops with ODB-0445 on nets that carry one. The trunk rule is
# assigned in route.tcl. Dummy loads are left out, since they serve no
# function.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# ------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------

# The tree builder keeps a gated group of no more than one cluster in
# a single leaf however far apart its registers stand. One compare gate
# clocks the registers of two rule SRAM channels 90 um apart, and that
# leaf reached 112 ps of clock-pin slew at the slow corner. A leaf wider
# than the limit is cut in two at its median along its longer side,
# and the second half gets a copy of the leaf buffer beside it, driven
# from the same parent net.
set leaf_span_limit 40
set dbu [$block getDbUnitsPerMicron]
set split_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
        continue
    }
    set points {}
    foreach iterm $sinks {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set points {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    if {![llength $points]} {
        continue
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($span_x, $span_y) <= $leaf_span_limit * $dbu} {
        continue
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set ordered [lsort -integer -index $axis $points]
    set half [expr {[llength $ordered] / 2}]
    set second [lrange $ordered $half end]

    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach point $second {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $second]}] [expr {$sum_y / [llength $second]}]
    $copy setPlacementStatus PLACED
    set sum_x 0
    set sum_y 0
    foreach point [lrange $ordered 0 [expr {$half - 1}]] {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
    }
    $driver setLocation [expr {$sum_x / $half}] [expr {$sum_y / $half}]
    incr split_leaves
}
puts "cts: $split_leaves wide leaves split"

# ------------------------------------------------------------------
# Synchronizer stages on one leaf
# ------------------------------------------------------------------

# The two stages of a reset synchronizer sit side by side with nothing
# between them. On different leaves the skew can exceed the first
# stage's clock-to-output, and hold repair cannot put a buffer between
# cells that are marked do-not-touch. The first stage is therefore
# clocked from the second stage's leaf.
set joined_stages 0
foreach domain {core ring} {
    set first  [$block findInst u_${domain}_reset_sync.u_stage1]
    set second [$block findInst u_${domain}_reset_sync.u_stage2]
    if {$first eq "NULL" || $second eq "NULL"} {
        error "cts: reset synchronizer of $domain not found"
    }
    set leaf [[$second findITerm CLK] getNet]
    set pin  [$first findITerm CLK]
    if {[$pin getNet] ne $leaf} {
        $pin disconnect
        $pin connect $leaf
        incr joined_stages
    }
}
puts "cts: $joined_stages synchronizer first stages moved to their second stage's leaf"

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, driven from the
# net that feeds the leaf clocking most of the registers that drive its
# address or capture its read data. The three-cycle node loop and the
# SRAM hold checks then see the skew between sibling buffers only. A
# tie goes to the tap whose driver is nearest the clock pin.
proc leaf_net {clock_pin} {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} {
        return ""
    }
    return [get_full_name $net]
}

proc net_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net on which an SRAM buffer taps the tree for a register leaf,
# and the root above it. The tap is the leaf's parent, or for a leaf
# behind a clock gate the net that feeds the gate, because the SRAM
# clock must stay ungated. The root is the clock port's net or the
# output of a gate higher up.
proc clock_tap {leaf_net} {
    set block [ord::get_db_block]
    set path [list [$block findNet $leaf_net]]
    while {[llength $path] < 64} {
        set driver [net_driver [[lindex $path end] getName]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend path [[[$driver getInst] findITerm A] getNet]
    }
    set top [lindex $path end]
    set driver [net_driver [$top getName]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set tap [[[$driver getInst] findITerm CLK] getNet]
        return [list [$tap getName] [lindex [clock_tap [$tap getName]] 1]]
    }
    set tap [lindex $path [expr {min(1, [llength $path] - 1)}]]
    return [list [$tap getName] [$top getName]]
}

proc driver_distance {net_name x y} {
    set driver [net_driver $net_name]
    if {$driver eq ""} {
        return 1e12
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_partners {}
set hookup_report [open $report_dir/cts_sram_hookup.rpt w]
puts $hookup_report [format "%-56s %-36s %-36s %5s" sram tap sram_net votes]
dict for {name entry} $sram_clock_pins {
    lassign $entry iterm old_net
    set cell [get_cells $name]
    set address_pins [get_pins -of_objects $cell -filter "direction == input && name =~ addr_in*"]
    set read_pins [get_pins -of_objects $cell -filter "direction == output"]
    set launch [get_fanin -to $address_pins -startpoints_only -flat]
    set capture [get_fanout -from $read_pins -endpoints_only -flat]

    set capture_clocks {}
    foreach pin $capture {
        lappend capture_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    }

    # Registers that both address the SRAM and capture its data close
    # the node loop, and they alone decide where a node SRAM is hung.
    # An SRAM without such a loop, a rule SRAM, takes all its registers.
    set launch_names [lmap pin $launch {get_full_name $pin}]
    set register_clocks {}
    foreach pin $capture_clocks {
        if {[get_full_name $pin] in $launch_names} {
            lappend register_clocks $pin
        }
    }
    if {![llength $register_clocks]} {
        set register_clocks [concat $launch $capture_clocks]
    }

    # Only taps under the SRAM's own clock net count.
    set votes {}
    set voters {}
    foreach pin $register_clocks {
        set net [leaf_net $pin]
        if {$net eq ""} {
            continue
        }
        lassign [clock_tap $net] tap root
        if {$root eq $old_net} {
            dict incr votes $tap
            dict lappend voters $tap $pin
        }
    }
    if {![dict size $votes]} {
        error "cts: no register tap under $old_net found for $name"
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_votes 0
    set best_distance 0
    dict for {net count} $votes {
        set distance [driver_distance $net $pin_x $pin_y]
        if {$count > $best_votes || ($count == $best_votes && $distance < $best_distance)} {
            set best $net
            set best_votes $count
            set best_distance $distance
        }
    }

    # The SRAM's own buffer stands just outside the macro edge at its
    # clock pin, because the pin's 25 fF at the end of a long leaf wire
    # would break the clock-pin slew limit.
    $iterm connect [$block findNet $best]
    set box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {([$box xMin] - $dbu) / double($dbu)}]
    } else {
        set buffer_x [expr {([$box xMax] + $dbu) / double($dbu)}]
    }
    set buffer_y [expr {$pin_y / double($dbu)}]
    set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [string map {u_subset subset} $name] _]"
    insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [list [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]] \
        -location [list $buffer_x $buffer_y] \
        -buffer_name $buffer_name \
        -net_name ${buffer_name}_net
    set sram_net [$iterm getNet]
    $sram_net setSigType CLOCK
    puts $hookup_report [format "%-56s %-36s %-36s %5d" $name $best [$sram_net getName] $best_votes]
    dict set sram_partners $name [dict get $voters $best]
}
close $hookup_report

# SRAM clock arrival against the mean of the registers that placed it
proc report_sram_skew {path} {
    set handle [open $path w]
    puts $handle [format "%-56s %-6s %9s %9s %9s" sram corner sram_ps regs_ps offset_ps]
    dict for {name partners} $::sram_partners {
        set sram_times [clock_arrivals [get_pins -of_objects [get_cells $name] -filter "is_clock"]]
        set register_times {}
        foreach pin $partners {
            dict for {corner time} [clock_arrivals $pin] {
                dict lappend register_times $corner $time
            }
        }
        dict for {corner time} $sram_times {
            set values [dict get $register_times $corner]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $handle [format "%-56s %-6s %9.1f %9.1f %9.1f" $name $corner $time $mean [expr {$time - $mean}]]
        }
    }
    close $handle
}

# Where an SRAM stands far from its registers, its branch slows the
# parent net for the register leaves too. Such a branch gets a
# repeater halfway to the SRAM buffer, which costs the SRAM one buffer
# delay of latency and keeps the register leaves on target.
repair_clock_nets
estimate_parasitics -placement
set branch_slew_limit 60
set repeaters 0
dict for {name partners} $sram_partners {
    set sram_clock [get_pins -of_objects [get_cells $name] -filter "is_clock"]
    set sram_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]]
    set buffer_input [get_pins -of_objects $sram_buffer -filter "direction == input"]
    if {[get_property $buffer_input slew_max] <= $branch_slew_limit} {
        continue
    }
    set driver [net_driver [get_full_name [get_nets -of_objects $buffer_input]]]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[$block findInst [get_full_name $sram_buffer]] getLocation] buffer_x buffer_y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [list [get_full_name $buffer_input]] \
        -location [list [expr {($driver_x + $buffer_x) / 2.0 / $dbu}] [expr {($driver_y + $buffer_y) / 2.0 / $dbu}]] \
        -buffer_name [get_full_name $sram_buffer]_repeater
    [[[$block findInst [get_full_name $sram_buffer]] findITerm A] getNet] setSigType CLOCK
    incr repeaters
}
puts "cts: $repeaters SRAM clock branches repeated"

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers,
# which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# An SRAM whose registers sit behind a clock gate is clocked ahead of
# them by the gate's delay and its subtree. Buffers in series at the
# pin bring it back to within the balance window at the slow corner,
# so that the address setup keeps its cycle.
set balance_window 20
set series_limit 4
set slow_corner [lindex $analysis_corners 0]
set dbu [$block getDbUnitsPerMicron]
set series_buffers 0
for {set round 0} {$round < $series_limit} {incr round} {
    set early {}
    dict for {name partners} $sram_partners {
        set register_times {}
        foreach pin $partners {
            lappend register_times [dict get [clock_arrivals $pin] $slow_corner]
        }
        set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        set sram_clock [get_pins -of_objects [get_cells $name] -filter "is_clock"]
        if {[dict get [clock_arrivals $sram_clock] $slow_corner] - $target < -$balance_window} {
            lappend early $name
        }
    }
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set sram_clock [get_pins -of_objects [get_cells $name] -filter "is_clock"]
        set sram_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]]
        lassign [[$block findInst [get_full_name $sram_buffer]] getLocation] buffer_x buffer_y
        insert_buffer -buffer_cell $sram_clock_buffer \
            -load_pins [list [get_full_name $sram_clock]] \
            -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
            -buffer_name [get_full_name $sram_buffer]_series
        [[[$block findInst $name] findITerm [get_property $sram_clock lib_pin_name]] getNet] setSigType CLOCK
        incr series_buffers
    }
    estimate_parasitics -placement
}
puts "cts: $series_buffers series buffers balance early SRAM clocks"

# ------------------------------------------------------------------
# Slew at every pin of the tree
# ------------------------------------------------------------------

# The tree builder meets its slew target on the segments it sizes, but
# not on the upper nets of wide clusters, behind the clock gates (all
# ICGx1 from synthesis) or from the port. Every input pin on a clock
# net is held here to 60 ps at the slow corner, on wires estimated as
# they will be routed. Trunk nets are routed on M5 and M6 but ran longer
# than the M5 estimate (one read 90 ps on global-route wires where the
# estimate gave 55, a ratio of 1.64 in RC), so they are judged on M5
# with 1.3 times its resistance and capacitance per micron. Leaf nets
# are routed as signals, mostly on M2 to M4, and are judged on the
# platform's signal wire with the same factor. The M5 estimate is put
# back for timing repair.
source [file join [file dirname [info script]] tree_slew.tcl]
set wire_factor 1.3
set_wire_rc -clock -resistance [expr {$wire_factor * 1.93005e-02}] -capacitance [expr {$wire_factor * 1.71593e-01}]
estimate_parasitics -placement
repair_tree_slew 60 clkbuf_slew trunk
set_wire_rc -clock -resistance [expr {$wire_factor * 3.23151e-02}] -capacitance [expr {$wire_factor * 1.73323e-01}]
estimate_parasitics -placement
repair_tree_slew 60 clkbuf_leaf_slew leaf
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew > $report_dir/cts_skew_pre_repair.rpt
report_sram_skew $report_dir/cts_sram_skew.rpt
report_cts -out_file $report_dir/cts_tree.rpt

# Scan chains in clock-leaf order, ahead of hold repair
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------

foreach inst $synchronizer_cells {
    $inst setDoNotTouch 1
}

# Repair would size the clock gates and tree buffers down again for
# their enable and input paths, which undoes the slew pass above. They
# are held for the repair and freed after it.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver [$net getName]]
    if {$driver ne "" && ![[$driver getInst] isDoNotTouch]} {
        lappend tree_cells [$driver getInst]
    }
}
set tree_cells [lsort -unique $tree_cells]
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}

# Repeaters on long wires can land over a macro, and the legalizer
# needs the reach to leave it.
set legalize_reach {500 200}
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
repair_design_at_synchronizers

# The scan port nets carry a case in the functional mode, so the repair
# above never sees their slew. The clock-leaf scan order moves chain
# heads and tails away from their south-edge ports, and in the third
# pass five of those nets reached up to 0.60 ns at SS after routing,
# against Liberty's 320 ps. They are repaired here in the shift mode,
# before routing, with a margin for the routed wire over the estimate.
# The tree cells are freed for it, since the repair stops (RSZ-3006)
# where a net it buffers ends on a do-not-touch clock-gate enable. It
# sizes only drivers of the nets it repairs, and no tree cell drives a
# data net.
read_constraints shift
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical_shift_pre.rpt
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}
repair_design_at_synchronizers -slew_margin 20 -cap_margin 20
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
read_constraints func
estimate_parasitics -placement

# LVT first. SLVT is freed only for the endpoints that LVT leaves
# failing, and RVT only for hold buffers.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The HB delay cells are barred by the platform's *xp* pattern. They
# are freed for hold repair, since each gives more delay than a buffer.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R *_ASAP7_75t_R}]
hide_synchronizer_hold
set hold_report $report_dir/cts_hold_cells.rpt
file delete -force $hold_report
report_hold_repair $hold_report cts func [counted_hold_repair func -hold_margin 10 -max_buffer_percent 30]
report_hold_repair $hold_report cts shift [counted_hold_repair shift -hold_margin 10 -max_buffer_percent 10]
recover_hold_cells 50 15 $hold_report cts
show_synchronizer_hold $report_dir/cts_synchronizer_hold.rpt
set_dont_use $dont_use_cells

detailed_placement -max_displacement $legalize_reach
check_placement -verbose
estimate_parasitics -placement

foreach inst $tree_cells {
    $inst setDoNotTouch 0
}

# Tree, SRAM and repair buffers join the supply nets.
global_connect

# ------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------

puts "cts: [dict size [slow_tree_nets 60]] clock nets over 60 ps after repair"
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_sram_skew $report_dir/cts_sram_skew_final.rpt
report_clock_figures $report_dir/cts_clock_figures.rpt
report_vt_mix $report_dir/cts_vt_mix.rpt
report_worst_slack -max > $report_dir/cts_slack.rpt
report_worst_slack -min >> $report_dir/cts_slack.rpt
report_tns >> $report_dir/cts_slack.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical.rpt
read_constraints shift
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical_shift.rpt
read_constraints func
estimate_parasitics -placement
report_cell_usage -file $report_dir/cts_cells.rpt

write_db $run_dir/4_cts.odb
