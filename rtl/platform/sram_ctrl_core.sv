// Request scheduling of the SRAM controller, without the pin cells.
module sram_ctrl_core #(
  parameter int PORTS     = 4,
  parameter int ADDR_BITS = 21
) (
  input  logic                           mem_clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               req_valid,
  output logic [PORTS-1:0]               req_ready,
  input  logic [PORTS-1:0]               req_write,
  input  logic [PORTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [PORTS-1:0][35:0]         req_wdata,
  input  logic [PORTS-1:0][3:0]          req_byte_en,
  output logic [PORTS-1:0]               rsp_valid,
  output logic [35:0]                    rsp_rdata,  // shared by all ports

  // To sram_io, one cycle ahead of the pins
  output logic [ADDR_BITS-1:0]           io_addr,
  output logic                           io_ce_n,
  output logic                           io_we_n,
  output logic [3:0]                     io_bw_n,
  output logic [35:0]                    io_wdata,
  output logic                           io_drive,
  input  logic [35:0]                    io_rdata
);

  localparam int PW = PORTS > 1 ? $clog2(PORTS) : 1;

  // Edges from the acceptance of a request to its response. The request is
  // registered here and in the I/O cells. Read data is captured on
  // sram_rd_clk just after the third mem_clk edge from the I/O launch, since
  // the FPGA output delay counts twice, and moves into mem_clk on the fourth.
  localparam int LATENCY = 5;

  // ARBITRATION
  // Round robin over the ports, one request per cycle. A waiting port is
  // served within PORTS - 1 cycles whatever the others do.
  logic [PW-1:0] last_grant;
  logic [PW-1:0] choice;
  logic          found;

  // Scanning down from the farthest port leaves the nearest one chosen.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    int index;  // only the low bits select a port
    /* verilator lint_on UNUSEDSIGNAL */
    choice = last_grant;
    found  = 1'b0;
    for (int step = PORTS; step >= 1; step--) begin
      index = (int'(last_grant) + step) % PORTS;
      if (req_valid[index]) begin
        choice = PW'(index);
        found  = 1'b1;
      end
    end
  end

  always_comb begin
    req_ready = '0;
    if (rst_n && found) req_ready[choice] = 1'b1;
  end

  // REQUEST STAGE
  logic                 issue_valid;
  logic                 issue_write;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [35:0]          issue_wdata;
  logic [3:0]           issue_byte_en;
  logic [PW-1:0]        issue_port;

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant  <= PW'(PORTS - 1);
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= found;
      if (found) last_grant <= choice;
    end
  end

  always_ff @(posedge mem_clk) begin
    issue_write   <= req_write[choice];
    issue_addr    <= req_addr[choice];
    issue_wdata   <= req_wdata[choice];
    issue_byte_en <= req_byte_en[choice];
    issue_port    <= choice;
  end

  // WRITE DATA DELAY
  // Write data reaches the I/O registers two cycles after its address. The
  // delay has no reset, so a write already at the pins gets its data even
  // when a reset arrives in between.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]        drive_delay = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0][35:0]  wdata_delay;

  always_ff @(posedge mem_clk) begin
    drive_delay <= {drive_delay[0], issue_valid && issue_write};
    wdata_delay <= {wdata_delay[0], issue_wdata};
  end

  // RESPONSE TRACKING
  logic [LATENCY-1:0]           track_valid;
  logic [LATENCY-1:0][PW-1:0]   track_port;
  logic [35:0]                  rdata;

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) track_valid <= '0;
    else        track_valid <= {track_valid[LATENCY-2:0], issue_valid};
  end

  always_ff @(posedge mem_clk) track_port <= {track_port[LATENCY-2:0], issue_port};

  always_comb begin
    rsp_valid = '0;
    if (track_valid[LATENCY-1]) rsp_valid[track_port[LATENCY-1]] = 1'b1;
  end

  assign rsp_rdata = rdata;

  // I/O SIDE
  assign io_addr  = issue_addr;
  assign io_ce_n  = !issue_valid;
  assign io_we_n  = !issue_write;
  assign io_bw_n  = ~issue_byte_en;
  assign io_wdata = wdata_delay[1];
  assign io_drive = drive_delay[1];
  assign rdata    = io_rdata;

endmodule
