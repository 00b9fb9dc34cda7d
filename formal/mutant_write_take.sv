// Write pointers loaded on every gated edge

module write_take_check (
  input logic         clk,
  input logic         rst_n,
  input logic         wr_valid,
  input logic         wr_sof,
  input logic         wr_eof,
  input logic [2:0]   wr_words,
  input logic         wr_err,
  input logic         wr_epoch,
  input logic [5:0]   wr_port,
  input logic [255:0] wr_data,
  input logic [15:0]  wr_mask,
  input logic [4:0]   tail
);

  logic [1:0] edges = 2'd0;
  logic       ticked = 1'b0;
  logic       seen_reset;
  logic       seen_take;

  mre_eg_write u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_sof      (wr_sof),
    .wr_eof      (wr_eof),
    .wr_words    (wr_words),
    .wr_err      (wr_err),
    .wr_epoch    (wr_epoch),
    .wr_port     (wr_port),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .tail        (tail),
    .alloc       (),
    .alloc_mask  (),
    .alloc_epoch (),
    .done        (),
    .done_entry  (),
    .done_words  (),
    .bank_we     (),
    .bank_row    (),
    .bank_wdata  (),
    .desc_wen    (),
    .desc_waddr  (),
    .desc_wdata  (),
    .wb_valid    (),
    .wb_entry    (),
    .wb_open     (),
    .wb_count    (),
    .wb_bank     (),
    .wb_row      (),
    .wb_last     (),
    .wb_err      (),
    .scan_en     (1'b0)
  );

  // Count edges up to the end of the first reset
  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd3) begin
      assume (!rst_n);
    end
  end

  // Sample, on the gated clock of the pointer block, what its registers see
  always_ff @(posedge u_write.frame_clk) begin
    ticked <= edges == 2'd3;
    seen_reset <= u_write.rst_q;
    seen_take <= u_write.take;
  end

  // Every gated edge out of reset comes with a bus word taken, so a condition
  // on take inside the block changes no register in any cycle
  always_comb begin
    if (ticked) begin
      take_on_every_edge: assert (!seen_reset || seen_take);
    end
  end

endmodule
