// Table control, drain and epoch flip

module mre_table_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        commit,
  input  logic        tree_write,
  input  logic [1:0]  tree_index,
  input  logic [31:0] tree_wdata,

  // pipeline state
  input  logic        closed,
  input  logic        ingress_idle,
  input  logic        launch_idle,
  input  logic        admission_idle,

  output logic        flip_pending,
  output logic        flip,
  output logic        epoch,
  output logic [63:0] isl_active,
  output logic [63:0] fport_active,
  output logic [63:0] isl_shadow,
  output logic [63:0] fport_shadow,

  input  logic        scan_en
);

  logic drained;
  logic masks_load;
  logic masks_clk;

  // See the engine drained only after the ingress has closed
  // Because the close and the last accepted word fall on one edge, the idle
  // inputs are sampled one edge after closed is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= closed & ~flip & ingress_idle & launch_idle & admission_idle;
    end
  end

  assign flip = closed & drained;

  // Hold the flip request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_pending <= 1'b0;
      epoch <= 1'b0;
    end else begin
      if (commit) begin
        flip_pending <= 1'b1;
      end else if (flip) begin
        flip_pending <= 1'b0;
      end
      if (flip) begin
        epoch <= ~epoch;
      end
    end
  end

  // Swap or write the tree masks, behind a clock gate that opens on a reset, a flip or a write
  assign masks_load = ~rst_n | flip | tree_write;

  mre_clock_gate u_gate_masks (
    .clk         (clk),
    .enable      (masks_load),
    .test_enable (scan_en),
    .gated_clk   (masks_clk)
  );

  always_ff @(posedge masks_clk) begin
    if (!rst_n) begin
      isl_active <= 64'd0;
      fport_active <= 64'd0;
      isl_shadow <= 64'd0;
      fport_shadow <= 64'd0;
    end else if (flip) begin
      isl_active <= isl_shadow;
      fport_active <= fport_shadow;
      isl_shadow <= isl_active;
      fport_shadow <= fport_active;
    end else if (tree_write) begin
      case (tree_index)
        2'd0: isl_shadow[31:0] <= tree_wdata;
        2'd1: isl_shadow[63:32] <= tree_wdata;
        2'd2: fport_shadow[31:0] <= tree_wdata;
        default: fport_shadow[63:32] <= tree_wdata;
      endcase
    end
  end

endmodule
