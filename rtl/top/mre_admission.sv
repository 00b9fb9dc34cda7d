// Partition admission counters

module mre_admission #(
  parameter int BANKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // adjustments from the read side
  input  logic [3:0]  charge,
  input  logic [3:0]  refund,
  input  logic [3:0]  end_return,
  input  logic [6:0]  end_return_words,

  // retirements from the partitions
  input  logic [3:0]  retire_valid,
  input  logic [31:0] retire_words,

  output logic [3:0]  room,
  output logic        idle
);

  localparam int FREE_WORDS = 256 * BANKS;
  localparam int WORDS_W = $clog2(FREE_WORDS + 1);
  localparam int ENTRIES = 32;
  localparam int ENTRIES_W = $clog2(ENTRIES + 1);
  localparam logic [WORDS_W-1:0] FRAME_WORDS = WORDS_W'(136);
  localparam logic [WORDS_W-1:0] FRAME_WORDS_TWICE = WORDS_W'(272);
  localparam logic [WORDS_W-1:0] WORDS_FULL = WORDS_W'(FREE_WORDS);
  localparam logic [ENTRIES_W-1:0] ENTRIES_FULL = ENTRIES_W'(ENTRIES);

  logic [3:0]         charge_q;
  logic [3:0]         refund_q;
  logic [3:0]         end_return_q;
  logic [6:0]         end_return_words_q;
  logic [3:0]         retire_valid_q;
  logic [7:0]         retire_words_q [4];
  logic [WORDS_W-1:0] free_words [4];
  logic [ENTRIES_W-1:0] free_entries [4];
  logic [3:0]         partition_full;

  // Register every adjustment before it reaches the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_q <= 4'd0;
      refund_q <= 4'd0;
      end_return_q <= 4'd0;
      end_return_words_q <= 7'd0;
      retire_valid_q <= 4'd0;
    end else begin
      charge_q <= charge;
      refund_q <= refund;
      end_return_q <= end_return;
      end_return_words_q <= end_return_words;
      retire_valid_q <= retire_valid;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [WORDS_W-1:0]   frame_delta;
    logic [WORDS_W-1:0]   end_delta;
    logic [WORDS_W-1:0]   retire_delta;
    logic [ENTRIES_W-1:0] entry_delta;
    logic                 room_one;
    logic                 room_two;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retire_words_q[partition] <= 8'd0;
      end else begin
        retire_words_q[partition] <= retire_words[8*partition +: 8] & {8{retire_valid[partition]}};
      end
    end

    // Combine a charge and a refund of one frame reservation
    always_comb begin
      frame_delta = '0;
      entry_delta = '0;
      if (charge_q[partition] & ~refund_q[partition]) begin
        frame_delta = -FRAME_WORDS;
        entry_delta = '1;
      end else if (refund_q[partition] & ~charge_q[partition]) begin
        frame_delta = FRAME_WORDS;
        entry_delta = ENTRIES_W'(1);
      end
    end

    assign end_delta = end_return_q[partition] ? WORDS_W'({end_return_words_q, 1'b0}) : '0;
    assign retire_delta = WORDS_W'(retire_words_q[partition]);

    // Update free bank words and free entries
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_words[partition] <= WORDS_FULL;
        free_entries[partition] <= ENTRIES_FULL;
      end else begin
        free_words[partition] <= free_words[partition] + frame_delta + end_delta + retire_delta;
        free_entries[partition] <= free_entries[partition] + entry_delta + ENTRIES_W'(retire_valid_q[partition]);
      end
    end

    // Ask for room for two frames while a charge is still on its way
    assign room_one = (free_words[partition] >= FRAME_WORDS) & (free_entries[partition] != '0);
    assign room_two = (free_words[partition] >= FRAME_WORDS_TWICE) & (free_entries[partition] > ENTRIES_W'(1));
    assign room[partition] = charge_q[partition] ? room_two : room_one;

    assign partition_full[partition] = (free_words[partition] == WORDS_FULL) & (free_entries[partition] == ENTRIES_FULL);

    // Arm the checks once a reset has been seen, because gate simulation
    // starts from random states
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        checks_armed <= 1'b1;
      end
    end

    // Keep free words and entries between zero and the partition's size. A count
    // taken below zero wraps to a value above the size, so one bound covers both.
    counts_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      free_words[partition] <= WORDS_FULL && free_entries[partition] <= ENTRIES_FULL);
  end

  assign idle = (&partition_full) & (charge_q == 4'd0) & (refund_q == 4'd0) & (end_return_q == 4'd0) & (retire_valid_q == 4'd0);

endmodule
