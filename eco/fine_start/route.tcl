# Reroute after the functional edit

source flow/setup.tcl
open_stage place
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the nets that the edit touched
set input [open $build/place_nets.txt]
set names [lsearch -all -inline -not -exact [split [read $input] \n] ""]
close $input
set touched {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: $name of place_nets.txt is not a net of place.odb"
    }
    dict set touched $name $net
}
puts "route: [dict size $touched] nets named by the edit and its repair"

# Add every signal net that has two pins or more and no wire
# A net that the edit created or rewired and left off its list would otherwise stay open.
set unlisted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr unlisted
    }
}
puts "route: $unlisted unrouted nets that the edit did not list"

# Route the touched nets globally
# The incremental router needs the grid of a full run, and a full run already routes every net
# that has no wire while it skips the rest, so the touched nets lose their wires and guides first.
# The run may end with overflow, which the detailed router settles, but an antenna round's
# incremental route then leaves guides that the router refuses (run r15: overflow 30 after 10
# congestion iterations, DRT-0352 in the antenna round), so the congestion iterations are many.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -allow_congestion -verbose -congestion_report_file $build/route_congestion.rpt

# Stop on a touched net that got no global route
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "route: [llength $unguided] touched nets without a global route, first [lindex $unguided 0]"
}

# Fill the rows ahead of the router
filler_placement $fillers
check_placement -verbose
global_connect

# Route
file delete -force $build/route_drc.rpt
set route_options [list -output_drc $build/route_drc.rpt -verbose 1]
puts "route: routing [dict size $touched] nets"
detailed_route {*}$route_options

# Keep the routed database before the antenna rounds
# A diode's incremental global route can leave guides that the detailed router refuses (DRT-0352,
# run r15 after 49 minutes), so the routed state is saved first.
write_db $build/route_detailed.odb

# Repair the antennas of the rerouted nets
unset_dont_use sg13g2_antennanp
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "route: antenna round $round on $antenna_nets nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route {*}$route_options
    set antenna_nets [check_antennas]
}
set antenna_nets [check_antennas -report_file $build/route_antennas.rpt]

# Count the router's markers
if {![file exists $build/route_drc.rpt]} {
    error "route: the router wrote no marker report"
}
set drc_file [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set routed [design_is_routed]
puts "route: $markers router violations, $antenna_nets nets break the antenna rules, routed $routed"

# Keep a failed route apart from the stage's database
if {$markers > 0 || $antenna_nets > 0 || !$routed} {
    write_db $build/route_failed.odb
    error "route: not clean, database written to $build/route_failed.odb"
}
write_db $build/route.odb
