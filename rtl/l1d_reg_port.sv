// Register port: CONTROL, STATUS, BUFFERS and FORCED.

module l1d_reg_port
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_stage2,

  // register port
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_we,
  input  logic [3:0]             reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,  // bits 31 to 12 are never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            reg_rdata,

  // events
  input  logic                   alloc_conflict,
  input  logic                   store_drop,
  input  logic                   fill_drop,
  input  logic                   stream_castout,
  input  logic                   forced_install,
  input  logic                   forced_victim,
  input  logic [NUM_BUFFERS-1:0] buffer_busy,

  // controls
  output logic [2:0]             load_enable,
  output logic [3:0]             victim_bound,
  output logic [3:0]             install_bound
);

  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_STATUS = 4'd1;
  localparam logic [3:0] ADDR_BUFFERS = 4'd2;
  localparam logic [3:0] ADDR_FORCED = 4'd3;

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // ACCESS
  // An access is captured in its first cycle and acknowledged two cycles
  // later. reg_req is ignored until the cycle after the acknowledge.
  logic        start;
  logic        active;
  logic        we_q;
  logic [3:0]  addr_q;
  logic [11:0] wdata_q;
  logic        write;

  assign start = reg_req && !active && !reg_ack && !in_reset;
  assign write = active && we_q;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      active <= 1'b0;
    end else begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[11:0];
    end
  end

  // EVENTS
  logic [3:0] status_event;
  logic       forced_install_q;
  logic       forced_victim_q;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      status_event <= 4'b0000;
      forced_install_q <= 1'b0;
      forced_victim_q <= 1'b0;
    end else begin
      status_event <= {stream_castout, fill_drop, store_drop, alloc_conflict};
      forced_install_q <= forced_install;
      forced_victim_q <= forced_victim;
    end
  end

  // REGISTERS
  logic [3:0]  status;
  logic [15:0] forced_installs;
  logic [15:0] forced_victims;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      load_enable <= 3'b111;
      victim_bound <= 4'd8;
      install_bound <= 4'd8;
    end else if (write && (addr_q == ADDR_CONTROL)) begin
      load_enable <= wdata_q[2:0];
      victim_bound <= wdata_q[7:4];
      install_bound <= wdata_q[11:8];
    end
  end

  // An event on the edge of a clearing write wins.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      status <= 4'b0000;
    end else if (write && (addr_q == ADDR_STATUS)) begin
      status <= (status & ~wdata_q[3:0]) | status_event;
    end else begin
      status <= status | status_event;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      forced_installs <= 16'd0;
      forced_victims <= 16'd0;
    end else begin
      if (forced_install_q && (forced_installs != 16'hffff)) begin
        forced_installs <= forced_installs + 16'd1;
      end
      if (forced_victim_q && (forced_victims != 16'hffff)) begin
        forced_victims <= forced_victims + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_CONTROL: read_value = {20'd0, install_bound, victim_bound, 1'b0, load_enable};
      ADDR_STATUS: read_value = {28'd0, status};
      ADDR_BUFFERS: read_value = 32'(buffer_busy);
      ADDR_FORCED: read_value = {forced_victims, forced_installs};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_ack <= rst_n_stage2 && !in_reset && active;
    reg_rdata <= (active && !we_q) ? read_value : 32'd0;
  end

endmodule
