// Frame record FIFO between lookup and launch

module mre_frame_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             scan_en
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  // Store the record, each entry behind a clock gate that opens when the record is pushed into it
  // Each entry is a register of its own, since an array written under eight clocks reads as a
  // memory with eight write clocks, which equivalence and mutation tools cannot map to flops.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_load = push & (write_ptr == PTR_W'(e));

    mre_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_ptr == PTR_W'(e)) begin
        word <= push_data;
      end
    end

    assign entry[e] = word;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

endmodule
