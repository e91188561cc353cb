# ------------------------------------------------------------------
# loop_hold_cells.tcl : hold cells on the worst node-fetch loop
# ------------------------------------------------------------------

# A query for the run records, not part of the flow. It reads a routed
# database with its SPEF at SS and FF in the functional mode, finds the
# worst setup path inside one engine, lists the hold delay cells (HB*)
# on it, and then swaps them, in memory only, for each smaller cell of
# the family in turn. For each it reports the path's setup at SS, the
# hold of the worst path through each cell at FF, and the design's
# worst setup. Nothing is placed, routed or written.
#
#   ODB_PATH=build/tanaro_cls/final/tanaro_cls.odb SPEF=build/tanaro_cls/final/tanaro_cls.spef \
#   SUBSET=1 ENGINE=0 openroad -no_init -no_splash -exit doc/scripts/loop_hold_cells.tcl
#
# It reads the environment of the flow's stages (flow/setup.tcl).

suppress_message STA 1212
set analysis_corners {SS FF}
source flow/setup.tcl
source flow/stage_figures.tcl
load_stage $::env(ODB_PATH)
foreach corner $analysis_corners { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set subset $::env(SUBSET)
set engine $::env(ENGINE)
set cells [get_cells -regexp "u_subset${subset}\\.g_engine\\\[$engine\\\]\\.u_engine\\..*"]
set path [lindex [find_timing_paths -from $cells -to $cells -path_delay max -sort_by_slack] 0]
if {$path eq ""} {
    error "loop_hold_cells: no path inside engine $engine of subset $subset"
}
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint [get_full_name [get_property $path endpoint]]
set hold_cells {}
foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL" && $inst ne "" && [string match HB* [get_property $inst ref_name]]} {
        lappend hold_cells [get_full_name $inst]
    }
}
set hold_cells [lsort -unique $hold_cells]
puts "loop_hold_cells: subset $subset engine $engine, $startpoint to $endpoint, hold cells: $hold_cells"
if {![llength $hold_cells]} {
    puts "loop_hold_cells: no hold cell on the path"
    exit
}

proc report_case {label hold_cells startpoint endpoint} {
    puts "=== $label"
    report_checks -path_delay max -from [get_pins $startpoint] -to [get_pins $endpoint] -corner SS -format end
    foreach cell $hold_cells {
        puts "hold through $cell ([get_property [get_cells $cell] ref_name]) at FF:"
        report_checks -path_delay min -through [get_pins $cell/A] -corner FF -format end
    }
    report_worst_slack -max
}

report_case "as built" $hold_cells $startpoint $endpoint
set flavour [lindex [split [get_property [get_cells [lindex $hold_cells 0]] ref_name] _] end]
foreach size {3 2 1} {
    foreach cell $hold_cells { replace_cell [get_cells $cell] HB${size}xp67_ASAP7_75t_$flavour }
    report_case "every hold cell on the path as HB${size}xp67" $hold_cells $startpoint $endpoint
}
