// ------------------------------------------------------------------
// top_netsim_tb.sv    Top netlist: scan shift, unknowns and BIST
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module top_netsim_tb;

  import nilgai_rf_pkg::*;
  import netsim_pkg::*;

  parameter int NUM_BANKS = 10;

  localparam logic [3:0] STATUS_READY  = 4'd0;
  localparam logic [3:0] STATUS_BIST   = 4'd2;
  localparam logic [3:0] STATUS_DONE   = 4'd4;
  localparam logic [3:0] STATUS_FAILED = 4'd5;

  // ================================================================
  // Clocks
  // ================================================================
  logic clk      = 1'b0;
  logic csr_clk  = 1'b0;
  logic test_clk = 1'b0;

  always #(0.943 / 2.0) clk = ~clk;
  always #5.0 csr_clk = ~csr_clk;
  always #0.625 test_clk = ~test_clk;

  // ================================================================
  // Ports
  // ================================================================
  logic                            rst_n;
  logic [READ_PORTS-1:0]           rd_req_valid;
  logic [READ_PORTS*WARP_BITS-1:0] rd_req_warp;
  logic [READ_PORTS*REG_BITS-1:0]  rd_req_reg;
  logic [READ_PORTS-1:0]           rd_req_ready;
  logic [READ_PORTS-1:0]           rd_req_stall;
  logic [READ_PORTS-1:0]           rd_rsp_valid;
  logic [READ_PORTS-1:0]           rd_rsp_error;
  logic [DATA_BITS-1:0]            rd_rsp_data0;
  logic [DATA_BITS-1:0]            rd_rsp_data1;
  logic [DATA_BITS-1:0]            rd_rsp_data2;
  logic [DATA_BITS-1:0]            rd_rsp_data3;
  logic [WRITE_PORTS-1:0]           wr_req_valid;
  logic [WRITE_PORTS*WARP_BITS-1:0] wr_req_warp;
  logic [WRITE_PORTS*REG_BITS-1:0]  wr_req_reg;
  logic [WRITE_PORTS-1:0]           wr_req_ready;
  logic [WRITE_PORTS-1:0]           wr_req_stall;
  logic [DATA_BITS-1:0]            wr_req_data0;
  logic [DATA_BITS-1:0]            wr_req_data1;
  logic                            alloc_req_valid;
  logic [WARP_BITS-1:0]            alloc_req_warp;
  logic [6:0]                      alloc_req_count;
  logic [SEG_BITS-1:0]             alloc_req_segments;
  logic                            alloc_req_ready;
  logic                            alloc_done;
  logic                            alloc_error;
  logic                            csr_rst_n;
  logic                            csr_req;
  logic                            csr_write;
  logic [15:0]                     csr_addr;
  logic [31:0]                     csr_wdata;
  logic                            csr_ack;
  logic [31:0]                     csr_rdata;
  logic                            test_rst_n;
  logic                            test_mode;
  logic                            scan_en;
  logic [SCAN_PORTS-1:0]           scan_in;
  logic [SCAN_PORTS-1:0]           scan_out;
  logic                            test_ph0_out;

  nilgai_rf dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rd_req_valid       (rd_req_valid),
    .rd_req_warp        (rd_req_warp),
    .rd_req_reg         (rd_req_reg),
    .rd_req_ready       (rd_req_ready),
    .rd_req_stall       (rd_req_stall),
    .rd_rsp_valid       (rd_rsp_valid),
    .rd_rsp_error       (rd_rsp_error),
    .rd_rsp_data0       (rd_rsp_data0),
    .rd_rsp_data1       (rd_rsp_data1),
    .rd_rsp_data2       (rd_rsp_data2),
    .rd_rsp_data3       (rd_rsp_data3),
    .wr_req_valid       (wr_req_valid),
    .wr_req_warp        (wr_req_warp),
    .wr_req_reg         (wr_req_reg),
    .wr_req_ready       (wr_req_ready),
    .wr_req_stall       (wr_req_stall),
    .wr_req_data0       (wr_req_data0),
    .wr_req_data1       (wr_req_data1),
    .alloc_req_valid    (alloc_req_valid),
    .alloc_req_warp     (alloc_req_warp),
    .alloc_req_count    (alloc_req_count),
    .alloc_req_segments (alloc_req_segments),
    .alloc_req_ready    (alloc_req_ready),
    .alloc_done         (alloc_done),
    .alloc_error        (alloc_error),
    .csr_clk            (csr_clk),
    .csr_rst_n          (csr_rst_n),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .test_clk           (test_clk),
    .test_rst_n         (test_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .test_ph0_out       (test_ph0_out)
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

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] data;
    for (int word = 0; word < DATA_BITS / 32; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  // ================================================================
  // Unknown watch on the control outputs
  // ================================================================
  bit watch_core;
  bit watch_csr;
  int core_cycles;
  int csr_cycles;

  always @(posedge clk) begin
    if (watch_core) begin
      core_cycles++;
      if ($isunknown({rd_req_ready, rd_req_stall, rd_rsp_valid, rd_rsp_error}))
        fail($sformatf("read port control unknown: ready %b stall %b rsp_valid %b rsp_error %b",
                       rd_req_ready, rd_req_stall, rd_rsp_valid, rd_rsp_error));
      if ($isunknown({wr_req_ready, wr_req_stall}))
        fail($sformatf("write port control unknown: ready %b stall %b", wr_req_ready, wr_req_stall));
      if ($isunknown({alloc_req_ready, alloc_done, alloc_error}))
        fail($sformatf("allocation control unknown: ready %b done %b error %b",
                       alloc_req_ready, alloc_done, alloc_error));
    end
  end

  always @(posedge csr_clk) begin
    if (watch_csr) begin
      csr_cycles++;
      if ($isunknown(csr_ack))
        fail("csr_ack unknown");
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail($sformatf("csr_rdata unknown with csr_ack: %h", csr_rdata));
    end
  end

  // ================================================================
  // Inputs, resets
  // ================================================================
  task automatic idle_inputs();
    rd_req_valid       = '0;
    rd_req_warp        = '0;
    rd_req_reg         = '0;
    wr_req_valid       = '0;
    wr_req_warp        = '0;
    wr_req_reg         = '0;
    wr_req_data0       = '0;
    wr_req_data1       = '0;
    alloc_req_valid    = 1'b0;
    alloc_req_warp     = '0;
    alloc_req_count    = '0;
    alloc_req_segments = '0;
    csr_req            = 1'b0;
    csr_write          = 1'b0;
    csr_addr           = '0;
    csr_wdata          = '0;
    scan_in            = '0;
  endtask

  // All three resets together, released after the clocks have run in
  // them. No cycles means no reset at all.
  task automatic reset_all(int cycles);
    if (cycles == 0)
      return;
    rst_n      = 1'b0;
    csr_rst_n  = 1'b0;
    test_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    repeat (2) @(posedge csr_clk);
    #0.3;
    test_rst_n = 1'b1;
    csr_rst_n  = 1'b1;
    rst_n      = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!(rd_req_ready === '1 && wr_req_ready === '1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rd_req_ready === '1 && wr_req_ready === '1)
      $display("ready %0d cycles after reset release", waited);
    else
      fail($sformatf("ports not ready %0d cycles after reset: read %b write %b", limit, rd_req_ready, wr_req_ready));
  endtask

  // ================================================================
  // Register port
  // ================================================================
  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge csr_clk);
    csr_write = write;
    csr_addr  = address;
    csr_wdata = wdata;
    csr_req   = 1'b1;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 200);
    rdata = csr_rdata;
    if (csr_ack !== 1'b1)
      fail($sformatf("register 0x%04h: no csr_ack", address));
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 200);
    if (csr_ack !== 1'b0)
      fail($sformatf("register 0x%04h: csr_ack stays high", address));
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] rdata);
    csr_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic check_id();
    logic [31:0] id;
    csr_read(CSR_ID, id);
    if (id !== {CSR_ID_VALUE_HI, 8'h00, 8'(NUM_BANKS)})
      fail($sformatf("ID 0x%08h, expected 0x%04h00%02h from the %0d bank macros", id, CSR_ID_VALUE_HI,
                     NUM_BANKS, NUM_BANKS));
  endtask

  // ================================================================
  // Take of a request
  // ================================================================
  typedef enum int {TAKE_WRITE, TAKE_READ, TAKE_ALLOC} take_port_t;

  function automatic logic ready_of(take_port_t port);
    case (port)
      TAKE_WRITE: return wr_req_ready[0];
      TAKE_READ:  return rd_req_ready[0];
      default:    return alloc_req_ready;
    endcase
  endfunction

  // Waits for the clock edge that takes a request held valid
  task automatic wait_take(take_port_t port, output bit taken);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ready_of(port) !== 1'b1 && waited < 200);
    taken = (ready_of(port) === 1'b1);
    if (!taken)
      fail($sformatf("%s not ready in %0d cycles", port.name(), waited));
  endtask

  // ================================================================
  // One write and its read back
  // ================================================================
  // Warp 5, segment 3, row 2 lies in field 0 of the default allocation
  task automatic functional_access();
    int  warp = 5;
    int  register = 3 * 4 + 2;
    int  tries;
    bit  seen;
    bit  taken;
    logic [DATA_BITS-1:0] data = random_data();

    tries = 0;
    do begin
      @(negedge clk);
      wr_req_valid[0]     = 1'b1;
      wr_req_warp[5:0]    = 6'(warp);
      wr_req_reg[7:0]     = 8'(register);
      wr_req_data0        = data;
      wait_take(TAKE_WRITE, taken);
      if (!taken)
        return;
      @(negedge clk);
      wr_req_valid[0] = 1'b0;
      tries++;
    end while (wr_req_stall[0] === 1'b1 && tries < 8);
    if (wr_req_stall[0] !== 1'b0)
      fail($sformatf("write stalled or unknown after %0d tries: stall %b", tries, wr_req_stall[0]));
    repeat (8) @(negedge clk);
    wr_req_data0 = ~data;

    tries = 0;
    do begin
      @(negedge clk);
      rd_req_valid[0]  = 1'b1;
      rd_req_warp[5:0] = 6'(warp);
      rd_req_reg[7:0]  = 8'(register);
      wait_take(TAKE_READ, taken);
      if (!taken)
        return;
      @(negedge clk);
      rd_req_valid[0] = 1'b0;
      tries++;
    end while (rd_req_stall[0] === 1'b1 && tries < 8);
    if (rd_req_stall[0] !== 1'b0)
      fail($sformatf("read stalled or unknown after %0d tries: stall %b", tries, rd_req_stall[0]));

    seen = 0;
    for (int cycle = 0; cycle < 12 && !seen; cycle++) begin
      @(posedge clk);
      #0.1;
      if (rd_rsp_valid[0] === 1'b1) begin
        seen = 1;
        if (rd_rsp_error[0] !== 1'b0 || rd_rsp_data0 !== data)
          fail($sformatf("read back error %b, %0d of %0d bits differ", rd_rsp_error[0],
                         $countones(rd_rsp_data0 ^ data), DATA_BITS));
        else
          $display("access: warp %0d register %0d written and read back, %0d bits", warp, register, DATA_BITS);
      end
    end
    if (!seen)
      fail("no read response");
    wr_req_data0 = '0;
  endtask

  // A group of no warps is refused, which pulses alloc_done and alloc_error
  task automatic refused_allocation();
    int waited = 0;
    bit taken;
    @(negedge clk);
    alloc_req_valid    = 1'b1;
    alloc_req_warp     = 6'd0;
    alloc_req_count    = 7'd0;
    alloc_req_segments = 6'(NUM_BANKS);
    wait_take(TAKE_ALLOC, taken);
    if (!taken)
      return;
    @(negedge clk);
    alloc_req_valid = 1'b0;
    while (alloc_done !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (alloc_done !== 1'b1 || alloc_error !== 1'b1)
      fail($sformatf("empty allocation request: done %b error %b", alloc_done, alloc_error));
  endtask

  // ================================================================
  // Scan shift
  // ================================================================
  // Phase of every scan output, from where its changes fall after the
  // rise of shift_ph0: -1 none seen, -2 more than one phase
  realtime              phase0_rise;
  logic [SCAN_PORTS-1:0] scan_out_last;
  int                   out_phase [SCAN_PORTS];
  bit                   watch_phases;

  always @(posedge test_ph0_out)
    phase0_rise = $realtime;

  always @(scan_out) begin
    if (watch_phases) begin
      for (int p = 0; p < SCAN_PORTS; p++) begin
        if (!$isunknown({scan_out[p], scan_out_last[p]}) && scan_out[p] != scan_out_last[p]) begin
          int phase = int'(($realtime - phase0_rise) / 1.25) % 4;
          if (out_phase[p] == -1)
            out_phase[p] = phase;
          else if (out_phase[p] != phase)
            out_phase[p] = -2;
        end
      end
    end
    scan_out_last = scan_out;
  end

  function automatic string phase_text();
    string text = "";
    for (int p = 0; p < SCAN_PORTS; p++)
      text = {text, out_phase[p] >= 0 ? $sformatf("%0d", out_phase[p]) : out_phase[p] == -1 ? "-" : "?"};
    return text;
  endfunction

  task automatic run_scan();
    int    cycles = 700;
    int    log;
    string path = "scan_top.txt";

    void'($value$plusargs("shift_cycles=%d", cycles));
    void'($value$plusargs("scan_log=%s", path));
    log = $fopen(path, "w");
    if (log == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end

    // The divider needs its own reset before the phases run
    test_rst_n = 1'b0;
    repeat (8) @(posedge test_clk);
    test_rst_n = 1'b1;

    // Every phase rises within 3.75 ns of shift_ph0, so a point 0.5 ns
    // after it lies between the edges of all four.
    $fdisplay(log, "# ports %0d cycles %0d", SCAN_PORTS, cycles);
    for (int p = 0; p < SCAN_PORTS; p++)
      out_phase[p] = -1;
    for (int t = 0; t < cycles; t++) begin
      @(posedge test_ph0_out);
      watch_phases = 1;
      #0.5;
      for (int word = 0; word < SCAN_PORTS; word += 32)
        scan_in[word +: 32] = $urandom;
      $fdisplay(log, "%0d %b %b", t, scan_in, scan_out);
    end
    $fclose(log);
    watch_phases = 0;
    $display("phases: %s", phase_text());

    // Leave shift in reset with every clock running
    rst_n      = 1'b0;
    csr_rst_n  = 1'b0;
    repeat (4) @(posedge test_ph0_out);
    test_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    shifting  = 0;
    reset_all(8);
    watch_core = 1;
    wait_ready(INIT_CYCLES + 40);
    functional_access();
    check_id();
    watch_core = 0;

    $display("shift: %0d cycles, %0d macros watched, %0d enable events, %0d writes, %0d cycles of write enable alone",
             cycles, macros_watched, enable_events, write_events, we_only_events);
    if (enable_events != 0)
      fail($sformatf("macro enabled during shift, first: %s", first_event));
    if (macros_watched != 2 * NUM_BANKS * NUM_SLICES)
      fail($sformatf("%0d macros watched, %0d expected", macros_watched, 2 * NUM_BANKS * NUM_SLICES));
  endtask

  // ================================================================
  // Unknowns after reset
  // ================================================================
  task automatic run_xcheck();
    int reset_cycles = 10;
    logic [31:0] value;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_all(reset_cycles);
    repeat (INIT_CYCLES + 8) @(posedge clk);
    watch_core = 1;
    watch_csr  = 1;
    repeat (50) @(posedge clk);
    functional_access();
    refused_allocation();
    check_id();
    csr_read(CSR_STATUS, value);
    repeat (50) @(posedge clk);
    watch_core = 0;
    watch_csr  = 0;
    $display("unknowns: %0d core cycles and %0d register port cycles watched", core_cycles, csr_cycles);
  endtask

  // ================================================================
  // BIST
  // ================================================================
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [2*NUM_BANKS-1:0] expected [NUM_SLICES];
    int expect_slice = -1;
    int expect_bit = -1;
    int polls = 0;
    string failing = "";

    // The failing macro that the run expects: slice, then BIST_FAIL bit
    void'($value$plusargs("expect_slice=%d", expect_slice));
    void'($value$plusargs("expect_bit=%d", expect_bit));
    for (int s = 0; s < NUM_SLICES; s++)
      expected[s] = '0;
    if (expect_slice >= 0)
      expected[expect_slice][expect_bit] = 1'b1;

    reset_all(10);
    wait_ready(INIT_CYCLES + 40);
    check_id();
    csr_access(1'b1, CSR_BIST_CTRL, 32'h1, status);

    do begin
      repeat (20) @(negedge csr_clk);
      csr_read(CSR_STATUS, status);
      polls++;
    end while (!(status[STATUS_DONE] === 1'b1 && status[STATUS_READY] === 1'b1) && polls < 200);
    $display("bist: STATUS 0x%08h after %0d polls (%0t ns)", status, polls, $time);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_BIST] !== 1'b0)
      fail($sformatf("BIST did not end: STATUS 0x%08h", status));
    if (status[STATUS_FAILED] !== (expect_slice >= 0))
      fail($sformatf("STATUS failed bit %b, expected %b", status[STATUS_FAILED], expect_slice >= 0));

    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_read(CSR_BIST_FAIL + 16'(s), fail_bits);
      if (fail_bits !== 32'(expected[s]))
        fail($sformatf("BIST_FAIL[%0d] 0x%08h, expected 0x%08h", s, fail_bits, 32'(expected[s])));
      for (int b = 0; b < 2 * NUM_BANKS; b++)
        if (fail_bits[b] === 1'b1)
          failing = {failing, $sformatf(" slice %0d %s %0d", s, b < NUM_BANKS ? "bank" : "map",
                                        b % NUM_BANKS)};
    end
    $display("bist: failing macros:%s", failing == "" ? " none" : failing);
    if (expect_slice >= 0 && faults_injected != 1)
      fail($sformatf("%0d macros took the fault, one expected", faults_injected));
    if (faults_injected != 0)
      $display("fault: injected into %0d macro", faults_injected);

    // The default allocation is back, so an access works again
    if (expect_slice < 0) begin
      wait_ready(40);
      functional_access();
    end
  endtask

  // ================================================================
  // Main
  // ================================================================
  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "scan";
    idle_inputs();
    rst_n      = 1'b1;
    csr_rst_n  = 1'b1;
    test_rst_n = 1'b1;
    test_mode  = (mode == "scan");
    scan_en    = (mode == "scan");
    shifting   = (mode == "scan");

    case (mode)
      "scan":   run_scan();
      "xcheck": run_xcheck();
      "bist":   run_bist();
      default:  fail($sformatf("unknown mode %s", mode));
    endcase

    if (errors == 0)
      $display("NETSIM PASS top %s banks %0d", mode, NUM_BANKS);
    else
      $display("NETSIM FAIL top %s: %0d errors", mode, errors);
    $finish;
  end

  initial begin
    #100us;
    $display("NETSIM FAIL top: watchdog");
    $finish;
  end

endmodule
