// Scan shift testbench that flushes every chain of the amc gate-level netlist.
`timescale 1ns / 1ps

module amc_scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH + 256;
  localparam realtime HALF_PERIOD = 20.0;  // 40 ns shift clock on both domains

  // DUT
  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire s_axis_tready;

  amc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .eq_clk        (eq_clk),
    .eq_rst_n      (1'b1),
    .s_axis_tdata  (32'h0000_0000),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STREAMS
  int length [CHAINS];
  logic [MAX_CYCLES-1:0] stimulus [CHAINS];
  logic [MAX_CYCLES-1:0] response [CHAINS];
  logic [MAX_CYCLES-1:0] unknown [CHAINS];
  logic [63:0] state [CHAINS];

  int longest;
  int random_cycles;
  int total_cycles;
  int failures;
  int flops;

  initial begin
    failures = 0;
    longest = 0;
    flops = 0;

    // CHAIN LENGTHS
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), value)) begin
        $display("ERROR: plusarg +chain%0d_length is missing", i);
        $fatal(1, "SCAN SHIFT FAIL: chain lengths not given");
      end
      length[i] = value;
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("ERROR: chain %0d length %0d is outside 1 to %0d", i, length[i], MAX_LENGTH);
        $fatal(1, "SCAN SHIFT FAIL: chain length out of range");
      end
      if (length[i] > longest) longest = length[i];
      flops += length[i];
    end

    // Each chain gets its own stream, so a link shorted to a neighboring chain shows up as mismatches.
    random_cycles = 2 * longest + 64;
    total_cycles = random_cycles + longest + 64;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(i + 1) * 64'hBF58_476D_1CE4_E5B9);
      for (int t = 0; t < total_cycles; t++) begin
        state[i] = state[i] * 64'd6364136223846793005 + 64'd1442695040888963407;
        if (t < random_cycles) stimulus[i][t] = state[i][63];
        else stimulus[i][t] = ((t + i) % 4) >= 2;  // 0011 repeated
      end
    end

    // SHIFT
    // Both clocks are low here. The output is sampled before the new input bit is applied, so a
    // chain of N flops returns the bit applied N cycles earlier.
    for (int t = 0; t < total_cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        response[i][t] = scan_out[i];
        unknown[i][t] = $isunknown(scan_out[i]);
        scan_in[i] = stimulus[i][t];
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      eq_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      eq_clk = 1'b0;
    end

    // CHECK
    $display("scan shift: %0d chains, %0d flops, %0d random and %0d alternating cycles at 40 ns",
             CHAINS, flops, random_cycles, total_cycles - random_cycles);
    for (int i = 0; i < CHAINS; i++) begin
      int measured;
      int best_errors;
      int random_errors;
      int alternating_errors;
      int unknown_bits;
      int window;
      bit pass;

      // Measured length is the shortest delay that reproduces the random pattern over a common window.
      window = longest + 32;
      measured = -1;
      best_errors = random_cycles;
      for (int delay = 0; delay <= window && measured < 0; delay++) begin
        int errors;
        errors = 0;
        for (int t = window; t < random_cycles; t++) begin
          if (unknown[i][t] || response[i][t] !== stimulus[i][t - delay]) errors++;
        end
        if (errors == 0) measured = delay;
        if (errors < best_errors) best_errors = errors;
      end

      random_errors = 0;
      alternating_errors = 0;
      unknown_bits = 0;
      for (int t = length[i]; t < total_cycles; t++) begin
        if (unknown[i][t]) unknown_bits++;
        if (unknown[i][t] || response[i][t] !== stimulus[i][t - length[i]]) begin
          if (t - length[i] < random_cycles) random_errors++;
          else alternating_errors++;
        end
      end

      pass = measured == length[i] && random_errors == 0 && alternating_errors == 0 && unknown_bits == 0;
      if (!pass) failures++;
      if (measured >= 0)
        $display("chain %2d %-8s length %4d measured %4d random errors %4d 0011 errors %4d X %4d %s",
                 i, i == 0 ? "eq_clk" : "core_clk", length[i], measured, random_errors,
                 alternating_errors, unknown_bits, pass ? "PASS" : "FAIL");
      else
        $display("chain %2d %-8s length %4d measured none (best %0d of %0d bits wrong) random errors %4d 0011 errors %4d X %4d FAIL",
                 i, i == 0 ? "eq_clk" : "core_clk", length[i], best_errors, random_cycles - window,
                 random_errors, alternating_errors, unknown_bits);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
      $finish;
    end else begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
  end

endmodule
