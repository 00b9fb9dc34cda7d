// Descriptor store and read arbiter

module mre_eg_desc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wen,
  input  logic [4:0]       waddr,
  input  logic [45:0]      wdata,
  input  logic [15:0]      need,
  input  logic [15:0][4:0] need_entry,
  input  logic [31:0]      picked,
  input  logic             latest_valid,
  input  logic [4:0]       latest,
  input  logic [31:0]      after_head,
  output logic             tag_valid,
  output logic [4:0]       tag,
  output logic [21:0]      rdata
);

  logic        rst_q;
  logic [31:0] wanted;
  logic [31:0] wanted_q;
  logic [31:0] grant;
  logic [31:0] grant_q;
  logic [4:0]  read_entry;
  // The epoch and arrival port are stored for completeness and never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] stored;
  // verilator lint_on UNUSEDSIGNAL

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Collect the entries that ports wait for. Entries picked this cycle are
  // added straight from the pick, which saves a cycle on every descriptor
  // read. The entry the write path supplies is left out.
  always_comb begin
    wanted = '0;
    for (int e = 0; e < 32; e++) begin
      wanted[e] = picked[e] & ~(latest_valid & latest == 5'(e));
      for (int p = 0; p < 16; p++) begin
        wanted[e] = wanted[e] | (need[p] & (need_entry[p] == 5'(e)));
      end
    end
  end

  // Grant the oldest. The entry granted last cycle is masked, because its
  // ports still show as waiting in the registered vector.
  mre_eg_oldest #(.N(32)) u_oldest (
    .request     (wanted_q & ~grant_q),
    .after_start (after_head),
    .grant       (grant)
  );

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < 32; e++) begin
      read_entry = read_entry | (grant[e] ? 5'(e) : 5'd0);
    end
  end

  // Read the granted entry and tell the ports which one it is
  mre_regfile_32x46 u_store (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (|grant),
    .raddr (read_entry),
    .rdata (stored)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wanted_q <= '0;
      grant_q <= '0;
      tag_valid <= 1'b0;
      tag <= '0;
    end else begin
      wanted_q <= wanted;
      grant_q <= grant;
      tag_valid <= |grant;
      tag <= read_entry;
    end
  end

  assign rdata = stored[21:0];

endmodule
