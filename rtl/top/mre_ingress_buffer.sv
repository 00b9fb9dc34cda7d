// Ingress buffer, 64 words of 256 bits

module mre_ingress_buffer (
  input  logic         clk,

  // write port
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         werr,
  input  logic [2:0]   wwords,

  // read port
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata,
  output logic         rlast,
  output logic         rerr,
  output logic [2:0]   rwords
);

  logic [63:0] word_last;
  logic [63:0] word_err;
  logic [2:0]  word_words [64];

  // Store the data in four register files side by side
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    mre_regfile_64x64 u_regfile (
      .clk   (clk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata[64*slice +: 64]),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[64*slice +: 64])
    );
  end

  // Keep the end-of-frame flags in flops
  // They are read in the same cycle as the address, one cycle ahead of the
  // register file data, so the read side can decide the next word in time.
  always_ff @(posedge clk) begin
    if (wen) begin
      word_last[waddr] <= wlast;
      word_err[waddr] <= werr;
      word_words[waddr] <= wwords;
    end
  end

  assign rlast = word_last[raddr];
  assign rerr = word_err[raddr];
  assign rwords = word_words[raddr];

endmodule
