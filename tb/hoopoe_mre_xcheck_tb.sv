// Hoopoe-MRE control outputs after reset

`timescale 1ns/1ps

module hoopoe_mre_xcheck_tb;

  logic          clk;
  logic          mgmt_clk;
  logic          rst_n;
  logic          mgmt_rst_n;
  logic          in_valid;
  logic          in_sof;
  logic          in_eof;
  logic [5:0]    in_port;
  logic [2:0]    in_words;
  logic [255:0]  in_data;
  logic          in_ready;
  logic [63:0]   eg_valid;
  logic [63:0]   eg_sof;
  logic [63:0]   eg_eof;
  logic [63:0]   eg_half;
  logic [63:0]   eg_err;
  logic [4095:0] eg_data;
  logic [63:0]   eg_live;
  logic [63:0]   cr_return;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [8:0]    scan_out;

  int  unknown_count;
  int  frames_seen;
  logic checking;

  hoopoe_mre dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_eof     (in_eof),
    .in_port    (in_port),
    .in_words   (in_words),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .eg_valid   (eg_valid),
    .eg_sof     (eg_sof),
    .eg_eof     (eg_eof),
    .eg_half    (eg_half),
    .eg_err     (eg_err),
    .eg_data    (eg_data),
    .eg_live    (eg_live),
    .cr_return  (cr_return),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'h0),
    .scan_out   (scan_out)
  );

  // Power-up case: both resets fall together at time 0 and rise after exactly
  // their minimum lengths, with the first mgmt_clk edge mgmt_phase_ns later
  bit    powerup;
  real   period_ns;
  real   mgmt_phase_ns;
  string held_access;

  initial begin
    powerup = $test$plusargs("powerup");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("mgmt_phase_ns=%f", mgmt_phase_ns)) begin
      mgmt_phase_ns = 2.5;
    end
    if (!$value$plusargs("held_access=%s", held_access)) begin
      held_access = "none";
    end
  end

  // Give the management side a held access as its power-up state
  // These flops keep any power-up value until the management reset acts, and
  // an unknown request would hide a taken access behind the simulator's
  // reading of an unknown condition as false.
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  initial begin
    if (powerup && held_access != "none") begin
      case (held_access)
        "disable": begin
          held_addr = 16'h0004;
          held_wdata = 32'hFFFF_FFFF;
        end
        "commit": begin
          held_addr = 16'h0002;
          held_wdata = 32'h0000_0001;
        end
        default: begin
          $display("XCHECK FAIL: unknown held access %s", held_access);
          $error("unknown held access");
        end
      endcase
      force dut.u_reg_mgmt.request = 1'b1;
      force dut.u_reg_mgmt.hold_write = 1'b1;
      force dut.u_reg_mgmt.hold_addr = held_addr;
      force dut.u_reg_mgmt.hold_wdata = held_wdata;
      #0.1;
      release dut.u_reg_mgmt.request;
      release dut.u_reg_mgmt.hold_write;
      release dut.u_reg_mgmt.hold_addr;
      release dut.u_reg_mgmt.hold_wdata;
      $display("xcheck: management side starts with a held write of %h to %h", held_wdata, held_addr);
    end
  end

  initial begin
    clk = 1'b0;
    #0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #0;
    if (powerup) begin
      #(mgmt_phase_ns);
      mgmt_clk = 1'b1;
    end else begin
      #0.37;
    end
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // Check every control output just before each core clock edge
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({in_ready, eg_valid, eg_sof, eg_eof, eg_half, eg_err, eg_live})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("XCHECK FAIL %0t: unknown core control output in_ready=%b eg_valid=%h eg_sof=%h eg_eof=%h eg_half=%h eg_err=%h eg_live=%h",
                   $time, in_ready, eg_valid, eg_sof, eg_eof, eg_half, eg_err, eg_live);
        end
      end
      if ($isunknown(eg_data)) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("XCHECK FAIL %0t: eg_data is unknown, which must be 0 after reset or hold the last word",
                   $time);
        end
      end
      if (eg_valid !== 64'h0 && !$isunknown(eg_valid)) begin
        frames_seen++;
      end
    end
  end

  always @(posedge mgmt_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("XCHECK FAIL %0t: reg_ack is unknown", $time);
      end
    end
  end

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    @(posedge mgmt_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
      @(posedge mgmt_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    #1.0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(posedge mgmt_clk);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data, output bit acknowledged);
    @(posedge mgmt_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    data = 'x;
    acknowledged = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
      @(posedge mgmt_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        acknowledged = 1'b1;
        break;
      end
    end
    #1.0;
    reg_req = 1'b0;
    @(posedge mgmt_clk);
  endtask

  // Read a register whose value after power-up must be 0
  task automatic expect_zero(input logic [15:0] addr, input string name);
    logic [31:0] value;
    bit acknowledged;
    read_register(addr, value, acknowledged);
    if (!acknowledged) begin
      unknown_count++;
      $display("XCHECK FAIL at %0.1f ns: read of %s not acknowledged", $realtime, name);
    end else if (value !== 32'h0) begin
      unknown_count++;
      $display("XCHECK FAIL at %0.1f ns: %s reads %h after power-up, expected 0", $realtime, name, value);
    end else begin
      $display("xcheck: %s reads 0", name);
    end
  endtask

  // Load one group, commit and send frames through every partition
  task automatic run_traffic();
    @(posedge clk);
    #0.25;
    cr_return = '1;
    @(posedge clk);
    #0.25;
    cr_return = '0;
    $display("xcheck: loading a table");
    write_register(16'h1003, 32'hFFFF_FFFF);
    write_register(16'h1002, 32'hFFFF_FFFF);
    write_register(16'h0010, 32'hFFFF_FFFF);
    write_register(16'h0011, 32'hFFFF_FFFF);
    write_register(16'h0002, 32'h1);
    repeat (40) @(posedge clk);
    $display("xcheck: sending frames");
    send_frame(1, 8'h01, 6'd5);
    send_frame(3, 8'h01, 6'd40);
    send_frame(9, 8'h01, 6'd63);
    repeat (200) @(posedge clk);
  endtask

  task automatic send_frame(input int words, input logic [7:0] group, input logic [5:0] port);
    for (int index = 0; index < words; index++) begin
      @(posedge clk);
      #0.25;
      in_valid = 1'b1;
      in_sof = (index == 0);
      in_eof = (index == words - 1);
      in_port = port;
      in_words = 3'd3;
      in_data = {8{32'h1234_5600 + 32'(index)}};
      in_data[7:0] = group;
      do begin
        @(posedge clk);
      end while (in_ready !== 1'b1);
      #0.25;
      in_valid = 1'b0;
    end
  endtask

  initial begin
    unknown_count = 0;
    frames_seen = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eof = 1'b0;
    in_port = '0;
    in_words = '0;
    in_data = '0;
    cr_return = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    if (!powerup) begin
      // Judge outputs once both resets have acted
      $display("xcheck: resets asserted");
      repeat (16) @(posedge mgmt_clk);
      checking = 1'b1;
      repeat (4) @(posedge mgmt_clk);
      #0.3;
      rst_n = 1'b1;
      mgmt_rst_n = 1'b1;
      $display("xcheck: resets released at %0t", $time);
      repeat (30) @(posedge clk);
      run_traffic();
    end else begin
      // Release each reset after exactly its minimum length
      // Outputs are judged from the edge that clears the management logic,
      // which comes after the core side's outputs have been cleared.
      $display("xcheck: power-up at clk %0.3f ns, first mgmt_clk edge %0.2f ns after both resets fall, held access %s",
               period_ns, mgmt_phase_ns, held_access);
      fork
        begin
          #(16 * period_ns);
          rst_n = 1'b1;
          $display("xcheck: rst_n released at %0.3f ns", $realtime);
        end
        begin
          #(16 * 5.0);
          mgmt_rst_n = 1'b1;
          $display("xcheck: mgmt_rst_n released at %0.3f ns", $realtime);
        end
        begin
          repeat (4) @(posedge mgmt_clk);
          #0.1;
          checking = 1'b1;
        end
      join

      // Read the registers that no host has written
      expect_zero(16'h0004, "PORT_DISABLE_LO");
      expect_zero(16'h0005, "PORT_DISABLE_HI");
      expect_zero(16'h0001, "STATUS");
      run_traffic();
    end

    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d failures, each an unknown control output or eg_data sample or a register not read as 0", unknown_count);
      $error("control output unknown after reset");
    end else if (frames_seen == 0) begin
      $display("XCHECK FAIL: no egress word seen, so the check did not exercise the ports");
      $error("no egress traffic");
    end else begin
      $display("XCHECK PASS: no unknown control output or eg_data after %s (%0d egress samples)",
               powerup ? "a power-up at the minimum reset lengths, and the registers read 0" : "reset", frames_seen);
    end
    $finish;
  end

endmodule
