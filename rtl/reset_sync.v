// ----------------------------------------------------------------------------
// reset_sync.v    Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
    input   clock,
    input   reset_in_n,
    output  reset_out_n
);

reg  stage_1;
reg  stage_2;

always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
    end else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
    end
end

assign reset_out_n = stage_2;

endmodule
