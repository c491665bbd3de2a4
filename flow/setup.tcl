# Libraries and corners

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set srams {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set_thread_count $::env(FLOW_THREADS)

# Read the physical views
proc read_views {} {
    global kit srams
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $srams {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# Read Liberty for the sign-off corners, or for the one that a report asks for
# The SRAM fast view is characterized at -55 C, the nearest to the cells' -40 C. Every stage repairs
# with the kit's cell Liberty. FLOW_CELL_LIBERTY=platform reads the flow platform's copy of the same
# library instead, an older revision that sign-off times with, for reports only.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow typ fast"}]
set cell_liberty [expr {[info exists ::env(FLOW_CELL_LIBERTY)] ? $::env(FLOW_CELL_LIBERTY) : "kit"}]
switch $cell_liberty {
    kit { set cell_folder $kit/sg13g2_stdcell/lib }
    platform { set cell_folder $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
    default { error "setup: unknown cell Liberty $cell_liberty" }
}
define_corners {*}$corners
foreach {corner cells sram} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    if {$corner ni $corners} continue
    read_liberty -corner $corner $cell_folder/sg13g2_stdcell_$cells.lib
    foreach master $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram.lib
    }
}

# Open the previous stage's database
# Repair keeps to the cells that synthesis was allowed, plus delay cells for hold.
proc open_stage {stage} {
    global build
    read_db $build/$stage.odb
    set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
        sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Remove the rebuffer chains that a setup repair leaves
# repair_timing strings dozens of single-fanout buffers on a side input of the notch coefficient add
# (run r03: 40 in a row, -0.80 ns; run r05: 37 in a row that only showed after legalization, -0.67 ns).
# Every rebuffer cell that drives nothing but another rebuffer cell is removed with that load, and a
# repair without buffering follows. Removing every rebuffer cell instead cost 0.48 ns where the first
# repair had met timing.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set chained [$inst getName] 1
            dict set chained [[lindex $loads 0] getName] 1
        }
    }
    puts "repair: removing [dict size $chained] chained rebuffer cells"
    if {[dict size $chained] > 0} {
        remove_buffers {*}[dict keys $chained]
    }
}
