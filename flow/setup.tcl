# ------------------------------------------------------------------
# setup.tcl : libraries, parasitics and threads for every stage
# ------------------------------------------------------------------

set kit_dir      $::env(KIT_DIR)
set platform_dir $::env(PLATFORM7_DIR)
set run_dir      $::env(RUN_DIR)
set report_dir   $run_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# The kit's SIMPLE views put timing groups on some output pins. OpenSTA
# ignores them, so the warning is silenced to keep the logs readable.
suppress_message STA 1212

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

proc read_list {path} {
    set handle [open $path r]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

read_lef $platform_dir/tech7.lef
foreach lef [concat [read_list $platform_dir/cells.lefs] [read_list $platform_dir/macros.lefs]] {
    read_lef $lef
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# Every stage names its corners in analysis_corners before sourcing this
# file. The SRAMs have one typical view, copied for each corner by the
# stack script, which carries the extra derate of the SDC. The
# sequential views are the stack script's copies, whose clock gates
# pass the clock in the shift mode.
proc corner_libraries {corner} {
    set libraries {}
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set lib_dir [expr {$group eq "SEQ" ? "$::platform_dir/lib" : "$::kit_dir/lib/NLDM"}]
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                error "setup: no $group $flavor view at $corner"
            }
            lappend libraries [lindex $found 0]
        }
    }
    lappend libraries $::platform_dir/lib/fakeram_256x64_$corner.lib $::platform_dir/lib/fakeram7_64x256_$corner.lib
    return $libraries
}

if {![info exists analysis_corners]} {
    set analysis_corners {SS}
}
if {[llength $analysis_corners] > 1} {
    define_corners {*}$analysis_corners
    foreach corner $analysis_corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [corner_libraries $analysis_corners] {
        read_liberty $lib
    }
}

# ------------------------------------------------------------------
# Cell use
# ------------------------------------------------------------------

# Flops and clock cells stay LVT. SLVT is for timing repair after the
# clock tree and RVT for hold buffers, so both are barred until then.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

proc load_stage {database} {
    read_db $database
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# A session can switch between the modes. A later read_sdc replaces
# clocks, delays and cases that it sets again, but the functional
# mode's case on scan_in has no counterpart in the shift mode, so it is
# lifted here. The SDC counts its port delays from the mean clock
# arrival, which it measures as it is read, so the derates of the mode
# before are taken out first. With them in place the shift SDC chose
# another reference register for the scan inputs, 2.6 ps earlier at SS.
proc read_constraints {mode} {
    unset_timing_derate
    read_sdc $::env(SDC_DIR)/tanaro_cls_$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_in*]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The two stages of a reset synchronizer are marked do-not-touch, so
# hold repair cannot add delay between them and stops when it tries.
# Their hold check is taken out of the repair's view with a flow-only
# exception and put back after it, so that reports and sign-off judge
# it as it stands; cts.tcl clocks both stages from one leaf.
set synchronizer_d_pins {u_core_reset_sync.u_stage2/D u_ring_reset_sync.u_stage2/D}

proc hide_synchronizer_hold {} {
    set_false_path -hold -to [get_pins $::synchronizer_d_pins]
}

proc show_synchronizer_hold {report} {
    unset_path_exceptions -hold -to [get_pins $::synchronizer_d_pins]
    report_checks -path_delay min -to [get_pins $::synchronizer_d_pins] -group_path_count 2 -format end >> $report
}

# The first stage of a reset synchronizer takes its D input from the
# reset pin's wire, which repair_design must be free to buffer. With the
# reset pins on the south edge that wire runs far enough to need it, and
# repair stops with RSZ-3006 at a do-not-touch load. The mark of the
# first stages is lifted for the repair alone.
proc repair_design_at_synchronizers {args} {
    set freed {}
    foreach synchronizer {u_core_reset_sync u_ring_reset_sync} {
        set inst [[ord::get_db_block] findInst $synchronizer.u_stage1]
        if {$inst ne "NULL" && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend freed $inst
        }
    }
    repair_design {*}$args
    foreach inst $freed {
        $inst setDoNotTouch 1
    }
}
