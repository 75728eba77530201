// ----------------------------------------------------------------------------
// sram_256x64.v    Single-port 256 x 64 state memory
// ----------------------------------------------------------------------------

module sram_256x64 (
    input          clock,
    input          select,
    input          write,
    input  [7:0]   address,
    input  [63:0]  write_data,
    output [63:0]  read_data
);

// Read data is valid only in the cycle after a read, so users register it
// in that cycle.
fakeram_256x64 u_macro (
    .clk      (clock),
    .ce_in    (select),
    .we_in    (write),
    .addr_in  (address),
    .wd_in    (write_data),
    .rd_out   (read_data)
);

endmodule
