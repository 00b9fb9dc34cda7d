// Ingress framing and input register

module mre_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // ingress bus
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic [5:0]   in_port,
  input  logic [2:0]   in_words,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // table control
  input  logic         flip_pending,
  input  logic         flip,
  output logic         closed,

  // ingress buffer write port
  output logic         buf_wen,
  output logic [6:0]   buf_wptr,
  output logic [255:0] buf_wdata,
  output logic         buf_wlast,
  output logic         buf_werr,
  output logic [2:0]   buf_wwords,

  // lookup request
  output logic         lookup_valid,
  output logic [5:0]   lookup_port,
  output logic [7:0]   lookup_group,

  // releases from the read side
  input  logic         buf_read,
  input  logic         frame_pop,

  output logic         error_event,
  output logic         idle
);

  // Word limits
  localparam logic [6:0] LIMIT_INDEX = 7'd67;
  localparam logic [6:0] WORDS_READY_MAX = 7'd61;
  localparam logic [3:0] FRAMES_READY_MAX = 4'd5;

  logic         frame_open;
  logic         frame_tail;
  logic [6:0]   frame_count;
  logic         at_limit;
  logic [6:0]   words_held;
  logic [3:0]   frames_held;

  logic         accept;
  logic         between_frames;
  logic         word_start;
  logic         word_stray;
  logic         word_in_frame;
  logic         word_cut;
  logic         word_limit;
  logic         limit_legal;
  logic         word_normal;
  logic         word_store;
  logic         word_last;
  logic         word_err;
  logic [2:0]   word_words;
  logic         open_next;
  logic         tail_next;
  logic         closed_next;
  logic         ready_next;

  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic         stage_err;
  logic [2:0]   stage_words;
  logic [5:0]   stage_port;
  logic [255:0] stage_data;
  logic         stage_error;

  // Classify the word on the bus
  assign accept = in_valid & in_ready;
  assign between_frames = ~frame_open & ~frame_tail;
  assign word_start = accept & between_frames & in_sof;
  assign word_stray = accept & between_frames & ~in_sof;
  assign word_in_frame = accept & frame_open;
  assign word_cut = word_in_frame & in_sof;
  assign word_limit = word_in_frame & ~in_sof & at_limit;
  assign limit_legal = in_eof & (in_words == 3'd1);
  assign word_normal = word_in_frame & ~in_sof & ~at_limit;

  // Derive the stored word's flags
  assign word_store = word_start | word_in_frame;
  assign word_last = (word_start & in_eof) | word_cut | word_limit | (word_normal & in_eof);
  assign word_err = word_cut | (word_limit & ~limit_legal);
  assign word_words = (word_cut | (word_limit & ~in_eof)) ? 3'd0 : in_words;

  // Track the frame on the bus
  always_comb begin
    open_next = frame_open;
    if (word_start & ~in_eof) begin
      open_next = 1'b1;
    end else if (word_in_frame & word_last) begin
      open_next = 1'b0;
    end
  end

  always_comb begin
    tail_next = frame_tail;
    if (word_limit & ~in_eof) begin
      tail_next = 1'b1;
    end else if (accept & frame_tail & in_eof) begin
      tail_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_tail <= 1'b0;
      frame_count <= 7'd0;
      at_limit <= 1'b0;
    end else begin
      frame_open <= open_next;
      frame_tail <= tail_next;
      if (word_start) begin
        frame_count <= 7'd1;
        at_limit <= 1'b0;
      end else if (word_normal) begin
        frame_count <= frame_count + 7'd1;
        at_limit <= (frame_count == LIMIT_INDEX - 7'd1);
      end
    end
  end

  // Close the ingress at a frame boundary while a flip is pending
  // The close looks at the word accepted on this edge, so that the cycle
  // after a frame's last word already has in_ready low.
  always_comb begin
    closed_next = closed;
    if (flip) begin
      closed_next = 1'b0;
    end else if (flip_pending & ~open_next & ~tail_next) begin
      closed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= closed_next;
    end
  end

  // Hold back in_ready for buffer words and frame records in flight
  // Three words can be on their way when in_ready is decided: the one in the
  // input register, the one accepted on this edge and the one after it. A
  // word is released one edge after its read, so the limit is conservative.
  assign ready_next = ~closed_next & (words_held <= WORDS_READY_MAX) & (frames_held <= FRAMES_READY_MAX);

  // Clear in_ready one cycle ahead of the core reset
  always_ff @(posedge clk) begin
    in_ready <= rst_early_n & ready_next;
  end

  // Register the accepted word
  // Data is zeroed when nothing is accepted, so that the buffer and the alias
  // table never see an unknown value on their inputs.
  always_ff @(posedge clk) begin
    stage_data <= in_data & {256{accept}};
    stage_port <= in_port & {6{word_start}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_err <= 1'b0;
      stage_words <= 3'd0;
      stage_error <= 1'b0;
    end else begin
      stage_valid <= word_store;
      stage_first <= word_start;
      stage_last <= word_last;
      stage_err <= word_err;
      stage_words <= word_words & {3{word_last}};
      stage_error <= word_stray | word_cut | (word_limit & ~limit_legal);
    end
  end

  // Write the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wptr <= 7'd0;
    end else if (stage_valid) begin
      buf_wptr <= buf_wptr + 7'd1;
    end
  end

  assign buf_wen = stage_valid;
  assign buf_wdata = stage_data;
  assign buf_wlast = stage_last;
  assign buf_werr = stage_err;
  assign buf_wwords = stage_words;

  // Request the lookup of a new frame
  assign lookup_valid = stage_valid & stage_first;
  assign lookup_port = stage_port;
  assign lookup_group = stage_data[7:0];

  assign error_event = stage_error;

  // Count words and frames held behind the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_held <= 7'd0;
      frames_held <= 4'd0;
    end else begin
      words_held <= words_held + {6'd0, stage_valid} - {6'd0, buf_read};
      frames_held <= frames_held + {3'd0, lookup_valid} - {3'd0, frame_pop};
    end
  end

  assign idle = ~stage_valid & (words_held == 7'd0) & (frames_held == 4'd0);

endmodule
