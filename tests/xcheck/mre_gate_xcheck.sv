// Clock gate enables after reset

// An unknown enable still gives the gated flops a rising edge in four-state simulation, so they
// load and hide it. Watch every gate's enable once the testbench checks, and fail on an unknown.
module mre_gate_xcheck (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  always @(posedge clk) begin
    if (hoopoe_mre_xcheck_tb.checking && $isunknown({enable, test_enable})) begin
      $display("XCHECK FAIL %0t: clock gate %m has enable=%b test_enable=%b", $time, enable, test_enable);
      $error("clock gate enable unknown after reset");
    end
  end

endmodule

bind mre_clock_gate mre_gate_xcheck u_gate_xcheck (.clk(clk), .enable(enable), .test_enable(test_enable));
