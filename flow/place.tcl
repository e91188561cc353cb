# ------------------------------------------------------------------
# place.tcl : design repair, legalization and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage $run_dir/3_1_global_place.odb
read_constraints func

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M6

# ------------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------------

# Global placement can pull the two stages of a synchronizer far apart,
# the first towards its reset pin and the second towards its loads. The
# first stage is put beside the second, so the net between them stays
# short and unbuffered, and the wire from the reset pin is left to
# repair below. Legalization settles both cells.
set first_stages {}
foreach synchronizer {u_core_reset_sync u_ring_reset_sync} {
    set first  [$block findInst $synchronizer.u_stage1]
    set second [$block findInst $synchronizer.u_stage2]
    lassign [$second getLocation] x y
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
    lappend first_stages $first
}

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------

# Every port that switches gets a buffer of its own next to its pin,
# so that the chip sees one known load and drive. buffer_ports leaves
# inputs under case analysis alone, and scan_en and scan_in carry a
# case in the functional mode, so the case analysis is lifted while
# the ports are buffered and put back afterwards. scan_en reaches every
# flop and clock gate, and repair_design likewise needs its case lifted
# to build the tree for it. The clock ports are left to the tree.
# The reset inputs end on the first stage of a synchronizer, whose cells
# are marked do-not-touch, and neither buffer_ports nor repair_design
# will put a buffer before the pin of such a cell. The mark is lifted
# for buffer_ports, and on the first stages also for repair_design,
# which has the long wire from the reset pin to buffer. The first stage
# drives one short net and is not resized; the cells stay.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set kept_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_cells $inst
        $inst setDoNotTouch 0
    }
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach inst $kept_cells {
    if {$inst ni $first_stages} {
        $inst setDoNotTouch 1
    }
}
repair_design
foreach inst $first_stages {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The buffers that repair added are joined to the supply nets here.
global_connect

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -format end >> $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# ------------------------------------------------------------------
# Utilization and cell mix
# ------------------------------------------------------------------

set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set counts     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macro
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flop
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffer
    } elseif {[string match INV* $name]} {
        dict incr counts inverter
    } else {
        dict incr counts logic
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavor
    dict incr counts "vt_$flavor"
}

set handle [open $report_dir/place_cells.rpt w]
puts $handle [format "%-14s %10s" class instances]
dict for {class count} $counts {
    puts $handle [format "%-14s %10d" $class $count]
}
puts $handle [format "%-14s %10.1f" cell_area_um2 $cell_area]
puts $handle [format "%-14s %10.1f" macro_area_um2 $macro_area]
puts $handle [format "%-14s %10.1f" core_area_um2 $core_area]
puts $handle [format "%-14s %10.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

puts [exec cat $report_dir/place_cells.rpt]
puts [exec head -40 $timing_report]

# ------------------------------------------------------------------
# Placement picture
# ------------------------------------------------------------------

set instances $report_dir/place_instances.csv
set handle [open $instances w]
puts $handle "name,kind,x0,y0,x1,y1"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    set box [$inst getBBox]
    puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
set die [$block getDieArea]
set die_box [format "%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] $instances $die_box $report_dir/place.png]

write_db $run_dir/3_place.odb
