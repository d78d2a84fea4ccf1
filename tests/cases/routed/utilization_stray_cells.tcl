# Stray cells at the floorplan

# expect: utilization: .* at the floorplan, outside [0-9.]+% to [0-9.]+%
# Add unplaced buffers worth two points of the core area to the floorplan's netlist.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set core [$block getCoreArea]
set count [expr {int(0.02 * [$core dx] * double([$core dy]) / ([$master getWidth] * double([$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master case_stray_$i
}
puts "case: $count stray buffers added"
