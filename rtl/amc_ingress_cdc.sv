// Input FIFO from eq_clk to core_clk, and the reset sequencing of both domains.
module amc_ingress_cdc (
  input  logic        eq_clk,
  input  logic        eq_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  output logic        core_rst_sync_n,
  output logic        fifo_rst_sync_n,
  output logic        fifo_valid,
  output logic [33:0] fifo_data,
  input  logic        fifo_pop
);

  localparam int DEPTH       = 16;
  localparam int STOP_CYCLES = 6;

  function automatic logic [4:0] bin_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_bin(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // RESET SEQUENCE
  // Either reset input clears the FIFO as one unit. The combined reset is sampled by a synchronizer
  // in each domain, and core_rst_n alone by a third one for the rest of the core.
  //  1. Stop. On the edge after its synchronizer output falls, the write side drops s_axis_tready
  //     from its flop. The read side blocks pops and holds the parser at once through fifo_rst_sync_n.
  //  2. Clear. STOP_CYCLES edges later each side clears its own pointer and its pointer synchronizer.
  //     Six cycles of either clock (43.8 ns or 53.6 ns) cover the slowest stop of the other side,
  //     four eq_clk edges (35.7 ns), so neither side sees the other pointer jump while it runs.
  //  3. Release. The read side leaves reset first and then raises read_live. The write side raises
  //     s_axis_tready only after read_live has crossed into eq_clk.
  // Stop and clear are complete 2 + STOP_CYCLES + 1 = 9 edges after the input falls, well inside the
  // minimum reset length of 16 cycles of both clocks. In scan_mode the synchronizers are bypassed and
  // both clears follow the pins directly.
  logic any_rst_n;
  logic core_any_rst_n;   // either reset, core_clk
  logic eq_any_rst_n;     // either reset, eq_clk

  assign any_rst_n = eq_rst_n & core_rst_n;

  amc_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  amc_reset_sync u_core_fifo_rst_sync (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (any_rst_n),
    .rst_out_n (core_any_rst_n)
  );

  amc_reset_sync u_eq_fifo_rst_sync (
    .clk       (eq_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (any_rst_n),
    .rst_out_n (eq_any_rst_n)
  );

  assign fifo_rst_sync_n = core_any_rst_n & core_rst_sync_n;

  // READ SIDE RESET
  logic [STOP_CYCLES-1:0] read_stop;
  logic                   read_clear;
  logic                   read_live;

  always_ff @(posedge core_clk) begin
    if (!fifo_rst_sync_n) begin
      read_stop <= {read_stop[STOP_CYCLES-2:0], 1'b1};
    end else begin
      read_stop <= '0;
    end
  end

  assign read_clear = scan_mode ? !fifo_rst_sync_n : read_stop[STOP_CYCLES-1];

  always_ff @(posedge core_clk) begin
    read_live <= fifo_rst_sync_n & !read_clear;
  end

  // WRITE SIDE RESET
  logic [STOP_CYCLES-1:0] write_stop;
  logic                   write_clear;
  logic                   write_run;
  logic                   read_live_eq;

  amc_sync #(.WIDTH(1)) u_live_sync (
    .clk   (eq_clk),
    .rst_n (1'b1),
    .d     (read_live),
    .q     (read_live_eq)
  );

  always_ff @(posedge eq_clk) begin
    if (!eq_any_rst_n) begin
      write_stop <= {write_stop[STOP_CYCLES-2:0], 1'b1};
    end else begin
      write_stop <= '0;
    end
  end

  assign write_clear = scan_mode ? !eq_any_rst_n : write_stop[STOP_CYCLES-1];
  assign write_run   = eq_any_rst_n & (read_live_eq | scan_mode) & !write_clear;

  // WRITE POINTER
  logic       push;
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_after;
  logic [4:0] read_gray_core;
  logic [4:0] read_gray_eq;
  logic [4:0] read_bin_eq;
  logic [4:0] fill_after;

  assign push        = s_axis_tvalid & s_axis_tready;
  assign write_after = write_bin + {4'd0, push};

  always_ff @(posedge eq_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_after;
      write_gray <= bin_to_gray(write_after);
    end
  end

  amc_sync #(.WIDTH(5)) u_read_ptr_sync (
    .clk   (eq_clk),
    .rst_n (!write_clear),
    .d     (read_gray_core),
    .q     (read_gray_eq)
  );

  assign read_bin_eq = gray_to_bin(read_gray_eq);
  assign fill_after  = write_after - read_bin_eq;

  always_ff @(posedge eq_clk) begin
    if (!write_run) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= fill_after != 5'(DEPTH);
    end
  end

  // STORAGE
  logic [DEPTH-1:0][33:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic        load;
    logic        gated_clk;
    logic [33:0] word;

    assign load = push & (write_bin[3:0] == 4'(i));

    amc_clock_gate u_cg (
      .clk       (eq_clk),
      .enable    (load),
      .test_mode (scan_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end

    assign entry[i] = word;
  end

  // READ POINTER
  logic       pop;
  logic [4:0] read_bin;
  logic [4:0] read_after;
  logic [4:0] write_gray_core;

  amc_sync #(.WIDTH(5)) u_write_ptr_sync (
    .clk   (core_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign fifo_valid = fifo_rst_sync_n & (read_gray_core != write_gray_core);
  assign pop        = fifo_pop & fifo_valid;
  assign read_after = read_bin + {4'd0, pop};

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_bin       <= '0;
      read_gray_core <= '0;
    end else begin
      read_bin       <= read_after;
      read_gray_core <= bin_to_gray(read_after);
    end
  end

  // The word is read as held data. It is stable before its write pointer value can leave the synchronizer.
  assign fifo_data = entry[read_bin[3:0]];

endmodule
