// ----------------------------------------------------------------------------
// reg_bridge.v    Register handshake receiver in the core clock
// ----------------------------------------------------------------------------

module reg_bridge (
    input               clock,
    input               reset_n,
    input               request_level,
    input               request_write,
    input       [11:0]  request_address,
    input       [31:0]  request_write_data,
    output reg          acknowledge_level,
    output reg  [31:0]  response_read_data,
    output reg          bus_valid,
    output reg          bus_write,
    output reg  [11:0]  bus_address,
    output reg  [31:0]  bus_write_data,
    input               bus_ready,
    input       [31:0]  bus_read_data
);

localparam [1:0] IDLE        = 2'd0;
localparam [1:0] ACCESS      = 2'd1;
localparam [1:0] ACKNOWLEDGE = 2'd2;

// ----------------------------------------------------------------------------
// Request synchronizer
// ----------------------------------------------------------------------------

wire request_sync;

sync_2ff u_request_sync (
    .clock     (clock),
    .reset_n   (reset_n),
    .data_in   (request_level),
    .data_out  (request_sync)
);

// ----------------------------------------------------------------------------
// Handshake
// ----------------------------------------------------------------------------

reg  [1:0]  state;
reg         request_dropped;

wire        start;
wire        complete;
wire        acknowledge;

assign start       = (state == IDLE) & request_sync;
assign complete    = (state == ACCESS) & bus_ready;
assign acknowledge = complete & request_sync & ~request_dropped;

// A request that falls during the access comes from a register-domain reset.
// The access still completes, but its acknowledge is dropped so that it cannot
// answer a later request.
always @(posedge clock) begin
    if (!reset_n) begin
        state           <= IDLE;
        request_dropped <= 1'b0;
        bus_valid       <= 1'b0;
    end else begin
        bus_valid <= start;
        case (state)
            IDLE: begin
                request_dropped <= 1'b0;
                if (request_sync) begin
                    state <= ACCESS;
                end
            end
            ACCESS: begin
                if (!request_sync) begin
                    request_dropped <= 1'b1;
                end
                if (bus_ready) begin
                    state <= acknowledge ? ACKNOWLEDGE : IDLE;
                end
            end
            default: begin
                if (!request_sync) begin
                    state <= IDLE;
                end
            end
        endcase
    end
end

always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
        acknowledge_level <= 1'b0;
    end else if (acknowledge) begin
        acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
    end
end

always @(posedge clock) begin
    if (start) begin
        bus_write      <= request_write;
        bus_address    <= request_address;
        bus_write_data <= request_write_data;
    end
end

always @(posedge clock) begin
    if (acknowledge) begin
        response_read_data <= bus_read_data;
    end
end

endmodule
