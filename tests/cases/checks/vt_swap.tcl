# ------------------------------------------------------------------
# vt_swap.tcl : database with every cell swapped to SLVT
# ------------------------------------------------------------------

# Usage: ODB=in.odb OUT=out.odb openroad -exit -no_init vt_swap.tcl
# The copy must fail vt_mix.tcl.

read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL twin_name]} {
        continue
    }
    # Cells marked do-not-touch (the reset synchronizers) keep their
    # master, since the database refuses to change it.
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "vt_swap: $swapped cells swapped to SLVT"
write_db $::env(OUT)
