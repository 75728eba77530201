// ----------------------------------------------------------------------------
// pfb_fir.v    Polyphase FIR with even and odd state banks
// ----------------------------------------------------------------------------

module pfb_fir #(
    parameter TAPS = 8
) (
    input              clock,
    input              reset_n,

    input              sample_valid,
    input      [9:0]   sample_i,
    input      [9:0]   sample_q,
    input      [2:0]   sample_antenna,
    input      [5:0]   sample_branch,
    input              sample_first_symbol,
    input              sample_window_end,
    input              sample_window_flagged,
    input              sample_window_framing,

    output reg         fir_valid,
    output reg [15:0]  fir_i,
    output reg [15:0]  fir_q,
    output reg         fir_window_end,
    output reg         fir_window_flagged,
    output reg         fir_window_framing
);

// A state word is three groups of three 20-bit lanes {Q, I}. Past sample k
// sits in group (k-1) mod 3, lane (k-1)/3, so that every macro holds state
// at every TAPS from 6 to 10.
localparam STATE_BITS = 180;
localparam GROUPS     = (TAPS + 2) / 3;

function integer lane_offset;
    input integer past;
    begin
        lane_offset = 60 * ((past - 1) % 3) + 20 * ((past - 1) / 3);
    end
endfunction

// ----------------------------------------------------------------------------
// Stage 0, bank access
// ----------------------------------------------------------------------------

// A read always wins its bank. A pending write-back goes in the bank's next
// cycle without a read, which comes at most one cycle later because
// consecutive samples alternate banks.
wire                    read_even    = sample_valid & !sample_branch[0];
wire                    read_odd     = sample_valid & sample_branch[0];
wire [7:0]              read_address = {sample_antenna, sample_branch[5:1]};

reg                     writeback_even_valid;
reg  [7:0]              writeback_even_address;
wire [STATE_BITS-1:0]   writeback_even_data;
reg                     writeback_odd_valid;
reg  [7:0]              writeback_odd_address;
wire [STATE_BITS-1:0]   writeback_odd_data;

wire                    write_even   = writeback_even_valid & !read_even;
wire                    write_odd    = writeback_odd_valid & !read_odd;
wire                    select_even  = read_even | write_even;
wire                    select_odd   = read_odd | write_odd;
wire [7:0]              address_even = read_even ? read_address : writeback_even_address;
wire [7:0]              address_odd  = read_odd ? read_address : writeback_odd_address;

wire [63:0]             read_e0;
wire [63:0]             read_e1;
wire [63:0]             read_e2;
wire [63:0]             read_o0;
wire [63:0]             read_o1;
wire [63:0]             read_o2;

sram_256x64 u_state_e0 (
    .clock       (clock),
    .select      (select_even),
    .write       (write_even),
    .address     (address_even),
    .write_data  ({4'b0, writeback_even_data[59:0]}),
    .read_data   (read_e0)
);

sram_256x64 u_state_e1 (
    .clock       (clock),
    .select      (select_even),
    .write       (write_even),
    .address     (address_even),
    .write_data  ({4'b0, writeback_even_data[119:60]}),
    .read_data   (read_e1)
);

sram_256x64 u_state_e2 (
    .clock       (clock),
    .select      (select_even),
    .write       (write_even),
    .address     (address_even),
    .write_data  ({4'b0, writeback_even_data[179:120]}),
    .read_data   (read_e2)
);

sram_256x64 u_state_o0 (
    .clock       (clock),
    .select      (select_odd),
    .write       (write_odd),
    .address     (address_odd),
    .write_data  ({4'b0, writeback_odd_data[59:0]}),
    .read_data   (read_o0)
);

sram_256x64 u_state_o1 (
    .clock       (clock),
    .select      (select_odd),
    .write       (write_odd),
    .address     (address_odd),
    .write_data  ({4'b0, writeback_odd_data[119:60]}),
    .read_data   (read_o1)
);

sram_256x64 u_state_o2 (
    .clock       (clock),
    .select      (select_odd),
    .write       (write_odd),
    .address     (address_odd),
    .write_data  ({4'b0, writeback_odd_data[179:120]}),
    .read_data   (read_o2)
);

wire [STATE_BITS-1:0]   read_even_data = {read_e2[59:0], read_e1[59:0], read_e0[59:0]};
wire [STATE_BITS-1:0]   read_odd_data  = {read_o2[59:0], read_o1[59:0], read_o0[59:0]};

// ----------------------------------------------------------------------------
// Stage 1, read in flight
// ----------------------------------------------------------------------------

reg          stage1_valid;
reg          stage1_window_end;
reg          stage1_window_flagged;
reg          stage1_window_framing;
reg          stage1_first_symbol;
reg          stage1_odd;
reg  [7:0]   stage1_address;
reg  [5:0]   stage1_branch;
reg  [19:0]  stage1_sample;

always @(posedge clock) begin
    if (!reset_n) begin
        stage1_valid      <= 1'b0;
        stage1_window_end <= 1'b0;
    end else begin
        stage1_valid      <= sample_valid;
        stage1_window_end <= sample_valid & sample_window_end;
    end
end

always @(posedge clock) begin
    stage1_window_flagged <= sample_window_flagged;
    stage1_window_framing <= sample_window_framing;
    stage1_first_symbol   <= sample_first_symbol;
    stage1_odd            <= sample_branch[0];
    stage1_address        <= read_address;
    stage1_branch         <= sample_branch;
    stage1_sample         <= {sample_q, sample_i};
end

wire [12*TAPS-1:0]  rom_coefficients;

pfb_coefficient_rom #(
    .TAPS  (TAPS)
) u_coefficient_rom (
    .branch        (stage1_branch),
    .coefficients  (rom_coefficients)
);

// ----------------------------------------------------------------------------
// Stage 2, state and coefficients
// ----------------------------------------------------------------------------

reg                     stage2_valid;
reg                     stage2_window_end;
reg                     stage2_window_flagged;
reg                     stage2_window_framing;
reg                     stage2_odd;
reg  [7:0]              stage2_address;
reg  [19:0]             stage2_sample;
reg  [12*TAPS-1:0]      stage2_coefficients;
wire [STATE_BITS-1:0]   history;
wire [STATE_BITS-1:0]   shifted_state;

always @(posedge clock) begin
    if (!reset_n) begin
        stage2_valid      <= 1'b0;
        stage2_window_end <= 1'b0;
    end else begin
        stage2_valid      <= stage1_valid;
        stage2_window_end <= stage1_window_end;
    end
end

always @(posedge clock) begin
    if (stage1_valid) begin
        stage2_window_flagged <= stage1_window_flagged;
        stage2_window_framing <= stage1_window_framing;
        stage2_odd            <= stage1_odd;
        stage2_address        <= stage1_address;
        stage2_sample         <= stage1_sample;
        stage2_coefficients   <= rom_coefficients;
    end
end

// Read data is captured in its one valid cycle. The first symbol after an
// alignment reads every entry once and takes zero in place of a sweep.
genvar k;
generate
    for (k = 1; k <= 9; k = k + 1) begin : g_past
        localparam OFFSET = lane_offset(k);

        if (k < TAPS) begin : g_held
            reg  [19:0]  lane;
            wire [19:0]  lane_read = stage1_odd ? read_odd_data[OFFSET +: 20] : read_even_data[OFFSET +: 20];

            always @(posedge clock) begin
                if (stage1_valid)
                    lane <= stage1_first_symbol ? 20'd0 : lane_read;
            end

            assign history[OFFSET +: 20] = lane;
        end else begin : g_unused
            assign history[OFFSET +: 20] = 20'd0;
        end

        if (k == 1) begin : g_newest
            assign shifted_state[OFFSET +: 20] = stage2_sample;
        end else if (k < TAPS) begin : g_older
            assign shifted_state[OFFSET +: 20] = history[lane_offset(k - 1) +: 20];
        end else begin : g_beyond
            assign shifted_state[OFFSET +: 20] = 20'd0;
        end
    end
endgenerate

// ----------------------------------------------------------------------------
// Write-back registers
// ----------------------------------------------------------------------------

wire  load_even = stage2_valid & !stage2_odd;
wire  load_odd  = stage2_valid & stage2_odd;

always @(posedge clock) begin
    if (!reset_n) begin
        writeback_even_valid <= 1'b0;
        writeback_odd_valid  <= 1'b0;
    end else begin
        if (load_even)
            writeback_even_valid <= 1'b1;
        else if (write_even)
            writeback_even_valid <= 1'b0;

        if (load_odd)
            writeback_odd_valid <= 1'b1;
        else if (write_odd)
            writeback_odd_valid <= 1'b0;
    end
end

always @(posedge clock) begin
    if (load_even)
        writeback_even_address <= stage2_address;
    if (load_odd)
        writeback_odd_address <= stage2_address;
end

// Lanes beyond TAPS stay constant zero and hold no register
generate
    for (k = 1; k <= 9; k = k + 1) begin : g_writeback
        localparam OFFSET = lane_offset(k);

        if (k < TAPS) begin : g_held
            reg  [19:0]  even_lane;
            reg  [19:0]  odd_lane;

            always @(posedge clock) begin
                if (load_even)
                    even_lane <= shifted_state[OFFSET +: 20];
                if (load_odd)
                    odd_lane <= shifted_state[OFFSET +: 20];
            end

            assign writeback_even_data[OFFSET +: 20] = even_lane;
            assign writeback_odd_data[OFFSET +: 20]  = odd_lane;
        end else begin : g_zero
            assign writeback_even_data[OFFSET +: 20] = 20'd0;
            assign writeback_odd_data[OFFSET +: 20]  = 20'd0;
        end
    end
endgenerate

// ----------------------------------------------------------------------------
// Stages 3 to 7, valid and window tag
// ----------------------------------------------------------------------------

reg  [6:3]  tag_valid;
reg  [6:3]  tag_window_end;
reg  [6:3]  tag_window_flagged;
reg  [6:3]  tag_window_framing;

always @(posedge clock) begin
    if (!reset_n) begin
        tag_valid      <= 4'd0;
        tag_window_end <= 4'd0;
        fir_valid      <= 1'b0;
        fir_window_end <= 1'b0;
    end else begin
        tag_valid      <= {tag_valid[5:3], stage2_valid};
        tag_window_end <= {tag_window_end[5:3], stage2_window_end};
        fir_valid      <= tag_valid[6];
        fir_window_end <= tag_window_end[6];
    end
end

always @(posedge clock) begin
    tag_window_flagged <= {tag_window_flagged[5:3], stage2_window_flagged};
    tag_window_framing <= {tag_window_framing[5:3], stage2_window_framing};
    fir_window_flagged <= tag_window_flagged[6];
    fir_window_framing <= tag_window_framing[6];
end

// ----------------------------------------------------------------------------
// Multipliers, adder tree and rounding
// ----------------------------------------------------------------------------

// Each 10 x 12 product is split on the coefficient into three 4-bit slices,
// the top slice signed. Stage 3 holds the three partial products and stage 4
// joins them into the 22-bit product.
genvar part;
genvar tap;
genvar group;
generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
        wire [22*TAPS-1:0]    products;
        wire [24*GROUPS-1:0]  group_sums;

        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            wire        [19:0]  operand_lane = (tap == 0) ? stage2_sample : history[lane_offset(tap) +: 20];
            wire signed [9:0]   operand      = operand_lane[10*part +: 10];
            wire        [11:0]  coefficient  = stage2_coefficients[12*tap +: 12];
            reg  signed [13:0]  partial_low;
            reg  signed [13:0]  partial_middle;
            reg  signed [13:0]  partial_high;
            reg  signed [21:0]  product;

            always @(posedge clock) begin
                partial_low    <= operand * $signed({1'b0, coefficient[3:0]});
                partial_middle <= operand * $signed({1'b0, coefficient[7:4]});
                partial_high   <= operand * $signed(coefficient[11:8]);
                product        <= (partial_high <<< 8) + (partial_middle <<< 4) + partial_low;
            end

            assign products[22*tap +: 22] = product;
        end

        // Stage 5, sums of up to three products
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam FIRST = 3 * group;
            localparam LAST  = (3 * group + 2 < TAPS) ? 3 * group + 2 : TAPS - 1;

            reg  signed [23:0]  group_total;
            reg  signed [23:0]  group_sum;
            integer             t;

            always @* begin
                group_total = 24'sd0;
                for (t = FIRST; t <= LAST; t = t + 1)
                    group_total = group_total + $signed(products[22*t +: 22]);
            end

            always @(posedge clock) begin
                group_sum <= group_total;
            end

            assign group_sums[24*group +: 24] = group_sum;
        end

        // Stage 6, total with the rounding constant folded in
        reg  signed [25:0]  total_next;
        reg  signed [25:0]  total;
        integer             g;

        always @* begin
            total_next = 26'sd16;
            for (g = 0; g < GROUPS; g = g + 1)
                total_next = total_next + $signed(group_sums[24*g +: 24]);
        end

        always @(posedge clock) begin
            total <= total_next;
        end

        // Stage 7, rounding shift and saturation
        wire signed [20:0]  rounded   = total[25:5];
        wire                overflow  = !rounded[20] & (rounded[19:15] != 5'b00000);
        wire                underflow = rounded[20] & (rounded[19:15] != 5'b11111);
        wire        [15:0]  saturated = overflow ? 16'h7FFF : (underflow ? 16'h8000 : rounded[15:0]);

        if (part == 0) begin : g_in_phase
            always @(posedge clock) begin
                fir_i <= saturated;
            end
        end else begin : g_quadrature
            always @(posedge clock) begin
                fir_q <= saturated;
            end
        end
    end
endgenerate

endmodule
