// Reset synchronizer

module mre_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_early_n,
  output logic rst_n
);

  // Assert and release on the clock, so that ready and acknowledge outputs
  // fall on a clock edge one cycle before the logic behind them enters reset.
  mre_sync2 #(.W(1)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_early_n)
  );

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

endmodule
