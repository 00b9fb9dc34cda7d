// Queue valid bit kept after retirement

module queue_valid_check (
  input logic             clk,
  input logic             rst_n,
  input logic             alloc,
  input logic [15:0]      alloc_mask,
  input logic             alloc_epoch,
  input logic             done,
  input logic [4:0]       done_entry,
  input logic [6:0]       done_words,
  input logic [15:0]      pt_disable,
  input logic [15:0]      port_idle,
  input logic [15:0]      credit_ok,
  input logic [15:0]      port_busy,
  input logic [15:0][4:0] port_entry
);

  logic [4:0]  tail;
  logic [31:0] mutant_valid;
  logic [1:0]  edges = 2'd0;
  logic        rst_q = 1'b0;
  logic        open = 1'b0;
  logic [4:0]  open_entry = 5'd0;

  mre_eg_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc        (alloc),
    .alloc_mask   (alloc_mask),
    .alloc_epoch  (alloc_epoch),
    .done         (done),
    .done_entry   (done_entry),
    .done_words   (done_words),
    .pt_disable   (pt_disable),
    .port_idle    (port_idle),
    .credit_ok    (credit_ok),
    .port_busy    (port_busy),
    .port_entry   (port_entry),
    .tail         (tail),
    .pick         (),
    .pick_entry   (),
    .pt_ret_valid (),
    .pt_ret_words (),
    .pt_ret_epoch (),
    .scan_en      (1'b0)
  );

  // Count edges up to the end of the first reset
  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Keep the mutant's valid bits: set by an allocation, cleared by reset only
  always_ff @(posedge clk) begin
    if (!u_queue.rst_q) begin
      mutant_valid <= '0;
    end else if (alloc) begin
      mutant_valid[tail] <= 1'b1;
    end
  end

  // Follow the frame that the write path has open
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    if (!rst_n || done) begin
      open <= 1'b0;
    end else if (alloc) begin
      open <= 1'b1;
      open_entry <= tail;
    end
  end

  // Hold the write path's rules: nothing during a reset, a frame allocated at
  // its first word into a free entry, and completed once at its last word on
  // the entry it was given
  always_comb begin
    if (edges != 2'd3) begin
      assume (!rst_n);
    end
    if (!rst_n || !rst_q) begin
      assume (!alloc && !done);
    end
    if (alloc) begin
      assume (!open && !u_queue.valid[tail]);
    end
    if (done) begin
      assume (alloc ? done_entry == tail : (open && done_entry == open_entry));
    end
  end

  // Valid is read only where it is ANDed with complete (the drained term), so
  // the mutant leaves every register and output as it is when every complete
  // entry is valid in the queue as written, and the mutant's valid bits cover
  // the queue's
  always_comb begin
    if (edges != 2'd0 && edges != 2'd3) begin
      in_reset: assert (!u_queue.rst_q && !rst_q && !open);
    end
    if (edges == 2'd3) begin
      complete_valid: assert ((u_queue.complete & ~u_queue.valid) == '0);
      mutant_covers: assert ((u_queue.valid & ~mutant_valid) == '0);
      same_drained: assert ((mutant_valid & u_queue.complete) == (u_queue.valid & u_queue.complete));
      open_entry_valid: assert (!open || (u_queue.valid[open_entry] && !u_queue.complete[open_entry]));
      head_start: assert (u_queue.after_head == ~((32'd1 << u_queue.head) - 32'd1));
      same_reset: assert (rst_q == u_queue.rst_q && (!open || rst_q));
    end
  end

endmodule

// The mask and word-count gates stop the clock only in cycles in which their
// registers keep their value, which the gating proof shows for the whole design.
// The queue therefore takes the free clock here, so that the proof needs one
// clock and no latch.
module mre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
