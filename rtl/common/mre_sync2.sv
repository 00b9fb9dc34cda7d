// Two-stage synchronizer

module mre_sync2 #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] stage0;

  always_ff @(posedge clk) begin
    stage0 <= d;
    q <= stage0;
  end

endmodule
