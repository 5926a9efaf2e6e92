proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

# the flop or port behind a data pin, through buffers and inverters
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [input_net $inst]
        } else {
            return {}
        }
    }
    return {}
}

# the one flop that a flop feeds through buffers and inverters, if it feeds nothing else
proc only_follower {inst} {
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
            return $next
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [output_net $next]
        } else {
            return ""
        }
    }
    return ""
}

# domains
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        core_clk {set domain($inst) core}
        fab_clk {set domain($inst) fab}
        default {error "scan_stitch: [$inst getName] is clocked by neither core_clk nor fab_clk"}
    }
    lappend flops $inst
}

# A synchronizer's first stage takes an asynchronous reset pin or a flop of the other domain. Its stages stay
# together and in data order on the chain, so no chain ends on a first stage.
set units {}
set first_stages 0
foreach inst $flops {
    if {[info exists in_unit($inst)]} continue
    set source [data_source [[$inst findITerm D] getNet]]
    set first 0
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {core_rst_n fab_rst_n}} {
        set first 1
    } elseif {[lindex $source 0] eq "flop" && $domain([lindex $source 1]) ne $domain($inst)} {
        set first 1
    }
    if {!$first} continue
    set unit [list $inst]
    set in_unit($inst) 1
    set stage $inst
    while {[llength $unit] < 3} {
        set next [only_follower $stage]
        if {$next eq "" || $domain($next) ne $domain($inst) || [info exists in_unit($next)]} break
        lappend unit $next
        set in_unit($next) 1
        set stage $next
    }
    if {[llength $unit] < 2} {
        error "scan_stitch: synchronizer stage [$inst getName] has no second stage"
    }
    lappend units $unit
    set first_stage($inst) 1
    incr first_stages
}
foreach inst $flops {
    if {![info exists in_unit($inst)]} {
        lappend units [list $inst]
    }
}
puts "scan_stitch: [llength $flops] flops, $first_stages synchronizers"
