// ----------------------------------------------------------------------------
// fft64.v    Radix-2² 64-point FFT with draining delay lines
// ----------------------------------------------------------------------------

module fft64 (
    input              clock,
    input              reset_n,
    input              fir_valid,
    input      [15:0]  fir_i,
    input      [15:0]  fir_q,
    input              fir_window_end,
    input              fir_window_flagged,
    input              fir_window_framing,
    output reg         bin_valid,
    output reg [18:0]  bin_i,
    output reg [18:0]  bin_q,
    output reg [5:0]   bin_index,
    output reg         bin_window_end,
    output reg         bin_window_flagged,
    output reg         bin_window_framing
);

// ----------------------------------------------------------------------------
// Input register
// ----------------------------------------------------------------------------

// Tags are bundled as {end, flagged, framing} and zero except on a window end
reg          input_valid;
reg  [15:0]  input_real;
reg  [15:0]  input_imag;
reg  [2:0]   input_tag;

always @(posedge clock) begin
    if (!reset_n) begin
        input_valid <= 1'b0;
        input_tag   <= 3'b000;
    end else begin
        input_valid <= fir_valid;
        input_tag   <= {fir_window_end, fir_window_flagged, fir_window_framing} & {3{fir_valid & fir_window_end}};
    end
end

always @(posedge clock) begin
    input_real <= fir_i;
    input_imag <= fir_q;
end

// ----------------------------------------------------------------------------
// Stage pair 1
// ----------------------------------------------------------------------------

wire         stage_1_valid;
wire [16:0]  stage_1_real;
wire [16:0]  stage_1_imag;
wire [2:0]   stage_1_tag;

wire         stage_2_valid;
wire [16:0]  stage_2_real;
wire [16:0]  stage_2_imag;
wire [2:0]   stage_2_tag;

wire         twiddle_1_valid;
wire [16:0]  twiddle_1_real;
wire [16:0]  twiddle_1_imag;
wire [2:0]   twiddle_1_tag;

fft_butterfly #(
    .DELAY      (32),
    .WIDTH      (16),
    .KIND       (1)
) u_butterfly_1 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (input_valid),
    .in_real    (input_real),
    .in_imag    (input_imag),
    .in_tag     (input_tag),
    .out_valid  (stage_1_valid),
    .out_real   (stage_1_real),
    .out_imag   (stage_1_imag),
    .out_tag    (stage_1_tag)
);

fft_butterfly #(
    .DELAY      (16),
    .WIDTH      (17),
    .KIND       (2)
) u_butterfly_2 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (stage_1_valid),
    .in_real    (stage_1_real),
    .in_imag    (stage_1_imag),
    .in_tag     (stage_1_tag),
    .out_valid  (stage_2_valid),
    .out_real   (stage_2_real),
    .out_imag   (stage_2_imag),
    .out_tag    (stage_2_tag)
);

fft_twiddle #(
    .BLOCK_LENGTH  (64),
    .WIDTH         (17)
) u_twiddle_1 (
    .clock         (clock),
    .reset_n       (reset_n),
    .in_valid      (stage_2_valid),
    .in_real       (stage_2_real),
    .in_imag       (stage_2_imag),
    .in_tag        (stage_2_tag),
    .out_valid     (twiddle_1_valid),
    .out_real      (twiddle_1_real),
    .out_imag      (twiddle_1_imag),
    .out_tag       (twiddle_1_tag)
);

// ----------------------------------------------------------------------------
// Stage pair 2
// ----------------------------------------------------------------------------

wire         stage_3_valid;
wire [17:0]  stage_3_real;
wire [17:0]  stage_3_imag;
wire [2:0]   stage_3_tag;

wire         stage_4_valid;
wire [17:0]  stage_4_real;
wire [17:0]  stage_4_imag;
wire [2:0]   stage_4_tag;

wire         twiddle_2_valid;
wire [17:0]  twiddle_2_real;
wire [17:0]  twiddle_2_imag;
wire [2:0]   twiddle_2_tag;

fft_butterfly #(
    .DELAY      (8),
    .WIDTH      (17),
    .KIND       (1)
) u_butterfly_3 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (twiddle_1_valid),
    .in_real    (twiddle_1_real),
    .in_imag    (twiddle_1_imag),
    .in_tag     (twiddle_1_tag),
    .out_valid  (stage_3_valid),
    .out_real   (stage_3_real),
    .out_imag   (stage_3_imag),
    .out_tag    (stage_3_tag)
);

fft_butterfly #(
    .DELAY      (4),
    .WIDTH      (18),
    .KIND       (2)
) u_butterfly_4 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (stage_3_valid),
    .in_real    (stage_3_real),
    .in_imag    (stage_3_imag),
    .in_tag     (stage_3_tag),
    .out_valid  (stage_4_valid),
    .out_real   (stage_4_real),
    .out_imag   (stage_4_imag),
    .out_tag    (stage_4_tag)
);

fft_twiddle #(
    .BLOCK_LENGTH  (16),
    .WIDTH         (18)
) u_twiddle_2 (
    .clock         (clock),
    .reset_n       (reset_n),
    .in_valid      (stage_4_valid),
    .in_real       (stage_4_real),
    .in_imag       (stage_4_imag),
    .in_tag        (stage_4_tag),
    .out_valid     (twiddle_2_valid),
    .out_real      (twiddle_2_real),
    .out_imag      (twiddle_2_imag),
    .out_tag       (twiddle_2_tag)
);

// ----------------------------------------------------------------------------
// Stage pair 3
// ----------------------------------------------------------------------------

wire         stage_5_valid;
wire [18:0]  stage_5_real;
wire [18:0]  stage_5_imag;
wire [2:0]   stage_5_tag;

wire         stage_6_valid;
wire [18:0]  stage_6_real;
wire [18:0]  stage_6_imag;
wire [2:0]   stage_6_tag;

fft_butterfly #(
    .DELAY      (2),
    .WIDTH      (18),
    .KIND       (1)
) u_butterfly_5 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (twiddle_2_valid),
    .in_real    (twiddle_2_real),
    .in_imag    (twiddle_2_imag),
    .in_tag     (twiddle_2_tag),
    .out_valid  (stage_5_valid),
    .out_real   (stage_5_real),
    .out_imag   (stage_5_imag),
    .out_tag    (stage_5_tag)
);

fft_butterfly #(
    .DELAY      (1),
    .WIDTH      (19),
    .KIND       (2)
) u_butterfly_6 (
    .clock      (clock),
    .reset_n    (reset_n),
    .in_valid   (stage_5_valid),
    .in_real    (stage_5_real),
    .in_imag    (stage_5_imag),
    .in_tag     (stage_5_tag),
    .out_valid  (stage_6_valid),
    .out_real   (stage_6_real),
    .out_imag   (stage_6_imag),
    .out_tag    (stage_6_tag)
);

// ----------------------------------------------------------------------------
// Output register, bin index
// ----------------------------------------------------------------------------

reg  [5:0]  output_position;

always @(posedge clock) begin
    if (!reset_n) begin
        output_position <= 6'd0;
    end else if (stage_6_valid) begin
        output_position <= output_position + 1'b1;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        bin_valid          <= 1'b0;
        bin_window_end     <= 1'b0;
        bin_window_flagged <= 1'b0;
        bin_window_framing <= 1'b0;
    end else begin
        bin_valid          <= stage_6_valid;
        bin_window_end     <= stage_6_tag[2];
        bin_window_flagged <= stage_6_tag[1];
        bin_window_framing <= stage_6_tag[0];
    end
end

// Output position p carries bin bitreverse(p)
always @(posedge clock) begin
    bin_i     <= stage_6_real;
    bin_q     <= stage_6_imag;
    bin_index <= {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4], output_position[5]};
end

endmodule
