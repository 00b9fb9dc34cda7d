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
  output logic [63:0]  eg_data
);

  logic        rst_q;
  logic        odd;
  logic        single;
  logic        held;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_half;
  logic        held_err;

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

  always_ff @(posedge clk) begin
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
      eg_data <= '0;
    end else if (push) begin
      eg_valid <= 1'b1;
      eg_sof <= push_first;
      eg_eof <= single;
      eg_half <= single & odd;
      eg_err <= single & push_err;
      eg_data <= {push_data[63:32] & {32{~(single & odd)}}, push_data[31:0]};
    end else if (held) begin
      eg_valid <= 1'b1;
      eg_sof <= 1'b0;
      eg_eof <= held_last;
      eg_half <= held_half;
      eg_err <= held_err;
      eg_data <= held_data;
    end else begin
      eg_valid <= 1'b0;
      eg_sof <= 1'b0;
      eg_eof <= 1'b0;
      eg_half <= 1'b0;
      eg_err <= 1'b0;
    end
  end

endmodule
