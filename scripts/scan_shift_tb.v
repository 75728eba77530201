// ----------------------------------------------------------------------------
// scan_shift_tb.v    Scan chain shift bench for the laid-out netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

localparam  DEPTH = 65536;

reg             clk_core;
reg             clk_reg;
reg             rst_core_n;
reg             rst_reg_n;
reg             scan_en;
reg             test_mode;
reg   [11:0]    scan_in;
wire  [11:0]    scan_out;

reg   [11:0]    stimulus [0:DEPTH-1];
reg   [8*512:1] stimulus_file;
reg   [8*512:1] response_file;
integer         cycles;
integer         cycle;
integer         response;

kinneret_lbt dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sense_tdata   (32'd0),
    .sense_tvalid  (1'b0),
    .sense_tuser   (1'b0),
    .sense_tlast   (1'b0),
    .sense_tready  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .txin_tdata    (32'd0),
    .txin_tvalid   (1'b0),
    .txin_tlast    (1'b0),
    .txin_tready   (),
    .txout_tdata   (),
    .txout_tvalid  (),
    .txout_tlast   (),
    .txout_tready  (1'b0),
    .status_valid  (),
    .status_data   ()
);

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------

// Both clocks rise together every 10 ns. A scan input changes 2 ns after the
// rising edge and the scan outputs are written 2 ns before the next one, so
// response line m holds the chains after m rising edges.
initial begin
    if (!$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
        $display("scan_shift_tb: needs +cycles, +stimulus and +response");
        $finish;
    end
    if (cycles < 1 || cycles > DEPTH) begin
        $display("scan_shift_tb: +cycles=%0d is outside 1 to %0d", cycles, DEPTH);
        $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
        $display("scan_shift_tb: cannot write %0s", response_file);
        $finish;
    end

    clk_core   = 1'b0;
    clk_reg    = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = 12'd0;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        #2;
        scan_in = stimulus[cycle];
        if (cycle == 4) begin
            rst_core_n = 1'b1;
            rst_reg_n  = 1'b1;
        end
        #3;
        clk_core = 1'b0;
        clk_reg  = 1'b0;
        #3;
        $fwrite(response, "%b\n", scan_out);
        #2;
        clk_core = 1'b1;
        clk_reg  = 1'b1;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
end

endmodule

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

// Liberty describes the kit's ICG only as a latch_posedge_precontrol gate,
// which read_liberty cannot turn into a model. The latch is open while the
// clock is low and takes the enable or the test enable.
module scan_shift_clock_gate (
    input       clock,
    input       enable,
    input       test_enable,
    output      gated_clock
);

reg           open;

always @(clock or enable or test_enable)
    if (!clock)
        open <= enable | test_enable;

assign gated_clock = clock & open;

endmodule
