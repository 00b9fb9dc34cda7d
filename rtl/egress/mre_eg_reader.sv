// Port read engine

module mre_eg_reader #(
  parameter  int BANKS = 4,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pick,
  input  logic [4:0]        pick_entry,
  output logic              idle,
  output logic              busy,
  output logic [4:0]        entry,
  input  logic              wb_valid,
  input  logic [4:0]        wb_entry,
  input  logic              wb_open,
  input  logic [7:0]        wb_count,
  input  logic [BANK_W-1:0] wb_bank,
  input  logic [7:0]        wb_row,
  input  logic [1:0]        wb_last,
  input  logic              wb_err,
  output logic              need,
  input  logic              tag_valid,
  input  logic [4:0]        tag,
  input  logic [21:0]       desc,
  output logic              request,
  output logic [BANKS-1:0]  bank,
  output logic [7:0]        row,
  input  logic              grant,
  output logic              push,
  output logic [BANKS-1:0]  push_bank,
  output logic              push_first,
  output logic              push_last,
  output logic [1:0]        push_size,
  output logic              push_err
);

  localparam int IDLE = 0;
  localparam int WAIT = 1;
  localparam int DESC = 2;
  localparam int COPY = 3;

  logic              rst_q;
  logic [3:0]        state;
  logic [3:0]        state_next;
  logic              open;
  logic [7:0]        limit;
  logic [7:0]        count;
  logic [1:0]        size;
  logic              error;
  logic              bypass;
  logic              asks;
  logic              matched;
  logic              from_write;
  logic              from_store;
  logic [7:0]        count_next;
  logic [7:0]        limit_now;
  logic              last_word;
  logic [2:0]        desc_bank;
  logic [7:0]        desc_row;
  logic [7:0]        desc_length;
  logic [1:0]        desc_size;
  logic              desc_err;

  function automatic logic [BANKS-1:0] bank_onehot(input logic [2:0] index);
    logic [BANKS-1:0] onehot;
    onehot = '0;
    for (int b = 0; b < BANKS; b++) begin
      onehot[b] = index == 3'(b);
    end
    return onehot;
  endfunction

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Split the descriptor
  assign desc_bank = desc[2:0];
  assign desc_row = desc[10:3];
  assign desc_length = desc[18:11];
  assign desc_size = desc[20:19];
  assign desc_err = desc[21];

  // Take the frame in progress from the write path, otherwise wait for the store
  assign bypass = wb_valid & (entry == wb_entry);
  assign asks = (state[WAIT] & ~bypass) | state[DESC];
  assign matched = asks & tag_valid & (entry == tag);
  assign need = asks & ~matched;
  assign from_write = state[WAIT] & bypass;
  assign from_store = matched;

  assign idle = state[IDLE];
  assign busy = ~state[IDLE];

  // Request lookahead. A frame still being written is read up to the last
  // count published by the write path, which trails the banks by one cycle.
  // A port rests for one cycle after each grant, while the output register
  // sends the upper half of the word.
  assign count_next = count + 8'd1;
  assign limit_now = open ? wb_count : limit;
  assign last_word = ~open & (count_next == limit);

  always_comb begin
    state_next = state;
    if (state[IDLE] && pick) begin
      state_next = 4'b1 << WAIT;
    end
    if (state[WAIT]) begin
      state_next = 4'b1 << DESC;
    end
    if (from_write || from_store) begin
      state_next = 4'b1 << COPY;
    end
    if (state[COPY] && grant && last_word) begin
      state_next = 4'b1 << IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state <= 4'b1 << IDLE;
      entry <= '0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      if (state[IDLE] && pick) begin
        entry <= pick_entry;
      end
      if (from_write || from_store) begin
        request <= 1'b1;
      end else begin
        request <= state[COPY] & ~grant & (count != limit_now);
      end
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      open <= 1'b0;
      limit <= '0;
      count <= '0;
      size <= '0;
      error <= 1'b0;
      bank <= '0;
      row <= '0;
    end else if (from_write) begin
      open <= wb_open;
      limit <= wb_count;
      count <= '0;
      size <= wb_last;
      error <= wb_err;
      bank <= bank_onehot(3'(wb_bank));
      row <= wb_row;
    end else if (from_store) begin
      open <= 1'b0;
      limit <= desc_length;
      count <= '0;
      size <= desc_size;
      error <= desc_err;
      bank <= bank_onehot(desc_bank);
      row <= desc_row;
    end else begin
      if (open) begin
        open <= wb_open;
        limit <= wb_count;
        size <= wb_last;
        error <= wb_err;
      end
      if (grant) begin
        count <= count_next;
        bank <= {bank[BANKS-2:0], bank[BANKS-1]};
        row <= row + {7'd0, bank[BANKS-1]};
      end
    end
  end

  // Tag the word on its way to the output register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      push <= 1'b0;
      push_bank <= '0;
      push_first <= 1'b0;
      push_last <= 1'b0;
      push_size <= '0;
      push_err <= 1'b0;
    end else begin
      push <= grant;
      push_bank <= grant ? bank : '0;
      push_first <= count == 8'd0;
      push_last <= last_word;
      push_size <= size;
      push_err <= error;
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

  // Read no bank word beyond what is written of the frame
  read_written: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    grant |-> count < ((wb_valid && entry == wb_entry) ? wb_count : limit));

  // Load the descriptor by the 17th edge after the pick. The port waits in DESC
  // from the second cycle after the pick, so 17 cycles in DESC break the bound.
  descriptor_in_time: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    !(state[DESC] &&
      $past(state[DESC], 1) && $past(state[DESC], 2) && $past(state[DESC], 3) && $past(state[DESC], 4) &&
      $past(state[DESC], 5) && $past(state[DESC], 6) && $past(state[DESC], 7) && $past(state[DESC], 8) &&
      $past(state[DESC], 9) && $past(state[DESC], 10) && $past(state[DESC], 11) && $past(state[DESC], 12) &&
      $past(state[DESC], 13) && $past(state[DESC], 14) && $past(state[DESC], 15) && $past(state[DESC], 16)));

endmodule
