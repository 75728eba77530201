// ----------------------------------------------------------------------------
// tx_mask.v    Per-PRB transmit gain with paged gain tables
// ----------------------------------------------------------------------------

module tx_mask (
    input              clock,
    input              reset_n,
    input              test_enable,

    input      [31:0]  txin_tdata,
    input              txin_tvalid,
    input              txin_tlast,
    output reg         txin_tready,

    output reg [31:0]  txout_tdata,
    output reg         txout_tvalid,
    output reg         txout_tlast,
    input              txout_tready,

    input      [3:0]   granted,

    input              page_request,
    input              page_write,
    input      [7:0]   page_address,
    input      [31:0]  page_write_data,
    output reg         page_done,
    output reg [31:0]  page_read_data,

    input              swap_request,
    output reg         swap_pending,
    output reg         active_page,
    output reg         page_valid,
    output reg         tx_framing_error
);

localparam [7:0]  LAST_PRB        = 8'd216;
localparam [3:0]  LAST_SUBCARRIER = 4'd11;
localparam [27:0] ROUNDING        = 28'd1024;

// Pipeline enable, a register so that no stall depends on txout_tready
reg          advance;

// ----------------------------------------------------------------------------
// Input skid buffer
// ----------------------------------------------------------------------------

// Beat layout {tlast, Q, I}
reg  [32:0]  input_entry_0;
reg  [32:0]  input_entry_1;
reg          input_write_pointer;
reg          input_read_pointer;
reg  [1:0]   input_count;

wire         input_accept     = txin_tvalid & txin_tready;
wire         input_nonempty   = (input_count != 2'd0);
wire         stage_load       = advance & input_nonempty;
wire [32:0]  input_head       = input_read_pointer ? input_entry_1 : input_entry_0;
wire         head_last        = input_head[32];
wire [1:0]   input_count_next = input_count + {1'b0, input_accept} - {1'b0, stage_load};

// Entries load from the port on the registered ready alone
always @(posedge clock) begin
    if (txin_tready & !input_write_pointer)
        input_entry_0 <= {txin_tlast, txin_tdata};
    if (txin_tready & input_write_pointer)
        input_entry_1 <= {txin_tlast, txin_tdata};
end

always @(posedge clock) begin
    if (!reset_n) begin
        input_write_pointer <= 1'b0;
        input_read_pointer  <= 1'b0;
        input_count         <= 2'd0;
    end else begin
        input_write_pointer <= input_write_pointer ^ input_accept;
        input_read_pointer  <= input_read_pointer ^ stage_load;
        input_count         <= input_count_next;
    end
end

always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
        txin_tready <= 1'b0;
    else
        txin_tready <= (input_count_next != 2'd2);
end

// ----------------------------------------------------------------------------
// Symbol count and framing
// ----------------------------------------------------------------------------

// Position of the next beat to enter the count stage
reg          aligned;
reg  [7:0]   prb;
reg  [3:0]   subcarrier;
reg          overrun;
reg          zeroing;
reg  [3:0]   granted_latched;

wire         final_position  = (prb == LAST_PRB) & (subcarrier == LAST_SUBCARRIER);
wire         symbol_start    = aligned & (prb == 8'd0) & (subcarrier == 4'd0);
wire         tlast_early     = aligned & !overrun & head_last & !final_position;
wire         tlast_missing   = aligned & !overrun & !head_last & final_position;
wire         framing_now     = tlast_early | tlast_missing;
wire         swap_now        = stage_load & symbol_start & swap_pending;
wire         active_next     = active_page ^ swap_now;
wire         page_valid_next = page_valid | swap_now;
wire         beat_zero       = !aligned | zeroing | framing_now | !page_valid_next;
wire         page_read       = stage_load & aligned & !overrun & (subcarrier == 4'd0);

always @(posedge clock) begin
    if (!reset_n) begin
        aligned    <= 1'b0;
        prb        <= 8'd0;
        subcarrier <= 4'd0;
        overrun    <= 1'b0;
        zeroing    <= 1'b0;
    end else if (stage_load) begin
        // An early tlast is no boundary, and the next tlast realigns
        if (head_last) begin
            aligned    <= !tlast_early;
            prb        <= 8'd0;
            subcarrier <= 4'd0;
            overrun    <= 1'b0;
        end else if (aligned & !overrun) begin
            if (final_position) begin
                overrun <= 1'b1;
            end else if (subcarrier == LAST_SUBCARRIER) begin
                prb        <= prb + 8'd1;
                subcarrier <= 4'd0;
            end else begin
                subcarrier <= subcarrier + 4'd1;
            end
        end

        if (head_last)
            zeroing <= 1'b0;
        else if (tlast_missing)
            zeroing <= 1'b1;
    end
end

always @(posedge clock) begin
    if (!reset_n)
        tx_framing_error <= 1'b0;
    else
        tx_framing_error <= stage_load & framing_now;
end

// ----------------------------------------------------------------------------
// Symbol boundary: granted latch and page swap
// ----------------------------------------------------------------------------

always @(posedge clock) begin
    if (!reset_n) begin
        granted_latched <= 4'd0;
        swap_pending    <= 1'b0;
        active_page     <= 1'b0;
        page_valid      <= 1'b0;
    end else begin
        if (stage_load & symbol_start)
            granted_latched <= granted;

        // A request in the cycle of a boundary waits for the next one
        swap_pending <= swap_request | (swap_pending & !swap_now);
        active_page  <= active_next;
        page_valid   <= page_valid_next;
    end
end

// ----------------------------------------------------------------------------
// Page memories
// ----------------------------------------------------------------------------

reg          access_valid;
reg          access_write;
reg  [7:0]   access_address;
reg  [31:0]  access_data;

wire [31:0]  page_a_read_data;
wire [31:0]  page_b_read_data;

// A page access goes to the page that is the shadow after this cycle's
// swap, so a swap and an access in the same cycle never meet on one macro.
wire         read_to_a   = page_read & !active_next;
wire         read_to_b   = page_read & active_next;
wire         access_to_a = access_valid & active_next;
wire         access_to_b = access_valid & !active_next;

always @(posedge clock) begin
    if (!reset_n)
        access_valid <= 1'b0;
    else
        access_valid <= page_request;
end

always @(posedge clock) begin
    if (page_request) begin
        access_write   <= page_write;
        access_address <= page_address;
        access_data    <= page_write_data;
    end
end

sram_256x32 u_page_a (
    .clock       (clock),
    .select      (read_to_a | access_to_a),
    .write       (access_to_a & access_write),
    .address     (active_next ? access_address : prb),
    .write_data  (access_data),
    .read_data   (page_a_read_data)
);

sram_256x32 u_page_b (
    .clock       (clock),
    .select      (read_to_b | access_to_b),
    .write       (access_to_b & access_write),
    .address     (active_next ? prb : access_address),
    .write_data  (access_data),
    .read_data   (page_b_read_data)
);

// ----------------------------------------------------------------------------
// Page port completion
// ----------------------------------------------------------------------------

reg          access_complete;
reg          access_from_b;

always @(posedge clock) begin
    if (!reset_n) begin
        access_complete <= 1'b0;
        page_done       <= 1'b0;
    end else begin
        access_complete <= access_valid;
        page_done       <= access_complete;
    end
end

always @(posedge clock) begin
    if (access_valid)
        access_from_b <= access_to_b;
end

always @(posedge clock) begin
    if (access_complete & !access_write)
        page_read_data <= access_from_b ? page_b_read_data : page_a_read_data;
end

// ----------------------------------------------------------------------------
// Page entry of the current PRB
// ----------------------------------------------------------------------------

// The entry is taken from the macro in its valid cycle, stall or not, and
// bypassed to the gain select in that cycle.
reg          read_valid;
reg  [27:0]  page_entry;

wire [27:0]  active_read_data = active_page ? page_b_read_data[27:0] : page_a_read_data[27:0];
wire [27:0]  entry            = read_valid ? active_read_data : page_entry;

always @(posedge clock) begin
    if (!reset_n)
        read_valid <= 1'b0;
    else
        read_valid <= page_read;
end

always @(posedge clock) begin
    if (read_valid)
        page_entry <= active_read_data;
end

// ----------------------------------------------------------------------------
// Datapath clock
// ----------------------------------------------------------------------------

wire         datapath_clock;

clock_gate u_datapath_gate (
    .clock        (clock),
    .enable       (advance),
    .test_enable  (test_enable),
    .gated_clock  (datapath_clock)
);

// ----------------------------------------------------------------------------
// Count stage: gain select
// ----------------------------------------------------------------------------

reg          count_valid;
reg  [32:0]  count_beat;
reg          count_zero;

always @(posedge datapath_clock) begin
    count_beat <= input_head;
    count_zero <= beat_zero;
end

wire [11:0]  gain_clear        = entry[11:0];
wire [11:0]  gain_edge         = entry[23:12];
wire [1:0]   own               = entry[25:24];
wire [1:0]   neighbour         = entry[27:26];
wire         own_granted       = granted_latched[own];
wire         neighbour_granted = granted_latched[neighbour];
wire [11:0]  gain              = (count_zero | !own_granted) ? 12'd0 : (neighbour_granted ? gain_clear : gain_edge);

// ----------------------------------------------------------------------------
// Scale stage: partial products
// ----------------------------------------------------------------------------

reg          scale_valid;
reg  [32:0]  scale_beat;
reg  [11:0]  scale_gain;

always @(posedge datapath_clock) begin
    scale_beat <= count_beat;
    scale_gain <= gain;
end

// The gain is split into two 6-bit halves to keep one multiplier level
// per cycle.
wire signed [21:0]  scale_i         = {{6{scale_beat[15]}}, scale_beat[15:0]};
wire signed [21:0]  scale_q         = {{6{scale_beat[31]}}, scale_beat[31:16]};
wire signed [21:0]  gain_low        = {16'd0, scale_gain[5:0]};
wire signed [21:0]  gain_high       = {16'd0, scale_gain[11:6]};
wire signed [21:0]  partial_i_low   = scale_i * gain_low;
wire signed [21:0]  partial_i_high  = scale_i * gain_high;
wire signed [21:0]  partial_q_low   = scale_q * gain_low;
wire signed [21:0]  partial_q_high  = scale_q * gain_high;

// ----------------------------------------------------------------------------
// Product stage: sum, round and saturate
// ----------------------------------------------------------------------------

reg          product_valid;
reg          product_last;
reg  [21:0]  product_i_low;
reg  [21:0]  product_i_high;
reg  [21:0]  product_q_low;
reg  [21:0]  product_q_high;

always @(posedge datapath_clock) begin
    product_last   <= scale_beat[32];
    product_i_low  <= partial_i_low;
    product_i_high <= partial_i_high;
    product_q_low  <= partial_q_low;
    product_q_high <= partial_q_high;
end

wire [27:0]  sum_i       = {product_i_high, 6'd0} + {{6{product_i_low[21]}}, product_i_low} + ROUNDING;
wire [27:0]  sum_q       = {product_q_high, 6'd0} + {{6{product_q_low[21]}}, product_q_low} + ROUNDING;
wire [16:0]  rounded_i   = sum_i[27:11];
wire [16:0]  rounded_q   = sum_q[27:11];
wire [15:0]  saturated_i = (rounded_i[16] == rounded_i[15]) ? rounded_i[15:0] : {rounded_i[16], {15{rounded_i[15]}}};
wire [15:0]  saturated_q = (rounded_q[16] == rounded_q[15]) ? rounded_q[15:0] : {rounded_q[16], {15{rounded_q[15]}}};

// ----------------------------------------------------------------------------
// Result stage
// ----------------------------------------------------------------------------

reg          result_valid;
reg  [32:0]  result_beat;

always @(posedge datapath_clock) begin
    result_beat <= {product_last, saturated_q, saturated_i};
end

// Valid bits
always @(posedge clock) begin
    if (!reset_n) begin
        count_valid   <= 1'b0;
        scale_valid   <= 1'b0;
        product_valid <= 1'b0;
        result_valid  <= 1'b0;
    end else if (advance) begin
        count_valid   <= input_nonempty;
        scale_valid   <= count_valid;
        product_valid <= scale_valid;
        result_valid  <= product_valid;
    end
end

// ----------------------------------------------------------------------------
// Output buffer and output registers
// ----------------------------------------------------------------------------

reg  [32:0]  buffer_entry_0;
reg  [32:0]  buffer_entry_1;
reg          buffer_write_pointer;
reg          buffer_read_pointer;
reg  [1:0]   buffer_count;

wire         push            = advance & result_valid;
wire         buffer_nonempty = (buffer_count != 2'd0);
wire [32:0]  buffer_head     = buffer_read_pointer ? buffer_entry_1 : buffer_entry_0;
wire [32:0]  offer_beat      = buffer_nonempty ? buffer_head : result_beat;
wire         offer_valid     = buffer_nonempty | push;
wire         push_kept       = push & buffer_nonempty;
wire [1:0]   occupancy       = buffer_count + {1'b0, txout_tvalid};

// Every pushed beat is written; it counts only when it does not pass
// straight to the output registers.
always @(posedge clock) begin
    if (push & !buffer_write_pointer)
        buffer_entry_0 <= result_beat;
    if (push & buffer_write_pointer)
        buffer_entry_1 <= result_beat;
end

// Next states with and without a load of the output registers
wire [1:0]   count_on_load    = buffer_count - {1'b0, buffer_nonempty} + {1'b0, push_kept};
wire [1:0]   count_on_hold    = buffer_count + {1'b0, push};
wire         write_on_load    = buffer_write_pointer ^ push_kept;
wire         write_on_hold    = buffer_write_pointer ^ push;
wire         read_on_load     = buffer_read_pointer ^ buffer_nonempty;

// txout_tready acts in its own cycle and only selects between these.
wire         output_load      = txout_tready | !txout_tvalid;

always @(posedge clock) begin
    if (!reset_n) begin
        buffer_count         <= 2'd0;
        buffer_write_pointer <= 1'b0;
        buffer_read_pointer  <= 1'b0;
    end else if (output_load) begin
        buffer_count         <= count_on_load;
        buffer_write_pointer <= write_on_load;
        buffer_read_pointer  <= read_on_load;
    end else begin
        buffer_count         <= count_on_hold;
        buffer_write_pointer <= write_on_hold;
    end
end

always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
        txout_tvalid <= 1'b0;
    else if (output_load)
        txout_tvalid <= offer_valid;
end

always @(posedge clock) begin
    if (!reset_n)
        txout_tlast <= 1'b0;
    else if (output_load)
        txout_tlast <= offer_valid & offer_beat[32];
end

always @(posedge clock) begin
    if (output_load)
        txout_tdata <= offer_beat[31:0];
end

// The pipeline may push next cycle only if three places would still hold
// every beat with no transfer at the port in between.
always @(posedge clock) begin
    if (!reset_n)
        advance <= 1'b1;
    else
        advance <= ({1'b0, occupancy} + {2'b00, push}) <= 3'd2;
end

endmodule
