# Netlist difference of the fine_start ECO

yosys -import

set here [file dirname [file normalize [info script]]]
set reference $::env(ECO_REFERENCE)
set other $::env(ECO_OTHER)
set out $::env(ECO_OUT)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "diff"}]
set conflicts [expr {[info exists ::env(ECO_CONFLICTS)] ? $::env(ECO_CONFLICTS) : 20000}]
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out

# Cut both netlists at flops, clock gates and macros
puts "netlist_diff: $mode of $other against $reference"
set exclude {}
if {[info exists ::env(ECO_EXCLUDE)]} {
    foreach pattern $::env(ECO_EXCLUDE) {
        lappend exclude --exclude $pattern
    }
}
exec python3 $here/netlist_diff.py prepare $reference $other $out --mode $mode {*}$exclude >@ stdout 2>@ stderr

# Turn each cut into an AIG whose ports are the cut points
foreach side {reference other} {
    design -reset
    read_liberty -ignore_miss_func $liberty
    read_verilog $out/cut_$side.v
    hierarchy -top cut
    flatten
    techmap
    opt_clean
    aigmap
    write_aiger -symbols -map $out/$side.map $out/$side.aig
}

# Read the endpoint names in the order of the AIG outputs
# write_aiger sorts the outputs by name and leaves constant ones out of its map, so the map
# must agree with the sorted list at every index it names.
set handle [open $out/points.txt]
set names {}
foreach line [split [string trim [read $handle]] "\n"] {
    if {[lindex [split $line] 0] eq "compared"} {
        lappend names [lindex [split $line] 1]
    }
}
close $handle
set names [lsort $names]
foreach side {reference other} {
    set handle [open $out/$side.map]
    foreach line [split [string trim [read $handle]] "\n"] {
        set words [split $line]
        if {[lindex $words 0] eq "output" && [lindex $names [lindex $words 1]] ne [lindex $words 3]} {
            error "netlist_diff: output [lindex $words 1] of the $side cut is [lindex $words 3], not [lindex $names [lindex $words 1]]"
        }
    }
    close $handle
}

# Prove each endpoint pair by SAT sweeping a miter with one output per pair
# An output that the sweep does not reduce to constant zero counts as changed, whether a
# pattern told the pair apart or the conflict limit left it undecided.
set script "miter -m $out/reference.aig $out/other.aig; strash; &get -n; &fraig -x -C $conflicts; &pms"
puts "netlist_diff: yosys-abc -c \"$script\""
set log [exec yosys-abc -c $script 2>@ stderr]
set handle [open $out/abc.log w]
puts $handle $log
close $handle
if {![regexp {Status of (\d+) outputs of the miter: ([^\n]*)} $log -> count statuses]} {
    error "netlist_diff: no miter status in $out/abc.log"
}
if {$count != [llength $names]} {
    error "netlist_diff: $count miter outputs for [llength $names] endpoints"
}

# Write the list
set changed {}
set same 0
foreach status $statuses name $names {
    if {![regexp {^(\d+)(\([^)]*\))?=(sat|unsat|undec)$} $status -> index label verdict]} {
        error "netlist_diff: cannot read the status $status"
    }
    if {$verdict eq "unsat"} {
        incr same
    } else {
        lappend changed $name
    }
}
set handle [open $out/points.txt]
set points [split [string trim [read $handle]] "\n"]
close $handle
set list [open $out/changes.txt w]
foreach name $changed {
    puts $list "changed $name"
}
set added 0
set removed 0
foreach line $points {
    switch [lindex [split $line] 0] {
        added { puts $list $line; incr added }
        removed { puts $list $line; incr removed }
        gate { puts $list $line }
    }
}
close $list
puts "netlist_diff: [llength $names] endpoints compared, $same proved equal, [llength $changed] changed or undecided"
puts "netlist_diff: $added endpoints only in $other, $removed only in $reference"
foreach name [lrange $changed 0 39] {
    puts "netlist_diff: changed $name"
}

# Write the cones of the changes for the edit
if {$mode eq "diff"} {
    exec python3 $here/netlist_diff.py cones $other $out/changes.txt $out/cones.txt >@ stdout 2>@ stderr
}

# Find the cone nets that the database already computes, and cut the cones there
# A sweep of the database's logic together with the cones merges every cone net that is proved equal
# to a database net. The database is the routed netlist that the edit starts from.
if {$mode eq "diff" && [info exists ::env(ECO_BASE)] && ([llength $changed] || $added)} {
    exec python3 $here/netlist_diff.py match $::env(ECO_BASE) $other $out/cones.txt $out >@ stdout 2>@ stderr
    design -reset
    read_liberty -ignore_miss_func $liberty
    read_verilog $out/match.v
    hierarchy -top cut
    flatten
    techmap
    opt_clean
    aigmap
    write_aiger -map $out/match.map $out/match.aig
    set script "&r $out/match.aig; &fraig -x -C $conflicts; &w $out/matched.aig"
    puts "netlist_diff: yosys-abc -c \"$script\""
    set handle [open $out/abc_match.log w]
    puts $handle [exec yosys-abc -c $script 2>@ stderr]
    close $handle
    exec python3 $here/netlist_diff.py matched $out/matched.aig $out >@ stdout 2>@ stderr
    exec python3 $here/netlist_diff.py cones $other $out/changes.txt $out/cones.txt --matches $out/matches.txt \
        >@ stdout 2>@ stderr
}

# Fail a verification on any difference
if {$mode eq "verify"} {
    if {[llength $changed] || $added || $removed} {
        error "netlist_diff: $other differs from $reference"
    }
    puts "netlist_diff: $other is equal to $reference at every endpoint"
}
