# Hand-off view check

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
set side $::env(CHECK_VIEW)
set views_dir $::env(CHECK_VIEWS_DIR)
set final_dir $::env(BACKEND_DIR)/final
set check_dir $::env(CHECK_REPORT_DIR)
file mkdir $check_dir
set failures 0

# Count and print a fault
proc failure {text} {
    incr ::failures
    puts "views: FAIL $text"
}

# End with the verdict
proc verdict {what} {
    if {$::failures} {
        error "views: $what failed, $::failures faults"
    }
    puts "views: $what passed"
}

# Outline and pin edges
set die_um {2816.58 1884.96}
if {$outline eq "compact"} {
    set die_um {2399.36 1607.52}
}
set edge_ports {
    west {snap_valid snap_start snap_i* snap_q*}
    east {cmd_valid cmd_data* cmd_ready}
    south {clk rst_n s_axi_* scan_*}
}
set edge_counts {west 26 east 34 south 138}
set edge_layers {west met3 east met3 south met2}
set clock_ports {clk s_axi_aclk}
set clock_port_layer met4
set supply_layer met5

# Largest differences between a model figure and the block's
# Pulse widths get more, because the model's tables take one input edge for both clock edges.
set tolerance 0.020
set pulse_tolerance 0.100

# Tell the edge of an interface port
proc port_edge {name} {
    set found {}
    dict for {edge patterns} $::edge_ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $edge
                break
            }
        }
    }
    return $found
}

# Read the early or late arrival of a rising clock at a pin
proc clock_arrival_at {pin clock side} {
    sta::with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {$side eq "early" ? $early : $late}
}

# Capture clock latency of a path end, from the clock's port to the capturing pin
# Each capture path also gives its clock's arrival at the port, early for setup and late for hold.
proc capture_latency {path_end role} {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        return ""
    }
    set side [expr {$role eq "setup" ? "early" : "late"}]
    set port_arrival [expr {1e9 * [[$clock_path start_path] arrival]}]
    dict set ::port_arrivals [get_name [$path_end target_clk]] $side $port_arrival
    expr {1e9 * [$clock_path arrival] - $port_arrival}
}

# Find the worst path end from or to a port
proc worst_end {port direction delay} {
    set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] {*}$options]
    } else {
        set ends [find_timing_paths -to [get_ports $port] {*}$options]
    }
    set worst ""
    foreach path_end $ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# Measure the arcs of the data ports
# Each figure counts from the clock at the block's clock port and from the data at the block's
# data port, so that budgets, uncertainty and the board's driver drop out and the routed block
# and its model give the same figure for the same arc. An input has a setup and a hold figure,
# an output its latest and earliest delay from the clock. The inputs come first, because their
# capture clocks give each clock's arrival at its port, early and late, which the outputs'
# delays count from. Returns a dict of {port kind clock} to the figure in nanoseconds.
proc port_arcs {} {
    set ::port_arrivals {}
    set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set inputs {}
    set outputs {}
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port ni $clock_sources} {
            lappend [expr {[get_property [get_ports $port] direction] eq "input" ? "inputs" : "outputs"}] $port
        }
    }
    set arcs {}
    foreach port $inputs {
        foreach {role delay} {setup max hold min} {
            set worst [worst_end $port input $delay]
            if {$worst eq ""} {
                continue
            }
            set clock [expr {[$worst is_path_delay] ? "-" : [get_name [$worst target_clk]]}]
            set latency [capture_latency $worst $role]
            if {$latency eq ""} {
                failure "$port $role: no capture clock to measure"
                continue
            }
            set data [expr {1e9 * ([$worst data_arrival_time] - [[[$worst path] start_path] arrival])}]
            set margin [expr {1e9 * [$worst margin]}]
            if {$role eq "setup"} {
                dict set arcs [list $port setup $clock] [expr {$data + $margin - $latency}]
            } else {
                dict set arcs [list $port hold $clock] [expr {$latency + $margin - $data}]
            }
        }
    }
    foreach port $outputs {
        foreach {role delay side} {output_max max late output_min min early} {
            set worst [worst_end $port output $delay]
            if {$worst eq ""} {
                continue
            }
            set clock [get_name [$worst startpoint_clock]]
            if {![dict exists $::port_arrivals $clock $side]} {
                failure "$port $role: no arrival of $clock at its port"
                continue
            }
            set figure [expr {1e9 * [$worst data_arrival_time] - [dict get $::port_arrivals $clock $side]}]
            dict set arcs [list $port $role [get_name [$worst target_clk]]] $figure
        }
    }
    return $arcs
}

# Measure the clock pins' pulse width limits
# A figure is the narrowest pulse at the clock port, high or low, that leaves every pin its
# required width, without the common path's credit, as the model states it. Both clocks have
# pulses of half their period.
proc clock_limits {pins} {
    set limits {}
    sta::with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 6}
    foreach entry [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
        if {![regexp {^(\S+)} $entry -> pin] || ($pins ne "" && $pin ni $pins)} {
            continue
        }
        if {![regexp {clock (\S+) \((?:rise|fall) edge\)} $entry -> clock] ||
            ![regexp {([-0-9.]+)\s+required pulse width \((high|low)\)} $entry -> required sense] ||
            ![regexp {([-0-9.]+)\s+actual pulse width} $entry -> actual]} {
            failure "unread pulse width check at $pin"
            continue
        }
        set credit 0.0
        regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $entry -> credit
        set period [get_property [get_clocks $clock] period]
        set figure [expr {$required - $actual + $period / 2 + $credit}]
        set key [list [get_full_name [get_property [get_clocks $clock] sources]] pulse_$sense $clock]
        if {![dict exists $limits $key] || $figure > [dict get $limits $key]} {
            dict set limits $key $figure
        }
    }
    return $limits
}

# Read the long-life cell derates
# The model holds its delays without them, and the top's long-life set-up applies them.
proc cell_derates {} {
    set channel [open $::setup_dir/longlife.sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $text -> late] ||
        ![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} $text -> early]} {
        error "views: no cell derates in $::setup_dir/longlife.sdc"
    }
    list $early $late
}

# Set a port budget from the block's mean clock arrival
proc budget {clock direction max ports} {
    set mean [dict get $::means $clock]
    set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
    set offset [expr {$direction eq "in" ? $mean : -$mean}]
    $command -clock $clock -max [expr {$max + $offset}] [get_ports $ports]
    $command -clock $clock -min $offset [get_ports $ports]
}

# Read each clock's rising latency at the model's pins, with or without the model's own
proc latencies {internal} {
    set options [expr {$internal ? "-include_internal_latency" : ""}]
    sta::with_output_to_variable text {report_clock_latency {*}$options -digits 6}
    set found {}
    foreach entry [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
        set clock [lindex [split $entry "\n"] 0]
        set rising [lindex [split [string map [list "fall -> fall" \x02] $entry] \x02] 0]
        if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $rising -> least latest]} {
            dict set found $clock [list $least $latest]
        }
    }
    return $found
}

set model_instance u_bsp

# Corner of a timing session
if {$side ne "abstract"} {
    set corner $::env(CHECK_CORNER)
    set corners [list $corner]
    set block_figures $check_dir/views.$corner.block.txt
}

# Check the abstract
if {$side eq "abstract"} {
    read_lef $tech_lef
    read_lef $views_dir/bsp.lef
    set master [[ord::get_db] findMaster bsp]
    if {$master eq "NULL"} {
        error "views: $views_dir/bsp.lef holds no bsp"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "views: abstract %s, class %s, %.3f x %.3f um" $views_dir/bsp.lef [$master getType] \
        [expr {double($width) / $units}] [expr {double($height) / $units}]]

    # Check the outline
    if {[$master getType] ne "BLOCK"} {
        failure "bsp is of class [$master getType], not BLOCK"
    }
    lassign $die_um die_width die_height
    if {$width != round($die_width * $units) || $height != round($die_height * $units)} {
        failure [format "outline %.3f x %.3f um, not %s x %s um" [expr {double($width) / $units}] \
            [expr {double($height) / $units}] $die_width $die_height]
    }

    # Check each pin's edge and layer
    set counts {west 0 east 0 south 0}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            failure "$name has no shape"
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [$mterm getSigType]
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    failure "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
            continue
        }
        set edge [port_edge $name]
        if {[llength $edge] != 1} {
            failure "$name belongs to [expr {[llength $edge] ? {several edges} : {no edge}}]"
            continue
        }
        dict incr counts $edge
        set layer [expr {$name in $clock_ports ? $clock_port_layer : [dict get $edge_layers $edge]}]
        set on_edge 0
        foreach box $boxes {
            set box_layer [[$box getTechLayer] getName]
            if {$box_layer ne $layer} {
                failure "$name has a shape on $box_layer, not $layer"
            }
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                failure "$name has a shape outside the outline"
            }
            switch $edge {
                west {set on_edge [expr {$on_edge || [$box xMin] == 0}]}
                east {set on_edge [expr {$on_edge || [$box xMax] == $width}]}
                south {set on_edge [expr {$on_edge || [$box yMin] == 0}]}
            }
        }
        if {!$on_edge} {
            failure "$name does not reach the $edge edge"
        }
    }
    dict for {edge count} $counts {
        puts "views: $count pins on the $edge edge"
        if {$count != [dict get $edge_counts $edge]} {
            failure "$count pins on the $edge edge, not [dict get $edge_counts $edge]"
        }
    }
    if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
        failure "supply pins $supplies, not VDD and VSS"
    }
    puts "views: supply pins [dict keys $supplies] on $supply_layer"
    verdict "abstract check"
} elseif {$side eq "block"} {

    # Time the routed block at one corner
    # The netlist and parasitics are the views, with the functional constraints as sign-off reads them.
    load_design $final_dir/bsp.v
    set ::clock_tree_built 1
    set sdc_file constraints/func.sdc
    read_constraints
    read_spef $final_dir/bsp.$corner.spef
    puts "views: timing the routed block at $corner"
    set figures [port_arcs]

    # Measure each clock's insertion over its register and macro clock pins
    # The model's insertion counts the SRAM clock pins, which clock_sinks adds because the macros
    # have no register definition: port 1's clock pins on the codebook macros are the earliest
    # sinks of clk in the compact outline.
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set port [get_full_name [get_property [get_clocks $clock] sources]]
        set least 1e9
        set latest -1e9
        foreach pin [clock_sinks $clock] {
            set early [clock_arrival_at $pin $clock early]
            set late [clock_arrival_at $pin $clock late]
            if {$early ne "" && $late ne ""} {
                set least [expr {min($least, $early - [dict get $port_arrivals $clock early])}]
                set latest [expr {max($latest, $late - [dict get $port_arrivals $clock late])}]
            }
        }
        dict set figures [list $port insertion_min $clock] $least
        dict set figures [list $port insertion_max $clock] $latest
        dict set means $clock [mean_clock_arrival $clock]
    }
    set figures [dict merge $figures [clock_limits ""]]

    # Read the period limits in picoseconds, which the report gives to two decimals
    set_cmd_units -time ps
    sta::with_output_to_variable text {report_clock_min_period}
    set_cmd_units -time ns
    foreach {-> clock period} [regexp -all -inline {(\S+) period_min = ([0-9.]+)} $text] {
        set port [get_full_name [get_property [get_clocks $clock] sources]]
        dict set figures [list $port period $clock] [expr {$period / 1000.0}]
    }

    # Write the figures for the model's session
    set channel [open $block_figures w]
    dict for {clock mean} $means {
        puts $channel [list mean $clock $mean]
    }
    dict for {key figure} $figures {
        puts $channel [list arc {*}$key $figure]
    }
    close $channel
    puts "views: [dict size $figures] arcs of the block in $block_figures"
} else {

    # Read the block's figures
    set channel [open $block_figures]
    set block_arcs {}
    set means {}
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "mean"} {
            dict set means [lindex $line 1] [lindex $line 2]
        } elseif {[lindex $line 0] eq "arc"} {
            dict set block_arcs [lrange $line 1 3] [lindex $line 4]
        }
    }
    close $channel
    if {![dict size $block_arcs]} {
        error "views: no block figures in $block_figures"
    }

    # Read the views as the top does
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [lsort [glob $macro_views/*.lef]] {
        read_lef $lef
    }
    read_lef $views_dir/bsp.lef
    define_corners $corner
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $macro_views/*.lib]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views_dir/bsp.$corner.lib

    # Instantiate the block in a small top
    # The top has a port for every pin of the abstract, under the same name.
    set buses {}
    foreach mterm [[[ord::get_db] findMaster bsp] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict lappend buses $name $bit
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set top_file $check_dir/views_top.v
    set channel [open $top_file w]
    puts $channel "module bsp_top ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        puts $channel "    [dict get $directions $name] $range$name;"
    }
    puts $channel "    bsp $model_instance ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_file
    link_design bsp_top
    puts "views: top with [llength [get_ports *]] ports around $views_dir/bsp.$corner.lib"

    # Clocks at the block's pins
    create_clock -name clk -period 13.02 -waveform {0 6.51} [get_ports clk]
    create_clock -name axi_clk -period 26.04 -waveform {0 13.02} [get_ports s_axi_aclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0.4 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    source $setup_dir/longlife.sdc
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set_driving_cell -lib_cell $port_buffer -pin X [all_inputs]
    set_load 0.020 [all_outputs]

    # Port budgets from the block's mean clock arrival
    set core_scan {0 1 2 3 4 5 6}
    budget clk in 5.9 [concat {snap_valid snap_start snap_i[*] snap_q[*] cmd_ready} [lmap bit $core_scan {format scan_in\[%d\] $bit}]]
    budget clk out 5.2 [concat {cmd_valid cmd_data[*]} [lmap bit $core_scan {format scan_out\[%d\] $bit}]]
    budget axi_clk in 5.9 {scan_in[7]}
    budget axi_clk out 5.2 {scan_out[7]}
    budget axi_clk in 13.0 {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}
    budget axi_clk out 12.5 {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
        s_axi_rdata[*] s_axi_rresp[*]}
    set_max_delay 6.51 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
    set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

    # Measure the model
    set model_arcs [port_arcs]
    set model_pins [lmap port $clock_ports {format %s/%s $model_instance $port}]
    set model_arcs [dict merge $model_arcs [clock_limits $model_pins]]
    foreach clock [all_clocks] {
        dict set port_clock [get_full_name [get_property $clock sources]] [get_name $clock]
    }
    sta::with_output_to_variable text {report_check_types -min_period -verbose -max_count 100 -digits 6}
    foreach entry [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
        if {[regexp {^(\S+)\n\s*([-0-9.]+)\s+period\n\s*-?([-0-9.]+)\s+min period} $entry -> pin period limit] && $pin in $model_pins} {
            set port [file tail $pin]
            dict set model_arcs [list $port period [dict get $port_clock $port]] $limit
        }
    }

    # Read the insertion that the model carries
    # Its clock tree arcs are held without the derates like its output delays, and the timer
    # reports them unscaled, so the derates are applied here. Their difference from the latency
    # at the pin is the block's own.
    lassign [cell_derates] early_derate late_derate
    set at_pins [latencies 0]
    set with_block [latencies 1]
    foreach clock [dict keys $with_block] {
        set port [get_full_name [get_property [get_clocks $clock] sources]]
        lassign [dict get $with_block $clock] least latest
        lassign [dict get $at_pins $clock] pin_least pin_latest
        dict set model_arcs [list $port insertion_min $clock] [expr {($least - $pin_least) * $early_derate}]
        dict set model_arcs [list $port insertion_max $clock] [expr {($latest - $pin_latest) * $late_derate}]
    }

    # Compare every arc
    set table $check_dir/views.$corner.txt
    set channel [open $table w]
    puts $channel [format "%-20s %-14s %-8s %10s %10s %10s" port arc clock model block difference]
    set compared 0
    foreach key [lsort -dictionary [dict keys [dict merge $block_arcs $model_arcs]]] {
        lassign $key port kind clock
        set label [format "%-20s %-14s %-8s" $port $kind $clock]
        if {![dict exists $model_arcs $key]} {
            puts $channel "$label missing from the model"
            failure "$corner $port $kind $clock: arc missing from the model"
            continue
        }
        if {![dict exists $block_arcs $key]} {
            puts $channel "$label missing from the block"
            failure "$corner $port $kind $clock: arc missing from the block"
            continue
        }
        set model [dict get $model_arcs $key]
        set block [dict get $block_arcs $key]
        set difference [expr {$model - $block}]
        set line [format "%s %10.4f %10.4f %+10.4f" $label $model $block $difference]
        puts $channel $line
        incr compared
        set allowed [expr {[string match pulse_* $kind] ? $pulse_tolerance : $tolerance}]
        if {abs($difference) > $allowed} {
            failure "$corner $line ns, beyond $allowed ns"
        } else {
            puts "views: $corner $line"
        }
    }

    # List the ports that have no arc in either
    # Scan controls under case analysis, inputs that drive nothing and outputs that the case
    # holds constant carry none.
    set timed [lsort -unique [lmap key [dict keys [dict merge $block_arcs $model_arcs]] {lindex $key 0}]]
    set untimed [lmap port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        expr {$port in $timed ? [continue] : $port}
    }]
    puts $channel "no arc in the block or the model: [join $untimed {, }]"
    puts "views: $corner no arc in the block or the model: [join $untimed {, }]"
    close $channel
    puts "views: $compared arcs compared at $corner, table in $table"
    verdict "model check at $corner"
}
