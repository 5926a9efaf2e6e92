source flow/setup.tcl
read_db $build/4_power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes the SDFH of the same drive, under its own name
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavor]} {
        set name [$inst getName]
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set group [$inst getGroup]
        set connections {}
        foreach pin {D CLK QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin in the flow"
    }
}
puts "scan_swap: $swapped flops became scan flops"
global_connect

write_db $build/5_scan.odb
write_def $build/5_scan.def
