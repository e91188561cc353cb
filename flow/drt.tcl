# ------------------------------------------------------------------
# drt.tcl : detailed route and repair of the remaining violations
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_repair.tcl]

load_stage $run_dir/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M5-M6

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# Nets between clock buffers get double spacing at the default width
# on M5 and M6. Double width is an even multiple of the minimum width,
# which the DRC deck rejects (M5.W.3, M6.W.3). The rule goes on after
# global routing, because with residual overflow the global router
# drops such rules one net at a time and starts its overflow passes
# again, which took 20 minutes a pass here.
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032} -spacing {M5 0.048 M6 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "route: trunk rule on $trunk_nets nets"

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Decap and filler cells go in before detailed routing, so the router
# sees the decaps' M1 shapes. Every flavor is offered, because the
# placer matches the implant of the neighbouring cells.
set fillers {}
foreach flavor {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# SRAM edge bands
# ------------------------------------------------------------------

# The router put vias on the M2 or M3 track next to an SRAM's edge,
# whose enclosure came 13 nm from the SRAM's obstruction, and kept them
# through every iteration (rel-7: three at the left edge of a rule
# SRAM, and one at the top edge of another when routed again). A band
# of one track pitch on M2 and M3 outside every SRAM edge keeps vias
# off that track. The SRAM pins are on M4 and are reached past it.
set band [expr {int(round(0.036 * [$block getDbUnitsPerMicron]))}]
set band_layers [list [[ord::get_db_tech] findLayer M2] [[ord::get_db_tech] findLayer M3]]
set bands 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach layer $band_layers {
        odb::dbObstruction_create $block $layer [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
        odb::dbObstruction_create $block $layer $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
        odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $band}] $x1 $y0
        odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $band}]
        incr bands 4
    }
}
puts "drt: $bands edge bands on M2 and M3 around the SRAMs"

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
    -output_drc $report_dir/drt_violations.rpt \
    -droute_end_iter 64 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "drt: $violations routing violations after the first route"

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# Each round frees the nets that the last report names, and the nets
# whose kept wire ends on a pin at a gcell line, and routes again over
# the kept wires.
set round 1
while {$violations > 0 && $round <= 2} {
    file copy -force $report_dir/drt_violations.rpt $report_dir/drt_violations_$round.rpt
    set freed [free_violation_nets $report_dir/drt_violations_$round.rpt]
    set line_nets [free_line_pin_nets $report_dir/drt_line_pins_$round.rpt]
    detailed_route \
        -output_drc $report_dir/drt_violations.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set violations [detailed_route_num_drvs]
    puts "drt: round $round freed [llength $freed] nets ([join $freed {, }]) and [dict size $line_nets] at gcell lines, $violations routing violations left"
    incr round
}

# The kit's technology LEF has no antenna rules and the library no
# diode, so there is nothing for repair_antennas to do. The check still
# runs and stops the stage on any violation.
set antenna_nets [check_antennas -report_file $report_dir/drt_antennas.rpt]
puts "drt: $violations routing violations, $antenna_nets antenna nets"

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

# A database with violations is kept under another name, so that make
# does not take it for a finished stage.
if {$violations > 0 || $antenna_nets > 0} {
    write_db $run_dir/5_route_violations.odb
    error "drt: $violations routing violations and $antenna_nets antenna nets remain"
}
write_db $run_dir/5_route.odb
