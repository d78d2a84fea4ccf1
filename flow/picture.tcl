# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $macro_views/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the routed block
# Fill, the supply grid and the tracks hide the cells and the clock trunks, so they are left out.
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false "Tracks/*" false
    "Misc/Instances/Names" false "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
