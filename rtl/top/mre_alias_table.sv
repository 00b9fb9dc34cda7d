// Double-buffered alias tables

module mre_alias_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  // lookup port on the active table
  input  logic        lookup_ce,
  input  logic [7:0]  lookup_addr,
  output logic [63:0] lookup_rdata,

  // register port on the shadow table
  input  logic        reg_ce,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata
);

  logic        read_active;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];

  // Steer the lookup to the active table and the register port to the other
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    logic is_active;

    assign is_active = (active == table_index[0]);
    assign ram_ce[table_index] = is_active ? lookup_ce : reg_ce;
    assign ram_we[table_index] = ~is_active & reg_we;
    assign ram_addr[table_index] = is_active ? lookup_addr : reg_addr;

    mre_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[table_index]),
      .we    (ram_we[table_index]),
      .addr  (ram_addr[table_index]),
      .wdata (reg_wdata),
      .rdata (ram_rdata[table_index])
    );
  end

  // Remember which table was active for the read in flight
  // A flip can fall between a register read and its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= active;
    end
  end

  assign lookup_rdata = read_active ? ram_rdata[1] : ram_rdata[0];
  assign reg_rdata = read_active ? ram_rdata[0] : ram_rdata[1];

endmodule
