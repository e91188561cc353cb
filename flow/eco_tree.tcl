# ------------------------------------------------------------------
# eco_tree.tcl : clock-tree slew repair on extracted wires
# ------------------------------------------------------------------

# A few tree nets come out of routing over the clock-path limit,
# because their wires run around SRAMs on M2 to M4 where the estimates
# of the tree stage drew a straight line. On the extracted wires each
# tree net with a pin over the target gets its clock gate one size up,
# or a repeater for its far loads. The parasitics of the changed nets
# are stale until the ECO is extracted again, so this is one pass.
source [file join [file dirname [info script]] tree_slew.tcl]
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
    incr eco_tree_repeaters [add_tree_repeater $net eco_clkbuf_slew_$eco_tree_repeaters]
}
set handle [open $eco_report a]
puts $handle "clock-tree nets over $eco_tree_target ps at the slow corner: [dict size $eco_tree_slow] ($eco_tree_slow), $eco_tree_sized clock gates sized up, $eco_tree_repeaters repeaters added"
close $handle
