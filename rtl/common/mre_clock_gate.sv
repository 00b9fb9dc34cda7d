// Clock gate of a register group

module mre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef MRE_CLOCK_GATE_CELL
  // Map to the kit's gate, which the layout sizes to its load
  ICGx4_ASAP7_75t_L u_cell (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );
`else
  // Model the gate for simulation. The latch closes at the rising edge, so the flops behind the
  // gate take, at that edge, the values that stood before it, as flops on the free clock do.
  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_q;
`endif

endmodule
