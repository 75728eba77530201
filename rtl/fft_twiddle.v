// ----------------------------------------------------------------------------
// fft_twiddle.v    Twiddle multiplier, three pipeline cycles
// ----------------------------------------------------------------------------

module fft_twiddle #(
    parameter BLOCK_LENGTH = 64,
    parameter WIDTH        = 17
) (
    input                        clock,
    input                        reset_n,
    input                        in_valid,
    input      [WIDTH-1:0]       in_real,
    input      [WIDTH-1:0]       in_imag,
    input      [2:0]             in_tag,
    output reg                   out_valid,
    output reg [WIDTH-1:0]       out_real,
    output reg [WIDTH-1:0]       out_imag,
    output reg [2:0]             out_tag
);

function integer log2;
    input integer value;
    integer remaining;
    begin
        log2 = 0;
        remaining = value;
        while (remaining > 1) begin
            log2 = log2 + 1;
            remaining = remaining / 2;
        end
    end
endfunction

localparam BLOCK_LOG      = log2(BLOCK_LENGTH);
localparam STRIDE_LOG     = 6 - BLOCK_LOG;
localparam PRODUCT_WIDTH  = WIDTH + 8;
localparam TOTAL_WIDTH    = WIDTH + 16;
localparam MAXIMUM        = (1 << (WIDTH - 1)) - 1;
localparam MINIMUM        = -(1 << (WIDTH - 1));

// ----------------------------------------------------------------------------
// Valid and tag pipeline
// ----------------------------------------------------------------------------

reg  [5:0]  position;
reg         rom_valid;
reg         product_valid;
reg  [2:0]  rom_tag;
reg  [2:0]  product_tag;

always @(posedge clock) begin
    if (!reset_n) begin
        position <= 6'd0;
    end else if (in_valid) begin
        position <= position + 1'b1;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        rom_valid     <= 1'b0;
        product_valid <= 1'b0;
        out_valid     <= 1'b0;
        rom_tag       <= 3'b000;
        product_tag   <= 3'b000;
        out_tag       <= 3'b000;
    end else begin
        rom_valid     <= in_valid;
        product_valid <= rom_valid;
        out_valid     <= product_valid;
        rom_tag       <= in_tag;
        product_tag   <= rom_tag;
        out_tag       <= product_tag;
    end
end

// ----------------------------------------------------------------------------
// Cycle 1, exponent and twiddle ROM
// ----------------------------------------------------------------------------

localparam [5:0] ELEMENT_MASK = BLOCK_LENGTH / 4 - 1;

// Quarters 0 to 3 take the rotation 0, 2, 1, 3, the bit reverse of the quarter
wire [1:0]   quarter        = position[BLOCK_LOG-1:BLOCK_LOG-2];
wire [5:0]   element        = position & ELEMENT_MASK;
wire [1:0]   rotation       = {quarter[0], quarter[1]};
wire [5:0]   step           = element * {4'b0000, rotation};
wire [5:0]   exponent       = step << STRIDE_LOG;

wire [15:0]  twiddle_real;
wire [15:0]  twiddle_imag;

fft_twiddle_rom u_rom (
    .exponent      (exponent),
    .twiddle_real  (twiddle_real),
    .twiddle_imag  (twiddle_imag)
);

reg  signed [WIDTH-1:0]  rom_data_real;
reg  signed [WIDTH-1:0]  rom_data_imag;
reg  signed [15:0]       rom_twiddle_real;
reg  signed [15:0]       rom_twiddle_imag;

always @(posedge clock) begin
    rom_data_real    <= in_real;
    rom_data_imag    <= in_imag;
    rom_twiddle_real <= twiddle_real;
    rom_twiddle_imag <= twiddle_imag;
end

// ----------------------------------------------------------------------------
// Cycle 2, partial products
// ----------------------------------------------------------------------------

// Each twiddle is split into a signed high byte and an unsigned low byte
wire signed [7:0]        twiddle_real_high = rom_twiddle_real[15:8];
wire signed [7:0]        twiddle_imag_high = rom_twiddle_imag[15:8];
wire signed [8:0]        twiddle_real_low  = {1'b0, rom_twiddle_real[7:0]};
wire signed [8:0]        twiddle_imag_low  = {1'b0, rom_twiddle_imag[7:0]};

reg  signed [PRODUCT_WIDTH-1:0]  real_by_real_high;
reg  signed [PRODUCT_WIDTH-1:0]  real_by_real_low;
reg  signed [PRODUCT_WIDTH-1:0]  imag_by_imag_high;
reg  signed [PRODUCT_WIDTH-1:0]  imag_by_imag_low;
reg  signed [PRODUCT_WIDTH-1:0]  real_by_imag_high;
reg  signed [PRODUCT_WIDTH-1:0]  real_by_imag_low;
reg  signed [PRODUCT_WIDTH-1:0]  imag_by_real_high;
reg  signed [PRODUCT_WIDTH-1:0]  imag_by_real_low;

always @(posedge clock) begin
    real_by_real_high <= rom_data_real * twiddle_real_high;
    real_by_real_low  <= rom_data_real * twiddle_real_low;
    imag_by_imag_high <= rom_data_imag * twiddle_imag_high;
    imag_by_imag_low  <= rom_data_imag * twiddle_imag_low;
    real_by_imag_high <= rom_data_real * twiddle_imag_high;
    real_by_imag_low  <= rom_data_real * twiddle_imag_low;
    imag_by_real_high <= rom_data_imag * twiddle_real_high;
    imag_by_real_low  <= rom_data_imag * twiddle_real_low;
end

// ----------------------------------------------------------------------------
// Cycle 3, sum, round half up by 14 and saturate
// ----------------------------------------------------------------------------

wire signed [TOTAL_WIDTH-1:0]  total_real = ((real_by_real_high - imag_by_imag_high) <<< 8) + real_by_real_low - imag_by_imag_low + 16'sd8192;
wire signed [TOTAL_WIDTH-1:0]  total_imag = ((real_by_imag_high + imag_by_real_high) <<< 8) + real_by_imag_low + imag_by_real_low + 16'sd8192;
wire signed [TOTAL_WIDTH-15:0] rounded_real = total_real[TOTAL_WIDTH-1:14];
wire signed [TOTAL_WIDTH-15:0] rounded_imag = total_imag[TOTAL_WIDTH-1:14];

always @(posedge clock) begin
    if (rounded_real > MAXIMUM) begin
        out_real <= MAXIMUM;
    end else if (rounded_real < MINIMUM) begin
        out_real <= MINIMUM;
    end else begin
        out_real <= rounded_real[WIDTH-1:0];
    end
end

always @(posedge clock) begin
    if (rounded_imag > MAXIMUM) begin
        out_imag <= MAXIMUM;
    end else if (rounded_imag < MINIMUM) begin
        out_imag <= MINIMUM;
    end else begin
        out_imag <= rounded_imag[WIDTH-1:0];
    end
end

endmodule
