// Lowest set request

module mre_eg_first #(
  parameter int N = 32
) (
  input  logic [N-1:0] request,
  output logic [N-1:0] first
);

  localparam int GROUPS = N / 4;

  logic [GROUPS-2:0] group_any;
  logic [GROUPS-1:0] group_before;
  logic [N-1:0]      local_first;

  // Resolve four requests per group, then mask groups behind an earlier one
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (g < GROUPS - 1) begin : g_any
      assign group_any[g] = |request[4*g +: 4];
    end
    assign local_first[4*g] = request[4*g];
    assign local_first[4*g+1] = request[4*g+1] & ~request[4*g];
    assign local_first[4*g+2] = request[4*g+2] & ~|request[4*g +: 2];
    assign local_first[4*g+3] = request[4*g+3] & ~|request[4*g +: 3];
    if (g == 0) begin : g_lead
      assign group_before[g] = 1'b0;
    end else begin : g_later
      assign group_before[g] = |group_any[g-1:0];
    end
    assign first[4*g +: 4] = local_first[4*g +: 4] & {4{~group_before[g]}};
  end

endmodule
