# ------------------------------------------------------------------
# finish.tcl : fill, final views, extraction and GDS stream
# ------------------------------------------------------------------

suppress_message STA 1212
set analysis_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_figures.tcl]

# The routed stage by default, or the ECO's database when it is run
# again after an ECO.
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route"}]
set final_stage  [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "6_final"}]

load_stage $run_dir/$source_stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The routed stage is filled already. A gap left by an ECO gets plain
# fillers, in every flavor, because the placer matches the implant of
# the neighbouring cells. Decap cells placed after routing can break
# the spacing to wires.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Stack checks
# ------------------------------------------------------------------

# No signal pin may sit on M7, which the chip keeps for its straps and
# reserved tracks. The supply pins there are the grid's feed points.
set m7_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend m7_pins [$bterm getName]
            }
        }
    }
}
if {[llength $m7_pins]} {
    error "finish: pins on M7: [lsort -unique $m7_pins]"
}

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches from
# the database.
write_db $run_dir/$final_stage.odb
write_def $run_dir/$final_stage.def
write_verilog $run_dir/$final_stage.v
write_verilog -include_pwr_gnd $run_dir/${final_stage}_pg.v

# ------------------------------------------------------------------
# Extraction and final timing
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every
# corner. It is read once for each corner, because a single read
# annotates only the first and left fast-corner hold a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns7.rules
write_spef $run_dir/$final_stage.spef
foreach corner $analysis_corners {
    read_spef -corner $corner $run_dir/$final_stage.spef
}

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set timing_report $report_dir/${final_stage}_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
foreach corner $analysis_corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $timing_report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_figures $report_dir/${final_stage}_clock_figures.rpt

# Node-fetch loops, one per engine, since the engine logic is not fenced
# and sits below the node SRAM rows
set loop_report [open $report_dir/${final_stage}_loops.rpt w]
puts $loop_report [format "%-28s %9s  %s" loop "setup ps" "endpoint"]
foreach subset {0 1 2} {
    for {set engine 0} {$engine < $::env(ENGINES_PER_SUBSET)} {incr engine} {
        set cells [get_cells -regexp "u_subset${subset}\\.g_engine\\\[$engine\\\]\\.u_engine\\..*"]
        set path [find_timing_paths -from $cells -to $cells -path_delay max -sort_by_slack]
        if {![llength $path]} {
            error "finish: no path inside engine $engine of subset $subset"
        }
        set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
        puts $loop_report [format "%-28s %9.1f  %s" "subset $subset engine $engine" \
            [get_property [lindex $path 0] slack] $endpoint]
    }
}
close $loop_report
report_vt_mix $report_dir/${final_stage}_vt_mix.rpt 1
report_cell_usage -file $report_dir/${final_stage}_cells.rpt
report_design_area

# ------------------------------------------------------------------
# GDS stream
# ------------------------------------------------------------------

# KLayout reads the LEF paths of a technology file relative to the
# DEF's folder, and a DEF streamed with paths that miss loses its vias
# with only a warning. The run-time copy of the seven-metal technology
# therefore sits beside the DEF with relative paths.
set lef_files [concat [list $platform_dir/tech7.lef] [read_list $platform_dir/cells.lefs] [read_list $platform_dir/macros.lefs]]
set def_dir [file normalize $run_dir]
set lef_entries ""
foreach lef $lef_files {
    set relative [exec realpath --relative-to=$def_dir [file normalize $lef]]
    append lef_entries "<lef-files>$relative</lef-files>"
}
set handle [open $platform_dir/asap7_7m.lyt r]
set technology [read $handle]
close $handle
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set stream_technology $run_dir/${final_stage}_stream.lyt
set handle [open $stream_technology w]
puts -nonewline $handle $technology
close $handle

set cell_gds {}
foreach flavor {L R SL} {
    lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# The SRAMs have no layout in the kit and stay empty cells, which
# sign-off treats as black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=tanaro_cls \
    -rd in_def=$run_dir/$final_stage.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$run_dir/$final_stage.gds \
    -rd tech_file=$stream_technology \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: streamed $run_dir/$final_stage.gds"
