# Timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Time a database in a session of its own
# Extraction reorders the block's wires, joins their pieces with diagonal jogs and drops the
# router's patches, so the detailed router rejects the result (DRT-1010) and a database written
# after it is damaged. A session that extracts therefore only reports. The slow and fast corners
# scale the nominal capacitance by 1.12 and 0.88, as the hand-off views do. A session with the
# platform's cell Liberty reads the same extraction and gives the slack as sign-off times it.
if {[info exists ::env(ECO_TIME)]} {
    set stage $::env(ECO_TIME)
    set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
    open_stage $stage
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$mode eq "func" && $cell_liberty eq "kit"} {
        puts "eco: extracting $stage.odb"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $build/${stage}_nominal.spef
        set input [open $build/${stage}_nominal.spef]
        set text [read $input]
        close $input
        foreach corner $corners {
            set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
            if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
                error "eco: no capacitance unit in $build/${stage}_nominal.spef"
            }
            set output [open $build/${stage}_$corner.spef w]
            puts -nonewline $output $scaled
            close $output
        }
        file delete $build/${stage}_nominal.spef
        unset text scaled
    }
    foreach corner $corners {
        if {![file exists $build/${stage}_$corner.spef]} {
            error "eco: $build/${stage}_$corner.spef is missing, so the func session must run first"
        }
        read_spef -corner $corner $build/${stage}_$corner.spef
    }
    puts "eco: slack of $stage.odb, $mode mode, $cell_liberty cell Liberty"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    exit
}

# Note each signal net's pins, with their cells' masters and places
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Open the routed database, or the first round's result, with the functional constraints
# Two rounds run, because the rerouting of the first round's changes moves the slack again (run r07:
# -0.005 ns by the first round's estimate, -0.20 ns after its reroute, +0.07 ns at sign-off after a
# second round on a copy).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source_stage [dict get {1 droute 2 eco1} $round]
set target_stage [dict get {1 eco1 2 eco} $round]
puts "eco: round $round, $source_stage.odb to $target_stage.odb"
open_stage $source_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Start the global router
# The router skips every net that has wires, so this only builds its grid and net data. Without
# them the resizer's own incremental routing crashes (signal 11 in addDirtyNet) on its first pin
# swap.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/${target_stage}_congestion.rpt -verbose

# Read the extraction of the routed database
# The SPEF is read after the global route, so that timing rests on the extraction.
foreach corner $corners {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}

# Note the cells and nets before the repair
# The fillers come out first, because new and larger cells need their room.
remove_fillers
set nets_before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Balance the core tree on the extracted parasitics
# Routing moves the SRAM branches and the small padded gates away from the placement estimates that
# the tree was built on (run r06: SRAM pins 0.34 to 0.45 ns ahead of the flop mean, four-flop gates
# 0.23 ns behind it, 0.68 ns of skew). Every pad behind a late tap or gate and every buffer of an SRAM
# branch is resized in turn to the master that brings its group nearest its target. Groups whose
# latest flop is 0.1 ns or more behind the mean aim at the mean, and the SRAM pins at 0.34 ns ahead
# of it, so that the latest flop and the earliest SRAM pin stay within the 0.5 ns skew limit. A pad
# that is added here has no extracted wire yet, so its branch lands about 0.03 ns later than
# estimated. Late arrivals are read at the slow corner without the derate.
set dbu [$block getDbUnitsPerMicron]
set pad_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise] / 1.05}]
    }
    return [expr {$total / [llength $pins]}]
}
proc clock_driver {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}
proc tune_group {cells pins target} {
    global pad_masters
    foreach inst $cells {
        set best_master [[$inst getMaster] getName]
        set best_error [expr {abs([clock_arrival $pins] - $target)}]
        foreach master $pad_masters {
            $inst swapMaster [[ord::get_db] findMaster $master]
            set error [expr {abs([clock_arrival $pins] - $target)}]
            if {$error < $best_error - 0.001} {
                set best_error $error
                set best_master $master
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best_master]
    }
    return [clock_arrival $pins]
}
# Take out a pad that only drives another pad of its group, and return the rest
proc remove_pad {cells} {
    set names [lmap inst $cells {$inst getName}]
    foreach inst $cells {
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ni $names} continue
        set input [[$inst findITerm A] getNet]
        set load [lindex $loads 0]
        $load disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $load connect $input
        return [lsearch -all -inline -not -exact $cells $inst]
    }
    error "eco: no pad to remove among $names"
}
# Put a trunk buffer in front of a branch buffer, one row below it
proc add_pad_before {inst name} {
    global block dbu
    set input [$inst findITerm A]
    set net [$input getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    lassign [$inst getLocation] x y
    $pad setLocation $x [expr {$y - round(3.78 * $dbu)}]
    $pad setPlacementStatus PLACED
    return $pad
}
proc core_tree_summary {label flop_pins sram_groups} {
    set arrivals {}
    foreach pin $flop_pins {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] / 1.05}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest_sram ""
    foreach {driver pins} $sram_groups {
        foreach pin $pins {
            set arrival [expr {[get_property $pin arrival_max_rise] / 1.05}]
            if {$earliest_sram eq "" || $arrival < $earliest_sram} {
                set earliest_sram $arrival
            }
        }
    }
    puts [format "eco: clk_core %s, flop mean %.3f ns, latest flop %+.3f ns, earliest SRAM pin %+.3f ns, skew %.3f ns" \
        $label $mean [expr {$latest - $mean}] [expr {$earliest_sram - $mean}] [expr {$latest - $earliest_sram}]]
    return $mean
}

# Sort the core tree's sinks by the tap, gate or SRAM branch above them
set pads {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_pad[0-9]+_[0-9]+$} [$inst getName] -> point]} {
        dict lappend pads $point $inst
    }
}
set flop_pins {}
set point_pins {}
set sram_groups {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [clock_driver $iterm]
    for {set depth 0} {$depth < 64 && $driver ne ""} {incr depth} {
        if {[dict exists $pads [$driver getName]] || [string match *_early_* [$driver getName]]} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            set driver ""
            break
        }
        set driver [clock_driver $input]
    }
    if {[[$inst getMaster] isBlock]} {
        if {$driver eq "" || ![string match *_early_* [$driver getName]]} {
            error "eco: no SRAM branch buffer above [get_full_name $pin]"
        }
        dict lappend sram_groups [$driver getName] $pin
        continue
    }
    lappend flop_pins $pin
    if {$driver ne ""} {
        dict lappend point_pins [$driver getName] $pin
    }
}
set mean [core_tree_summary "before balancing" $flop_pins $sram_groups]

# Bring the late padded groups back to the mean
set tuned 0
dict for {point pins} $point_pins {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] / 1.05)}]
    }
    if {$latest < $mean + 0.1} continue
    set before [clock_arrival $pins]
    set after [tune_group [dict get $pads $point] $pins $mean]
    while {$after > $mean + 0.05 && [llength [dict get $pads $point]] > 1} {
        dict set pads $point [remove_pad [dict get $pads $point]]
        set after [tune_group [dict get $pads $point] $pins $mean]
    }
    puts [format "eco: %s, %d flops, mean %.3f to %.3f ns, %d pads" $point [llength $pins] $before $after \
        [llength [dict get $pads $point]]]
    incr tuned
}
set mean [core_tree_summary "after $tuned groups" $flop_pins $sram_groups]

# Set each SRAM branch 0.34 ns ahead of the flop mean
dict for {branch pins} $sram_groups {
    set cells [list [$block findInst $branch]]
    if {[dict exists $pads $branch]} {
        set cells [concat $cells [dict get $pads $branch]]
    }
    set before [clock_arrival $pins]
    set after [tune_group $cells $pins [expr {$mean - 0.34}]]
    for {set added 0} {$added < 3 && $after < $mean - 0.36} {incr added} {
        lappend cells [add_pad_before [$block findInst $branch] ${branch}_pad[expr {8 + $round}]_$added]
        set after [tune_group $cells $pins [expr {$mean - 0.34}]]
    }
    puts [format "eco: %s, lead %.3f to %.3f ns, %d buffers" $branch [expr {$mean - $before}] [expr {$mean - $after}] \
        [llength $cells]]
}
core_tree_summary "after the SRAM branches" $flop_pins $sram_groups

# Upsize the drivers of SRAM inputs with slow edges
# A long wire into an SRAM data pin can take its edge past the macro's 0.595 ns limit at the slow
# corner, which the global-route estimate missed in run r06 (0.725 ns behind an sg13g2_buf_2). Each
# driver of a pin over 0.45 ns is doubled in strength until the pin is under it. Scan flops are
# left alone, because the flow keeps them out of every resizing.
set upsized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set driver [clock_driver $iterm]
        if {$driver ne "" && [string match sg13g2_*df* [[$driver getMaster] getName]]} continue
        for {set step 0} {$step < 4 && $driver ne ""} {incr step} {
            set slew [get_property $pin slew_max]
            if {$slew < 0.45} break
            if {![regexp {^(.*)_([0-9]+)$} [[$driver getMaster] getName] -> family strength]} break
            set stronger [[ord::get_db] findMaster ${family}_[expr {$strength * 2}]]
            if {$stronger eq "NULL"} break
            puts [format "eco: %s slew %.3f ns, %s to %s" [get_full_name $pin] $slew [$driver getName] [$stronger getName]]
            $driver swapMaster $stronger
            incr upsized
        }
    }
}
puts "eco: $upsized SRAM input drivers upsized"

# Buffer the SRAM outputs with heavy loads
# A few capture flops sit over 200 um from their SRAM's pins, and the wire takes the output past the
# macro's 64 fF limit at the slow corner (run r07: u_payload A_DOUT[15] at 68.2 fF). Each output whose
# net is over 54 fF gets an sg13g2_buf_4 just outside the halo in front of the pin, which drives its
# loads. The pin's own net loses its wires and guides, so that it is routed afresh.
set buffered 0
set slow_scene [sta::find_scene slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set load [[get_nets -of_objects [get_pins $pin_name]] capacitance $slow_scene max]
        if {$load < 54e-15} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - 42 * $dbu}]
        } else {
            set y [expr {[$box yMax] + 42 * $dbu}]
        }
        set name ${target_stage}_sram_buffer$buffered
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                $sink disconnect
                $sink connect $buffer_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $buffer setLocation $pin_x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        puts [format "eco: %s drives %.1f fF, buffered by %s" $pin_name [expr {$load * 1e15}] $name]
        incr buffered
    }
}
puts "eco: $buffered SRAM outputs buffered"

# Buffer the far sinks of cell outputs over their capacitance limit
# A flop that ends a scan chain can sit far from its scan_out port buffer on the west edge, and the
# routed wire then takes it past its 0.3 pF limit (run r16: spec0_write, 1,400 um to scan_out[3],
# 0.351 pF at slow), which the global-route estimate of the routing stage missed. The flow keeps
# scan flops out of every resizing, so each output over its limit on the extraction gets an
# sg13g2_buf_4 beside its cell, which drives the sinks more than 200 um away (all of them when none
# is that far). That net loses its wires and guides, so that it is routed afresh.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set buffered 0
foreach line [split $capacitance_report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit load]} continue
    set pin [get_pins $pin_name]
    set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$driver getMaster] isBlock]} continue
    regexp {/([^/]+)$} $pin_name -> terminal
    set net [[$driver findITerm $terminal] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [[$sink getInst] getLocation] sink_x sink_y
        if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > 200 * $dbu} {
            lappend far $sink
        }
    }
    if {[llength $far] == 0} {
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lappend far $sink
            }
        }
    }
    set name ${target_stage}_load_buffer$buffered
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach sink $far {
        $sink disconnect
        $sink connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    puts [format "eco: %s drives %.3f pF (limit %.3f), %d sinks buffered by %s" $pin_name $load $limit \
        [llength $far] $name]
    incr buffered
}
puts "eco: $buffered outputs over their capacitance limit buffered"

# Repair setup, then hold
# Setup repair only resizes and swaps pins. Its buffering moves build wire trees from the guides
# in the database, which predate the antenna diodes, and stop with RSZ-0074 on nets whose guides
# no longer reach every pin. Hold buffers get fresh global routes, so they are safe.
puts "eco: repairing"
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap" -max_iterations 200
repair_timing -hold -hold_margin 0.03

# Legalize the new and resized cells
# Every other cell is locked, so that only those move and few routed nets are disturbed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/${target_stage}_congestion_repair.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give a global route to every new net that the incremental route missed
# In the first ECO of run r07 one hold buffer's output net came out without guides, and the detailed
# router left it open. The incremental route only takes nets that are created inside it, so each
# such net is made afresh under its name there, with the same pins.
proc unguided_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
set unguided [unguided_nets]
if {[llength $unguided] > 0} {
    puts "eco: [llength $unguided] nets without a global route, [lmap net $unguided {$net getName}]"
    global_route -start_incremental
    foreach net $unguided {
        set name [$net getName]
        set type [$net getSigType]
        $net rename ${name}_unguided
        set fresh [odb::dbNet_create $block $name]
        $fresh setSigType $type
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        odb::dbNet_destroy $net
    }
    global_route -end_incremental
    set unguided [unguided_nets]
    if {[llength $unguided] > 0} {
        error "eco: [llength $unguided] nets still without a global route"
    }
}

# Count the changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Rip up the wires of every net whose pins changed
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to reroute"

# Route the touched nets
filler_placement $fillers
check_placement -verbose
global_connect
file delete -force $build/${target_stage}_drc.rpt
set route_options [list -output_drc $build/${target_stage}_drc.rpt -verbose 1]
puts "eco: routing"
detailed_route {*}$route_options

# Repair the antennas of the rerouted nets
unset_dont_use sg13g2_antennanp
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "eco: antenna round $round on $antenna_nets nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
    set antenna_nets [check_antennas]
}
set antenna_nets [check_antennas -report_file $build/${target_stage}_antennas.rpt]

# Count the router's markers
if {![file exists $build/${target_stage}_drc.rpt]} {
    error "eco: the router wrote no marker report"
}
set drc_file [open $build/${target_stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set routed [design_is_routed]
puts "eco: $markers router violations, $antenna_nets nets break the antenna rules, routed $routed"

# Keep a failed ECO apart from the stage's database
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
    write_db $build/${target_stage}_failed.odb
    error "eco: not clean, database written to $build/${target_stage}_failed.odb"
}
write_db $build/$target_stage.odb
