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
localparam int          LAUNCH_PHASE_PS     = 120;
localparam int          LAUNCH_WINDOW_PS    = 30;
localparam int          LAUNCH_LEAD         = 16;
localparam int          WINDOW_TO_STATUS    = 4;
localparam int          SWAP_LAUNCH_FIRST   = 8;
localparam int          SWAP_LAUNCHES       = 7;
localparam int          COMMIT_LAUNCH_FIRST = 75;
localparam int          COMMIT_LAUNCHES     = 8;
localparam int          REPEAT_WINDOW       = 1024;
localparam int          COMMIT_RESUME       = 384;
localparam int          SHIFT_CYCLES        = 1024;
localparam real         SHIFT_PERIOD_NS     = 10.0;
localparam int          SEED_LAUNCH_FIRST   = 66;
localparam int          SEED_LAUNCHES       = 30;
localparam int          SEED_RESUME         = 384;

localparam bit [11:0]   ADDRESS_ID          = 12'h000;
localparam bit [11:0]   ADDRESS_STATUS      = 12'h001;
localparam bit [11:0]   ADDRESS_COMMIT      = 12'h002;
localparam bit [11:0]   ADDRESS_COMMAND     = 12'h003;
localparam bit [11:0]   ADDRESS_SEED        = 12'h004;
localparam bit [11:0]   ADDRESS_CONFIG      = 12'h005;
localparam bit [11:0]   ADDRESS_SWAP        = 12'h006;
localparam bit [11:0]   ADDRESS_MAP         = 12'h008;
localparam bit [11:0]   ADDRESS_THRESHOLD   = 12'h010;
localparam bit [11:0]   ADDRESS_ENERGY      = 12'h020;
localparam bit [11:0]   ADDRESS_STATE       = 12'h030;
localparam bit [11:0]   ADDRESS_PAGE        = 12'h100;

localparam bit [31:0]   ID_BASE             = 32'h4B4C_0000;
localparam bit [31:0]   CONFIG_RESET        = 32'h0000_82A4;
localparam bit [31:0]   SEED_CONFIG         = 32'h0000_82AA;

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
bit    shift_clocks;
bit    core_clock_held;
bit    reg_clock_held;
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
// In shift mode both generators hold their clocks low, and the shift task
// drives the two clocks together.
initial begin
    realtime high_ns;
    clk_core        = 1'b0;
    core_clock_held = 1'b0;
    #0.5;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
        if (shift_clocks) begin
            core_clock_held = 1'b1;
            wait (!shift_clocks);
            core_clock_held = 1'b0;
        end
        clk_core = 1'b1;
        #(high_ns);
        clk_core = 1'b0;
        #(period_ns - high_ns);
    end
end

// Register clock starts at an offset that is no multiple of the core period,
// and takes the same offset again after a shift.
initial begin
    clk_reg        = 1'b0;
    reg_clock_held = 1'b0;
    #1.737;
    forever begin
        if (shift_clocks) begin
            reg_clock_held = 1'b1;
            wait (!shift_clocks);
            #1.237;
            reg_clock_held = 1'b0;
        end
        clk_reg = 1'b1;
        #(reg_period_ns / 2.0);
        clk_reg = 1'b0;
        #(reg_period_ns / 2.0);
    end
end

initial
    shift_clocks = 1'b0;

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
        if (reg_ack && monitors_armed) begin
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

// Waits on the count alone. A wait on an expression with the ticket in it
// becomes one trigger per call, and every trigger is evaluated in every time
// step, which slowed each run several times over.
task automatic register_wait(int ticket);
    while (register_done <= ticket)
        @(register_done);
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
// Launch at a fixed clock phase
// ----------------------------------------------------------------------------

// The core cycle of a register access is known from the ports only to within
// a few cycles, but it repeats exactly for requests that leave at one phase
// of the two clocks. Accesses launched at that phase are therefore compared
// cycle for cycle. The phase window keeps the launch edge and the seven
// register edges after it at least 80 ps away from every core edge.
longint  core_edge_ps;
longint  reg_edge_ps;
bit      launch_seen;
longint  launch_request_offset;

initial
    launch_seen = 1'b0;

// Inside an expression Verilator reads $realtime as whole time units, so it
// is copied to a real first.
function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
endfunction

always @(posedge clk_core)
    core_edge_ps = now_ps();

always @(posedge clk_reg)
    reg_edge_ps = now_ps();

task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) begin
        @(posedge clk_core);
        #(period_ns * 0.1);
    end
endtask

// Next register edge at the launch phase, at least `lead` core cycles ahead
task automatic find_launch(int lead, output longint edge_ps, output longint edge_cycle);
    longint core_period_ps;
    longint reg_period_ps;
    longint phase;
    @(posedge clk_core);
    #(period_ns * 0.1);
    core_period_ps = longint'(period_ns * 1000.0);
    reg_period_ps  = longint'(reg_period_ns * 1000.0);
    edge_ps        = reg_edge_ps + reg_period_ps;
    forever begin
        phase = (edge_ps - core_edge_ps) % core_period_ps;
        if (edge_ps >= core_edge_ps + longint'(lead) * core_period_ps
            && phase >= LAUNCH_PHASE_PS - LAUNCH_WINDOW_PS && phase <= LAUNCH_PHASE_PS + LAUNCH_WINDOW_PS)
            break;
        edge_ps = edge_ps + reg_period_ps;
    end
    edge_cycle = core_cycle + (edge_ps - core_edge_ps) / core_period_ps;
endtask

// Queued between the previous register edge and the launch edge, so that
// the requester raises reg_req at the launch edge
task automatic launch_write(longint edge_ps, bit [11:0] address, bit [31:0] data, output int ticket);
    if (register_busy || register_queue.size() != 0)
        fail("register port busy at a fixed-phase launch");
    #(real'(edge_ps - longint'(reg_period_ns * 750.0) - now_ps()) / 1000.0);
    ticket = register_push(1'b1, address, data);
endtask

// Requests launched at one phase must be seen to rise in the same core cycle
// relative to the launch, or the comparison between them means nothing.
task automatic check_launch(longint edge_cycle);
    longint offset;
    offset = request_rise_cycle - edge_cycle;
    if (!launch_seen)
        launch_request_offset = offset;
    else if (offset != launch_request_offset)
        fail($sformatf("reg_req of a fixed-phase launch seen %0d core cycles after the launch, earlier %0d", offset, launch_request_offset));
    launch_seen = 1'b1;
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
longint  window_end_last;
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
        window_end_last = cycle + longint'(fill);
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
longint      last_status_cycle;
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
        last_status       = status_data;
        last_status_cycle = core_cycle;
        granted_now       = status_data[7:4];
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
bit [32:0]  txout_last_beat;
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
        txout_last_beat = beat;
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
        if (value !== old_value && value !== page_stored(~old_value))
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

// Entry bits 31:28 are reserved and read as zero, so the page images hold
// what an entry reads back.
function automatic bit [31:0] page_stored(bit [31:0] entry);
    return {4'h0, entry[27:0]};
endfunction

task automatic write_page(bit [31:0] entries [0:255]);
    bit shadow;
    shadow = !mirror_active_page;
    for (int prb = 0; prb < TX_PRBS; prb++) begin
        int ticket;
        ticket = register_push(1'b1, ADDRESS_PAGE + 12'(prb), entries[prb]);
        page_image[shadow][prb] = page_stored(entries[prb]);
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
        value = value ^ 32'h0000_0001;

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
    page_image[!mirror_active_page][9] = page_stored(page_two[9]);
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
// Launch against a symbol boundary
// ----------------------------------------------------------------------------

bit      boundary_launch_seen;
longint  launch_accept_offset;

initial
    boundary_launch_seen = 1'b0;

function automatic bit [32:0] tx_beat_on(bit [32:0] beat, bit [31:0] entry, bit [3:0] granted);
    bit [11:0] gain;
    gain = entry_gain(entry, granted);
    return {beat[32], tx_scale(beat[31:16], gain), tx_scale(beat[15:0], gain)};
endfunction

function automatic bit prb_shows(int symbol_start, int prb, bit [31:0] entry_one, bit [31:0] entry_two);
    for (int k = 0; k < 12; k++) begin
        bit [32:0] beat;
        beat = tx_vectors[symbol_start + 12 * prb + k][32:0];
        if (tx_beat_on(beat, entry_one, granted_now) != tx_beat_on(beat, entry_two, granted_now))
            return 1'b1;
    end
    return 1'b0;
endfunction

// A write launched at the fixed phase, and the first subcarrier of a symbol
// offered to the drained pipeline `delay` core cycles after the launch cycle
task automatic launch_at_boundary(bit [11:0] address, bit [31:0] data, int delay, int symbol_start,
                                  output longint write_first, output longint write_last);
    longint  edge_ps;
    longint  edge_cycle;
    longint  offset;
    int      ticket;
    if (!mirror_tx_aligned || mirror_tx_count != 0 || tx_expected_queue.size() != 0 || txin_tvalid)
        fail("fixed-phase launch not started at a drained symbol boundary");
    // Register port back to idle before the launch
    register_drain();
    wait_cycles(LAUNCH_LEAD);
    find_launch(LAUNCH_LEAD, edge_ps, edge_cycle);
    fork
        launch_write(edge_ps, address, data, ticket);
        begin
            wait_until_cycle(edge_cycle + delay);
            start_tx(symbol_start, symbol_start + 1);
        end
    join
    register_wait(ticket);
    wait_tx_drained("write launched against a symbol boundary");
    check_launch(edge_cycle);

    // The first subcarrier must be accepted a fixed number of cycles after
    // the cycle in which it was offered.
    offset = tx_accept_cycle - edge_cycle - longint'(delay);
    if (!boundary_launch_seen)
        launch_accept_offset = offset;
    else if (offset != launch_accept_offset)
        fail($sformatf("first subcarrier accepted %0d cycles after its offer, earlier %0d", offset, launch_accept_offset));
    boundary_launch_seen = 1'b1;
    write_first = request_rise_cycle - 1;
    write_last  = ack_rise_cycle;
endtask

// Page write launched with a swap pending. The new shadow page holds the
// value when the write is at or after the boundary.
task automatic page_launch_trial(int delay, int prb, output bit ahead);
    int         symbol_start;
    bit         incoming;
    bit [31:0]  value;
    bit [31:0]  readback;
    longint     write_first;
    longint     write_last;

    symbol_start = tx_pointer;
    request_swap();
    incoming = !mirror_active_page;
    value    = page_image[incoming][prb] ^ 32'h0000_0A5A;
    if (value == page_image[!incoming][prb])
        value = value ^ 32'h0000_0001;
    if (!prb_shows(symbol_start, prb, value, page_image[incoming][prb]))
        fail($sformatf("launched page write to PRB %0d would not show in the TX output", prb));

    launch_at_boundary(ADDRESS_PAGE + 12'(prb), value, delay, symbol_start, write_first, write_last);
    register_expect(ADDRESS_STATUS, 32'h0000_0070, {25'h0, 1'b1, incoming, 5'h00}, "STATUS after a swap with a launched page write");
    register_read(ADDRESS_PAGE + 12'(prb), readback);
    if (readback === value) begin
        ahead = 1'b0;
        page_image[!incoming][prb] = value;
    end else if (readback === page_image[!incoming][prb]) begin
        ahead = 1'b1;
        page_image[incoming][prb] = value;
    end else begin
        fail($sformatf("shadow entry %0d reads %h after a launched write of %h, expected either", prb, readback, value));
    end
    if (ahead && write_first >= tx_accept_cycle + BOUNDARY_SLACK || !ahead && write_last < tx_accept_cycle)
        fail($sformatf("page write between cycles %0d and %0d placed %s a boundary from cycle %0d",
                       write_first, write_last, pick(ahead, "before", "at or after"), tx_accept_cycle));

    // Rest of the symbol, bit-exact on the written PRB
    start_tx(tx_pointer, symbol_start + TX_SUBCARRIERS);
    wait_tx_drained("symbol after a launched page write");
endtask

// SWAP launched with none pending. STATUS and the first subcarrier show
// whether the swap took this boundary or waits for the next.
task automatic swap_launch_trial(int delay, output bit taken);
    int         symbol_start;
    bit         old_page;
    bit [32:0]  beat;
    bit [32:0]  on_old;
    bit [32:0]  on_new;
    bit [31:0]  status;
    longint     write_first;
    longint     write_last;

    symbol_start = tx_pointer;
    old_page     = mirror_active_page;
    if (mirror_swap_pending)
        fail("launched SWAP trial started with a swap pending");
    register_expect(ADDRESS_STATUS, 32'h0000_0010, 32'h0, "STATUS.swap_pending before a launched SWAP");
    beat   = tx_vectors[symbol_start][32:0];
    on_old = tx_beat_on(beat, page_image[old_page][0], granted_now);
    on_new = tx_beat_on(beat, page_image[!old_page][0], granted_now);
    if (on_old == on_new)
        fail("first subcarrier would not show which page is active");

    // The first beat is judged once STATUS has shown the outcome
    tx_check = 1'b0;
    launch_at_boundary(ADDRESS_SWAP, 32'h1, delay, symbol_start, write_first, write_last);
    tx_check = 1'b1;
    register_read(ADDRESS_STATUS, status);
    if (!status[4] && status[5] == !old_page)
        taken = 1'b1;
    else if (status[4] && status[5] == old_page)
        taken = 1'b0;
    else
        fail($sformatf("STATUS %h after a launched SWAP with page %0d active", status, old_page));
    if (txout_last_beat !== (taken ? on_new : on_old))
        fail($sformatf("first subcarrier after a launched SWAP is %h, expected %h from the page that STATUS shows active",
                       txout_last_beat, taken ? on_new : on_old));
    if (taken && write_first >= tx_accept_cycle + BOUNDARY_SLACK || !taken && write_last < tx_accept_cycle)
        fail($sformatf("SWAP between cycles %0d and %0d %s a boundary from cycle %0d",
                       write_first, write_last, pick(taken, "took", "missed"), tx_accept_cycle));
    if (taken)
        mirror_active_page = !old_page;
    else
        mirror_swap_pending = 1'b1;

    start_tx(tx_pointer, symbol_start + TX_SUBCARRIERS);
    wait_tx_drained("symbol after a launched SWAP");
endtask

// String arms of ?: are sized as vectors and padded, so text is chosen here
function automatic string pick(bit condition, string yes, string no);
    if (condition)
        return yes;
    return no;
endfunction

function automatic string cycles_from(int cycles, string event_name);
    if (cycles == 0)
        return {"in the core cycle of ", event_name};
    return $sformatf("%0d core cycle%s %s %s", cycles < 0 ? -cycles : cycles, pick(cycles == 1 || cycles == -1, "", "s"),
                     pick(cycles < 0, "before", "after"), event_name);
endfunction

// Page writes and SWAP writes launched in pairs at the same phase and delay
// are performed in the same core cycle. The page write's outcome places that
// cycle against the boundary, and the SWAP must take that boundary only when
// it is written in an earlier cycle, as the ordering table gives.
task automatic test_swap_boundary();
    bit [31:0]  page_one [0:255];
    bit [31:0]  page_two [0:255];
    bit         page_before [SWAP_LAUNCHES];
    bit         swap_taken  [SWAP_LAUNCHES];
    int         same;
    int         misses;
    string      first_miss;

    generate_page(32'h3C3C_0101, page_one);
    generate_page(32'hC3C3_0202, page_two);
    page_two[0][23:0] = 24'h200_400;
    if (300 + (2 * SWAP_LAUNCHES + 2) * TX_SUBCARRIERS > TX_DEPTH)
        fail("swap_boundary: TX stimulus longer than its buffer");
    generate_tx(2 * SWAP_LAUNCHES + 2, 300);
    tx_expect_mode = EXPECT_MIRROR;
    tx_valid_mode  = 0;
    tx_ready_mode  = 0;
    establish_granted(4'hF);

    // Page one active, page two in the shadow
    write_page(page_one);
    request_swap();
    start_tx(0, 300 + TX_SUBCARRIERS);
    wait_tx_drained("first swap");
    write_page(page_two);
    check_shadow_page();

    for (int k = 0; k < SWAP_LAUNCHES; k++) begin
        page_launch_trial(SWAP_LAUNCH_FIRST + k, 1 + (k * 53) % (TX_PRBS - 1), page_before[k]);
        swap_launch_trial(SWAP_LAUNCH_FIRST + k, swap_taken[k]);
        $display("swap_boundary: delay %0d, page write %s, SWAP %s", SWAP_LAUNCH_FIRST + k,
                 pick(page_before[k], "in the page swapped in", "in the new shadow page"),
                 pick(swap_taken[k], "taken at this boundary", "waits for the next"));
    end
    start_tx(tx_pointer, tx_pointer + TX_SUBCARRIERS);
    wait_tx_drained("symbol after the launches");
    check_shadow_page();

    // Boundary placed by the page writes
    same = -1;
    for (int k = 0; k < SWAP_LAUNCHES; k++) begin
        if (k > 0 && page_before[k] < page_before[k - 1])
            fail($sformatf("page write at delay %0d is after the boundary, one at delay %0d before it", SWAP_LAUNCH_FIRST + k, SWAP_LAUNCH_FIRST + k - 1));
        if (k > 0 && swap_taken[k] < swap_taken[k - 1])
            fail($sformatf("SWAP at delay %0d waits, one at delay %0d took the boundary", SWAP_LAUNCH_FIRST + k, SWAP_LAUNCH_FIRST + k - 1));
        if (!page_before[k])
            same = k;
    end
    if (same < 1 || same > SWAP_LAUNCHES - 2)
        fail($sformatf("launches do not place a page write in the boundary's cycle with one on either side (index %0d)", same));

    misses = 0;
    $display("swap_boundary: core cycles counted from the symbol boundary that the page writes place");
    for (int k = 0; k < SWAP_LAUNCHES; k++) begin
        int     after;
        bit     expected;
        string  line;
        after    = same - k;
        expected = after < 0;
        line     = $sformatf("SWAP %s %s, expected %s", cycles_from(after, "the symbol boundary"),
                             pick(swap_taken[k], "took effect at that boundary", "waited for the next boundary"),
                             pick(expected, "to take effect there", "to wait"));
        $display("swap_boundary: %s%s", line, pick(swap_taken[k] == expected, "", " MISMATCH"));
        if (swap_taken[k] != expected) begin
            if (misses == 0)
                first_miss = line;
            misses++;
        end
    end
    if (misses != 0)
        fail($sformatf("%0d of %0d launched SWAP writes against the ordering table, first: %s (boundary placed by the page write of the same launch)",
                       misses, SWAP_LAUNCHES, first_miss));
    $display("swap_boundary: %0d SWAP writes from %0d cycles after to %0d before the boundary, as the ordering table gives",
             SWAP_LAUNCHES, same, SWAP_LAUNCHES - 1 - same);
endtask

// ----------------------------------------------------------------------------
// Commit against the window end
// ----------------------------------------------------------------------------

// Two settings of the map and thresholds. Set A maps bins 16s to 16s+15 to
// subband s with thresholds of 0, so every subband is busy. Set B maps them
// to subband s+1 modulo 4 with thresholds of all ones, so none is busy.
// MAP0 (bins 0 to 7) is varied alone too, which gives four references.
bit [35:0]  commit_reference [0:1][0:1][0:3];
bit         commit_main;
bit         commit_word0;
int         commit_beat_base;

function automatic bit [31:0] commit_map_word(bit set_b, int word);
    bit [31:0] value;
    value = 32'h0;
    for (int field = 0; field < 8; field++) begin
        int bin;
        bin = 8 * word + field;
        value[4 * field +: 4] = set_b ? 4'((bin / 16 + 1) % 4) : 4'(bin / 16);
    end
    return value;
endfunction

task automatic write_commit_set(bit main_b, bit word0_b);
    void'(register_push(1'b1, ADDRESS_MAP, commit_map_word(word0_b, 0)));
    for (int word = 1; word < 8; word++)
        void'(register_push(1'b1, ADDRESS_MAP + 12'(word), commit_map_word(main_b, word)));
    for (int subband = 0; subband < 4; subband++)
        void'(register_push(1'b1, ADDRESS_THRESHOLD + 12'(subband), main_b ? 32'hFFFF_FFFF : 32'h0));
    register_drain();
endtask

function automatic bit commit_window_is(bit [35:0] energy [0:3], bit [63:0] status, bit main_b, bit word0_b);
    for (int subband = 0; subband < 4; subband++)
        if (energy[subband] !== commit_reference[main_b][word0_b][subband])
            return 1'b0;
    return status[3:0] === (main_b ? 4'h0 : 4'hF) && !status[16];
endfunction

task automatic read_window_energy(string what, output bit [35:0] energy [0:3], output bit [63:0] status);
    int beats;
    beats  = beat_count;
    status = last_status;
    read_energy(energy);
    if (beat_count != beats)
        fail($sformatf("%s: next status beat came before ENERGY was read", what));
endtask

// Window w is stopped COMMIT_RESUME samples before its end and resumed so
// that its last sample is accepted `delay` core cycles before the launch
// cycle. The launched write is a COMMIT, or a MAP0 write with a COMMIT
// already pending. Window w must use the old set and window w+1 exactly one
// of the two sets that the write's order allows.
task automatic commit_launch_trial(bit shadow_write, int delay, output bit early);
    bit         main_b;
    bit         word0_b;
    int         window;
    int         stop;
    int         ticket;
    longint     edge_ps;
    longint     edge_cycle;
    longint     write_first;
    longint     write_last;
    longint     last_bin;
    bit [35:0]  energy [0:3];
    bit [63:0]  status;
    string      kind;

    kind    = pick(shadow_write, "shadow write", "COMMIT");
    main_b  = commit_main;
    word0_b = commit_word0;
    write_commit_set(!main_b, shadow_write ? word0_b : !word0_b);

    window     = (sense_pointer + COMMIT_RESUME + 64) / REPEAT_WINDOW;
    stop       = (window + 1) * REPEAT_WINDOW - COMMIT_RESUME;
    sense_stop = stop;
    wait (sense_pointer >= stop);
    wait_beats(commit_beat_base + window, "window before a launched write");
    if (shadow_write) begin
        register_write(ADDRESS_COMMIT, 32'h1);
        register_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_0008, "STATUS.commit_pending before a launched shadow write");
    end else begin
        register_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0, "STATUS.commit_pending before a launched COMMIT");
    end

    find_launch(delay + COMMIT_RESUME + LAUNCH_LEAD, edge_ps, edge_cycle);
    fork
        launch_write(edge_ps, shadow_write ? ADDRESS_MAP : ADDRESS_COMMIT,
                     shadow_write ? commit_map_word(!word0_b, 0) : 32'h1, ticket);
        begin
            wait_until_cycle(edge_cycle - longint'(delay + COMMIT_RESUME));
            sense_stop = 1 << 30;
        end
    join
    register_wait(ticket);
    check_launch(edge_cycle);
    write_first = request_rise_cycle - 1;
    write_last  = ack_rise_cycle;
    wait (sense_pointer >= (window + 1) * REPEAT_WINDOW);
    if (edge_cycle - window_end_last != longint'(delay))
        fail($sformatf("window end accepted %0d cycles before the launch, %0d intended", edge_cycle - window_end_last, delay));

    // Window w on the old set. Its last bin reaches the accumulators
    // WINDOW_TO_STATUS cycles before its status beat, by the specification's
    // latencies of the units after the FFT.
    wait_beats(commit_beat_base + window + 1, "window of a launched write");
    last_bin = last_status_cycle - WINDOW_TO_STATUS;
    read_window_energy("window of a launched write", energy, status);
    if (!commit_window_is(energy, status, main_b, word0_b))
        fail($sformatf("window ended by a launched %s is not on the set before it, status %h", kind, status));

    // Window w+1
    wait_beats(commit_beat_base + window + 2, "window after a launched write");
    read_window_energy("window after a launched write", energy, status);
    if (commit_window_is(energy, status, !main_b, !word0_b))
        early = 1'b1;
    else if (commit_window_is(energy, status, shadow_write ? !main_b : main_b, word0_b))
        early = 1'b0;
    else
        fail($sformatf("window after a launched %s matches neither allowed set, status %h, energies %h %h %h %h",
                       kind, status, energy[0], energy[1], energy[2], energy[3]));
    if (early && write_first >= last_bin + BOUNDARY_SLACK || !early && write_last < last_bin - BOUNDARY_SLACK)
        fail($sformatf("%s between cycles %0d and %0d placed %s a window end near cycle %0d",
                       kind, write_first, write_last, pick(early, "before", "at or after"), last_bin));

    if (shadow_write) begin
        register_expect(ADDRESS_MAP, 32'hFFFF_FFFF, commit_map_word(!word0_b, 0), "MAP0 after a launched shadow write");
        commit_main  = !main_b;
        commit_word0 = early ? !word0_b : word0_b;
    end else begin
        if (!early) begin
            wait_beats(commit_beat_base + window + 3, "second window after a launched COMMIT");
            read_window_energy("second window after a launched COMMIT", energy, status);
            if (!commit_window_is(energy, status, !main_b, !word0_b))
                fail($sformatf("COMMIT not taken at the window end after the one it missed, status %h", status));
        end
        commit_main  = !main_b;
        commit_word0 = !word0_b;
    end
endtask

// Shadow writes and COMMIT writes launched in pairs at the same phase and
// delay are performed in the same core cycle. The shadow write's outcome
// places that cycle against the window end, where the commit loads, and the
// COMMIT must be taken there exactly when the shadow write is in the load.
task automatic test_commit_boundary();
    bit [31:0]  id;
    int         settled;
    bit [35:0]  energy [0:3];
    bit [63:0]  status;
    bit         write_early  [COMMIT_LAUNCHES];
    bit         commit_early [COMMIT_LAUNCHES];
    int         load;
    int         misses;
    string      first_miss;

    register_read(ADDRESS_ID, id);
    settled = int'(id[15:0]) / 2;
    write_commit_set(1'b0, 1'b0);
    register_write(ADDRESS_COMMIT, 32'h1);
    commit_main  = 1'b0;
    commit_word0 = 1'b0;

    sense_source     = SOURCE_REPEAT;
    sense_gap_mode   = GAP_NONE;
    sense_pointer    = 0;
    sense_stop       = 1 << 30;
    sense_enable     = 1'b1;
    commit_beat_base = beat_count;

    // References, one settled window on each of (A, A), (A, B), (B, B), (B, A)
    for (int window = settled - 1; window <= settled + 3; window++) begin
        int combo;
        wait_beats(commit_beat_base + window + 1, "commit references");
        if (window >= settled) begin
            combo = window - settled;
            read_window_energy("commit references", energy, status);
            if (status[16] || status[3:0] !== (combo >= 2 ? 4'h0 : 4'hF))
                fail($sformatf("reference window %0d status %h", window, status));
            for (int subband = 0; subband < 4; subband++)
                commit_reference[combo >= 2][combo == 1 || combo == 2][subband] = energy[subband];
        end
        combo = window + 2 - settled;
        if (combo >= 1 && combo <= 3) begin
            write_commit_set(combo >= 2, combo == 1 || combo == 2);
            register_write(ADDRESS_COMMIT, 32'h1);
        end
    end
    commit_main  = 1'b1;
    commit_word0 = 1'b0;
    for (int one = 0; one < 4; one++)
        for (int two = one + 1; two < 4; two++) begin
            bit differ;
            differ = 1'b0;
            for (int subband = 0; subband < 4; subband++)
                if (commit_reference[one / 2][one % 2][subband] != commit_reference[two / 2][two % 2][subband])
                    differ = 1'b1;
            if (!differ)
                fail($sformatf("commit references %0d and %0d have equal energies", one, two));
        end
    for (int combo = 0; combo < 4; combo++)
        $display("commit_boundary: reference set %s, MAP0 %s: %h %h %h %h", pick(combo / 2 == 1, "B", "A"), pick(combo % 2 == 1, "B", "A"),
                 commit_reference[combo / 2][combo % 2][0], commit_reference[combo / 2][combo % 2][1],
                 commit_reference[combo / 2][combo % 2][2], commit_reference[combo / 2][combo % 2][3]);

    for (int k = 0; k < COMMIT_LAUNCHES; k++) begin
        commit_launch_trial(1'b1, COMMIT_LAUNCH_FIRST + k, write_early[k]);
        commit_launch_trial(1'b0, COMMIT_LAUNCH_FIRST + k, commit_early[k]);
        $display("commit_boundary: delay %0d, shadow write %s, COMMIT %s", COMMIT_LAUNCH_FIRST + k,
                 pick(write_early[k], "in the load", "left for the next commit"),
                 pick(commit_early[k], "taken at this window end", "taken at the next"));
    end
    sense_stop = sense_pointer;
    wait_cycles(4);
    sense_enable = 1'b0;

    // Window end placed by the shadow writes
    load = -1;
    for (int k = COMMIT_LAUNCHES - 1; k >= 0; k--) begin
        if (k > 0 && write_early[k] > write_early[k - 1])
            fail($sformatf("shadow write at delay %0d is in the load, one at delay %0d not", COMMIT_LAUNCH_FIRST + k, COMMIT_LAUNCH_FIRST + k - 1));
        if (k > 0 && commit_early[k] > commit_early[k - 1])
            fail($sformatf("COMMIT at delay %0d taken at its window end, one at delay %0d not", COMMIT_LAUNCH_FIRST + k, COMMIT_LAUNCH_FIRST + k - 1));
        if (!write_early[k])
            load = k;
    end
    if (load < 2 || load > COMMIT_LAUNCHES - 3)
        fail($sformatf("launches do not place shadow writes two cycles on either side of the first bin (index %0d)", load));

    // The window end is the cycle of the last bin, so the first bin follows it
    misses = 0;
    $display("commit_boundary: core cycles counted from the first bin, one after the window end that the shadow writes place");
    for (int k = 0; k < COMMIT_LAUNCHES; k++) begin
        int     after;
        bit     expected;
        string  line;
        after    = k - load - 1;
        expected = k < load;
        line     = $sformatf("COMMIT %s %s, expected %s", cycles_from(after, "the first bin"),
                             pick(commit_early[k], "taken for that window", "taken for the window after"),
                             pick(expected, "that window", "the window after"));
        $display("commit_boundary: %s%s", line, pick(commit_early[k] == expected, "", " MISMATCH"));
        if (commit_early[k] != expected) begin
            if (misses == 0)
                first_miss = line;
            misses++;
        end
    end
    if (misses != 0)
        fail($sformatf("%0d of %0d launched COMMIT writes against the ordering table, first: %s (window end placed by the shadow write of the same launch)",
                       misses, COMMIT_LAUNCHES, first_miss));
    $display("commit_boundary: %0d COMMIT writes from %0d cycles before to %0d after the first bin, as the ordering table gives",
             COMMIT_LAUNCHES, load + 1, COMMIT_LAUNCHES - 2 - load);
endtask

// ----------------------------------------------------------------------------
// Shift and reset
// ----------------------------------------------------------------------------

task automatic enter_shift_clocks();
    shift_clocks = 1'b1;
    wait (core_clock_held && reg_clock_held);
endtask

task automatic leave_shift_clocks();
    shift_clocks = 1'b0;
    wait (!core_clock_held && !reg_clock_held);
endtask

// Traffic stops in mid-window, a pattern is shifted in through every chain
// with both resets released, and function mode returns with a reset of both
// domains. The flops hold chain contents after the shift, so no output is
// judged until that reset is asserted.
task automatic test_shift_reset();
    bit [31:0]  page_one [0:255];
    bit [31:0]  pattern;
    bit [11:0]  scan_previous;
    int         scan_changes;

    // Traffic before the shift
    generate_page(32'h5CA1_AB1E, page_one);
    generate_tx(4, 300);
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
    sense_gap_mode = GAP_NONE;
    sense_pointer  = 0;
    sense_stop     = sense_length;
    sense_enable   = 1'b1;
    for (int beat = 1; beat <= 2; beat++) begin
        wait_beats(case_beat_base + beat, "workload before the shift");
        issue_writes(beat, 1'b0);
        check_energy(beat - 1);
    end
    while (sense_pointer % SYMBOL_SAMPLES != 300)
        @(posedge clk_core);
    sense_stop = sense_pointer;
    tx_stop    = tx_pointer;
    register_drain();
    wait_cycles(8);
    case_active = 1'b0;
    $display("shift_reset: traffic stopped at sample %0d and subcarrier %0d", sense_pointer, tx_pointer);

    // Shift, scan inputs changing 2 ns after each rising edge
    monitors_armed = 1'b0;
    enter_shift_clocks();
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    pattern       = 32'h6A09_E667;
    scan_changes  = 0;
    scan_previous = scan_out;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        #(SHIFT_PERIOD_NS / 2.0);
        clk_core = 1'b1;
        clk_reg  = 1'b1;
        #2.0;
        scan_in = pattern[11:0];
        pattern = lfsr_step(pattern);
        #(SHIFT_PERIOD_NS / 2.0 - 2.0);
        clk_core = 1'b0;
        clk_reg  = 1'b0;
        if (scan_out != scan_previous)
            scan_changes++;
        scan_previous = scan_out;
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 12'h000;
    #(SHIFT_PERIOD_NS / 2.0);
    leave_shift_clocks();
    $display("shift_reset: %0d shift cycles of %.1f ns, scan_out changed in %0d", SHIFT_CYCLES, SHIFT_PERIOD_NS, scan_changes);

    // Reset of both domains in function mode
    core_reset_assert(0.4);
    rst_reg_n      = 1'b0;
    monitors_armed = 1'b1;
    tx_expected_queue.delete();
    tx_check = 1'b1;
    wait_cycles(24);
    #(period_ns * 0.31);
    rst_reg_n = 1'b1;
    wait_cycles(3);
    core_reset_release(0.57);
    wait_cycles(3);
    core_in_reset = 1'b0;

    register_expect(ADDRESS_ID, 32'hFFFF_0000, ID_BASE, "ID after shift and reset");
    register_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after shift and reset");
    register_expect(ADDRESS_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "ACCESS_CONFIG after shift and reset");
    register_expect(12'h004, 32'hFFFF_FFFF, 32'h0000_ACE1, "LFSR_SEED after shift and reset");
    for (int word = 0; word < 8; word++)
        register_expect(ADDRESS_MAP + 12'(word), 32'hFFFF_FFFF, 32'h7777_7777, "MAP after shift and reset");
    for (int subband = 0; subband < 4; subband++)
        register_expect(ADDRESS_THRESHOLD + 12'(subband), 32'hFFFF_FFFF, 32'h0, "THRESHOLD after shift and reset");
    for (int word = 0; word < 8; word++)
        register_expect(ADDRESS_ENERGY + 12'(word), 32'hFFFF_FFFF, 32'h0, "ENERGY after shift and reset");
    for (int subband = 0; subband < 4; subband++)
        register_expect(ADDRESS_STATE + 12'(subband), 32'h0000_0003, 32'h0, "ACCESS_STATE after shift and reset");

    // First window onwards, bit-exact
    run_sense_case("workload", GAP_NONE, 1'b0);

    // Zero TX gain until a page is swapped in
    generate_tx(1, 300);
    tx_nonzero_count = 0;
    start_tx(0, tx_length);
    wait_tx_drained("TX after shift and reset");
    if (tx_nonzero_count != 0)
        fail("TX output not zero after shift and reset with no page swapped in");
    $display("shift_reset: registers at reset values, workload bit-exact from its first window, TX zero");
endtask

// ----------------------------------------------------------------------------
// Page entry reserved bits
// ----------------------------------------------------------------------------

// Bits 31:28 of an entry are reserved. Patterns written to both macros must
// read back with those bits zero and the rest unchanged. Only entries written
// here are read, since an entry is undefined until it is written.
task automatic page_reserved_pass(string page_name, bit [31:0] flip);
    int         entries  [6] = '{5, 0, 216, 100, 101, 6};
    bit [31:0]  patterns [6] = '{32'hF000_0123, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h8000_0000, 32'h7ABC_DEF0, 32'h0FFF_FFFF};
    bit [31:0]  value;
    bit [31:0]  readback;
    for (int k = 0; k < 6; k++) begin
        value = patterns[k] ^ flip;
        register_write(ADDRESS_PAGE + 12'(entries[k]), value);
        page_image[!mirror_active_page][entries[k]] = page_stored(value);
    end
    for (int k = 0; k < 6; k++) begin
        value = patterns[k] ^ flip;
        register_read(ADDRESS_PAGE + 12'(entries[k]), readback);
        if (readback !== page_stored(value))
            fail($sformatf("PAGE entry %0d of page %s reads %h after a write of %h, expected %h with reserved bits 31:28 zero",
                           entries[k], page_name, readback, value, page_stored(value)));
    end
    $display("page_reserved: page %s, 6 entries read back with bits 31:28 zero", page_name);
endtask

task automatic test_page_reserved();
    generate_tx(1, 12);
    tx_expect_mode = EXPECT_MIRROR;
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0, "STATUS before the first swap");
    page_reserved_pass("B", 32'h0000_0000);

    // One boundary swaps page B in, so that page A becomes the shadow page
    request_swap();
    start_tx(0, 13);
    wait_tx_drained("swap for the reserved bits");
    register_expect(ADDRESS_STATUS, 32'h0000_0070, 32'h0000_0060, "STATUS after the swap");
    page_reserved_pass("A", 32'h0135_7924);
endtask

// ----------------------------------------------------------------------------
// Seed against the window end
// ----------------------------------------------------------------------------

// Backoff generator of the specification
function automatic bit [15:0] backoff_load(bit [15:0] seed, int subband);
    bit [15:0] value;
    value = seed ^ (16'h1111 * 16'(subband));
    return value == 16'h0 ? 16'h0001 : value;
endfunction

function automatic bit [15:0] backoff_step(bit [15:0] value);
    return (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
endfunction

function automatic bit seed_pair_shows(bit [15:0] first, bit [15:0] second);
    for (int subband = 0; subband < 2; subband++)
        if (10'(backoff_load(first, subband)) == 10'(backoff_load(second, subband)))
            return 1'b0;
    for (int subband = 2; subband < 4; subband++)
        if (10'(backoff_step(backoff_load(second, subband))) == 10'(backoff_load(second, subband)))
            return 1'b0;
    return 1'b1;
endfunction

function automatic string seed_source(bit [9:0] draw, bit [15:0] first, bit [15:0] second, int subband);
    if (draw == 10'(backoff_load(first, subband)))
        return "A";
    if (draw == 10'(backoff_load(second, subband)))
        return "B";
    if (draw == 10'(backoff_step(backoff_load(second, subband))))
        return "B stepped";
    return "neither";
endfunction

int      seed_beat_base;
longint  seed_end_offset;
bit      seed_end_seen;

task automatic seed_draw(int subband, string what);
    bit [31:0] state;
    register_read(ADDRESS_STATE + 12'(subband), state);
    if (state[1:0] !== 2'd1 || state[23:14] !== 10'd1023 || state[13:4] !== last_status[24 + 10 * subband +: 10])
        fail($sformatf("%s: ACCESS_STATE%0d reads %h, expected DEFER with CW 1023 and N of status %h", what, subband, state, last_status));
endtask

// Seed A is written with window W stopped 384 samples before its end, so it
// loads at that end. Seed B is launched `delay` core cycles after W's last
// sample is accepted. Subbands 0 and 1 draw at W+1 from the value that W's end
// left, and subbands 2 and 3 draw at W+2 from the value that W+1's end left.
// B either merged with A (B loaded at W, stepped at W+1, nothing pending
// after W) or came after W's end (A loaded at W, B pending after W and
// loaded at W+1).
task automatic seed_launch_trial(int delay, bit [15:0] first, bit [15:0] second, output bit merged);
    int         window;
    int         ticket;
    longint     edge_ps;
    longint     edge_cycle;
    longint     write_first;
    longint     write_last;
    longint     end_cycle;
    bit [31:0]  status;
    bit         pending;
    bit [9:0]   draws [0:3];
    bit [9:0]   merged_draw [0:3];
    bit [9:0]   after_draw  [0:3];
    bit         fits_merged;
    bit         fits_after;
    string      line;

    window     = (sense_pointer + SEED_RESUME + 64) / SYMBOL_SAMPLES;
    sense_stop = (window + 1) * SYMBOL_SAMPLES - SEED_RESUME;
    wait (sense_pointer >= sense_stop);
    wait_beats(seed_beat_base + window, "window before a launched seed");
    if (last_status[15:8] !== 8'h00)
        fail($sformatf("seed_boundary: machines not OFF before window %0d, status %h", window, last_status));
    register_expect(ADDRESS_STATUS, 32'h0000_0080, 32'h0, "STATUS.seed_pending before seed A");
    register_write(ADDRESS_SEED, {16'h0, first});
    register_expect(ADDRESS_STATUS, 32'h0000_0080, 32'h0000_0080, "STATUS.seed_pending after seed A");

    find_launch(delay + SEED_RESUME + LAUNCH_LEAD, edge_ps, edge_cycle);
    fork
        launch_write(edge_ps, ADDRESS_SEED, {16'h0, second}, ticket);
        begin
            wait_until_cycle(edge_cycle - longint'(delay + SEED_RESUME));
            sense_stop = 1 << 30;
        end
    join
    register_wait(ticket);
    check_launch(edge_cycle);
    write_first = request_rise_cycle - 1;
    write_last  = ack_rise_cycle;
    wait (sense_pointer >= (window + 1) * SYMBOL_SAMPLES);
    if (edge_cycle - window_end_last != longint'(delay))
        fail($sformatf("window end accepted %0d cycles before the launch, %0d intended", edge_cycle - window_end_last, delay));

    // Window W. The state machines take its end one cycle before the beat.
    wait_beats(seed_beat_base + window + 1, "window of a launched seed");
    end_cycle = last_status_cycle - 1;
    if (!seed_end_seen)
        seed_end_offset = last_status_cycle - window_end_last;
    else if (last_status_cycle - window_end_last != seed_end_offset)
        fail($sformatf("status beat %0d cycles after the window's last sample, earlier %0d", last_status_cycle - window_end_last, seed_end_offset));
    seed_end_seen = 1'b1;
    register_read(ADDRESS_STATUS, status);
    pending = status[7];
    register_expect(ADDRESS_SEED, 32'hFFFF_FFFF, {16'h0, second}, "LFSR_SEED after two writes");
    register_write(ADDRESS_COMMAND, 32'h0000_0003);

    // Draws from the values after W and after W+1
    wait_beats(seed_beat_base + window + 2, "first draw after a launched seed");
    for (int subband = 0; subband < 2; subband++) begin
        draws[subband] = last_status[24 + 10 * subband +: 10];
        seed_draw(subband, "first draw after a launched seed");
    end
    register_expect(ADDRESS_STATUS, 32'h0000_0080, 32'h0, "STATUS.seed_pending one window end after a launched seed");
    register_write(ADDRESS_COMMAND, 32'h0000_003C);
    wait_beats(seed_beat_base + window + 3, "second draw after a launched seed");
    for (int subband = 2; subband < 4; subband++) begin
        draws[subband] = last_status[24 + 10 * subband +: 10];
        seed_draw(subband, "second draw after a launched seed");
    end
    if (last_status[15:8] !== 8'h50)
        fail($sformatf("seed_boundary: status %h after the second draw, expected subbands 2 and 3 in DEFER", last_status));
    register_write(ADDRESS_COMMAND, 32'h0000_00C0);

    // The two outcomes that the ordering allows
    for (int subband = 0; subband < 2; subband++) begin
        merged_draw[subband] = 10'(backoff_load(second, subband));
        after_draw[subband]  = 10'(backoff_load(first, subband));
    end
    for (int subband = 2; subband < 4; subband++) begin
        merged_draw[subband] = 10'(backoff_step(backoff_load(second, subband)));
        after_draw[subband]  = 10'(backoff_load(second, subband));
    end
    fits_merged = !pending;
    fits_after  = pending;
    for (int subband = 0; subband < 4; subband++) begin
        fits_merged = fits_merged && draws[subband] == merged_draw[subband];
        fits_after  = fits_after && draws[subband] == after_draw[subband];
    end
    line = $sformatf("delay %0d, seed_pending %0d after the window end, window end left %s, next end left %s",
                     delay, pending, seed_source(draws[0], first, second, 0), seed_source(draws[2], first, second, 2));
    if (!fits_merged && !fits_after)
        fail($sformatf("seed B launched %0d cycles after the last sample matches neither allowed outcome: %s (A %h, B %h, draws %0d %0d %0d %0d)",
                       delay, line, first, second, draws[0], draws[1], draws[2], draws[3]));
    merged = fits_merged;
    if (merged && write_first >= end_cycle + BOUNDARY_SLACK || !merged && write_last < end_cycle - BOUNDARY_SLACK)
        fail($sformatf("seed B between cycles %0d and %0d placed %s a window end at cycle %0d",
                       write_first, write_last, pick(merged, "before", "after"), end_cycle));
    $display("seed_boundary: %s, B %s", line, pick(merged, "merged with A", "after the window end"));
endtask

// Seeds written in pairs across a window end. Every outcome must be one that
// the ordering allows, and the sweep must see both.
task automatic test_seed_boundary();
    bit [31:0]  state;
    bit [31:0]  generator;
    bit [15:0]  first;
    bit [15:0]  second;
    bit         merged [SEED_LAUNCHES];
    int         merges;
    int         last_merge;

    register_write(ADDRESS_CONFIG, SEED_CONFIG);
    register_write(ADDRESS_COMMIT, 32'h1);
    sense_source   = SOURCE_IDLE;
    sense_gap_mode = GAP_NONE;
    sense_pointer  = 0;
    sense_stop     = 1 << 30;
    sense_enable   = 1'b1;
    seed_beat_base = beat_count;
    seed_end_seen  = 1'b0;
    wait_beats(seed_beat_base + 2, "seed setup");
    register_write(ADDRESS_COMMAND, 32'h0000_00F0);
    wait_beats(seed_beat_base + 4, "seed setup");
    for (int subband = 0; subband < 4; subband++) begin
        register_read(ADDRESS_STATE + 12'(subband), state);
        if (state[1:0] !== 2'd0 || state[23:14] !== 10'd1023)
            fail($sformatf("seed_boundary: ACCESS_STATE%0d reads %h after the disable, expected OFF with CW 1023", subband, state));
    end

    generator  = 32'h0F06_5A17;
    merges     = 0;
    last_merge = -1;
    for (int k = 0; k < SEED_LAUNCHES; k++) begin
        do begin
            first     = generator[15:0];
            second    = generator[31:16];
            generator = lfsr_step(lfsr_step(generator));
        end while (!seed_pair_shows(first, second));
        seed_launch_trial(SEED_LAUNCH_FIRST + k, first, second, merged[k]);
        if (k > 0 && merged[k] > merged[k - 1])
            fail($sformatf("seed B at delay %0d merged, one at delay %0d came after the window end", SEED_LAUNCH_FIRST + k, SEED_LAUNCH_FIRST + k - 1));
        if (merged[k]) begin
            merges++;
            last_merge = k;
        end
    end
    sense_stop = sense_pointer;
    wait_cycles(4);
    sense_enable = 1'b0;
    if (merges == 0 || merges == SEED_LAUNCHES)
        fail($sformatf("seed sweep does not cross the window end: %0d of %0d seeds merged", merges, SEED_LAUNCHES));
    $display("seed_boundary: seeds launched %0d to %0d cycles after the last sample merged, %0d to %0d came after the window end",
             SEED_LAUNCH_FIRST, SEED_LAUNCH_FIRST + last_merge, SEED_LAUNCH_FIRST + last_merge + 1, SEED_LAUNCH_FIRST + SEED_LAUNCHES - 1);
endtask

// ----------------------------------------------------------------------------
// Power workload
// ----------------------------------------------------------------------------

// The power stretch is the run of cycles from the first in which a sample
// and a subcarrier of a gained symbol are both accepted up to the last
// cycle in which both still are.
bit      power_watch;
bit      power_open;
bit      power_closed;
int      power_tx_first;
longint  power_first_cycle;
longint  power_last_cycle;
longint  power_last_ps;
longint  power_samples;
longint  power_beats;

initial begin
    power_watch  = 1'b0;
    power_open   = 1'b0;
    power_closed = 1'b0;
end

always @(posedge clk_core) begin
    bit sample_taken;
    bit beat_taken;
    sample_taken = sense_tvalid && sense_tready;
    beat_taken   = txin_tvalid && txin_tready && tx_pointer >= power_tx_first;
    if (power_watch && !power_closed) begin
        if (sample_taken && beat_taken) begin
            if (!power_open) begin
                power_open        = 1'b1;
                power_first_cycle = core_cycle;
                $display("FIGURE power_from_ns %0d", now_ps() / 1000);
            end
            power_last_cycle = core_cycle;
            power_last_ps    = now_ps();
            power_samples    = power_samples + 1;
            power_beats      = power_beats + 1;
        end else if (power_open) begin
            power_closed = 1'b1;
            $display("FIGURE power_to_ns %0d", (power_last_ps + 999) / 1000);
        end
    end
end

// Every subband granted with no occupancy limit, a page with non-zero gains
// swapped in, and the workload's samples at one a cycle beside a TX stream at
// one subcarrier a cycle. TX output is bit-exact against the mirror, and each
// window's energies against the model, since the workload's map and
// thresholds are committed and the filter holds only the idle zeros before.
task automatic test_power();
    bit [31:0]  page_one [0:255];
    bit [31:0]  thresholds [0:3];
    bit [35:0]  energy [0:3];
    bit [63:0]  status;
    bit [3:0]   busy;
    int         partial;
    int         stop;
    longint     gained;

    partial = 300;
    generate_page(32'h7E57_0F0F, page_one);
    generate_tx(5, partial);
    tx_expect_mode = EXPECT_MIRROR;
    tx_valid_mode  = 0;
    tx_ready_mode  = 0;
    establish_granted(4'hF);

    // Workload map and thresholds, committed while the idle stream runs on
    load_sense_case("workload");
    for (int k = 0; k < write_length; k++) begin
        bit [11:0] address;
        address = write_vectors[k][43:32];
        if (address >= ADDRESS_MAP && address < ADDRESS_THRESHOLD + 12'd4) begin
            void'(register_push(1'b1, address, write_vectors[k][31:0]));
            if (address >= ADDRESS_THRESHOLD)
                thresholds[int'(address - ADDRESS_THRESHOLD)] = write_vectors[k][31:0];
        end
    end
    register_write(ADDRESS_COMMIT, 32'h1);
    stop       = (sense_pointer / SYMBOL_SAMPLES + 2) * SYMBOL_SAMPLES;
    sense_stop = stop;
    sense_enable = 1'b1;
    wait (sense_pointer >= stop);
    wait_cycles(4);
    sense_enable = 1'b0;
    wait_cycles(200);
    if (window_end_cycles.size() != 0)
        fail("power: idle windows without their status beats");
    register_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0, "STATUS.commit_pending before the power stretch");
    if (granted_now !== 4'hF || last_status[15:8] !== 8'hFF)
        fail($sformatf("power: subbands not all granted before the stretch, status %h", last_status));

    // Page swapped in at the boundary after the partial symbol
    write_page(page_one);
    request_swap();
    start_tx(0, partial);
    wait_tx_drained("partial symbol before the power stretch");

    // Both streams at full rate
    power_tx_first = partial;
    power_samples  = 0;
    power_beats    = 0;
    power_open     = 1'b0;
    power_closed   = 1'b0;
    power_watch    = 1'b1;
    case_beat_base = beat_count;
    sense_source   = SOURCE_FILE;
    sense_gap_mode = GAP_NONE;
    sense_pointer  = 0;
    sense_stop     = sense_length;
    @(posedge clk_core);
    #(period_ns * 0.1);
    start_tx(partial, tx_length);
    sense_enable = 1'b1;
    for (int beat = 1; beat <= window_length; beat++) begin
        wait_beats(case_beat_base + beat, "power");
        read_window_energy("power", energy, status);
        for (int subband = 0; subband < 4; subband++) begin
            if (energy[subband] !== window_vectors[beat - 1][36 * subband +: 36])
                fail($sformatf("power window %0d ENERGY%0d reads %h, expected %h", beat - 1, subband, energy[subband], window_vectors[beat - 1][36 * subband +: 36]));
            busy[subband] = energy[subband][35:4] >= thresholds[subband];
        end
        if (status[3:0] !== busy || status[7:4] !== 4'hF || status[15:8] !== 8'hFF || status[17:16] !== 2'b00
            || status[18] !== window_vectors[beat - 1][144 + 18] || status[23:19] !== 5'(beat_count - 1))
            fail($sformatf("power window %0d status %h, expected busy %h, all granted, clean, sequence %0d", beat - 1, status, busy, (beat_count - 1) % 32));
    end
    wait (sense_pointer >= sense_stop);
    wait_cycles(4);
    sense_enable = 1'b0;
    wait_tx_drained("power");
    power_watch = 1'b0;
    if (!power_closed)
        fail("power stretch never closed");

    // Full rate on both streams throughout the stretch
    if (power_samples != longint'(sense_length) || power_last_cycle - power_first_cycle + 1 != power_samples)
        fail($sformatf("power stretch of %0d cycles holds %0d pairs of %0d samples", power_last_cycle - power_first_cycle + 1, power_samples, sense_length));
    if (sense_stall_cycles != 0)
        fail($sformatf("power: sensing input stalled for %0d cycles", sense_stall_cycles));
    gained = tx_out_count - longint'(partial);
    if (tx_in_count != longint'(tx_length) || tx_out_count != longint'(tx_length))
        fail($sformatf("power: %0d TX beats in and %0d out of %0d", tx_in_count, tx_out_count, tx_length));
    if (10 * tx_nonzero_count < 9 * gained)
        fail($sformatf("power: only %0d of %0d TX output beats after the swap are non-zero", tx_nonzero_count, gained));
    check_case_end("power");
    $display("FIGURE power_sense_samples %0d", power_samples);
    $display("FIGURE power_tx_beats %0d", power_beats);
    $display("power: %0d cycles with a sample and a subcarrier accepted in each, %0d windows bit-exact, %0d of %0d TX beats non-zero after the swap",
             power_last_cycle - power_first_cycle + 1, window_length, tx_nonzero_count, gained);
endtask

// ----------------------------------------------------------------------------
// Run selection
// ----------------------------------------------------------------------------

// A run may name a second test with +then=NAME. It follows from a reset of
// both domains, so that the sign-off bench stays within its twelve runs.
task automatic clear_bench_state();
    sense_source         = SOURCE_FILE;
    sense_gap_mode       = GAP_NONE;
    sense_enable         = 1'b0;
    sense_pointer        = 0;
    sense_stop           = 0;
    sense_accepted       = 0;
    sense_stall_cycles   = 0;
    sense_low_cycles     = 0;
    sense_first_cycle    = -1;
    sense_last_cycle     = -1;
    window_ends          = 0;
    framing_events       = 0;
    case_active          = 1'b0;
    case_beat_base       = 0;
    beat_count           = 0;
    last_status          = 64'h0;
    granted_now          = 4'h0;
    tx_expect_mode       = EXPECT_MIRROR;
    tx_enable            = 1'b0;
    tx_pointer           = 0;
    tx_stop              = 0;
    tx_valid_mode        = 0;
    tx_ready_mode        = 0;
    tx_in_count          = 0;
    tx_out_count         = 0;
    tx_nonzero_count     = 0;
    tx_mirror_mismatches = 0;
    tx_check             = 1'b1;
    out_position         = 0;
    for (int k = 0; k < 12; k++)
        held_positions[k] = 0;
    for (int page = 0; page < 2; page++)
        page_known[page] = 1'b0;
    tx_expected_queue.delete();
    launch_seen          = 1'b0;
    boundary_launch_seen = 1'b0;
endtask

task automatic restart_bench();
    register_drain();
    sense_enable = 1'b0;
    tx_enable    = 1'b0;
    wait_cycles(8);
    wait_tx_drained("end of the first test");
    core_reset_assert(0.45);
    rst_reg_n = 1'b0;
    clear_bench_state();
    wait_cycles(24);
    #(period_ns * 0.31);
    rst_reg_n = 1'b1;
    wait_cycles(3);
    core_reset_release(0.57);
    wait_cycles(3);
    core_in_reset = 1'b0;
    register_expect(ADDRESS_ID, 32'hFFFF_0000, ID_BASE, "ID after the reset between tests");
endtask

task automatic run_test(string name);
    test_name = name;
    case (name)
        "workload":        begin watchdog_cycles = core_cycle + 100000; test_workload(GAP_NONE);    end
        "load925":         begin watchdog_cycles = core_cycle + 100000; test_workload(GAP_LOAD925); end
        "framing":         begin watchdog_cycles = core_cycle + 100000; test_framing();             end
        "access":          begin watchdog_cycles = core_cycle + 100000; test_access();              end
        "commit":          begin watchdog_cycles = core_cycle + 100000; test_commit();              end
        "saturation":      begin watchdog_cycles = core_cycle + 100000; test_saturation();          end
        "reset_reg":       begin watchdog_cycles = core_cycle + 100000; test_reset_reg();           end
        "reset_core":      begin watchdog_cycles = core_cycle + 200000; test_reset_core();          end
        "txstall":         begin watchdog_cycles = core_cycle + 200000; test_txstall();             end
        "swap":            begin watchdog_cycles = core_cycle + 200000; test_swap();                end
        "bins":            begin watchdog_cycles = core_cycle + 100000; test_bins();                end
        "txframing":       begin watchdog_cycles = core_cycle + 100000; test_txframing();           end
        "swap_boundary":   begin watchdog_cycles = core_cycle + 200000; test_swap_boundary();       end
        "commit_boundary": begin watchdog_cycles = core_cycle + 200000; test_commit_boundary();     end
        "shift_reset":     begin watchdog_cycles = core_cycle + 100000; test_shift_reset();         end
        "page_reserved":   begin watchdog_cycles = core_cycle + 100000; test_page_reserved();       end
        "seed_boundary":   begin watchdog_cycles = core_cycle + 200000; test_seed_boundary();       end
        "power":           begin watchdog_cycles = core_cycle + 100000; test_power();               end
        default:           fail({"unknown test ", name});
    endcase
    wait_cycles(50);
    if (tx_expected_queue.size() != 0)
        fail($sformatf("%0d TX beats never left", tx_expected_queue.size()));
endtask

initial begin
    string then_name;
    core_in_reset = 1'b1;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    #0.01;
    start_bench();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
        restart_bench();
        run_test(then_name);
    end
    $display("BENCH PASS");
    $finish;
end

endmodule
