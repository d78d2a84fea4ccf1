# Shared layout steps

# Read the kit's views and the design, from a netlist or a checkpoint
proc load_design {source} {
    global platform tech_lef cell_lef macro_views cell_libs corners dont_use
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
        foreach lib [lsort [glob $macro_views/*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef [lsort [glob $macro_views/*.lef]] {
            read_lef $lef
        }
        read_verilog $source
        link_design bsp
    }
    set_dont_use $dont_use
    source $platform/setRC.tcl
}

# Read the constraints
# Every object query in them must find something, so that a constraint that matches nothing
# stops the flow instead of leaving a path untimed.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
    puts "constraints: read $::sdc_file"
}

# Check the constraints for gaps
# Inputs that only a set_max_delay bounds are the asynchronous resets, and each must show a
# bounded path. The first stages of their synchronizers have no hold check and count as
# constrained when their setup path is that bound. The SRAMs' second port is tied off, so its clock pin is held constant. Before
# the chains are stitched, the open scan data pins are left out.
# Tell whether a name is an input port that drives no pin
# The RTL leaves the AXI address bits 1:0 and the protection bits unread, and once the tree is
# built the timer lists such ports as unconstrained endpoints.
proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

proc check_constraints {{stitched 1}} {
    sta::with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
            -unconstrained_endpoints -loops -generated_clocks
    }
    set faults {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*missing set_input_delay*" $kind] && $name in $::asynchronous_inputs} {
            continue
        }
        if {[string match "*unclocked*" $kind] && [tied_macro_clock $name]} {
            continue
        }
        if {!$stitched && [string match "*unconstrained*" $kind] && [string match */SCD $name]} {
            continue
        }
        if {[string match "*unconstrained*" $kind] && [bounded_asynchronous $name]} {
            continue
        }
        if {[string match "*unconstrained*" $kind] && [unloaded_input $name]} {
            puts "constraints: $name drives nothing, left out"
            continue
        }
        lappend faults "$kind: $name"
    }
    foreach port $::asynchronous_inputs {
        sta::with_output_to_variable path {report_checks -from [get_ports $port] -path_delay max}
        if {![string match "*max_delay*" $path]} {
            lappend faults "asynchronous input without a bound: $port"
        }
    }
    foreach fault $faults {
        puts "constraints: $fault"
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] gaps"
    }
    puts "constraints: no unconstrained endpoint, port or clock pin"
}

# Tell whether an endpoint's latest path is the bound from an asynchronous input
proc bounded_asynchronous {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    sta::with_output_to_variable path {report_checks -to $pin -path_delay max}
    if {![regexp {Startpoint: (\S+) \(input port\)} $path -> start]} {
        return 0
    }
    expr {$start in $::asynchronous_inputs && [string match "*max_delay*" $path]}
}

# Tell whether a pin is a macro clock pin on a constant net
proc tied_macro_clock {name} {
    set at [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        return 0
    }
    set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::tie_cell} {
            return 1
        }
    }
    return 0
}

# Report setup timing over all corners
proc report_stage_timing {stage} {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set channel [open $::report_dir/$stage.timing.txt w]
    puts $channel [format "%s wns %.3f tns %.3f corners %s" $stage $wns $tns $::corners]
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $::report_dir/$stage.paths.txt
    puts [format "timing: %s wns %.3f ns tns %.3f ns over %s" $stage $wns $tns $::corners]
}

# Count cells and area
proc report_stage_area {stage} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    set cells 0
    set taps 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] eq $::tap_cell} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set channel [open $::report_dir/$stage.area.txt w]
    puts $channel [format "%s cells %d taps %d cell_area_um2 %.1f tap_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f utilization_pct %.2f" \
        $stage $cells $taps $cell_area $tap_area $macro_area $core_area $utilization]
    close $channel
    puts [format "area: %s %d cells, %.0f um2 of cells, %.0f um2 of taps, utilization %.2f%%" \
        $stage $cells $cell_area $tap_area $utilization]
}

# Write a checkpoint and its DEF
proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "checkpoint: $::flow_dir/$name.odb"
}

# Check that the macros are legal
# Every macro must be fixed inside the core, on the manufacturing grid, and clear of the
# other macros' halos.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[$block getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set halo [$first getHalo]
            set a [$first getBBox]
            set b [$second getBBox]
            set reach [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
            if {[$a xMin] - $reach < [$b xMax] && [$b xMin] < [$a xMax] + $reach &&
                [$a yMin] - $reach < [$b yMax] && [$b yMin] < [$a yMax] + $reach} {
                lappend faults "[$first getName] and [$second getName] overlap or break the halo"
            }
        }
    }
    foreach fault $faults {
        puts "macros: $fault"
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] faults"
    }
    puts "macros: [llength $macros] macros fixed inside the core, on grid and apart"
}

# Check that every supply pin is on its net and that the grid holds together
proc check_supplies {{floorplan 0}} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "supplies: $fault"
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pins unconnected"
    }
    foreach net [list $::power_net $::ground_net] {
        if {$floorplan} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every supply pin on its net, grid connected"
}
