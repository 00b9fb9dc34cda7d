// Storm load rates of register groups

`timescale 1ns/1ps

// Count the cycles from +from_ns to +to_ns in which each lane's load condition holds, and print
// one line at the end: LOADS instance group flops-a-lane lanes cycles loads-of-all-lanes
module mre_load_count #(
  parameter string GROUP = "",
  parameter int    FLOPS = 0,
  parameter int    LANES = 1
) (
  input logic             clk,
  input logic [LANES-1:0] load
);

  longint from_ns;
  longint to_ns;
  longint cycles;
  longint loads;

  initial begin
    cycles = 0;
    loads = 0;
    if (!$value$plusargs("from_ns=%d", from_ns)) begin
      from_ns = 0;
    end
    if (!$value$plusargs("to_ns=%d", to_ns)) begin
      to_ns = 64'h7fff_ffff_ffff_ffff;
    end
  end

  always @(posedge clk) begin
    if ($time >= from_ns && $time < to_ns) begin
      cycles <= cycles + 1;
      loads <= loads + longint'($countones(load));
    end
  end

  final begin
    $display("LOADS %m %s %0d %0d %0d %0d", GROUP, FLOPS, LANES, cycles, loads);
  end

endmodule

// A queue entry's mask with a coarse enable from registers: reset, its allocation, or any bit set
module mre_load_mask (
  input logic              clk,
  input logic              rst_q,
  input logic              alloc,
  input logic [4:0]        tail,
  input logic [31:0][15:0] mask
);
  logic [31:0] load;
  for (genvar e = 0; e < 32; e++) begin : g_entry
    assign load[e] = !rst_q | (alloc & (tail == 5'(e))) | (|mask[e]);
  end
  mre_load_count #(.GROUP("queue_mask_coarse"), .FLOPS(16), .LANES(32)) u_count (.clk (clk), .load (load));
endmodule

// Partition: the groups gated in release 2.0
bind mre_eg_out mre_load_count #(.GROUP("eg_data"), .FLOPS(64)) u_load_eg_data (
  .clk (clk), .load (!rst_q | push | held));
bind mre_eg_out mre_load_count #(.GROUP("held"), .FLOPS(67)) u_load_held (
  .clk (clk), .load (push));
bind mre_eg_queue mre_load_count #(.GROUP("words"), .FLOPS(224)) u_load_words (
  .clk (clk), .load (!rst_q | done));

// Partition: groups examined and left ungated
bind mre_eg_out mre_load_count #(.GROUP("eg_flags"), .FLOPS(5)) u_load_eg_flags (
  .clk (clk), .load (1'b1));
bind mre_eg_reader mre_load_count #(.GROUP("reader_frame"), .FLOPS(32)) u_load_frame (
  .clk (clk), .load (!rst_q | state[1] | state[2] | open | request));
bind mre_eg_reader mre_load_count #(.GROUP("reader_frame_exact"), .FLOPS(32)) u_load_frame_exact (
  .clk (clk), .load (!rst_q | from_write | from_store | open | grant));
bind mre_eg_queue mre_load_mask u_load_mask (
  .clk (clk), .rst_q (rst_q), .alloc (alloc), .tail (tail), .mask (mask));
bind mre_eg_credit mre_load_count #(.GROUP("credit_count"), .FLOPS(8), .LANES(16)) u_load_credit (
  .clk (clk), .load ({16{!rst_q}} | (return_q & {16{live_q}}) | take_q));
bind mre_eg_write mre_load_count #(.GROUP("write_bus_valid"), .FLOPS(256), .LANES(1)) u_load_in (
  .clk (clk), .load (wr_valid));
bind mre_eg_write mre_load_count #(.GROUP("write_pointers"), .FLOPS(55), .LANES(1)) u_load_wb (
  .clk (clk), .load (!rst_q | take));

// Top: the groups gated in release 2.0
bind mre_frame_fifo mre_load_count #(.GROUP("fifo_entry"), .FLOPS(75), .LANES(8)) u_load_entry (
  .clk (clk), .load (8'(push) << write_ptr));
bind mre_table_ctrl mre_load_count #(.GROUP("tree_masks"), .FLOPS(256)) u_load_masks (
  .clk (clk), .load (!rst_n | flip | tree_write));
bind mre_launch mre_load_count #(.GROUP("launch_head"), .FLOPS(71)) u_load_head (
  .clk (clk), .load (!rst_n | launch_first));

// Top: groups examined and left ungated
bind mre_launch mre_load_count #(.GROUP("launch_frame"), .FLOPS(12)) u_load_frame (
  .clk (clk), .load (!rst_n | read_valid));
bind mre_ingress mre_load_count #(.GROUP("ingress_accept"), .FLOPS(262)) u_load_accept (
  .clk (clk), .load (accept));
