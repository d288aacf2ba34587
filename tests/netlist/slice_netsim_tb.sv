// ------------------------------------------------------------------
// slice_netsim_tb.sv    Slice netlist: scan shift and unknowns
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module slice_netsim_tb;

  import netsim_pkg::*;

  parameter int NUM_BANKS = 10;

  localparam int CHAINS   = 8;
  localparam int LANE     = 128;
  localparam int MAP_INIT = 64;

  // ================================================================
  // Clock and ports
  // ================================================================
  real  period_ns = 5.0;
  logic clk = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  logic                     rst_n;
  logic [NUM_BANKS-1:0]     grt_valid;
  logic [2*NUM_BANKS-1:0]   grt_op;
  logic [6*NUM_BANKS-1:0]   grt_warp;
  logic [2*NUM_BANKS-1:0]   grt_field;
  logic [2*NUM_BANKS-1:0]   grt_row;
  logic [2*NUM_BANKS-1:0]   grt_port;
  logic [6*NUM_BANKS-1:0]   grt_slot;
  logic [NUM_BANKS-1:0]     map_ret_valid;
  logic [6*NUM_BANKS-1:0]   map_ret_slot;
  logic [LANE-1:0]          wr_data0;
  logic [LANE-1:0]          wr_data1;
  logic [LANE-1:0]          rd_data0;
  logic [LANE-1:0]          rd_data1;
  logic [LANE-1:0]          rd_data2;
  logic [LANE-1:0]          rd_data3;
  logic                     bist_start;
  logic                     bist_done;
  logic [2*NUM_BANKS-1:0]   bist_fail;
  logic                     test_mode;
  logic                     scan_en;
  logic [CHAINS-1:0]        scan_in;
  logic [CHAINS-1:0]        scan_out;

  rf_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .grt_valid     (grt_valid),
    .grt_op        (grt_op),
    .grt_warp      (grt_warp),
    .grt_field     (grt_field),
    .grt_row       (grt_row),
    .grt_port      (grt_port),
    .grt_slot      (grt_slot),
    .map_ret_valid (map_ret_valid),
    .map_ret_slot  (map_ret_slot),
    .wr_data0      (wr_data0),
    .wr_data1      (wr_data1),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_data2      (rd_data2),
    .rd_data3      (rd_data3),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ================================================================
  // Verdict
  // ================================================================
  int    errors;
  string mode;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns: %s", $time, message);
  endtask

  function automatic logic [LANE-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ================================================================
  // Unknown watch on the control outputs
  // ================================================================
  bit watching;
  int watched_cycles;

  always @(posedge clk) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown(map_ret_valid))
        fail($sformatf("map_ret_valid unknown: %b", map_ret_valid));
      if ($isunknown(bist_done))
        fail("bist_done unknown");
      if (bist_done === 1'b1 && $isunknown(bist_fail))
        fail($sformatf("bist_fail unknown with bist_done: %b", bist_fail));
      for (int b = 0; b < NUM_BANKS; b++)
        if (map_ret_valid[b] === 1'b1 && $isunknown(map_ret_slot[6*b +: 6]))
          fail($sformatf("map_ret_slot[%0d] unknown with map_ret_valid", b));
    end
  end

  // ================================================================
  // Steps
  // ================================================================
  task automatic idle_inputs();
    grt_valid  = '0;
    grt_op     = '0;
    grt_warp   = '0;
    grt_field  = '0;
    grt_row    = '0;
    grt_port   = '0;
    grt_slot   = '0;
    bist_start = 1'b0;
    wr_data1   = '0;
  endtask

  task automatic grant(int bank, int op, int warp, int field, int row, int port);
    @(negedge clk);
    grt_valid[bank]          = 1'b1;
    grt_op[2*bank +: 2]      = 2'(op);
    grt_warp[6*bank +: 6]    = 6'(warp);
    grt_field[2*bank +: 2]   = 2'(field);
    grt_row[2*bank +: 2]     = 2'(row);
    grt_port[2*bank +: 2]    = 2'(port);
    @(negedge clk);
    idle_inputs();
  endtask

  // Write warp 5, segment 3, row 2 through write port 0 and read it back
  // on read port 2. Map initialization gives warp w field 0 at slot w.
  task automatic functional_access();
    int warp = 5;
    int segment = 3;
    int row = 2;
    int bank = (segment + warp) % NUM_BANKS;
    logic [LANE-1:0] word = random_word();
    bit seen = 0;

    wr_data0 = word;
    repeat (6) @(negedge clk);
    grant(bank, 1, warp, 0, row, 0);
    repeat (6) @(negedge clk);
    wr_data0 = ~word;
    repeat (4) @(negedge clk);
    grant(bank, 0, warp, 0, row, 2);
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge clk);
      if (rd_data2 === word)
        seen = 1;
    end
    if (!seen)
      fail($sformatf("bank %0d row {slot %0d, %0d}: written word not read back", bank, warp, row));
    else
      $display("access: bank %0d warp %0d row %0d written and read back", bank, warp, row);
  endtask

  task automatic reset_and_init(int reset_cycles);
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      repeat (reset_cycles) @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (MAP_INIT + 16) @(negedge clk);
  endtask

  // ================================================================
  // Scan shift
  // ================================================================
  task automatic run_scan();
    int    cycles = 700;
    int    log;
    string path = "scan_slice.txt";
    bit    test_mode_shift = 1;

    void'($value$plusargs("shift_cycles=%d", cycles));
    void'($value$plusargs("scan_log=%s", path));
    void'($value$plusargs("shift_test_mode=%d", test_mode_shift));
    test_mode = test_mode_shift;
    log = $fopen(path, "w");
    if (log == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end

    // Shift from power-up: every flop starts unknown
    $fdisplay(log, "# ports %0d cycles %0d", CHAINS, cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $fdisplay(log, "%0d %b %b", t, scan_in, scan_out);
    end
    $fclose(log);

    // Leave shift in reset with the clock running
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    shifting  = 0;
    period_ns = 0.943;
    reset_and_init(8);
    watching = 1;
    functional_access();
    repeat (8) @(negedge clk);
    watching = 0;

    $display("shift: %0d cycles, %0d macros watched, %0d enable events, %0d writes, %0d cycles of write enable alone",
             cycles, macros_watched, enable_events, write_events, we_only_events);
    if (enable_events != 0)
      fail($sformatf("macro enabled during shift, first: %s", first_event));
    if (macros_watched != 2 * NUM_BANKS)
      fail($sformatf("%0d macros watched, %0d expected", macros_watched, 2 * NUM_BANKS));
  endtask

  // ================================================================
  // Unknowns after reset
  // ================================================================
  task automatic run_xcheck();
    int reset_cycles = 8;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    period_ns = 0.943;
    reset_and_init(reset_cycles);
    watching = 1;
    repeat (100) @(negedge clk);
    functional_access();
    grant(0, 3, 7, 0, 0, 0);
    repeat (100) @(negedge clk);
    watching = 0;
    $display("unknowns: %0d cycles watched after reset and map initialization", watched_cycles);
  endtask

  // ================================================================
  // Main
  // ================================================================
  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "scan";
    idle_inputs();
    wr_data0  = '0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    shifting  = (mode == "scan");

    case (mode)
      "scan":   run_scan();
      "xcheck": run_xcheck();
      default:  fail($sformatf("unknown mode %s", mode));
    endcase

    if (errors == 0)
      $display("NETSIM PASS slice %s banks %0d", mode, NUM_BANKS);
    else
      $display("NETSIM FAIL slice %s: %0d errors", mode, errors);
    $finish;
  end

  initial begin
    #100us;
    $display("NETSIM FAIL slice: watchdog");
    $finish;
  end

endmodule
