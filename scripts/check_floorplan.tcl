# Floorplan and scan check

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/place.odb"}]

# Read the typical Liberty, so that the chain check can ask which cells are flip-flops
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {2P_256x32 1P_256x64 1P_256x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${sram}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
puts "check_floorplan: $database"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 4.0) > 0.1} {
    fault [format "outline: aspect %.3f is not 4:1" $aspect]
}

# Starting utilization, with every flop at its scan size
set macro_area 0.0
set cell_area 0.0
array set macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp {^(u_[a-z_0-9]+)} [$inst getName] -> wrapper]} {
            set macro($wrapper) $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% placed (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {abs($macro_area - 521600.0) > 100.0} {
    fault [format "utilization: macro area %.0f um2 is not the planned 521,600" $macro_area]
}
if {$utilization < 52.0 || $utilization > 62.0} {
    fault [format "utilization: %.1f%% is outside 52 to 62%% after placement" $utilization]
}

# Macro rows, orientation and grid
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
foreach {wrapper orient row flush} {
    u_spec_bank0 R0 north west
    u_spec_bank1 R0 north {}
    u_payload R0 north east
    u_fft_bank0 MX south west
    u_fft_bank1 MX south {}
    u_notch_state MX south east
} {
    if {![info exists macro($wrapper)]} {
        fault "macros: no SRAM under $wrapper"
        continue
    }
    set inst $macro($wrapper)
    set box [$inst getBBox]
    puts [format "macros: %-14s %-3s (%.3f %.3f) %s" $wrapper [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [$inst getPlacementStatus]]
    if {[$inst getOrient] ne $orient} {
        fault "macros: $wrapper orientation [$inst getOrient], expected $orient"
    }
    if {$row eq "north" && [$box yMax] != $core_top} {
        fault "macros: $wrapper is not flush with the core top"
    }
    if {$row eq "south" && [$box yMin] != $core_bottom} {
        fault "macros: $wrapper is not flush with the core bottom"
    }
    if {$flush eq "west" && [$box xMin] != $core_left} {
        fault "macros: $wrapper is not flush with the core's west edge"
    }
    if {$flush eq "east" && [$box xMax] != $core_right} {
        fault "macros: $wrapper is not flush with the core's east edge"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fault "macros: $wrapper is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "macros: $wrapper is not fixed"
    }
}
foreach {west east} {u_spec_bank0 u_spec_bank1 u_spec_bank1 u_payload u_fft_bank0 u_fft_bank1 u_fft_bank1 u_notch_state} {
    if {[info exists macro($west)] && [info exists macro($east)]} {
        set gap [expr {[[$macro($east) getBBox] xMin] - [[$macro($west) getBBox] xMax]}]
        if {$gap < 80 * $dbu} {
            fault [format "macros: %s and %s stand %.2f um apart, under two halos" $west $east [um $gap]]
        }
    }
}

# Halos
set halo [expr {40 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach wrapper [array names macro] {
        set keep [$macro($wrapper) getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} {
                fault "halos: [$inst getName] lies within 40 um of $wrapper"
            }
            incr intruders
        }
    }
}
puts "halos: $intruders cells inside the 40 um halos"

# Soft blockages between neighbouring SRAMs
set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr strips
    }
}
puts "blockages: $strips soft blockages"
if {$strips != 2} {
    fault "blockages: $strips soft blockages, expected one in each macro row"
}

# Pin sides and layers
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set north_gap [list [expr {[[$macro(u_spec_bank1) getBBox] xMax]}] [expr {[[$macro(u_payload) getBBox] xMin]}]]
set south_gap [list [expr {[[$macro(u_fft_bank1) getBBox] xMax]}] [expr {[[$macro(u_notch_state) getBBox] xMin]}]]
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fault "pins: supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    switch -glob $name {
        adc_* - rst_adc_n - clk_adc { set side south; set gap $south_gap }
        scan_* - test_mode { set side west; set gap {} }
        default { set side north; set gap $north_gap }
    }
    set edge [edge_of $bterm]
    if {$edge ne $side} {
        fault "pins: $name on the $edge edge, expected $side"
    }
    set box [$bterm getBBox]
    if {$gap ne {} && ([$box xMin] < [lindex $gap 0] || [$box xMax] > [lindex $gap 1])} {
        fault "pins: $name lies outside the $side gap"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                fault "pins: $name on [[$shape getTechLayer] getName]"
            }
        }
    }
    incr checked
}
puts "pins: $checked signal pins checked"
foreach {name gap} [list clk_core $north_gap hclk $north_gap clk_adc $south_gap] {
    set offset [expr {[[[$block findBTerm $name] getBBox] xMin] - [lindex $gap 0]}]
    if {$offset > 60 * $dbu} {
        fault [format "pins: %s stands %.2f um from the west end of its gap" $name [um $offset]]
    }
}

# Nothing on TopMetal2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                fault "grid: [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

# Scan chains
array set mux_domain {}
foreach port {clk_core hclk clk_adc} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set mux_domain([[$iterm getInst] getName]) $port
    }
}
proc domain_of {inst} {
    global mux_domain
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[info exists mux_domain([$driver getName])]} { return $mux_domain([$driver getName]) }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} { set pin [$driver findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}
set first_stages {}
foreach port {rst_core_n rst_adc_n} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages [$inst getName]
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
}
puts "chains: synchronizer first stages [lsort $first_stages]"

# List every flip-flop that must be on a chain
# STA counts the SRAMs as edge-triggered registers, but their storage sits inside the macros and
# cannot be scanned, so macros are left out. Integrated clock gates are not registers to STA.
# Every other edge-triggered cell, scan or plain, must be reached by a chain.
set flops {}
set macro_registers 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        incr macro_registers
        continue
    }
    lappend flops $inst
}
set scan_flops [llength $flops]
puts "chains: $scan_flops flip-flops to chain, $macro_registers SRAM macros left out"
# Follow a scan net through repair buffers to the next scan input
proc next_flop {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets] && [llength $found] < 2} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        fault "chains: [[lindex $found 0] getName] and [[lindex $found 1] getName] share one scan input"
    }
    return [lindex $found 0]
}

# Follow a port's net back through repair and hold buffers to its driving flop
proc driving_inst {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set stitched 0
set chains 0
set chained {}
array set chain_count {clk_core 0 hclk 0 clk_adc 0}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while {[set next [next_flop $net]] ne ""} {
        incr length
        set last $next
        dict set chained [$next getName] 1
        set domain [domain_of $next]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {[[$next findITerm SCE] getNet] eq "NULL"} {
            fault "chains: [$next getName] has no scan enable"
        }
        set net [[$next findITerm Q] getNet]
        if {$length > $scan_flops} {
            fault "chains: chain $chain loops"
            break
        }
    }
    if {$length == 0} {
        fault "chains: scan_in\[$chain\] reaches no scan flop"
        continue
    }
    incr chains
    set stitched [expr {$stitched + $length}]
    if {[driving_inst [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $last} {
        fault "chains: scan_out\[$chain\] is not driven by the chain's last flop"
    }
    if {[llength $domains] != 1} {
        fault "chains: chain $chain crosses the domains $domains"
    } else {
        incr chain_count($domains)
    }
    if {[$last getName] in $first_stages} {
        fault "chains: chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chains: chain $chain on $domains, $length flops"
}
if {$chain_count(clk_core) != 12 || $chain_count(hclk) != 3 || $chain_count(clk_adc) != 1} {
    fault "chains: [array get chain_count] chains per domain, expected 12, 3 and 1"
}

# Name every flip-flop that no chain reaches
# Only the first 50 are named, so that an unstitched database does not flood the log.
set off_chain 0
foreach inst $flops {
    if {[dict exists $chained [$inst getName]]} continue
    if {[incr off_chain] <= 50} {
        fault "chains: [$inst getName] ([[$inst getMaster] getName]) is a flip-flop on no chain"
    }
}
if {$off_chain > 50} {
    fault "chains: [expr {$off_chain - 50}] more flip-flops on no chain"
}
puts "chains: $stitched of $scan_flops flip-flops on the 16 chains"

if {$faults > 0} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: pass"
