# Hand-off view read-back

set views $::env(READBACK_VIEWS)
set report_file $::env(READBACK_REPORT)
set liberty_view [expr {[info exists ::env(READBACK_LIBERTY)] ? $::env(READBACK_LIBERTY) : ""}]
set_thread_count $::env(READBACK_THREADS)

set report [open $report_file w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}
proc stop {text} {
    global report
    note "FAIL $text"
    close $report
    exit 1
}
proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "missing or empty file $path"
    }
}

# Read the kit's technology and cell LEF, then the block's abstract
# The cell LEF is there for the port driver that the constraints name.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set block_lef $views/rxbb.lef
need $tech_lef
need $cell_lef
need $block_lef
if {[catch {read_lef $tech_lef} message] || [catch {read_lef $cell_lef} message] || [catch {read_lef $block_lef} message]} {
    stop "LEF not read: $message"
}
set master [[ord::get_db] findMaster rxbb]
if {$master eq "NULL"} {
    stop "$block_lef holds no macro rxbb"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

# Collect every pin's direction, layers and edge
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    set position ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
            set box_edges {}
            if {[$box xMin] == 0} { lappend box_edges west }
            if {[$box xMax] == $width} { lappend box_edges east }
            if {[$box yMin] == 0} { lappend box_edges south }
            if {[$box yMax] == $height} { lappend box_edges north }
            if {![llength $box_edges]} {
                set box_edges inside
            }
            foreach edge $box_edges {
                if {$edge ni $edges} {
                    lappend edges $edge
                }
            }
            if {$box_edges in {west east}} {
                set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {$box_edges in {north south}} {
                set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] [join $layers /] [llength [[lindex [$mterm getMPins] 0] getGeometry]]]
        continue
    }
    if {[llength $layers] != 1 || [llength $edges] != 1 || $edges eq "inside"} {
        stop "pin $name is not one shape on one edge (layers $layers, edges $edges)"
    }
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] $edges [lindex $layers 0] $position]
}

# Report the abstract
if {$liberty_view eq ""} {
    note "read_views: $block_lef after $tech_lef and the kit's cell LEF"
    note "size: [um $width] x [um $height] um, [format %.4f [expr {double($width) * $height / $dbu / $dbu / 1e6}]] mm2"
    set counts {}
    set sides {}
    set pin_layers {}
    dict for {name pin} $lef_pins {
        lassign $pin direction edge layer
        dict incr counts $direction
        dict incr sides $edge
        dict incr pin_layers $layer
    }
    note "signal pins: [dict size $lef_pins] ([join [lmap {key value} $counts {format "%d %s" $value $key}] {, }])"
    note "pins by edge: [join [lmap {key value} $sides {format "%s %d" $key $value}] {, }]"
    note "pin layers: [join [lmap {key value} $pin_layers {format "%s %d" $key $value}] {, }]"
    dict for {name supply} $supplies {
        lassign $supply use layers shapes
        note "supply $name: [string tolower $use], $shapes shapes on $layers"
    }
    if {[dict size $supplies] != 2} {
        stop "expected the two supply pins VDD and VSS, found [dict keys $supplies]"
    }
    foreach box [$master getObstructions] {
        note "obstruction: [[$box getTechLayer] getName] from ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
    }
    if {![llength [$master getObstructions]]} {
        stop "the abstract has no obstruction"
    }

    # Group the bits of each bus that sit on consecutive tracks of one pitch
    # The bits are listed in the order of their positions, which need not be the order of the bit numbers.
    note "pins; a bus is split where its bits leave one edge, layer or pitch:"
    note [format "  %-34s %-7s %-6s %-10s %s" pin direction edge layer "position (um)"]
    set buses {}
    dict for {name pin} $lef_pins {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base [list $bit {*}$pin]
        } else {
            lassign $pin direction edge layer position
            note [format "  %-34s %-7s %-6s %-10s %s" $name $direction $edge $layer $position]
        }
    }
    dict for {base bits} $buses {
        set runs {}
        set run {}
        foreach bit [lsort -real -index 4 $bits] {
            set previous [lindex $run end]
            if {[llength $run] && ([lrange $bit 1 3] ne [lrange $previous 1 3] || ([llength $run] > 1
                    && abs([lindex $bit 4] - [lindex $previous 4] - $pitch) > 0.005) || [lindex $bit 4] - [lindex $previous 4] > 5.0)} {
                lappend runs $run
                set run {}
            }
            if {[llength $run] == 1} {
                set pitch [expr {[lindex $bit 4] - [lindex $run 0 4]}]
            }
            lappend run $bit
        }
        lappend runs $run
        foreach run $runs {
            set spans {}
            foreach bit [lmap item $run { lindex $item 0 }] {
                lassign [lindex $spans end] low high
                if {[llength $spans] && abs($bit - $high) == 1 && ($low == $high || $bit - $high == ($high > $low ? 1 : -1))} {
                    lset spans end 1 $bit
                } else {
                    lappend spans [list $bit $bit]
                }
            }
            set label "$base\[[join [lmap span $spans { expr {[lindex $span 0] == [lindex $span 1] ? [lindex $span 0] : "[lindex $span 0]-[lindex $span 1]"} }] ,]\]"
            lassign [lindex $run 0] bit direction edge layer first
            if {[llength $run] == 1} {
                note [format "  %-34s %-7s %-6s %-10s %s" $label $direction $edge $layer $first]
            } else {
                note [format "  %-34s %-7s %-6s %-10s %s to %s, pitch %.2f" $label $direction $edge $layer $first \
                    [lindex $run end 4] [expr {([lindex $run end 4] - $first) / ([llength $run] - 1)}]]
            }
        }
    }
    note "read_views: pass"
    close $report
    exit 0
}

# Parse the Liberty view line by line
# Every line of the cell must be one of the statements that the timing model writer uses, so a
# section that this reader does not know fails instead of being skipped.
lassign [split $liberty_view _] mode corner
set liberty $views/rxbb_$liberty_view.lib
need $liberty
set known {area is_macro_cell bus bus_type capacitance cell_fall cell_rise clock direction fall_constraint
    fall_transition index_1 pin related_pin rise_constraint rise_transition timing timing_sense timing_type values}
set input [open $liberty]
set cells 0
set area ""
set lib_pins {}
set arcs {}
set group ""
set line_number 0
set in_cell 0
set in_bus 0
foreach line [split [read $input] \n] {
    incr line_number
    set text [string trim $line]
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]} {
        incr cells
        if {$cell ne "rxbb"} { stop "$liberty:$line_number: cell $cell is not rxbb" }
        set in_cell 1
        continue
    }
    if {!$in_cell || $text eq ""} continue
    if {$text eq "\}"} {
        if {$group eq "timing"} {
            if {![dict exists $arc type] || ![dict exists $arc values]} {
                stop "$liberty:$line_number: timing group of $pin without a type or values"
            }
            dict lappend arcs $pin $arc
            set group pin
        } elseif {$group eq "table"} {
            set group timing
        } elseif {$group eq "pin"} {
            if {![dict exists $lib_pins $pin]} { stop "$liberty:$line_number: pin $pin has no direction" }
            set group [expr {$in_bus ? "bus" : ""}]
        } elseif {$group eq "bus"} {
            set in_bus 0
            set group ""
        } else {
            set in_cell 0
        }
        continue
    }
    set keyword [lindex [regexp -inline {^[a-z_0-9]+} $text] 0]
    if {$keyword ni $known} {
        stop "$liberty:$line_number: unparsed statement '$text'"
    }
    switch -- $keyword {
        area {
            regexp {area\s*:\s*([0-9.eE+-]+)} $text -> area
        }
        bus {
            set in_bus 1
            set group bus
        }
        pin {
            regexp {pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin
            set group pin
        }
        direction {
            if {$group eq "pin"} {
                dict set lib_pins $pin [lindex [regexp -inline {:\s*(\w+)} $text] 1]
            }
        }
        timing {
            set arc {}
            set group timing
        }
        related_pin {
            regexp {"([^"]+)"} $text -> related
            dict set arc related $related
        }
        timing_type {
            dict set arc type [lindex [regexp -inline {:\s*(\w+)} $text] 1]
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
            set table $keyword
            set group table
        }
        values {
            if {![regexp {values\s*\(\s*"([^"]+)"} $text -> numbers]} {
                stop "$liberty:$line_number: unparsed values '$text'"
            }
            if {$table in {cell_rise cell_fall rise_constraint fall_constraint}} {
                foreach number [split $numbers ,] {
                    dict lappend arc values [string trim $number]
                }
            }
        }
    }
}
close $input
if {$cells != 1} {
    stop "$liberty holds $cells cells, not one"
}
if {![string is double -strict $area]} {
    stop "$liberty gives no area"
}

# Hold the Liberty pins to the LEF pins
# The timing model writer lists the supplies as plain inputs, so they are set aside and reported.
set supply_inputs {}
foreach name [dict keys $supplies] {
    if {[dict exists $lib_pins $name]} {
        lappend supply_inputs "$name ([dict get $lib_pins $name])"
        dict unset lib_pins $name
    }
}
set counts {}
dict for {name direction} $lib_pins {
    dict incr counts $direction
    if {![dict exists $lef_pins $name]} {
        stop "Liberty pin $name is not in the LEF"
    }
    if {[lindex [dict get $lef_pins $name] 0] ne $direction} {
        stop "pin $name is $direction in the Liberty and [lindex [dict get $lef_pins $name] 0] in the LEF"
    }
}
dict for {name pin} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        stop "LEF pin $name is not in the Liberty"
    }
}
note "read_views: $liberty, mode $mode, corner $corner"
note "area: $area um2 (LEF outline [format %.1f [expr {double($width) * $height / $dbu / $dbu}]] um2)"
note "pins: [dict size $lib_pins] ([join [lmap {key value} $counts {format "%d %s" $value $key}] {, }]), all in the LEF"
if {[llength $supply_inputs]} {
    note "supplies written as signal pins: [join $supply_inputs {, }]"
}

# Find the extreme arcs of each kind
set extremes {}
set trees {}
set kinds {}
dict for {name pin_arcs} $arcs {
    foreach arc $pin_arcs {
        set type [dict get $arc type]
        set values [dict get $arc values]
        set related [expr {[dict exists $arc related] ? [dict get $arc related] : $name}]
        dict incr kinds $type
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
            dict set trees $name $type [join [lmap value $values { format %.3f $value }] /]
            continue
        }
        set value [tcl::mathfunc::max {*}$values]
        if {![dict exists $extremes $type] || $value > [lindex [dict get $extremes $type] 0]} {
            dict set extremes $type [list $value $name $related]
        }
    }
}
note "arcs: [join [lmap {key value} $kinds {format "%d %s" $value $key}] {, }]"
foreach type {setup_rising hold_rising} label {"largest setup" "largest hold"} {
    if {![dict exists $extremes $type]} {
        stop "no $type arc in $liberty"
    }
    lassign [dict get $extremes $type] value name related
    note [format "%s: %.3f ns at %s against %s" $label $value $name $related]
}
set untimed {}
dict for {name direction} $lib_pins {
    set types [expr {[dict exists $arcs $name] ? [lmap arc [dict get $arcs $name] { dict get $arc type }] : {}}]
    if {$direction eq "input" && "setup_rising" ni $types && ![dict exists $trees $name]} {
        dict lappend untimed [regsub {\[\d+\]$} $name {[*]}] $name
    }
}
note "inputs without a setup arc: [join [lmap {key names} $untimed { expr {[llength $names] > 1 ? "$key ([llength $names])" : [lindex $names 0]} }] {, }]"
if {![dict exists $kinds rising_edge] || ![dict size $trees]} {
    stop "no clock-to-output or clock tree arc in $liberty"
}
dict for {clock tree} $trees {
    if {[dict size $tree] != 2} {
        stop "clock $clock lacks a min or max clock tree path"
    }
    note "clock tree path $clock, rise/fall: min [dict get $tree min_clock_tree_path], max [dict get $tree max_clock_tree_path] ns"
}

# Build a one-instance top with the block's port names
set top $::env(READBACK_TOP)
set buses {}
set scalars {}
dict for {name direction} $lib_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        lappend scalars $name $direction
    }
}
set ports {}
set connections {}
foreach {name direction} $scalars {
    lappend ports "  $direction $name"
    lappend connections "    .${name}(${name})"
}
dict for {base bits} $buses {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    lappend ports "  [dict get $bus_direction $base] $range $base"
    lappend connections "    .${base}(${base})"
}
set output [open $top w]
puts $output "module rxbb_top (\n[join $ports ,\n]\n);\n  rxbb u_rxbb (\n[join $connections ,\n]\n  );\nendmodule"
close $output

# Time the top against the block's constraints for the mode
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set cells_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
set sdc $::env(READBACK_CONSTRAINTS)/$mode.sdc
need $cells_liberty
need $sdc
if {[catch {
    read_liberty $cells_liberty
    read_liberty $liberty
    read_verilog $top
    link_design rxbb_top
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    stop "the top did not read: $message"
}
note "top: $top with one instance of rxbb, constraints $sdc"
note "each port budget counts from the clock edge at the block pin, because the top has no register"
foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        stop "no $label path at the top"
    }
    set worst [lindex $paths 0]
    note [format "worst %s: %+.3f ns, %s to %s, %d paths (one per endpoint and clock)" $label [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $paths]]
}
set latest ""
foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay max]
    if {![llength $path]} continue
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $port] [get_full_name [get_property $path startpoint]]]
    }
}
if {$latest eq ""} {
    stop "no output is timed at the top"
}
note [format "latest output: %.3f ns after the clock edge at %s, from %s" {*}$latest]
report_checks -path_delay min_max -group_path_count 3 > $report_file.paths
note "read_views: pass"
close $report
