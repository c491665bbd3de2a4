# Timing repair of the rerouted layout

source flow/setup.tcl
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round $::env(REPAIR_ROUND)
set step $::env(REPAIR_STEP)
set source_stage [dict get {1 route 2 eco1} $round]
set target_stage [dict get {1 eco1 2 eco} $round]
set snapshot $build/${target_stage}_before.tcl
puts "repair: round $round, $step step, $source_stage.odb to $target_stage.odb"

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

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Legalize the new and resized cells with every other cell locked
proc legalize {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Build the global router's grid
# The router skips every net that has wires. Without its grid the resizer's incremental routing
# crashes on its first pin swap. The nets that the func step added have no wires yet, and their
# overflow is settled by the reroute below, so congestion does not stop the grid (run r15:
# GRT-0116 in the shift step).
proc start_router {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 50 -allow_congestion
}

if {$step eq "func"} {
    # Open the routed database with the functional constraints and its extraction
    open_stage $source_stage
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    start_router
    foreach corner $corners {
        read_spef -corner $corner $build/${source_stage}_$corner.spef
    }

    # Note the cells and nets for the shift step
    remove_fillers
    set cells_before [cell_places]
    set output [open $snapshot w]
    puts $output [list set cells_before $cells_before]
    puts $output [list set nets_before [net_signatures]]
    close $output
    report_worst_slack -max
    report_worst_slack -min

    # Mend the clock-gate enables that the kit's Liberty times late
    set gate_enables [file join [file dirname [info script]] gate_enables.tcl]
    if {[file exists $gate_enables]} {
        puts "repair: sourcing $gate_enables"
        source $gate_enables
    } else {
        puts "repair: no gate_enables.tcl, so the clock-gate enables are left to the setup repair"
    }

    # Repair setup, then hold
    # Setup repair only resizes and swaps pins, as in release 1.0's ECO, because its buffering
    # stops with RSZ-0074 on nets whose guides predate the antenna diodes.
    repair_timing -setup -skip_last_gasp -sequence "sizeup,swap" -max_iterations 200
    repair_timing -hold -hold_margin 0.03
    legalize $cells_before
    report_worst_slack -max
    report_worst_slack -min
    write_db $build/${target_stage}_func.odb
    exit
}

# Open the functional step's database with the shift constraints
# The chains' hold paths exist only in shift, where the scan enable is high. Their wires are short,
# so placement estimates serve for them.
open_stage ${target_stage}_func
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
start_router
estimate_parasitics -placement
source $snapshot
set cells_func [cell_places]

# Repair hold in shift
report_worst_slack -min
repair_timing -hold -hold_margin 0.03
legalize $cells_func
report_worst_slack -min

# Count the changed cells against the routed database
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
puts "repair: $added cells added, $removed removed, $resized resized, $moved moved"

# Find the nets whose pins changed
set touched {}
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend touched $name
}
puts "repair: [llength $touched] nets to reroute"

# Keep the routed database where the round changed nothing
if {$added + $removed + $resized + $moved == 0 && [llength $touched] == 0} {
    file copy -force $build/$source_stage.odb $build/$target_stage.odb
    puts "repair: nothing changed, $source_stage.odb copied to $target_stage.odb"
    exit
}

# Give a global route to every new net that has none
# The incremental route only takes nets that are created inside it, so each such net is made
# afresh under its name there, with the same pins.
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
    puts "repair: [llength $unguided] nets without a global route"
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
        error "repair: [llength $unguided] nets still without a global route"
    }
}

# Rip up the touched nets and route them
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
file delete -force $build/${target_stage}_drc.rpt
set route_options [list -output_drc $build/${target_stage}_drc.rpt -verbose 1]
puts "repair: routing"
detailed_route {*}$route_options

# Repair the antennas of the rerouted nets
unset_dont_use sg13g2_antennanp
set antenna_nets [check_antennas]
for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= 3} {incr antenna_round} {
    puts "repair: antenna round $antenna_round on $antenna_nets nets"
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
    error "repair: the router wrote no marker report"
}
set drc_file [open $build/${target_stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set routed [design_is_routed]
puts "repair: $markers router violations, $antenna_nets nets break the antenna rules, routed $routed"

# Keep a failed round apart from the stage's database
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
    write_db $build/${target_stage}_failed.odb
    error "repair: not clean, database written to $build/${target_stage}_failed.odb"
}
write_db $build/$target_stage.odb
