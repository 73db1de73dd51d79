// Only the bench-local build lists this file, because a netlist has none of the hierarchy that
// the probes read.
`define ABACUS_RTL_PROBES
