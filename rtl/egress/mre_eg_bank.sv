// Frame bank and its arbiter

module mre_eg_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [7:0]       write_row,
  input  logic [127:0]     write_data,
  input  logic [15:0]      request,
  input  logic [15:0][7:0] request_row,
  output logic [15:0]      grant,
  output logic [127:0]     rdata
);

  logic             rst_q;
  logic [15:0]      after_last;
  logic [15:0]      oldest;
  logic [7:0]       read_row;
  logic [15:0]      granted_before;
  logic             read;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // A write takes the bank, otherwise round robin over the ports. The write
  // is applied after the choice, since it arrives late from the write path.
  mre_eg_oldest #(.N(16)) u_round_robin (
    .request     (request),
    .after_start (after_last),
    .grant       (oldest)
  );

  assign read = |request & ~write;
  assign grant = oldest & {16{~write}};

  // Move the priority past the granted port
  for (genvar p = 0; p < 16; p++) begin : g_priority
    if (p == 0) begin : g_first
      assign granted_before[p] = 1'b0;
    end else begin : g_rest
      assign granted_before[p] = |oldest[p-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      after_last <= '1;
    end else if (read) begin
      after_last <= granted_before;
    end
  end

  // Select the row of the granted port
  always_comb begin
    read_row = '0;
    for (int p = 0; p < 16; p++) begin
      read_row = read_row | (oldest[p] ? request_row[p] : 8'd0);
    end
  end

  mre_ram_256x128 u_ram (
    .clk   (clk),
    .ce    (write | read),
    .we    (write),
    .addr  (write ? write_row : read_row),
    .wdata (write_data),
    .rdata (rdata)
  );

  // Arm the checks once a reset has been seen, because gate simulation
  // starts from random states
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // Give the bank to the write or to one requesting port, never to both
  one_access: assert property (@(posedge clk) disable iff (rst_q !== 1'b1 || !checks_armed)
    $onehot0({write, grant}) && (grant & ~request) == '0);

endmodule
