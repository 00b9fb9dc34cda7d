// DROP_SEEN proof harness

module drop_seen_check (
  input logic        clk,
  input logic        rst_n,
  input logic        drop_seen,
  input logic [31:0] drop_count
);

  logic reset_done = 1'b0;

  // Start from any state, in reset for the first cycle
  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // Compare the flag with the count in every later cycle, later resets included
  always_comb begin
    if (reset_done) begin
      flag_matches_count: assert (drop_seen == (drop_count != 32'd0));
    end
  end

endmodule

bind mre_reg_core drop_seen_check u_drop_seen_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .drop_seen  (drop_seen),
  .drop_count (drop_count)
);
