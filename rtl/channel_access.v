// ----------------------------------------------------------------------------
// channel_access.v    Energy assessment and four Cat-4 access machines
// ----------------------------------------------------------------------------

module channel_access (
    input                clock,
    input                reset_n,
    input                test_enable,
    input                window_done,
    input       [143:0]  window_energy,
    input                window_flagged,
    input                window_framing,
    input                window_saturated,
    input       [127:0]  window_threshold,
    input       [19:0]   window_config,
    input                command_write,
    input       [15:0]   command_data,
    input                seed_write,
    input       [15:0]   seed,
    output reg           seed_pending,
    output reg  [3:0]    granted,
    output reg           result_valid,
    output reg  [3:0]    result_busy,
    output      [7:0]    result_state,
    output      [39:0]   result_backoff,
    output reg           result_flagged,
    output reg           result_framing,
    output reg           result_saturated,
    output reg  [143:0]  result_energy,
    output      [127:0]  access_state
);

localparam [1:0]  OFF     = 2'd0;
localparam [1:0]  DEFER   = 2'd1;
localparam [1:0]  BACKOFF = 2'd2;
localparam [1:0]  GRANTED = 2'd3;

localparam [63:0] SEED_OFFSET  = {16'h3333, 16'h2222, 16'h1111, 16'h0000};
localparam [63:0] LFSR_RESET   = {16'hACE1 ^ 16'h3333, 16'hACE1 ^ 16'h2222, 16'hACE1 ^ 16'h1111, 16'hACE1};
localparam [15:0] LFSR_TAPS    = 16'hB400;
localparam [9:0]  WINDOW_RESET = 10'd15;

integer k;
integer s;

// ----------------------------------------------------------------------------
// Stage 1: clear-channel assessment
// ----------------------------------------------------------------------------

reg  [3:0]  busy_next;

always @* begin
    for (k = 0; k < 4; k = k + 1) begin
        busy_next[k] = window_flagged | (window_energy[36 * k + 4 +: 32] >= window_threshold[32 * k +: 32]);
    end
end

reg         assess_valid;
reg  [3:0]  assess_busy;
reg         assess_flagged;
reg         assess_framing;
reg         assess_saturated;

always @(posedge clock) begin
    if (!reset_n) begin
        assess_valid <= 1'b0;
    end else begin
        assess_valid <= window_done;
    end
end

always @(posedge clock) begin
    if (window_done) begin
        assess_busy      <= busy_next;
        assess_flagged   <= window_flagged;
        assess_framing   <= window_framing;
        assess_saturated <= window_saturated;
    end
end

wire energy_clock;

clock_gate u_energy_gate (
    .clock        (clock),
    .enable       (window_done),
    .test_enable  (test_enable),
    .gated_clock  (energy_clock)
);

always @(posedge energy_clock) begin
    result_energy <= window_energy;
end

// ----------------------------------------------------------------------------
// Pending commands and seed
// ----------------------------------------------------------------------------

reg  [3:0]  enable_pending;
reg  [3:0]  disable_pending;
reg  [3:0]  success_pending;
reg  [3:0]  failure_pending;
reg  [15:0] seed_captured;

wire [15:0] command_set;

assign command_set = command_write ? command_data : 16'd0;

// A command or seed written in the cycle of a window end waits for the next one.
always @(posedge clock) begin
    if (!reset_n) begin
        enable_pending  <= 4'd0;
        disable_pending <= 4'd0;
        success_pending <= 4'd0;
        failure_pending <= 4'd0;
        seed_pending    <= 1'b0;
    end else begin
        enable_pending  <= (assess_valid ? 4'd0 : enable_pending) | command_set[3:0];
        disable_pending <= (assess_valid ? 4'd0 : disable_pending) | command_set[7:4];
        success_pending <= (assess_valid ? 4'd0 : success_pending) | command_set[11:8];
        failure_pending <= (assess_valid ? 4'd0 : failure_pending) | command_set[15:12];
        seed_pending    <= (assess_valid ? 1'b0 : seed_pending) | seed_write;
    end
end

// The seed is taken with its own write pulse, so that the value loaded at a
// window end and the pending flag always belong to the same write. reg_bank's
// seed register changes one cycle ahead of seed_write.
always @(posedge clock) begin
    if (seed_write) begin
        seed_captured <= seed;
    end
end

// ----------------------------------------------------------------------------
// Access parameters
// ----------------------------------------------------------------------------

wire [3:0]  cw_min;
wire [3:0]  cw_max;
wire [3:0]  defer_windows;
wire [7:0]  mcot_windows;
wire [3:0]  cw_min_exponent;
wire [3:0]  cw_max_exponent;
wire [9:0]  window_minimum;
wire [9:0]  window_maximum;
wire [3:0]  defer_target;

assign cw_min        = window_config[3:0];
assign cw_max        = window_config[7:4];
assign defer_windows = window_config[11:8];
assign mcot_windows  = window_config[19:12];

assign cw_min_exponent = (cw_min > 4'd10) ? 4'd10 : cw_min;
assign cw_max_exponent = (cw_max > 4'd10) ? 4'd10 : cw_max;
assign window_minimum  = ~(10'h3FF << cw_min_exponent);
assign window_maximum  = ~(10'h3FF << cw_max_exponent);
assign defer_target    = (defer_windows == 4'd0) ? 4'd1 : defer_windows;

// ----------------------------------------------------------------------------
// Stage 2: access machines
// ----------------------------------------------------------------------------

reg  [7:0]   state;
reg  [39:0]  backoff;
reg  [39:0]  contention_window;
reg  [15:0]  defer_count;
reg  [31:0]  occupancy;
reg  [63:0]  lfsr;

reg  [7:0]   state_next;
reg  [39:0]  backoff_next;
reg  [39:0]  contention_window_next;
reg  [15:0]  defer_count_next;
reg  [31:0]  occupancy_next;
reg  [63:0]  lfsr_next;

reg  [1:0]   machine_state;
reg  [9:0]   machine_backoff;
reg  [9:0]   machine_window;
reg  [3:0]   machine_defer;
reg  [7:0]   machine_occupancy;
reg  [9:0]   draw_bits;
reg  [15:0]  lfsr_current;
reg  [15:0]  lfsr_seeded;
reg  [3:0]   defer_incremented;
reg  [7:0]   occupancy_incremented;
reg  [9:0]   backoff_decremented;
reg  [10:0]  window_doubled;
reg  [9:0]   window_failure;
reg  [9:0]   window_released;
reg          release_any;
reg          occupancy_limit;
reg          idle;

always @* begin
    for (s = 0; s < 4; s = s + 1) begin
        machine_state     = state[2 * s +: 2];
        machine_backoff   = backoff[10 * s +: 10];
        machine_window    = contention_window[10 * s +: 10];
        machine_defer     = defer_count[4 * s +: 4];
        machine_occupancy = occupancy[8 * s +: 8];
        lfsr_current      = lfsr[16 * s +: 16];
        draw_bits         = lfsr_current[9:0];
        idle              = ~assess_busy[s];

        defer_incremented     = machine_defer + 4'd1;
        occupancy_incremented = (machine_occupancy == 8'hFF) ? 8'hFF : machine_occupancy + 8'd1;
        backoff_decremented   = machine_backoff - 10'd1;
        window_doubled        = {machine_window, 1'b1};
        window_failure        = (window_doubled > {1'b0, window_maximum}) ? window_maximum : window_doubled[9:0];
        release_any           = success_pending[s] | failure_pending[s];
        occupancy_limit       = (mcot_windows != 8'd0) & (occupancy_incremented >= mcot_windows);

        if (success_pending[s]) begin
            window_released = window_minimum;
        end else if (failure_pending[s]) begin
            window_released = window_failure;
        end else begin
            window_released = machine_window;
        end

        state_next[2 * s +: 2]              = machine_state;
        backoff_next[10 * s +: 10]          = machine_backoff;
        contention_window_next[10 * s +: 10] = machine_window;
        defer_count_next[4 * s +: 4]        = machine_defer;
        occupancy_next[8 * s +: 8]          = machine_occupancy;

        // Rules in the order of the specification, first match applies
        if (disable_pending[s]) begin
            state_next[2 * s +: 2]               = OFF;
            contention_window_next[10 * s +: 10] = window_minimum;
        end else if (machine_state == OFF) begin
            if (enable_pending[s]) begin
                state_next[2 * s +: 2]       = DEFER;
                defer_count_next[4 * s +: 4] = 4'd0;
                backoff_next[10 * s +: 10]   = draw_bits & machine_window;
            end
        end else if (machine_state == GRANTED) begin
            occupancy_next[8 * s +: 8]           = occupancy_incremented;
            contention_window_next[10 * s +: 10] = window_released;
            if (release_any | occupancy_limit) begin
                state_next[2 * s +: 2]       = DEFER;
                defer_count_next[4 * s +: 4] = 4'd0;
                backoff_next[10 * s +: 10]   = draw_bits & window_released;
            end
        end else if (machine_state == DEFER) begin
            if (!idle) begin
                defer_count_next[4 * s +: 4] = 4'd0;
            end else begin
                defer_count_next[4 * s +: 4] = defer_incremented;
                if (defer_incremented >= defer_target) begin
                    if (machine_backoff == 10'd0) begin
                        state_next[2 * s +: 2]     = GRANTED;
                        occupancy_next[8 * s +: 8] = 8'd0;
                    end else begin
                        state_next[2 * s +: 2] = BACKOFF;
                    end
                end
            end
        end else begin
            if (!idle) begin
                state_next[2 * s +: 2]       = DEFER;
                defer_count_next[4 * s +: 4] = 4'd0;
            end else begin
                backoff_next[10 * s +: 10] = backoff_decremented;
                if (backoff_decremented == 10'd0) begin
                    state_next[2 * s +: 2]     = GRANTED;
                    occupancy_next[8 * s +: 8] = 8'd0;
                end
            end
        end

        // Backoff generator, seeded in place of a step
        lfsr_seeded = seed_captured ^ SEED_OFFSET[16 * s +: 16];
        if (seed_pending) begin
            lfsr_next[16 * s +: 16] = (lfsr_seeded == 16'd0) ? 16'd1 : lfsr_seeded;
        end else begin
            lfsr_next[16 * s +: 16] = (lfsr_current >> 1) ^ (lfsr_current[0] ? LFSR_TAPS : 16'd0);
        end
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        state             <= {4{OFF}};
        backoff           <= 40'd0;
        contention_window <= {4{WINDOW_RESET}};
        defer_count       <= 16'd0;
        occupancy         <= 32'd0;
        lfsr              <= LFSR_RESET;
        granted           <= 4'd0;
    end else if (assess_valid) begin
        state             <= state_next;
        backoff           <= backoff_next;
        contention_window <= contention_window_next;
        defer_count       <= defer_count_next;
        occupancy         <= occupancy_next;
        lfsr              <= lfsr_next;
        granted[0]        <= (state_next[1:0] == GRANTED);
        granted[1]        <= (state_next[3:2] == GRANTED);
        granted[2]        <= (state_next[5:4] == GRANTED);
        granted[3]        <= (state_next[7:6] == GRANTED);
    end
end

// ----------------------------------------------------------------------------
// Window result
// ----------------------------------------------------------------------------

always @(posedge clock) begin
    if (!reset_n) begin
        result_valid <= 1'b0;
    end else begin
        result_valid <= assess_valid;
    end
end

always @(posedge clock) begin
    if (assess_valid) begin
        result_busy      <= assess_busy;
        result_flagged   <= assess_flagged;
        result_framing   <= assess_framing;
        result_saturated <= assess_saturated;
    end
end

assign result_state   = state;
assign result_backoff = backoff;

genvar g;

generate
    for (g = 0; g < 4; g = g + 1) begin : access_word
        assign access_state[32 * g +: 32] = {4'd0, defer_count[4 * g +: 4], contention_window[10 * g +: 10], backoff[10 * g +: 10], 2'd0, state[2 * g +: 2]};
    end
endgenerate

endmodule
