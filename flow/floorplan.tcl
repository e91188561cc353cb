# ------------------------------------------------------------------
# floorplan.tcl : outline, subset bands, macros, pins and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $run_dir/1_synth.v
link_design tanaro_cls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_constraints func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {int(round($value * $::dbu))}]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Flops count at the area of their scan twin, since every one of them is
# swapped before placement.
set scan_twin {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
               DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]] && ![regexp {reset_sync} [$inst getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is sized for 50% utilization and the outline is 1.2:1. The
# margin is a whole number of rows and of M4 tracks (2.16 um), so that rows
# and macro pins share one grid. The width is a whole number of M7
# reserved-track periods and placement sites (6.912 um), the height a whole
# number of rows in each of the three bands.
set target_utilization 0.50
set aspect_ratio       1.2
set margin             2.16
set width_step         6.912
set height_step        [expr {3 * 0.27}]

set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a [expr {$aspect_ratio}]
set b [expr {-2.0 * $margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width  [expr {$aspect_ratio * $die_height}]
set die_width  [expr {ceil($die_width / $width_step) * $width_step}]
set die_height [expr {2 * $margin + ceil(($die_height - 2 * $margin) / $height_step) * $height_step}]

# From RTL freeze on, the outline is given (DIE_SIZE, width and height in
# um) rather than derived, so that later netlists keep it.
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
    lassign $::env(DIE_SIZE) die_width die_height
}
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
          $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%%" \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      asap7sc7p5t
source $platform_dir/make_tracks.tcl

# ------------------------------------------------------------------
# Subset bands
# ------------------------------------------------------------------

# Three bands of equal height, subset 0 at the north. Each band holds one
# row of macros along an edge, west to east: two mirrored node SRAM
# pairs with their engines in the channel between each pair, a gap for the
# bucket address logic, and two mirrored rule SRAM pairs with their
# comparators in the channel between each pair. The gap between the rule
# pairs holds the ring node and the write port in band 0 and carries the
# table write data north-south. The dispatch column is west of the row
# and the merge column east of it.
set node_width  16.72
set rule_width  33.25
set band_height [expr {$core_height / 3.0}]

set spare_width [expr {$core_width - 4 * $node_width - 4 * $rule_width}]
set dispatch_column [expr {0.09 * $spare_width}]
set merge_column    [expr {0.09 * $spare_width}]
set node_channel    [expr {0.10 * $spare_width}]
set rule_channel    [expr {0.19 * $spare_width}]
set node_pair_gap   [expr {0.04 * $spare_width}]
set rule_pair_gap   [expr {0.10 * $spare_width}]
set group_gap       [expr {0.10 * $spare_width}]

# Left edge of each macro slot from the core's west edge
set node_slots [list \
    $dispatch_column \
    [expr {$dispatch_column + $node_width + $node_channel}] \
    [expr {$dispatch_column + 2 * $node_width + $node_channel + $node_pair_gap}] \
    [expr {$dispatch_column + 3 * $node_width + 2 * $node_channel + $node_pair_gap}]]
set rule_start [expr {$dispatch_column + 4 * $node_width + 2 * $node_channel + $node_pair_gap + $group_gap}]
set rule_slots [list \
    $rule_start \
    [expr {$rule_start + $rule_width + $rule_channel}] \
    [expr {$rule_start + 2 * $rule_width + $rule_channel + $rule_pair_gap}] \
    [expr {$rule_start + 3 * $rule_width + 2 * $rule_channel + $rule_pair_gap}]]
set gap_center [expr {$margin + $rule_start - $group_gap / 2.0}]

puts [format "floorplan: band height %.2f um, node channel %.2f um, rule channel %.2f um" \
          $band_height $node_channel $rule_channel]
puts [format "floorplan: dispatch column %.2f um, merge column %.2f um, gap centre x %.2f um" \
          $dispatch_column $merge_column $gap_center]
puts [format "floorplan: rule pair gap %.2f um" $rule_pair_gap]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Bands 0 and 1 put their macro row on the band's north edge and band 2
# on the south edge of the core. The outer rows then sit on the edges that
# feed the M7 grid, which shortens the path of the SRAM current, and the
# logic of subset 2 has its rows inside its own band, above its macros.
set macro_edge [dict create 0 north 1 north 2 south]

# Macro origins sit on the 2.16 um grid in y, which puts every M4 pin on
# an M4 track and every macro on a row boundary, and on the site grid in
# x. The left macro of a pair is mirrored (MY) so that both pin edges face
# the channel between them.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {u_subset(\d+).*engine\D*(\d+)} $name -> subset slot]} {
            error "floorplan: cannot read subset and engine from $name"
        }
        set x [lindex $node_slots $slot]
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {u_subset(\d+).*rule\D*(\d+)} $name -> subset slot]} {
            error "floorplan: cannot read subset and rule from $name"
        }
        set x [lindex $rule_slots $slot]
    } else {
        continue
    }
    set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    set band_top [expr {$margin + (3 - $subset) * $band_height}]
    set height   [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {[dict get $macro_edge $subset] eq "south"} {
        set y $margin
    } else {
        set y [expr {$margin + [snap_down [expr {$band_top - $height - $margin}] 2.16]}]
    }
    set x [expr {$margin + [snap_down $x 0.054]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
    puts [format "floorplan: %-52s %-16s %-2s (%.3f, %.3f)" $name $master $orientation $x $y]
}
set expected [expr {3 * $::env(ENGINES_PER_SUBSET) + 12}]
if {$placed != $expected} {
    error "floorplan: placed $placed macros, expected $expected"
}

# ------------------------------------------------------------------
# Rows, halos and taps
# ------------------------------------------------------------------

# Rows stop 1.08 um (four rows, twenty sites) short of every macro. The kit
# allows 30 um from a tap; 25 um keeps cell centres inside that, and the
# endcap at each end of a short row beside a macro is a tap as well.
set macro_halo 1.08
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

# Keep-out along the pin edge of every macro, so that the first cells
# stand back from the pin field and leave room for its escape wiring.
set pin_keepout 2.16
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$inst getOrient] eq "MY"} {
        set keepout [odb::dbBlockage_create $block $x1 [$box yMin] [expr {$x1 + [um $pin_keepout]}] [$box yMax]]
    } else {
        set keepout [odb::dbBlockage_create $block [expr {$x0 - [um $pin_keepout]}] [$box yMin] $x0 [$box yMax]]
    }
    $keepout setSoft
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Keys west, results east, ring north, clocks and scan south. Pins use
# M4 and M5 only, never M7.
#
# The ring pins stand over the gap between the rule SRAM pairs, so that
# the ring node and the write port sit there too. The table write data,
# which reaches all twelve rule SRAMs, then runs north-south over the
# macros rather than down a rule channel, where it would meet the read
# data of two SRAMs. The core clock enters at the group gap, clear of
# the rule channels for the same reason.
set pair_center [expr {$margin + [lindex $rule_slots 1] + $rule_width + $rule_pair_gap / 2.0}]
set north_low   [expr {$pair_center - 4}]
set north_high  [expr {$pair_center + 4}]
set south_low   [expr {$gap_center - 4}]
set south_high  [expr {$gap_center + 4}]
puts [format "floorplan: ring pins x %.2f to %.2f um, core clock x %.2f to %.2f um" \
          $north_low $north_high $south_low $south_high]

set_io_pin_constraint -region left:* \
    -pin_names {key_valid key_ready key_data*}
set_io_pin_constraint -region right:* \
    -pin_names {res_valid res_ready res_data*}
set_io_pin_constraint -region top:${north_low}-${north_high} \
    -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_sof ring_in_data* ring_out_valid ring_out_sof ring_out_data*}
set_io_pin_constraint -region bottom:${south_low}-${south_high} \
    -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:* \
    -pin_names {scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 0.192

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Every flop becomes its scan twin (SDFH, which like DFFHQN has QN only)
# with SE on scan_en. SI is stitched by location after global placement.
# The reset synchronizers stay plain, as the kit has no scan flop with
# their behaviour.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name] || [regexp {reset_sync} [$inst getName]]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

# ------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------

# Macros must lie inside the core, on the grid and apart from each other.
set macro_errors 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro [$inst getName] outside the core FAIL"
        incr macro_errors
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "check: macro [$inst getName] orientation [$inst getOrient] FAIL"
        incr macro_errors
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
            && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            puts "check: macro [$inst getName] overlaps [$other getName] FAIL"
            incr macro_errors
        }
    }
}
puts "check: illegal macros $macro_errors"
if {$macro_errors} {
    error "floorplan: $macro_errors illegal macro placements"
}

report_design_area
write_db $run_dir/2_1_floorplan.odb
