// Per-port oldest entry pick

module mre_eg_pick (
  input  logic [31:0] waiting,
  input  logic [31:0] after_head,
  input  logic        eligible,
  output logic [31:0] grant,
  output logic        pick,
  output logic [4:0]  entry
);

  logic [31:0] upper_first;
  logic [31:0] lower_first;
  logic        upper_any;
  logic        lower_any;
  logic [4:0]  upper_entry;
  logic [4:0]  lower_entry;

  // Search from the head, then wrap to entry 0
  mre_eg_first #(.N(32)) u_upper (
    .request (waiting & after_head),
    .first   (upper_first)
  );

  mre_eg_first #(.N(32)) u_lower (
    .request (waiting),
    .first   (lower_first)
  );

  // Encode both candidates beside the selection to keep the index off the long path
  always_comb begin
    upper_entry = '0;
    lower_entry = '0;
    for (int e = 0; e < 32; e++) begin
      upper_entry = upper_entry | (upper_first[e] ? 5'(e) : 5'd0);
      lower_entry = lower_entry | (lower_first[e] ? 5'(e) : 5'd0);
    end
  end

  assign upper_any = |(waiting & after_head);
  assign lower_any = |waiting;
  assign grant = (upper_any ? upper_first : lower_first) & {32{eligible}};
  assign pick = eligible & lower_any;
  assign entry = upper_any ? upper_entry : lower_entry;

endmodule
