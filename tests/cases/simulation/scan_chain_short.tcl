# Scan chain one flop short

# expect: scan: chain 3 output known after edge [0-9]+, the netlist has [0-9]+ flops
# expect: scan: chain 3 FAIL
# Feed flop 501 of chain 3 from the scan input of flop 500, so that the chain skips one flop
# while the lengths still come from the intact database.
set chain [lindex $chains 3]
set skipped [lindex $chain 500]
set scan_data [[lindex $chain 501] findITerm SCD]
$scan_data disconnect
$scan_data connect [[$skipped findITerm SCD] getNet]
puts "case: chain 3 now skips [$skipped getName]"
