// ----------------------------------------------------------------------------
// status_output.v    Status beat and energy registers per window
// ----------------------------------------------------------------------------

module status_output (
    input                clock,
    input                reset_n,
    input                test_enable,
    input                result_valid,
    input       [3:0]    result_busy,
    input       [7:0]    result_state,
    input       [39:0]   result_backoff,
    input                result_flagged,
    input                result_framing,
    input                result_saturated,
    input       [143:0]  result_energy,
    output reg           status_valid,
    output reg  [63:0]   status_data,
    output reg  [143:0]  energy
);

// ----------------------------------------------------------------------------
// Beat
// ----------------------------------------------------------------------------

reg  [4:0]  sequence_count;

wire [3:0]  granted;

assign granted[0] = (result_state[1:0] == 2'd3);
assign granted[1] = (result_state[3:2] == 2'd3);
assign granted[2] = (result_state[5:4] == 2'd3);
assign granted[3] = (result_state[7:6] == 2'd3);

always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
        status_valid <= 1'b0;
    end else begin
        status_valid <= result_valid;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        status_data    <= 64'd0;
        sequence_count <= 5'd0;
    end else if (result_valid) begin
        status_data    <= {result_backoff, sequence_count, result_saturated, result_framing, result_flagged, result_state, granted, result_busy};
        sequence_count <= sequence_count + 5'd1;
    end
end

// ----------------------------------------------------------------------------
// Energy registers
// ----------------------------------------------------------------------------

wire energy_clock;

clock_gate u_energy_gate (
    .clock        (clock),
    .enable       (result_valid | ~reset_n),
    .test_enable  (test_enable),
    .gated_clock  (energy_clock)
);

always @(posedge energy_clock) begin
    if (!reset_n) begin
        energy <= 144'd0;
    end else begin
        energy <= result_energy;
    end
end

endmodule
