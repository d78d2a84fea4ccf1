// Core reset left out

// expect: xcheck: FAIL .*control output unknown: cmd_valid x
// Keep the core reset pin high while the AXI reset acts, so that the core starts unknown.
`define XCHECK_SKIP_CORE_RESET
