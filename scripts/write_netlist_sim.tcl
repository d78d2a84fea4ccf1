# Netlist and scan chains for simulation

# Load the checkpoint
source flow/scan.tcl
set layout $::env(LAYOUT)
set netlist $::env(NETLIST)
set chain_file $::env(CHAIN_FILE)
if {[file extension $layout] ne ".odb"} {
    error "netlist: $layout is no layout database"
}
read_db $layout
set block [ord::get_db_block]
puts "netlist: read $layout"

# Follow a net through buffers, inverters and scan output gates to the SCD pins and scan outputs that it reaches
# Each entry is a load and the number of inverters passed on the way to it.
proc scan_reach {net} {
    set reached {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_master $master]} {
                lappend reached [list flop $inst $inversions]
            } elseif {[is_repeater $master] || [is_scan_out_gate $iterm]} {
                # Count bufinv cells too, which invert despite their name
                set step [regexp {__(clk|buf)?inv[a-z]*_[0-9]+$} $master]
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet] [expr {$inversions + $step}]
                    }
                }
            }
        }
    }
    return $reached
}

# Trace each chain from its scan input to its scan output
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_master [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set seen {}
set chains {}
set lines {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inversions 0
    while 1 {
        if {$net eq "NULL"} {
            error "netlist: chain $index is open after [llength $flops] flops"
        }
        set reached [scan_reach $net]
        if {[llength $reached] != 1} {
            error "netlist: chain $index reaches [llength $reached] scan loads after [llength $flops] flops"
        }
        lassign [lindex $reached 0] kind load passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$index\]"} {
                error "netlist: chain $index ends at $load"
            }
            break
        }
        if {[dict exists $seen [$load getName]]} {
            error "netlist: chain $index meets [$load getName] a second time"
        }
        dict set seen [$load getName] $index
        lappend flops $load
        set net [[$load findITerm Q] getNet]
    }
    lappend chains $flops
    lappend lines "chain $index flops [llength $flops] inverted [expr {$inversions % 2}]"
    puts "netlist: chain $index holds [llength $flops] flops"
}
if {[dict size $seen] != $scan_flops} {
    error "netlist: [expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}

# Write the chain lengths
set file [open $chain_file w]
puts $file [join $lines "\n"]
close $file
puts "netlist: [llength $chains] chains with $scan_flops scan flops"

# Apply a bad case to the database, after the lengths are taken
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    puts "netlist: applying $::env(SCAN_CASE)"
    source $::env(SCAN_CASE)
}

# Write the netlist without the cells that carry no signal, such as taps and fill
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $master
    }
}
set options {}
if {[llength $physical]} {
    set options [list -remove_cells $physical]
}
write_verilog {*}$options $netlist
puts "netlist: wrote $netlist"
