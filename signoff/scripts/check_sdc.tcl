# ------------------------------------------------------------------
# check_sdc.tcl : hand-off SDC against the committed one
# ------------------------------------------------------------------

# Usage, one mode at one corner (SS, TT or FF), committed SDC first:
#   ODB=final.odb SPEF=final.spef SDC=constraints/tanaro_cls_func.sdc SEQ_LIB_DIR=platform7/lib \
#       CORNER=SS TABLE=committed.tsv openroad -exit -no_init check_sdc.tcl
#   ODB=final.odb SPEF=final.spef SDC=views/tanaro_cls_func_SS.sdc SEQ_LIB_DIR=platform7/lib \
#       CORNER=SS TABLE=handoff.tsv REFERENCE=committed.tsv openroad -exit -no_init check_sdc.tcl
# Each session times the layout with one SDC and lists the worst setup
# and hold slack of the design and of every port's paths. With
# REFERENCE, every figure must equal the reference within 0.05 ps, the
# rounding of the hand-off budgets. 'make -f signoff/checks.mk
# check-sdc-bad' reads a hand-off SDC with one budget moved by 10 ps,
# which must fail.

set tolerance_ps 0.05
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_libs {fakeram_256x64 fakeram7_64x256}
suppress_message STA 1212
suppress_message STA 1010

proc fail {message} {
    puts "check_sdc: ERROR: $message"
    exit 2
}

foreach name {ODB SPEF SDC SEQ_LIB_DIR CORNER TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ODB SPEF SDC REFERENCE} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file isfile $::env($name)]} {
        fail "$name $::env($name) not found"
    }
}
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
    fail "corner $corner is not SS, TT or FF"
}

# ------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------

# The SRAMs have a typical view only, so it stands in at every corner.
# The sequential views are the stack script's copies, whose clock gates
# pass the clock with SE at 1, as the flow and the sign-off read them.
foreach flavor {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set lib_dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $kit_lib}]
        set file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
        if {[llength $file] != 1} {
            fail "no single $group $flavor $corner Liberty in $lib_dir"
        }
        read_liberty [lindex $file 0]
    }
}
foreach sram $sram_libs {
    read_liberty $kit_lib/$sram.lib
}
set_cmd_units -time ps -capacitance fF

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A load set by the SDC after the parasitics is timed wrongly until they
# are read again.
read_spef $::env(SPEF)
sta::find_timing 1

# ------------------------------------------------------------------
# Slack of the design and of every port
# ------------------------------------------------------------------

proc worst_slack_of {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

set table [list \
    [join [list design setup [format %.3f [worst_slack -max]]] "\t"] \
    [join [list design hold [format %.3f [worst_slack -min]]] "\t"]]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lappend table [join [list port $name setup [worst_slack_of max $direction $port]] "\t"]
    lappend table [join [list port $name hold [worst_slack_of min $direction $port]] "\t"]
}
set handle [open $::env(TABLE) w]
puts $handle [join $table "\n"]
close $handle
puts "check_sdc: $::env(SDC) at $corner: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps, [expr {[llength $table] - 2}] port figures in $::env(TABLE)"
if {![info exists ::env(REFERENCE)] || $::env(REFERENCE) eq ""} {
    exit 0
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set handle [open $::env(REFERENCE) r]
set reference {}
foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line "\t"]
    dict set reference [lrange $fields 0 end-1] [lindex $fields end]
}
close $handle

set failures 0
set compared 0
set largest 0.0
foreach line $table {
    set fields [split $line "\t"]
    set key [lrange $fields 0 end-1]
    set value [lindex $fields end]
    if {![dict exists $reference $key]} {
        puts "check_sdc: FAIL [join $key] is not in $::env(REFERENCE)"
        incr failures
        continue
    }
    set expected [dict get $reference $key]
    dict unset reference $key
    if {$value eq "-" || $expected eq "-"} {
        if {$value ne $expected} {
            puts "check_sdc: FAIL [join $key]: $value here, $expected in the reference"
            incr failures
        }
        continue
    }
    incr compared
    set difference [expr {$value - $expected}]
    set largest [expr {abs($difference) > abs($largest) ? $difference : $largest}]
    if {abs($difference) > $tolerance_ps} {
        puts [format "check_sdc: FAIL %s: %.3f ps here, %.3f ps in the reference" [join $key] $value $expected]
        incr failures
    }
}
foreach key [dict keys $reference] {
    puts "check_sdc: FAIL [join $key] of the reference is not timed here"
    incr failures
}
puts [format "check_sdc: %d slack figures compared, largest difference %.3f ps" $compared $largest]
if {$failures} {
    puts "check_sdc: FAIL $failures figures differ from $::env(REFERENCE) by more than $tolerance_ps ps"
    exit 1
}
puts "check_sdc: pass, the SDC times the design and its ports as the reference does"
