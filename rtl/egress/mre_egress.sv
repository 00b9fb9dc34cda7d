// Egress partition

module mre_egress #(
  parameter  int BANKS = 4,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wr_valid,
  input  logic          wr_sof,
  input  logic          wr_eof,
  input  logic [2:0]    wr_words,
  input  logic          wr_err,
  input  logic          wr_epoch,
  input  logic [5:0]    wr_port,
  input  logic [255:0]  wr_data,
  input  logic [15:0]   wr_mask,
  input  logic [15:0]   pt_disable,
  output logic          pt_ret_valid,
  output logic [7:0]    pt_ret_words,
  output logic          pt_ret_epoch,
  output logic [15:0]   eg_valid,
  output logic [15:0]   eg_sof,
  output logic [15:0]   eg_eof,
  output logic [15:0]   eg_half,
  output logic [15:0]   eg_err,
  output logic [1023:0] eg_data,
  output logic [15:0]   eg_live,
  input  logic [15:0]   cr_return,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]    scan_out
);

  // Write path
  logic [4:0]                    tail;
  logic                          alloc;
  logic [15:0]                   alloc_mask;
  logic                          alloc_epoch;
  logic                          done;
  logic [4:0]                    done_entry;
  logic [6:0]                    done_words;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][7:0]         bank_row;
  logic [BANKS-1:0][127:0]       bank_wdata;
  logic                          desc_wen;
  logic [4:0]                    desc_waddr;
  logic [45:0]                   desc_wdata;
  logic                          wb_valid;
  logic [4:0]                    wb_entry;
  logic                          wb_open;
  logic [7:0]                    wb_count;
  logic [BANK_W-1:0]             wb_bank;
  logic [7:0]                    wb_row;
  logic [1:0]                    wb_last;
  logic                          wb_err;

  // Queue, credits and descriptors
  logic [15:0]                   pick;
  logic [15:0][4:0]              pick_entry;
  logic [15:0]                   credit_ok;
  logic                          tag_valid;
  logic [4:0]                    tag;
  logic [21:0]                   desc_rdata;

  // Ports
  logic [15:0]                   port_idle;
  logic [15:0]                   port_busy;
  logic [15:0][4:0]              port_entry;
  logic [15:0]                   need;
  logic [15:0]                   request;
  logic [15:0][BANKS-1:0]        request_bank;
  logic [15:0][7:0]              request_row;
  logic [15:0]                   grant;
  logic [BANKS-1:0][15:0]        bank_grant;
  logic [BANKS-1:0][15:0]        bank_request;
  logic [BANKS-1:0][127:0]       bank_rdata;
  logic [15:0]                   push;
  logic [15:0][BANKS-1:0]        push_bank;
  logic [15:0]                   push_first;
  logic [15:0]                   push_last;
  logic [15:0][1:0]              push_size;
  logic [15:0]                   push_err;
  logic [15:0][127:0]            push_data;

  assign scan_out = '0;

  mre_eg_write #(.BANKS(BANKS)) u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_sof      (wr_sof),
    .wr_eof      (wr_eof),
    .wr_words    (wr_words),
    .wr_err      (wr_err),
    .wr_epoch    (wr_epoch),
    .wr_port     (wr_port),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .tail        (tail),
    .alloc       (alloc),
    .alloc_mask  (alloc_mask),
    .alloc_epoch (alloc_epoch),
    .done        (done),
    .done_entry  (done_entry),
    .done_words  (done_words),
    .bank_we     (bank_we),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .desc_wen    (desc_wen),
    .desc_waddr  (desc_waddr),
    .desc_wdata  (desc_wdata),
    .wb_valid    (wb_valid),
    .wb_entry    (wb_entry),
    .wb_open     (wb_open),
    .wb_count    (wb_count),
    .wb_bank     (wb_bank),
    .wb_row      (wb_row),
    .wb_last     (wb_last),
    .wb_err      (wb_err),
    .scan_en     (scan_en)
  );

  mre_eg_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc        (alloc),
    .alloc_mask   (alloc_mask),
    .alloc_epoch  (alloc_epoch),
    .done         (done),
    .done_entry   (done_entry),
    .done_words   (done_words),
    .pt_disable   (pt_disable),
    .port_idle    (port_idle),
    .credit_ok    (credit_ok),
    .port_busy    (port_busy),
    .port_entry   (port_entry),
    .tail         (tail),
    .pick         (pick),
    .pick_entry   (pick_entry),
    .pt_ret_valid (pt_ret_valid),
    .pt_ret_words (pt_ret_words),
    .pt_ret_epoch (pt_ret_epoch),
    .scan_en      (scan_en)
  );

  mre_eg_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .cr_return (cr_return),
    .take      (pick),
    .credit_ok (credit_ok),
    .eg_live   (eg_live)
  );

  mre_eg_desc u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .wen        (desc_wen),
    .waddr      (desc_waddr),
    .wdata      (desc_wdata),
    .need       (need),
    .need_entry (port_entry),
    .tag_valid  (tag_valid),
    .tag        (tag),
    .rdata      (desc_rdata)
  );

  // Arbitrate and read the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < 16; p++) begin : g_request
      assign bank_request[b][p] = request[p] & request_bank[p][b];
    end

    mre_eg_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .write       (bank_we[b]),
      .write_row   (bank_row[b]),
      .write_data  (bank_wdata[b]),
      .request     (bank_request[b]),
      .request_row (request_row),
      .grant       (bank_grant[b]),
      .rdata       (bank_rdata[b])
    );
  end

  mre_eg_xbar #(.BANKS(BANKS)) u_xbar (
    .bank_data (bank_rdata),
    .select    (push_bank),
    .port_data (push_data)
  );

  // Read, cross and send for every port
  for (genvar p = 0; p < 16; p++) begin : g_port
    always_comb begin
      grant[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        grant[p] = grant[p] | bank_grant[b][p];
      end
    end

    mre_eg_reader #(.BANKS(BANKS)) u_reader (
      .clk        (clk),
      .rst_n      (rst_n),
      .pick       (pick[p]),
      .pick_entry (pick_entry[p]),
      .idle       (port_idle[p]),
      .busy       (port_busy[p]),
      .entry      (port_entry[p]),
      .wb_valid   (wb_valid),
      .wb_entry   (wb_entry),
      .wb_open    (wb_open),
      .wb_count   (wb_count),
      .wb_bank    (wb_bank),
      .wb_row     (wb_row),
      .wb_last    (wb_last),
      .wb_err     (wb_err),
      .need       (need[p]),
      .tag_valid  (tag_valid),
      .tag        (tag),
      .desc       (desc_rdata),
      .request    (request[p]),
      .bank       (request_bank[p]),
      .row        (request_row[p]),
      .grant      (grant[p]),
      .push       (push[p]),
      .push_bank  (push_bank[p]),
      .push_first (push_first[p]),
      .push_last  (push_last[p]),
      .push_size  (push_size[p]),
      .push_err   (push_err[p])
    );

    mre_eg_out u_out (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push[p]),
      .push_data  (push_data[p]),
      .push_first (push_first[p]),
      .push_last  (push_last[p]),
      .push_size  (push_size[p]),
      .push_err   (push_err[p]),
      .eg_valid   (eg_valid[p]),
      .eg_sof     (eg_sof[p]),
      .eg_eof     (eg_eof[p]),
      .eg_half    (eg_half[p]),
      .eg_err     (eg_err[p]),
      .eg_data    (eg_data[64*p +: 64]),
      .scan_en    (scan_en)
    );
  end

endmodule
