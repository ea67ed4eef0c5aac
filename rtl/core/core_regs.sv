module core_regs
  import switch_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,
  output reg_req_t ingress_req,
  input  reg_rsp_t ingress_rsp,
  output reg_req_t egress_req,
  input  reg_rsp_t egress_rsp,
  output reg_req_t tenant_req,
  input  reg_rsp_t tenant_rsp
);

  logic to_ingress, to_egress, to_tenant;
  logic unmapped_ready;

  // the tenant counters take 0x2100 to 0x213f out of the egress range
  assign to_ingress = reg_req.addr[15:8] == 8'h10 || reg_req.addr[15:12] == 4'h3 || reg_req.addr[15:12] == 4'h4;
  assign to_tenant  = reg_req.addr[15:6] == 10'h084;
  assign to_egress  = (reg_req.addr[15:8] == 8'h11 || reg_req.addr[15:12] == 4'h2) && !to_tenant;

  // Each side gets its own registered copy of the request, loaded only by a
  // request to that side, so the address decode of either slave starts from
  // flops of its own and the fields stay stable until its next request.
  logic     ingress_valid, egress_valid, tenant_valid;
  reg_req_t ingress_held, egress_held, tenant_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ingress_valid <= 1'b0;
      egress_valid  <= 1'b0;
      tenant_valid  <= 1'b0;
    end else begin
      ingress_valid <= reg_req.valid && to_ingress;
      egress_valid  <= reg_req.valid && to_egress;
      tenant_valid  <= reg_req.valid && to_tenant;
    end

  always_ff @(posedge clk) begin
    if (reg_req.valid && to_ingress) ingress_held <= reg_req;
    if (reg_req.valid && to_egress)  egress_held  <= reg_req;
    if (reg_req.valid && to_tenant)  tenant_held  <= reg_req;
  end

  always_comb begin
    ingress_req       = ingress_held;
    ingress_req.valid = ingress_valid;
    egress_req        = egress_held;
    egress_req.valid  = egress_valid;
    tenant_req        = tenant_held;
    tenant_req.valid  = tenant_valid;
  end

  // every other address answers at once with an error
  always_ff @(posedge clk or posedge rst)
    if (rst) unmapped_ready <= 1'b0;
    else     unmapped_ready <= reg_req.valid && !to_ingress && !to_egress && !to_tenant && !unmapped_ready;

  // the slaves hold their last answer after ready, so only the one answering is passed on
  always_comb
    if (ingress_rsp.ready)     reg_rsp = ingress_rsp;
    else if (egress_rsp.ready) reg_rsp = egress_rsp;
    else if (tenant_rsp.ready) reg_rsp = tenant_rsp;
    else                       reg_rsp = '{ready: unmapped_ready, error: unmapped_ready, refused: 1'b0, rdata: 32'd0};

endmodule
