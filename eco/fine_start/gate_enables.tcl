# Clock-gate enable repair

# A gate enable is checked against the gate's own clock pin, which sits on a tap well ahead of the
# flops that launch the enable. The kit's Liberty gives every input pin a capacitance range, whose
# late end slows the launch clock and the enable logic while its early end speeds the gate clock,
# and release 1.0 lost about 0.11 ns on these paths to it. Repair stops at zero slack and the reroute
# after it moved them by 0.02 ns, so each cell on the worst enable path is upsized in turn until
# every enable has 0.05 ns at the slow corner. Flops, clock gates and clock cells keep their masters,
# so that no clock pin or tree arc changes.

# List the gate enable pins within a margin of setup
proc gate_enable_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            lappend ends $pin
        }
    }
    return $ends
}

proc gate_worst_slack {ends} {
    set worst 1e9
    foreach pin $ends {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Pick the data path cells that a stronger master of their own family could speed up
proc gate_path_cells {end} {
    set path [lindex [find_timing_paths -path_delay max -to $end] 0]
    set cells {}
    foreach pin [lrange [[$path path] pins] 1 end] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} break
        if {[[$inst findITerm [get_property $pin lib_pin_name]] isOutputSignal] && [llength [gate_stronger $inst]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc gate_stronger {inst} {
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family strength]} {
        return {}
    }
    set masters {}
    foreach size {2 4 8 16} {
        set master [[ord::get_db] findMaster ${family}_$size]
        if {$size > $strength && $master ne "NULL" && ![get_property [lindex [get_lib_cells ${family}_$size] 0] dont_use]} {
            lappend masters $master
        }
    }
    return $masters
}

# Hold slack of every path through a cell's output, across the loaded corners
proc gate_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set worst [expr {min($worst, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min])}]
        }
    }
    return $worst
}

# Try each stronger master of each cell and keep the best one, while setup elsewhere and hold hold
proc repair_gate_enables {setup_margin hold_margin trials} {
    set ends [gate_enable_ends $setup_margin]
    puts [format "gate_enables: %d clock-gate enables under %.3f ns, worst %.4f ns" [llength $ends] $setup_margin \
        [gate_worst_slack $ends]]
    set resized {}
    for {set trial 0} {$trial < $trials && [llength $ends]} {incr trial} {
        set before [gate_worst_slack $ends]
        if {$before >= $setup_margin} break
        set design_before [expr {[sta::worst_slack_cmd max] * 1e9}]
        set worst_end [lindex [lsort -command {apply {{a b} {
            expr {[get_property $a slack_max] < [get_property $b slack_max] ? -1 : 1}}}} $ends] 0]
        set best ""
        set best_slack $before
        foreach inst [gate_path_cells $worst_end] {
            set original [$inst getMaster]
            set hold_before [gate_hold_slack $inst]
            foreach master [gate_stronger $inst] {
                $inst swapMaster $master
                set slack [gate_worst_slack $ends]
                set design [expr {[sta::worst_slack_cmd max] * 1e9}]
                set hold [gate_hold_slack $inst]
                if {$slack > $best_slack + 0.001 && ($design >= min($design_before, $slack) - 0.0005)
                    && $hold >= min($hold_before, $hold_margin)} {
                    set best [list $inst $master]
                    set best_slack $slack
                }
            }
            $inst swapMaster $original
        }
        if {$best eq ""} {
            puts "gate_enables: no stronger master helps [get_full_name $worst_end]"
            break
        }
        lassign $best inst master
        puts [format "gate_enables: %s %s to %s, worst enable %.4f to %.4f ns" [$inst getName] \
            [[$inst getMaster] getName] [$master getName] $before $best_slack]
        $inst swapMaster $master
        lappend resized [$inst getName]
        set ends [lsort -unique [concat $ends [gate_enable_ends $setup_margin]]]
    }
    puts [format "gate_enables: %d cells resized, worst enable %.4f ns, design %.4f ns" [llength $resized] \
        [gate_worst_slack $ends] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

repair_gate_enables 0.05 0.03 40
