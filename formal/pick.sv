// Pick proof harness

module pick_check (
  input logic [31:0] waiting,
  input logic [4:0]  head,
  input logic        idle,
  input logic        credit,
  input logic        disabled
);

  logic [31:0] after_head;
  logic        eligible;
  logic [31:0] grant;
  logic        pick;
  logic [4:0]  entry;
  logic        found;
  logic [4:0]  oldest;

  // Drive the pick as the queue does
  assign after_head = ~((32'd1 << head) - 32'd1);
  assign eligible = idle & credit & ~disabled;

  mre_eg_pick u_pick (
    .waiting    (waiting),
    .after_head (after_head),
    .eligible   (eligible),
    .grant      (grant),
    .pick       (pick),
    .entry      (entry)
  );

  // Walk from the head over all 32 entries
  always_comb begin
    found = 1'b0;
    oldest = '0;
    for (int step = 0; step < 32; step++) begin
      if (!found && waiting[5'(head + 5'(step))]) begin
        found = 1'b1;
        oldest = 5'(head + 5'(step));
      end
    end
  end

  // Compare the pick with the walk
  always_comb begin
    assert (pick == (eligible && found));
    assert (grant == (pick ? 32'd1 << oldest : 32'd0));
    assert (!pick || entry == oldest);
  end

endmodule
