`timescale 1ns / 1ps

module amc_tb;

  // CASE FILE SIZES
  localparam int IN_DEPTH  = 1 << 17;
  localparam int EXP_DEPTH = 3 * 1024;
  localparam int CTL_DEPTH = 4096;
  localparam int ST_WORDS  = 6;          // words per status packet
  localparam int ST_DEPTH  = ST_WORDS * 2048;

  // DIRECTIVES
  localparam logic [7:0] OP_DRAIN       = 8'h01;
  localparam logic [7:0] OP_IDLE        = 8'h02;
  localparam logic [7:0] OP_FLUSH       = 8'h15;
  localparam logic [7:0] OP_SKIP        = 8'h16;
  localparam logic [7:0] OP_OUT_STALL   = 8'h20;
  localparam logic [7:0] OP_OUT_HOLD    = 8'h21;
  localparam logic [7:0] OP_OUT_RELEASE = 8'h22;
  localparam logic [7:0] OP_OUT_WAIT    = 8'h23;
  localparam logic [7:0] OP_OUT_RANDOM  = 8'h24;
  localparam logic [7:0] OP_OUT_TIMED   = 8'h25;
  localparam logic [7:0] OP_BUSY_START  = 8'h30;
  localparam logic [7:0] OP_BUSY_END    = 8'h31;
  localparam logic [7:0] OP_IDLE_WINDOW = 8'h32;
  localparam logic [7:0] OP_STALL_COUNT = 8'h33;
  localparam logic [7:0] OP_FIGURES     = 8'h34;
  localparam logic [7:0] OP_REPEAT      = 8'h40;
  localparam logic [7:0] OP_SAME        = 8'h41;

  // TIMING AND LIMITS
  localparam real EQ_PERIOD           = 8.928;
  localparam real DRIVE_DELAY         = 0.3;
  localparam real STUCK_NS            = 50000.0;
  localparam int  STUCK_CYCLES        = 5600;    // STUCK_NS in eq_clk cycles
  localparam int  DRAIN_SETTLE        = 64;
  localparam int  ERROR_LIMIT         = 40;
  localparam int  MAX_DECISION_CYCLES = 2400;
  localparam longint COUNT_MAX        = 65535;

  // CLOCKS AND RESETS
  real  core_period = 7.3;
  logic core_clk    = 1'b0;
  logic eq_clk      = 1'b0;
  logic core_rst_n  = 1'b0;
  logic eq_rst_n    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.37;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The odd picosecond start keeps eq_clk edges from ever coinciding with core_clk edges.
  initial begin
    #4.051;
    forever #(EQ_PERIOD / 2.0) eq_clk = ~eq_clk;
  end

  // DESIGN UNDER TEST
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic [11:0] scan_out;

  amc dut (
    .eq_clk        (eq_clk),
    .eq_rst_n      (eq_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CASE FILES
  string       test_name;
  string       case_dir = "tests/cases";
  logic [35:0] in_mem  [IN_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  logic [63:0] ctl_mem [CTL_DEPTH];
  logic [63:0] st_mem  [ST_DEPTH];
  int          in_count  = 0;
  int          exp_count = 0; // decision packets
  int          ctl_count = 0;
  int          st_count  = 0; // status packets

  // RUN STATE
  int      errors   = 0;
  bit      finished = 1'b0;
  int      in_ptr   = 0;
  longint  repeated_beats = 0;
  bit      figures  = 1'b0;
  realtime busy_start = -1.0;
  realtime busy_end   = -1.0;
  realtime idle_start = -1.0;
  realtime idle_end   = -1.0;

  task automatic report(string message);
    errors++;
    if (!finished && errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // INPUT DRIVER
  // Inputs change DRIVE_DELAY after the edge at which tready was sampled, because procedural
  // non-blocking assignments would race with the design's flops in Verilator.
  task automatic offer(int index);
    s_axis_tdata  = in_mem[index][31:0];
    s_axis_tlast  = in_mem[index][32];
    s_axis_tuser  = in_mem[index][33];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic next_edge(output logic ready);
    @(posedge eq_clk);
    ready = s_axis_tready;
    #(DRIVE_DELAY);
  endtask

  task automatic drive_to(int stop);
    int   waited = 0;
    logic ready;
    while (in_ptr < stop) begin
      offer(in_ptr);
      next_edge(ready);
      if (ready === 1'b1) begin
        in_ptr++;
        waited = 0;
      end else if (++waited == STUCK_CYCLES) begin
        report($sformatf("s_axis_tready low for %0d eq_clk cycles while beat %0d is offered", waited, in_ptr));
        finish_run();
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(posedge eq_clk);
    #(DRIVE_DELAY);
  endtask

  // The span is offered again back to back, so the stream keeps its full rate.
  task automatic replay(int stop, int beats, int times);
    repeat (times) begin
      in_ptr = stop - beats;
      drive_to(stop);
    end
  endtask

  // RESET PULSES
  bit pulse_busy = 1'b0;
  int core_resets = 0;
  int eq_resets   = 0;

  task automatic pulse_reset(bit core, bit eq, int cycles, int phase_ps);
    realtime phase = phase_ps / 1000.0;
    realtime start;
    pulse_busy = 1'b1;
    @(posedge eq_clk);
    #(phase);
    start = $realtime;
    if (core) core_rst_n = 1'b0;
    if (eq) eq_rst_n = 1'b0;
    repeat (cycles) @(posedge eq_clk);
    #(phase);

    // Stretch the pulse only when a slow core clock needs it, so the default run keeps the exact minimum.
    while ($realtime - start < 16.0 * core_period) #(1.0);
    if (core) core_resets++;
    if (eq) eq_resets++;
    core_rst_n = 1'b1;
    eq_rst_n   = 1'b1;
    pulse_busy = 1'b0;
  endtask

  task automatic stream_reset(bit core, bit eq, int cycles, int phase_ps, int resume);
    fork
      pulse_reset(core, eq, cycles, phase_ps);
    join_none
    #0;

    // keep offering the partial block until the reset lands
    while (core_rst_n && eq_rst_n && in_ptr < resume) begin
      logic ready;
      offer(in_ptr);
      next_edge(ready);
      if (ready === 1'b1) in_ptr++;
    end
    s_axis_tvalid = 1'b0;
    wait (!pulse_busy);
    in_ptr = resume;
  endtask

  // OUTPUT READY
  bit out_hold       = 1'b0;
  int out_credit     = 0;
  int out_random_pct = 0;
  bit stall_pending  = 1'b0;
  bit cut_expected   = 1'b0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready && out_credit > 0) out_credit--;
    if (out_hold) m_axis_tready <= (out_credit > 0);
    else if (out_random_pct > 0) m_axis_tready <= ($urandom_range(99) >= out_random_pct);
    else m_axis_tready <= 1'b1;
  end

  task automatic out_stall(int cycles);
    out_hold      = 1'b1;
    out_credit    = 0;
    stall_pending = 1'b1;
    fork
      begin
        int run = 0;
        while (run < cycles) begin
          @(posedge eq_clk);
          if (s_axis_tvalid && s_axis_tready === 1'b0) run++;
          else run = 0;
        end
        $display("NOTE %0.3f ns: input stalled behind m_axis_tready, releasing", $realtime);
        out_hold      = 1'b0;
        stall_pending = 1'b0;
      end
    join_none
  endtask

  // The release lands DRIVE_DELAY after a core_clk edge, so its edge does not race the ready process.
  task automatic out_timed(int cycles);
    fork
      begin
        repeat (cycles) @(posedge core_clk);
        #(DRIVE_DELAY);
        out_hold = 1'b0;
      end
    join_none
  endtask

  task automatic out_wait(int beats, bit cut);
    realtime start = $realtime;
    do begin
      @(posedge core_clk);
      if ($realtime - start > STUCK_NS) begin
        report("no decision became valid while m_axis_tready was held low");
        finish_run();
      end
    end while (m_axis_tvalid !== 1'b1);
    out_credit = beats;
    cut_expected = cut;
    while (out_credit > 0) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // INPUT MONITOR
  longint core_edges    = 0;
  longint tlast_edge [256];
  int     stall_cycles  = 0;
  int     gap_cycles    = 0;
  bit     stall_count   = 1'b0;
  bit     in_block      = 1'b0;
  int     block_beats   = 0;
  logic [7:0] block_tag = '0;

  initial foreach (tlast_edge[k]) tlast_edge[k] = -1;

  always @(posedge eq_clk) begin
    if (!eq_rst_n || !core_rst_n) begin
      in_block = 1'b0;
    end else if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (s_axis_tuser) begin
        in_block = 1'b0;
      end else begin
        if (!in_block) begin
          in_block    = 1'b1;
          block_tag   = s_axis_tdata[23:16];
          block_beats = 0;
        end else begin
          block_beats++;
        end
        if (s_axis_tlast) begin
          if (block_beats == 2048) tlast_edge[block_tag] = core_edges;
          in_block = 1'b0;
        end
      end
    end
    if (stall_count && s_axis_tvalid && s_axis_tready === 1'b0) stall_cycles++;
    if (stall_count && !s_axis_tvalid) gap_cycles++;
  end

  // OUTPUT SCOREBOARD
  int          dec_ptr     = 0;
  int          st_ptr      = 0;
  int          out_pos     = 0;
  logic        out_kind    = 1'b0;
  logic [63:0] status_beat0 = '0;
  int          beats_out   = 0;
  int          latency_max = -1;
  int          repeats [EXP_DEPTH / 3];   // further decisions checked against the same entry
  longint      decisions_seen = 0;
  int          latency_blocks = 0;
  int          cut_packets = 0;
  logic        decision_nosig = 1'b0;

  // STATUS COUNTERS
  // Each packet is held to its own window from the case. Where the window leaves room for an error that may meet
  // the sampling edge, an error the packet does not report is owed by the next packet, which has no room of its own.
  // A saturated count stands for the exact count given by the case. The decision and no-signal counters must also
  // match the decision packets seen on the port.
  string   counter_names [3] = '{"framing errors", "configuration errors", "no-signal blocks"};
  longint  edge_owed [2]     = '{0, 0};
  longint  decisions_since_reset = 0;
  longint  nosig_since_status    = 0;

  task automatic check_decision_beat(logic [63:0] data, logic last);
    logic [63:0] expected;
    logic [7:0]  tag;
    if (out_pos == 0) decision_nosig = data[21];
    if (dec_ptr >= exp_count) begin
      report($sformatf("unexpected decision beat %0d: %016h", out_pos, data));
    end else begin
      expected = exp_mem[3 * dec_ptr + out_pos];
      tag = exp_mem[3 * dec_ptr][7:0];
      if (data !== expected)
        report($sformatf("decision %0d (tag %02h) beat %0d: expected %016h, got %016h",
                         dec_ptr, tag, out_pos, expected, data));
      if (out_pos == 0 && expected[20] && tlast_edge[tag] >= 0) begin
        int cycles = int'(core_edges - tlast_edge[tag] - 1);
        latency_blocks++;
        if (cycles > latency_max) latency_max = cycles;
      end
    end
    if (last !== (out_pos == 2))
      report($sformatf("decision %0d beat %0d: m_axis_tlast is %b", dec_ptr, out_pos, last));
    if (out_pos == 2 || last === 1'b1) begin
      out_pos = 0;
      decisions_seen++;
      decisions_since_reset++;
      if (decision_nosig) nosig_since_status++;
      if (dec_ptr < exp_count && repeats[dec_ptr] > 0) repeats[dec_ptr]--;
      else dec_ptr++;
    end else begin
      out_pos++;
    end
  endtask

  function automatic longint clip(longint value);
    return (value < 0) ? 0 : (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  function automatic string expected_text(longint low, longint high);
    if (low == high) return $sformatf("%0d", clip(low));
    return $sformatf("%0d..%0d", clip(low), clip(high));
  endfunction

  task automatic check_count(string where, int index, logic [15:0] count, logic [63:0] window);
    longint low  = longint'(window[31:0]) + edge_owed[index];
    longint high = longint'(window[63:32]) + edge_owed[index];
    longint seen = longint'(count);
    if (count == 16'hFFFF && low >= COUNT_MAX) seen = low;
    if (seen < low || seen > high) begin
      report($sformatf("%s: %s %0d, expected %s", where, counter_names[index], count, expected_text(low, high)));
      seen = (seen < low) ? low : high;
    end
    edge_owed[index] = high - seen;
  endtask

  task automatic check_status(logic [63:0] beat0, logic [63:0] beat1);
    logic [63:0] words [ST_WORDS];
    longint      nosig_expected = (nosig_since_status > COUNT_MAX) ? COUNT_MAX : nosig_since_status;
    string       where = $sformatf("status %0d", st_ptr);
    foreach (words[k]) words[k] = st_mem[ST_WORDS * st_ptr + k];

    if (beat0[31:0] < words[0][31:0] || beat0[31:0] > words[0][63:32])
      report($sformatf("%s: decision counter %0d outside %0d..%0d", where, beat0[31:0], words[0][31:0], words[0][63:32]));
    if (beat0[31:0] !== decisions_since_reset[31:0])
      report($sformatf("%s: decision counter %0d, but %0d decisions were sent since the core reset", where, beat0[31:0],
                       decisions_since_reset));
    check_count(where, 0, beat0[47:32], words[1]);
    check_count(where, 1, beat0[63:48], words[2]);
    if (beat1[47:32] < clip(words[3][31:0]) || beat1[47:32] > clip(words[3][63:32]))
      report($sformatf("%s: %s %0d, expected %s", where, counter_names[2], beat1[47:32],
                       expected_text(words[3][31:0], words[3][63:32])));
    if (beat1[47:32] != nosig_expected)
      report($sformatf("%s: no-signal counter %0d, but %0d no-signal decisions were sent since the previous status packet",
                       where, beat1[47:32], nosig_since_status));
    nosig_since_status = 0;
    if (beat1[31:0] !== words[4][31:0] && beat1[31:0] !== words[4][63:32])
      report($sformatf("%s: table row %08h, expected %08h or %08h", where, beat1[31:0], words[4][31:0], words[4][63:32]));
    if (beat1[50:48] > words[5][2:0])
      report($sformatf("%s: %0d packets queued behind, at most %0d possible", where, beat1[50:48], words[5][2:0]));
  endtask

  task automatic check_status_beat(logic [63:0] data, logic last);
    if (out_pos == 0) begin
      status_beat0 = data;
      if (last === 1'b1) begin
        report($sformatf("status packet %0d ended after one beat", st_ptr));
        st_ptr++;
      end else begin
        out_pos = 1;
      end
      return;
    end
    if (last !== 1'b1) report($sformatf("status packet %0d beat 1 without m_axis_tlast", st_ptr));
    if (st_ptr >= st_count) report($sformatf("unexpected status packet %016h %016h", status_beat0, data));
    else check_status(status_beat0, data);
    st_ptr++;
    out_pos = 0;
  endtask

  // A random start leaves noise on the port until the power-on core reset has acted, which takes up
  // to three core_clk edges. Beats are judged from the fourth edge of that reset on.
  int core_settle_edges = 0;
  bit core_settled      = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_settled && !core_rst_n) begin
      core_settle_edges++;
      core_settled = (core_settle_edges >= 4);
    end
    if (core_settled && !finished && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
      if (out_pos == 0) out_kind = m_axis_tuser;
      else if (m_axis_tuser !== out_kind)
        report($sformatf("m_axis_tuser changed at beat %0d of a packet (packets interleaved)", out_pos));
      if (out_kind) check_status_beat(m_axis_tdata, m_axis_tlast);
      else check_decision_beat(m_axis_tdata, m_axis_tlast);
    end
  end

  task automatic flush(int dec_target, int st_target);
    if (out_pos != 0) begin
      cut_packets++;
      $display("NOTE %0.3f ns: core reset cut a packet after %0d beats", $realtime, out_pos);
    end else if (cut_expected) begin
      report("the core reset found no packet in progress to cut");
    end
    cut_expected = 1'b0;
    out_pos = 0;
    if (dec_ptr > dec_target)
      report($sformatf("%0d decisions before the core reset, at most %0d expected", dec_ptr, dec_target));
    else
      dec_ptr = dec_target;
    for (int k = 0; k < dec_target; k++) repeats[k] = 0;
    foreach (edge_owed[k]) edge_owed[k] = 0;
    decisions_since_reset = 0;
    nosig_since_status    = 0;
    if (st_ptr > st_target)
      report($sformatf("%0d status packets before the core reset, at most %0d expected", st_ptr, st_target));
    else
      st_ptr = st_target;
  endtask

  task automatic drain(int dec_target, int st_target);
    realtime last_change = $realtime;
    int      last_beats  = beats_out;
    s_axis_tvalid = 1'b0;
    while (dec_ptr < dec_target || st_ptr < st_target || out_pos != 0) begin
      @(posedge core_clk);
      if (beats_out != last_beats) begin
        last_beats  = beats_out;
        last_change = $realtime;
      end else if ($realtime - last_change > STUCK_NS) begin
        report($sformatf("result port idle for %0.0f ns: have %0d of %0d decisions and %0d of %0d status packets",
                         STUCK_NS, dec_ptr, dec_target, st_ptr, st_target));
        if (stall_pending) report("the input never stalled while m_axis_tready was held low");
        finish_run();
      end
    end
    if (dec_ptr > dec_target || st_ptr > st_target)
      report($sformatf("have %0d decisions and %0d status packets, expected %0d and %0d",
                       dec_ptr, st_ptr, dec_target, st_target));
    repeat (DRAIN_SETTLE) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // RESET CHECKS
  // A reset reaches each domain within three of its edges, so the ports are checked from the fourth edge on.
  int eq_reset_edges   = 0;
  int core_reset_edges = 0;
  int eq_release_edges = 0;
  int first_accesses   = 0;

  always @(posedge eq_clk) begin
    if (!eq_rst_n || !core_rst_n) begin
      eq_reset_edges++;
      eq_release_edges = 0;
      if (eq_reset_edges >= 4 && s_axis_tready !== 1'b0)
        report("s_axis_tready high while a reset is asserted");
    end else begin
      if (eq_reset_edges > 0) eq_release_edges = 1;
      else if (eq_release_edges > 0) eq_release_edges++;
      eq_reset_edges = 0;
      if (eq_release_edges > 0 && s_axis_tready === 1'b1) begin
        eq_release_edges = 0;
        if (s_axis_tvalid) first_accesses++;
        else report("no beat was offered in the first cycle after s_axis_tready rose");
      end
      if (eq_release_edges == 64) report("s_axis_tready did not rise within 64 eq_clk cycles after reset");
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4 && m_axis_tvalid !== 1'b0)
        report("m_axis_tvalid high while core_rst_n is asserted");
    end else begin
      core_reset_edges = 0;
    end
  end

  // PROTOCOL CHECKERS
  int in_violations;
  int out_violations;

  amc_axis_checker #(.NAME("s_axis"), .WIDTH(34)) u_in_check (
    .clk        (eq_clk),
    .exempt     (!eq_rst_n || !core_rst_n || finished),
    .valid      (s_axis_tvalid),
    .ready      (s_axis_tready),
    .payload    ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .violations (in_violations)
  );

  amc_axis_checker #(.NAME("m_axis"), .WIDTH(66)) u_out_check (
    .clk        (core_clk),
    .exempt     (!core_rst_n || finished),
    .valid      (m_axis_tvalid),
    .ready      (m_axis_tready),
    .payload    ({m_axis_tuser, m_axis_tlast, m_axis_tdata}),
    .violations (out_violations)
  );

  // VERDICT
  // $finish only ends the run at the end of the time step, so the caller is parked here.
  task automatic finish_run();
    int total;
    if (finished) wait (1'b0);
    finished = 1'b1;
    total = errors + in_violations + out_violations;
    if (figures) begin
      if (latency_max < 0) begin
        total++;
        $display("ERROR: no decision with two retained orders was timed");
      end else if (latency_max > MAX_DECISION_CYCLES) begin
        total++;
        $display("ERROR: decision latency %0d core_clk cycles exceeds %0d", latency_max, MAX_DECISION_CYCLES);
      end
      if (stall_cycles != 0) begin
        total++;
        $display("ERROR: s_axis_tready fell for %0d eq_clk cycles during the continuous stream", stall_cycles);
      end
      if (gap_cycles != 0) begin
        total++;
        $display("ERROR: the stream had %0d eq_clk cycles without s_axis_tvalid", gap_cycles);
      end
      $display("NOTE decision latency taken over %0d blocks with two retained orders", latency_blocks);
      $display("FIGURE decision_cycles %0d", latency_max);
      $display("FIGURE stall_cycles %0d", stall_cycles);
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      $display("FIGURE busy_start_ns %0d", longint'(busy_start));
      $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    end
    $display("SUMMARY test %s: %0d decisions, %0d status packets, %0d core resets, %0d eq resets, %0d beats taken in the first cycle after reset, %0d errors",
             test_name, decisions_seen, st_ptr, core_resets, eq_resets, first_accesses, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // CASE LOADING
  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base = {case_dir, "/", test_name};
    string suffix [4] = '{".in.hex", ".exp.hex", ".ctl.hex", ".st.hex"};
    foreach (suffix[k]) begin
      if (!file_exists({base, suffix[k]})) begin
        report($sformatf("cannot open %s%s", base, suffix[k]));
        finish_run();
      end
    end

    foreach (in_mem[k]) in_mem[k] = '1;
    foreach (exp_mem[k]) exp_mem[k] = '1;
    foreach (ctl_mem[k]) ctl_mem[k] = '1;
    foreach (st_mem[k]) st_mem[k] = '1;
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".exp.hex"}, exp_mem);
    $readmemh({base, ".ctl.hex"}, ctl_mem);
    $readmemh({base, ".st.hex"}, st_mem);

    in_count = 0;
    while (in_count < IN_DEPTH && in_mem[in_count] !== '1) in_count++;
    exp_count = 0;
    while (3 * exp_count < EXP_DEPTH && exp_mem[3 * exp_count] !== '1) exp_count++;
    ctl_count = 0;
    while (ctl_count < CTL_DEPTH && ctl_mem[ctl_count] !== '1) ctl_count++;
    st_count = 0;
    while (ST_WORDS * st_count < ST_DEPTH && st_mem[ST_WORDS * st_count] !== '1) st_count++;
    if (in_count == IN_DEPTH || 3 * exp_count == EXP_DEPTH || ctl_count == CTL_DEPTH || ST_WORDS * st_count == ST_DEPTH) begin
      report("case file too long or without its end marker");
      finish_run();
    end
    foreach (repeats[k]) repeats[k] = 0;
    for (int k = 0; k < ctl_count; k++) begin
      if (ctl_mem[k][39:32] == OP_REPEAT) repeated_beats += longint'(ctl_mem[k][31:16]) * longint'(ctl_mem[k][15:0]);
    end
    $display("CASE %s: %0d beats and %0d repeated, %0d decisions, %0d status packets, %0d directives",
             test_name, in_count, repeated_beats, exp_count, st_count, ctl_count);
  endtask

  // SEQUENCER
  task automatic execute(int index, logic [7:0] op, int arg0, int arg1, int next);
    case (op)
      OP_DRAIN:       drain(arg0, arg1);
      OP_IDLE:        idle(arg0);
      OP_FLUSH:       flush(arg0, arg1);
      OP_OUT_STALL:   out_stall(arg0);
      OP_OUT_HOLD:    begin out_hold = 1'b1; out_credit = 0; end
      OP_OUT_RELEASE: out_hold = 1'b0;
      OP_OUT_WAIT:    out_wait(arg0, arg1 != 0);
      OP_OUT_RANDOM:  out_random_pct = arg0;
      OP_OUT_TIMED:   out_timed(arg0);
      OP_BUSY_START:  busy_start = $realtime;
      OP_BUSY_END:    busy_end = $realtime;
      OP_STALL_COUNT: stall_count = (arg0 != 0);
      OP_FIGURES:     figures = 1'b1;
      OP_REPEAT:      replay(index, arg0, arg1);
      OP_SAME: begin
        if (arg0 >= exp_count) begin
          report($sformatf("directive %0d: decision %0d is not in the case", index, arg0));
          finish_run();
        end
        repeats[arg0] += arg1;
      end
      OP_IDLE_WINDOW: begin
        s_axis_tvalid = 1'b0;
        idle_start = $realtime;
        #(arg0 * 1000.0);
        idle_end = $realtime;
      end
      default: begin
        if (op[7:4] == 4'h1 && op[1:0] != 2'b11) begin
          // resets: bit 3 keeps the stream running into the pulse, bits 1:0 pick core, eq or both
          bit core = (op[1:0] != 2'd1);
          bit eq   = (op[1:0] != 2'd0);
          if (op[3]) begin
            if (next >= ctl_count || ctl_mem[next][39:32] != OP_SKIP) begin
              report($sformatf("directive %0d: streaming reset without a resume point", index));
              finish_run();
            end
            stream_reset(core, eq, arg0, arg1, int'(ctl_mem[next][63:40]));
          end else begin
            s_axis_tvalid = 1'b0;
            pulse_reset(core, eq, arg0, arg1);
          end
        end else begin
          report($sformatf("unknown directive %02h at beat %0d", op, index));
          finish_run();
        end
      end
    endcase
  endtask

  initial begin
    realtime    limit;
    int         index;
    logic [7:0] op;
    int         arg0;
    int         arg1;
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      report("no +test=NAME given");
      finish_run();
    end
    load_case();
    limit = (in_count + repeated_beats) * 30.0 + ctl_count * 2000.0 + 200000.0;

    fork
      begin
        #(limit);
        report($sformatf("watchdog expired after %0.0f ns at beat %0d of %0d", limit, in_ptr, in_count));
        finish_run();
      end
    join_none

    // power-on reset of both domains
    repeat (20) @(posedge eq_clk);
    #0.7;
    core_rst_n = 1'b1;
    eq_rst_n   = 1'b1;

    for (int k = 0; k < ctl_count; k++) begin
      index = int'(ctl_mem[k][63:40]);
      op    = ctl_mem[k][39:32];
      arg0  = int'(ctl_mem[k][31:16]);
      arg1  = int'(ctl_mem[k][15:0]);
      if (op == OP_SKIP) begin
        if (in_ptr < index) in_ptr = index;
      end else begin
        drive_to(index);
        execute(index, op, arg0, arg1, k + 1);
      end
    end
    drive_to(in_count);

    if (dec_ptr != exp_count)
      report($sformatf("run ended with %0d of %0d decisions", dec_ptr, exp_count));
    if (st_ptr != st_count)
      report($sformatf("run ended with %0d of %0d status packets", st_ptr, st_count));
    finish_run();
  end

endmodule

module amc_axis_checker #(
  parameter string NAME  = "axis",
  parameter int    WIDTH = 34
) (
  input  logic             clk,
  input  logic             exempt,      // a reset is asserted
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held    = '0;

  initial violations = 0;

  always @(posedge clk) begin
    if (exempt) begin
      waiting = 1'b0;
    end else begin
      // VALID AND PAYLOAD CHECKS
      if (valid !== 1'b0 && valid !== 1'b1) begin
        violations++;
        $display("ERROR %0.3f ns: %s valid is unknown", $realtime, NAME);
      end else if (waiting && !valid) begin
        violations++;
        $display("ERROR %0.3f ns: %s valid fell before ready", $realtime, NAME);
      end else if (waiting && payload !== held) begin
        violations++;
        $display("ERROR %0.3f ns: %s payload changed while stalled (%h, was %h)", $realtime, NAME, payload, held);
      end

      waiting = (valid === 1'b1) && (ready !== 1'b1);
      held = payload;
    end
  end

endmodule
