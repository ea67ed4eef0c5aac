module reg_bridge (
  input  logic                 clk,            // mgmt_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst,
  /* verilator lint_on SYNCASYNCNET */
  input  switch_pkg::reg_req_t bus_req,
  output switch_pkg::reg_rsp_t bus_rsp,
  output logic                 bus_refused,
  output logic                 bus_timeout,
  output logic                 entry_cmd_written,

  output switch_pkg::reg_req_t mgmt_req,
  input  switch_pkg::reg_rsp_t mgmt_rsp,

  input  logic                 core_clk,
  input  logic                 core_rst,
  output switch_pkg::reg_req_t core_req,
  input  switch_pkg::reg_rsp_t core_rsp,

  input  logic                 table_clk,
  input  logic                 table_rst,
  output switch_pkg::reg_req_t table_req,
  input  switch_pkg::reg_rsp_t table_rsp
);

  localparam logic [15:0] ENTRY_CMD = 16'h5006;

  // address decode
  logic [3:0] page;
  logic       to_mgmt, to_core, to_table, unmapped;

  assign page     = bus_req.addr[15:12];
  assign to_mgmt  = bus_req.addr[15:8] == 8'h00;
  assign to_core  = page == 4'h1 || page == 4'h2 || page == 4'h3 || page == 4'h4;
  assign to_table = page == 4'h5 || page == 4'h6;
  assign unmapped = !(to_mgmt || to_core || to_table);

  assign mgmt_req = {bus_req.valid && to_mgmt, bus_req.write, bus_req.addr, bus_req.wdata};

  // one reset unit per domain
  logic        core_done, core_error, core_refused, core_timeout;
  logic        table_done, table_error, table_refused, table_timeout;
  logic [31:0] core_rdata, table_rdata;

  reg_handshake core_link (
    .clk        (clk),
    .rst        (rst),
    .start      (bus_req.valid && to_core),
    .write      (bus_req.write),
    .addr       (bus_req.addr),
    .wdata      (bus_req.wdata),
    .done       (core_done),
    .error      (core_error),
    .refused    (core_refused),
    .timeout    (core_timeout),
    .rdata      (core_rdata),
    .target_clk (core_clk),
    .target_rst (core_rst),
    .target_req (core_req),
    .target_rsp (core_rsp)
  );

  reg_handshake table_link (
    .clk        (clk),
    .rst        (rst),
    .start      (bus_req.valid && to_table),
    .write      (bus_req.write),
    .addr       (bus_req.addr),
    .wdata      (bus_req.wdata),
    .done       (table_done),
    .error      (table_error),
    .refused    (table_refused),
    .timeout    (table_timeout),
    .rdata      (table_rdata),
    .target_clk (table_clk),
    .target_rst (table_rst),
    .target_req (table_req),
    .target_rsp (table_rsp)
  );

  // answer to the SPI slave
  logic        entry_write_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_rsp             <= '0;
      bus_refused         <= 1'b0;
      bus_timeout         <= 1'b0;
      entry_cmd_written   <= 1'b0;
      entry_write_pending <= 1'b0;
    end else begin
      bus_rsp.ready <= (bus_req.valid && unmapped) || mgmt_rsp.ready || core_done || table_done;
      bus_rsp.error <= (bus_req.valid && unmapped) || (mgmt_rsp.ready && mgmt_rsp.error) ||
                       core_error || table_error;
      bus_rsp.rdata <= (mgmt_rsp.ready && !mgmt_rsp.error ? mgmt_rsp.rdata : 32'h0) |
                       core_rdata | table_rdata;
      bus_refused   <= core_refused || table_refused;
      bus_timeout   <= core_timeout || table_timeout;

      if (bus_req.valid) entry_write_pending <= bus_req.write && bus_req.addr == ENTRY_CMD;
      entry_cmd_written <= table_done && entry_write_pending &&
                           !(table_error || table_refused || table_timeout);
    end
  end

endmodule
