# Trial clock tree

source [file dirname [info script]]/setup.tcl
open_stage place
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [$core dx]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_cell sg13g2_buf_16

# Add a buffer on a net, placed near a point
proc add_buffer {name master x y input} {
    global block dbu core
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set site [expr {round(0.48 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set x [expr {[$core xMin] + $site * round(($x - [$core xMin]) / double($site))}]
    set y [expr {[$core yMin] + $row * round(($y - [$core yMin]) / double($row))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Put a trunk buffer between a driver and its net
proc insert_pad {driver name} {
    global block trunk_cell dbu
    set net [$driver getNet]
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x [expr {$y + round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
    return [$inst findITerm X]
}

# Find the nearest of a list of {x net} points
proc nearest {points x} {
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Find the centroid of a list of {x y ...} entries
proc centroid {entries} {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# Build a trunk from a root net along the middle band
# A one-dimensional H-tree: the root feeds two branch points a quarter of the width out, through a
# repeater halfway, and each splits twice more into eight taps a sixteenth of the width apart.
# Each SRAM hangs on a buffer of its own off the nearest split point, so it sees the clock ahead of the flops.
proc build_trunk {name root_net root_x sinks} {
    global block dbu core_left core_width centre_y trunk_cell
    set level0 [add_buffer ${name}_root $trunk_cell $root_x $centre_y $root_net]
    set taps {}
    set branches {}
    foreach side {1 3} {
        set x1 [expr {$core_left + $side * $core_width / 4}]
        set repeater [add_buffer ${name}_repeat$side $trunk_cell [expr {($root_x + $x1) / 2}] $centre_y $level0]
        set level1 [add_buffer ${name}_branch$side $trunk_cell $x1 $centre_y $repeater]
        foreach half {-1 1} {
            set x2 [expr {$x1 + $half * $core_width / 8}]
            set index [expr {int(($x2 - $core_left) / ($core_width / 8))}]
            set level2 [add_buffer ${name}_split$index $trunk_cell $x2 $centre_y $level1]
            lappend branches [list $x2 $level2]
            foreach quarter {-1 1} {
                set x3 [expr {$x2 + $quarter * $core_width / 16}]
                set tap [expr {int(($x3 - $core_left) / ($core_width / 16)) / 2}]
                lappend taps [list $x3 [add_buffer ${name}_tap$tap $trunk_cell $x3 $centre_y $level2]]
            }
        }
    }

    # Hang every sink on its nearest tap, each SRAM on an early branch and each inferred gate on a gate feed
    # A tap with few sinks gets no leaf tree and sees the clock early, which its padding later makes up.
    array set early {}
    array set members {}
    array set gate_members {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] isBlock]} {
            lappend early([$inst getName]) $iterm
        } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend gate_members([lindex [nearest $taps $x] 0]) $iterm
        } else {
            lappend members([lindex [nearest $taps $x] 0]) $iterm
        }
    }

    # Split a crowded tap by height
    # A tap over 512 sinks would need a fourth leaf level, so it gets sister taps on the same branch point,
    # each with a band of its sinks.
    set leaf_nets {}
    foreach tap $taps {
        lassign $tap x net
        set tap_inst [[lindex [$net getITerms] 0] getInst]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set tap_inst [$iterm getInst] }
        }
        set branch_net [[$tap_inst findITerm A] getNet]

        # Feed the inferred gates through one level of cluster buffers, from the branch point above the tap
        # The gates near a tap are halved into clusters of at most eight, each driven by an sg13g2_buf_8 at
        # its centroid, and every eight clusters share a trunk buffer at their centroid on the branch net.
        # The feed is then two stages deep for every gate, as deep as the split and tap that their flops skip.
        if {[info exists gate_members($x)]} {
            set split_inst ""
            foreach iterm [$branch_net getITerms] {
                if {[$iterm isOutputSignal]} { set split_inst [$iterm getInst] }
            }
            set feed_net [[$split_inst findITerm A] getNet]
            set entries {}
            foreach iterm $gate_members($x) {
                lassign [[$iterm getInst] getLocation] pin_x pin_y
                lappend entries [list $pin_x $pin_y $iterm]
            }
            set clusters [bisect $entries 8 0]
            set groups [expr {([llength $clusters] + 7) / 8}]
            for {set group 0} {$group < $groups} {incr group} {
                set group_clusters [lrange $clusters [expr {$group * 8}] [expr {$group * 8 + 7}]]
                lassign [centroid [concat {*}$group_clusters]] group_x group_y
                set suffix [expr {$group ? $group : ""}]
                set group_net [add_buffer [$tap_inst getName]_gates$suffix $trunk_cell $group_x $group_y $feed_net]
                set index 0
                foreach cluster $group_clusters {
                    lassign [centroid $cluster] cluster_x cluster_y
                    set cluster_net [add_buffer [$tap_inst getName]_gates${suffix}_$index sg13g2_buf_8 \
                        $cluster_x $cluster_y $group_net]
                    foreach entry $cluster {
                        [lindex $entry 2] connect $cluster_net
                    }
                    incr index
                }
            }
        }

        if {![info exists members($x)]} continue
        set ordered {}
        foreach iterm $members($x) {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            lappend ordered [list $pin_y $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set parts [expr {([llength $ordered] + 511) / 512}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lrange $ordered [expr {$part * [llength $ordered] / $parts}] \
                [expr {($part + 1) * [llength $ordered] / $parts - 1}]]
            set part_net $net
            if {$part > 0} {
                set middle_y [lindex [lindex $group [expr {[llength $group] / 2}]] 0]
                set part_net [add_buffer [$tap_inst getName]_$part $trunk_cell $x $middle_y $branch_net]
            }
            foreach entry $group {
                [lindex $entry 1] connect $part_net
            }
            lappend leaf_nets [$part_net getName]
        }
    }

    # Give each SRAM a branch buffer of its own near its clock pins, fed from the nearest split point
    # One buffer for a north and a south macro left their pins 0.1 ns apart on wires of 900 um.
    set early_drivers {}
    foreach macro [lsort [array names early]] {
        set points {}
        foreach iterm $early($macro) {
            lassign [$iterm getAvgXY] found pin_x pin_y
            lappend points [list $pin_x $pin_y]
        }
        lassign [centroid $points] pin_x pin_y
        set toward [expr {$pin_y < $centre_y ? 1 : -1}]
        set buffer ${name}_early_[lindex [split $macro .] 0]
        set net [add_buffer $buffer $trunk_cell $pin_x [expr {$pin_y + $toward * 50 * $dbu}] \
            [lindex [nearest $branches $pin_x] 1]]
        foreach iterm $early($macro) {
            $iterm connect $net
            puts "cts: $macro/[[$iterm getMTerm] getName] on $buffer"
        }
        lappend early_drivers [[$block findInst $buffer] findITerm X]
    }

    # Remove the branches that reach no sink
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match ${name}_* [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    return [list $leaf_nets $early_drivers]
}

# Find the root net at each clock mux
array set root {}
foreach port {clk_core hclk clk_adc} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    set mux [[lindex $loads 0] getInst]
    set root($port) [[$mux findITerm X] getNet]
    set mux_iterm($port) [$mux findITerm X]
    set mux_location($port) [$mux getLocation]
    puts "cts: $port enters the tree at [$mux getName] on [$root($port) getName]"
}
lassign $mux_location(clk_core) mux_x mux_y

# Repeat scan_clk from its port buffer to the muxes
# The port on the west edge is 1.6 mm from the muxes, and its port buffer alone gave the muxes a 1.30 ns
# edge in shift at the slow corner (run r09). The port buffer becomes a trunk buffer, and trunk buffers
# follow at most 400 um apart, the last one beside the muxes.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_buffer ""
foreach iterm [$scan_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set scan_buffer [$iterm getInst]
    }
}
if {$scan_buffer eq "" || [llength [$scan_port_net getITerms]] != 1} {
    error "cts: scan_clk does not enter through one port buffer"
}
$scan_buffer swapMaster [[ord::get_db] findMaster $trunk_cell]
set scan_feed [[$scan_buffer findITerm X] getNet]
set scan_loads {}
foreach iterm [$scan_feed getITerms] {
    if {[$iterm isInputSignal]} {
        lappend scan_loads $iterm
        $iterm disconnect
    }
}
lassign [$scan_buffer getLocation] start_x start_y
set feed_length [expr {abs($mux_x - $start_x) + abs($mux_y - $start_y)}]
set repeaters [expr {int(ceil($feed_length / (400.0 * $dbu)))}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / $repeaters}]
    set scan_feed [add_buffer scan_clk_feed$index $trunk_cell \
        [expr {$start_x + $fraction * ($mux_x - $start_x)}] [expr {$start_y + $fraction * ($mux_y - $start_y)}] \
        $scan_feed]
}
foreach iterm $scan_loads {
    $iterm connect $scan_feed
}
puts [format "cts: scan_clk fed through %d %s over %.0f um to %d muxes" $repeaters $trunk_cell \
    [expr {$feed_length / double($dbu)}] [llength $scan_loads]]

# Move the unit clock gates beside the muxes
# Each gate then drives a trunk of its own, so a gated flop is only the gate's delay behind its ungated neighbour.
# The gates that synthesis inferred stay beside their flops, so that their enables stay short.
proc rtl_gate {inst} {
    return [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [string match u_clock_gate_* [$inst getName]]}]
}
set gates {}
set inferred_gates {}
set offset 1
foreach inst [$block getInsts] {
    if {[rtl_gate $inst]} {
        $inst setLocation [expr {round($mux_x)}] [expr {round($mux_y - 3.78 * $dbu * $offset)}]
        lappend gates $inst
        incr offset
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend inferred_gates $inst
    }
}
puts "cts: [llength $gates] unit clock gates, [llength $inferred_gates] inferred clock gates"

# Split the large and the scattered inferred gates
# Behind a gate of more than 64 flops the leaf tree is three levels deep, and flops spread over the die
# hang on long leaf wires, and either puts them later than any tap. Such a gate is cloned on its own
# clock and enable nets. Its flops are halved at the median of the longer side until every part holds
# at most 64 flops within 200 um by 200 um, and each clone takes one part.
set gate_limit 64
set gate_span [expr {200 * $dbu}]
proc bisect {entries limit span} {
    set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $entries] <= $limit && ($span == 0 || ($width <= $span && $height <= $span))} {
        return [list $entries]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect [lrange $sorted $half end] $limit $span]]
}
set split_gates {}
foreach gate $inferred_gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    lappend split_gates $gate
    set parts [bisect $sinks $gate_limit $gate_span]
    if {[llength $parts] < 2} continue
    for {set part 1} {$part < [llength $parts]} {incr part} {
        set name [$gate getName]_clone$part
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block ${name}_net]
        $gated setSigType CLOCK
        [$clone findITerm GCLK] connect $gated
        set band [lindex $parts $part]
        set sum_x 0
        set sum_y 0
        foreach entry $band {
            lassign $entry x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $gated
        }
        $clone setLocation [expr {$sum_x / [llength $band]}] [expr {$sum_y / [llength $band]}]
        $clone setPlacementStatus PLACED
        lappend split_gates $clone
    }

    # Move the original gate to its own part
    set sum_x 0
    set sum_y 0
    foreach entry [lindex $parts 0] {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $parts 0]]}] [expr {$sum_y / [llength [lindex $parts 0]]}]
    puts "cts: [$gate getName] split into [llength $parts] gates for [llength $sinks] flops"
}
set inferred_gates $split_gates

# Build the core trunk and one trunk for each gated clock
set leaf_nets {}
set early_drivers {}
set sinks {}
foreach iterm [$root(clk_core) getITerms] {
    if {[$iterm isInputSignal] && ![rtl_gate [$iterm getInst]]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}
puts "cts: clk_core has [llength $sinks] ungated sinks"
lassign [build_trunk clk_core_trunk $root(clk_core) $mux_x $sinks] nets drivers
set leaf_nets [concat $leaf_nets $nets]
set early_drivers [concat $early_drivers $drivers]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            $iterm disconnect
        }
    }
    puts "cts: [$gated getName] has [llength $sinks] sinks"
    lassign [build_trunk [$gated getName]_trunk $gated $mux_x $sinks] nets drivers
    set leaf_nets [concat $leaf_nets $nets]
    set early_drivers [concat $early_drivers $drivers]
}

# Build the leaf trees, one below each inferred gate, and the small trees from their muxes
# The kit's fanout limit of 8 binds the clock nets too.
set gated_nets {}
foreach gate $inferred_gates {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
set clock_nets [concat $leaf_nets $gated_nets [$root(hclk) getName] [$root(clk_adc) getName]]
puts "cts: leaf trees on $clock_nets"
clock_tree_synthesis -clk_nets $clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

# Split every leaf buffer over the kit's fanout limit
# TritonCTS gave the root buffers of a few dense leaf trees 16 loads. Such a buffer drives two copies of
# itself instead, each with half of its loads by position.
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set entries {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            lappend entries [list $pin_x $pin_y $iterm]
        }
    }
    if {[llength $entries] <= 8} continue
    set index 0
    foreach half [bisect $entries 8 0] {
        lassign [centroid $half] half_x half_y
        set half_net [add_buffer [$inst getName]_half$index [[$inst getMaster] getName] $half_x $half_y $output]
        foreach entry $half {
            [lindex $entry 2] disconnect
            [lindex $entry 2] connect $half_net
        }
        incr index
    }
    puts "cts: [$inst getName] split into $index buffers for [llength $entries] loads"
}
detailed_placement

# Measure the mean late arrival at the slow corner over flops or over SRAM pins
proc mean_arrival {clock {macros 0}} {
    set arrival_sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] != $macros} continue
        set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "cts: $clock reaches no register"
    }
    return [expr {$arrival_sum / $count}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Pad the ungated trunk to the gated flops' mean
# A gated flop sits behind its gate and a deeper leaf tree, so the ungated trunk takes trunk buffers
# at its root until its flops' mean is within half a buffer of the gated flops' mean.
proc gated_means {} {
    set sums {0.0 0.0}
    set counts {0 0}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        set gated 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[rtl_gate $driver]} {
                set gated 1
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        lset sums $gated [expr {[lindex $sums $gated] + [get_property $pin arrival_max_rise]}]
        lset counts $gated [expr {[lindex $counts $gated] + 1}]
    }
    if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
        return {0.0 0.0}
    }
    return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}
lassign [gated_means] ungated gated
set root_driver [[$block findInst clk_core_trunk_root] findITerm X]
set pads 0
set step 0.0
while {$ungated + $step / 2.0 < $gated && $pads < 20} {
    insert_pad $root_driver clk_core_trunk_pad$pads
    incr pads
    estimate_parasitics -placement
    set previous $ungated
    lassign [gated_means] ungated gated
    set step [expr {$ungated - $previous}]
}
puts [format "cts: ungated trunk padded with %d %s, ungated mean %.3f ns, gated mean %.3f ns" $pads $trunk_cell $ungated $gated]
# Pad the early taps and inferred gates to the latest one
# Leaf trees under crowded taps and large gates are a level deeper. Every other tap or inferred gate takes
# as many whole trunk buffers at its output as fit below the latest one's flop mean, as it stood before
# any padding. The first round counts them with the step measured at the ungated root.
proc padding_point {inst} {
    return [expr {[regexp {_tap[0-9]+(_[0-9]+)?$} [$inst getName]] ||
        ([string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![rtl_gate $inst])}]
}
array set tap_pins {}
array set tap_output {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set output $iterm
            }
        }
        if {$driver eq "" || [padding_point $driver]} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$driver ne "" && [padding_point $driver]} {
        lappend tap_pins([$driver getName]) $pin
        set tap_output([$driver getName]) $output
    }
}
proc tap_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set latest 0.0
set ranked {}
foreach tap [array names tap_pins] {
    set tap_average($tap) [tap_mean $tap_pins($tap)]
    set latest [expr {max($latest, $tap_average($tap))}]
    lappend ranked [list $tap_average($tap) $tap [llength $tap_pins($tap)]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
    puts [format "cts: late group %s, %d flops, mean %.3f ns" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
set tap_step $step
for {set round 0} {$round < 6} {incr round} {
    set padded {}
    foreach tap [array names tap_pins] {
        set gap [expr {$latest - $tap_average($tap)}]
        set count [expr {$tap_step > 0.0 ? int($gap / $tap_step) : ($gap > 0.0 ? 1 : 0)}]
        if {$count <= 0} continue
        for {set index 0} {$index < $count} {incr index} {
            insert_pad $tap_output($tap) ${tap}_pad${round}_$index
        }
        lappend padded $tap $count
    }
    if {[llength $padded] == 0} break
    estimate_parasitics -placement
    set rise 0.0
    set added 0
    foreach {tap count} $padded {
        set previous $tap_average($tap)
        set tap_average($tap) [tap_mean $tap_pins($tap)]
        set rise [expr {$rise + $tap_average($tap) - $previous}]
        incr added $count
    }

    # Keep the last positive step
    # A tap that overshot the latest mean by more than a step once counted negative pads, and the
    # round's step came out as -0.199 ns (run r09) or infinite (first attempt of run r10).
    set measured [expr {$rise / $added}]
    if {$measured > 0.0} {
        set tap_step $measured
    }
    puts [format "cts: tap round %d, %d taps padded, %.3f ns a buffer, latest tap mean %.3f ns" \
        $round [expr {[llength $padded] / 2}] $measured $latest]
}

# Size the first pad of each point for the rest of its gap
# Whole pads stop short of the latest point, and a smaller first pad adds up to 0.08 ns more.
set sized {}
foreach tap [array names tap_pins] {
    foreach iterm [[$tap_output($tap) getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ${tap}_pad* [[$iterm getInst] getName]]} {
            lappend sized $tap [$iterm getInst]
        }
    }
}
array set best_error {}
foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16} {
    foreach {tap inst} $sized {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach {tap inst} $sized {
        set error [expr {abs([tap_mean $tap_pins($tap)] - $latest)}]
        if {![info exists best_error($tap)] || $error < $best_error($tap)} {
            set best_error($tap) $error
            set best_master($tap) $master
        }
    }
}
foreach {tap inst} $sized {
    $inst swapMaster [[ord::get_db] findMaster $best_master($tap)]
}
estimate_parasitics -placement
set worst_error 0.0
foreach {tap inst} $sized {
    set worst_error [expr {max($worst_error, $best_error($tap))}]
}
puts [format "cts: first pads of %d points sized, worst distance from the latest tap mean %.3f ns" \
    [expr {[llength $sized] / 2}] $worst_error]

set target [mean_arrival clk_core]
puts [format "cts: clk_core mean arrival %.3f ns, SRAMs %.3f ns" $target [mean_arrival clk_core 1]]

# Pad the small trees at their roots with the trunk's buffer type
# Each round adds as many pads as the last measured step says still fit, until the domain's mean
# is within half a pad of clk_core's.
foreach port {hclk clk_adc} {
    set mean [mean_arrival $port]
    set pads 0
    set step 0.0
    while {$mean + $step / 2.0 < $target && $pads < 60} {
        set count [expr {$step > 0.0 ? max(1, int(($target - $mean) / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            insert_pad $mux_iterm($port) ${port}_pad$pads
            incr pads
        }
        estimate_parasitics -placement
        set previous $mean
        set mean [mean_arrival $port]
        set step [expr {($mean - $previous) / $count}]
    }
    puts [format "cts: %s padded with %d %s, mean arrival %.3f ns" $port $pads $trunk_cell $mean]
}

# Delay each SRAM branch to 0.34 ns ahead of the flops
# The pads go in front of the branch buffer, which keeps driving the wire to the macro, so that every pad
# adds the same step. Whole pads stop short of the target, and the branch buffer, so far the trunk's
# type, is then sized down for the rest. The lead sits low in its range of 0.3 to 0.4 ns, because the
# latest flop and the earliest SRAM pin must stay within the 0.5 ns skew limit. Late arrivals carry the
# 5% derate, so the lead is 0.34 ns times 1.05 here.
proc branch_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
proc insert_pad_before {input name} {
    global block trunk_cell dbu
    set net [$input getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [[$input getInst] getLocation] x y
    $inst setLocation $x [expr {$y - round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
}
set sram_target [expr {$target - 0.34 * 1.05}]
set sram_step $tap_step
for {set round 0} {$round < 6} {incr round} {
    set padded {}
    foreach driver $early_drivers {
        set inst [$driver getInst]
        set arrival [branch_arrival [$driver getNet]]
        if {$arrival + $sram_step > $sram_target} continue
        set count [expr {$round == 0 ? 1 : int(($sram_target - $arrival) / $sram_step)}]
        for {set index 0} {$index < $count} {incr index} {
            insert_pad_before [$inst findITerm A] [$inst getName]_pad${round}_$index
        }
        lappend padded $driver $count $arrival
    }
    if {[llength $padded] == 0} break
    estimate_parasitics -placement
    set rise 0.0
    set added 0
    foreach {driver count arrival} $padded {
        set rise [expr {$rise + [branch_arrival [$driver getNet]] - $arrival}]
        incr added $count
    }
    set measured [expr {$rise / $added}]
    if {$measured > 0.0} {
        set sram_step $measured
    }
    puts [format "cts: SRAM round %d, %d branches padded, %.3f ns a buffer" $round \
        [expr {[llength $padded] / 3}] $measured]
}
array unset best_error
foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16} {
    foreach driver $early_drivers {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach driver $early_drivers {
        set error [expr {abs([branch_arrival [$driver getNet]] - $sram_target)}]
        if {![info exists best_error($driver)] || $error < $best_error($driver)} {
            set best_error($driver) $error
            set best_master($driver) $master
        }
    }
}
foreach driver $early_drivers {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $best_master($driver)]
}
estimate_parasitics -placement
foreach driver $early_drivers {
    puts [format "cts: %s is %s, SRAM arrival %.3f ns against %.3f ns" [[$driver getInst] getName] \
        $best_master($driver) [branch_arrival [$driver getNet]] $sram_target]
}
detailed_placement
check_placement -verbose
global_connect

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold
# The make target loads the slow and fast corners, so hold is repaired where it binds. Hold keeps a
# margin of 0.04 ns, because the parasitics here are placement estimates.
repair_timing -setup -skip_last_gasp -max_iterations 200

# Remove the rebuffer chains and repair again without buffering
# As at placement, the repair strings rebuffer cells on the notch coefficient adds (trial tree: 43 on one
# path, -1.19 ns after legalization).
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering -max_iterations 200
repair_timing -hold -hold_margin 0.04

# Win back the setup that the hold buffers took
# The hold buffers are kept out of the buffer removal of this pass, and no new buffers go in.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -max_iterations 200
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/cts.odb
set stage cts
source [file dirname [info script]]/report.tcl
