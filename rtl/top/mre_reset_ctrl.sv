// Reset synchronizers and partition reset pipeline

module mre_reset_ctrl #(
  parameter int PARTITIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,
  output logic                  core_rst_early_n,
  output logic                  core_rst_n,
  output logic                  mgmt_rst_early_n,
  output logic                  mgmt_rst_sync_n,
  output logic                  core_up_mgmt,
  output logic                  mgmt_up_core,
  output logic [PARTITIONS-1:0] partition_rst_n
);

  logic [PARTITIONS-1:0] partition_stage;

  // Synchronize the core reset
  mre_rst_sync u_core_sync (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  // Synchronize the management reset
  mre_rst_sync u_mgmt_sync (
    .clk         (mgmt_clk),
    .rst_in_n    (mgmt_rst_n),
    .rst_early_n (mgmt_rst_early_n),
    .rst_n       (mgmt_rst_sync_n)
  );

  // Tell the management side that the core reset is asserted
  // The register port must not acknowledge an access that the core may have
  // lost in its reset, so it watches the reset pin on its own clock.
  mre_sync2 #(.W(1)) u_core_up_sync (
    .clk (mgmt_clk),
    .d   (rst_n),
    .q   (core_up_mgmt)
  );

  // Tell the core side that the management reset is asserted
  // Until the management reset has acted, the management side's request and
  // held access can hold any value from power-up, so the core side watches
  // that reset pin on its own clock and takes no request while it is low.
  mre_sync2 #(.W(1)) u_mgmt_up_sync (
    .clk (clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_up_core)
  );

  // Pipeline the core reset to each partition
  // One copy per partition lets each copy be placed at its own partition's
  // reset pin, because the four pins are spread across the die.
  always_ff @(posedge clk) begin
    partition_stage <= {PARTITIONS{core_rst_n}};
    partition_rst_n <= partition_stage;
  end

endmodule
