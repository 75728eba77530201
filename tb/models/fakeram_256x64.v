// ----------------------------------------------------------------------------
// fakeram_256x64.v    Simulation model of the fakeram_256x64 macro
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fakeram_256x64 (
    output reg [63:0]   rd_out,
    input      [7:0]    addr_in,
    input               we_in,
    input      [63:0]   wd_in,
    input               clk,
    input               ce_in
);

reg  [63:0]   mem [0:255];
reg  [63:0]   noise;
reg           unknown;
integer       j;

// ----------------------------------------------------------------------------
// Power-up contents
// ----------------------------------------------------------------------------

// The array starts from a scrambled pattern rather than zeros, so that a
// word read before it was written shows in the results.
initial begin
    unknown = 1'bx;
    noise   = 64'h9E37_79B9_7F4A_7C15;
    for (j = 0; j < 256; j = j + 1) begin
        noise  = {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
        noise  = noise ^ (noise << 13) ^ (noise >> 7);
        mem[j] = noise[63:0];
    end
end

// ----------------------------------------------------------------------------
// Access
// ----------------------------------------------------------------------------

// A write overwrites the word, where the kit's model ORs it in. After a
// cycle without a read the output is unknown. Two-state simulators turn the
// unknown into zero, so it is mixed with a changing pattern that they keep.
always @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (ce_in && we_in)
        mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
        rd_out <= mem[addr_in];
    else
        rd_out <= noise[63:0] ^ {64{unknown}};
end

endmodule
