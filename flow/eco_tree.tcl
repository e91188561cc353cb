# ------------------------------------------------------------------
# eco_tree.tcl : clock-tree slew repair on extracted wires
# ------------------------------------------------------------------

# A few tree nets come out of routing over the clock-path limit,
# because their wires run around SRAMs on M2 to M4 where the estimates
# of the tree stage drew a straight line. On the extracted wires each
# tree net with a pin over the target gets its clock gate one size up,
# or a repeater for its far loads. The parasitics of the changed nets
# are stale until the ECO is extracted again, so this is one pass in
# each ECO round.
source [file join [file dirname [info script]] tree_slew.tcl]

# The far half of a net's loads by distance can lie on two sides of
# the driver, and a repeater between them then drives both ends (in
# rel-1 an SRAM branch went from 58 to 127 ps that way). Here the
# repeater takes the farthest load and every load nearer to it than to
# the driver.
proc eco_tree_repeater {net name} {
    set driver [tree_net_driver $net]
    if {$driver eq ""} {
        return [add_tree_repeater $net $name]
    }
    lassign [$driver getAvgXY] found origin_x origin_y
    set loads {}
    set sinks_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y [expr {abs($x - $origin_x) + abs($y - $origin_y)}]]
        set load_master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $load_master] || [string match ICG* $load_master]} {
            set sinks_only 0
        }
    }
    if {[llength $loads] < 2} {
        return [add_tree_repeater $net $name]
    }

    lassign [lindex [lsort -integer -index 3 -decreasing $loads] 0] farthest far_x far_y
    set group {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y distance
        if {$iterm eq $farthest || abs($x - $far_x) + abs($y - $far_y) < $distance} {
            lappend group [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
    }
    set centre_x [expr {$sum_x / double([llength $group])}]
    set centre_y [expr {$sum_y / double([llength $group])}]
    if {$sinks_only} {
        set at_x $centre_x
        set at_y $centre_y
    } else {
        set at_x [expr {($origin_x + $centre_x) / 2.0}]
        set at_y [expr {($origin_y + $centre_y) / 2.0}]
    }

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins $group \
        -location [list [expr {$at_x / $dbu}] [expr {$at_y / $dbu}]] \
        -buffer_name $name \
        -net_name ${name}_net
    [$farthest getNet] setSigType CLOCK
    return 1
}

if {![info exists eco_tree_prefix]} {
    set eco_tree_prefix eco_clkbuf_slew
}
set eco_tree_target 75
set eco_tree_slow [slow_tree_nets $eco_tree_target]
set eco_tree_sized 0
set eco_tree_repeaters 0
dict for {net_name worst} $eco_tree_slow {
    set net [$block findNet $net_name]
    set driver [tree_net_driver $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $tree_stronger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $tree_stronger $master]]
            incr eco_tree_sized
            continue
        }
    }
    incr eco_tree_repeaters [eco_tree_repeater $net ${eco_tree_prefix}_$eco_tree_repeaters]
}
set handle [open $eco_report a]
puts $handle "clock-tree nets over $eco_tree_target ps at the slow corner: [dict size $eco_tree_slow] ($eco_tree_slow), $eco_tree_sized clock gates sized up, $eco_tree_repeaters repeaters added"
close $handle
