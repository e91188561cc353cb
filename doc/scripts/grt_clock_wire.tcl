# ------------------------------------------------------------------
# grt_clock_wire.tcl : clock wire on over-capacity gcells
# ------------------------------------------------------------------

# A query for the run records, not part of the flow. It repeats the
# first global route of route.tcl on a clock-tree database, with the
# same layers and reductions, and reports the gcells that the route
# leaves over capacity and the clock wire on them. The root nets of the
# two clock ports are left out. Nothing is written but the congestion
# report in the run's reports folder.
#
#   ODB=build/tanaro_cls/4_cts.odb openroad -no_init -no_splash -exit doc/scripts/grt_clock_wire.tcl
#
# It reads the environment of the flow's stages (flow/setup.tcl).

suppress_message STA 1212
set analysis_corners {SS FF}
source flow/setup.tcl
load_stage $::env(ODB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route \
    -congestion_iterations 5 \
    -congestion_report_file $report_dir/grt_congestion.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------
# Clock wire on over-capacity gcells
# ------------------------------------------------------------------

set block [ord::get_db_block]
set handle [open $report_dir/grt_congestion.rpt r]
set text [read $handle]
close $handle
set hot [dict create]
set gcell 0
foreach {all kind x0 y0 x1 y1} [regexp -all -inline {violation type: (\w+) congestion\n[^\n]*\n[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set key "[expr {round($x0 * 1000)}],[expr {round($y0 * 1000)}]"
    dict lappend hot $key $kind
    set gcell [expr {round(($x1 - $x0) * 1000)}]
}
puts "grt: over-capacity gcells [dict size $hot], gcell [expr {$gcell / 1000.0}] um"
set root_nets {}
foreach port {core_clk ring_clk} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
set clock_wire 0.0
set clock_vertical 0.0
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $root_nets} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set vertical [expr {$layer in {M3 M5 M7}}]
        set span [expr {$vertical ? [$box dy] : [$box dx]}]
        if {$span <= $gcell} {
            continue
        }
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell} {
                if {![dict exists $hot "$x,$y"]} {
                    continue
                }
                set clock_wire [expr {$clock_wire + $gcell / 1000.0}]
                dict incr clock_nets [$net getName]
                if {$vertical && "Vertical" in [dict get $hot "$x,$y"]} {
                    set clock_vertical [expr {$clock_vertical + $gcell / 1000.0}]
                }
            }
        }
    }
}
puts [format "grt: clock wire on over-capacity gcells %.1f um (vertical layers on vertical overflow %.1f um), %d nets, root nets %s left out" \
          $clock_wire $clock_vertical [dict size $clock_nets] $root_nets]
puts "grt: clock nets on over-capacity gcells $clock_nets"
