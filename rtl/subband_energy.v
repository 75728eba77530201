// ----------------------------------------------------------------------------
// subband_energy.v    Subband energy accumulators and committed settings
// ----------------------------------------------------------------------------

module subband_energy (
    input                clock,
    input                reset_n,
    input                test_enable,
    input                power_valid,
    input       [31:0]   power,
    input       [5:0]    power_index,
    input                power_window_end,
    input                power_window_flagged,
    input                power_window_framing,
    input                commit_pending,
    input       [191:0]  shadow_map,
    input       [127:0]  shadow_threshold,
    input       [19:0]   shadow_config,
    output               commit_taken,
    output reg           window_done,
    output      [143:0]  window_energy,
    output reg           window_flagged,
    output reg           window_framing,
    output               window_saturated,
    output reg  [127:0]  window_threshold,
    output reg  [19:0]   window_config
);

localparam [191:0] MAP_RESET    = {64{3'd7}};
localparam [19:0]  CONFIG_RESET = {8'd8, 4'd2, 4'd10, 4'd4};

// ----------------------------------------------------------------------------
// Window boundary
// ----------------------------------------------------------------------------

reg  window_open;

wire last_bin;

assign last_bin = power_valid & power_window_end;

always @(posedge clock) begin
    if (!reset_n) begin
        window_open <= 1'b0;
    end else if (power_valid) begin
        window_open <= ~power_window_end;
    end
end

// A commit loads at the edge that ends a window's last bin, or at any edge
// between windows, so the next first bin already sees the new set.
assign commit_taken = commit_pending & (power_valid ? power_window_end : ~window_open);

// ----------------------------------------------------------------------------
// Active settings
// ----------------------------------------------------------------------------

wire active_clock;

clock_gate u_active_gate (
    .clock        (clock),
    .enable       (commit_taken | ~reset_n),
    .test_enable  (test_enable),
    .gated_clock  (active_clock)
);

reg  [191:0]  map_active;
reg  [127:0]  threshold_active;
reg  [19:0]   config_active;

always @(posedge active_clock) begin
    if (!reset_n) begin
        map_active       <= MAP_RESET;
        threshold_active <= 128'd0;
        config_active    <= CONFIG_RESET;
    end else begin
        map_active       <= shadow_map;
        threshold_active <= shadow_threshold;
        config_active    <= shadow_config;
    end
end

// Thresholds and access parameters of the window that has just ended stay
// here for channel access, because the next window may already run on a
// newly committed set.
wire window_clock;

clock_gate u_window_gate (
    .clock        (clock),
    .enable       (last_bin | ~reset_n),
    .test_enable  (test_enable),
    .gated_clock  (window_clock)
);

always @(posedge window_clock) begin
    if (!reset_n) begin
        window_threshold <= 128'd0;
        window_config    <= CONFIG_RESET;
    end else begin
        window_threshold <= threshold_active;
        window_config    <= config_active;
    end
end

// ----------------------------------------------------------------------------
// Accumulator update
// ----------------------------------------------------------------------------

// Select, add, saturate and clear stay in this one cycle. Every subband adds
// the bin while the map lookup and the first-bin clear run in parallel and
// only pick the result at the end, which keeps both off the carry path.
reg  [143:0]  energy_accumulator;
reg           saturation_seen;

wire [2:0]    bin_subband;

assign bin_subband = map_active[3 * power_index +: 3];

reg  [143:0]  accumulator_next;
reg  [3:0]    accumulator_saturates;
reg  [35:0]   feedback;
reg  [36:0]   sum;
reg  [35:0]   saturated_sum;
reg           selected;

integer s;

always @* begin
    for (s = 0; s < 4; s = s + 1) begin
        feedback = energy_accumulator[36 * s +: 36];
        sum = {1'b0, feedback} + {5'd0, power};
        saturated_sum = sum[35:0] | {36{sum[36]}};
        selected = (bin_subband == s[2:0]);
        if (!window_open) begin
            accumulator_next[36 * s +: 36] = selected ? {4'd0, power} : 36'd0;
            accumulator_saturates[s] = 1'b0;
        end else begin
            accumulator_next[36 * s +: 36] = selected ? saturated_sum : feedback;
            accumulator_saturates[s] = selected & sum[36];
        end
    end
end

always @(posedge clock) begin
    if (power_valid) begin
        energy_accumulator <= accumulator_next;
        saturation_seen    <= (window_open & saturation_seen) | (|accumulator_saturates);
    end
end

// ----------------------------------------------------------------------------
// Window result
// ----------------------------------------------------------------------------

// The totals are read from the accumulators in the cycle after the last bin.
assign window_energy    = energy_accumulator;
assign window_saturated = saturation_seen;

always @(posedge clock) begin
    if (last_bin) begin
        window_flagged <= power_window_flagged;
        window_framing <= power_window_framing;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        window_done <= 1'b0;
    end else begin
        window_done <= last_bin;
    end
end

endmodule
