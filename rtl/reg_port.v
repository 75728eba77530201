// ----------------------------------------------------------------------------
// reg_port.v    Register port front end in the register clock
// ----------------------------------------------------------------------------

module reg_port (
    input               clock,
    input               reset_n,
    input               reg_req,
    input               reg_we,
    input       [11:0]  reg_addr,
    input       [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    output reg          request_level,
    output reg          request_write,
    output reg  [11:0]  request_address,
    output reg  [31:0]  request_write_data,
    input               core_reset_n,
    input               acknowledge_level,
    input       [31:0]  response_read_data
);

localparam [1:0] IDLE     = 2'd0;
localparam [1:0] REQUEST  = 2'd1;
localparam [1:0] RELEASE  = 2'd2;

// ----------------------------------------------------------------------------
// Acknowledge synchronizer
// ----------------------------------------------------------------------------

// The core reset clears the synchronizer at once, so that an acknowledge
// still in flight cannot reach reg_ack once the core is in reset. Its release
// is safe without synchronizing, because the core holds its acknowledge low
// for several cycles after its own reset.
wire acknowledge_sync;

sync_2ff u_acknowledge_sync (
    .clock     (clock),
    .reset_n   (reset_n & core_reset_n),
    .data_in   (acknowledge_level),
    .data_out  (acknowledge_sync)
);

// ----------------------------------------------------------------------------
// Port registers
// ----------------------------------------------------------------------------

reg          port_request;
reg          port_write;
reg  [11:0]  port_address;
reg  [31:0]  port_write_data;

always @(posedge clock) begin
    if (!reset_n) begin
        port_request <= 1'b0;
    end else begin
        port_request <= reg_req;
    end
end

always @(posedge clock) begin
    port_write      <= reg_we;
    port_address    <= reg_addr;
    port_write_data <= reg_wdata;
end

// ----------------------------------------------------------------------------
// Handshake
// ----------------------------------------------------------------------------

reg  [1:0]  state;
reg  [1:0]  settle_count;

wire        start;
wire        finish;

// The state advances on reg_ack rather than on the synchronizer, so that the
// two cannot disagree when a core reset clears the synchronizer at an edge.
assign start  = (state == IDLE) & port_request;
assign finish = (state == REQUEST) & acknowledge_sync & ~reg_ack;

// After a reset the synchronizer reads low for two cycles whatever the
// acknowledge level is, so the port waits for it to settle before it trusts
// a low acknowledge. The request level stays low meanwhile, which the core
// needs to see in order to drop an acknowledge of an earlier access.
always @(posedge clock) begin
    if (!reset_n) begin
        state         <= RELEASE;
        settle_count  <= 2'd3;
        request_level <= 1'b0;
    end else begin
        case (state)
            IDLE: begin
                if (port_request) begin
                    state         <= REQUEST;
                    request_level <= 1'b1;
                end
            end
            REQUEST: begin
                if (reg_ack) begin
                    state         <= RELEASE;
                    request_level <= 1'b0;
                end
            end
            default: begin
                if (settle_count != 2'd0) begin
                    settle_count <= settle_count - 2'd1;
                end else if (!acknowledge_sync) begin
                    state <= IDLE;
                end
            end
        endcase
    end
end

always @(posedge clock) begin
    if (start) begin
        request_write      <= port_write;
        request_address    <= port_address;
        request_write_data <= port_write_data;
    end
end

// The core holds its read data while the acknowledge is high, and the capture
// stops with reg_ack, so reg_rdata never depends on the synchronizer.
always @(posedge clock) begin
    if ((state == REQUEST) & ~reg_ack) begin
        reg_rdata <= response_read_data;
    end
end

always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
        reg_ack <= 1'b0;
    end else begin
        reg_ack <= finish;
    end
end

endmodule
