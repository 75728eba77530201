// ----------------------------------------------------------------------------
// sense_input.v    Sensing stream skid buffer, alignment and window tag
// ----------------------------------------------------------------------------

module sense_input #(
    parameter TAPS = 8
) (
    input              clock,
    input              reset_n,

    input      [31:0]  sense_tdata,
    input              sense_tvalid,
    input              sense_tuser,
    input              sense_tlast,
    output reg         sense_tready,

    output reg         sample_valid,
    output reg [9:0]   sample_i,
    output reg [9:0]   sample_q,
    output reg [2:0]   sample_antenna,
    output reg [5:0]   sample_branch,
    output reg         sample_first_symbol,
    output reg         sample_window_end,
    output reg         sample_window_flagged,
    output reg         sample_window_framing,
    output reg         framing_error
);

localparam [8:0] LAST_COUNT     = 9'd511;
localparam [3:0] SETTLED_SYMBOL = TAPS - 1;

// ----------------------------------------------------------------------------
// Port registers
// ----------------------------------------------------------------------------

// Beat layout {tlast, tuser, Q, I}
reg  [21:0]  port_beat;
reg          port_tvalid;
reg          port_tready;

always @(posedge clock) begin
    port_beat   <= {sense_tlast, sense_tuser, sense_tdata[25:16], sense_tdata[9:0]};
    port_tvalid <= sense_tvalid;
end

// Copy of the ready that the port showed at the same edge
always @(posedge clock) begin
    if (!reset_n)
        port_tready <= 1'b0;
    else
        port_tready <= sense_tready;
end

wire  port_valid = port_tvalid & port_tready;

// ----------------------------------------------------------------------------
// Skid entries
// ----------------------------------------------------------------------------

reg  [1:0]   skid_count;
reg  [21:0]  skid_head;
reg  [21:0]  skid_tail;

wire         skid_empty = (skid_count == 2'd0);
wire         head_valid = skid_empty ? port_valid : 1'b1;
wire [21:0]  head_beat  = skid_empty ? port_beat : skid_head;
wire [9:0]   head_i     = head_beat[9:0];
wire [9:0]   head_q     = head_beat[19:10];
wire         head_tuser = head_beat[20];
wire         head_tlast = head_beat[21];

// ----------------------------------------------------------------------------
// Alignment and marker checks
// ----------------------------------------------------------------------------

reg          aligned;
reg          filling;
reg          fill_window_end;
reg  [8:0]   count;
reg          first_symbol;
reg  [3:0]   symbol_index;
reg          tlast_seen;
reg          window_fresh;
reg          window_begin_ok;
reg          window_framing;

wire         discard         = !filling & !aligned & head_valid & !head_tuser;
wire         align_now       = !filling & !aligned & head_valid & head_tuser;
wire         active          = !filling & aligned & head_valid;
wire         tuser_misplaced = active & head_tuser & (count != 9'd0);
wire         tuser_missing   = active & !head_tuser & (count == 9'd0);
wire         accept          = align_now | (active & !tuser_misplaced);
wire         take            = discard | accept;
wire         emit            = filling | align_now | active;
wire         emit_zero       = filling | tuser_misplaced;
wire [8:0]   emit_count      = align_now ? 9'd0 : count;
wire [3:0]   emit_symbol     = align_now ? 4'd0 : symbol_index;
wire         emit_last       = (emit_count == LAST_COUNT);
wire         tlast_misplaced = accept & head_tlast & !emit_last;
wire         tlast_in_place  = accept & head_tlast & emit_last;
wire         fill_end        = filling & emit_last & fill_window_end;
wire         window_end_now  = tlast_in_place | fill_end;
wire         error_now       = tuser_misplaced | tuser_missing | tlast_misplaced;

// Qualification of the window that this sample belongs to
wire         window_start    = emit & window_fresh;
wire         begin_ok_now    = window_start ? (tlast_seen & (emit_symbol >= SETTLED_SYMBOL)) : window_begin_ok;
wire         framing_prior   = window_start ? 1'b0 : window_framing;
wire         framing_now     = framing_prior | error_now;

always @(posedge clock) begin
    if (!reset_n) begin
        aligned         <= 1'b0;
        filling         <= 1'b0;
        fill_window_end <= 1'b0;
        count           <= 9'd0;
        first_symbol    <= 1'b0;
        symbol_index    <= 4'd0;
        tlast_seen      <= 1'b0;
        window_fresh    <= 1'b1;
        window_begin_ok <= 1'b0;
        window_framing  <= 1'b0;
    end else begin
        if (align_now)
            aligned <= 1'b1;
        else if (tuser_misplaced)
            aligned <= 1'b0;

        if (tuser_misplaced) begin
            filling         <= !emit_last;
            fill_window_end <= 1'b0;
        end else if (tlast_misplaced) begin
            filling         <= 1'b1;
            fill_window_end <= 1'b1;
        end else if (filling & emit_last) begin
            filling         <= 1'b0;
        end

        if (emit)
            count <= emit_count + 9'd1;

        if (emit & emit_last)
            first_symbol <= 1'b0;
        else if (align_now)
            first_symbol <= 1'b1;

        if (align_now)
            symbol_index <= 4'd0;
        else if (emit & emit_last & (symbol_index != SETTLED_SYMBOL))
            symbol_index <= symbol_index + 4'd1;

        if (align_now)
            tlast_seen <= 1'b0;
        else if (window_end_now)
            tlast_seen <= 1'b1;

        if (emit) begin
            window_fresh    <= window_end_now;
            window_begin_ok <= begin_ok_now;
            window_framing  <= framing_now;
        end
    end
end

// ----------------------------------------------------------------------------
// Skid entry update and ready
// ----------------------------------------------------------------------------

wire         take_port  = skid_empty & take;
wire         push       = port_valid & !take_port;
wire         pop        = !skid_empty & take;
wire [1:0]   skid_next  = skid_count + {1'b0, push} - {1'b0, pop};

always @(posedge clock) begin
    if (!reset_n)
        skid_count <= 2'd0;
    else
        skid_count <= skid_next;
end

always @(posedge clock) begin
    if (skid_empty & push)
        skid_head <= port_beat;
    else if ((skid_count == 2'd1) & pop & push)
        skid_head <= port_beat;
    else if ((skid_count == 2'd2) & pop)
        skid_head <= skid_tail;

    if ((skid_count == 2'd1) & !pop & push)
        skid_tail <= port_beat;
end

// Ready stays high only while the entries can absorb every beat that is
// already committed, assuming no further beat is taken.
always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
        sense_tready <= 1'b0;
    else
        sense_tready <= (skid_next == 2'd0) | ((skid_next == 2'd1) & !sense_tready);
end

// ----------------------------------------------------------------------------
// Sample output
// ----------------------------------------------------------------------------

always @(posedge clock) begin
    if (!reset_n) begin
        sample_valid      <= 1'b0;
        sample_window_end <= 1'b0;
        framing_error     <= 1'b0;
    end else begin
        sample_valid      <= emit;
        sample_window_end <= emit & window_end_now;
        framing_error     <= error_now;
    end
end

always @(posedge clock) begin
    sample_i              <= emit_zero ? 10'd0 : head_i;
    sample_q              <= emit_zero ? 10'd0 : head_q;
    sample_antenna        <= emit_count[8:6];
    sample_branch         <= emit_count[5:0];
    sample_first_symbol   <= align_now | first_symbol;
    sample_window_flagged <= !begin_ok_now | framing_now;
    sample_window_framing <= framing_now;
end

endmodule
