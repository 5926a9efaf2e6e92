source flow/setup.tcl
read_db $build/9_place.odb
set failures 0

# every endpoint constrained in the mode, every constraint matching something
set mode $::env(CHECK_MODE)
read_sdc [set ${mode}_sdc]
source $platform/setRC.tcl
with_output_to_variable report {check_setup -verbose}
if {[string trim $report] ne ""} {
    puts "ci_checks: $mode mode is not fully constrained"
    puts $report
    incr failures
}

# macros legal: placed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        puts "ci_checks: macro [$inst getName] is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ci_checks: macro [$inst getName] lies outside the core"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            puts "ci_checks: macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
}

# every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ci_checks: $net grid: $message"
        incr failures
    }
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: pass"
