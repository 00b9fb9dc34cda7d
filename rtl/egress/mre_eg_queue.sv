// Replication queue

module mre_eg_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             alloc,
  input  logic [15:0]      alloc_mask,
  input  logic             alloc_epoch,
  input  logic             done,
  input  logic [4:0]       done_entry,
  input  logic [6:0]       done_words,
  input  logic [15:0]      pt_disable,
  input  logic [15:0]      port_idle,
  input  logic [15:0]      credit_ok,
  input  logic [15:0]      port_busy,
  input  logic [15:0][4:0] port_entry,
  output logic [4:0]       tail,
  output logic [15:0]      pick,
  output logic [15:0][4:0] pick_entry,
  output logic             pt_ret_valid,
  output logic [7:0]       pt_ret_words,
  output logic             pt_ret_epoch,
  input  logic             scan_en
);

  logic                    rst_q;
  logic [15:0]             disable_q;
  logic [31:0]             valid;
  logic [31:0]             complete;
  logic [31:0]             epoch;
  logic [31:0][6:0]        words;
  logic [31:0][15:0]       mask;
  logic [4:0]              head;
  logic [31:0]             after_head;
  logic [15:0][31:0]       waiting;
  logic [15:0][31:0]       grant;
  logic [15:0]             eligible;
  logic [31:0]             head_onehot;
  logic [31:0]             drained;
  logic [15:0]             copying_head;
  logic                    retire;
  logic [6:0]              head_words;
  logic                    head_epoch;
  logic                    words_load;
  logic                    words_clk;

  // Register the reset and the port disable
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      disable_q <= '0;
    end else begin
      disable_q <= pt_disable;
    end
  end

  // Pick an entry for every port
  for (genvar p = 0; p < 16; p++) begin : g_port
    for (genvar e = 0; e < 32; e++) begin : g_column
      assign waiting[p][e] = mask[e][p];
    end

    assign eligible[p] = port_idle[p] & credit_ok[p] & ~disable_q[p];

    mre_eg_pick u_pick (
      .waiting    (waiting[p]),
      .after_head (after_head),
      .eligible   (eligible[p]),
      .grant      (grant[p]),
      .pick       (pick[p]),
      .entry      (pick_entry[p])
    );
  end

  // Clear picked and disabled mask bits, load a new entry
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic [15:0] picked_by;
    logic        mask_load;
    logic        mask_clk;
    for (genvar p = 0; p < 16; p++) begin : g_picked
      assign picked_by[p] = grant[p][e];
    end

    // Clock gate of the entry's mask. A pick or a disabled port only clears bits, so a mask of
    // zeros keeps its value, and the enable needs no term of the one-cycle pick: a reset, the
    // entry's allocation, or any bit still set.
    assign mask_load = ~rst_q | (alloc & (tail == 5'(e))) | (|mask[e]);

    mre_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!rst_q) begin
        mask[e] <= '0;
      end else if (alloc && tail == 5'(e)) begin
        mask[e] <= alloc_mask & ~disable_q;
      end else begin
        mask[e] <= mask[e] & ~picked_by & ~disable_q;
      end
    end
  end

  // Find the head entry and whether it can retire
  for (genvar e = 0; e < 32; e++) begin : g_head
    if (e == 0) begin : g_first
      assign head_onehot[e] = after_head[e];
    end else begin : g_rest
      assign head_onehot[e] = after_head[e] & ~after_head[e-1];
    end
    assign drained[e] = valid[e] & complete[e] & ~|mask[e];
  end

  for (genvar p = 0; p < 16; p++) begin : g_copying
    assign copying_head[p] = port_busy[p] & (port_entry[p] == head);
  end

  always_comb begin
    head_words = '0;
    head_epoch = 1'b0;
    for (int e = 0; e < 32; e++) begin
      head_words = head_words | (head_onehot[e] ? words[e] : 7'd0);
      head_epoch = head_epoch | (head_onehot[e] & epoch[e]);
    end
  end

  assign retire = |(head_onehot & drained) & ~|copying_head;

  // Update the entry state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid <= '0;
      complete <= '0;
      epoch <= '0;
    end else begin
      if (retire) begin
        valid[head] <= 1'b0;
        complete[head] <= 1'b0;
      end
      if (alloc) begin
        valid[tail] <= 1'b1;
        complete[tail] <= 1'b0;
        epoch[tail] <= alloc_epoch;
      end
      if (done) begin
        complete[done_entry] <= 1'b1;
      end
    end
  end

  // Clock gate of the entries' word counts, which load only at the end of a frame
  assign words_load = ~rst_q | done;

  mre_clock_gate u_gate_words (
    .clk         (clk),
    .enable      (words_load),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (!rst_q) begin
      words <= '0;
    end else if (done) begin
      words[done_entry] <= done_words;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head <= '0;
      tail <= '0;
      after_head <= '1;
    end else begin
      if (alloc) begin
        tail <= tail + 5'd1;
      end
      if (retire) begin
        head <= head + 5'd1;
        after_head <= (head == 5'd31) ? '1 : after_head & ~head_onehot;
      end
    end
  end

  // Return the retired entry
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pt_ret_valid <= 1'b0;
      pt_ret_words <= '0;
      pt_ret_epoch <= 1'b0;
    end else begin
      pt_ret_valid <= retire;
      pt_ret_words <= {head_words, 1'b0};
      pt_ret_epoch <= head_epoch;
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

  // Check the picks. Every check stays off until the reset flop reads 1, because
  // a four-state simulation starts it at X.
  for (genvar p = 0; p < 16; p++) begin : g_pick_check
    // Pick whenever an idle, credited and enabled port is named by an entry
    pick_when_eligible: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      pick[p] == (port_idle[p] && credit_ok[p] && !disable_q[p] && |waiting[p]));

    // Take the oldest entry that names the port
    pick_oldest: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      pick[p] |-> waiting[p][pick_entry[p]] &&
        (32'({waiting[p], waiting[p]} >> head) & ((32'd1 << 5'(pick_entry[p] - head)) - 32'd1)) == '0);

    // Clear exactly the picked bit, leaving aside the entry allocated alongside.
    // Checks that look one cycle back start only from a cycle out of reset.
    pick_clears_own_bit: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      rst_q && !disable_q[p] |=> (waiting[p] & ~(32'($past(alloc)) << $past(tail))) ==
        ($past(waiting[p]) & ~(32'($past(pick[p])) << $past(pick_entry[p]))));

    // Retire no entry that the port is still copying
    retire_not_copied: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
      retire |-> !(port_busy[p] && port_entry[p] == head));
  end

  // Allocate only a free entry
  alloc_free: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    alloc |-> !valid[tail]);

  // Retire only a complete head entry with no port left
  retire_drained: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    retire |-> valid[head] && complete[head] && mask[head] == '0);

  // Release at most one entry a cycle, and only the head
  retire_in_order: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    rst_q |=> ($past(valid) & ~valid) == (32'($past(retire)) << $past(head)));

  // Keep the search start in step with the head
  head_start: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    after_head == ~((32'd1 << head) - 32'd1));

endmodule
