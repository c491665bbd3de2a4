# ECO timing against sign-off

# The ECO times with the kit's cell Liberty in PDK_ROOT, and sign-off with the copy of the same
# library that the flow's platform carries, an older revision. One session times one database with
# one Liberty set and one SPEF, at one corner, and lists its worst endpoints. A session given the
# list of an earlier one times the same endpoints instead.
set corner $::env(CORR_CORNER)
set liberty $::env(CORR_LIBERTY)
set report $::env(CORR_REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max typ max fast min} $corner]

# Read the cell Liberty of the kit or of the flow's platform
switch $liberty {
    kit { set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib }
    platform { set cell_library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib }
    default { error "eco-correlation: unknown Liberty set $liberty" }
}
if {![file exists $cell_library]} {
    error "eco-correlation: $cell_library is missing"
}
set input [open $cell_library]
gets $input
while {[gets $input line] >= 0} {
    if {[regexp {revision : "\$Revision: ([0-9.]+) \$"} $line -> revision]} break
}
close $input
if {![info exists revision]} {
    error "eco-correlation: no revision in $cell_library"
}
read_liberty $cell_library
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}

# Time the database on its extraction
read_db $::env(CORR_DATABASE)
foreach file [list $::env(CORR_DATABASE) $::env(CORR_SPEF)] {
    if {![file exists $file]} {
        error "eco-correlation: $file is missing"
    }
}
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "eco-correlation: [file tail $::env(CORR_DATABASE)] at $corner, $liberty Liberty revision $revision, [file tail $::env(CORR_SPEF)]"

# List the worst endpoints, or time those of an earlier session
set output [open $report w]
if {[info exists ::env(CORR_ENDPOINTS)]} {
    set input [open $::env(CORR_ENDPOINTS)]
    set endpoints {}
    while {[gets $input line] >= 0} {
        lappend endpoints [lindex [split $line] 0]
    }
    close $input
    foreach name $endpoints {
        set pin [get_pins $name]
        set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        if {$path eq ""} {
            error "eco-correlation: no path to $name"
        }
        puts $output "$name [format %.4f [get_property $path slack]]"
    }
} else {
    set paths [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        puts $output "[get_full_name $pin] [format %.4f [get_property $path slack]]"
        if {[incr count] == 20} break
    }
}
close $output
report_worst_slack -$side
report_tns
