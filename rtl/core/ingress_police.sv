module ingress_police (
  input  logic        clk,
  input  logic        rst,

  input  logic        judge_valid,
  input  logic [9:0]  judge_tenant,
  input  logic [2:0]  judge_port,
  input  logic [10:0] judge_charge,
  input  logic        judge_request,
  input  logic [4:0]  judge_index,
  output logic        verdict_valid,
  output logic [4:0]  verdict_index,
  output logic        verdict_pass,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_tenant,
  input  logic [1:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic        reg_refused,
  output logic [31:0] reg_rdata,
  output logic        sweeping
);

  localparam int RATE_MAX = 8000;
  localparam int BURST_MIN = 1522;

  typedef struct packed {
    logic        enable;
    logic [20:0] burst;
    logic [12:0] rate;
  } fields_t;

  typedef struct packed {
    logic [26:0] tokens;
    logic [11:0] stamp;
  } bucket_t;

  typedef struct packed {
    logic [2:0]  port;
    logic [10:0] charge;
    logic        request;
    logic [4:0]  index;
  } frame_t;

  typedef struct packed {
    logic       valid;
    logic       judge;
    logic       access;
    logic [9:0] tenant;
    frame_t     frame;
  } op_t;

  // tick counters
  // The lead count is three cycles ahead, so that stage E sees the tick of
  // the operation's stage J. The others are its delayed copies.
  logic [4:0]  lead_phase;
  logic [11:0] lead_tick, tick_plus2, tick_next, tick_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lead_phase <= 5'd3;
      lead_tick  <= '0;
      tick_plus2 <= '0;
      tick_next  <= '0;
      tick_now   <= '0;
    end else begin
      lead_phase <= lead_phase == 5'd24 ? 5'd0 : lead_phase + 5'd1;
      if (lead_phase == 5'd24) lead_tick <= lead_tick + 12'd1;
      tick_plus2 <= lead_tick;
      tick_next  <= tick_plus2;
      tick_now   <= tick_next;
    end

  // sweep after reset
  logic [9:0] sweep_tenant;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweeping     <= 1'b1;
      sweep_tenant <= '0;
    end else if (sweeping) begin
      sweep_tenant <= sweep_tenant + 10'd1;
      if (&sweep_tenant) sweeping <= 1'b0;
    end

  // register accesses
  // One access is outstanding at a time. Its fields are held here from
  // reg_valid until its answer, and no stage carries them. An access can
  // issue in the cycle it is taken, which keeps its wait within four cycles
  // when judges fall on both sides of phases 18 and 19.
  logic        reg_pending, reject, accepted, waiting, open_phase, issue_reg, issue_scrub;
  logic        held_write;
  logic [1:0]  held_offset;
  logic [9:0]  held_tenant;
  logic [31:0] held_wdata;

  always_comb
    if (reg_write)
      case (reg_offset)
        2'd0:    reject = reg_wdata > 32'(RATE_MAX);
        2'd1:    reject = reg_wdata[30:21] != '0 || reg_wdata[31] && reg_wdata[20:0] < 21'(BURST_MIN);
        default: reject = 1'b1;
      endcase
    else
      reject = reg_offset == 2'd3;

  always_ff @(posedge clk)
    if (reg_valid) begin
      held_write  <= reg_write;
      held_offset <= reg_offset;
      held_tenant <= reg_tenant;
      held_wdata  <= reg_wdata;
    end

  // issue
  // Register accesses and scrubs stay out of issue phases 18 and 19, whose
  // stage J falls on the last or the first cycle of a tick. A judge next to
  // one of them then takes effect in the same tick.
  logic       scrub_due;
  logic [9:0] scrub_tenant;

  assign accepted    = reg_valid && !sweeping && !reject;
  assign waiting     = reg_pending || accepted;
  assign open_phase  = lead_phase != 5'd21 && lead_phase != 5'd22;
  assign issue_reg   = waiting && open_phase && !judge_valid;
  assign issue_scrub = scrub_due && open_phase && !judge_valid && !waiting;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrub_due    <= 1'b0;
      scrub_tenant <= '0;
    end else begin
      if (!sweeping && lead_phase == 5'd2) scrub_due <= 1'b1;
      else if (issue_scrub)               scrub_due <= 1'b0;
      if (issue_scrub) scrub_tenant <= scrub_tenant + 10'd1;
    end

  // stage registers
  op_t     r_op, d_op, e_op, m_op, c_op, j_op, w_op;
  op_t     i_op;
  fields_t fields_read, e_fields, e_fields_new;
  bucket_t bucket_read;
  logic    e_from_write;

  always_comb begin
    i_op.valid  = judge_valid || issue_reg || issue_scrub;
    i_op.judge  = judge_valid;
    i_op.access = issue_reg;
    i_op.tenant = judge_valid ? judge_tenant : issue_reg ? reg_tenant : scrub_tenant;
    i_op.frame  = {judge_port, judge_charge, judge_request, judge_index};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_op <= '0;
      d_op <= '0;
      e_op <= '0;
      m_op <= '0;
      c_op <= '0;
      j_op <= '0;
      w_op <= '0;
    end else begin
      r_op <= i_op;
      d_op <= r_op;
      e_op <= d_op;
      m_op <= e_op;
      c_op <= m_op;
      j_op <= c_op;
      w_op <= j_op;
    end

  // field and token RAMs
  // Port B reads in stage R. Port A takes the sweep and the field word of a
  // register write one cycle after they are formed, and the token write of
  // every operation in stage W.
  logic       e_write, m_write, c_write, fields_we, bucket_we;
  logic [9:0] fields_addr, bucket_addr;
  fields_t    fields_write;
  bucket_t    bucket_write;

  logic [26:0] w_tokens;
  logic [11:0] w_stamp;

  assign e_write = e_op.valid && e_op.access && held_write;
  assign m_write = m_op.valid && m_op.access && held_write;
  assign c_write = c_op.valid && c_op.access && held_write;

  // The merged word goes through a flop on its way back to port A, so that
  // no path runs from the RAM output register to its own data input.
  always_ff @(posedge clk or posedge rst)
    if (rst) fields_we <= 1'b0;
    else     fields_we <= sweeping || e_write;

  always_ff @(posedge clk)
    if (sweeping || e_write) begin
      fields_addr  <= sweeping ? sweep_tenant : e_op.tenant;
      fields_write <= sweeping ? '0 : e_fields_new;
    end

  assign bucket_we    = sweeping || w_op.valid;
  assign bucket_addr  = sweeping ? sweep_tenant : w_op.tenant;
  assign bucket_write = sweeping ? {27'd0, tick_now} : {w_tokens, w_stamp};

  registered_ram #(.ADDR_BITS(10), .WIDTH($bits(fields_t)), .A_READ(1'b0)) fields_ram (
    .clk,
    .a_en(fields_we), .a_we(1'b1), .a_addr(fields_addr), .a_wdata(fields_write), .a_rdata(),
    .b_en(1'b1), .b_addr(r_op.tenant), .b_rdata(fields_read)
  );

  registered_ram #(.ADDR_BITS(10), .WIDTH($bits(bucket_t)), .A_READ(1'b0)) bucket_ram (
    .clk,
    .a_en(bucket_we), .a_we(1'b1), .a_addr(bucket_addr), .a_wdata(bucket_write), .a_rdata(),
    .b_en(1'b1), .b_addr(r_op.tenant), .b_rdata(bucket_read)
  );

  // fields of a register write in flight
  // The write changes the field RAM at the end of its stage M. The three
  // operations issued after it read the RAM too early, the third at the same
  // edge as the write, and take the held word instead. It stays in
  // fields_write until the next write, which comes only after the answer.
  always_ff @(posedge clk)
    e_from_write <= (e_write || m_write || c_write) && d_op.tenant == held_tenant;

  // stage E
  logic [11:0] e_gap;
  logic        e_zero;
  logic [27:0] e_room, e_cap_less_rate;

  assign e_fields = e_from_write ? fields_write : fields_read;

  always_comb begin
    e_fields_new = e_fields;
    if (e_write && held_offset == 2'd0) e_fields_new.rate = held_wdata[12:0];
    if (e_write && held_offset == 2'd1) begin
      e_fields_new.burst  = held_wdata[20:0];
      e_fields_new.enable = held_wdata[31];
    end
  end

  assign e_gap           = lead_tick - bucket_read.stamp;
  assign e_zero          = lead_tick == bucket_read.stamp;
  assign e_room          = {2'b0, e_fields.burst, 5'd0} - {bucket_read.tokens[26], bucket_read.tokens};
  assign e_cap_less_rate = {2'b0, e_fields_new.burst, 5'd0} - 28'(e_fields_new.rate);

  // stage M
  logic [12:0] m_rate;
  logic [11:0] m_gap;
  logic        m_zero, m_enable;
  logic [26:0] m_tokens;
  logic [27:0] m_room, m_cap_less_rate;
  logic [20:0] m_burst;
  fields_t     m_fields_new;

  always_ff @(posedge clk) begin
    m_rate          <= e_fields.rate;
    m_gap           <= e_gap;
    m_zero          <= e_zero;
    m_enable        <= e_fields.enable;
    m_tokens        <= bucket_read.tokens;
    m_room          <= e_room;
    m_burst         <= e_fields.burst;
    m_fields_new    <= e_fields_new;
    m_cap_less_rate <= e_cap_less_rate;
  end

  // stage C
  // R e is compared with 32 B - T while it is added to T, which keeps one
  // carry chain in depth.
  logic [24:0] c_product;
  logic        c_zero, c_enable;
  logic [26:0] c_tokens, c_refilled;
  logic [27:0] c_room, c_cap_less_rate;
  logic [20:0] c_burst;
  fields_t     c_fields_new;

  always_ff @(posedge clk) begin
    c_product       <= m_rate * m_gap;
    c_zero          <= m_zero;
    c_enable        <= m_enable;
    c_tokens        <= m_tokens;
    c_room          <= m_room;
    c_burst         <= m_burst;
    c_fields_new    <= m_fields_new;
    c_cap_less_rate <= m_cap_less_rate;
  end

  // A zero gap gives a zero product, and only the cap test needs the flag.
  logic c_cap;

  assign c_cap      = !c_zero && $signed({3'b0, c_product}) >= $signed(c_room);
  assign c_refilled = c_cap ? {1'b0, c_burst, 5'd0} : c_tokens + 27'(c_product);

  // newest result of the same tenant in flight
  // Sources of stage J, one-hot: 0 the stage J result one cycle ahead, 1 to
  // 5 the older results, 6 the refilled RAM word and 7 the full bucket of a
  // tenant disabled after the operation or enabled by it.
  logic [4:0][9:0]  older_tenant;
  logic [4:0]       older_valid, older_tick_bit;
  logic [4:0][26:0] older_tokens, older_next;
  logic [5:0]       hit, c_pick;
  logic [7:0]       j_select;
  logic             c_full;

  always_comb begin
    hit[0] = j_op.valid && j_op.tenant == c_op.tenant;
    hit[1] = w_op.valid && w_op.tenant == c_op.tenant;
    for (int k = 0; k < 4; k++) hit[k + 2] = older_valid[k] && older_tenant[k] == c_op.tenant;
    for (int k = 0; k < 6; k++) c_pick[k] = hit[k] && (hit & ((6'd1 << k) - 6'd1)) == '0;
  end

  assign c_full = !c_fields_new.enable || !c_enable;

  // stage J
  logic [26:0] j_refilled, base, result;
  logic [27:0] j_cap_less_rate;
  fields_t     j_fields_new;
  logic        j_subtract, j_pass;

  always_ff @(posedge clk) begin
    j_select        <= c_full ? 8'h80 : {1'b0, c_pick == '0, c_pick};
    j_subtract      <= c_op.judge && !c_full;
    j_refilled      <= c_refilled;
    j_fields_new    <= c_fields_new;
    j_cap_less_rate <= c_cap_less_rate;
  end

  always_comb begin
    base = {27{j_select[0]}} & w_tokens;
    for (int k = 0; k < 5; k++) base |= {27{j_select[k + 1]}} & older_tokens[k];
    base |= {27{j_select[6]}} & j_refilled;
    base |= {27{j_select[7]}} & {1'b0, j_fields_new.burst, 5'd0};
  end

  assign j_pass = !base[26];
  assign result = j_subtract && j_pass ? {base[26:5] - 22'(j_op.frame.charge), base[4:0]} : base;

  assign verdict_valid = j_op.valid && j_op.judge && j_op.frame.request;
  assign verdict_index = j_op.frame.index;
  assign verdict_pass  = j_pass;

  // stage W
  logic        w_tick_bit;
  logic [27:0] w_cap_less_rate;
  fields_t     w_fields_new;
  logic [26:0] w_next;
  logic [31:0] answer;

  always_ff @(posedge clk) begin
    w_tokens        <= result;
    w_stamp         <= tick_now;
    w_tick_bit      <= tick_now[0];
    w_fields_new    <= j_fields_new;
    w_cap_less_rate <= j_cap_less_rate;
  end

  assign w_next = $signed({w_tokens[26], w_tokens}) >= $signed(w_cap_less_rate) ?
                  {1'b0, w_fields_new.burst, 5'd0} : w_tokens + 27'(w_fields_new.rate);

  function automatic logic [31:0] register_word(input logic [1:0] offset, input fields_t fields,
                                                input logic [26:0] tokens);
    case (offset)
      2'd0:    return 32'(fields.rate);
      2'd1:    return {fields.enable, 10'd0, fields.burst};
      default: return 32'($signed(tokens));
    endcase
  endfunction

  assign answer = register_word(held_offset, w_fields_new, w_tokens);

  // older results
  // A result that crosses a tick boundary at an edge is replaced by its own
  // refill N, also as it leaves stage W.
  always_ff @(posedge clk or posedge rst)
    if (rst) older_valid <= '0;
    else     older_valid <= {older_valid[3:0], w_op.valid};

  always_ff @(posedge clk) begin
    older_tenant[0]   <= w_op.tenant;
    older_tokens[0]   <= w_tick_bit != tick_next[0] ? w_next : w_tokens;
    older_next[0]     <= w_next;
    older_tick_bit[0] <= tick_next[0];
    for (int k = 1; k < 5; k++) begin
      older_tenant[k]   <= older_tenant[k - 1];
      older_tokens[k]   <= older_tick_bit[k - 1] != tick_next[0] ? older_next[k - 1] : older_tokens[k - 1];
      older_next[k]     <= older_next[k - 1];
      older_tick_bit[k] <= tick_next[0];
    end
  end

  // answers
  // Refused and rejected accesses are answered at once and never issued.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_pending <= 1'b0;
      reg_done    <= 1'b0;
      reg_error   <= 1'b0;
      reg_refused <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_pending <= waiting && !issue_reg;
      reg_done    <= reg_valid && (sweeping || reject) || w_op.valid && w_op.access;
      reg_refused <= reg_valid && sweeping;
      reg_error   <= reg_valid && !sweeping && reject;
      reg_rdata   <= w_op.valid && w_op.access && !held_write ? answer : '0;
    end

`ifndef SYNTHESIS
  // trace
  // trace_cycle counts core_clk cycles from the end of the last reset and no
  // logic uses it.
  int    trace_fd = 0;
  int    trace_cycle, trace_tick;
  string trace_path;

  initial
    if ($value$plusargs("police_trace=%s", trace_path)) begin
      trace_fd = $fopen(trace_path, "w");
      if (trace_fd == 0) $display("ERROR police trace %s cannot be opened", trace_path);
    end

  assign trace_tick = trace_cycle / 25;

  always_ff @(posedge clk or posedge rst)
    if (rst) trace_cycle <= 0;
    else     trace_cycle <= trace_cycle + 1;

  // ingress calls this from stage A as it retires a pending entry
  task automatic trace_use(input int tenant, input int port, input int index, input string verdict);
    if (trace_fd != 0) begin
      $fwrite(trace_fd, "%0d %0d USE %0d %0d %0d %s\n", trace_tick, trace_cycle, tenant, port, index, verdict);
      $fflush(trace_fd);
    end
  endtask

  function automatic string index_text(input frame_t frame);
    return frame.request ? $sformatf("%0d", frame.index) : "-";
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (!rst && trace_fd != 0) begin
      if (j_op.valid && j_op.judge)
        $fwrite(trace_fd, "%0d %0d JUDGE %0d %0d %0d %s %s %s %0d\n", trace_tick, trace_cycle, j_op.tenant,
                j_op.frame.port, j_op.frame.charge, j_op.frame.request ? "REQUEST" : "RELEASE",
                index_text(j_op.frame), j_pass ? "PASS" : "DROP", $signed(result));
      if (j_op.valid && j_op.access && !held_write)
        $fwrite(trace_fd, "%0d %0d READ %0d %0d %0d\n", trace_tick, trace_cycle, j_op.tenant, held_offset,
                register_word(held_offset, j_fields_new, result));
      if (j_op.valid && j_op.access && held_write && held_offset == 2'd0)
        $fwrite(trace_fd, "%0d %0d RATE %0d %0d\n", trace_tick, trace_cycle, j_op.tenant, j_fields_new.rate);
      if (j_op.valid && j_op.access && held_write && held_offset == 2'd1)
        $fwrite(trace_fd, "%0d %0d BURST %0d %0d %0d\n", trace_tick, trace_cycle, j_op.tenant,
                j_fields_new.enable, j_fields_new.burst);
      if (sweeping && &sweep_tenant)
        $fwrite(trace_fd, "%0d %0d CLEAR\n", trace_tick, trace_cycle);
      if (j_op.valid || sweeping && &sweep_tenant) $fflush(trace_fd);
    end

  final if (trace_fd != 0) $fclose(trace_fd);

  // shadow
  // Every bucket is kept by the rule, refilled at the first cycle of every
  // tick, and each operation in stage J is compared with it.
  localparam int GAP_MAX = 1025;

  fields_t     shadow_fields [1024];
  int          shadow_tokens [1024];
  int          shadow_written [1024];
  logic [31:0] expected_answer;
  logic        expected_error, expected_refused, access_open;
  int          access_age;

  task automatic shadow_clear();
    for (int t = 0; t < 1024; t++) begin
      shadow_fields[t]  = '0;
      shadow_tokens[t]  = 0;
      shadow_written[t] = 0;
    end
  endtask

  task automatic shadow_refill();
    fields_t fields;
    for (int t = 0; t < 1024; t++) begin
      fields = shadow_fields[t];
      if (!fields.enable || shadow_tokens[t] + int'(fields.rate) > 32 * int'(fields.burst))
        shadow_tokens[t] = 32 * int'(fields.burst);
      else
        shadow_tokens[t] = shadow_tokens[t] + int'(fields.rate);
      if (trace_tick - shadow_written[t] > GAP_MAX)
        $error("ingress_police: tenant %0d not written since tick %0d, now tick %0d", t, shadow_written[t],
               trace_tick);
    end
  endtask

  task automatic shadow_operate();
    int      t, tokens;
    fields_t fields;
    logic    pass;
    t      = int'(j_op.tenant);
    tokens = shadow_tokens[t];
    fields = shadow_fields[t];
    pass   = 1'b1;
    if (j_op.judge) begin
      pass = !fields.enable || tokens >= 0;
      if (fields.enable && pass) tokens -= 32 * int'(j_op.frame.charge);
      if (pass != j_pass)
        $error("ingress_police: tenant %0d judged %s, the rule gives %s", t, j_pass ? "PASS" : "DROP",
               pass ? "PASS" : "DROP");
    end else if (j_op.access && !held_write) begin
      expected_answer = register_word(held_offset, fields, 27'(tokens));
    end else if (j_op.access && held_offset == 2'd0) begin
      fields.rate = held_wdata[12:0];
    end else if (j_op.access) begin
      if (!(fields.enable && held_wdata[31])) tokens = 32 * int'(held_wdata[20:0]);
      fields.burst  = held_wdata[20:0];
      fields.enable = held_wdata[31];
    end
    if (!fields.enable) tokens = 32 * int'(fields.burst);
    if (tokens != int'($signed(result)))
      $error("ingress_police: tenant %0d left %0d tokens, the rule gives %0d", t, $signed(result), tokens);
    if (fields != j_fields_new)
      $error("ingress_police: tenant %0d fields %h, the rule gives %h", t, j_fields_new, fields);
    if (trace_tick - shadow_written[t] > GAP_MAX)
      $error("ingress_police: tenant %0d written in tick %0d after tick %0d", t, trace_tick, shadow_written[t]);
    shadow_tokens[t]  = tokens;
    shadow_fields[t]  = fields;
    shadow_written[t] = trace_tick;
  endtask

  // Checks wait for the unit's first reset. At the top level core_clk runs
  // before the reset tree first asserts rst, and the simulator starts every
  // flop at zero, which no reset has set up.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge rst) reset_seen <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) shadow_clear();
    else if (reset_seen) begin
      if (trace_cycle % 25 == 0) shadow_refill();
      if (trace_cycle < 1024) begin
        shadow_fields[trace_cycle]  <= '0;
        shadow_tokens[trace_cycle]  <= 0;
        shadow_written[trace_cycle] <= trace_tick;
      end
      if (j_op.valid) shadow_operate();
    end

  // answers against the rule of the registers
  function automatic logic rule_rejects(input logic write, input logic [1:0] offset, input logic [31:0] word);
    if (!write) return offset == 2'd3;
    if (offset == 2'd0) return word > 32'd8000;
    if (offset == 2'd1) return word[30:21] != 0 || word[31] && int'(word[20:0]) < 1522;
    return 1'b1;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_open <= 1'b0;
      access_age  <= 0;
    end else if (reset_seen) begin
      if (reg_done) begin
        access_open <= 1'b0;
        if (!access_open)
          $error("ingress_police: answer without an access");
        if (access_age + 1 > 16)
          $error("ingress_police: access answered %0d cycles after it was taken", access_age + 1);
        if (reg_refused != expected_refused || reg_error != expected_error)
          $error("ingress_police: answer refused %b error %b, the rule gives %b %b", reg_refused, reg_error,
                 expected_refused, expected_error);
        if (reg_rdata != (!held_write && !reg_refused && !reg_error ? expected_answer : 32'd0))
          $error("ingress_police: read of offset %0d answered %h, the rule gives %h", held_offset, reg_rdata,
                 expected_answer);
      end
      if (access_open) access_age <= access_age + 1;
      if (reg_valid) begin
        if (access_open && !reg_done) $error("ingress_police: access taken before the answer of the last one");
        access_open      <= 1'b1;
        access_age       <= 0;
        expected_refused <= trace_cycle < 1024;
        expected_error   <= trace_cycle >= 1024 && rule_rejects(reg_write, reg_offset, reg_wdata);
      end
      if (issue_reg && !reg_valid && access_age > 3)
        $error("ingress_police: access issued %0d cycles after it was taken", access_age + 1);
    end

  // pipeline checks
  // Crossings count the tick boundaries that each older result has met.
  logic       judge_last, d_collided, e_collided;
  logic [4:0] older_crossings, older_twice;
  logic [11:0] c_gap, m_tick, c_tick, j_tick;

  always_ff @(posedge clk) begin
    d_collided <= r_op.valid && fields_we && fields_addr == r_op.tenant;
    e_collided <= d_collided;
    c_gap  <= m_gap;
    m_tick <= lead_tick;
    c_tick <= m_tick;
    j_tick <= c_tick;
    older_crossings[0] <= w_tick_bit != tick_next[0];
    older_twice[0]     <= 1'b0;
    for (int k = 1; k < 5; k++) begin
      older_crossings[k] <= older_crossings[k - 1] || older_tick_bit[k - 1] != tick_next[0];
      older_twice[k]     <= older_twice[k - 1] || older_crossings[k - 1] && older_tick_bit[k - 1] != tick_next[0];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) judge_last <= 1'b0;
    else     judge_last <= judge_valid;

  always_ff @(posedge clk or posedge rst)
    if (!rst && reset_seen) begin
      if (judge_valid && judge_last)
        $error("ingress_police: judges in consecutive cycles");
      if (judge_valid && sweeping)
        $error("ingress_police: judge of tenant %0d during the sweep", judge_tenant);
      if (sweeping != trace_cycle < 1024)
        $error("ingress_police: sweep flag %b in cycle %0d", sweeping, trace_cycle);
      if (judge_valid && (judge_charge < 11'd64 || judge_charge > 11'd1522))
        $error("ingress_police: judge with charge %0d", judge_charge);
      if (issue_scrub && sweeping)
        $error("ingress_police: scrub issued during the sweep");
      if (scrub_due && !issue_scrub && lead_phase == 5'd2 && !sweeping)
        $error("ingress_police: scrub of tenant %0d not issued in its tick", scrub_tenant);
      if (lead_phase != 5'((trace_cycle + 3) % 25) || lead_tick != 12'((trace_cycle + 3) / 25))
        $error("ingress_police: tick phase %0d in cycle %0d", lead_phase, trace_cycle);
      if (j_op.valid && j_tick != tick_now)
        $error("ingress_police: stage J in tick %0d refilled to tick %0d", tick_now, j_tick);
      if (j_op.valid && w_op.valid && w_tick_bit != tick_now[0])
        $error("ingress_police: operations one cycle apart in different ticks");
      if (j_op.valid && j_select[0] && w_tick_bit != tick_now[0])
        $error("ingress_police: stage J result forwarded across a tick boundary");
      for (int k = 0; k < 5; k++)
        if (j_op.valid && j_select[k + 1] && older_twice[k])
          $error("ingress_police: forwarded result %0d met two tick boundaries", k);
      if (e_op.valid && e_collided && !e_from_write)
        $error("ingress_police: tenant %0d took the field word that port A wrote as port B read it", e_op.tenant);
      if (c_op.valid && c_pick == '0 && c_gap > 12'(GAP_MAX))
        $error("ingress_police: tenant %0d refilled over %0d ticks", c_op.tenant, c_gap);
    end
`endif

endmodule
