// Register port, core clock side and register map

module mre_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        mgmt_up,

  // crossing from the management clock
  input  logic        request,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // table control
  input  logic        flip_pending,
  input  logic        epoch,
  input  logic        closed,
  input  logic [63:0] isl_shadow,
  input  logic [63:0] fport_shadow,
  output logic        commit,
  output logic        tree_write,
  output logic [1:0]  tree_index,
  output logic [31:0] tree_wdata,

  // shadow alias table
  output logic        alias_ce,
  output logic        alias_we,
  output logic [7:0]  alias_addr,
  output logic [63:0] alias_wdata,
  input  logic [63:0] alias_rdata,

  // events and controls
  input  logic        drop_event,
  input  logic        error_event,
  output logic [63:0] port_disable
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4531;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_DISABLE_LO = 16'h0004;
  localparam logic [15:0] ADDR_DISABLE_HI = 16'h0005;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h0009;
  localparam logic [13:0] ADDR_TREE_BASE = 14'h0004;
  localparam logic [6:0]  ADDR_ALIAS_BASE = 7'h08;

  logic        request_sync;
  logic        take;
  logic        capture;
  logic        perform;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic        hit_tree;
  logic        hit_alias;
  logic        hit_alias_hi;
  logic        refused;
  logic [31:0] read_value;
  logic [31:0] response;
  logic        response_from_table;
  logic        response_hi;

  logic [31:0] alias_hi_staging;
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic        clear_drop;
  logic        clear_error;
  logic        drop_seen;

  // Synchronize the request
  mre_sync2 #(.W(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Capture a new access from the held management registers
  // The held values have been stable for the two synchronizer cycles, and
  // these flops are the only core endpoints of that crossing. No request is
  // taken while the management reset is asserted, because at power-up the
  // request and the held access are not cleared until that reset has acted.
  assign take = rst_early_n & mgmt_up & request_sync & ~core_ack & ~capture & ~perform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else begin
      capture <= take;
      if (take) begin
        access_write <= hold_write;
        access_addr <= hold_addr;
        access_wdata <= hold_wdata;
      end
    end
  end

  // Decode the address
  assign hit_tree = (access_addr[15:2] == ADDR_TREE_BASE);
  assign hit_alias = (access_addr[15:9] == ADDR_ALIAS_BASE);
  assign hit_alias_hi = hit_alias & access_addr[0];
  assign refused = flip_pending & ((access_addr == ADDR_COMMIT) | hit_tree | (hit_alias & ~hit_alias_hi));

  // Perform writes
  assign commit = capture & access_write & ~flip_pending & (access_addr == ADDR_COMMIT) & access_wdata[0];
  assign tree_write = capture & access_write & ~flip_pending & hit_tree;
  assign tree_index = access_addr[1:0];
  assign tree_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_disable <= 64'd0;
      alias_hi_staging <= 32'd0;
    end else if (capture & access_write) begin
      if (access_addr == ADDR_DISABLE_LO) begin
        port_disable[31:0] <= access_wdata;
      end
      if (access_addr == ADDR_DISABLE_HI) begin
        port_disable[63:32] <= access_wdata;
      end
      if (hit_alias_hi) begin
        alias_hi_staging <= access_wdata;
      end
    end
  end

  // Access the shadow alias table
  assign alias_ce = capture & hit_alias & ~(access_write & (hit_alias_hi | flip_pending));
  assign alias_we = access_write;
  assign alias_addr = access_addr[8:1];
  assign alias_wdata = {alias_hi_staging, access_wdata};

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {28'd0, drop_seen, closed, epoch, flip_pending};
      ADDR_DISABLE_LO: read_value = port_disable[31:0];
      ADDR_DISABLE_HI: read_value = port_disable[63:32];
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_ERROR_COUNT: read_value = error_count;
      16'h0010: read_value = isl_shadow[31:0];
      16'h0011: read_value = isl_shadow[63:32];
      16'h0012: read_value = fport_shadow[31:0];
      16'h0013: read_value = fport_shadow[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // Register the response, one cycle later for a table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perform <= 1'b0;
      response <= 32'd0;
      response_from_table <= 1'b0;
      response_hi <= 1'b0;
    end else begin
      perform <= capture;
      if (capture) begin
        response <= access_write ? {31'd0, refused} : read_value;
        response_from_table <= ~access_write & hit_alias;
        response_hi <= access_addr[0];
      end
    end
  end

  // Acknowledge and drop the acknowledge after the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (perform) begin
      core_ack <= 1'b1;
    end else if (~request_sync) begin
      core_ack <= 1'b0;
    end
  end

  // Hold the read data without reset
  // An acknowledge already on its way to the management side when a core
  // reset starts must still carry the data of its own access.
  always_ff @(posedge clk) begin
    if (perform) begin
      if (response_from_table) begin
        core_rdata <= response_hi ? alias_rdata[63:32] : alias_rdata[31:0];
      end else begin
        core_rdata <= response;
      end
    end
  end

  // Clear a counter on a write of any data to its address, also while a flip is pending
  assign clear_drop = capture & access_write & (access_addr == ADDR_DROP_COUNT);
  assign clear_error = capture & access_write & (access_addr == ADDR_ERROR_COUNT);

  // Count dropped frames and framing errors
  // A clear and an event in the same cycle leave the counter at 1, so that no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (clear_drop) begin
        drop_count <= {31'd0, drop_event};
      end else if (drop_event & (drop_count != 32'hFFFF_FFFF)) begin
        drop_count <= drop_count + 32'd1;
      end
      if (clear_error) begin
        error_count <= {31'd0, error_event};
      end else if (error_event & (error_count != 32'hFFFF_FFFF)) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // Flag a dropped frame until the next clear of DROP_COUNT
  // The flag follows the counter's rules, so a clear and a drop in one cycle leave it set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else if (drop_event) begin
      drop_seen <= 1'b1;
    end else if (clear_drop) begin
      drop_seen <= 1'b0;
    end
  end

  // Arm the check once a reset has been seen, because gate simulation
  // starts from random states
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Keep the flag equal to a count that is not zero
  drop_seen_matches_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    drop_seen == (drop_count != 32'd0));

endmodule
