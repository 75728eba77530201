// ----------------------------------------------------------------------------
// clock_gate_cell.v    Low-threshold clock gate on the kit's model
// ----------------------------------------------------------------------------

// The kit's models carry only the regular-threshold clock gate, which has
// the same function, so the low-threshold name maps onto it.
module ICGx1_ASAP7_75t_L (
    output  GCLK,
    input   ENA,
    input   SE,
    input   CLK
);

ICGx1_ASAP7_75t_R u_cell (
    .GCLK  (GCLK),
    .ENA   (ENA),
    .SE    (SE),
    .CLK   (CLK)
);

endmodule
