// ----------------------------------------------------------------------------
// fft_butterfly.v    Radix-2² butterfly stage with draining delay line
// ----------------------------------------------------------------------------

module fft_butterfly #(
    parameter DELAY        = 32,
    parameter WIDTH        = 16,
    parameter KIND         = 1,
    parameter OUTPUT_WIDTH = (KIND == 1) ? WIDTH + 1 : WIDTH
) (
    input                            clock,
    input                            reset_n,
    input                            in_valid,
    input      [WIDTH-1:0]           in_real,
    input      [WIDTH-1:0]           in_imag,
    input      [2:0]                 in_tag,
    output reg                       out_valid,
    output reg [OUTPUT_WIDTH-1:0]    out_real,
    output reg [OUTPUT_WIDTH-1:0]    out_imag,
    output reg [2:0]                 out_tag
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

localparam DELAY_LOG     = log2(DELAY);
localparam ADDRESS_BITS  = (DELAY_LOG > 0) ? DELAY_LOG : 1;
localparam POSITION_BITS = DELAY_LOG + KIND;
localparam SUM_WIDTH     = WIDTH + 1;

localparam [ADDRESS_BITS-1:0] LAST_ADDRESS = DELAY - 1;

// ----------------------------------------------------------------------------
// Position and drain control
// ----------------------------------------------------------------------------

reg  [POSITION_BITS-1:0]  position;
reg                       draining;
reg  [ADDRESS_BITS-1:0]   read_address;
reg  [2:0]                held_tag;

wire [ADDRESS_BITS-1:0]   write_address = position[ADDRESS_BITS-1:0] & LAST_ADDRESS;
wire                      second_half   = position[DELAY_LOG];
wire                      block_end     = in_valid & second_half & (write_address == LAST_ADDRESS);
wire                      drain_last    = draining & (read_address == LAST_ADDRESS);
wire                      consume       = draining | (in_valid & second_half);
wire [ADDRESS_BITS-1:0]   following     = (read_address + 1'b1) & LAST_ADDRESS;
wire [ADDRESS_BITS-1:0]   next_address  = consume ? following : read_address;

always @(posedge clock) begin
    if (!reset_n) begin
        position <= {POSITION_BITS{1'b0}};
    end else if (in_valid) begin
        position <= position + 1'b1;
    end
end

// A block's differences leave one a cycle from the cycle after its last input,
// so they are gone before the next block's second half can start.
always @(posedge clock) begin
    if (!reset_n) begin
        draining <= 1'b0;
    end else if (block_end) begin
        draining <= 1'b1;
    end else if (drain_last) begin
        draining <= 1'b0;
    end
end

// Second-half reads and drains both take the words in address order
always @(posedge clock) begin
    if (!reset_n) begin
        read_address <= {ADDRESS_BITS{1'b0}};
    end else begin
        read_address <= next_address;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        held_tag <= 3'b000;
    end else if (block_end) begin
        held_tag <= in_tag;
    end
end

// ----------------------------------------------------------------------------
// Delay line
// ----------------------------------------------------------------------------

reg  [2*SUM_WIDTH-1:0]            head;
wire [2*SUM_WIDTH*DELAY-1:0]      storage;

wire signed [SUM_WIDTH-1:0]       head_real = head[2*SUM_WIDTH-1:SUM_WIDTH];
wire signed [SUM_WIDTH-1:0]       head_imag = head[SUM_WIDTH-1:0];

wire [2*SUM_WIDTH-1:0]            first_word;
wire [2*SUM_WIDTH-1:0]            difference_word;
wire [2*SUM_WIDTH-1:0]            write_word = second_half ? difference_word : first_word;
wire                              bypass     = in_valid & (write_address == next_address);
wire [2*SUM_WIDTH-1:0]            next_word  = storage[next_address*2*SUM_WIDTH +: 2*SUM_WIDTH];
wire [OUTPUT_WIDTH-1:0]           sum_real;
wire [OUTPUT_WIDTH-1:0]           sum_imag;

// Entries are plain registers, so synthesis cannot fold the head register
// into a memory read port and put the read multiplexer back before the adders
genvar entry;

generate
    for (entry = 0; entry < DELAY; entry = entry + 1) begin : line

        reg  [2*SUM_WIDTH-1:0]    word;

        always @(posedge clock) begin
            if (in_valid && write_address == entry) begin
                word <= write_word;
            end
        end

        assign storage[entry*2*SUM_WIDTH +: 2*SUM_WIDTH] = word;

    end
endgenerate

// The head register holds the word at the next read address, so the read
// multiplexer sits before a register and not in front of the adders. A word
// written in the same cycle is taken from the write port.
always @(posedge clock) begin
    head <= bypass ? write_word : next_word;
end

// ----------------------------------------------------------------------------
// Butterfly arithmetic
// ----------------------------------------------------------------------------

wire signed [WIDTH-1:0]           input_real = in_real;
wire signed [WIDTH-1:0]           input_imag = in_imag;

generate
    if (KIND == 1) begin : kind_one

        wire signed [SUM_WIDTH-1:0]   plus_real  = head_real + input_real;
        wire signed [SUM_WIDTH-1:0]   plus_imag  = head_imag + input_imag;
        wire signed [SUM_WIDTH-1:0]   minus_real = head_real - input_real;
        wire signed [SUM_WIDTH-1:0]   minus_imag = head_imag - input_imag;
        wire signed [SUM_WIDTH-1:0]   wide_real  = input_real;
        wire signed [SUM_WIDTH-1:0]   wide_imag  = input_imag;

        assign first_word      = {wide_real, wide_imag};
        assign difference_word = {minus_real, minus_imag};
        assign sum_real        = plus_real;
        assign sum_imag        = plus_imag;

    end else begin : kind_two

        // The stored first-half word carries the rounding constant, so each
        // scaled sum or difference is a single adder. It takes one bit more
        // than the input, because a butterfly I difference reaches 2^(WIDTH-1) - 1.
        wire                          rotate       = position[DELAY_LOG+1] & second_half;
        wire signed [WIDTH-1:0]       operand_real = rotate ? input_imag : input_real;
        wire signed [WIDTH-1:0]       operand_imag = rotate ? input_real : input_imag;
        wire signed [SUM_WIDTH-1:0]   rounded_real = input_real + 2'sd1;
        wire signed [SUM_WIDTH-1:0]   rounded_imag = input_imag + 2'sd1;

        wire signed [SUM_WIDTH-1:0]   plus_real    = head_real + operand_real;
        wire signed [SUM_WIDTH-1:0]   plus_imag    = head_imag + operand_imag;
        wire signed [SUM_WIDTH-1:0]   minus_real   = head_real - operand_real;
        wire signed [SUM_WIDTH-1:0]   minus_imag   = head_imag - operand_imag;

        // Multiplying by -j swaps the imaginary sum and difference
        wire signed [WIDTH-1:0]       output_imag  = rotate ? minus_imag[SUM_WIDTH-1:1] : plus_imag[SUM_WIDTH-1:1];
        wire signed [WIDTH-1:0]       scaled_imag  = rotate ? plus_imag[SUM_WIDTH-1:1] : minus_imag[SUM_WIDTH-1:1];
        wire signed [WIDTH-1:0]       scaled_real  = minus_real[SUM_WIDTH-1:1];
        wire signed [SUM_WIDTH-1:0]   stored_real  = scaled_real;
        wire signed [SUM_WIDTH-1:0]   stored_imag  = scaled_imag;

        assign first_word      = {rounded_real, rounded_imag};
        assign difference_word = {stored_real, stored_imag};
        assign sum_real        = plus_real[SUM_WIDTH-1:1];
        assign sum_imag        = output_imag;

    end
endgenerate

// ----------------------------------------------------------------------------
// Output register
// ----------------------------------------------------------------------------

always @(posedge clock) begin
    if (!reset_n) begin
        out_valid <= 1'b0;
        out_tag   <= 3'b000;
    end else begin
        out_valid <= draining | (in_valid & second_half);
        out_tag   <= drain_last ? held_tag : 3'b000;
    end
end

always @(posedge clock) begin
    out_real <= draining ? head_real[OUTPUT_WIDTH-1:0] : sum_real;
    out_imag <= draining ? head_imag[OUTPUT_WIDTH-1:0] : sum_imag;
end

endmodule
