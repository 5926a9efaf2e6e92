read_db $::env(TABLES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(TABLES_OUT)

set cells [open $prefix.insts.tsv.part w]
puts $cells "instance\tmaster\tx_um\ty_um\tarea_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $cells [format "%s\t%s\t%.3f\t%.3f\t%.5f" [$inst getName] [$master getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
close $cells
file rename -force $prefix.insts.tsv.part $prefix.insts.tsv

# signal pins with their nets; ports as instance PORT
if {$::env(TABLES_PINS) eq "1"} {
    set pins [open $prefix.pins.tsv.part w]
    puts $pins "instance\tpin\tdirection\tnet"
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $pins "[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $pins "PORT\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }
    close $pins
    file rename -force $prefix.pins.tsv.part $prefix.pins.tsv
}
