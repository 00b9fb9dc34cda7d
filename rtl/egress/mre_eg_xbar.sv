// Bank to port crossbar

module mre_eg_xbar #(
  parameter int BANKS = 4
) (
  input  logic [BANKS-1:0][127:0] bank_data,
  input  logic [15:0][BANKS-1:0]  select,
  output logic [15:0][127:0]      port_data
);

  // Select the bank that each port read
  for (genvar p = 0; p < 16; p++) begin : g_port
    always_comb begin
      port_data[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_data[p] = port_data[p] | (bank_data[b] & {128{select[p][b]}});
      end
    end
  end

endmodule
