// ----------------------------------------------------------------------------
// sram_256x32.v    Single-port 256 x 32 page memory
// ----------------------------------------------------------------------------

module sram_256x32 (
    input          clock,
    input          select,
    input          write,
    input  [7:0]   address,
    input  [31:0]  write_data,
    output [31:0]  read_data
);

// Read data is valid only in the cycle after a read, so users register it
// in that cycle.
fakeram7_256x32 u_macro (
    .clk      (clock),
    .ce_in    (select),
    .we_in    (write),
    .addr_in  (address),
    .wd_in    (write_data),
    .rd_out   (read_data)
);

endmodule
