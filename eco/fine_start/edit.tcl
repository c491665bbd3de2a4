# Functional edit of the routed database

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "build/flow/final.odb"}]
set diff [expr {[info exists ::env(ECO_DIFF)] ? $::env(ECO_DIFF) : "$build/diff"}]
set script_folder [file dirname [file normalize [info script]]]
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/logs
foreach name {changes.txt cones.txt} {
    if {![file exists $diff/$name]} {
        error "edit: $diff/$name is missing, so the netlist difference must run first"
    }
}

# Run the netlist difference in yosys and echo its progress
proc run_difference {log args} {
    global script_folder
    puts "edit: [join $args] yosys -c $script_folder/netlist_diff.tcl"
    set failed [catch {exec env {*}$args yosys -c $script_folder/netlist_diff.tcl > $log 2>@1}]
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[string match netlist_diff:* $line] || [string match ERROR* $line]} {
            puts $line
        }
    }
    close $handle
    if {$failed} {
        error "edit: the netlist difference failed, see $log"
    }
}

read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set flop_master sg13g2_sdfrbpq_1
puts "edit: $database with the changes in $diff"

# Remove the fillers, which new cells need the room of
remove_fillers

# Note each signal net's pins and each cell's place
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set nets_before [net_signatures]
array set place_before {}
foreach inst [$block getInsts] {
    set place_before([$inst getName]) [$inst getLocation]
}

# Read the changes and their cones
proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}
set changes [read_lines $diff/changes.txt]
set cones [read_lines $diff/cones.txt]

# Index the flops by register and the clock gates by the registers they clock
proc is_flop {inst} {
    return [regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc register_of {name} {
    set name [string map [list "\\" ""] $name]
    set index [string last {$} $name]
    return [expr {$index < 0 ? $name : [string range $name 0 [expr {$index - 1}]]}]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend result $iterm
        }
    }
    return $result
}
array set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        set flops([register_of [$inst getName]]) $inst
    }
}
array set gate_registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            if {[is_flop $load]} {
                lappend registers [register_of [$load getName]]
            } elseif {[is_buffer $load]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    set gate_registers([$inst getName]) $registers
}
puts "edit: [array size flops] flops, [array size gate_registers] clock gates in the database"

# Find the source of a net above its buffers and hold cells
array set root_cache {}
proc root {net} {
    global root_cache
    set start [$net getName]
    if {[info exists root_cache($start)]} {
        return $root_cache($start)
    }
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "" || ![is_buffer [$iterm getInst]]} break
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    set iterm [driver $net]
    set key [$net getName]
    if {$iterm ne ""} {
        switch [[[$iterm getInst] getMaster] getName] {
            sg13g2_tielo { set key const0 }
            sg13g2_tiehi { set key const1 }
        }
    }
    set root_cache($start) $key
    return $key
}

# Hash every logic cell by its master's function and the sources of its inputs
# A patched cell with the same function on the same sources reuses the cell in place.
proc function_of {master} {
    regsub {_[0-9]+$} $master {} function
    return $function
}
proc cell_key {function inputs} {
    return [list $function {*}[lsort -index 0 $inputs]]
}
array set cell_hash {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] || [is_buffer $inst] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(slgcp|tie|antenna|fill|decap)} $master]} continue
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm getNet] ne "NULL"} {
            lappend inputs [list [[$iterm getMTerm] getName] [root [$iterm getNet]]]
        }
    }
    if {$output ne "" && $output ne "NULL"} {
        set cell_hash([cell_key [function_of $master] $inputs]) $output
    }
}
puts "edit: [array size cell_hash] logic cells hashed"

# Counters and records of the edit
set added_cells {}
set reused 0
set removed_cells {}
set touched_nets {}
set cell_index 0
proc new_net {} {
    global block cell_index
    incr cell_index
    return [odb::dbNet_create $block fine_start_net_$cell_index]
}
proc new_cell {master} {
    global block db cell_index added_cells
    incr cell_index
    set inst [odb::dbInst_create $block [$db findMaster $master] fine_start_cell_$cell_index]
    if {$inst eq "NULL"} {
        error "edit: cannot create a $master"
    }
    lappend added_cells $inst
    return $inst
}
proc move_pin {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets $old
        $iterm disconnect
    }
    $iterm connect $net
}

# Map the patched netlist's leaves to the database's nets
# Each mapped net is {net key}: the net that a new pin joins and the source that the hash uses.
# A constant gets a tie cell of its own for each pin that needs it.
array set mapped {}
proc tap {bnet} {
    global mapped
    if {![info exists mapped($bnet)]} {
        error "edit: the patched net $bnet is not mapped"
    }
    return $mapped($bnet)
}
proc connect_input {iterm bnet} {
    lassign [tap $bnet] net key
    if {$net eq "const0" || $net eq "const1"} {
        set high [expr {$net eq "const1"}]
        set tie [new_cell [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set net [new_net]
        [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    }
    move_pin $iterm $net
}
set found 0
array set matched_leaf {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] ne "leaf"} continue
    lassign $words - bnet kind name pin
    switch $kind {
        q {
            if {![info exists flops($name)]} continue
            set net [[$flops($name) findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                [$flops($name) findITerm Q] connect $net
            }
            set mapped($bnet) [list $net [root $net]]
        }
        pi {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "edit: no port $name"
            }
            set net [$bterm getNet]
            set portloads [loads $net]
            if {[llength $portloads] == 1 && [is_buffer [[lindex $portloads 0] getInst]]} {
                set net [[[[lindex $portloads 0] getInst] findITerm X] getNet]
            }
            set mapped($bnet) [list $net [root $net]]
        }
        mo {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
            set mapped($bnet) [list $net [root $net]]
        }
        const {
            set mapped($bnet) [list const$name const$name]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "edit: no net $name in the database"
            }
            set mapped($bnet) [list $net [root $net]]
            set matched_leaf($bnet) 1
            incr found
        }
        default {
            error "edit: unknown leaf $line"
        }
    }
}

# Create the new flops, which are scan flops from the start
# A flop that only the patched netlist has takes its name, so that its register keeps its name.
array set flop_name {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] eq "flopname"} {
        set flop_name([lindex $words 1]) [lindex $words 2]
    }
}
set new_flops {}
foreach line $changes {
    lassign [split $line] verdict point
    if {$verdict ne "added" || ![string match d:* $point]} continue
    set register [string range $point 2 end]
    set name $flop_name($register)
    set inst [odb::dbInst_create $block [$db findMaster $flop_master] [string map {[ \\[ ] \\]} $name]]
    lappend added_cells $inst
    set flops($register) $inst
    lappend new_flops $register
    set net [new_net]
    [$inst findITerm Q] connect $net
    set mapped(new:$register) [list $net [$net getName]]
}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] eq "leaf" && [lindex $words 2] eq "q" && [lsearch -exact $new_flops [lindex $words 3]] >= 0} {
        set mapped([lindex $words 1]) $mapped(new:[lindex $words 3])
    }
}
puts "edit: [llength $new_flops] new flops"

# Create the new clock gates
# A gate that the patched netlist adds drives only new flops, so it gets a name of its own.
array set new_gates {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] ne "gateclock"} continue
    set gate [new_cell sg13g2_slgcp_1]
    set output [new_net]
    $output setSigType CLOCK
    [$gate findITerm GCLK] connect $output
    set new_gates([lindex $words 1]) $gate
}
puts "edit: [array size new_gates] new clock gates"

# Copy the cones, reusing every cell that the database already has
array set created {}
array set cone_inputs {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] eq "cell"} {
        set cone_inputs([lindex $words 4]) [list [lindex $words 2] [lrange $words 5 end]]
    }
}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] ne "cell"} continue
    set inputs [lrange $words 5 end]
    lassign $words - name master output_pin output_net

    # Let the patched netlist's buffers through, since the nets are buffered again below
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set mapped($output_net) [tap [lindex $inputs 1]]
        continue
    }
    set keys {}
    foreach {pin bnet} $inputs {
        lappend keys [list $pin [lindex [tap $bnet] 1]]
    }
    set key [cell_key [function_of $master] $keys]
    if {[info exists cell_hash($key)]} {
        set net $cell_hash($key)
        set mapped($output_net) [list $net [$net getName]]
        incr reused
        continue
    }
    set created($output_net) 1
    set inst [new_cell $master]
    set net [new_net]
    [$inst findITerm $output_pin] connect $net
    foreach {pin bnet} $inputs {
        connect_input [$inst findITerm $pin] $bnet
    }
    set mapped($output_net) [list $net [$net getName]]
    set cell_hash($key) $net
}
puts "edit: [llength $added_cells] cells added, $reused patched cells found in place"

# Reconnect the changed endpoints
array set gate_flops {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] eq "gateflops"} {
        set gate_flops([lindex $words 1]) [lrange $words 2 end]
    }
}
proc gate_family {bgate} {
    global gate_flops gate_registers block new_gates
    if {[info exists new_gates($bgate)]} {
        return [list $new_gates($bgate)]
    }
    set family {}
    foreach name [array names gate_registers] {
        foreach register $gate_registers($name) {
            if {[lsearch -exact $gate_flops($bgate) $register] >= 0} {
                lappend family [$block findInst $name]
                break
            }
        }
    }
    if {[llength $family] == 0} {
        error "edit: no clock gate of the database clocks the flops of $bgate"
    }
    return $family
}
set reconnected 0
set clock_moves {}
foreach line $cones {
    set words [split $line]
    switch [lindex $words 0] {
        connect {
            lassign $words - kind key bnet
            switch $kind {
                d - r {
                    set pin [expr {$kind eq "d" ? "D" : "RESET_B"}]
                    connect_input [$flops($key) findITerm $pin] $bnet
                }
                g - e {
                    set pin [expr {$kind eq "g" ? "GATE" : "SCE"}]
                    foreach gate [gate_family $key] {
                        connect_input [$gate findITerm $pin] $bnet
                    }
                }
                mi {
                    set bnet [lindex $words 4]
                    connect_input [[$block findInst $key] findITerm [lindex $words 3]] $bnet
                }
                po {
                    set bterm [$block findBTerm $key]
                    set iterm [driver [$bterm getNet]]
                    if {$iterm ne "" && [is_buffer [$iterm getInst]]} {
                        connect_input [[$iterm getInst] findITerm A] $bnet
                    } else {
                        lappend touched_nets [$bterm getNet]
                        $bterm disconnect
                        $bterm connect [lindex [tap $bnet] 0]
                    }
                }
            }
            incr reconnected
        }
        clock {
            lappend clock_moves [lindex $words 1] [lindex $words 2]
        }
    }
}
puts "edit: $reconnected endpoints reconnected, [expr {[llength $clock_moves] / 2}] flop clocks to place"

# Count the new and the reused cells in each endpoint's cone
proc cone_count {bnet} {
    global cone_inputs created matched_leaf
    set seen {}
    set stack [list $bnet]
    set new 0
    set total 0
    set cuts 0
    while {[llength $stack]} {
        set stack [lassign $stack net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[info exists matched_leaf($net)]} {
            incr cuts
        }
        if {![info exists cone_inputs($net)]} continue
        lassign $cone_inputs($net) master inputs
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            incr total
            if {[info exists created($net)]} {
                incr new
            }
        }
        foreach {pin input} $inputs {
            lappend stack $input
        }
    }
    return [list $new $total $cuts]
}
set cone_report {}
foreach line $cones {
    set words [split $line]
    if {[lindex $words 0] ne "connect"} continue
    lassign [cone_count [lindex $words end]] new total cuts
    lappend cone_report [list [join [lrange $words 1 end-1] :] $new $total $cuts]
}

# Find the pins where a flop's scan path ends: the next flop's scan input, or the port buffer of a
# scan_out. The path may pass repair and hold buffers that also feed functional logic, so the end
# pin moves and the buffers stay, and hold repair mends the new scan path later.
proc chain_ends {net} {
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ends [list port $bterm]
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend ends [list flop $iterm]
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output eq "NULL"} continue
                if {[llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
                    lappend ends [list port $iterm]
                } else {
                    lappend nets $output
                }
            }
        }
    }
    return $ends
}
proc ends_at_port {ends} {
    foreach end $ends {
        if {[lindex $end 0] eq "port"} {
            return 1
        }
    }
    return 0
}
proc move_link {end net} {
    global touched_nets
    set pin [lindex $end 1]
    lappend touched_nets [$pin getNet]
    $pin disconnect
    $pin connect $net
}

# Take the dropped flops out of their chains
# The scan path after a dropped flop starts again from the dropped flop's own scan input.
set dropped {}
foreach line $changes {
    lassign [split $line] verdict point
    if {$verdict ne "removed" || ![string match d:* $point]} continue
    set register [string range $point 2 end]
    set inst $flops($register)
    set scan_input [[$inst findITerm SCD] getNet]
    foreach link [chain_ends [[$inst findITerm Q] getNet]] {
        move_link $link $scan_input
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$iterm getNet]
        }
    }
    lappend dropped $register
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    unset flops($register)
}
puts "edit: [llength $dropped] flops dropped"

# Sweep the cells left without loads, repeatedly
# Antenna diodes do not count as loads and go with their net.
proc sweep {nets} {
    global removed_cells touched_nets block destroyed
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists destroyed($net)]} continue
        if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
        set iterm [driver $net]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} continue
            set live 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                    set live 1
                }
            }
            if {$live} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                    lappend touched_nets [$input getNet]
                }
            }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
            incr count
        }
        foreach diode [$net getITerms] {
            lappend removed_cells [[$diode getInst] getName]
            odb::dbInst_destroy [$diode getInst]
            incr count
        }
        if {[llength [$net getITerms]] == 0} {
            set destroyed($net) 1
            odb::dbNet_destroy $net
        }
    }
    return $count
}
array set destroyed {}
set swept [sweep [lsort -unique $touched_nets]]
puts "edit: $swept cells swept"

# Check that every load still has a driver
set undriven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [loads $net]] && [driver $net] eq "" && [llength [$net getBTerms]] == 0} {
        puts "edit: [$net getName] has loads and no driver"
        incr undriven
    }
}
if {$undriven} {
    error "edit: $undriven nets without a driver"
}

# Place each new cell at the centroid of the pins it connects to
# Cells that only meet other new cells take their places from the previous round. Of a net with
# more than 16 pins (resets, enables, selects), which spans the die, only the driver counts.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set centre {}
set placed_cells {}
foreach inst $added_cells {
    lappend placed_cells $inst
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $placed_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 16} {
                set pins [lmap other $pins {expr {[$other isOutputSignal] ? $other : [continue]}}]
            }
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists centre($neighbour)]} {
                    lassign $centre($neighbour) x y
                } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [pin_point $other] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            set centre($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $placed_cells {
    if {![info exists centre($inst)]} {
        error "edit: [$inst getName] has no placed neighbour"
    }
    lassign $centre($inst) x y
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "edit: [llength $placed_cells] new cells placed at their centroids"

# Trace a clock pin back to its functional clock mux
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
        set iterm [driver $net]
        if {$iterm eq ""} { return "" }
        set source [$iterm getInst]
        if {[info exists mux_domain([$source getName])]} { return $mux_domain([$source getName]) }
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} { set pin [$source findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}

# Find the source of each flop's and each gate's clock in the patched netlist
array set source {}
array set gate_source {}
foreach line $cones {
    set words [split $line]
    switch [lindex $words 0] {
        source {
            lappend sources([lindex $words 2]) [lindex $words 1]
            set source([lindex $words 1]) [lindex $words 2]
        }
        gatesource {
            lappend gates_on([lindex $words 3]) [lindex $words 1]
            set gate_source([lindex $words 1]) [lindex $words 3]
        }
    }
}
proc bisect {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Join a clock pin to the nearest of a branch's leaf nets that has room
# A leaf with room within 60 um takes the pin. Where the leaves there already drive 8 sinks, a copy
# of the nearest leaf's buffer on the same parent net is added beside the pin, and later pins of the
# branch can join it.
set leaf_reach [expr {60 * $dbu}]
set new_leaves {}
proc attach {iterm branch leaves} {
    global leaf_reach new_leaves placed_cells touched_nets
    set here [location [$iterm getInst]]
    foreach entry $new_leaves {
        if {[lindex $entry 0] eq $branch} {
            lappend leaves [lindex $entry 1]
        }
    }
    if {[llength $leaves] == 0} {
        error "edit: the branch $branch has no leaf for [[$iterm getInst] getName]"
    }
    set ranked {}
    foreach net $leaves {
        lappend ranked [list [distance $here [location [[driver $net] getInst]]] $net]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set chosen ""
    foreach entry $ranked {
        lassign $entry gap net
        if {$gap > $leaf_reach && $entry ne [lindex $ranked 0]} break
        if {[llength [loads $net]] < 8} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        set leaf ""
        foreach entry $ranked {
            set candidate [[driver [lindex $entry 1]] getInst]
            if {[$candidate findITerm A] ne "NULL" && [llength [loads [[$candidate findITerm A] getNet]]] < 8} {
                set leaf $candidate
                break
            }
        }
        if {$leaf eq ""} {
            set leaf [[driver [lindex [lindex $ranked 0] 1]] getInst]
        }
        if {[$leaf findITerm A] eq "NULL"} {
            error "edit: the leaf of [[$iterm getInst] getName] is driven by [$leaf getName], which is no buffer"
        }
        set parent [[$leaf findITerm A] getNet]
        set buffer [new_cell [[$leaf getMaster] getName]]
        set chosen [new_net]
        $chosen setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $chosen
        lassign $here x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend placed_cells $buffer
        lappend new_leaves [list $branch $chosen]
        lappend touched_nets $parent
        puts "edit: new leaf buffer [$buffer getName] ([[$leaf getMaster] getName]) on [$parent getName], which now drives [llength [loads $parent]]"
        if {[llength [loads $parent]] > 8} {
            puts "edit: WARNING [$parent getName] drives [llength [loads $parent]] sinks"
        }
    }
    move_pin $iterm $chosen
    return $chosen
}

# List the buffer masters from a gated clock net down to its first flop
proc clock_path {net} {
    set path {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                return $path
            }
            if {$next eq "" && [is_buffer $inst]} {
                set next $inst
            }
        }
        if {$next eq ""} break
        lappend path [[$next getMaster] getName]
        set net [[$next findITerm X] getNet]
    }
    error "edit: no flop below [$net getName]"
}

# Feed each new clock gate from a gate feed of its own clock, and place it among its flops
# The gate gets the pads and tree levels of a gate on the same feed, so that its flops see the clock
# about when that gate's flops do, with one leaf buffer for each group of at most 8 flops by place.
set clock_report {}
foreach {bgate gate} [array get new_gates] {
    set members {}
    foreach register $sources(gate:new:$bgate) {
        lappend members $flops($register)
    }
    set points [lmap inst $members {location $inst}]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]

    set siblings {}
    foreach other $gates_on($gate_source($bgate)) {
        if {[info exists new_gates($other)]} continue
        foreach inst [gate_family $other] {
            lappend siblings [[$inst findITerm CLK] getNet]
        }
    }
    set feed [attach [$gate findITerm CLK] gate:$gate_source($bgate) $siblings]

    # Copy the pads and tree levels that a gate on the same feed has above its flops
    set model ""
    foreach iterm [loads $feed] {
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [lsearch -exact [array get new_gates] $inst] < 0} {
            set model $inst
            break
        }
    }
    # Take a gate of the same source where the feed is a new leaf of its own
    if {$model eq ""} {
        foreach other $gates_on($gate_source($bgate)) {
            if {[info exists new_gates($other)]} continue
            set model [lindex [gate_family $other] 0]
            break
        }
    }
    if {$model eq ""} {
        error "edit: no clock gate shares the source of $bgate"
    }
    set path [clock_path [[$model findITerm GCLK] getNet]]
    set output [[$gate findITerm GCLK] getNet]
    foreach master [lrange $path 0 end-1] {
        set buffer [new_cell $master]
        [$buffer findITerm A] connect $output
        set output [new_net]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        lappend placed_cells $buffer
    }
    puts "edit: new clock gate [$gate getName] for $bgate, fed from [$feed getName], [llength $members] flops, levels of [$model getName]: $path"

    # Hang the flops on leaf buffers of the model's leaf master, at most 8 on each
    if {[llength $path] == 0} {
        if {[llength $members] > 8} {
            error "edit: [llength $members] flops on $bgate and no leaf buffer to copy"
        }
        foreach inst $members {
            move_pin [$inst findITerm CLK] $output
            lappend clock_report [list [register_of [$inst getName]] [$output getName] [$gate getName] [llength $members]]
        }
        continue
    }
    set entries {}
    foreach inst $members {
        lappend entries [list {*}[location $inst] $inst]
    }
    foreach group [bisect $entries 8] {
        set buffer [new_cell [lindex $path end]]
        set leaf [new_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $leaf
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend placed_cells $buffer
        foreach entry $group {
            set inst [lindex $entry 2]
            move_pin [$inst findITerm CLK] $leaf
            lappend clock_report [list [register_of [$inst getName]] [$leaf getName] [$buffer getName] [llength $group]]
        }
    }
    if {[llength [loads $output]] > 8} {
        puts "edit: WARNING [$output getName] drives [llength [loads $output]] leaf buffers"
    }
}

# Put each other new or moved flop on a leaf of its own branch
# The branch is found by the flops that the patched netlist clocks from the same source.
set clocked {}
foreach register $new_flops {
    dict set clocked $register $source($register)
}
foreach {register clock} $clock_moves {
    dict set clocked $register $clock
}
dict for {register clock} $clocked {
    if {[string match gate:new:* $clock]} continue
    set leaves {}
    foreach reference $sources($clock) {
        if {![info exists flops($reference)] || $reference in $new_flops} continue
        set net [[$flops($reference) findITerm CLK] getNet]
        if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
            lappend leaves $net
        }
    }
    set chosen [attach [$flops($register) findITerm CLK] $clock $leaves]
    lappend clock_report [list $register [$chosen getName] [[[driver $chosen] getInst] getName] [llength [loads $chosen]]]
}

# Link each new flop into the nearest chain of its own domain
# The flop goes after its nearest scan flop of the same domain, and before it where that flop ends
# its chain and the new one is a synchronizer's first stage.
set first_stages {}
foreach port {rst_core_n rst_adc_n} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages [$inst getName]
            } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
}
set chain_report {}
foreach register $new_flops {
    set inst $flops($register)
    set domain [domain_of $inst]
    if {$domain eq ""} {
        error "edit: no functional clock reaches $register"
    }
    set here [location $inst]
    set best ""
    foreach candidate [array names flops] {
        set other $flops($candidate)
        if {$other eq $inst || [[$other findITerm SCD] getNet] eq "NULL"} continue
        set gap [distance $here [location $other]]
        if {$best ne "" && $gap >= $best_gap} continue
        if {[domain_of $other] ne $domain} continue
        set best $other
        set best_gap $gap
    }
    set output [[$best findITerm Q] getNet]
    set links [chain_ends $output]
    set ends_chain [ends_at_port $links]
    if {$ends_chain && [$inst getName] in $first_stages} {
        set input [[$best findITerm SCD] getNet]
        [$inst findITerm SCD] connect $input
        move_pin [$best findITerm SCD] [[$inst findITerm Q] getNet]
        set position before
    } else {
        [$inst findITerm SCD] connect $output
        lappend touched_nets $output
        foreach link $links {
            move_link $link [[$inst findITerm Q] getNet]
        }
        set position after
    }
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    lappend chain_report [list $register $domain $position [$best getName]]
}

# Take resets and scan enables from the nearest old cell on the same source
# They map to the synchronizer's output or the scan_en port, which the flow has buffered into trees,
# and a net of those trees with fewer than 8 loads takes the pin.
proc nearest_tap {iterm candidates} {
    set pin [[$iterm getMTerm] getName]
    set wanted [root [$iterm getNet]]
    set here [location [$iterm getInst]]
    set best ""
    foreach other $candidates {
        set gap [distance $here [location $other]]
        if {$best ne "" && $gap >= $best_gap} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [root $net] ne $wanted || [llength [loads $net]] >= 8} continue
        set best $net
        set best_gap $gap
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        move_pin $iterm $best
    }
}
set old_flops {}
foreach register [array names flops] {
    if {$register ni $new_flops} {
        lappend old_flops $flops($register)
    }
}
foreach register $new_flops {
    nearest_tap [$flops($register) findITerm RESET_B] $old_flops
    nearest_tap [$flops($register) findITerm SCE] $old_flops
}
set old_gates [lmap name [array names gate_registers] {$block findInst $name}]
foreach {bgate gate} [array get new_gates] {
    nearest_tap [$gate findITerm SCE] $old_gates
}
set swept [expr {$swept + [sweep [lsort -unique $touched_nets]]}]

# Buffer the nets that the edit left with more than 8 loads
# The patched netlist's buffers were let through, and a net of the database can gain loads from the
# cones. The new loads of such a net are grouped by place, at most 8 to a group, each group behind a
# buffer at its centroid, and the buffers in turn until the net's driver is within the kit's fanout
# limit of 8. The old loads stay where they are.
set new_cell_set {}
foreach inst $added_cells {
    dict set new_cell_set $inst 1
}
set crowded {}
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set crowded $net 1
        }
    }
}
set fanout_buffers 0
set over_limit {}
foreach net [dict keys $crowded] {
    set fresh {}
    set old 0
    if {[lsearch -exact [lmap iterm [loads $net] {[$iterm getMTerm] getName}] CLK] >= 0} continue
    foreach iterm [loads $net] {
        if {[dict exists $new_cell_set [$iterm getInst]]} {
            lappend fresh [list {*}[location [$iterm getInst]] $iterm]
        } else {
            incr old
        }
    }
    set old [expr {$old + [llength [$net getBTerms]]}]
    if {$old + [llength $fresh] <= 8} continue

    # Group the old loads too where they leave no room, which keeps the bterms on the net
    set room [expr {8 - $old}]
    if {$room < 1} {
        set fresh {}
        foreach iterm [loads $net] {
            lappend fresh [list {*}[location [$iterm getInst]] $iterm]
        }
        set room [expr {8 - [llength [$net getBTerms]]}]
    }
    set master sg13g2_buf_2
    while {[llength $fresh] > $room} {
        set next {}
        foreach group [bisect $fresh 8] {
            set buffer [new_cell $master]
            set output [new_net]
            [$buffer findITerm X] connect $output
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 0]
                incr sum_y [lindex $entry 1]
                move_pin [lindex $entry 2] $output
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            lappend placed_cells $buffer
            lappend next [list $x $y [$buffer findITerm A]]
            incr fanout_buffers
        }
        set fresh $next
        set master sg13g2_buf_4
    }
    if {[llength [loads $net]] + [llength [$net getBTerms]] > 8} {
        lappend over_limit "[$net getName] ([llength [loads $net]])"
    }
}
puts "edit: $fanout_buffers buffers added on [dict size $crowded] nets of new loads, [llength $over_limit] nets still over 8 loads"

# Legalize the new cells with every other cell held
set free {}
foreach inst $placed_cells {
    dict set free $inst [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure how far legalization took the new cells from their centroids
set displacements {}
dict for {inst target} $free {
    lappend displacements [expr {[distance $target [$inst getLocation]] / double($dbu)}]
}
set displacements [lsort -real $displacements]
set count [llength $displacements]
set far 0
foreach value $displacements {
    if {$value > 20.0} {
        incr far
    }
}
if {$count > 0} {
    set displacement_line [format "legalization moved the %d new cells %.1f um at the median, %.1f um at most, %d by over 20 um" \
        $count [lindex $displacements [expr {$count / 2}]] [lindex $displacements end] $far]
} else {
    set displacement_line "legalization had no new cell to place"
}
puts "edit: $displacement_line"

# Connect the supplies of the new cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "edit: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "edit: $unconnected supply pins unconnected"
}

# Count what changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && $place_before($name) ne [$inst getLocation]} {
        incr moved
    }
}
set nets_after [net_signatures]
set rerouted {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend rerouted $name
    }
}
set deleted 0
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        incr deleted
    }
}
set added_count 0
foreach inst [$block getInsts] {
    if {![info exists place_before([$inst getName])]} {
        incr added_count
    }
}
set removed_count [llength [lsort -unique $removed_cells]]

# Prove the edited netlist equal to the patched one before writing the database
# Scan is left out, since the flops' scan pins are not compared and scan_out is no endpoint.
write_verilog $build/edit.v
run_difference $build/logs/edit_verify.log ECO_MODE=verify ECO_EXCLUDE=po:scan_out* ECO_REFERENCE=$build/synth.v \
    ECO_OTHER=$build/edit.v ECO_OUT=$build/verify

# Write the database and the report
write_db $build/edit.odb
set handle [open $build/edit_nets.txt w]
foreach name [lsort $rerouted] {
    puts $handle $name
}
close $handle
set report [open $build/edit.rpt w]
puts $report "Functional edit of $database"
puts $report ""
puts $report "cells added      $added_count"
puts $report "cone nets found  $found (proved equal to nets of the database)"
puts $report "cells reused     $reused (same function on the same sources)"
puts $report "cells removed    $removed_count"
puts $report "cells moved      $moved"
puts $report "flops added      [llength $new_flops]"
puts $report "flops dropped    [llength $dropped]"
puts $report "nets touched     [llength $rerouted] (edit_nets.txt)"
puts $report "nets deleted     $deleted"
puts $report ""
puts $report "[string toupper $displacement_line 0 0]."
puts $report ""
puts $report "Fanout buffers   $fanout_buffers"
puts $report "Nets still driving more than 8 loads: [expr {[llength $over_limit] ? [join $over_limit {, }] : {none}}]"
puts $report ""
puts $report "Flops added: register, domain, place in the chain, neighbour"
foreach entry $chain_report {
    lassign $entry register domain position neighbour
    puts $report "  $register  $domain  $position  [register_of $neighbour]"
}
puts $report ""
puts $report "Clock leaves: register, leaf net, leaf driver, sinks on the leaf"
foreach entry $clock_report {
    puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "Cones: endpoint, new cells, cells of the patched cone, database nets at its edge"
puts $report "A cone is copied whole where no net of it was found in the database, so that it reaches back to"
puts $report "flops, ports and SRAM outputs."
set whole 0
foreach entry $cone_report {
    lassign $entry endpoint new total cuts
    set note ""
    if {$total > 0 && $new == $total && $cuts == 0} {
        incr whole
        set note "  copied whole"
    }
    puts $report "  $endpoint  $new  $total  $cuts$note"
}
puts $report "  $whole cones copied whole"
puts $report ""
puts $report "Flops dropped"
foreach register $dropped {
    puts $report "  $register"
}
close $report
puts "edit: $added_count cells added, $removed_count removed, $moved moved, [llength $rerouted] nets touched, $whole cones copied whole"
puts "edit: wrote $build/edit.odb"
