// Header lookup and final mask

module mre_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // request from the input register
  input  logic        request_valid,
  input  logic [5:0]  request_port,

  // active tables
  input  logic        epoch,
  input  logic [63:0] tree_isl,
  input  logic [63:0] tree_fport,
  input  logic [63:0] alias_rdata,

  // frame record, written to the frame FIFO on the next edge
  output logic        record_valid,
  output logic [63:0] record_mask,
  output logic [3:0]  record_targets,
  output logic [5:0]  record_port,
  output logic        record_epoch,

  output logic        drop_event
);

  logic [63:0] arrival_onehot;
  logic [63:0] final_mask;

  // Decode the arrival port beside the table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_port <= 6'd0;
      arrival_onehot <= 64'd0;
    end else begin
      record_valid <= request_valid;
      record_port <= request_port;
      arrival_onehot <= 64'd1 << request_port;
    end
  end

  // Apply the distribution tree and clear the arrival port
  assign final_mask = alias_rdata & (tree_isl | tree_fport) & ~arrival_onehot;

  for (genvar partition = 0; partition < 4; partition++) begin : g_target
    assign record_targets[partition] = |final_mask[16*partition +: 16];
  end

  assign record_mask = final_mask;
  assign record_epoch = epoch;

  // Count frames that reach no port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= record_valid & ~(|record_targets);
    end
  end

endmodule
