// ----------------------------------------------------------------------------
// kinneret_lbt_tb.sv    Self-checking top-level testbench of Kinneret-LBT
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module kinneret_lbt_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam int          SYMBOL_SAMPLES      = 512;
localparam int          TX_SUBCARRIERS      = 2604;
localparam int          TX_PRBS             = 217;
localparam int          LATENCY_BOUND       = 96;
localparam int          SENSE_DEPTH         = 65536;
localparam int          WRITE_DEPTH         = 4096;
localparam int          WINDOW_DEPTH        = 1024;
localparam int          TX_DEPTH            = 65536;
localparam int          SWEEP_TRIALS        = 16;
localparam int          BOUNDARY_SLACK      = 3;

localparam bit [11:0]   ADDRESS_ID          = 12'h000;
localparam bit [11:0]   ADDRESS_STATUS      = 12'h001;
localparam bit [11:0]   ADDRESS_COMMIT      = 12'h002;
localparam bit [11:0]   ADDRESS_COMMAND     = 12'h003;
localparam bit [11:0]   ADDRESS_CONFIG      = 12'h005;
localparam bit [11:0]   ADDRESS_SWAP        = 12'h006;
localparam bit [11:0]   ADDRESS_MAP         = 12'h008;
localparam bit [11:0]   ADDRESS_THRESHOLD   = 12'h010;
localparam bit [11:0]   ADDRESS_ENERGY      = 12'h020;
localparam bit [11:0]   ADDRESS_STATE       = 12'h030;
localparam bit [11:0]   ADDRESS_PAGE        = 12'h100;

localparam bit [31:0]   ID_BASE             = 32'h4B4C_0000;
localparam bit [31:0]   CONFIG_RESET        = 32'h0000_82A4;

localparam int          GAP_NONE            = 0;
localparam int          GAP_LOAD925         = 1;
localparam int          GAP_RANDOM          = 2;

localparam int          SOURCE_FILE         = 0;
localparam int          SOURCE_IDLE         = 1;
localparam int          SOURCE_REPEAT       = 2;

localparam int          EXPECT_MODEL        = 0;
localparam int          EXPECT_MIRROR       = 1;

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------

real   period_ns;
real   reg_period_ns;
string test_name;

bit    clk_core;
bit    clk_reg;
logic  rst_core_n;
logic  rst_reg_n;

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    reg_period_ns = 4.0;
end

// The core clock splits its period on the 1 ps grid, so 0.941 ns stays exact.
initial begin
    realtime high_ns;
    clk_core = 1'b0;
    #0.5;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
        clk_core = 1'b1;
        #(high_ns);
        clk_core = 1'b0;
        #(period_ns - high_ns);
    end
end

// Register clock starts at an offset that is no multiple of the core period
initial begin
    clk_reg = 1'b0;
    #1.737;
    forever begin
        clk_reg = 1'b1;
        #(reg_period_ns / 2.0);
        clk_reg = 1'b0;
        #(reg_period_ns / 2.0);
    end
end

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

logic [31:0]  sense_tdata;
logic         sense_tvalid;
logic         sense_tuser;
logic         sense_tlast;
wire          sense_tready;

logic         reg_req;
logic         reg_we;
logic [11:0]  reg_addr;
logic [31:0]  reg_wdata;
wire          reg_ack;
wire  [31:0]  reg_rdata;

logic [31:0]  txin_tdata;
logic         txin_tvalid;
logic         txin_tlast;
wire          txin_tready;
wire  [31:0]  txout_tdata;
wire          txout_tvalid;
wire          txout_tlast;
logic         txout_tready;

wire          status_valid;
wire  [63:0]  status_data;

logic         scan_en;
logic         test_mode;
logic [11:0]  scan_in;
wire  [11:0]  scan_out;

kinneret_lbt dut (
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

initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 12'h000;
end

// ----------------------------------------------------------------------------
// Failure and watchdog
// ----------------------------------------------------------------------------

longint core_cycle;
longint watchdog_cycles;
bit     core_in_reset;
bit     monitors_armed;

function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, core_cycle, $realtime);
    $error("%s", reason);
    $finish;
endfunction

initial begin
    core_cycle      = 0;
    watchdog_cycles = 400000;
    monitors_armed  = 1'b0;
end

always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_cycles)
        fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
end

task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
endtask

// ----------------------------------------------------------------------------
// Vector files
// ----------------------------------------------------------------------------

bit [23:0]   sense_vectors   [0:SENSE_DEPTH-1];
bit [63:0]   write_vectors   [0:WRITE_DEPTH-1];
bit [207:0]  window_vectors  [0:WINDOW_DEPTH-1];
bit [35:0]   tx_vectors      [0:TX_DEPTH-1];
bit [35:0]   tx_expect       [0:TX_DEPTH-1];
bit [31:0]   page_vectors    [0:255];
bit [3:0]    granted_vector  [0:0];

int          sense_length;
int          write_length;
int          window_length;
int          tx_length;
int          tx_expect_length;

function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
endfunction

task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
        fail({"vector file missing: ", path});
    $fclose(handle);
endtask

task automatic load_sense_case(string name);
    string path;
    path = case_file(name, "sense.hex");
    require_file(path);
    for (int k = 0; k < SENSE_DEPTH; k++)
        sense_vectors[k] = 24'hFF_FFFF;
    $readmemh(path, sense_vectors);
    sense_length = 0;
    while (sense_length < SENSE_DEPTH && sense_vectors[sense_length] != 24'hFF_FFFF)
        sense_length++;
    if (sense_length == 0 || sense_length == SENSE_DEPTH)
        fail({"unusable sample count in ", path});

    path = case_file(name, "writes.hex");
    require_file(path);
    for (int k = 0; k < WRITE_DEPTH; k++)
        write_vectors[k] = '1;
    $readmemh(path, write_vectors);
    write_length = 0;
    while (write_length < WRITE_DEPTH && write_vectors[write_length] != '1)
        write_length++;
    if (write_length == WRITE_DEPTH)
        fail({"write list without end line in ", path});

    path = case_file(name, "windows.hex");
    require_file(path);
    for (int k = 0; k < WINDOW_DEPTH; k++)
        window_vectors[k] = '1;
    $readmemh(path, window_vectors);
    window_length = 0;
    while (window_length < WINDOW_DEPTH && window_vectors[window_length] != '1)
        window_length++;
    if (window_length == 0 || window_length == WINDOW_DEPTH)
        fail({"unusable window list in ", path});

    $display("case %s: %0d samples, %0d writes, %0d windows", name, sense_length, write_length, window_length);
endtask

task automatic load_tx_case(string name);
    string path;
    path = case_file(name, "page.hex");
    require_file(path);
    for (int k = 0; k < 256; k++)
        page_vectors[k] = 32'h0;
    $readmemh(path, page_vectors);

    path = case_file(name, "granted.hex");
    require_file(path);
    $readmemh(path, granted_vector);

    path = case_file(name, "tx_in.hex");
    require_file(path);
    for (int k = 0; k < TX_DEPTH; k++)
        tx_vectors[k] = '1;
    $readmemh(path, tx_vectors);
    tx_length = 0;
    while (tx_length < TX_DEPTH && tx_vectors[tx_length] != '1)
        tx_length++;

    path = case_file(name, "tx_expect.hex");
    require_file(path);
    for (int k = 0; k < TX_DEPTH; k++)
        tx_expect[k] = '1;
    $readmemh(path, tx_expect);
    tx_expect_length = 0;
    while (tx_expect_length < TX_DEPTH && tx_expect[tx_expect_length] != '1)
        tx_expect_length++;

    if (tx_length == 0 || tx_length != tx_expect_length)
        fail($sformatf("TX case %s has %0d input and %0d expected beats", name, tx_length, tx_expect_length));
    $display("case %s: %0d subcarriers, granted pattern %h", name, tx_length, granted_vector[0]);
endtask

// ----------------------------------------------------------------------------
// Register port requester
// ----------------------------------------------------------------------------

typedef struct packed {
    bit         write;
    bit [11:0]  address;
    bit [31:0]  data;
} register_request_t;

register_request_t  register_queue [$];
bit [31:0]          register_result   [0:65535];
bit                 register_aborted  [0:65535];
int                 register_issued;
int                 register_done;
bit                 register_busy;
int                 register_ticket;
int                 register_wait_cycles;
bit                 register_ack_previous;
bit                 core_reset_previous;

initial begin
    register_issued = 0;
    register_done   = 0;
    register_busy   = 1'b0;
    reg_req         = 1'b0;
    reg_we          = 1'b0;
    reg_addr        = 12'h000;
    reg_wdata       = 32'h0;
end

// The requester holds reg_req high after an acknowledge when the next
// request is queued, with the new address and data in that same cycle.
always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
        if (reg_ack && monitors_armed)
            fail("reg_ack high while the register domain is in reset");
        if (register_busy) begin
            register_aborted[register_ticket[15:0]] = 1'b1;
            register_result[register_ticket[15:0]]  = 32'hDEAD_DEAD;
            register_done = register_done + 1;
            register_busy = 1'b0;
        end
        reg_req <= 1'b0;
    end else begin
        if (reg_ack && !register_ack_previous && core_reset_previous && !rst_core_n && monitors_armed)
            fail("reg_ack rose while the core is in reset");
        if (reg_ack) begin
            if (register_ack_previous)
                fail("reg_ack high for more than one clk_reg cycle");
            if (!register_busy)
                fail("reg_ack without a request");
            register_result[register_ticket[15:0]]  = reg_rdata;
            register_aborted[register_ticket[15:0]] = 1'b0;
            register_done      = register_done + 1;
            register_busy      = 1'b0;
        end
        if (!register_busy && register_queue.size() > 0) begin
            register_request_t request;
            request = register_queue.pop_front();
            reg_req   <= 1'b1;
            reg_we    <= request.write;
            reg_addr  <= request.address;
            reg_wdata <= request.data;
            register_busy        = 1'b1;
            register_ticket      = register_done;
            register_wait_cycles = 0;
        end else if (!register_busy) begin
            reg_req <= 1'b0;
        end else begin
            register_wait_cycles = register_wait_cycles + 1;
            if (register_wait_cycles > 400 && !core_in_reset)
                fail($sformatf("register access to %h not acknowledged", reg_addr));
        end
    end
    register_ack_previous = reg_ack;
    core_reset_previous   = !rst_core_n;
end

// Core cycles in which reg_req and reg_ack were last seen to rise. Edges of
// the two clocks can meet in one time step, so either may read one late.
longint  request_rise_cycle;
longint  ack_rise_cycle;
bit      request_level_core;
bit      ack_level_core;

initial begin
    request_rise_cycle = 0;
    ack_rise_cycle     = 0;
    request_level_core = 1'b0;
    ack_level_core     = 1'b0;
end

always @(posedge clk_core) begin
    if (reg_req && !request_level_core)
        request_rise_cycle = core_cycle;
    if (reg_ack && !ack_level_core)
        ack_rise_cycle = core_cycle;
    request_level_core = reg_req;
    ack_level_core     = reg_ack;
end

function automatic int register_push(bit write, bit [11:0] address, bit [31:0] data);
    register_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    register_queue.push_back(request);
    register_issued = register_issued + 1;
    return register_issued - 1;
endfunction

task automatic register_wait(int ticket);
    wait (register_done > ticket);
endtask

task automatic register_write(bit [11:0] address, bit [31:0] data);
    int ticket;
    ticket = register_push(1'b1, address, data);
    register_wait(ticket);
endtask

task automatic register_read(bit [11:0] address, output bit [31:0] data);
    int ticket;
    ticket = register_push(1'b0, address, data);
    register_wait(ticket);
    data = register_result[ticket[15:0]];
    if (register_aborted[ticket[15:0]])
        fail($sformatf("register read of %h aborted", address));
endtask

task automatic register_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
endtask

task automatic register_drain();
    wait (register_done == register_issued);
endtask

// ----------------------------------------------------------------------------
// Sensing driver
// ----------------------------------------------------------------------------

int      sense_source;
int      sense_gap_mode;
bit      sense_enable;
int      sense_pointer;
int      sense_stop;
longint  sense_accepted;
longint  sense_stall_cycles;
longint  sense_low_cycles;
longint  sense_first_cycle;
longint  sense_last_cycle;
int      gap_phase;
int      gap_slots [3];
bit [31:0] gap_lfsr;

initial begin
    sense_source       = SOURCE_FILE;
    sense_gap_mode     = GAP_NONE;
    sense_enable       = 1'b0;
    sense_pointer      = 0;
    sense_stop         = 0;
    sense_accepted     = 0;
    sense_stall_cycles = 0;
    sense_low_cycles   = 0;
    sense_first_cycle  = -1;
    sense_last_cycle   = -1;
    gap_phase          = 0;
    gap_lfsr           = 32'h1357_9BDF;
    sense_tvalid       = 1'b0;
    sense_tdata        = 32'h0;
    sense_tuser        = 1'b0;
    sense_tlast        = 1'b0;
end

// Idle source: zero samples in windows of one symbol. Repeat source: one
// symbol with a DC offset, repeated in windows of two symbols.
function automatic bit [21:0] sense_sample(int index);
    int position;
    int i_value;
    int q_value;
    position = index % SYMBOL_SAMPLES;
    if (sense_source == SOURCE_FILE)
        return sense_vectors[index][21:0];
    if (sense_source == SOURCE_IDLE)
        return {position == SYMBOL_SAMPLES - 1, position == 0, 20'h0};
    i_value = (position * 37) % 200 - 60;
    q_value = (position * 53) % 180 - 60;
    return {(index % (2 * SYMBOL_SAMPLES)) == 2 * SYMBOL_SAMPLES - 1, position == 0, 10'(q_value), 10'(i_value)};
endfunction

function automatic bit [31:0] lfsr_step(bit [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
endfunction

// Load of 92.5 %: three gaps in every 40 cycles at shuffled positions
function automatic bit sense_gap();
    bit gap;
    if (sense_gap_mode == GAP_NONE)
        return 1'b0;
    if (sense_gap_mode == GAP_RANDOM) begin
        gap_lfsr = lfsr_step(gap_lfsr);
        return gap_lfsr[1:0] == 2'b00;
    end
    if (gap_phase == 0) begin
        for (int k = 0; k < 3; k++) begin
            bit taken;
            do begin
                gap_lfsr     = lfsr_step(gap_lfsr);
                gap_slots[k] = int'(gap_lfsr[15:0]) % 40;
                taken        = 1'b0;
                for (int m = 0; m < k; m++)
                    if (gap_slots[m] == gap_slots[k])
                        taken = 1'b1;
            end while (taken);
        end
    end
    gap = (gap_phase == gap_slots[0]) || (gap_phase == gap_slots[1]) || (gap_phase == gap_slots[2]);
    gap_phase = (gap_phase + 1) % 40;
    return gap;
endfunction

always @(posedge clk_core) begin
    bit [21:0] sample;
    if (sense_tvalid && sense_tready) begin
        sample = sense_sample(sense_pointer);
        sense_mirror(sample, core_cycle);
        sense_accepted = sense_accepted + 1;
        if (sense_first_cycle < 0)
            sense_first_cycle = core_cycle;
        sense_last_cycle = core_cycle;
        sense_pointer    = sense_pointer + 1;
    end
    if (sense_tvalid && !sense_tready)
        sense_stall_cycles = sense_stall_cycles + 1;
    if (!sense_tready && !core_in_reset)
        sense_low_cycles = sense_low_cycles + 1;

    if (sense_tvalid && !sense_tready) begin
        // hold the offered beat
    end else if (sense_enable && sense_pointer < sense_stop && !sense_gap()) begin
        sample = sense_sample(sense_pointer);
        sense_tvalid <= 1'b1;
        sense_tdata  <= {6'h2A, sample[19:10], 6'h15, sample[9:0]};
        sense_tuser  <= sample[20];
        sense_tlast  <= sample[21];
    end else begin
        sense_tvalid <= 1'b0;
        sense_tdata  <= 32'hA5A5_5A5A;
        sense_tuser  <= 1'b1;
        sense_tlast  <= 1'b1;
    end
end

// ----------------------------------------------------------------------------
// Sensing alignment mirror and window latency
// ----------------------------------------------------------------------------

// Follows the specification's marker rules to know when each window ends at
// the port. A window completed with zero samples ends when its last zero
// would have been accepted, one zero a cycle.
bit      mirror_aligned;
int      mirror_count;
longint  window_end_cycles [$];
int      window_ends;
int      latency_max;
int      framing_events;

function automatic void sense_mirror_reset();
    mirror_aligned = 1'b0;
    mirror_count   = 0;
    window_end_cycles.delete();
endfunction

function automatic void sense_mirror(bit [21:0] sample, longint cycle);
    bit      tuser;
    bit      tlast;
    int      fill;
    tuser     = sample[20];
    tlast     = sample[21];
    fill      = 0;
    if (!mirror_aligned) begin
        if (!tuser)
            return;
        mirror_aligned = 1'b1;
        mirror_count   = 0;
    end else if (tuser && mirror_count != 0) begin
        fill           = SYMBOL_SAMPLES - mirror_count;
        mirror_count   = 0;
        framing_events = framing_events + 1;
    end else if (!tuser && mirror_count == 0) begin
        framing_events = framing_events + 1;
    end
    if (tlast) begin
        if (mirror_count != SYMBOL_SAMPLES - 1) begin
            fill           = fill + SYMBOL_SAMPLES - 1 - mirror_count;
            framing_events = framing_events + 1;
        end
        window_end_cycles.push_back(cycle + longint'(fill));
        window_ends  = window_ends + 1;
        mirror_count = 0;
    end else begin
        mirror_count = (mirror_count + 1) % SYMBOL_SAMPLES;
    end
endfunction

// ----------------------------------------------------------------------------
// Status monitor
// ----------------------------------------------------------------------------

bit          case_active;
int          case_beat_base;
int          beat_count;
bit [63:0]   last_status;
bit [3:0]    granted_now;

initial begin
    case_active    = 1'b0;
    case_beat_base = 0;
    beat_count     = 0;
    last_status    = 64'h0;
    granted_now    = 4'h0;
    latency_max    = 0;
    window_ends    = 0;
    framing_events = 0;
    sense_mirror_reset();
end

always @(posedge clk_core) begin
    if (status_valid && monitors_armed) begin
        longint reference;
        int     latency;
        if (window_end_cycles.size() == 0)
            fail($sformatf("status beat %h without a window end at the input", status_data));
        reference = window_end_cycles.pop_front();
        latency   = int'(core_cycle - reference);
        if (latency > latency_max)
            latency_max = latency;
        if (latency > LATENCY_BOUND)
            fail($sformatf("window latency %0d cycles exceeds %0d", latency, LATENCY_BOUND));
        if (case_active) begin
            int index;
            index = beat_count - case_beat_base;
            if (index >= window_length)
                fail($sformatf("status beat %h beyond the %0d expected windows", status_data, window_length));
            if (status_data !== window_vectors[index][207:144])
                fail($sformatf("window %0d status %h, expected %h", index, status_data, window_vectors[index][207:144]));
        end
        last_status = status_data;
        granted_now = status_data[7:4];
        beat_count  = beat_count + 1;
    end
end

// ----------------------------------------------------------------------------
// Reset monitor
// ----------------------------------------------------------------------------

// Port handshake flops are cleared by the reset itself, so nothing may be
// accepted or presented at any edge while the core is in reset. Outputs are
// judged only once the first reset has acted.
always @(posedge clk_core) begin
    if (!rst_core_n && monitors_armed) begin
        if (sense_tready)
            fail("sense_tready high while the core is in reset");
        if (txin_tready)
            fail("txin_tready high while the core is in reset");
        if (txout_tvalid)
            fail("txout_tvalid high while the core is in reset");
        if (status_valid)
            fail("status_valid high while the core is in reset");
    end
end

// ----------------------------------------------------------------------------
// TX driver
// ----------------------------------------------------------------------------

int         tx_expect_mode;
bit         tx_enable;
int         tx_pointer;
int         tx_stop;
int         tx_valid_mode;
int         tx_ready_mode;
bit [31:0]  tx_lfsr;
longint     tx_in_count;
longint     tx_out_count;
longint     tx_nonzero_count;
longint     tx_accept_cycle;
int         tx_mirror_mismatches;
bit         tx_check;
bit [32:0]  tx_expected_queue [$];

initial begin
    tx_expect_mode       = EXPECT_MIRROR;
    tx_enable            = 1'b0;
    tx_pointer           = 0;
    tx_stop              = 0;
    tx_valid_mode        = 0;
    tx_ready_mode        = 0;
    tx_lfsr              = 32'hC0FF_EE11;
    tx_in_count          = 0;
    tx_out_count         = 0;
    tx_nonzero_count     = 0;
    tx_accept_cycle      = 0;
    tx_mirror_mismatches = 0;
    tx_check             = 1'b1;
    txin_tvalid          = 1'b0;
    txin_tdata           = 32'h0;
    txin_tlast           = 1'b0;
    txout_tready         = 1'b1;
end

// Gap pattern of the TX input
function automatic bit tx_valid_gap(longint cycle);
    case (tx_valid_mode)
        0:       return 1'b0;
        1:       return (cycle % 17) == 5 || (cycle % 53) < 3;
        2: begin
            tx_lfsr = lfsr_step(tx_lfsr);
            return tx_lfsr[2:0] < 3'd2;
        end
        default: return 1'b0;
    endcase
endfunction

// Backpressure on the TX output. The sweep changes its period and low
// length every 1,500 cycles. Each period is prime to the 12-subcarrier PRB,
// so the low cycles walk across every position of a PRB and its edges.
function automatic bit tx_ready_pattern(longint cycle);
    int periods [8] = '{13, 25, 37, 41, 29, 7, 97, 19};
    int lows    [8] = '{1, 2, 5, 9, 3, 1, 14, 6};
    int step;
    case (tx_ready_mode)
        0:       return 1'b1;
        1: begin
            step = int'((cycle / 1500) % 8);
            return int'(cycle % longint'(periods[step])) >= lows[step];
        end
        2: begin
            tx_lfsr = lfsr_step(tx_lfsr);
            return tx_lfsr[7:0] > 8'd100;
        end
        default: return 1'b1;
    endcase
endfunction

always @(posedge clk_core) begin
    if (txin_tvalid && txin_tready) begin
        tx_accept(tx_pointer);
        tx_pointer      = tx_pointer + 1;
        tx_in_count     = tx_in_count + 1;
        tx_accept_cycle = core_cycle;
    end

    if (txin_tvalid && !txin_tready) begin
        // hold the offered beat
    end else if (tx_enable && tx_pointer < tx_stop && !tx_valid_gap(core_cycle)) begin
        txin_tvalid <= 1'b1;
        txin_tdata  <= tx_vectors[tx_pointer][31:0];
        txin_tlast  <= tx_vectors[tx_pointer][32];
    end else begin
        txin_tvalid <= 1'b0;
        txin_tdata  <= 32'h5A5A_A5A5;
        txin_tlast  <= 1'b1;
    end

    txout_tready <= tx_ready_pattern(core_cycle + 1);
end

// ----------------------------------------------------------------------------
// TX mirror
// ----------------------------------------------------------------------------

// Transmit mask of the specification, used where no model vectors exist.
// A marker fault zeroes its own beat and every beat up to the next tlast.
// Stimulus keeps swaps and granted changes away from beats in flight.
bit          mirror_tx_aligned;
int          mirror_tx_count;
bit          mirror_tx_error;
bit          mirror_page_valid;
bit          mirror_active_page;
bit          mirror_swap_pending;
bit [3:0]    mirror_granted;
bit [31:0]   page_image [0:1][0:255];
bit          page_known [0:1];

function automatic void tx_mirror_reset();
    mirror_tx_aligned   = 1'b0;
    mirror_tx_count     = 0;
    mirror_tx_error     = 1'b0;
    mirror_page_valid   = 1'b0;
    mirror_active_page  = 1'b0;
    mirror_swap_pending = 1'b0;
    mirror_granted      = 4'h0;
endfunction

function automatic bit [15:0] tx_scale(bit [15:0] value, bit [11:0] gain);
    longint product;
    product = (longint'($signed(value)) * longint'(gain) + 1024) >>> 11;
    if (product > 32767)
        return 16'h7FFF;
    if (product < -32768)
        return 16'h8000;
    return product[15:0];
endfunction

function automatic bit [11:0] entry_gain(bit [31:0] entry, bit [3:0] granted);
    if (!granted[entry[25:24]])
        return 12'h000;
    if (!granted[entry[27:26]])
        return entry[23:12];
    return entry[11:0];
endfunction

function automatic bit [32:0] tx_mirror(bit [32:0] beat);
    bit         tlast;
    bit [31:0]  entry;
    bit [11:0]  gain;
    bit         misplaced;
    int         prb;
    tlast = beat[32];
    misplaced = 1'b0;
    if (mirror_tx_aligned && mirror_tx_count == 0) begin
        if (mirror_swap_pending) begin
            mirror_active_page  = !mirror_active_page;
            mirror_page_valid   = 1'b1;
            mirror_swap_pending = 1'b0;
        end
        mirror_granted = granted_now;
    end
    prb   = mirror_tx_count / 12;
    if (prb > TX_PRBS - 1)
        prb = TX_PRBS - 1;
    entry = page_image[mirror_active_page][prb];
    gain  = entry_gain(entry, mirror_granted);
    if (mirror_tx_aligned && !mirror_tx_error && tlast != (mirror_tx_count == TX_SUBCARRIERS - 1)) begin
        mirror_tx_error = 1'b1;
        misplaced       = tlast;
    end
    if (!mirror_tx_aligned || mirror_tx_error || !mirror_page_valid)
        gain = 12'h000;

    if (tlast) begin
        mirror_tx_aligned = !misplaced;
        mirror_tx_error   = 1'b0;
        mirror_tx_count   = 0;
    end else begin
        mirror_tx_count = mirror_tx_count + 1;
    end
    return {tlast, tx_scale(beat[31:16], gain), tx_scale(beat[15:0], gain)};
endfunction

function automatic void tx_accept(int index);
    bit [32:0] mirrored;
    bit [32:0] expected;
    mirrored = tx_mirror(tx_vectors[index][32:0]);
    if (tx_expect_mode == EXPECT_MODEL) begin
        expected = tx_expect[index][32:0];
        if (expected !== mirrored) begin
            if (tx_mirror_mismatches == 0)
                $display("NOTE bench TX mirror gives %h where the model gives %h at subcarrier %0d", mirrored, expected, index);
            tx_mirror_mismatches = tx_mirror_mismatches + 1;
        end
    end else begin
        expected = mirrored;
    end
    tx_expected_queue.push_back(expected);
endfunction

// ----------------------------------------------------------------------------
// TX output monitor
// ----------------------------------------------------------------------------

bit         txout_held;
bit [32:0]  txout_held_beat;
int         out_position;
int         held_positions [12];

initial begin
    txout_held   = 1'b0;
    out_position = 0;
    for (int k = 0; k < 12; k++)
        held_positions[k] = 0;
end

always @(posedge clk_core) begin
    bit [32:0] beat;
    bit [32:0] expected;
    beat = {txout_tlast, txout_tdata};
    if (!monitors_armed) begin
        // before the first reset has acted
    end else if (txout_held) begin
        if (!txout_tvalid)
            fail("txout_tvalid fell before the held beat was taken");
        if (beat !== txout_held_beat)
            fail($sformatf("txout beat changed while held: %h then %h", txout_held_beat, beat));
    end
    txout_held = 1'b0;
    if (!monitors_armed) begin
        // before the first reset has acted
    end else if (txout_tvalid && txout_tready) begin
        if (tx_expected_queue.size() == 0)
            fail($sformatf("TX output beat %h with no beat accepted for it", beat));
        expected = tx_expected_queue.pop_front();
        if (tx_check && beat !== expected)
            fail($sformatf("TX output beat %0d is %h, expected %h", tx_out_count, beat, expected));
        if (beat[31:0] != 32'h0)
            tx_nonzero_count = tx_nonzero_count + 1;
        tx_out_count  = tx_out_count + 1;
        out_position  = beat[32] ? 0 : out_position + 1;
    end else if (txout_tvalid) begin
        txout_held      = 1'b1;
        txout_held_beat = beat;
        held_positions[out_position % 12]++;
    end
end

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// Asserted a fraction of a period after an edge, so that the port flops
// must clear between edges.
task automatic core_reset_assert(real fraction);
    @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n    = 1'b0;
    core_in_reset = 1'b1;
    sense_mirror_reset();
    tx_mirror_reset();
    granted_now = 4'h0;
    #(period_ns * 0.05);
    if (sense_tready || txin_tready || txout_tvalid || status_valid)
        fail("port handshake flops not cleared at once by the core reset");
endtask

task automatic core_reset_release(real fraction);
    @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n    = 1'b1;
endtask

task automatic start_bench();
    bit [31:0] id;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    core_in_reset = 1'b1;
    tx_mirror_reset();
    for (int page = 0; page < 2; page++)
        page_known[page] = 1'b0;
    wait_cycles(24);
    monitors_armed = 1'b1;

    // Test inputs toggle once while both resets hold, where a shift changes
    // nothing that the resets do not set again.
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 12'hFFF;
    wait_cycles(6);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 12'h000;
    wait_cycles(6);
    #(period_ns * 0.31);
    rst_reg_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.57);
    rst_core_n = 1'b1;
    wait_cycles(3);
    core_in_reset = 1'b0;
    register_read(ADDRESS_ID, id);
    if (id[31:16] != ID_BASE[31:16] || id[15:0] < 6 || id[15:0] > 10)
        fail($sformatf("ID reads %h", id));
    $display("design ID %h, TAPS %0d", id, id[15:0]);
endtask

// ----------------------------------------------------------------------------
// Sensing case runner
// ----------------------------------------------------------------------------

bit [31:0]  shadow_value [0:31];

task automatic issue_writes(int index, bit blocking, bit later = 1'b0);
    for (int k = 0; k < write_length; k++) begin
        if (int'(write_vectors[k][63:48]) == index || later && int'(write_vectors[k][63:48]) > index) begin
            int ticket;
            ticket = register_push(1'b1, write_vectors[k][43:32], write_vectors[k][31:0]);
            if (write_vectors[k][43:32] < 12'h020)
                shadow_value[write_vectors[k][36:32]] = write_vectors[k][31:0];
        end
    end
    if (blocking)
        register_drain();
endtask

task automatic wait_beats(int count, string what);
    longint quiet;
    quiet = 0;
    while (beat_count < count) begin
        @(posedge clk_core);
        if (sense_tvalid)
            quiet = 0;
        else
            quiet = quiet + 1;
        if (quiet > 3000)
            fail($sformatf("%s: status beat %0d never came", what, count));
    end
endtask

task automatic check_energy(int index);
    int          tickets [8];
    bit [35:0]   energy;
    int          beats;
    beats = beat_count;
    for (int word = 0; word < 8; word++)
        tickets[word] = register_push(1'b0, ADDRESS_ENERGY + 12'(word), 32'h0);
    register_wait(tickets[7]);
    if (beat_count != beats)
        fail($sformatf("next status beat came before ENERGY of window %0d was read", index));
    for (int subband = 0; subband < 4; subband++) begin
        energy = {register_result[tickets[2 * subband + 1][15:0]][3:0], register_result[tickets[2 * subband][15:0]]};
        if (register_result[tickets[2 * subband + 1][15:0]][31:4] != 28'h0)
            fail($sformatf("ENERGY word %0d has reserved bits set", 2 * subband + 1));
        if (energy !== window_vectors[index][36 * subband +: 36])
            fail($sformatf("window %0d ENERGY%0d reads %h, expected %h", index, subband, energy, window_vectors[index][36 * subband +: 36]));
    end
endtask

// Register reset in the middle of an access. The aborted access is a read
// of a register whose value differs from ID, so a stale read data word
// shows in the read of ID that follows at once.
int reg_reset_phase;

task automatic register_reset_probe(bit write);
    int         ticket;
    bit [31:0]  value;
    bit [31:0]  old_value;
    string      kind;
    string      outcome;
    register_drain();
    if (write) begin
        register_read(ADDRESS_PAGE + 12'd200, old_value);
        ticket = register_push(1'b1, ADDRESS_PAGE + 12'd200, ~old_value);
    end else begin
        ticket = register_push(1'b0, ADDRESS_CONFIG, 32'h0);
    end
    @(posedge clk_reg);
    repeat (reg_reset_phase) @(posedge clk_reg);
    #(reg_period_ns * 0.43);
    rst_reg_n = 1'b0;
    #(reg_period_ns * 0.05);
    if (reg_ack)
        fail("reg_ack not cleared at once by the register reset");
    repeat (1 + reg_reset_phase % 3) @(posedge clk_reg);
    #(reg_period_ns * 0.29);
    rst_reg_n = 1'b1;
    register_wait(ticket);
    register_expect(ADDRESS_ID, 32'hFFFF_0000, ID_BASE, "first access after register reset");
    if (write) begin
        register_read(ADDRESS_PAGE + 12'd200, value);
        if (value !== old_value && value !== ~old_value)
            fail($sformatf("page entry written across a register reset reads %h", value));
    end
    kind    = write ? "write" : "read";
    outcome = register_aborted[ticket[15:0]] ? "cut off" : "finished before it";
    $display("register reset %0d register cycles into a %s, access %s, next access served", reg_reset_phase, kind, outcome);
    reg_reset_phase = (reg_reset_phase + 1) % 10;
endtask

task automatic run_sense_case(string name, int gap_mode, bit register_resets);
    longint drain_start;
    int     ends_before;
    load_sense_case(name);
    for (int k = 0; k < 32; k++)
        shadow_value[k] = 32'h0;

    issue_writes(0, 1'b1);

    ends_before    = window_ends;
    case_beat_base = beat_count;
    case_active    = 1'b1;
    sense_source   = SOURCE_FILE;
    sense_gap_mode = gap_mode;
    sense_pointer  = 0;
    sense_stop     = sense_length;
    sense_enable   = 1'b1;

    for (int beat = 1; beat <= window_length; beat++) begin
        wait_beats(case_beat_base + beat, name);
        if (beat < window_length)
            issue_writes(beat, 1'b0);
        check_energy(beat - 1);
        if (register_resets && beat % 2 == 1 && beat < window_length - 1)
            register_reset_probe(((beat - 1) / 2) % 2 == 1);
    end
    issue_writes(window_length, 1'b0, 1'b1);
    register_drain();

    wait (sense_pointer >= sense_stop);
    sense_enable = 1'b0;
    drain_start  = core_cycle;
    wait_cycles(400);
    if (beat_count - case_beat_base != window_length)
        fail($sformatf("%s: %0d status beats, expected %0d", name, beat_count - case_beat_base, window_length));
    if (window_ends - ends_before != window_length)
        fail($sformatf("%s: bench saw %0d window ends, the model %0d", name, window_ends - ends_before, window_length));
    case_active = 1'b0;
    check_case_end(name);
    $display("case %s: %0d windows bit-exact, largest latency %0d cycles", name, window_length, latency_max);
endtask

// Sticky bits and access state
task automatic check_case_end(string name);
    bit         framing;
    bit         saturated;
    bit [31:0]  state;
    framing   = 1'b0;
    saturated = 1'b0;
    for (int index = 0; index < window_length; index++) begin
        framing   = framing   | window_vectors[index][144 + 17];
        saturated = saturated | window_vectors[index][144 + 18];
    end
    register_expect(ADDRESS_STATUS, 32'h0000_0005, {29'h0, saturated, 1'b0, framing}, {name, " STATUS sticky bits"});
    register_write(ADDRESS_STATUS, 32'h0000_0007);
    register_expect(ADDRESS_STATUS, 32'h0000_0007, 32'h0, {name, " STATUS after write of ones"});
    for (int subband = 0; subband < 4; subband++) begin
        register_read(ADDRESS_STATE + 12'(subband), state);
        if (state[1:0] !== last_status[8 + 2 * subband +: 2] || state[13:4] !== last_status[24 + 10 * subband +: 10])
            fail($sformatf("%s: ACCESS_STATE%0d reads %h against status %h", name, subband, state, last_status));
        if (state[31:28] != 4'h0 || state[3:2] != 2'b00)
            fail($sformatf("%s: ACCESS_STATE%0d has reserved bits set: %h", name, subband, state));
    end
endtask

// ----------------------------------------------------------------------------
// Granted pattern from an idle channel
// ----------------------------------------------------------------------------

// The idle source sends zero samples in one-symbol windows. With cw_min of
// 0, one idle window of defer and no occupancy limit, a subband that is
// disabled and then enabled is granted at the first clean window and stays
// granted while no window ends.
task automatic establish_granted(bit [3:0] pattern);
    int      start_beats;
    longint  limit;
    register_write(ADDRESS_CONFIG, 32'h0000_0110);
    for (int subband = 0; subband < 4; subband++)
        register_write(ADDRESS_THRESHOLD + 12'(subband), 32'h0000_0001);
    register_write(ADDRESS_COMMIT, 32'h1);
    register_write(ADDRESS_COMMAND, 32'h0000_00F0);
    start_beats    = beat_count;
    if (sense_source != SOURCE_IDLE)
        sense_pointer = 0;
    sense_source   = SOURCE_IDLE;
    sense_gap_mode = GAP_NONE;
    sense_stop     = 1 << 30;
    sense_enable   = 1'b1;
    wait_beats(start_beats + 1, "granted setup");
    register_write(ADDRESS_COMMAND, {28'h0, pattern});
    limit = core_cycle + 24 * SYMBOL_SAMPLES;
    while (granted_now != pattern) begin
        @(posedge clk_core);
        if (core_cycle > limit)
            fail($sformatf("granted pattern %h not reached, status %h", pattern, last_status));
    end
    sense_stop = sense_pointer;
    wait_cycles(4);
    sense_enable = 1'b0;
    $display("granted pattern %h reached at status %h", pattern, last_status);
endtask

// ----------------------------------------------------------------------------
// Pages
// ----------------------------------------------------------------------------

task automatic write_page(bit [31:0] entries [0:255]);
    bit shadow;
    shadow = !mirror_active_page;
    for (int prb = 0; prb < TX_PRBS; prb++) begin
        int ticket;
        ticket = register_push(1'b1, ADDRESS_PAGE + 12'(prb), entries[prb]);
        page_image[shadow][prb] = entries[prb];
    end
    register_drain();
    page_known[shadow] = 1'b1;
endtask

task automatic check_shadow_page();
    bit shadow;
    int tickets [TX_PRBS];
    shadow = !mirror_active_page;
    if (!page_known[shadow])
        return;
    for (int prb = 0; prb < TX_PRBS; prb++)
        tickets[prb] = register_push(1'b0, ADDRESS_PAGE + 12'(prb), 32'h0);
    register_drain();
    for (int prb = 0; prb < TX_PRBS; prb++)
        if (register_result[tickets[prb][15:0]] !== page_image[shadow][prb])
            fail($sformatf("shadow page entry %0d reads %h, expected %h", prb, register_result[tickets[prb][15:0]], page_image[shadow][prb]));
endtask

task automatic request_swap();
    register_write(ADDRESS_SWAP, 32'h1);
    mirror_swap_pending = 1'b1;
endtask

task automatic wait_tx_drained(string what);
    longint progress_cycle;
    longint progress_count;
    progress_cycle = core_cycle;
    progress_count = tx_out_count;
    while (tx_enable && tx_pointer < tx_stop || txin_tvalid || tx_expected_queue.size() != 0) begin
        @(posedge clk_core);
        if (tx_out_count != progress_count) begin
            progress_cycle = core_cycle;
            progress_count = tx_out_count;
        end
        if (core_cycle - progress_cycle > 2000)
            fail($sformatf("%s: TX stream stuck with %0d beats outstanding", what, tx_expected_queue.size()));
    end
endtask

// Random subcarriers with full-scale values
task automatic generate_tx(int symbols, int partial);
    bit [31:0] seed;
    seed      = 32'h2468_ACE1;
    tx_length = 0;
    for (int k = 0; k < partial + symbols * TX_SUBCARRIERS; k++) begin
        bit [15:0] i_value;
        bit [15:0] q_value;
        bit        tlast;
        seed    = lfsr_step(lfsr_step(seed));
        i_value = seed[15:0];
        q_value = seed[31:16];
        if (seed[4:0] == 5'd3)
            i_value = 16'h8000;
        if (seed[9:5] == 5'd7)
            q_value = 16'h7FFF;
        if (k < partial)
            tlast = (k == partial - 1);
        else
            tlast = ((k - partial) % TX_SUBCARRIERS) == TX_SUBCARRIERS - 1;
        tx_vectors[k] = {3'b000, tlast, q_value, i_value};
        tx_length     = tx_length + 1;
    end
endtask

task automatic append_tx_symbol(int length);
    for (int k = 0; k < length; k++) begin
        bit [31:0] data;
        data = tx_vectors[k % 5000][31:0] ^ 32'h0F0F_3C3C;
        tx_vectors[tx_length] = {3'b000, k == length - 1, data};
        tx_length = tx_length + 1;
    end
endtask

// Page with every own and neighbour code
function automatic void generate_page(bit [31:0] seed, output bit [31:0] entries [0:255]);
    for (int prb = 0; prb < 256; prb++) begin
        seed = lfsr_step(lfsr_step(lfsr_step(seed)));
        entries[prb] = {seed[31:28], 2'(prb % 4), 2'((prb / 4) % 4), seed[23:0]};
        if (prb % 11 == 0)
            entries[prb][23:0] = 24'hFFF_FFF;
    end
endfunction

task automatic start_tx(int from, int to);
    tx_pointer = from;
    tx_stop    = to;
    tx_enable  = 1'b1;
endtask

// ----------------------------------------------------------------------------
// Page write against the swapping boundary
// ----------------------------------------------------------------------------

int  sweep_before;
int  sweep_after;
int  sweep_timed_before;
int  sweep_timed_after;

initial begin
    sweep_before       = 0;
    sweep_after        = 0;
    sweep_timed_before = 0;
    sweep_timed_after  = 0;
end

// With a swap pending, one page write is queued just after a register clock
// edge and the symbol's first subcarrier is offered `delay` core cycles
// later (earlier when negative). The shadow read-back shows the new shadow
// page and the TX output of the written PRB the page swapped in, so the
// value must be in exactly one. The write's core cycle lies between the
// rises of reg_req and reg_ack, and the boundary within BOUNDARY_SLACK
// cycles of the first subcarrier's acceptance into an empty pipeline. The
// outcome must be the ordering table's for some pair of cycles in those
// ranges.
task automatic boundary_write_trial(int symbol_start, int delay, int prb);
    bit         incoming;
    bit [31:0]  value;
    bit [31:0]  readback;
    bit         discriminates;
    bit         write_early;
    bit         before_possible;
    bit         after_possible;
    int         ticket;
    longint     write_first;
    longint     write_last;
    longint     boundary_first;
    longint     boundary_last;
    string      outcome;

    if (!mirror_tx_aligned || mirror_tx_count != 0 || tx_expected_queue.size() != 0)
        fail("boundary write trial not started at a drained symbol boundary");
    incoming = !mirror_active_page;
    value    = page_image[incoming][prb] ^ 32'h0000_0A5A;
    if (value == page_image[!incoming][prb])
        value = value ^ 32'h8000_0000;

    // Both outcomes must differ on some beat of the written PRB
    discriminates = 1'b0;
    for (int k = 0; k < 12; k++) begin
        bit [31:0] data;
        bit [11:0] gain_new;
        bit [11:0] gain_old;
        data     = tx_vectors[symbol_start + 12 * prb + k][31:0];
        gain_new = entry_gain(value, granted_now);
        gain_old = entry_gain(page_image[incoming][prb], granted_now);
        if (tx_scale(data[15:0], gain_new) != tx_scale(data[15:0], gain_old))
            discriminates = 1'b1;
        if (tx_scale(data[31:16], gain_new) != tx_scale(data[31:16], gain_old))
            discriminates = 1'b1;
    end
    if (!discriminates)
        fail($sformatf("boundary write to PRB %0d would not show in the TX output", prb));

    // Write and first subcarrier, the subcarrier first for a negative delay
    request_swap();
    @(posedge clk_reg);
    #(reg_period_ns * 0.25);
    if (delay < 0) begin
        start_tx(symbol_start, symbol_start + 1);
        repeat (-delay) @(posedge clk_core);
        ticket = register_push(1'b1, ADDRESS_PAGE + 12'(prb), value);
    end else begin
        ticket = register_push(1'b1, ADDRESS_PAGE + 12'(prb), value);
        repeat (delay) @(posedge clk_core);
        start_tx(symbol_start, symbol_start + 1);
    end
    register_wait(ticket);
    wait_tx_drained("page write at the swapping boundary");
    write_first    = request_rise_cycle - 1;
    write_last     = ack_rise_cycle;
    boundary_first = tx_accept_cycle;
    boundary_last  = tx_accept_cycle + BOUNDARY_SLACK;
    if (write_last < write_first || write_last - write_first > 40)
        fail($sformatf("request and acknowledge of a boundary write seen in cycles %0d and %0d", write_first, write_last));

    // Page that took the write
    register_expect(ADDRESS_STATUS, 32'h0000_0070, {25'h0, 1'b1, incoming, 5'h00}, "STATUS after a swap with a boundary write");
    register_read(ADDRESS_PAGE + 12'(prb), readback);
    if (readback === value) begin
        write_early = 1'b0;
        page_image[!incoming][prb] = value;
    end else if (readback === page_image[!incoming][prb]) begin
        write_early = 1'b1;
        page_image[incoming][prb] = value;
    end else begin
        fail($sformatf("shadow entry %0d reads %h after a boundary write of %h, expected either", prb, readback, value));
    end

    // Outcome against the observed cycles
    before_possible = write_first < boundary_last;
    after_possible  = write_last >= boundary_first;
    if (write_early && !before_possible)
        fail($sformatf("write between cycles %0d and %0d reached the page swapped in at a boundary from cycle %0d", write_first, write_last, boundary_first));
    if (!write_early && !after_possible)
        fail($sformatf("write between cycles %0d and %0d missed the page swapped in at a boundary from cycle %0d", write_first, write_last, boundary_first));
    if (write_early) begin
        sweep_before = sweep_before + 1;
        if (!after_possible)
            sweep_timed_before = sweep_timed_before + 1;
    end else begin
        sweep_after = sweep_after + 1;
        if (!before_possible)
            sweep_timed_after = sweep_timed_after + 1;
    end
    outcome = write_early ? "before" : "at or after";
    $display("swap: delay %3d, PRB %3d, write in cycles %0d to %0d, boundary from %0d, write %s the boundary",
             delay, prb, write_first, write_last, boundary_first, outcome);

    // Rest of the symbol, bit-exact on the page now active
    start_tx(tx_pointer, symbol_start + TX_SUBCARRIERS);
    wait_tx_drained("symbol after a boundary write");
endtask

// ----------------------------------------------------------------------------
// Runs
// ----------------------------------------------------------------------------

task automatic test_workload(int gap_mode);
    int samples;
    int rate;
    run_sense_case("workload", gap_mode, 1'b0);
    if (gap_mode == GAP_NONE) begin
        samples = int'(sense_accepted);
        rate    = int'((1000 * sense_accepted) / (sense_last_cycle - sense_first_cycle + 1));
        if (samples < 8192)
            fail($sformatf("workload accepted only %0d samples", samples));
        if (sense_stall_cycles != 0)
            fail($sformatf("workload stalled the sensing input for %0d cycles", sense_stall_cycles));
        if (rate < 1000)
            fail($sformatf("workload sustained only %0d permille", rate));
        $display("FIGURE sense_samples %0d", samples);
        $display("FIGURE sense_rate_permille %0d", rate);
        $display("FIGURE sense_stall_cycles %0d", sense_stall_cycles);
        $display("FIGURE window_latency_cycles %0d", latency_max);
    end else begin
        $display("load 92.5%%: %0d samples over %0d cycles, %0d stall cycles, largest latency %0d cycles",
                 sense_accepted, sense_last_cycle - sense_first_cycle + 1, sense_stall_cycles, latency_max);
        if (sense_stall_cycles != 0)
            fail($sformatf("sensing input stalled for %0d cycles at 92.5%% load", sense_stall_cycles));
    end
endtask

task automatic test_framing();
    run_sense_case("framing", GAP_RANDOM, 1'b0);
    if (framing_events == 0)
        fail("framing case holds no misplaced or missing marker");
    $display("framing: %0d marker faults, sense_tready low for %0d cycles", framing_events, sense_low_cycles);
endtask

task automatic test_commit();
    run_sense_case("commit", GAP_NONE, 1'b0);

    // Shadow read-back
    for (int word = 0; word < 8; word++)
        register_expect(ADDRESS_MAP + 12'(word), 32'hFFFF_FFFF, shadow_value[8 + word] & 32'h7777_7777, "MAP read back");
    for (int subband = 0; subband < 4; subband++)
        register_expect(ADDRESS_THRESHOLD + 12'(subband), 32'hFFFF_FFFF, shadow_value[16 + subband], "THRESHOLD read back");
    register_expect(ADDRESS_CONFIG, 32'hFFFF_FFFF, shadow_value[5] & 32'h000F_FFFF, "ACCESS_CONFIG read back");

    // Unused addresses
    register_write(12'h007, 32'hFFFF_FFFF);
    register_write(12'h1D9, 32'hFFFF_FFFF);
    register_write(12'hFFF, 32'hFFFF_FFFF);
    register_expect(12'h007, 32'hFFFF_FFFF, 32'h0, "unused address");
    register_expect(12'h1D9, 32'hFFFF_FFFF, 32'h0, "address past the page");
    register_expect(12'hFFF, 32'hFFFF_FFFF, 32'h0, "top address");
    register_expect(12'h028, 32'hFFFF_FFFF, 32'h0, "address past ENERGY");
    register_expect(ADDRESS_ID, 32'hFFFF_0000, ID_BASE, "ID after unused writes");
endtask

task automatic test_saturation();
    run_sense_case("saturation", GAP_NONE, 1'b0);
endtask

task automatic test_access();
    run_sense_case("access", GAP_NONE, 1'b0);
endtask

task automatic test_reset_reg();
    reg_reset_phase = 0;
    run_sense_case("access", GAP_NONE, 1'b1);
    if (sense_stall_cycles != 0)
        fail($sformatf("sensing input stalled for %0d cycles across register resets", sense_stall_cycles));
endtask

// TX case: its windows set the granted pattern, then page and stream
task automatic run_tx_case(string name, int valid_mode, int ready_mode);
    bit [31:0] entries [0:255];
    run_sense_case(name, GAP_NONE, 1'b0);
    load_tx_case(name);
    if (granted_now != granted_vector[0])
        fail($sformatf("%s: granted %h after its windows, expected %h", name, granted_now, granted_vector[0]));
    for (int prb = 0; prb < 256; prb++)
        entries[prb] = page_vectors[prb];
    write_page(entries);
    check_shadow_page();
    request_swap();
    tx_expect_mode = EXPECT_MODEL;
    tx_valid_mode  = valid_mode;
    tx_ready_mode  = ready_mode;
    tx_in_count      = 0;
    tx_out_count     = 0;
    tx_nonzero_count = 0;
    for (int k = 0; k < 12; k++)
        held_positions[k] = 0;
    start_tx(0, tx_length);
    wait_tx_drained(name);
    for (int k = 0; k < 12; k++)
        if (held_positions[k] == 0)
            fail($sformatf("%s: no output beat held at subcarrier %0d of a PRB", name, k));
    if (tx_in_count != longint'(tx_length) || tx_out_count != longint'(tx_length))
        fail($sformatf("%s: %0d beats in and %0d out of %0d", name, tx_in_count, tx_out_count, tx_length));
    if (tx_nonzero_count == 0)
        fail($sformatf("%s: every TX output beat is zero", name));
    if (tx_mirror_mismatches != 0)
        $display("NOTE bench TX mirror disagreed with the model on %0d beats", tx_mirror_mismatches);
    $display("%s: %0d beats bit-exact under backpressure, %0d non-zero, held cycles at PRB edges %0d and %0d",
             name, tx_out_count, tx_nonzero_count, held_positions[11], held_positions[0]);
endtask

// Core reset with the ports quiet
task automatic core_reset_quiet();
    core_reset_assert(0.45);
    wait_cycles(10);
    core_reset_release(0.55);
    wait_cycles(4);
    core_in_reset = 1'b0;
endtask

// Bin 0 mapped and unmapped. A repeated symbol gives equal windows once
// the filter has settled, so any total carried over from the previous
// window shows. Map A puts bins 16s to 16s+15 in subband s, map B is map A
// without bin 0, and map C holds bin 0 alone, in subband 3.
bit [35:0] settled_energy [0:2][0:3];

task automatic read_energy(output bit [35:0] energy [0:3]);
    int tickets [8];
    for (int word = 0; word < 8; word++)
        tickets[word] = register_push(1'b0, ADDRESS_ENERGY + 12'(word), 32'h0);
    register_wait(tickets[7]);
    for (int subband = 0; subband < 4; subband++)
        energy[subband] = {register_result[tickets[2 * subband + 1][15:0]][3:0], register_result[tickets[2 * subband][15:0]]};
endtask

task automatic write_map(int map);
    for (int word = 0; word < 8; word++) begin
        bit [31:0] value;
        value = 32'h0;
        for (int field = 0; field < 8; field++) begin
            int bin;
            bit [3:0] subband;
            bin     = 8 * word + field;
            subband = 4'(bin / 16);
            if (map == 1 && bin == 0 || map == 2 && bin != 0)
                subband = 4'h7;
            if (map == 2 && bin == 0)
                subband = 4'h3;
            value[4 * field +: 4] = subband;
        end
        void'(register_push(1'b1, ADDRESS_MAP + 12'(word), value));
    end
    void'(register_push(1'b1, ADDRESS_COMMIT, 32'h1));
endtask

task automatic test_bins();
    bit [35:0] energy [0:3];
    bit [31:0] id;
    int        taps;
    int        map;
    int        window;
    int        settled;
    int        collected;
    register_read(ADDRESS_ID, id);
    taps = int'(id[15:0]);
    for (int subband = 0; subband < 4; subband++)
        register_write(ADDRESS_THRESHOLD + 12'(subband), 32'h0000_0001);
    write_map(0);
    register_drain();

    sense_source   = SOURCE_REPEAT;
    sense_gap_mode = GAP_NONE;
    sense_pointer  = 0;
    sense_stop     = 1 << 30;
    sense_enable   = 1'b1;
    map       = 0;
    settled   = (taps - 1 + 1) / 2;
    collected = 0;
    for (window = 0; map < 3; window++) begin
        bit        flagged;
        bit [3:0]  busy;
        wait_beats(window + 1, "bins");
        read_energy(energy);
        flagged = window == 0 || 2 * window < taps - 1;
        for (int subband = 0; subband < 4; subband++)
            busy[subband] = flagged || energy[subband][35:4] >= 32'h1;
        if (last_status[16] !== flagged || last_status[3:0] !== busy || last_status[23:19] !== 5'(window))
            fail($sformatf("bins window %0d: status %h, expected flagged %b, busy %h", window, last_status, flagged, busy));
        if (window >= settled) begin
            if (collected == 0) begin
                for (int subband = 0; subband < 4; subband++)
                    settled_energy[map][subband] = energy[subband];
            end else begin
                for (int subband = 0; subband < 4; subband++)
                    if (energy[subband] !== settled_energy[map][subband])
                        fail($sformatf("bins map %0d window %0d: energy %0d is %h after %h", map, window, subband, energy[subband], settled_energy[map][subband]));
            end
            collected++;
            if (collected == 3) begin
                map++;
                if (map < 3)
                    write_map(map);
                settled   = window + 3;
                collected = 0;
            end
        end
    end
    sense_stop = sense_pointer;
    wait_cycles(4);
    sense_enable = 1'b0;
    register_drain();

    for (int subband = 0; subband < 4; subband++)
        $display("bins: subband %0d settled energy %h, %h, %h", subband, settled_energy[0][subband], settled_energy[1][subband], settled_energy[2][subband]);
    if (settled_energy[2][3] == 36'h0 || settled_energy[0][1] == 36'h0)
        fail("bins: repeated symbol gives no energy in bin 0 or subband 1");
    if (settled_energy[0][0] - settled_energy[1][0] !== settled_energy[2][3])
        fail("bins: bin 0 energy under map A differs from map C");
    for (int subband = 1; subband < 4; subband++)
        if (settled_energy[0][subband] !== settled_energy[1][subband])
            fail($sformatf("bins: subband %0d changed when bin 0 was unmapped", subband));
    for (int subband = 0; subband < 3; subband++)
        if (settled_energy[2][subband] !== 36'h0)
            fail($sformatf("bins: subband %0d not zero with only bin 0 mapped", subband));
endtask

task automatic test_txstall();
    run_tx_case("tx_basic", 1, 1);
    tx_enable = 1'b0;
    core_reset_quiet();
    run_tx_case("tx_all", 2, 2);
endtask

task automatic test_swap();
    bit [31:0] page_one [0:255];
    bit [31:0] page_two [0:255];
    longint    nonzero_before;
    int        sweep_start;
    int        sweep_delays [SWEEP_TRIALS] = '{-8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 36};

    generate_page(32'h1234_5678, page_one);
    generate_page(32'h8765_4321, page_two);
    generate_tx(12, 700);
    tx_expect_mode = EXPECT_MIRROR;
    tx_valid_mode  = 0;
    tx_ready_mode  = 0;

    // Zero output before the first swap
    register_expect(ADDRESS_STATUS, 32'h0000_00F0, 32'h0, "STATUS after reset");
    establish_granted(4'hF);
    start_tx(0, 700 + 2 * TX_SUBCARRIERS);
    write_page(page_one);
    check_shadow_page();
    wait_tx_drained("before the first swap");
    if (tx_nonzero_count != 0)
        fail("TX output not zero before the first swap");
    $display("swap: %0d beats before the first swap, all zero", tx_out_count);

    // Two swap requests mid-symbol
    start_tx(tx_pointer, tx_pointer + 1000);
    wait_tx_drained("mid-symbol pause");
    request_swap();
    request_swap();
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0000_0010, "STATUS with a swap pending");
    start_tx(tx_pointer, 700 + 3 * TX_SUBCARRIERS + 10);
    wait_tx_drained("first swap");
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0000_0060, "STATUS after the first swap");
    if (tx_nonzero_count == 0)
        fail("TX output still zero after the first swap");
    nonzero_before = tx_nonzero_count;

    // Shadow writes during traffic
    start_tx(tx_pointer, 700 + 5 * TX_SUBCARRIERS);
    write_page(page_two);
    check_shadow_page();
    wait_tx_drained("shadow writes");

    // Swap after a last subcarrier, page write while pending
    request_swap();
    page_two[9] = page_two[9] ^ 32'h00FF_F0FF;
    register_write(ADDRESS_PAGE + 12'd9, page_two[9]);
    page_image[!mirror_active_page][9] = page_two[9];
    start_tx(tx_pointer, tx_pointer + 1);
    wait_tx_drained("swap at the boundary");
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0000_0040, "STATUS after the second swap");
    check_shadow_page();

    // Swap one subcarrier into a symbol
    request_swap();
    start_tx(tx_pointer, 700 + 8 * TX_SUBCARRIERS);
    wait_tx_drained("swap after a boundary");
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0000_0060, "STATUS after the third swap");

    // Page writes swept across the swapping boundary. A write queued just
    // after a register clock edge is performed about 18 core cycles later
    // and acknowledged after about 30, so single steps from 9 to 22 cross
    // the boundary cycle, and -8 and 36 give outcomes that the observed
    // cycles alone decide.
    sweep_start = tx_pointer;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++)
        boundary_write_trial(sweep_start, sweep_delays[trial], 1 + (trial * 53) % (TX_PRBS - 1));
    check_shadow_page();
    $display("swap: %0d boundary writes, %0d before the boundary (%0d by timing alone), %0d at or after it (%0d by timing alone)",
             SWEEP_TRIALS, sweep_before, sweep_timed_before, sweep_after, sweep_timed_after);
    if (sweep_before == 0 || sweep_after == 0)
        fail($sformatf("boundary sweep does not straddle the boundary: %0d before, %0d after", sweep_before, sweep_after));

    // Granted change mid-symbol
    start_tx(tx_pointer, tx_pointer + 100);
    wait_tx_drained("granted change pause");
    register_write(ADDRESS_COMMAND, 32'h0000_00A0);
    sense_stop   = 1 << 30;
    sense_enable = 1'b1;
    wait_beats(beat_count + 1, "granted change");
    sense_stop = sense_pointer;
    wait_cycles(4);
    sense_enable = 1'b0;
    if (granted_now != 4'h5)
        fail($sformatf("granted %h after disabling subbands 1 and 3", granted_now));
    start_tx(tx_pointer, tx_length);
    wait_tx_drained("granted change");

    if (tx_nonzero_count == nonzero_before)
        fail("TX output zero after the swaps");
    $display("swap: %0d beats through %0d swaps and a granted change, bit-exact", tx_out_count, 4 + SWEEP_TRIALS);
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h0, "STATUS.tx_framing without a TX marker fault");
endtask

// TX marker faults. A missing tlast zeroes the beats from subcarrier 2,603
// up to the next tlast. An early tlast is no boundary, so the stream stays at
// zero gain up to and including the next tlast.
task automatic test_txframing();
    bit [31:0] page_one [0:255];
    generate_page(32'h5EED_0001, page_one);
    generate_tx(2, 300);
    tx_expect_mode = EXPECT_MIRROR;
    establish_granted(4'hF);
    write_page(page_one);
    request_swap();
    start_tx(0, tx_length);
    wait_tx_drained("aligned stream");
    if (tx_nonzero_count == 0)
        fail("TX output zero before the marker faults");
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h0, "STATUS.tx_framing before a TX marker fault");

    append_tx_symbol(TX_SUBCARRIERS + 47);
    append_tx_symbol(TX_SUBCARRIERS);
    start_tx(tx_pointer, tx_length);
    wait_tx_drained("missing tlast");
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h2, "STATUS.tx_framing after a missing tlast");
    register_write(ADDRESS_STATUS, 32'h0000_0002);
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h0, "STATUS.tx_framing after its clear");
    $display("txframing: missing tlast zeroes the beats from subcarrier 2,603 to the next tlast");

    append_tx_symbol(1000);
    append_tx_symbol(TX_SUBCARRIERS);
    append_tx_symbol(TX_SUBCARRIERS);
    start_tx(tx_pointer, tx_length);
    wait_tx_drained("early tlast");
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h2, "STATUS.tx_framing after an early tlast");
    $display("txframing: early tlast zeroes the beats up to the next tlast, %0d beats in all", tx_out_count);

    // Clear against a new error. The early tlast is sent once the clearing
    // write has been acknowledged, so the write was performed before the
    // error and the bit must stay set.
    for (int delay = 0; delay < 6; delay++) begin
        int ticket;
        ticket = register_push(1'b1, ADDRESS_STATUS, 32'h0000_0002);
        while (reg_ack)
            @(posedge clk_core);
        while (!reg_ack)
            @(posedge clk_core);
        repeat (delay) @(posedge clk_core);
        append_tx_symbol(1);
        append_tx_symbol(1);
        start_tx(tx_pointer, tx_length);
        register_wait(ticket);
        wait_tx_drained("error after a clear");
        register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'h2, "STATUS.tx_framing after an error that follows its clear");
    end
    $display("txframing: an error after the acknowledge of a clear leaves STATUS.tx_framing set");
endtask

task automatic test_reset_core();
    bit [31:0] page_one [0:255];
    int        ticket;
    int        resume;
    longint    sense_before;
    longint    tx_before;
    longint    stall_before;

    // Live traffic before the reset. Granted bits change at window ends
    // here, so TX output is not compared until the reset.
    generate_page(32'h0BAD_F00D, page_one);
    generate_tx(16, 300);
    tx_expect_mode = EXPECT_MIRROR;
    tx_check       = 1'b0;
    write_page(page_one);
    request_swap();
    start_tx(0, tx_length);
    load_sense_case("workload");
    issue_writes(0, 1'b1);
    case_beat_base = beat_count;
    case_active    = 1'b1;
    sense_source   = SOURCE_FILE;
    sense_pointer  = 0;
    sense_stop     = sense_length;
    sense_enable   = 1'b1;
    for (int beat = 1; beat < window_length; beat++) begin
        wait_beats(case_beat_base + beat, "workload before reset");
        issue_writes(beat, 1'b0);
        check_energy(beat - 1);
    end
    while (sense_pointer % SYMBOL_SAMPLES != 200)
        @(posedge clk_core);
    case_active = 1'b0;
    if (tx_nonzero_count == 0)
        fail("no TX output before the core reset, so the reset run shows nothing");
    $display("core reset 1 at sample %0d with granted %h, %0d non-zero TX beats before it", sense_pointer, granted_now, tx_nonzero_count);

    // Reset 1, read waiting through it
    core_reset_assert(0.37);
    tx_expected_queue.delete();
    tx_nonzero_count = 0;
    tx_check         = 1'b1;
    ticket   = register_push(1'b0, ADDRESS_CONFIG, 32'h0);
    wait_cycles(20);
    if (register_done > ticket)
        fail("register access acknowledged while the core is in reset");
    core_reset_release(0.61);
    sense_before = sense_accepted;
    tx_before    = tx_in_count;
    for (int step = 1; step <= 3; step++) begin
        @(posedge clk_core);
        #(period_ns * 0.1);
        if (step < 3 && (sense_tready || txin_tready))
            fail($sformatf("ready high %0d edges after the core reset release, before the synchronized release", step));
        if (step == 3 && !(sense_tready && txin_tready))
            fail("sense_tready and txin_tready not high in the first cycle after the synchronized release");
    end
    @(posedge clk_core);
    #(period_ns * 0.1);
    core_in_reset = 1'b0;
    if (sense_accepted != sense_before + 1 || tx_in_count != tx_before + 1)
        fail("sample or TX beat offered in the first cycle after reset not accepted");
    register_wait(ticket);
    if (register_result[ticket[15:0]] !== CONFIG_RESET)
        fail($sformatf("ACCESS_CONFIG reads %h after core reset, expected %h", register_result[ticket[15:0]], CONFIG_RESET));
    register_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    register_expect(ADDRESS_MAP, 32'hFFFF_FFFF, 32'h7777_7777, "MAP0 after core reset");
    register_expect(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 32'h0, "THRESHOLD0 after core reset");
    for (int subband = 0; subband < 4; subband++)
        register_expect(ADDRESS_STATE + 12'(subband), 32'h0000_0003, 32'h0, "ACCESS_STATE after core reset");
    for (int word = 0; word < 8; word++)
        register_expect(ADDRESS_ENERGY + 12'(word), 32'hFFFF_FFFF, 32'h0, "ENERGY after core reset");
    $display("core reset 1: ready and transfers in the first cycle after release, waiting read served");

    // Rest of the interrupted symbol
    resume     = sense_pointer - sense_pointer % SYMBOL_SAMPLES + SYMBOL_SAMPLES;
    sense_stop = resume - 100;
    wait (sense_pointer >= sense_stop);
    wait_cycles(200);
    if (beat_count != case_beat_base + window_length - 1)
        fail("status beat after a core reset with no tuser since");

    // Reset 2, write offered at release
    sense_stop = resume;
    core_reset_assert(0.83);
    tx_expected_queue.delete();
    wait_cycles(5);
    core_reset_release(0.19);
    repeat (2) @(posedge clk_core);
    ticket = register_push(1'b1, ADDRESS_PAGE + 12'd5, 32'h0123_4567);
    page_image[1][5] = 32'h0123_4567;
    @(posedge clk_core);
    #(period_ns * 0.1);
    if (!(sense_tready && txin_tready))
        fail("ready not high in the first cycle after the second release");
    core_in_reset = 1'b0;
    register_wait(ticket);
    register_expect(ADDRESS_PAGE + 12'd5, 32'hFFFF_FFFF, 32'h0123_4567, "write offered at the core reset release");
    wait (sense_pointer >= sense_stop);
    sense_enable = 1'b0;
    $display("core reset 2: write offered in the first cycle after release served");

    // Reset 3 swept across an access
    for (int phase = 0; phase < 40; phase += 3) begin
        ticket = register_push(1'b0, ADDRESS_ID, 32'h0);
        repeat (phase) @(posedge clk_core);
        core_reset_assert(0.5);
        tx_expected_queue.delete();
        wait_cycles(8);
        core_reset_release(0.3);
        wait_cycles(3);
        core_in_reset = 1'b0;
        register_wait(ticket);
        if (register_result[ticket[15:0]][31:16] !== ID_BASE[31:16] || register_aborted[ticket[15:0]])
            fail($sformatf("read of ID across a core reset at phase %0d returns %h", phase, register_result[ticket[15:0]]));
    end
    $display("core reset 3: 14 resets across a register access, no acknowledge during reset");

    // Realignment on the next tuser
    stall_before = sense_stall_cycles;
    run_sense_case("workload", GAP_NONE, 1'b0);
    if (sense_stall_cycles != stall_before)
        fail($sformatf("sensing input stalled %0d cycles after the core reset", sense_stall_cycles - stall_before));
    if (tx_nonzero_count != 0)
        fail("TX output not zero after a core reset with no page swapped in");
    if (granted_now == 4'h0)
        $display("NOTE workload grants no subband, so the zero TX output after reset also follows from the granted bits");
    $display("core reset: workload bit-exact after realignment, TX zero with granted %h", granted_now);

    // Swap ends the forced zero gain
    tx_stop = tx_pointer;
    wait_tx_drained("before the swap after reset");
    write_page(page_one);
    request_swap();
    if (tx_pointer > tx_length - 3 * TX_SUBCARRIERS)
        fail("TX stimulus too short for the reset run");
    start_tx(tx_pointer, tx_pointer + 3 * TX_SUBCARRIERS);
    wait_tx_drained("after the swap after reset");
    if (granted_now != 4'h0 && tx_nonzero_count == 0)
        fail("TX output zero after a page was swapped in");
    $display("core reset: %0d non-zero TX beats after the swap", tx_nonzero_count);
endtask

// ----------------------------------------------------------------------------
// Run selection
// ----------------------------------------------------------------------------

initial begin
    core_in_reset = 1'b1;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    #0.01;
    start_bench();
    case (test_name)
        "workload":   begin watchdog_cycles = 100000; test_workload(GAP_NONE);    end
        "load925":    begin watchdog_cycles = 100000; test_workload(GAP_LOAD925); end
        "framing":    begin watchdog_cycles = 100000; test_framing();             end
        "access":     begin watchdog_cycles = 100000; test_access();              end
        "commit":     begin watchdog_cycles = 100000; test_commit();              end
        "saturation": begin watchdog_cycles = 100000; test_saturation();          end
        "reset_reg":  begin watchdog_cycles = 100000; test_reset_reg();           end
        "reset_core": begin watchdog_cycles = 200000; test_reset_core();          end
        "txstall":    begin watchdog_cycles = 200000; test_txstall();             end
        "swap":       begin watchdog_cycles = 200000; test_swap();                end
        "bins":       begin watchdog_cycles = 100000; test_bins();                end
        "txframing":  begin watchdog_cycles = 100000; test_txframing();           end
        default:      fail({"unknown test ", test_name});
    endcase
    wait_cycles(50);
    if (tx_expected_queue.size() != 0)
        fail($sformatf("%0d TX beats never left", tx_expected_queue.size()));
    $display("BENCH PASS");
    $finish;
end

endmodule
