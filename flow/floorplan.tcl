# Floorplan

source [file dirname [info script]]/setup.tcl
read_views
read_verilog $build/synth.v
link_design rxbb

# Strip the mapper's buffers, repair puts back the ones timing needs
remove_buffers

# Sum the areas, each flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^sg13g2_(dfrbpq?_1)$} [$master getName] -> flop]} {
        set twin [$db findMaster sg13g2_s$flop]
        set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $growth}]
        incr flops
    }
}
set utilization 0.52
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set row_height 3.78
set site_width 0.48
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# Solve for a die of exactly four times its height, with the core in whole rows and sites
# and no larger than the utilization allows
set slope [expr {8.0 * $margin_y - 2.0 * $margin_x}]
set height [expr {(-$slope + sqrt($slope * $slope + 16.0 * $core_area)) / 8.0}]
set sized_height [expr {$row_height * floor($height / $row_height)}]
set sized_width [expr {$site_width * round((4.0 * ($sized_height + 2.0 * $margin_y) - 2.0 * $margin_x) / $site_width)}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "floorplan: 52%% utilization asks for a core of %.2f x %.2f um" $sized_width $sized_height]

# Hold the core at its size at RTL freeze, 205 rows of 6,605 sites
# Keeping every register added logic after the freeze, so utilization starts a little above 52%.
set core_height [expr {205 * $row_height}]
set core_width [expr {6605 * $site_width}]
set start_utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $start_utilization]
if {$start_utilization > 54.0} {
    error [format "floorplan: utilization %.1f%% no longer fits the frozen outline" $start_utilization]
}

# Make the die and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Put tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs by master and name them by their wrapper
array set macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[lsearch -exact $srams [$master getName]] < 0} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
    if {![regexp {^(u_[a-z_0-9]+)} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] is outside a wrapper"
    }
    set macro($wrapper) $inst
}
foreach wrapper {u_spec_bank0 u_spec_bank1 u_payload u_fft_bank0 u_fft_bank1 u_notch_state} {
    if {![info exists macro($wrapper)]} {
        error "floorplan: no SRAM under $wrapper"
    }
}

# Place the two rows flush with the core edges
# North row in R0 and south row in MX, so that every SRAM faces its pins to the middle band.
# Neighbours stand two halos plus 40 um apart. A soft blockage keeps logic out of that strip, which
# leaves it to repair buffers and to a pair of grid straps.
set halo 40.0
set channel [expr {2 * $halo + 40.0}]
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid 5
    $inst setOrient $orient
    $inst setLocation [expr {$grid * round($x * $dbu / $grid)}] [expr {$grid * round($y * $dbu / $grid)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-16s %-4s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc width_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc height_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set north_y [expr {$core_top - [height_of $macro(u_spec_bank0)]}]
place_sram $macro(u_spec_bank0) $core_left $north_y R0
set x [expr {$core_left + [width_of $macro(u_spec_bank0)] + $channel}]
place_sram $macro(u_spec_bank1) $x $north_y R0
set x [expr {$core_right - [width_of $macro(u_payload)]}]
place_sram $macro(u_payload) $x [expr {$core_top - [height_of $macro(u_payload)]}] R0

place_sram $macro(u_fft_bank0) $core_left $core_bottom MX
set x [expr {$core_left + [width_of $macro(u_fft_bank0)] + $channel}]
place_sram $macro(u_fft_bank1) $x $core_bottom MX
set x [expr {$core_right - [width_of $macro(u_notch_state)]}]
place_sram $macro(u_notch_state) $x $core_bottom MX

# Cut the rows under macros and halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the strips between neighbours for global placement
foreach {west east} {u_spec_bank0 u_spec_bank1 u_fft_bank0 u_fft_bank1} {
    set west_box [$macro($west) getBBox]
    set east_box [$macro($east) getBBox]
    set lx [expr {[$west_box xMax] / double($dbu) + $halo}]
    set ux [expr {[$east_box xMin] / double($dbu) - $halo}]
    if {[$west_box yMin] > [$core yMin]} {
        set ly [expr {[$west_box yMin] / double($dbu) - $halo}]
        set uy $core_top
    } else {
        set ly $core_bottom
        set uy [expr {[$west_box yMax] / double($dbu) + $halo}]
    }
    create_blockage -region [list $lx $ly $ux $uy] -soft
    puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" $lx $ly $ux $uy]
}

# Fix the clock muxes at the die centre
# Each functional clock port drives exactly one mux, and the three sit side by side in one row.
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set row_y [expr {$core_bottom + $row_height * floor(($centre_y - $core_bottom) / $row_height)}]
set muxes {}
foreach port {clk_core hclk clk_adc} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1} {
        error "floorplan: $port drives [llength $loads] cells, expected its clock mux"
    }
    lappend muxes [lindex $loads 0]
}
set total 0
foreach inst $muxes {
    set total [expr {$total + [width_of $inst]}]
}
set x [expr {$site_width * round(($centre_x - $total / 2.0) / $site_width)}]
foreach inst $muxes {
    set row_orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == round($row_y * $dbu)} {
            set row_orient [$row getOrient]
        }
    }
    $inst setOrient $row_orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: clock mux %s at (%.2f %.2f)" [$inst getName] $x $row_y]
    set x [expr {$x + [width_of $inst]}]
}

write_db $build/floorplan.odb
