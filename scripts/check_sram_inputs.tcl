# SRAM input check

# Load the netlist
source flow/settings.tcl
source flow/common.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]
set checked_pins {csb0 web0 addr0* din0* wmask0* csb1 addr1*}

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Find the registers with a live asynchronous control
# An asynchronous pin that a tie cell holds is no reset.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    set net [get_nets -quiet -of_objects $pin]
    set tied 0
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[get_property [get_cells -of_objects $driver] ref_name] eq $tie_cell} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        dict set asynchronous [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]
    }
}
puts "check: [dict size $registers] registers, [dict size $asynchronous] with an asynchronous reset or set"

# Trace each SRAM input back to its registers
# A reset edge must never change an address, a mask or a select while a macro samples them, so
# no register in the fan-in of a port 0 or port 1 input may have an asynchronous reset or set.
set macros 0
set inputs 0
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![llength [lmap pattern $checked_pins {if {[string match $pattern $name]} {set pattern} else continue}]]} {
            continue
        }
        incr inputs
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            set start_name [get_full_name $start]
            if {[dict exists $asynchronous $start_name]} {
                lappend faults "[get_full_name $pin] from $start_name ([dict get $asynchronous $start_name])"
            }
        }
    }
}
puts "check: traced $inputs inputs of $macros macros"
if {$macros != 7 || $inputs == 0} {
    puts "check: FAIL expected the seven SRAM macros with their inputs"
    exit 1
}

# Verdict
foreach fault $faults {
    puts "check: FAIL $fault"
}
if {[llength $faults]} {
    puts "check: [llength $faults] SRAM inputs are driven through registers with an asynchronous reset"
    exit 1
}
puts "check: no SRAM input is driven through a register with an asynchronous reset"
