// Buffer read and write-bus launch

module mre_launch (
  input  logic         clk,
  input  logic         rst_n,

  // ingress buffer
  input  logic [6:0]   buf_wptr,
  output logic         buf_ren,
  output logic         buf_read,
  output logic [5:0]   buf_raddr,
  input  logic [255:0] buf_rdata,
  input  logic         buf_rlast,
  input  logic         buf_rerr,
  input  logic [2:0]   buf_rwords,

  // frame record at the FIFO head
  input  logic         head_valid,
  input  logic [63:0]  head_mask,
  input  logic [3:0]   head_targets,
  input  logic [5:0]   head_port,
  input  logic         head_epoch,
  output logic         frame_pop,

  // admission
  input  logic [3:0]   room,
  output logic [3:0]   charge,
  output logic [3:0]   refund,
  output logic [3:0]   end_return,
  output logic [6:0]   end_return_words,

  // write bus
  output logic         wr_valid,
  output logic         wr_sof,
  output logic         wr_eof,
  output logic [2:0]   wr_words,
  output logic         wr_err,
  output logic         wr_epoch,
  output logic [5:0]   wr_port,
  output logic [255:0] wr_data,
  output logic [63:0]  wr_mask,

  output logic         idle,

  input  logic         scan_en
);

  localparam logic [6:0] LAST_INDEX = 7'd67;

  logic [6:0] read_ptr;
  logic       read_in_frame;
  logic       available;
  logic       record_ready;
  logic [3:0] targets_fit;
  logic       start;
  logic       start_blind;

  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic       read_err;
  logic [2:0] read_words;
  logic       read_blind;

  logic       launch_first;
  logic       launch_send;
  logic [3:0] launch_targets;
  logic       frame_send;
  logic [3:0] frame_targets;
  logic [6:0] frame_words;
  logic       head_load;
  logic       head_clk;

  // Start a frame at the buffer head
  // The record of a frame arrives one cycle after its first word can be read.
  // Without a record the start is blind: it needs room in every partition,
  // charges all four and refunds the ones not targeted on the next edge.
  assign available = (buf_wptr != read_ptr);
  assign record_ready = head_valid & ~(read_valid & read_first);
  assign targets_fit = ~head_targets | room;

  always_comb begin
    start = 1'b0;
    start_blind = 1'b0;
    if (available & ~read_in_frame) begin
      if (record_ready) begin
        start = &targets_fit;
      end else begin
        start = &room;
        start_blind = &room;
      end
    end
  end

  assign charge = {4{start}} & (record_ready ? head_targets : 4'b1111);

  // Read the buffer
  assign buf_ren = available & (read_in_frame | start);
  assign buf_raddr = read_ptr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 7'd0;
      read_in_frame <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_err <= 1'b0;
      read_words <= 3'd0;
      read_blind <= 1'b0;
    end else begin
      if (buf_ren) begin
        read_ptr <= read_ptr + 7'd1;
        read_in_frame <= ~buf_rlast;
      end
      read_valid <= buf_ren;
      read_first <= buf_ren & ~read_in_frame;
      read_last <= buf_ren & buf_rlast;
      read_err <= buf_ren & buf_rerr;
      read_words <= buf_rwords & {3{buf_ren}};
      read_blind <= start_blind;
    end
  end

  assign buf_read = read_valid;

  // Take the frame record with the first word
  assign launch_first = read_valid & read_first;
  assign launch_send = read_first ? (|head_targets) : frame_send;
  assign launch_targets = read_first ? head_targets : frame_targets;
  assign frame_pop = launch_first;
  assign refund = {4{launch_first & read_blind}} & ~head_targets;

  // Return the unused part of the reservation with the last word
  assign end_return = {4{read_valid & read_last}} & launch_targets;
  assign end_return_words = LAST_INDEX - (read_first ? 7'd0 : frame_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_send <= 1'b0;
      frame_targets <= 4'd0;
      frame_words <= 7'd0;
    end else if (read_valid) begin
      frame_send <= launch_send;
      frame_targets <= launch_targets;
      frame_words <= read_first ? 7'd1 : frame_words + 7'd1;
    end
  end

  // Launch the write bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_sof <= 1'b0;
      wr_eof <= 1'b0;
      wr_words <= 3'd0;
      wr_err <= 1'b0;
    end else begin
      wr_valid <= read_valid & launch_send;
      wr_sof <= launch_first & launch_send;
      wr_eof <= read_valid & read_last & launch_send;
      wr_words <= read_words & {3{launch_send}};
      wr_err <= read_err & launch_send;
    end
  end

  // The frame's epoch, port and mask load at its first word, behind a clock gate
  assign head_load = ~rst_n | launch_first;

  mre_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      wr_epoch <= 1'b0;
      wr_port <= 6'd0;
      wr_mask <= 64'd0;
    end else if (launch_first) begin
      wr_epoch <= head_epoch;
      wr_port <= head_port;
      wr_mask <= head_mask;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= buf_rdata & {256{read_valid & launch_send}};
  end

  assign idle = ~read_valid & ~read_in_frame;

endmodule
