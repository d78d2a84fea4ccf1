# Scan insertion

# Tell whether a master is a scan flop
proc is_scan_master {name} {
    regexp {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$} $name
}

# Tell whether a pin is an input of a scan output gate
# Timing repair may swap the gate's two inputs, so either one can carry the chain.
proc is_scan_out_gate {iterm} {
    expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [$iterm isInputSignal]}
}

# Tell whether a master has one signal input and one output, as buffers and inverters do
proc is_repeater {name} {
    if {![info exists ::repeaters($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        set ::repeaters($name) [expr {$inputs == 1 && $outputs == 1}]
    }
    return $::repeaters($name)
}

# Find the net on a pin, making one if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Replace an instance by one of another master with more pins, keeping its name and nets
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$replacement findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan: [$master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    return $replacement
}

# Swap every flop to its scan twin
# The scan enable reaches every SCE pin at once. The chains are stitched after a first
# placement, so SCD stays open until then.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> kind]} {
            continue
        }
        set twin [$database findMaster sky130_fd_sc_hd__s$kind]
        if {$twin eq "NULL"} {
            error "scan: $name of [$inst getName] has no scan twin"
        }
        set scan_flop [replace_master $inst $twin]
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    }

    # Check that no plain flop is left
    set plain {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![[$inst getMaster] isBlock] && ![is_scan_master [[$inst getMaster] getName]]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] registers are no scan flops, such as [lindex $plain 0]"
    }
    puts "scan: swapped $swapped flops to their scan twins"
}

# Find the pin that drives a net
proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Remove a net that only a tie cell still drives, and the tie cell once it drives nothing
proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] ne $::tie_cell} {
        return
    }
    odb::dbNet_destroy $net
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return
        }
    }
    odb::dbInst_destroy $tie
}

# Tell whether a flop is the first stage of a synchronizer
# A first stage samples an asynchronous input, a flop of the other clock, or a constant.
proc first_sync_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_inputs} {
                return 1
            }
        }
        set driver [net_driver_pin $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {$master eq $::tie_cell} {
            return 1
        }
        if {![is_repeater $master]} {
            break
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        return 0
    }
    set name [$source getName]
    expr {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}
}

# Order flops along a U, up the west half of their stripe and down the east half, in bands
proc order_u {flops} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set band [expr {round($::scan_band * [[[ord::get_db_block] getTech] getDbUnitsPerMicron])}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set rows {}
        foreach entry $part {
            dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            set east [expr {!$east}]
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

# Order flops as order_u does, then keep the flops of each clock leaf net together
# The groups follow the mean position of their flops in that order, so a chain still runs along
# its stripe, and a shift link crosses from one leaf to another only between groups.
proc order_by_leaf {flops} {
    set position 0
    set groups {}
    set sums {}
    foreach inst [order_u $flops] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
        dict incr sums $leaf $position
        incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
        lappend keyed [list [expr {double([dict get $sums $leaf]) / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[lindex $entry 1]
    }
    return $order
}

# Find the clock domain of every register
proc scan_domains {} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach clock {clk axi_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[dict exists $domain_of $name]} {
                error "scan: $name is clocked by both clocks"
            }
            dict set domain_of $name $clock
        }
        foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
            if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
                error "scan: [get_full_name $cell] takes the falling edge of $clock and would need a lockup latch"
            }
        }
    }
    return $domain_of
}

# Stitch the scan chains by location
# The AXI clock's flops form the last chain alone, and the core's flops are shared out over the
# others in stripes of equal count from west to east. No chain ends on a synchronizer's first
# stage, whose output must reach its second stage only. Each stripe is ordered by order_proc.
proc stitch_scan_chains {{order_proc order_u}} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    set domain_of [scan_domains]
    set core_flops {}
    set axi_flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_master [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $domain_of [$inst getName]]} {
            error "scan: [$inst getName] has no clock"
        }
        if {[dict get $domain_of [$inst getName]] eq "axi_clk"} {
            lappend axi_flops $inst
        } else {
            lappend core_flops $inst
        }
    }

    # Share the core flops out in stripes
    set stripes [expr {$::scan_chains - 1}]
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
    set chains {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * [llength $by_x] / $stripes}]
        set last [expr {($stripe + 1) * [llength $by_x] / $stripes - 1}]
        lappend chains [$order_proc [lrange $by_x $first $last]]
    }
    lappend chains [$order_proc $axi_flops]

    # Keep synchronizer first stages off the chain ends
    set ordered {}
    foreach chain $chains {
        set end [expr {[llength $chain] - 1}]
        while {$end >= 0 && [first_sync_stage [lindex $chain $end] $domain_of]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: a chain holds only synchronizer stages"
        }
        set tail [lindex $chain $end]
        lappend ordered [concat [lreplace $chain $end $end] [list $tail]]
    }

    # Keep the port buffers of the scan inputs
    # A chain's scan input port drives the chain through the port buffer that the placement stage
    # put there. The chain's new first flop takes the buffer's output. The buffer is held while the
    # old links are freed, so that the removal of dead repeaters stops at it. Without the buffer
    # the port drove a long wire to the new first flop, and the timing model's hold arc of that
    # port came 94 ps off the block's.
    set heads {}
    set head_buffers {}
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set loads [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {[is_repeater [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set heads $index [$iterm getNet]
                    dict set head_buffers [$buffer getName] [list $buffer [$buffer isDoNotTouch]]
                    $buffer setDoNotTouch 1
                }
            }
        }
    }
    set head_names [lmap net [dict values $heads] {$net getName}]

    # Free the scan data pins of an earlier stitch
    # Repeaters that repair put on the old links and that now drive nothing are removed.
    set restitched 0
    foreach chain $ordered {
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            set old [$scan_data getNet]
            if {$old eq "NULL"} {
                continue
            }
            $scan_data disconnect
            if {[$old getName] ni $head_names} {
                remove_dead_repeaters $old
            }
            set restitched 1
        }
    }
    dict for {name entry} $head_buffers {
        lassign $entry buffer held
        $buffer setDoNotTouch $held
    }

    # Connect the chains
    set report [open $::report_dir/scan_chains.txt w]
    set index 0
    set crossings 0
    foreach chain $ordered {
        set input [$block findBTerm "scan_in\[$index\]"]
        set net [expr {[dict exists $heads $index] ? [dict get $heads $index] : [$input getNet]}]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $input connect $net
        }
        set length 0
        set previous ""
        set chain_crossings 0
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data connect $net
            if {$previous ne ""} {
                lassign [$previous getLocation] x1 y1
                lassign [$inst getLocation] x2 y2
                incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr chain_crossings
                }
            }
            set net [pin_net [$inst findITerm Q] "scan_chain${index}_[$inst getName]"]
            set previous $inst
        }
        incr crossings $chain_crossings

        # Gate the scan output with scan_mode
        # The RTL ties the scan outputs low, so in function mode the port must stay 0 rather than
        # show the last flop of the chain, which may hold no reset value. A port buffer that
        # synthesis put there is kept behind the gate, and a bare tie is removed. A second stitch
        # moves the gate's chain input to the new last flop.
        set gate [$block findInst "scan_out_gate_$index"]
        if {$gate ne "NULL"} {
            set chain_input [$gate findITerm A]
            set old [$chain_input getNet]
            $gate setDoNotTouch 0
            $chain_input disconnect
            $chain_input connect $net
            $gate setDoNotTouch 1
            remove_dead_repeaters $old
        } else {
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$index"]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
            set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
            [$gate findITerm X] connect $gated_net
            set output [$block findBTerm "scan_out\[$index\]"]
            set port_net [$output getNet]
            set driver [expr {$port_net eq "NULL" ? "" : [net_driver_pin $port_net]}]
            if {$driver ne "" && [regexp {__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
                set input [[$driver getInst] findITerm A]
                $input disconnect
                $input connect $gated_net
            } else {
                if {$port_net ne "NULL"} {
                    $output disconnect
                    remove_dead_tie $port_net
                }
                $output connect $gated_net
            }

            # Keep the gate from repair, which may otherwise remap it into a gate with an inverted
            # input that the chain tracer of the shift simulation does not follow.
            $gate setDoNotTouch 1
        }
        puts $report [format "chain %d clock %s flops %d length_um %.0f leaf_crossings %d first %s last %s" $index \
            [dict get $domain_of [[lindex $chain 0] getName]] [llength $chain] [expr {double($length) / $units}] \
            $chain_crossings [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report
    puts "scan: stitched $index chains, $crossings shift links between clock nets"
}

# Remove repeaters that drive nothing, back from a net that lost its loads
proc remove_dead_repeaters {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [net_driver_pin $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            if {[string match scan_chain* [$net getName]]} {
                odb::dbNet_destroy $net
            }
            return
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
