// Reset synchronizer with assertion and release both taken on the local clock.
module amc_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic synced_n;

  amc_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (synced_n)
  );

  // Scan needs the reset under direct control of the pin, so the chain is bypassed in test.
  assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
