// Egress write path

module mre_eg_write #(
  parameter  int BANKS = 4,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    wr_valid,
  input  logic                    wr_sof,
  input  logic                    wr_eof,
  input  logic [2:0]              wr_words,
  input  logic                    wr_err,
  input  logic                    wr_epoch,
  input  logic [5:0]              wr_port,
  input  logic [255:0]            wr_data,
  input  logic [15:0]             wr_mask,
  input  logic [4:0]              tail,
  output logic                    alloc,
  output logic [15:0]             alloc_mask,
  output logic                    alloc_epoch,
  output logic                    done,
  output logic [4:0]              done_entry,
  output logic [6:0]              done_words,
  output logic [BANKS-1:0]        bank_we,
  output logic [BANKS-1:0][7:0]   bank_row,
  output logic [BANKS-1:0][127:0] bank_wdata,
  output logic                    desc_wen,
  output logic [4:0]              desc_waddr,
  output logic [45:0]             desc_wdata,
  output logic                    wb_valid,
  output logic [4:0]              wb_entry,
  output logic                    wb_open,
  output logic [7:0]              wb_count,
  output logic [BANK_W-1:0]       wb_bank,
  output logic [7:0]              wb_row,
  output logic [1:0]              wb_last,
  output logic                    wb_err,
  input  logic                    scan_en
);

  logic                rst_q;
  logic                in_valid;
  logic                in_sof;
  logic                in_eof;
  logic [2:0]          in_words;
  logic                in_err;
  logic                in_epoch;
  logic [5:0]          in_port;
  logic [255:0]        in_data;
  logic [15:0]         in_mask;
  logic [6:0]          frame_words;
  logic [BANK_W-1:0]   lo_bank;
  logic [7:0]          lo_row;
  logic [BANK_W-1:0]   hi_bank;
  logic [7:0]          hi_row;
  logic [BANK_W+7:0]   next_lo;
  logic [BANK_W+7:0]   next_hi;
  logic                take;
  logic [4:0]          entry;
  logic [6:0]          words_before;
  logic [6:0]          words_after;
  logic [2:0]          last_minus1;
  logic [7:0]          read_len;
  logic [BANK_W-1:0]   start_bank;
  logic [7:0]          start_row;
  logic                frame_load;
  logic                frame_clk;

  function automatic logic [BANK_W+7:0] next_word(input logic [BANK_W+7:0] address);
    logic [BANK_W-1:0] bank;
    logic [7:0]        row;
    bank = address[BANK_W-1:0];
    row = address[BANK_W+7:BANK_W];
    if (bank == BANK_W'(BANKS - 1)) begin
      return {row + 8'd1, {BANK_W{1'b0}}};
    end
    return {row, bank + BANK_W'(1)};
  endfunction

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register the write bus
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
      in_words <= '0;
      in_err <= 1'b0;
      in_epoch <= 1'b0;
      in_port <= '0;
      in_data <= '0;
      in_mask <= '0;
    end else begin
      in_valid <= wr_valid;
      in_sof <= wr_sof;
      in_eof <= wr_eof;
      in_words <= wr_words;
      in_err <= wr_err;
      in_epoch <= wr_epoch;
      in_port <= wr_port;
      in_data <= wr_data;
      in_mask <= wr_mask;
    end
  end

  // Decode the word
  assign take = in_valid & |in_mask;
  assign entry = in_sof ? tail : wb_entry;
  assign words_before = in_sof ? 7'd0 : frame_words;
  assign words_after = words_before + 7'd1;
  assign last_minus1 = in_words - 3'd1;
  assign read_len = {words_before, 1'b0} + 8'd1 + {7'd0, last_minus1[2]};
  assign start_bank = in_sof ? lo_bank : wb_bank;
  assign start_row = in_sof ? lo_row : wb_row;

  // Update the queue
  assign alloc = take & in_sof;
  assign alloc_mask = in_mask;
  assign alloc_epoch = in_epoch;
  assign done = take & in_eof;
  assign done_entry = entry;
  assign done_words = words_after;

  // Write both halves into their banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic lo_here;
    logic hi_here;
    assign lo_here = lo_bank == BANK_W'(b);
    assign hi_here = hi_bank == BANK_W'(b);
    assign bank_we[b] = take & (lo_here | hi_here);
    assign bank_row[b] = lo_here ? lo_row : hi_row;
    assign bank_wdata[b] = lo_here ? in_data[127:0] : in_data[255:128];
  end

  // Write the descriptor with the last word
  assign desc_wen = take & in_eof;
  assign desc_waddr = entry;
  assign desc_wdata = {17'd0, in_port, in_epoch, in_err, last_minus1[1:0], read_len, start_row, 3'(start_bank)};

  // Advance the write pointers by one bus word
  assign next_lo = next_word({hi_row, hi_bank});
  assign next_hi = next_word(next_lo);

  // Clock gate of the write pointers and of the published frame, which load on a reset or a
  // bus word taken
  assign frame_load = ~rst_q | take;

  mre_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_q) begin
      lo_bank <= '0;
      lo_row <= '0;
      hi_bank <= BANK_W'(1);
      hi_row <= '0;
      frame_words <= '0;
    end else if (take) begin
      lo_bank <= next_lo[BANK_W-1:0];
      lo_row <= next_lo[BANK_W+7:BANK_W];
      hi_bank <= next_hi[BANK_W-1:0];
      hi_row <= next_hi[BANK_W+7:BANK_W];
      frame_words <= words_after;
    end
  end

  // Publish the frame in progress to the port readers
  always_ff @(posedge frame_clk) begin
    if (!rst_q) begin
      wb_valid <= 1'b0;
      wb_entry <= '0;
      wb_open <= 1'b0;
      wb_count <= '0;
      wb_bank <= '0;
      wb_row <= '0;
      wb_last <= '0;
      wb_err <= 1'b0;
    end else if (take) begin
      wb_valid <= 1'b1;
      wb_entry <= entry;
      wb_open <= ~in_eof;
      wb_count <= in_eof ? read_len : {words_after, 1'b0};
      wb_bank <= start_bank;
      wb_row <= start_row;
      wb_last <= last_minus1[1:0];
      wb_err <= in_err;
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

  // Write every bus word into two banks
  two_banks: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    take |-> $countones(bank_we) == 2);

endmodule
