// ----------------------------------------------------------------------------
// reset_xcheck_tb.v    Four-state reset and unknown-output check
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam          SYMBOL_SAMPLES      = 512;
localparam          TX_SUBCARRIERS      = 2604;
localparam          ACCESS_TIMEOUT      = 400;
localparam          WATCHDOG_NS         = 2000.0;

localparam [11:0]   ADDRESS_ID          = 12'h000;
localparam [11:0]   ADDRESS_STATUS      = 12'h001;
localparam [11:0]   ADDRESS_COMMIT      = 12'h002;
localparam [11:0]   ADDRESS_COMMAND     = 12'h003;
localparam [11:0]   ADDRESS_SEED        = 12'h004;
localparam [11:0]   ADDRESS_CONFIG      = 12'h005;
localparam [11:0]   ADDRESS_SWAP        = 12'h006;
localparam [11:0]   ADDRESS_MAP         = 12'h008;
localparam [11:0]   ADDRESS_THRESHOLD   = 12'h010;
localparam [11:0]   ADDRESS_ENERGY      = 12'h020;
localparam [11:0]   ADDRESS_STATE       = 12'h030;
localparam [11:0]   ADDRESS_PAGE        = 12'h100;

localparam [15:0]   ID_UPPER            = 16'h4B4C;

// Checked outputs. The handshake and flag outputs are judged in every cycle
// of their clock after the first reset release. scan_out is judged too,
// since it is tied to 0 until the chains are stitched. A data bus is judged
// only where the interface datasheet gives it a value, txout_tdata with
// txout_tvalid, status_data with status_valid and reg_rdata with reg_ack.
// Their registers load without a reset and may hold unknowns between beats.
localparam          OUT_SENSE_TREADY    = 0;
localparam          OUT_TXIN_TREADY     = 1;
localparam          OUT_TXOUT_TVALID    = 2;
localparam          OUT_TXOUT_TLAST     = 3;
localparam          OUT_STATUS_VALID    = 4;
localparam          OUT_REG_ACK         = 5;
localparam          OUT_SCAN_OUT        = 6;
localparam          OUT_TXOUT_TDATA     = 7;
localparam          OUT_STATUS_DATA     = 8;
localparam          OUT_REG_RDATA       = 9;
localparam          OUTPUTS             = 10;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

reg             clk_core;
reg             clk_reg;
reg             rst_core_n;
reg             rst_reg_n;
reg             scan_en;
reg             test_mode;
reg   [11:0]    scan_in;
wire  [11:0]    scan_out;

reg   [31:0]    sense_tdata;
reg             sense_tvalid;
reg             sense_tuser;
reg             sense_tlast;
wire            sense_tready;

reg             reg_req;
reg             reg_we;
reg   [11:0]    reg_addr;
reg   [31:0]    reg_wdata;
wire            reg_ack;
wire  [31:0]    reg_rdata;

reg   [31:0]    txin_tdata;
reg             txin_tvalid;
reg             txin_tlast;
wire            txin_tready;
wire  [31:0]    txout_tdata;
wire            txout_tvalid;
wire            txout_tlast;
reg             txout_tready;
wire            status_valid;
wire  [63:0]    status_data;

kinneret_lbt u_dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sense_tdata   (sense_tdata),
    .sense_tvalid  (sense_tvalid),
    .sense_tuser   (sense_tuser),
    .sense_tlast   (sense_tlast),
    .sense_tready  (sense_tready),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .txin_tdata    (txin_tdata),
    .txin_tvalid   (txin_tvalid),
    .txin_tlast    (txin_tlast),
    .txin_tready   (txin_tready),
    .txout_tdata   (txout_tdata),
    .txout_tvalid  (txout_tvalid),
    .txout_tlast   (txout_tlast),
    .txout_tready  (txout_tready),
    .status_valid  (status_valid),
    .status_data   (status_data)
);

// ----------------------------------------------------------------------------
// Run options
// ----------------------------------------------------------------------------

integer   run_cycles;
reg       leave_reset_x;

initial begin
    if (!$value$plusargs("core_cycles=%d", run_cycles))
        run_cycles = 6000;
    leave_reset_x = $test$plusargs("leave_reset_x");
end

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// 941 ps split 470 high and 471 low on the 1 ps grid
initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
        clk_core = 1'b1;
        #0.470;
        clk_core = 1'b0;
        #0.471;
    end
end

// Start offset lets the register edges drift across the core period
initial begin
    clk_reg = 1'b0;
    #1.737;
    forever begin
        clk_reg = 1'b1;
        #2.0;
        clk_reg = 1'b0;
        #2.0;
    end
end

// ----------------------------------------------------------------------------
// Check state
// ----------------------------------------------------------------------------

reg       judging;
integer   core_cycle;
integer   reg_cycle;

integer   checked           [0:OUTPUTS-1];
integer   unknown           [0:OUTPUTS-1];
real      first_unknown_ns  [0:OUTPUTS-1];
integer   idle_checked      [0:OUTPUTS-1];
integer   idle_unknown      [0:OUTPUTS-1];
integer   reset_checked     [0:OUTPUTS-1];
integer   reset_nonzero     [0:OUTPUTS-1];
real      first_nonzero_ns  [0:OUTPUTS-1];
integer   rises             [0:OUTPUTS-1];
integer   cleared_from_high [0:OUTPUTS-1];
reg       previous          [0:OUTPUTS-1];

integer   ack_in_core_reset;
reg       core_reset_at_edge;
integer   sense_accepted;
integer   txin_accepted;
integer   txout_taken;
integer   accesses_issued;
integer   accesses_acknowledged;
integer   accesses_timed_out;
integer   accesses_cut;
integer   accesses_across_reset;
integer   id_reads;
integer   id_mismatches;
integer   core_resets;
integer   reg_resets;
integer   i;

initial begin
    judging               = 1'b0;
    core_cycle            = 0;
    reg_cycle             = 0;
    ack_in_core_reset     = 0;
    core_reset_at_edge    = 1'b0;
    sense_accepted        = 0;
    txin_accepted         = 0;
    txout_taken           = 0;
    accesses_issued       = 0;
    accesses_acknowledged = 0;
    accesses_timed_out    = 0;
    accesses_cut          = 0;
    accesses_across_reset = 0;
    id_reads              = 0;
    id_mismatches         = 0;
    core_resets           = 0;
    reg_resets            = 0;
    for (i = 0; i < OUTPUTS; i = i + 1) begin
        checked[i]           = 0;
        unknown[i]           = 0;
        first_unknown_ns[i]  = -1.0;
        idle_checked[i]      = 0;
        idle_unknown[i]      = 0;
        reset_checked[i]     = 0;
        reset_nonzero[i]     = 0;
        first_nonzero_ns[i]  = -1.0;
        rises[i]             = 0;
        cleared_from_high[i] = 0;
        previous[i]          = 1'b0;
    end
end

function [12*8-1:0] output_name;
    input integer index;
    begin
        case (index)
            OUT_SENSE_TREADY:  output_name = "sense_tready";
            OUT_TXIN_TREADY:   output_name = "txin_tready";
            OUT_TXOUT_TVALID:  output_name = "txout_tvalid";
            OUT_TXOUT_TLAST:   output_name = "txout_tlast";
            OUT_STATUS_VALID:  output_name = "status_valid";
            OUT_REG_ACK:       output_name = "reg_ack";
            OUT_SCAN_OUT:      output_name = "scan_out";
            OUT_TXOUT_TDATA:   output_name = "txout_tdata";
            OUT_STATUS_DATA:   output_name = "status_data";
            OUT_REG_RDATA:     output_name = "reg_rdata";
            default:           output_name = "none";
        endcase
    end
endfunction

// ----------------------------------------------------------------------------
// Check procedures
// ----------------------------------------------------------------------------

task check_known;
    input integer  index;
    input          is_unknown;
    begin
        checked[index] = checked[index] + 1;
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_unknown_ns[index] = $realtime;
                $display("XFIRST %0s at %0.3f ns", output_name(index), $realtime);
            end
            unknown[index] = unknown[index] + 1;
        end
    end
endtask

// A data bus outside its valid cycles is counted for the report only
task check_qualified;
    input integer  index;
    input          qualifier;
    input          is_unknown;
    begin
        if (qualifier === 1'b1) begin
            check_known(index, is_unknown);
        end else begin
            idle_checked[index] = idle_checked[index] + 1;
            if (is_unknown)
                idle_unknown[index] = idle_unknown[index] + 1;
        end
    end
endtask

task check_cleared;
    input integer  index;
    input          value;
    begin
        reset_checked[index] = reset_checked[index] + 1;
        if (value !== 1'b0) begin
            if (reset_nonzero[index] == 0) begin
                first_nonzero_ns[index] = $realtime;
                $display("RFIRST %0s is %b at %0.3f ns in reset", output_name(index), value, $realtime);
            end
            reset_nonzero[index] = reset_nonzero[index] + 1;
        end
    end
endtask

task count_rise;
    input integer  index;
    input          value;
    begin
        if (value === 1'b1 && previous[index] !== 1'b1)
            rises[index] = rises[index] + 1;
        previous[index] = value;
    end
endtask

// The specification clears the handshake flip-flops asynchronously, so they
// must read 0 in every cycle and at once after an assertion.
task check_core_reset_outputs;
    begin
        if (rst_core_n === 1'b0) begin
            check_cleared(OUT_SENSE_TREADY, sense_tready);
            check_cleared(OUT_TXIN_TREADY,  txin_tready);
            check_cleared(OUT_TXOUT_TVALID, txout_tvalid);
            check_cleared(OUT_STATUS_VALID, status_valid);
        end
    end
endtask

task check_reg_reset_outputs;
    begin
        if (rst_reg_n === 1'b0)
            check_cleared(OUT_REG_ACK, reg_ack);
    end
endtask

// ----------------------------------------------------------------------------
// Core domain sampling
// ----------------------------------------------------------------------------

// Outputs change only at the rising edge or on a reset, so the falling edge
// sees each cycle's settled value.
always @(negedge clk_core) begin
    check_core_reset_outputs;
    if (judging) begin
        core_cycle = core_cycle + 1;
        check_known(OUT_SENSE_TREADY, ^sense_tready === 1'bx);
        check_known(OUT_TXIN_TREADY,  ^txin_tready  === 1'bx);
        check_known(OUT_TXOUT_TVALID, ^txout_tvalid === 1'bx);
        check_known(OUT_TXOUT_TLAST,  ^txout_tlast  === 1'bx);
        check_known(OUT_STATUS_VALID, ^status_valid === 1'bx);
        check_known(OUT_SCAN_OUT,     ^scan_out     === 1'bx);
        check_qualified(OUT_TXOUT_TDATA, txout_tvalid, ^txout_tdata === 1'bx);
        check_qualified(OUT_STATUS_DATA, status_valid, ^status_data === 1'bx);
        count_rise(OUT_SENSE_TREADY, sense_tready);
        count_rise(OUT_TXIN_TREADY,  txin_tready);
        count_rise(OUT_TXOUT_TVALID, txout_tvalid);
        count_rise(OUT_TXOUT_TLAST,  txout_tlast);
        count_rise(OUT_STATUS_VALID, status_valid);
    end
end

// ----------------------------------------------------------------------------
// Register domain sampling
// ----------------------------------------------------------------------------

always @(posedge clk_reg)
    core_reset_at_edge = (rst_core_n === 1'b0);

always @(negedge clk_reg) begin
    check_reg_reset_outputs;
    if (judging) begin
        reg_cycle = reg_cycle + 1;
        check_known(OUT_REG_ACK, ^reg_ack === 1'bx);
        check_qualified(OUT_REG_RDATA, reg_ack, ^reg_rdata === 1'bx);
        if (reg_ack === 1'b1 && previous[OUT_REG_ACK] !== 1'b1 && core_reset_at_edge) begin
            ack_in_core_reset = ack_in_core_reset + 1;
            $display("RFIRST reg_ack rose in core reset at %0.3f ns", $realtime);
        end
        count_rise(OUT_REG_ACK, reg_ack);
    end
end

// ----------------------------------------------------------------------------
// Sensing stream
// ----------------------------------------------------------------------------

// One-symbol windows at about 92% load, so status beats follow each other
reg       sense_run;
integer   sense_count;
integer   sense_slot;

initial begin
    sense_run    = 1'b0;
    sense_count  = 0;
    sense_slot   = 0;
    sense_tdata  = 32'd0;
    sense_tvalid = 1'b0;
    sense_tuser  = 1'b0;
    sense_tlast  = 1'b0;
end

always @(posedge clk_core) begin
    sense_slot = sense_slot + 1;
    if (sense_tvalid && sense_tready === 1'b1) begin
        sense_accepted = sense_accepted + 1;
        sense_count    = (sense_count + 1) % SYMBOL_SAMPLES;
    end
    if (!sense_tvalid || sense_tready === 1'b1) begin
        if (sense_run && (sense_slot % 13) != 7) begin
            sense_tvalid <= 1'b1;
            sense_tdata  <= $random;
            sense_tuser  <= (sense_count == 0);
            sense_tlast  <= (sense_count == SYMBOL_SAMPLES - 1);
        end else begin
            sense_tvalid <= 1'b0;
            sense_tuser  <= 1'b0;
            sense_tlast  <= 1'b0;
        end
    end
end

// ----------------------------------------------------------------------------
// TX stream
// ----------------------------------------------------------------------------

reg       tx_run;
reg       txout_hold;
integer   tx_count;
integer   tx_slot;

initial begin
    tx_run       = 1'b0;
    txout_hold   = 1'b0;
    tx_count     = 0;
    tx_slot      = 0;
    txin_tdata   = 32'd0;
    txin_tvalid  = 1'b0;
    txin_tlast   = 1'b0;
    txout_tready = 1'b1;
end

always @(posedge clk_core) begin
    tx_slot = tx_slot + 1;
    if (txout_tvalid === 1'b1 && txout_tready)
        txout_taken = txout_taken + 1;
    if (txin_tvalid && txin_tready === 1'b1) begin
        txin_accepted = txin_accepted + 1;
        tx_count      = (tx_count + 1) % TX_SUBCARRIERS;
    end
    if (!txin_tvalid || txin_tready === 1'b1) begin
        if (tx_run && (tx_slot % 11) != 4) begin
            txin_tvalid <= 1'b1;
            txin_tdata  <= $random;
            txin_tlast  <= (tx_count == TX_SUBCARRIERS - 1);
        end else begin
            txin_tvalid <= 1'b0;
            txin_tlast  <= 1'b0;
        end
    end
    txout_tready <= (tx_slot % 7) != 3 && !txout_hold;
end

// ----------------------------------------------------------------------------
// Register requester
// ----------------------------------------------------------------------------

reg  [31:0]  read_data;

initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 12'd0;
    reg_wdata = 32'd0;
end

task register_access;
    input          write;
    input  [11:0]  address;
    input  [31:0]  data;
    integer        wait_cycles;
    begin
        @(posedge clk_reg);
        reg_req   <= 1'b1;
        reg_we    <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        accesses_issued = accesses_issued + 1;
        wait_cycles = 0;
        @(posedge clk_reg);
        while (reg_ack !== 1'b1 && wait_cycles < ACCESS_TIMEOUT) begin
            @(posedge clk_reg);
            wait_cycles = wait_cycles + 1;
        end
        if (reg_ack === 1'b1) begin
            accesses_acknowledged = accesses_acknowledged + 1;
            read_data = reg_rdata;
        end else begin
            accesses_timed_out = accesses_timed_out + 1;
            read_data = 32'bx;
            $display("ACCESS timeout at address %h at %0.3f ns", address, $realtime);
        end
        reg_req <= 1'b0;
    end
endtask

task read_id;
    begin
        register_access(1'b0, ADDRESS_ID, 32'd0);
        id_reads = id_reads + 1;
        if (read_data[31:16] !== ID_UPPER || read_data[15:0] < 6 || read_data[15:0] > 10) begin
            id_mismatches = id_mismatches + 1;
            $display("ACCESS ID read %h at %0.3f ns", read_data, $realtime);
        end
    end
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

task note_high;
    input integer  index;
    input          value;
    begin
        if (value === 1'b1)
            cleared_from_high[index] = cleared_from_high[index] + 1;
    end
endtask

// A bad run drives rst_core_n unknown and never asserts it
task assert_core_reset;
    begin
        note_high(OUT_SENSE_TREADY, sense_tready);
        note_high(OUT_TXIN_TREADY,  txin_tready);
        note_high(OUT_TXOUT_TVALID, txout_tvalid);
        note_high(OUT_STATUS_VALID, status_valid);
        if (leave_reset_x) begin
            rst_core_n = 1'bx;
        end else begin
            rst_core_n = 1'b0;
            core_resets = core_resets + 1;
            if (reg_req === 1'b1)
                accesses_across_reset = accesses_across_reset + 1;
        end
        #0.001;
        check_core_reset_outputs;
    end
endtask

task release_core_reset;
    begin
        if (leave_reset_x)
            rst_core_n = 1'bx;
        else
            rst_core_n = 1'b1;
    end
endtask

task assert_reg_reset;
    begin
        note_high(OUT_REG_ACK, reg_ack);
        rst_reg_n   = 1'b0;
        reg_resets  = reg_resets + 1;
        #0.001;
        check_reg_reset_outputs;
    end
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

integer   page;
reg       window_ended;

initial begin
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 12'd0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    if (leave_reset_x)
        rst_core_n = 1'bx;

    // Power-up reset, asserted between edges
    #2.2;
    assert_core_reset;
    assert_reg_reset;
    repeat (6) @(posedge clk_reg);
    #0.9;
    rst_reg_n = 1'b1;
    #0.3;
    release_core_reset;
    judging = 1'b1;

    // Traffic and first accesses
    repeat (20) @(posedge clk_core);
    sense_run <= 1'b1;
    tx_run    <= 1'b1;
    read_id;
    register_access(1'b1, ADDRESS_THRESHOLD,         32'h0000_0100);
    register_access(1'b1, ADDRESS_THRESHOLD + 12'd1, 32'h0000_0200);
    register_access(1'b1, ADDRESS_MAP,               32'h1111_0000);
    register_access(1'b1, ADDRESS_CONFIG,            32'h0000_1243);
    register_access(1'b1, ADDRESS_COMMIT,            32'h0000_0001);
    register_access(1'b1, ADDRESS_SEED,              32'h0000_5A5A);
    register_access(1'b1, ADDRESS_COMMAND,           32'h0000_000F);
    for (page = 0; page < 8; page = page + 1)
        register_access(1'b1, ADDRESS_PAGE + page,   32'h0003_0003 * (page + 1));
    register_access(1'b0, ADDRESS_PAGE + 12'd3,      32'd0);
    register_access(1'b1, ADDRESS_SWAP,              32'h0000_0001);
    register_access(1'b0, ADDRESS_STATUS,            32'd0);

    // Core reset alone in the cycle of a status beat, with a read waiting
    // in the register port. The beat comes 93 cycles after the window's last
    // sample. The TX output is held for a few cycles first, so that a beat
    // is valid at the reset while the TX input still has room.
    wait (core_cycle >= 2500);
    window_ended = 1'b0;
    while (!window_ended && core_cycle < run_cycles) begin
        @(posedge clk_core);
        window_ended = sense_tvalid && sense_tready === 1'b1 && sense_tlast;
    end
    #78.0;
    fork
        register_access(1'b0, ADDRESS_ENERGY, 32'd0);
        begin
            #6.0;
            txout_hold = 1'b1;
            wait (status_valid !== 1'b0 || core_cycle >= run_cycles);
            #0.2;
            assert_core_reset;
            txout_hold = 1'b0;
            repeat (12) @(posedge clk_core);
            #0.2;
            release_core_reset;
        end
    join
    register_access(1'b0, ADDRESS_STATE,             32'd0);
    register_access(1'b1, ADDRESS_COMMAND,           32'h0000_000F);
    register_access(1'b0, ADDRESS_STATUS,            32'd0);

    // Register reset alone two cycles into a write, then a read of ID
    wait (core_cycle >= 4000);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= ADDRESS_THRESHOLD + 12'd2;
    reg_wdata <= 32'h0000_0300;
    accesses_cut = accesses_cut + 1;
    repeat (2) @(posedge clk_reg);
    #1.1;
    assert_reg_reset;
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b1;
    read_id;
    register_access(1'b0, ADDRESS_ENERGY + 12'd1,    32'd0);

    // Register reset alone in the cycle of an acknowledge, which it drops
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= 1'b0;
    reg_addr  <= ADDRESS_STATE + 12'd1;
    accesses_cut = accesses_cut + 1;
    wait (reg_ack !== 1'b0 || core_cycle >= run_cycles);
    #0.6;
    assert_reg_reset;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
    read_id;
    register_access(1'b1, ADDRESS_STATUS,            32'h0000_00FF);

    wait (core_cycle >= run_cycles);
    report;
    $finish;
end

// Twice the nominal run time, so that a stalled sequence still reports
initial begin
    #1.0;
    #(run_cycles * 2.0 + WATCHDOG_NS);
    $display("BENCH WATCHDOG at %0.3f ns", $realtime);
    report;
    $finish;
end

// ----------------------------------------------------------------------------
// Report
// ----------------------------------------------------------------------------

task report;
    integer index;
    begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            $display("XCHECK %0s checked %0d unknown %0d first_ns %0.3f idle %0d idle_unknown %0d rises %0d",
                     output_name(index), checked[index], unknown[index], first_unknown_ns[index],
                     idle_checked[index], idle_unknown[index], rises[index]);
        end
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (index == OUT_SENSE_TREADY || index == OUT_TXIN_TREADY || index == OUT_TXOUT_TVALID
                || index == OUT_STATUS_VALID || index == OUT_REG_ACK)
                $display("RESET %0s checked %0d nonzero %0d first_ns %0.3f from_high %0d",
                         output_name(index), reset_checked[index], reset_nonzero[index],
                         first_nonzero_ns[index], cleared_from_high[index]);
        end
        $display("COUNT ack_in_core_reset %0d", ack_in_core_reset);
        $display("COUNT core_resets %0d", core_resets);
        $display("COUNT reg_resets %0d", reg_resets);
        $display("COUNT sense_accepted %0d", sense_accepted);
        $display("COUNT txin_accepted %0d", txin_accepted);
        $display("COUNT txout_taken %0d", txout_taken);
        $display("COUNT accesses_issued %0d", accesses_issued);
        $display("COUNT accesses_acknowledged %0d", accesses_acknowledged);
        $display("COUNT accesses_timed_out %0d", accesses_timed_out);
        $display("COUNT accesses_cut %0d", accesses_cut);
        $display("COUNT accesses_across_reset %0d", accesses_across_reset);
        $display("COUNT id_reads %0d", id_reads);
        $display("COUNT id_mismatches %0d", id_mismatches);
        $display("BENCH DONE core_cycles %0d reg_cycles %0d time_ns %0.3f", core_cycle, reg_cycle, $realtime);
    end
endtask

endmodule
