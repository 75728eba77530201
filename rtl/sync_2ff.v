// ----------------------------------------------------------------------------
// sync_2ff.v    Two-flop level synchronizer with clear
// ----------------------------------------------------------------------------

module sync_2ff (
    input   clock,
    input   reset_n,
    input   data_in,
    output  data_out
);

reg  stage_1;
reg  stage_2;

always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
    end else begin
        stage_1 <= data_in;
        stage_2 <= stage_1;
    end
end

assign data_out = stage_2;

endmodule
