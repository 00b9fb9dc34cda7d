// Descriptor store and read arbiter

module mre_eg_desc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wen,
  input  logic [4:0]       waddr,
  input  logic [45:0]      wdata,
  input  logic [15:0]      need,
  input  logic [15:0][4:0] need_entry,
  output logic             tag_valid,
  output logic [4:0]       tag,
  output logic [21:0]      rdata
);

  logic        rst_q;
  logic [15:0] after_last;
  logic [15:0] grant;
  logic [15:0] after_grant;
  logic        read;
  logic [4:0]  read_entry;
  // The epoch and arrival port are stored for completeness and never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] stored;
  // verilator lint_on UNUSEDSIGNAL

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Grant the waiting ports in turn, from the port after the one granted last.
  // Turns go by port rather than by entry age, so that no waiting port is
  // passed over by more than 15 reads.
  mre_eg_oldest #(.N(16)) u_turn (
    .request     (need),
    .after_start (after_last),
    .grant       (grant)
  );

  assign read = |need;

  always_comb begin
    read_entry = '0;
    for (int p = 0; p < 16; p++) begin
      read_entry = read_entry | (grant[p] ? need_entry[p] : 5'd0);
    end
  end

  // Move the turn past the granted port
  assign after_grant = ~(grant | (grant - 16'd1));

  // Read the granted entry and tell the ports which one it is
  mre_regfile_32x46 u_store (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (read),
    .raddr (read_entry),
    .rdata (stored)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      after_last <= '1;
      tag_valid <= 1'b0;
      tag <= '0;
    end else begin
      if (read) begin
        after_last <= after_grant;
      end
      tag_valid <= read;
      tag <= read_entry;
    end
  end

  assign rdata = stored[21:0];

endmodule
