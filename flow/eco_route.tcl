# ------------------------------------------------------------------
# eco_route.tcl : detailed route of the placed ECO
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set eco_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
load_stage $run_dir/${eco_stage}_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M6
set eco_report $report_dir/${eco_stage}_repair.rpt

# ------------------------------------------------------------------
# Wires that end on a pin at a gcell line
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_repair.tcl]
set line_nets [free_line_pin_nets $report_dir/${eco_stage}_line_pins.rpt]
puts "eco_route: [dict size $line_nets] nets with a wire end on a pin at a gcell line freed"

# ------------------------------------------------------------------
# Nets freed after earlier stops
# ------------------------------------------------------------------

# A pin that still stops an attempt with DRT-1231 is named in the stops
# file, and the next attempt starts from the placed ECO again with every
# net of its cell, whatever its size, and the nets of up to 8 pins of
# the cells within 1 um of it freed. A stopped route leaves partial
# wires behind, which is why the attempt does not go on in the same
# session.
set stops_file $run_dir/${eco_stage}_route.stops
set stops {}
if {[file exists $stops_file]} {
    set stops [read_list $stops_file]
}
set attempt [expr {[llength $stops] + 1}]

set reach [expr {1 * [$block getDbUnitsPerMicron]}]
set neighbour_net_pins 8
set freed {}
foreach pin_name $stops {
    set inst [$block findInst [regsub {/[^/]+$} $pin_name ""]]
    if {$inst eq "NULL"} {
        error "eco_route: no cell for $pin_name"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach cell [$block getInsts] {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] < $x0 || [$cell_box xMin] > $x1 || [$cell_box yMax] < $y0 || [$cell_box yMin] > $y1} {
            continue
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            if {$cell eq $inst || [llength [$net getITerms]] <= $neighbour_net_pins} {
                odb::dbWire_destroy [$net getWire]
                dict set freed [$net getName] 1
            }
        }
    }
}
puts "eco_route: attempt $attempt, [dict size $freed] nets freed around [llength $stops] pins of earlier stops"

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_log ""
set route_command [list detailed_route \
    -output_drc $report_dir/${eco_stage}_drt_violations.rpt \
    -droute_end_iter 64 \
    -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
    if {[string match *DRT-1231* $message] && [regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        set handle [open $stops_file a]
        puts $handle $pin_name
        close $handle
        puts "eco_route: stopped at $pin_name, attempt $attempt"
        exit 3
    }
    error "eco_route: detailed route stopped: $message"
}

set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/${eco_stage}_antennas.rpt]

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

set handle [open $eco_report a]
puts $handle "detailed route: attempt $attempt, [dict size $line_nets] nets with a wire end on a pin at a gcell line freed, [dict size $freed] nets freed around [llength $stops] pins of earlier stops [join $stops {, }]"
puts $handle "routing violations: $violations, antenna nets: $antenna_nets"
close $handle
puts [exec cat $eco_report]

# Extraction and the stream follow in finish.tcl, run on this database.
# A database with violations is kept under another name, so that make
# does not take it for a finished stage.
if {$violations > 0 || $antenna_nets > 0} {
    write_db $run_dir/${eco_stage}_route_violations.odb
    error "eco_route: $violations routing violations and $antenna_nets antenna nets remain"
}
write_db $run_dir/${eco_stage}_route.odb
