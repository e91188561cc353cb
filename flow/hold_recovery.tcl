# ------------------------------------------------------------------
# hold_recovery.tcl : hold cells given back to setup
# ------------------------------------------------------------------

# Hold repair buffers the shared end of a path that is short in one
# mode and corner, and setup repair later tightens the long paths
# through the same cells. Each stage therefore follows its hold repair
# with a pass that steps such cells down the delay ladder below, or
# takes them out, as long as the hold through the cell keeps the margin
# in both modes at both corners. The session must be in the functional
# mode with parasitics in place, and is left there.

set hold_cell_ladder {
    HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Cell area and hold-cell census
# ------------------------------------------------------------------

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Hold cells of the whole design, by name, with count and area
proc hold_census {block} {
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
            set area [expr {$area + [cell_area $inst]}]
        }
    }
    return [list $count $area]
}

# Hold cells added since a snapshot of instance names
proc hold_cells_since {block before} {
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match hold* $name] && ![dict exists $before $name]} {
            lappend added $inst
        }
    }
    return $added
}

proc instance_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

# ------------------------------------------------------------------
# Hold repair in one mode, counted
# ------------------------------------------------------------------

# Runs repair_timing for hold in the given mode and returns the cells
# that it added. The session goes back to the functional mode.
proc counted_hold_repair {mode args} {
    set block [ord::get_db_block]
    set before [instance_names $block]
    if {$mode ne "func"} {
        read_constraints $mode
    }
    repair_timing -hold {*}$args
    if {$mode ne "func"} {
        read_constraints func
    }
    return [hold_cells_since $block $before]
}

# ------------------------------------------------------------------
# Slack through one cell
# ------------------------------------------------------------------

proc cell_setup_slack {name} {
    return [get_property [get_pins $name/Y] slack_max]
}

proc cell_hold_slack {name} {
    return [get_property [get_pins $name/Y] slack_min]
}

# ------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------

# Steps every hold cell whose functional setup is short of
# setup_target down the ladder while its hold keeps hold_keep in the
# functional mode, then steps back up where the shift mode needs it.
# Writes one line per changed cell to the report and returns the count
# of changed cells with the area before and after.
proc recover_hold_cells {setup_target hold_keep report label} {
    set block [ord::get_db_block]
    set ladder $::hold_cell_ladder

    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        set position [lsearch -exact $ladder $master]
        if {$position < 0 || $position == [llength $ladder] - 1} {
            continue
        }
        set setup [cell_setup_slack $name]
        if {$setup < $setup_target} {
            lappend candidates [list $name $setup $master $position]
        }
    }
    set candidates [lsort -real -index 1 $candidates]

    # Functional pass: the first step that reaches the setup target
    # with hold kept, else the step with the best setup that keeps hold
    set changes {}
    foreach candidate $candidates {
        lassign $candidate name setup master position
        set best $master
        set best_setup $setup
        foreach step [lrange $ladder [expr {$position + 1}] end] {
            replace_cell [get_cells $name] $step
            set hold [cell_hold_slack $name]
            set slack [cell_setup_slack $name]
            if {$hold < $hold_keep} {
                break
            }
            if {$slack > $best_setup} {
                set best $step
                set best_setup $slack
            }
            if {$slack >= $setup_target} {
                break
            }
        }
        replace_cell [get_cells $name] $best
        if {$best ne $master} {
            dict set changes $name [list $master $best $setup $best_setup]
        }
    }

    # Shift pass: a cell whose hold now misses in the shift mode goes
    # back up one step at a time, to its original master at most
    read_constraints shift
    set raised 0
    dict for {name change} $changes {
        lassign $change master chosen
        set original [lsearch -exact $ladder $master]
        set position [lsearch -exact $ladder $chosen]
        while {$position > $original && [cell_hold_slack $name] < $hold_keep} {
            incr position -1
            replace_cell [get_cells $name] [lindex $ladder $position]
            incr raised
        }
        dict set changes $name [lreplace $change 1 1 [lindex $ladder $position]]
    }
    set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_constraints func

    set handle [open $report a]
    set changed 0
    set area_before 0.0
    set area_after 0.0
    dict for {name change} $changes {
        lassign $change master chosen setup
        if {$chosen eq $master} {
            continue
        }
        incr changed
        set inst [$block findInst $name]
        set area_after [expr {$area_after + [cell_area $inst]}]
        set master_cell [[ord::get_db] findMaster $master]
        set area_before [expr {$area_before + [$master_cell getWidth] * [$master_cell getHeight] / 1e6}]
        puts $handle [format "%-8s %-16s %-22s -> %-22s setup %8.1f -> %8.1f ps  hold %7.1f ps" \
            $label $name $master $chosen $setup [cell_setup_slack $name] [cell_hold_slack $name]]
    }
    puts $handle [format "%-8s %d hold cells short of %d ps setup, %d stepped down (%.2f -> %.2f um2), %d steps taken back for the shift mode, worst shift hold %.1f ps, worst func setup %.1f ps, hold %.1f ps" \
        $label [llength $candidates] $setup_target $changed $area_before $area_after $raised $shift_hold \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $handle
    return [list $changed $area_before $area_after]
}

# One line per mode with the count and area of the cells its hold
# repair added
proc report_hold_repair {report label mode cells} {
    set handle [open $report a]
    puts $handle [format "%-8s %-5s hold repair added %5d cells, %8.2f um2" $label $mode [llength $cells] [area_of $cells]]
    close $handle
}
