# ------------------------------------------------------------------
# clock_report.tcl : clock insertion delay, skew and tree slew
# ------------------------------------------------------------------

# Usage: ODB=final.odb SPEF=final.spef SDC=mode.sdc MODE=func CORNER=ss \
#        SEQ_LIB_DIR=platform7/lib openroad -exit -no_init clock_report.tcl
# One session serves one mode at one corner (ss, tt or ff). OUT_DIR, if
# set, receives the slew of every clock-tree pin. The slew limit is the
# SDC's set_max_transition -clock_path, and a clock without one fails.
# 'make -f signoff/checks.mk clock-report-bad' reads an SDC with a 5 ps
# clock-path limit, which must fail.

set worst_listed 10
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_libs {fakeram_256x64 fakeram7_64x256}

foreach name {ODB SPEF SDC MODE CORNER SEQ_LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: ERROR: $name is not set"
        exit 2
    }
}
foreach name {ODB SPEF SDC} {
    if {![file isfile $::env($name)]} {
        puts "clock_report: ERROR: $name $::env($name) not found"
        exit 2
    }
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
    puts "clock_report: ERROR: corner $corner is not SS, TT or FF"
    exit 2
}

# ------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------

# The SRAMs have a typical view only, so it stands in at every corner.
# The sequential views are the stack script's copies, whose clock gates
# pass the clock with SE at 1. With the kit's own, every register behind
# a clock gate has no clock in the shift mode.
foreach flavor {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set lib_dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $kit_lib}]
        set file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
        if {[llength $file] != 1} {
            puts "clock_report: ERROR: no single $group $flavor $corner Liberty in $lib_dir"
            exit 2
        }
        read_liberty [lindex $file 0]
    }
}
foreach sram $sram_libs {
    read_liberty $kit_lib/$sram.lib
}

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A load set by the SDC after the parasitics is timed wrongly until they
# are read again, so they are read a second time.
read_spef $::env(SPEF)
set_cmd_units -time ps -capacitance fF

# The graph must be timed before pin properties are read; reading an
# arrival from an untimed graph crashes this OpenSTA.
sta::find_timing 1

puts "clock_report: mode $mode, corner $corner"
puts "clock_report: $::env(ODB), $::env(SPEF), $::env(SDC)"

# ------------------------------------------------------------------
# Slew limits on clock paths
# ------------------------------------------------------------------

set sdc_copy [file join [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "/tmp"}] clock_${mode}_[string tolower $corner]_[pid].sdc]
file mkdir [file dirname $sdc_copy]
write_sdc -digits 4 $sdc_copy
set limits [dict create]
set handle [open $sdc_copy r]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_max_transition\s.*-clock_path} $line]} {
        continue
    }
    if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
        puts "clock_report: ERROR: unparsed clock-path limit in the written SDC: $line"
        exit 2
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $handle
file delete $sdc_copy

# ------------------------------------------------------------------
# Clock trees by structure
# ------------------------------------------------------------------

# The trees are traced through the netlist rather than from the timer's
# clock network, because a clock gate whose enable is held by case
# analysis (scan_en in shift) stops the timer's clock but not the slew.
proc is_sram {instance} {
    expr {[get_property $instance is_memory] || [get_property $instance is_macro]}
}

proc is_sequential {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc value_or {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

# Each pin of a tree is kept with its kind, for the report by kind.
proc pin_kind {pin direction} {
    set instance [get_cells -of_objects $pin]
    if {[is_sram $instance]} {
        return "SRAM clock"
    }
    if {$direction eq "input" && [get_property $pin is_register_clock]} {
        return "register clock"
    }
    if {[get_property $instance is_clock_gate]} {
        return "clock gate [get_property $pin lib_pin_name]"
    }
    foreach kind {buffer inverter} {
        if {[get_property $instance is_$kind]} {
            return "$kind $direction"
        }
    }
    return "other $direction"
}

proc trace_tree {source} {
    set tree {}
    set sinks {}
    set data {}
    set seen [dict create]
    set nets {}
    foreach object $source {
        set port [[ord::get_db_block] findBTerm [get_full_name $object]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            # The slew_max property of a port object gives its fall slew
            # alone in this OpenSTA, so the port's own pin is read.
            lappend tree [list [sta::find_pin [get_full_name $object]] "clock port"]
            lappend nets {*}[get_nets -quiet [[$port getNet] getName]]
        } else {
            lappend tree [list $object "clock source"]
            lappend nets {*}[get_nets -quiet -of_objects $object]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set instance [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
                lappend tree [list $load [pin_kind $load input]]
                continue
            }
            if {[is_sram $instance] || [is_sequential $instance]} {
                lappend data $load
                continue
            }
            lappend tree [list $load [pin_kind $load input]]
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend tree [list $output [pin_kind $output output]]
                foreach next [get_nets -quiet -of_objects $output] {
                    if {$next ne "NULL"} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    return [list $tree $sinks $data]
}

# ------------------------------------------------------------------
# Insertion delay and slew per clock
# ------------------------------------------------------------------

set reasons {}
set rows {}
set pin_lines {}
set clock_info [dict create]
set kind_pins [dict create]
set kind_worst [dict create]
set kind_over [dict create]
set kind_no_slew [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
        continue
    }
    set sources [get_property $clock sources]
    if {![llength $sources]} {
        continue
    }
    lassign [trace_tree $sources] tree sinks data
    if {![llength $sinks]} {
        lappend reasons "$name reaches no register or SRAM clock pin"
        continue
    }

    set latencies [dict create registers {} srams {} all {}]
    set counts [dict create registers 0 srams 0]
    set untimed [dict create registers 0 srams 0]
    foreach sink $sinks {
        set kind [expr {[is_sram [get_cells -of_objects $sink]] ? "srams" : "registers"}]
        dict incr counts $kind
        set arrival [get_property $sink arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            dict incr untimed $kind
            continue
        }
        dict lappend latencies $kind $arrival
        dict lappend latencies all $arrival
    }
    if {![llength [dict get $latencies all]]} {
        lappend reasons "no clock arrival at any of the [llength $sinks] sinks of $name"
    }
    foreach kind [expr {[llength [dict get $latencies all]] ? {registers srams all} : {}}] {
        set values [dict get $latencies $kind]
        if {$kind eq "all"} {
            set count [llength $sinks]
            set stopped [expr {[dict get $untimed registers] + [dict get $untimed srams]}]
        } else {
            set count [dict get $counts $kind]
            set stopped [dict get $untimed $kind]
        }
        if {![llength $values]} {
            lappend rows [format "%-12s %-10s %6d %7d" $name $kind $count $stopped]
            continue
        }
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [format "%-12s %-10s %6d %7d %8.1f %8.1f %8.1f %8.1f" $name $kind $count $stopped \
            $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }

    if {[dict exists $limits $name]} {
        set limit [dict get $limits $name]
    } else {
        set limit ""
        lappend reasons "no set_max_transition -clock_path for $name in the SDC"
    }
    set over 0
    set no_slew 0
    set slews {}
    foreach entry $tree {
        lassign $entry pin kind
        set pin_name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e20} {
            incr no_slew
            dict incr kind_no_slew "$name,$kind"
            lappend pin_lines [format "%-10s %-20s %-s none" $name [string map {" " _} $kind] $pin_name]
            continue
        }
        lappend slews [list $slew $pin_name $kind]
        lappend pin_lines [format "%-10s %-20s %-s %.2f" $name [string map {" " _} $kind] $pin_name $slew]
        dict incr kind_pins "$name,$kind"
        if {![dict exists $kind_worst "$name,$kind"] || $slew > [dict get $kind_worst "$name,$kind"]} {
            dict set kind_worst "$name,$kind" $slew
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            dict incr kind_over "$name,$kind"
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    dict set clock_info $name [dict create limit $limit pins [llength $tree] over $over no_slew $no_slew \
        worst [lrange $slews 0 [expr {$worst_listed - 1}]]]
    if {$over} {
        lappend reasons [format "%d %s pins over %.1f ps, worst %.1f ps at %s" $over $name $limit \
            [lindex $slews 0 0] [lindex $slews 0 1]]
    }
    if {$no_slew} {
        lappend reasons "$no_slew $name pins have no slew"
    }
    if {[llength $data]} {
        puts "clock_report: note: $name reaches [llength $data] data pins of registers or SRAMs, e.g. [get_full_name [lindex $data 0]]"
    }
    set stopped [expr {[dict get $untimed registers] + [dict get $untimed srams]}]
    if {$stopped} {
        puts "clock_report: note: $stopped sinks of $name have no clock arrival in this mode and are left out of the latency"
    }
}

if {![dict size $clock_info]} {
    lappend reasons "no clock tree found from the clocks of the SDC"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "Insertion delay at register and SRAM clock pins (ps), late rise arrival:"
puts [format "%-12s %-10s %6s %7s %8s %8s %8s %8s" clock sinks count untimed min mean max spread]
foreach row $rows {
    puts $row
}
puts ""
puts [format "Worst setup skew by report_clock_skew, uncertainty and clock-gate checks included: %.1f ps" [sta::worst_clock_skew -setup]]
report_clock_skew -setup
puts ""
puts "Slew at every clock-tree pin (ps), late, the larger of rise and fall:"
puts [format "%-10s %-20s %7s %8s %6s %8s %8s" clock kind pins limit over "no slew" worst]
dict for {name details} $clock_info {
    set limit [dict get $details limit]
    set limit_text [expr {$limit eq "" ? "none" : [format "%.1f" $limit]}]
    foreach key [lsort [dict keys [dict merge $kind_pins $kind_no_slew] "$name,*"]] {
        set kind [lindex [split $key ,] 1]
        set worst [expr {[dict exists $kind_worst $key] ? [format "%.1f" [dict get $kind_worst $key]] : "-"}]
        puts [format "%-10s %-20s %7d %8s %6d %8d %8s" $name $kind \
            [expr {[value_or $kind_pins $key] + [value_or $kind_no_slew $key]}] $limit_text \
            [value_or $kind_over $key] [value_or $kind_no_slew $key] $worst]
    }
    set worst [dict get $details worst]
    puts [format "%-10s %-20s %7d %8s %6d %8d %8s" $name all [dict get $details pins] $limit_text \
        [dict get $details over] [dict get $details no_slew] \
        [expr {[llength $worst] ? [format "%.1f" [lindex $worst 0 0]] : "-"}]]
}
puts ""
puts "Worst clock-tree pins (ps):"
puts [format "%-10s %8s %8s  %-20s %s" clock slew limit kind pin]
dict for {name details} $clock_info {
    set limit [dict get $details limit]
    foreach entry [dict get $details worst] {
        lassign $entry slew pin_name kind
        puts [format "%-10s %8.1f %8s  %-20s %s" $name $slew [expr {$limit eq "" ? "none" : [format "%.1f" $limit]}] $kind $pin_name]
    }
}
puts ""

if {[info exists ::env(OUT_DIR)] && $::env(OUT_DIR) ne ""} {
    file mkdir $::env(OUT_DIR)
    set path [file join $::env(OUT_DIR) clock_slew_${mode}_[string tolower $corner].txt]
    set handle [open $path w]
    puts $handle [join $pin_lines "\n"]
    close $handle
    puts "clock_report: pin slews in $path"
}

if {[llength $reasons]} {
    foreach reason $reasons {
        puts "clock_report: FAIL: mode $mode, corner $corner: $reason"
    }
    exit 1
}
puts "clock_report: PASS: mode $mode, corner $corner"
