# Timing repair of the edit before routing

source flow/setup.tcl
open_stage edit
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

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
set nets_before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Read the nets that the edit touched
set input [open $build/edit_nets.txt]
set edited [lsearch -all -inline -not -exact [split [read $input] \n] ""]
close $input
puts "place: [llength $edited] nets touched by the edit"

# Keep the set of nets the edit touched, for the reroute list
set edited_names [dict create]
foreach name $edited {
    dict set edited_names $name 1
}

# Place the new cells again by wire length, with every cell of release 1.0 held
# The edit puts each new cell on the centroid of its pins and legalizes one cell at a time, which
# scatters a cone of new cells whose pins are mostly each other's (run r13: 209 um worst, half of
# them over 20 um).
set held {}
foreach inst [$block getInsts] {
    if {[string match fine_start_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "place: [expr {[llength [$block getInsts]] - [llength $held]}] new cells placed again"
global_placement -density 0.85 -overflow 0.15
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Repair on placement estimates
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_design
repair_timing -setup -skip_last_gasp -max_iterations 400
report_worst_slack -max
report_tns

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Count the changed cells against the edit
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
puts "place: $added cells added, $resized resized, $moved moved by the repair"

# List the nets to reroute: the edit's, and every net whose pins changed here
set touched $edited
dict for {name pins} [net_signatures] {
    if {[dict exists $edited_names $name]} continue
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend touched $name
}
set output [open $build/place_nets.txt w]
puts $output [join $touched \n]
close $output
puts "place: [llength $touched] nets to route"
write_db $build/place.odb
