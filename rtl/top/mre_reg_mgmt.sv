// Register port, management clock side

module mre_reg_mgmt (
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core clock
  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_up,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic wait_release;
  logic start;
  logic finish;

  // Synchronize the core acknowledge
  mre_sync2 #(.W(1)) u_ack_sync (
    .clk (mgmt_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Start an access only after the previous handshake has closed
  // A core reset can drop the acknowledge early, so the port also waits for
  // reg_req to fall before it takes the next request.
  assign start = reg_req & ~request & ~ack_sync & ~wait_release;

  // Wait through a core reset
  // An acknowledge that was on its way when the core reset started may belong
  // to an access the reset has undone. The request stays up instead, so the
  // core performs the access again after its reset.
  assign finish = request & ack_sync & core_up;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      wait_release <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        wait_release <= 1'b1;
      end else if (~reg_req) begin
        wait_release <= 1'b0;
      end
    end
  end

  // Hold the access for the core side
  // These flops have no reset, so that an access already seen by the core
  // keeps its address and data through a management reset.
  always_ff @(posedge mgmt_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Acknowledge with the read data
  always_ff @(posedge mgmt_clk) begin
    reg_ack <= rst_early_n & finish;
    reg_rdata <= core_rdata & {32{rst_early_n & finish}};
  end

endmodule
