// ----------------------------------------------------------------------------
// kinneret_lbt.v    Subband listen-before-talk and transmit mask top
// ----------------------------------------------------------------------------

module kinneret_lbt #(
    parameter TAPS = 6
) (
    input           clk_core,
    input           rst_core_n,
    input           scan_en,
    input           test_mode,
    input   [11:0]  scan_in,
    output  [11:0]  scan_out,

    input   [31:0]  sense_tdata,
    input           sense_tvalid,
    input           sense_tuser,
    input           sense_tlast,
    output          sense_tready,

    input           clk_reg,
    input           rst_reg_n,
    input           reg_req,
    input           reg_we,
    input   [11:0]  reg_addr,
    input   [31:0]  reg_wdata,
    output          reg_ack,
    output  [31:0]  reg_rdata,

    input   [31:0]  txin_tdata,
    input           txin_tvalid,
    input           txin_tlast,
    output          txin_tready,
    output  [31:0]  txout_tdata,
    output          txout_tvalid,
    output          txout_tlast,
    input           txout_tready,
    output          status_valid,
    output  [63:0]  status_data
);

// ----------------------------------------------------------------------------
// Resets and test
// ----------------------------------------------------------------------------

wire  core_reset_n;
wire  reg_reset_n;

reset_sync u_reset_core (
    .clock        (clk_core),
    .reset_in_n   (rst_core_n),
    .reset_out_n  (core_reset_n)
);

reset_sync u_reset_reg (
    .clock        (clk_reg),
    .reset_in_n   (rst_reg_n),
    .reset_out_n  (reg_reset_n)
);

// Clock gates open in shift and test mode
wire  test_enable = scan_en | test_mode;

// Scan ports are rewired when the chains are stitched
assign scan_out = 12'd0;

// ----------------------------------------------------------------------------
// Sensing input and polyphase filter
// ----------------------------------------------------------------------------

wire          sample_valid;
wire  [9:0]   sample_i;
wire  [9:0]   sample_q;
wire  [2:0]   sample_antenna;
wire  [5:0]   sample_branch;
wire          sample_first_symbol;
wire          sample_window_end;
wire          sample_window_flagged;
wire          sample_window_framing;
wire          sense_framing_error;

sense_input #(
    .TAPS  (TAPS)
) u_sense_input (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .sense_tdata            (sense_tdata),
    .sense_tvalid           (sense_tvalid),
    .sense_tuser            (sense_tuser),
    .sense_tlast            (sense_tlast),
    .sense_tready           (sense_tready),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_antenna         (sample_antenna),
    .sample_branch          (sample_branch),
    .sample_first_symbol    (sample_first_symbol),
    .sample_window_end      (sample_window_end),
    .sample_window_flagged  (sample_window_flagged),
    .sample_window_framing  (sample_window_framing),
    .framing_error          (sense_framing_error)
);

wire          fir_valid;
wire  [15:0]  fir_i;
wire  [15:0]  fir_q;
wire          fir_window_end;
wire          fir_window_flagged;
wire          fir_window_framing;

pfb_fir #(
    .TAPS  (TAPS)
) u_pfb_fir (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_antenna         (sample_antenna),
    .sample_branch          (sample_branch),
    .sample_first_symbol    (sample_first_symbol),
    .sample_window_end      (sample_window_end),
    .sample_window_flagged  (sample_window_flagged),
    .sample_window_framing  (sample_window_framing),
    .fir_valid              (fir_valid),
    .fir_i                  (fir_i),
    .fir_q                  (fir_q),
    .fir_window_end         (fir_window_end),
    .fir_window_flagged     (fir_window_flagged),
    .fir_window_framing     (fir_window_framing)
);

// ----------------------------------------------------------------------------
// FFT and bin power
// ----------------------------------------------------------------------------

wire          bin_valid;
wire  [18:0]  bin_i;
wire  [18:0]  bin_q;
wire  [5:0]   bin_index;
wire          bin_window_end;
wire          bin_window_flagged;
wire          bin_window_framing;

fft64 u_fft64 (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .fir_valid              (fir_valid),
    .fir_i                  (fir_i),
    .fir_q                  (fir_q),
    .fir_window_end         (fir_window_end),
    .fir_window_flagged     (fir_window_flagged),
    .fir_window_framing     (fir_window_framing),
    .bin_valid              (bin_valid),
    .bin_i                  (bin_i),
    .bin_q                  (bin_q),
    .bin_index              (bin_index),
    .bin_window_end         (bin_window_end),
    .bin_window_flagged     (bin_window_flagged),
    .bin_window_framing     (bin_window_framing)
);

wire          power_valid;
wire  [31:0]  power;
wire  [5:0]   power_index;
wire          power_window_end;
wire          power_window_flagged;
wire          power_window_framing;

bin_power u_bin_power (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .bin_valid              (bin_valid),
    .bin_i                  (bin_i),
    .bin_q                  (bin_q),
    .bin_index              (bin_index),
    .bin_window_end         (bin_window_end),
    .bin_window_flagged     (bin_window_flagged),
    .bin_window_framing     (bin_window_framing),
    .power_valid            (power_valid),
    .power                  (power),
    .power_index            (power_index),
    .power_window_end       (power_window_end),
    .power_window_flagged   (power_window_flagged),
    .power_window_framing   (power_window_framing)
);

// ----------------------------------------------------------------------------
// Detection and status
// ----------------------------------------------------------------------------

wire           commit_pending;
wire  [191:0]  shadow_map;
wire  [127:0]  shadow_threshold;
wire  [19:0]   shadow_config;
wire           commit_taken;
wire           window_done;
wire  [143:0]  window_energy;
wire           window_flagged;
wire           window_framing;
wire           window_saturated;
wire  [127:0]  window_threshold;
wire  [19:0]   window_config;

subband_energy u_subband_energy (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (test_enable),
    .power_valid            (power_valid),
    .power                  (power),
    .power_index            (power_index),
    .power_window_end       (power_window_end),
    .power_window_flagged   (power_window_flagged),
    .power_window_framing   (power_window_framing),
    .commit_pending         (commit_pending),
    .shadow_map             (shadow_map),
    .shadow_threshold       (shadow_threshold),
    .shadow_config          (shadow_config),
    .commit_taken           (commit_taken),
    .window_done            (window_done),
    .window_energy          (window_energy),
    .window_flagged         (window_flagged),
    .window_framing         (window_framing),
    .window_saturated       (window_saturated),
    .window_threshold       (window_threshold),
    .window_config          (window_config)
);

wire           command_write;
wire  [15:0]   command_data;
wire           seed_write;
wire  [15:0]   seed;
wire           seed_pending;
wire  [3:0]    granted;
wire           result_valid;
wire  [3:0]    result_busy;
wire  [7:0]    result_state;
wire  [39:0]   result_backoff;
wire           result_flagged;
wire           result_framing;
wire           result_saturated;
wire  [143:0]  result_energy;
wire  [127:0]  access_state;

channel_access u_channel_access (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (test_enable),
    .window_done            (window_done),
    .window_energy          (window_energy),
    .window_flagged         (window_flagged),
    .window_framing         (window_framing),
    .window_saturated       (window_saturated),
    .window_threshold       (window_threshold),
    .window_config          (window_config),
    .command_write          (command_write),
    .command_data           (command_data),
    .seed_write             (seed_write),
    .seed                   (seed),
    .seed_pending           (seed_pending),
    .granted                (granted),
    .result_valid           (result_valid),
    .result_busy            (result_busy),
    .result_state           (result_state),
    .result_backoff         (result_backoff),
    .result_flagged         (result_flagged),
    .result_framing         (result_framing),
    .result_saturated       (result_saturated),
    .result_energy          (result_energy),
    .access_state           (access_state)
);

wire  [143:0]  energy;

status_output u_status_output (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (test_enable),
    .result_valid           (result_valid),
    .result_busy            (result_busy),
    .result_state           (result_state),
    .result_backoff         (result_backoff),
    .result_flagged         (result_flagged),
    .result_framing         (result_framing),
    .result_saturated       (result_saturated),
    .result_energy          (result_energy),
    .status_valid           (status_valid),
    .status_data            (status_data),
    .energy                 (energy)
);

// ----------------------------------------------------------------------------
// Transmit mask
// ----------------------------------------------------------------------------

wire           page_request;
wire           page_write;
wire  [7:0]    page_address;
wire  [31:0]   page_write_data;
wire           page_done;
wire  [31:0]   page_read_data;
wire           swap_request;
wire           swap_pending;
wire           active_page;
wire           page_valid;
wire           tx_framing_error;

tx_mask u_tx_mask (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (test_enable),
    .txin_tdata             (txin_tdata),
    .txin_tvalid            (txin_tvalid),
    .txin_tlast             (txin_tlast),
    .txin_tready            (txin_tready),
    .txout_tdata            (txout_tdata),
    .txout_tvalid           (txout_tvalid),
    .txout_tlast            (txout_tlast),
    .txout_tready           (txout_tready),
    .granted                (granted),
    .page_request           (page_request),
    .page_write             (page_write),
    .page_address           (page_address),
    .page_write_data        (page_write_data),
    .page_done              (page_done),
    .page_read_data         (page_read_data),
    .swap_request           (swap_request),
    .swap_pending           (swap_pending),
    .active_page            (active_page),
    .page_valid             (page_valid),
    .tx_framing_error       (tx_framing_error)
);

// ----------------------------------------------------------------------------
// Register port, bridge and register bank
// ----------------------------------------------------------------------------

wire           request_level;
wire           request_write;
wire  [11:0]   request_address;
wire  [31:0]   request_write_data;
wire           acknowledge_level;
wire  [31:0]   response_read_data;

reg_port u_reg_port (
    .clock                  (clk_reg),
    .reset_n                (reg_reset_n),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .request_level          (request_level),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .core_reset_n           (rst_core_n),
    .acknowledge_level      (acknowledge_level),
    .response_read_data     (response_read_data)
);

wire           bus_valid;
wire           bus_write;
wire  [11:0]   bus_address;
wire  [31:0]   bus_write_data;
wire           bus_ready;
wire  [31:0]   bus_read_data;

reg_bridge u_reg_bridge (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .request_level          (request_level),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .acknowledge_level      (acknowledge_level),
    .response_read_data     (response_read_data),
    .bus_valid              (bus_valid),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data),
    .bus_ready              (bus_ready),
    .bus_read_data          (bus_read_data)
);

reg_bank #(
    .TAPS  (TAPS)
) u_reg_bank (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (test_enable),
    .bus_valid              (bus_valid),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data),
    .bus_ready              (bus_ready),
    .bus_read_data          (bus_read_data),
    .shadow_map             (shadow_map),
    .shadow_threshold       (shadow_threshold),
    .shadow_config          (shadow_config),
    .commit_pending         (commit_pending),
    .commit_taken           (commit_taken),
    .command_write          (command_write),
    .command_data           (command_data),
    .seed_write             (seed_write),
    .seed                   (seed),
    .seed_pending           (seed_pending),
    .energy                 (energy),
    .access_state           (access_state),
    .sense_framing_error    (sense_framing_error),
    .tx_framing_error       (tx_framing_error),
    .window_done            (window_done),
    .window_saturated       (window_saturated),
    .page_request           (page_request),
    .page_write             (page_write),
    .page_address           (page_address),
    .page_write_data        (page_write_data),
    .page_done              (page_done),
    .page_read_data         (page_read_data),
    .swap_request           (swap_request),
    .swap_pending           (swap_pending),
    .active_page            (active_page),
    .page_valid             (page_valid)
);

endmodule
