// ----------------------------------------------------------------------------
// bin_power.v    Rounded power of each FFT bin
// ----------------------------------------------------------------------------

module bin_power (
    input               clock,
    input               reset_n,
    input               bin_valid,
    input       [18:0]  bin_i,
    input       [18:0]  bin_q,
    input       [5:0]   bin_index,
    input               bin_window_end,
    input               bin_window_flagged,
    input               bin_window_framing,
    output reg          power_valid,
    output reg  [31:0]  power,
    output reg  [5:0]   power_index,
    output reg          power_window_end,
    output reg          power_window_flagged,
    output reg          power_window_framing
);

// ----------------------------------------------------------------------------
// Stage 1: partial squares
// ----------------------------------------------------------------------------

// Each component splits into a signed upper part and an unsigned lower part,
// x = 1024 * high + low, so x² = high² << 20 + high * low << 11 + low².

wire signed [8:0]   i_high;
wire signed [10:0]  i_low;
wire signed [8:0]   q_high;
wire signed [10:0]  q_low;

assign i_high = bin_i[18:10];
assign i_low  = {1'b0, bin_i[9:0]};
assign q_high = bin_q[18:10];
assign q_low  = {1'b0, bin_q[9:0]};

reg signed [17:0]   i_high_square;
reg signed [19:0]   i_cross;
reg        [19:0]   i_low_square;
reg signed [17:0]   q_high_square;
reg signed [19:0]   q_cross;
reg        [19:0]   q_low_square;

reg                 valid_1;
reg        [5:0]    index_1;
reg                 window_end_1;
reg                 window_flagged_1;
reg                 window_framing_1;

always @(posedge clock) begin
    i_high_square <= i_high * i_high;
    i_cross       <= i_high * i_low;
    i_low_square  <= bin_i[9:0] * bin_i[9:0];
    q_high_square <= q_high * q_high;
    q_cross       <= q_high * q_low;
    q_low_square  <= bin_q[9:0] * bin_q[9:0];
    index_1          <= bin_index;
    window_flagged_1 <= bin_window_flagged;
    window_framing_1 <= bin_window_framing;
end

always @(posedge clock) begin
    if (!reset_n) begin
        valid_1      <= 1'b0;
        window_end_1 <= 1'b0;
    end else begin
        valid_1      <= bin_valid;
        window_end_1 <= bin_valid & bin_window_end;
    end
end

// ----------------------------------------------------------------------------
// Stage 2: squares
// ----------------------------------------------------------------------------

wire signed [37:0]  i_high_term;
wire signed [37:0]  i_cross_term;
wire signed [37:0]  i_low_term;
wire signed [37:0]  q_high_term;
wire signed [37:0]  q_cross_term;
wire signed [37:0]  q_low_term;
wire signed [37:0]  i_square_sum;
wire signed [37:0]  q_square_sum;

assign i_high_term  = {{20{i_high_square[17]}}, i_high_square};
assign i_cross_term = {{18{i_cross[19]}}, i_cross};
assign i_low_term   = {18'd0, i_low_square};
assign q_high_term  = {{20{q_high_square[17]}}, q_high_square};
assign q_cross_term = {{18{q_cross[19]}}, q_cross};
assign q_low_term   = {18'd0, q_low_square};

assign i_square_sum = (i_high_term <<< 20) + (i_cross_term <<< 11) + i_low_term;
assign q_square_sum = (q_high_term <<< 20) + (q_cross_term <<< 11) + q_low_term;

// A square is at most 2^36, so 37 bits hold it.
reg        [36:0]   i_square;
reg        [36:0]   q_square;

reg                 valid_2;
reg        [5:0]    index_2;
reg                 window_end_2;
reg                 window_flagged_2;
reg                 window_framing_2;

always @(posedge clock) begin
    i_square <= i_square_sum[36:0];
    q_square <= q_square_sum[36:0];
    index_2          <= index_1;
    window_flagged_2 <= window_flagged_1;
    window_framing_2 <= window_framing_1;
end

always @(posedge clock) begin
    if (!reset_n) begin
        valid_2      <= 1'b0;
        window_end_2 <= 1'b0;
    end else begin
        valid_2      <= valid_1;
        window_end_2 <= window_end_1;
    end
end

// ----------------------------------------------------------------------------
// Stage 3: sum, rounded half up by 6 bits
// ----------------------------------------------------------------------------

wire       [37:0]   power_sum;

assign power_sum = {1'b0, i_square} + {1'b0, q_square} + 38'd32;

always @(posedge clock) begin
    power                <= power_sum[37:6];
    power_index          <= index_2;
    power_window_flagged <= window_flagged_2;
    power_window_framing <= window_framing_2;
end

always @(posedge clock) begin
    if (!reset_n) begin
        power_valid      <= 1'b0;
        power_window_end <= 1'b0;
    end else begin
        power_valid      <= valid_2;
        power_window_end <= window_end_2;
    end
end

endmodule
