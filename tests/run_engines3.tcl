#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# run_engines3.tcl : testbench runs with three engines per subset
# ------------------------------------------------------------------

# The sign-off bench cannot override parameters, so a run-time copy of
# the top gets the other default and the bench is built against it.

# -out names the build folder. Further options, such as -design, pass
# through to run_bench.tcl.
set out_dir build/verif_tb/engines3
set passed  {}
foreach {name value} $argv {
    if {$name eq "-out"} {
        set out_dir $value
    } else {
        lappend passed $name $value
    }
}
file mkdir $out_dir

set handle [open rtl/tanaro_cls.sv r]
set text   [read $handle]
close $handle

set count [regsub {(parameter\s+int\s+ENGINES_PER_SUBSET\s*=\s*)4\M} $text {\13} text]
if {$count != 1} {
    puts stderr "run_engines3: no default ENGINES_PER_SUBSET = 4 in rtl/tanaro_cls.sv"
    exit 2
}
set top_copy $out_dir/tanaro_cls.sv
set handle [open $top_copy w]
puts -nonewline $handle $text
close $handle

# Table writes under full traffic, resets across a write with every
# engine copy read back, frames taken across both resets, and the
# workload figures
set runs [list "+test=writes +seed=2" "+test=write_reset +seed=4 +reset=core" \
              "+test=write_reset +seed=12 +reset=both" "+test=workload +seed=8"]

set code [catch {exec tclsh tests/run_bench.tcl {*}$passed -out $out_dir -top-file $top_copy -runs $runs \
                     >@ stdout 2>@ stderr}]
exit $code
