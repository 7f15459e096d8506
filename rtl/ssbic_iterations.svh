// Iteration count of the canceller
// The one project define SSBIC_ITERATIONS sets the default of the top's ITERATIONS and the
// testbench's iteration count. It is 4 unless the design file or the build sets it (2 to 4).

`ifndef SSBIC_ITERATIONS
`define SSBIC_ITERATIONS 4
`endif
