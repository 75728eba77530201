// ----------------------------------------------------------------------------
// reg_bank.v    Register map, shadow settings and page access
// ----------------------------------------------------------------------------

module reg_bank #(
    parameter TAPS = 8
) (
    input                clock,
    input                reset_n,
    input                test_enable,
    input                bus_valid,
    input                bus_write,
    input       [11:0]   bus_address,
    input       [31:0]   bus_write_data,
    output reg           bus_ready,
    output reg  [31:0]   bus_read_data,
    output      [191:0]  shadow_map,
    output      [127:0]  shadow_threshold,
    output reg  [19:0]   shadow_config,
    output reg           commit_pending,
    input                commit_taken,
    output reg           command_write,
    output reg  [15:0]   command_data,
    output reg           seed_write,
    output reg  [15:0]   seed,
    input                seed_pending,
    input       [143:0]  energy,
    input       [127:0]  access_state,
    input                sense_framing_error,
    input                tx_framing_error,
    input                window_done,
    input                window_saturated,
    output reg           page_request,
    output reg           page_write,
    output reg  [7:0]    page_address,
    output reg  [31:0]   page_write_data,
    input                page_done,
    input       [31:0]   page_read_data,
    output reg           swap_request,
    input                swap_pending,
    input                active_page,
    input                page_valid
);

localparam [11:0] ADDRESS_ID             = 12'h000;
localparam [11:0] ADDRESS_STATUS         = 12'h001;
localparam [11:0] ADDRESS_COMMIT         = 12'h002;
localparam [11:0] ADDRESS_ACCESS_COMMAND = 12'h003;
localparam [11:0] ADDRESS_LFSR_SEED      = 12'h004;
localparam [11:0] ADDRESS_ACCESS_CONFIG  = 12'h005;
localparam [11:0] ADDRESS_SWAP           = 12'h006;
localparam [11:0] ADDRESS_PAGE_LAST      = 12'h1D8;

localparam [31:0] ID_BASE      = 32'h4B4C_0000;
localparam [15:0] SEED_RESET   = 16'hACE1;
localparam [19:0] CONFIG_RESET = {8'd8, 4'd2, 4'd10, 4'd4};

// ----------------------------------------------------------------------------
// Decode
// ----------------------------------------------------------------------------

reg          page_busy;

wire         write;
wire         page_hit;

assign write    = bus_valid & bus_write;
assign page_hit = (bus_address[11:8] == 4'h1) & (bus_address <= ADDRESS_PAGE_LAST);

wire         write_status;
wire         write_config;
wire         write_seed;
wire [7:0]   write_map;
wire [3:0]   write_threshold;

assign write_status = write & (bus_address == ADDRESS_STATUS);
assign write_config = write & (bus_address == ADDRESS_ACCESS_CONFIG);
assign write_seed   = write & (bus_address == ADDRESS_LFSR_SEED);

genvar g;

generate
    for (g = 0; g < 8; g = g + 1) begin : map_decode
        assign write_map[g] = write & (bus_address == 12'h008 + g);
    end
    for (g = 0; g < 4; g = g + 1) begin : threshold_decode
        assign write_threshold[g] = write & (bus_address == 12'h010 + g);
    end
endgenerate

// ----------------------------------------------------------------------------
// Pulses to the datapath
// ----------------------------------------------------------------------------

// SWAP takes two stages to tx_mask, as a page access does, so that a SWAP
// and a page write performed in one cycle meet a symbol boundary together.
// With one stage the SWAP took a boundary that the write missed.
reg swap_write;

always @(posedge clock) begin
    if (!reset_n) begin
        command_write  <= 1'b0;
        seed_write     <= 1'b0;
        swap_write     <= 1'b0;
        swap_request   <= 1'b0;
        commit_pending <= 1'b0;
    end else begin
        command_write  <= write & (bus_address == ADDRESS_ACCESS_COMMAND);
        seed_write     <= write_seed;
        swap_write     <= write & (bus_address == ADDRESS_SWAP) & bus_write_data[0];
        swap_request   <= swap_write;
        commit_pending <= (commit_pending & ~commit_taken) | (write & (bus_address == ADDRESS_COMMIT) & bus_write_data[0]);
    end
end

always @(posedge clock) begin
    if (write) begin
        command_data <= bus_write_data[15:0];
    end
end

// ----------------------------------------------------------------------------
// Sticky status
// ----------------------------------------------------------------------------

reg  [2:0]   sticky;
wire [2:0]   sticky_set;
wire [2:0]   sticky_clear;

assign sticky_set   = {window_done & window_saturated, tx_framing_error, sense_framing_error};
assign sticky_clear = write_status ? bus_write_data[2:0] : 3'd0;

// A new error in the cycle of its clearing write stays set.
always @(posedge clock) begin
    if (!reset_n) begin
        sticky <= 3'd0;
    end else begin
        sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
end

// ----------------------------------------------------------------------------
// Shadow settings
// ----------------------------------------------------------------------------

generate
    for (g = 0; g < 8; g = g + 1) begin : map_word
        wire        map_clock;
        reg  [23:0] entries;

        clock_gate u_gate (
            .clock        (clock),
            .enable       (write_map[g] | ~reset_n),
            .test_enable  (test_enable),
            .gated_clock  (map_clock)
        );

        always @(posedge map_clock) begin
            if (!reset_n) begin
                entries <= {8{3'd7}};
            end else begin
                entries <= {bus_write_data[30:28], bus_write_data[26:24], bus_write_data[22:20], bus_write_data[18:16], bus_write_data[14:12], bus_write_data[10:8], bus_write_data[6:4], bus_write_data[2:0]};
            end
        end

        assign shadow_map[24 * g +: 24] = entries;
    end

    for (g = 0; g < 4; g = g + 1) begin : threshold_word
        wire        threshold_clock;
        reg  [31:0] threshold;

        clock_gate u_gate (
            .clock        (clock),
            .enable       (write_threshold[g] | ~reset_n),
            .test_enable  (test_enable),
            .gated_clock  (threshold_clock)
        );

        always @(posedge threshold_clock) begin
            if (!reset_n) begin
                threshold <= 32'd0;
            end else begin
                threshold <= bus_write_data;
            end
        end

        assign shadow_threshold[32 * g +: 32] = threshold;
    end
endgenerate

wire config_clock;

clock_gate u_config_gate (
    .clock        (clock),
    .enable       (write_config | write_seed | ~reset_n),
    .test_enable  (test_enable),
    .gated_clock  (config_clock)
);

always @(posedge config_clock) begin
    if (!reset_n) begin
        shadow_config <= CONFIG_RESET;
        seed          <= SEED_RESET;
    end else begin
        if (write_config) begin
            shadow_config <= bus_write_data[19:0];
        end
        if (write_seed) begin
            seed <= bus_write_data[15:0];
        end
    end
end

// ----------------------------------------------------------------------------
// Page port
// ----------------------------------------------------------------------------

wire page_start;

assign page_start = bus_valid & page_hit;

always @(posedge clock) begin
    if (!reset_n) begin
        page_request <= 1'b0;
        page_busy    <= 1'b0;
    end else begin
        page_request <= page_start;
        page_busy    <= (page_busy & ~page_done) | page_start;
    end
end

// Entry bits 31:28 are reserved, so they are stored as zero and read as zero
always @(posedge clock) begin
    if (page_start) begin
        page_write      <= bus_write;
        page_address    <= bus_address[7:0];
        page_write_data <= {4'd0, bus_write_data[27:0]};
    end
end

// ----------------------------------------------------------------------------
// Read data and ready
// ----------------------------------------------------------------------------

reg  [31:0]  register_data;
wire [255:0] map_view;
wire [31:0]  map_selected;
wire [35:0]  energy_selected;
wire [31:0]  access_selected;

generate
    for (g = 0; g < 64; g = g + 1) begin : map_field
        assign map_view[4 * g +: 4] = {1'b0, shadow_map[3 * g +: 3]};
    end
endgenerate

assign map_selected    = map_view[32 * bus_address[2:0] +: 32];
assign energy_selected = energy[36 * bus_address[2:1] +: 36];
assign access_selected = access_state[32 * bus_address[1:0] +: 32];

always @* begin
    casez (bus_address)
        ADDRESS_ID:            register_data = ID_BASE + TAPS;
        ADDRESS_STATUS:        register_data = {24'd0, seed_pending, page_valid, active_page, swap_pending, commit_pending, sticky};
        ADDRESS_LFSR_SEED:     register_data = {16'd0, seed};
        ADDRESS_ACCESS_CONFIG: register_data = {12'd0, shadow_config};
        12'b0000_0000_1???:    register_data = map_selected;
        12'b0000_0001_00??:    register_data = shadow_threshold[32 * bus_address[1:0] +: 32];
        12'b0000_0010_0??0:    register_data = energy_selected[31:0];
        12'b0000_0010_0??1:    register_data = {28'd0, energy_selected[35:32]};
        12'b0000_0011_00??:    register_data = access_selected;
        default:               register_data = 32'd0;
    endcase
end

// Register accesses answer in the next cycle, page accesses when the page
// port is done.
always @(posedge clock) begin
    if (!reset_n) begin
        bus_ready <= 1'b0;
    end else begin
        bus_ready <= (bus_valid & ~page_hit) | (page_busy & page_done);
    end
end

always @(posedge clock) begin
    if (bus_valid & ~page_hit) begin
        bus_read_data <= bus_write ? 32'd0 : register_data;
    end else if (page_busy & page_done) begin
        bus_read_data <= page_write ? 32'd0 : page_read_data;
    end
end

endmodule
