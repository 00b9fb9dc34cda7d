// Egress output register

module mre_eg_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic [1:0]   push_size,
  input  logic         push_err,
  output logic         eg_valid,
  output logic         eg_sof,
  output logic         eg_eof,
  output logic         eg_half,
  output logic         eg_err,
  output logic [63:0]  eg_data,
  input  logic         scan_en
);

  logic        rst_q;
  logic        odd;
  logic        single;
  logic        held;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_half;
  logic        held_err;
  logic        data_load;
  logic        data_clk;
  logic        held_clk;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The last bank word of a frame may carry one egress word only, and an odd
  // count of 32-bit words leaves the upper half of the final egress word zero.
  assign odd = ~push_size[0];
  assign single = push_last & ~push_size[1];

  // Keep the upper half for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held <= 1'b0;
    end else begin
      held <= push & ~single;
    end
  end

  // Clock gates: eg_data loads on a reset, a push or a held half; the held half on a push.
  // The five flags are written in every cycle and stay on the free clock.
  assign data_load = ~rst_q | push | held;

  mre_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  mre_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (push) begin
      held_data <= {push_data[127:96] & {32{~(push_last & odd)}}, push_data[95:64]};
      held_last <= push_last;
      held_half <= push_last & odd;
      held_err <= push_last & push_err;
    end
  end

  // Send the lower half on arrival, the upper half one cycle later
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      eg_valid <= 1'b0;
      eg_sof <= 1'b0;
      eg_eof <= 1'b0;
      eg_half <= 1'b0;
      eg_err <= 1'b0;
    end else if (push) begin
      eg_valid <= 1'b1;
      eg_sof <= push_first;
      eg_eof <= single;
      eg_half <= single & odd;
      eg_err <= single & push_err;
    end else if (held) begin
      eg_valid <= 1'b1;
      eg_sof <= 1'b0;
      eg_eof <= held_last;
      eg_half <= held_half;
      eg_err <= held_err;
    end else begin
      eg_valid <= 1'b0;
      eg_sof <= 1'b0;
      eg_eof <= 1'b0;
      eg_half <= 1'b0;
      eg_err <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_q) begin
      eg_data <= '0;
    end else if (push) begin
      eg_data <= {push_data[63:32] & {32{~(single & odd)}}, push_data[31:0]};
    end else if (held) begin
      eg_data <= held_data;
    end
  end

endmodule
