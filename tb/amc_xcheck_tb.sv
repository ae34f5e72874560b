`timescale 1ns / 1ps

module amc_xcheck_tb;

  // TIMING AND LIMITS
  localparam real CORE_PERIOD  = 7.3;
  localparam real EQ_PERIOD    = 8.928;
  localparam real DRIVE_DELAY  = 0.3;
  localparam int  RESET_CYCLES = 16;
  localparam int  RESET_EDGES  = 4;      // edges for a reset to reach a domain, plus one
  localparam int  IDLE_CYCLES  = 40;
  localparam int  READY_LIMIT  = 64;     // eq_clk cycles for s_axis_tready to rise
  localparam int  STUCK_LIMIT  = 5600;   // eq_clk cycles for one beat to be taken
  localparam int  RESULT_LIMIT = 4000;   // core_clk cycles for the expected packets
  localparam int  REPORT_LIMIT = 20;
  localparam real RUN_LIMIT_NS = 80000.0;

  // TRAFFIC
  localparam logic [7:0]  TABLE_ROW  = 8'd210;
  localparam logic [31:0] TABLE_DATA = 32'h5A3C_96E1;
  localparam logic [7:0]  BLOCK_TAG  = 8'h3C;
  localparam int          SYMBOLS    = 2048;
  localparam logic [63:0] NOSIGNAL_BEAT0 = 64'h0000_0000_0020_0000 | 64'(BLOCK_TAG);

  // CLOCKS
  logic core_clk = 1'b0;
  logic eq_clk   = 1'b0;

  initial begin
    #1.37;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.051;
    forever #(EQ_PERIOD / 2.0) eq_clk = ~eq_clk;
  end

  // DESIGN UNDER TEST
  logic        core_rst_n    = 1'b0;
  logic        eq_rst_n      = 1'b0;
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
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [11:0] scan_in       = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERROR REPORTING
  int errors       = 0;
  int unknowns     = 0;
  int core_checked = 0;
  int eq_checked   = 0;
  realtime last_unknown = 0.0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic unknown(string name, string value);
    unknowns++;
    last_unknown = $realtime;
    fail($sformatf("%s is unknown (%s)", name, value));
  endtask

  // UNKNOWN CHECKS
  // A reset reaches each domain within three of its edges, so the outputs are checked from the
  // fourth edge on, already while the reset is held. Sampling at the falling edge keeps the check
  // clear of the flop updates in both RTL and gate-level runs.
  int core_edges = 0;
  int eq_edges   = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge eq_clk) eq_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= RESET_EDGES) begin
      core_checked++;
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if ($isunknown(scan_out[11:1])) unknown("scan_out[11:1]", $sformatf("%b", scan_out[11:1]));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata", $sformatf("%b", m_axis_tdata));
    end
  end

  always @(negedge eq_clk) begin
    if (eq_edges >= RESET_EDGES) begin
      eq_checked++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(scan_out[0])) unknown("scan_out[0]", $sformatf("%b", scan_out[0]));
    end
  end

  // RESULT MONITOR
  int          status_packets   = 0;
  int          decision_packets = 0;
  int          beat_index       = 0;
  logic [63:0] packet_beats [3];

  task automatic check_status(logic [31:0] decisions, logic [15:0] nosignal);
    logic [63:0] beat0 = packet_beats[0];
    logic [63:0] beat1 = packet_beats[1];
    if (beat0 !== {16'd0, 16'd0, decisions})
      fail($sformatf("status beat 0 is %016h, expected %0d decisions and no errors", beat0, decisions));
    if (beat1 !== {13'd0, 3'd0, nosignal, TABLE_DATA})
      fail($sformatf("status beat 1 is %016h, expected row %08h and %0d no-signal blocks", beat1, TABLE_DATA, nosignal));
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (beat_index < 3) packet_beats[beat_index] = m_axis_tdata;
      beat_index++;
      if (m_axis_tlast === 1'b1) begin
        if (m_axis_tuser === 1'b1) begin
          if (beat_index != 2) fail($sformatf("status packet of %0d beats", beat_index));
          else check_status(decision_packets, 16'(decision_packets));
          status_packets++;
        end else begin
          if (beat_index != 3) fail($sformatf("decision packet of %0d beats", beat_index));
          else if (packet_beats[0] !== NOSIGNAL_BEAT0)
            fail($sformatf("decision beat 0 is %016h, expected a no-signal decision with tag %02h", packet_beats[0], BLOCK_TAG));
          else if (packet_beats[1] !== '0 || packet_beats[2] !== '0)
            fail("no-signal decision with nonzero beats 1 and 2");
          decision_packets++;
        end
        beat_index = 0;
      end
    end
  end

  // INPUT DRIVER
  // Inputs change DRIVE_DELAY after the edge at which s_axis_tready was sampled.
  task automatic send(logic [31:0] data, logic last, logic user);
    int waited = 0;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    @(posedge eq_clk);
    while (s_axis_tready !== 1'b1) begin
      if (++waited == STUCK_LIMIT) begin
        fail($sformatf("beat %08h not taken in %0d eq_clk cycles", data, waited));
        finish_run();
      end
      @(posedge eq_clk);
    end
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
  endtask

  task automatic wait_results(int statuses, int decisions);
    int waited = 0;
    while (status_packets < statuses || decision_packets < decisions) begin
      @(posedge core_clk);
      if (++waited == RESULT_LIMIT) begin
        fail($sformatf("have %0d of %0d status and %0d of %0d decision packets after %0d core_clk cycles",
                       status_packets, statuses, decision_packets, decisions, waited));
        finish_run();
      end
    end
  endtask

  // SUMMARY
  task automatic finish_run();
    if (core_checked == 0 || eq_checked == 0) fail("no output was sampled");
    if (errors == 0) begin
      $display("PASS amc_xcheck: %0d core_clk and %0d eq_clk samples known, %0d status and %0d decision packets",
               core_checked, eq_checked, status_packets, decision_packets);
      $finish;
    end
    $display("FAIL amc_xcheck: %0d errors, %0d unknown samples in %0d core_clk and %0d eq_clk samples, last unknown at %0.3f ns",
             errors, unknowns, core_checked, eq_checked, last_unknown);
    $fatal(1, "amc_xcheck failed");
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("run limit of %0.0f ns reached", RUN_LIMIT_NS));
    finish_run();
  end

  // SEQUENCE
  initial begin
    bit with_block;
    int waited = 0;
    with_block = !$test$plusargs("no_block");

    // reset of both domains for the minimum length, 16 full cycles of the slower eq_clk
    wait (eq_edges > RESET_CYCLES && core_edges > RESET_CYCLES);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    eq_rst_n   = 1'b1;

    // idle with the result port stalled, so an unknown output register holds its value
    repeat (IDLE_CYCLES) @(posedge core_clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge eq_clk);
      if (++waited == READY_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d eq_clk cycles of the reset release", READY_LIMIT));
        finish_run();
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    m_axis_tready = 1'b1;

    // table write and status read
    @(posedge eq_clk);
    #(DRIVE_DELAY);
    send({4'd1, 20'd0, TABLE_ROW}, 1'b0, 1'b1);
    send(TABLE_DATA, 1'b1, 1'b1);
    send({4'd3, 20'd0, TABLE_ROW}, 1'b1, 1'b1);
    wait_results(1, 0);

    // one block of zero symbols, classified as no signal, then a second status read
    if (with_block) begin
      send({8'd0, BLOCK_TAG, 16'd0}, 1'b0, 1'b0);
      for (int k = 0; k < SYMBOLS; k++) send('0, k == SYMBOLS - 1, 1'b0);
      wait_results(1, 1);
      send({4'd3, 20'd0, TABLE_ROW}, 1'b1, 1'b1);
      wait_results(2, 1);
    end

    repeat (IDLE_CYCLES) @(posedge core_clk);
    finish_run();
  end

endmodule
