# ------------------------------------------------------------------
# tree_slew.tcl : clock-tree slew repair by sizing and repeaters
# ------------------------------------------------------------------

# A net over the target first gets its driver one size up. A net whose
# driver is at its largest size gets a repeater for its far half of
# loads, half way from the driver to them, or at their centroid where
# they are register pins. A port's net gets one repeater at the pin.
set tree_stronger {
    ICGx1_ASAP7_75t_L   ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L   ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L   ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L   ICGx5_ASAP7_75t_L
    BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc tree_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A leaf net drives a register or macro clock pin, and a trunk net only
# tree buffers and clock gates.
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} {
                return 1
            }
        }
    }
    return 0
}

proc slow_tree_nets {target {kind all}} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {$kind ne "all" && [is_leaf_net $net] != ($kind eq "leaf")} {
            continue
        }
        set worst 0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $target} {
            dict set found [$net getName] $worst
        }
    }
    return $found
}

# A repeater that lands over a macro can be legalized far from where it
# was put, so every round is judged on legal positions.
proc tree_parasitics {} {
    detailed_placement -max_displacement {500 200}
    estimate_parasitics -placement
}

proc add_tree_repeater {net name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [tree_net_driver $net]
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found origin_x origin_y
    } else {
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} {
            return 0
        }
        set box [$port getBBox]
        set origin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set origin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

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
    if {![llength $loads]} {
        return 0
    }
    if {$driver eq "" || [llength $loads] == 1} {
        set far $loads
    } else {
        set by_distance [lsort -integer -index 3 $loads]
        set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    }

    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set centre_x [expr {$sum_x / double([llength $far])}]
    set centre_y [expr {$sum_y / double([llength $far])}]
    if {$driver eq ""} {
        set at_x $origin_x
        set at_y $origin_y
    } elseif {$sinks_only} {
        set at_x $centre_x
        set at_y $centre_y
    } else {
        set at_x [expr {($origin_x + $centre_x) / 2.0}]
        set at_y [expr {($origin_y + $centre_y) / 2.0}]
    }
    set pins [lmap load $far {
        set iterm [lindex $load 0]
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins $pins \
        -location [list [expr {$at_x / $dbu}] [expr {$at_y / $dbu}]] \
        -buffer_name $name \
        -net_name ${name}_net
    [[lindex [lindex $far 0] 0] getNet] setSigType CLOCK
    return 1
}

# Sizing and repeaters go in separate rounds, because the parasitics
# must be brought up to date between them.
proc repair_tree_slew {target prefix kind} {
    set block [ord::get_db_block]
    set resized 0
    set repeaters 0
    for {set round 0} {$round < 12} {incr round} {
        set slow [slow_tree_nets $target $kind]
        puts "tree_slew: $kind nets, round $round, [dict size $slow] over $target ps"
        if {![dict size $slow]} {
            break
        }

        set swapped 0
        dict for {net_name worst} $slow {
            set driver [tree_net_driver [$block findNet $net_name]]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::tree_stronger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::tree_stronger $master]]
                incr swapped
            }
        }
        if {$swapped} {
            incr resized $swapped
            tree_parasitics
            continue
        }

        dict for {net_name worst} $slow {
            incr repeaters [add_tree_repeater [$block findNet $net_name] ${prefix}_$repeaters]
        }
        tree_parasitics
    }
    puts "tree_slew: $kind nets, $resized clock drivers sized up and $repeaters repeaters added, [dict size [slow_tree_nets $target $kind]] nets left over $target ps"
}
