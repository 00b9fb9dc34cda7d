// Port frame credits

module mre_eg_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cr_return,
  input  logic [15:0] take,
  output logic [15:0] credit_ok,
  output logic [15:0] eg_live
);

  logic             rst_q;
  logic             live;
  logic             live_q;
  logic [15:0]      return_q;
  logic [15:0]      take_q;
  logic [15:0][7:0] count;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Go live one cycle after reset, and count only returns sent while live.
  // The credit of a start is taken one cycle late, which no pick can see,
  // because the port that started stays busy for longer than that.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      live <= 1'b0;
      live_q <= 1'b0;
      return_q <= '0;
      take_q <= '0;
    end else begin
      live <= 1'b1;
      live_q <= live;
      return_q <= cr_return;
      take_q <= take;
    end
  end

  assign eg_live = {16{live}};

  // Count credits, saturating at 255
  for (genvar p = 0; p < 16; p++) begin : g_port
    logic       returned;
    logic       saturated;
    logic [7:0] increment;
    logic [7:0] decrement;
    assign returned = return_q[p] & live_q;
    assign saturated = &count[p];
    assign increment = count[p] + 8'd1;
    assign decrement = count[p] - 8'd1;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        count[p] <= '0;
        credit_ok[p] <= 1'b0;
      end else begin
        if (returned && !take_q[p] && !saturated) begin
          count[p] <= increment;
        end else if (take_q[p] && !returned) begin
          count[p] <= decrement;
        end
        credit_ok[p] <= returned | (take_q[p] ? |count[p][7:1] : |count[p]);
      end
    end

    // Arm the checks once a reset has been seen, because gate simulation
    // starts from random states
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
      if (!rst_q) begin
        checks_armed <= 1'b1;
      end
    end

    // Start a frame only while a credit is left, counting a start not yet taken
    credit_at_start: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      take[p] |-> {1'b0, count[p]} + 9'(returned) > 9'(take_q[p]));

    // Step the counter by one at most, never below zero or past 255
    credit_no_wrap: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      rst_q |=> count[p] == $past(count[p]) ||
        {1'b0, count[p]} == {1'b0, $past(count[p])} + 9'd1 ||
        {1'b0, count[p]} + 9'd1 == {1'b0, $past(count[p])});
  end

endmodule
