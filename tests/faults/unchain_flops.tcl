# Flops taken off their chains

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# Follow a scan net through buffers and delay cells to the next scan input
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

proc chain_members {chain} {
    global block
    set members {}
    set input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$input ne ""} {
        set inst [$input getInst]
        lappend members $inst
        set input [next_scan_input [[$inst findITerm Q] getNet]]
    }
    return $members
}

# Link the flop after the victim to the victim's own scan input, so the chain closes around it
proc bypass {chain} {
    set members [chain_members $chain]
    set middle [expr {[llength $members] / 2}]
    set victim [lindex $members $middle]
    set next [[lindex $members [expr {$middle + 1}]] findITerm SCD]
    set scan_net [[$victim findITerm SCD] getNet]
    $next disconnect
    $next connect $scan_net
    [$victim findITerm SCD] disconnect
    puts "unchain_flops: chain $chain, flop $middle of [llength $members], [$victim getName]"
    return $victim
}

# Put a plain flop in place of a scan flop of chain 7
set victim [bypass 7]
set name [$victim getName]
set location [$victim getLocation]
set orient [$victim getOrient]
set nets {}
foreach pin {CLK D Q RESET_B} {
    dict set nets $pin [[$victim findITerm $pin] getNet]
}
odb::dbInst_destroy $victim
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
}
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "unchain_flops: plain $name"

# Leave a scan flop of chain 9 where its chain passes it by
set skipped [bypass 9]
puts "unchain_flops: skipped [$skipped getName]"

write_db $::env(FAULT_OUTPUT)
