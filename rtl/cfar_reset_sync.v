// Reset synchronizer with asynchronous assertion and synchronous release.
module cfar_reset_sync (
  input  wire clock,
  input  wire reset_n,
  input  wire scan_mode,
  output wire reset
);

  reg stage_first;
  reg stage_second;

  // Under scan_mode the synchronizer's own asynchronous reset is held inactive: the bypass below hands the reset
  // pin to the domain directly, and the synchronizer keeps its state. Test modes then have no recovery or removal
  // arc from the reset pin to these two flops.
  wire sync_reset_n = reset_n | scan_mode;

  always @(posedge clock or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // SCAN BYPASS
  assign reset = scan_mode ? !reset_n : !stage_second;

endmodule
