// Oldest request from a start position

module mre_eg_oldest #(
  parameter int N = 32
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] after_start,
  output logic [N-1:0] grant
);

  logic [N-1:0] upper_first;
  logic [N-1:0] lower_first;
  logic         upper_any;

  // Search from the start position, then wrap to position 0
  mre_eg_first #(.N(N)) u_upper (
    .request (request & after_start),
    .first   (upper_first)
  );

  mre_eg_first #(.N(N)) u_lower (
    .request (request),
    .first   (lower_first)
  );

  assign upper_any = |(request & after_start);
  assign grant = upper_any ? upper_first : lower_first;

endmodule
