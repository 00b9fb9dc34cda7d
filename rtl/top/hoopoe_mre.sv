// Hoopoe-MRE replication engine

module hoopoe_mre (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mgmt_clk,
  input  logic          mgmt_rst_n,

  // ingress bus
  input  logic          in_valid,
  input  logic          in_sof,
  input  logic          in_eof,
  input  logic [5:0]    in_port,
  input  logic [2:0]    in_words,
  input  logic [255:0]  in_data,
  output logic          in_ready,

  // egress ports
  output logic [63:0]   eg_valid,
  output logic [63:0]   eg_sof,
  output logic [63:0]   eg_eof,
  output logic [63:0]   eg_half,
  output logic [63:0]   eg_err,
  output logic [4095:0] eg_data,
  output logic [63:0]   eg_live,
  input  logic [63:0]   cr_return,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // Bank count of the partition
  // This must equal the default of mre_egress, which is instantiated without
  // an override, because the free-word budget of each partition is 256 words
  // per bank.
  localparam int BANKS = 4;

  logic          core_rst_early_n;
  logic          core_rst_n;
  logic          mgmt_rst_early_n;
  logic          mgmt_rst_sync_n;
  logic [3:0]    partition_rst_n;
  logic          core_up_mgmt;
  logic          mgmt_up_core;

  logic          closed;
  logic          buf_wen;
  logic [6:0]    buf_wptr;
  logic [255:0]  buf_wdata;
  logic          buf_wlast;
  logic          buf_werr;
  logic [2:0]    buf_wwords;
  logic          buf_ren;
  logic          buf_read;
  logic [5:0]    buf_raddr;
  logic [255:0]  buf_rdata;
  logic          buf_rlast;
  logic          buf_rerr;
  logic [2:0]    buf_rwords;
  logic          lookup_valid;
  logic [5:0]    lookup_port;
  logic [7:0]    lookup_group;
  logic          error_event;
  logic          ingress_idle;

  logic [63:0]   lookup_rdata;
  logic          record_valid;
  logic [63:0]   record_mask;
  logic [3:0]    record_targets;
  logic [5:0]    record_port;
  logic          record_epoch;
  logic          drop_event;

  logic          frame_pop;
  logic          head_valid;
  logic [74:0]   head_data;
  logic [63:0]   head_mask;
  logic [3:0]    head_targets;
  logic [5:0]    head_port;
  logic          head_epoch;

  logic [3:0]    room;
  logic [3:0]    charge;
  logic [3:0]    refund;
  logic [3:0]    end_return;
  logic [6:0]    end_return_words;
  logic          launch_idle;
  logic          admission_idle;

  logic          wr_valid;
  logic          wr_sof;
  logic          wr_eof;
  logic [2:0]    wr_words;
  logic          wr_err;
  logic          wr_epoch;
  logic [5:0]    wr_port;
  logic [255:0]  wr_data;
  logic [63:0]   wr_mask;

  logic          flip_pending;
  logic          flip;
  logic          epoch;
  logic [63:0]   isl_active;
  logic [63:0]   fport_active;
  logic [63:0]   isl_shadow;
  logic [63:0]   fport_shadow;
  logic          commit;
  logic          tree_write;
  logic [1:0]    tree_index;
  logic [31:0]   tree_wdata;

  logic          alias_ce;
  logic          alias_we;
  logic [7:0]    alias_addr;
  logic [63:0]   alias_wdata;
  logic [63:0]   alias_rdata;

  logic          request;
  logic          hold_write;
  logic [15:0]   hold_addr;
  logic [31:0]   hold_wdata;
  logic          core_ack;
  logic [31:0]   core_rdata;
  logic [63:0]   port_disable;

  logic [3:0]    retire_valid;
  logic [31:0]   retire_words;
  logic [3:0]    retire_epoch;
  logic [7:0]    scan_chain [5];

  // Resets
  mre_reset_ctrl #(.PARTITIONS(4)) u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .core_rst_n       (core_rst_n),
    .mgmt_rst_early_n (mgmt_rst_early_n),
    .mgmt_rst_sync_n  (mgmt_rst_sync_n),
    .core_up_mgmt     (core_up_mgmt),
    .mgmt_up_core     (mgmt_up_core),
    .partition_rst_n  (partition_rst_n)
  );

  // Ingress
  mre_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_early_n  (core_rst_early_n),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_eof       (in_eof),
    .in_port      (in_port),
    .in_words     (in_words),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .flip_pending (flip_pending),
    .flip         (flip),
    .closed       (closed),
    .buf_wen      (buf_wen),
    .buf_wptr     (buf_wptr),
    .buf_wdata    (buf_wdata),
    .buf_wlast    (buf_wlast),
    .buf_werr     (buf_werr),
    .buf_wwords   (buf_wwords),
    .lookup_valid (lookup_valid),
    .lookup_port  (lookup_port),
    .lookup_group (lookup_group),
    .buf_read     (buf_read),
    .frame_pop    (frame_pop),
    .error_event  (error_event),
    .idle         (ingress_idle)
  );

  mre_ingress_buffer u_buffer (
    .clk    (clk),
    .wen    (buf_wen),
    .waddr  (buf_wptr[5:0]),
    .wdata  (buf_wdata),
    .wlast  (buf_wlast),
    .werr   (buf_werr),
    .wwords (buf_wwords),
    .ren    (buf_ren),
    .raddr  (buf_raddr),
    .rdata  (buf_rdata),
    .rlast  (buf_rlast),
    .rerr   (buf_rerr),
    .rwords (buf_rwords)
  );

  // Lookup
  mre_alias_table u_alias (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (epoch),
    .lookup_ce    (lookup_valid),
    .lookup_addr  (lookup_group),
    .lookup_rdata (lookup_rdata),
    .reg_ce       (alias_ce),
    .reg_we       (alias_we),
    .reg_addr     (alias_addr),
    .reg_wdata    (alias_wdata),
    .reg_rdata    (alias_rdata)
  );

  mre_lookup u_lookup (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_valid  (lookup_valid),
    .request_port   (lookup_port),
    .epoch          (epoch),
    .tree_isl       (isl_active),
    .tree_fport     (fport_active),
    .alias_rdata    (lookup_rdata),
    .record_valid   (record_valid),
    .record_mask    (record_mask),
    .record_targets (record_targets),
    .record_port    (record_port),
    .record_epoch   (record_epoch),
    .drop_event     (drop_event)
  );

  mre_frame_fifo #(.WIDTH(75), .DEPTH(8)) u_frame_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (record_valid),
    .push_data  ({record_epoch, record_port, record_targets, record_mask}),
    .pop        (frame_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .scan_en    (scan_en)
  );

  assign head_mask = head_data[63:0];
  assign head_targets = head_data[67:64] & {4{head_valid}};
  assign head_port = head_data[73:68];
  assign head_epoch = head_data[74];

  // Admission and launch
  mre_admission #(.BANKS(BANKS)) u_admission (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .charge           (charge),
    .refund           (refund),
    .end_return       (end_return),
    .end_return_words (end_return_words),
    .retire_valid     (retire_valid),
    .retire_words     (retire_words),
    .room             (room),
    .idle             (admission_idle)
  );

  mre_launch u_launch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .buf_wptr         (buf_wptr),
    .buf_ren          (buf_ren),
    .buf_read         (buf_read),
    .buf_raddr        (buf_raddr),
    .buf_rdata        (buf_rdata),
    .buf_rlast        (buf_rlast),
    .buf_rerr         (buf_rerr),
    .buf_rwords       (buf_rwords),
    .head_valid       (head_valid),
    .head_mask        (head_mask),
    .head_targets     (head_targets),
    .head_port        (head_port),
    .head_epoch       (head_epoch),
    .frame_pop        (frame_pop),
    .room             (room),
    .charge           (charge),
    .refund           (refund),
    .end_return       (end_return),
    .end_return_words (end_return_words),
    .wr_valid         (wr_valid),
    .wr_sof           (wr_sof),
    .wr_eof           (wr_eof),
    .wr_words         (wr_words),
    .wr_err           (wr_err),
    .wr_epoch         (wr_epoch),
    .wr_port          (wr_port),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .idle             (launch_idle),
    .scan_en          (scan_en)
  );

  // Table control
  mre_table_ctrl u_table_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit         (commit),
    .tree_write     (tree_write),
    .tree_index     (tree_index),
    .tree_wdata     (tree_wdata),
    .closed         (closed),
    .ingress_idle   (ingress_idle),
    .launch_idle    (launch_idle),
    .admission_idle (admission_idle),
    .flip_pending   (flip_pending),
    .flip           (flip),
    .epoch          (epoch),
    .isl_active     (isl_active),
    .fport_active   (fport_active),
    .isl_shadow     (isl_shadow),
    .fport_shadow   (fport_shadow),
    .scan_en        (scan_en)
  );

  // Register port
  mre_reg_mgmt u_reg_mgmt (
    .mgmt_clk    (mgmt_clk),
    .rst_n       (mgmt_rst_sync_n),
    .rst_early_n (mgmt_rst_early_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .core_up     (core_up_mgmt),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  mre_reg_core u_reg_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_early_n  (core_rst_early_n),
    .mgmt_up      (mgmt_up_core),
    .request      (request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .flip_pending (flip_pending),
    .epoch        (epoch),
    .closed       (closed),
    .isl_shadow   (isl_shadow),
    .fport_shadow (fport_shadow),
    .commit       (commit),
    .tree_write   (tree_write),
    .tree_index   (tree_index),
    .tree_wdata   (tree_wdata),
    .alias_ce     (alias_ce),
    .alias_we     (alias_we),
    .alias_addr   (alias_addr),
    .alias_wdata  (alias_wdata),
    .alias_rdata  (alias_rdata),
    .drop_event   (drop_event),
    .error_event  (error_event),
    .port_disable (port_disable)
  );

  // Arm the epoch check once a reset has been seen, because gate simulation
  // starts from random states
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that every retirement belongs to the active epoch
  // The flip waits for all four queues to drain, so a retirement of the other
  // epoch means a frame was lost from the admission counters.
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      for (int partition = 0; partition < 4; partition++) begin
        assert (!retire_valid[partition] || (retire_epoch[partition] == epoch));
      end
    end
  end

  // Egress partitions
  // Chain 8 on the management clock is stitched after the floorplan, so its
  // input has no load in the RTL.

  // Hold the partitions' scan inputs at 0 outside shift, so that the top
  // chains that are stitched in front of them after the floorplan leave the
  // partition pins equal to the RTL in functional mode.
  assign scan_chain[0] = scan_in[7:0] & {8{scan_en}};
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8] = 1'b0;

  mre_egress u_egress0 (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .wr_valid     (wr_valid),
    .wr_sof       (wr_sof),
    .wr_eof       (wr_eof),
    .wr_words     (wr_words),
    .wr_err       (wr_err),
    .wr_epoch     (wr_epoch),
    .wr_port      (wr_port),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask[15:0]),
    .pt_disable   (port_disable[15:0]),
    .pt_ret_valid (retire_valid[0]),
    .pt_ret_words (retire_words[7:0]),
    .pt_ret_epoch (retire_epoch[0]),
    .eg_valid     (eg_valid[15:0]),
    .eg_sof       (eg_sof[15:0]),
    .eg_eof       (eg_eof[15:0]),
    .eg_half      (eg_half[15:0]),
    .eg_err       (eg_err[15:0]),
    .eg_data      (eg_data[1023:0]),
    .eg_live      (eg_live[15:0]),
    .cr_return    (cr_return[15:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  mre_egress u_egress1 (
    .clk          (clk),
    .rst_n        (partition_rst_n[1]),
    .wr_valid     (wr_valid),
    .wr_sof       (wr_sof),
    .wr_eof       (wr_eof),
    .wr_words     (wr_words),
    .wr_err       (wr_err),
    .wr_epoch     (wr_epoch),
    .wr_port      (wr_port),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask[31:16]),
    .pt_disable   (port_disable[31:16]),
    .pt_ret_valid (retire_valid[1]),
    .pt_ret_words (retire_words[15:8]),
    .pt_ret_epoch (retire_epoch[1]),
    .eg_valid     (eg_valid[31:16]),
    .eg_sof       (eg_sof[31:16]),
    .eg_eof       (eg_eof[31:16]),
    .eg_half      (eg_half[31:16]),
    .eg_err       (eg_err[31:16]),
    .eg_data      (eg_data[2047:1024]),
    .eg_live      (eg_live[31:16]),
    .cr_return    (cr_return[31:16]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  mre_egress u_egress2 (
    .clk          (clk),
    .rst_n        (partition_rst_n[2]),
    .wr_valid     (wr_valid),
    .wr_sof       (wr_sof),
    .wr_eof       (wr_eof),
    .wr_words     (wr_words),
    .wr_err       (wr_err),
    .wr_epoch     (wr_epoch),
    .wr_port      (wr_port),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask[47:32]),
    .pt_disable   (port_disable[47:32]),
    .pt_ret_valid (retire_valid[2]),
    .pt_ret_words (retire_words[23:16]),
    .pt_ret_epoch (retire_epoch[2]),
    .eg_valid     (eg_valid[47:32]),
    .eg_sof       (eg_sof[47:32]),
    .eg_eof       (eg_eof[47:32]),
    .eg_half      (eg_half[47:32]),
    .eg_err       (eg_err[47:32]),
    .eg_data      (eg_data[3071:2048]),
    .eg_live      (eg_live[47:32]),
    .cr_return    (cr_return[47:32]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  mre_egress u_egress3 (
    .clk          (clk),
    .rst_n        (partition_rst_n[3]),
    .wr_valid     (wr_valid),
    .wr_sof       (wr_sof),
    .wr_eof       (wr_eof),
    .wr_words     (wr_words),
    .wr_err       (wr_err),
    .wr_epoch     (wr_epoch),
    .wr_port      (wr_port),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask[63:48]),
    .pt_disable   (port_disable[63:48]),
    .pt_ret_valid (retire_valid[3]),
    .pt_ret_words (retire_words[31:24]),
    .pt_ret_epoch (retire_epoch[3]),
    .eg_valid     (eg_valid[63:48]),
    .eg_sof       (eg_sof[63:48]),
    .eg_eof       (eg_eof[63:48]),
    .eg_half      (eg_half[63:48]),
    .eg_err       (eg_err[63:48]),
    .eg_data      (eg_data[4095:3072]),
    .eg_live      (eg_live[63:48]),
    .cr_return    (cr_return[63:48]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

endmodule
