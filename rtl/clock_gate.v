// ----------------------------------------------------------------------------
// clock_gate.v    Latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module clock_gate (
    input   clock,
    input   enable,
    input   test_enable,
    output  gated_clock
);

ICGx1_ASAP7_75t_L u_cell (
    .CLK   (clock),
    .ENA   (enable),
    .SE    (test_enable),
    .GCLK  (gated_clock)
);

endmodule
