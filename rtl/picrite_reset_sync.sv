// Reset synchronizer

module picrite_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic meta_n;
  logic sync_n;
  logic retime_meta_n;
  logic retime_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Retime the assertion onto the clock
  // sync_n falls between edges, so retime_meta_n can go metastable when the
  // reset asserts. It is given a full cycle to settle before the request fans
  // out, and every register behind it then sees the change at the same edge.
  always_ff @(posedge clk) begin
    retime_meta_n <= sync_n;
    retime_n <= retime_meta_n;
  end

  // Hold the reset inactive in test mode
  assign reset_out_n = retime_n | scan_mode;

endmodule
