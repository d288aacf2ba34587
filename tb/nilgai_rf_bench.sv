// ------------------------------------------------------------------
// nilgai_rf_bench.sv    Stimulus, scoreboard and runs of the testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module nilgai_rf_bench
  import nilgai_rf_ref_pkg::*;
(
  output logic          clk = 1'b0,
  output logic          rst_n,

  output logic [3:0]    rd_req_valid,
  output logic [23:0]   rd_req_warp,
  output logic [31:0]   rd_req_reg,
  input  logic [3:0]    rd_req_ready,
  input  logic [3:0]    rd_req_stall,
  input  logic [3:0]    rd_rsp_valid,
  input  logic [3:0]    rd_rsp_error,
  input  logic [1023:0] rd_rsp_data0,
  input  logic [1023:0] rd_rsp_data1,
  input  logic [1023:0] rd_rsp_data2,
  input  logic [1023:0] rd_rsp_data3,

  output logic [1:0]    wr_req_valid,
  output logic [11:0]   wr_req_warp,
  output logic [15:0]   wr_req_reg,
  input  logic [1:0]    wr_req_ready,
  input  logic [1:0]    wr_req_stall,
  output logic [1023:0] wr_req_data0,
  output logic [1023:0] wr_req_data1,

  output logic          alloc_req_valid,
  output logic [5:0]    alloc_req_warp,
  output logic [6:0]    alloc_req_count,
  output logic [5:0]    alloc_req_segments,
  input  logic          alloc_req_ready,
  input  logic          alloc_done,
  input  logic          alloc_error,

  output logic          csr_clk = 1'b0,
  output logic          csr_rst_n,
  output logic          csr_req,
  output logic          csr_write,
  output logic [15:0]   csr_addr,
  output logic [31:0]   csr_wdata,
  input  logic          csr_ack,
  input  logic [31:0]   csr_rdata,

  output logic          test_clk = 1'b0,
  output logic          test_rst_n,
  output logic          test_mode,
  output logic          scan_en,
  output logic [71:0]   scan_in,
  input  logic [71:0]   scan_out,
  input  logic          test_ph0_out
);

  // ================================================================
  // Constants
  // ================================================================
  localparam int PORTS        = 6;
  localparam int READ_PORTS   = 4;
  localparam int LATENCY      = 6;
  localparam int INIT_CYCLES  = 72;
  localparam int WRITE_WINDOW = 6;
  localparam int REPLAY_BOUND = 11;
  localparam int RESET_GRACE  = 5;
  localparam int MAX_ERRORS   = 40;

  localparam logic [15:0] CSR_ID           = 16'h0000;
  localparam logic [15:0] CSR_STATUS       = 16'h0001;
  localparam logic [15:0] CSR_BIST_CTRL    = 16'h0002;
  localparam logic [15:0] CSR_RANGE_READS  = 16'h0003;
  localparam logic [15:0] CSR_RANGE_WRITES = 16'h0004;
  localparam logic [15:0] CSR_ALLOC_ERRORS = 16'h0005;
  localparam logic [15:0] CSR_BIST_FAIL    = 16'h0010;
  localparam logic [15:0] CSR_FREE_COUNT   = 16'h0020;
  localparam logic [15:0] CSR_ALLOC        = 16'h0040;

  localparam int STATUS_READY   = 0;
  localparam int STATUS_BIST    = 2;
  localparam int STATUS_REALLOC = 3;
  localparam int STATUS_DONE    = 4;
  localparam int STATUS_FAILED  = 5;

  // ================================================================
  // Run options
  // ================================================================
  string    test_name;
  int       num_banks;
  int       seed;
  bit       verbose;
  real      period_ns;
  real      watchdog_us;
  rf_ref_model model;
  rf_arbiter_model arbiter;

  // ================================================================
  // Error accounting
  // ================================================================
  int errors;
  int tick;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", tick, message);
  endfunction

  function automatic void bench_check(bit condition, string message);
    if (!condition)
      bench_error(message);
  endfunction

  // ================================================================
  // Random numbers
  // ================================================================
  // Own generator, so that both simulators draw the same sequence.
  longint unsigned rng_state;

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rng_next() % longint'(limit));
  endfunction

  function automatic word_t rand_word();
    word_t value;
    for (int i = 0; i < 16; i++)
      value[64 * i +: 64] = rng_next();
    return value;
  endfunction

  function automatic word_t pattern_word(logic [7:0] value);
    return {128{value}};
  endfunction

  // ================================================================
  // Clocks
  // ================================================================
  // The clocks start low from their declarations, so that no falling
  // edge at time zero adds an engine step and moves the random draws.
  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 csr_clk = ~csr_clk;
  end

  initial begin
    #0.3;
    forever #0.625 test_clk = ~test_clk;
  end

  // ================================================================
  // Request rings
  // ================================================================
  // Fixed rings of request ids: one per port for requests waiting to be
  // taken, and one per read port for responses due. Arrays of queues are
  // avoided, because Verilator 5.046 loses pushes into them from functions.
  localparam int RINGS     = PORTS + READ_PORTS;
  localparam int RING_SIZE = 4096;
  localparam int DUE       = PORTS;

  int ring_slot [RINGS][RING_SIZE];
  int ring_head [RINGS];
  int ring_count [RINGS];

  function automatic int queued(int ring);
    return ring_count[ring];
  endfunction

  function automatic int ring_front(int ring);
    return ring_slot[ring][ring_head[ring]];
  endfunction

  function automatic int ring_back(int ring);
    return ring_slot[ring][(ring_head[ring] + ring_count[ring] - 1) % RING_SIZE];
  endfunction

  function automatic int ring_pop(int ring);
    int id = ring_slot[ring][ring_head[ring]];
    ring_head[ring] = (ring_head[ring] + 1) % RING_SIZE;
    ring_count[ring]--;
    return id;
  endfunction

  function automatic void ring_push_back(int ring, int id);
    if (ring_count[ring] == RING_SIZE) begin
      bench_error("request ring full");
      return;
    end
    ring_slot[ring][(ring_head[ring] + ring_count[ring]) % RING_SIZE] = id;
    ring_count[ring]++;
  endfunction

  function automatic void ring_push_front(int ring, int id);
    if (ring_count[ring] == RING_SIZE) begin
      bench_error("request ring full");
      return;
    end
    ring_head[ring] = (ring_head[ring] + RING_SIZE - 1) % RING_SIZE;
    ring_slot[ring][ring_head[ring]] = id;
    ring_count[ring]++;
  endfunction

  // ================================================================
  // Requests
  // ================================================================
  typedef struct {
    int     port;
    bit     write;
    int     warp;
    int     reg_index;
    word_t  data;
    int     presented;
    int     first_tick;
    int     take_tick;
    int     grant_tick;
    int     stalls;
    range_t range;
    int     due;
    bit     known;
    word_t  expected;
    bit     held;
    bit     must_stall;
    int     hold_stalls;
    int     conflict_stalls;
    bit     dropped;
    bit     abandon;
    int     pause;
  } request_t;

  typedef struct {
    int warp;
    int reg_index;
    int grant_tick;
  } recent_write_t;

  request_t requests [$];
  int       last_id [PORTS];
  int       resume_tick [PORTS];
  int       in_r1 [PORTS];
  recent_write_t recent_writes [$];

  int       reads_granted;
  int       writes_granted;
  int       stalls_seen;
  int       max_replays;
  int       checked_reads;

  // Submit a request for the next drive; returns its id.
  function automatic int submit(int port, int warp, int reg_index, word_t data = '0);
    request_t r;
    r.port       = port;
    r.write      = port >= READ_PORTS;
    r.warp       = warp;
    r.reg_index   = reg_index;
    r.data       = data;
    r.presented  = 0;
    r.first_tick = -1;
    r.take_tick  = -1;
    r.grant_tick = -1;
    r.stalls     = 0;
    r.range      = RANGE_IN;
    r.held       = 0;
    r.must_stall = 0;
    r.hold_stalls = 0;
    r.conflict_stalls = 0;
    r.dropped    = 0;
    r.abandon    = 0;
    r.pause      = 0;
    requests.push_back(r);
    ring_push_back(port, requests.size() - 1);
    last_id[port] = requests.size() - 1;
    return requests.size() - 1;
  endfunction

  // A port that keeps presenting its dropped request and nothing else
  function automatic bit port_free(int port);
    return queued(port) == 0 && in_r1[port] < 0 && tick >= resume_tick[port] &&
           (last_id[port] < 0 || request_done(last_id[port]));
  endfunction

  // Replays after drops by conflict since the last group drop
  function automatic int replays(int id);
    return requests[id].conflict_stalls;
  endfunction

  function automatic bit request_done(int id);
    return requests[id].grant_tick >= 0 || requests[id].dropped;
  endfunction

  // ================================================================
  // Reallocation requests
  // ================================================================
  typedef struct {
    int first;
    int count;
    int segments;
  } alloc_t;

  alloc_t   alloc_queue [$];
  int       alloc_state;        // 0 idle, 1 presenting, 2 taken
  alloc_t   alloc_now;
  int       alloc_take_tick;
  int       alloc_done_tick;
  int       alloc_last_error;
  int       alloc_timeout;
  int       alloc_completed;
  int       hold_budget [MAX_BANKS];
  bit       grower_mask [64];
  bit       donor_mask [64];
  int       old_segments [64];
  int       hold_until;
  bit       bist_requested;

  function automatic void alloc_submit(int first, int count, int segments);
    alloc_t a;
    a.first = first;
    a.count = count;
    a.segments = segments;
    alloc_queue.push_back(a);
  endfunction

  function automatic bit alloc_idle();
    return alloc_state == 0 && alloc_queue.size() == 0;
  endfunction

  // ================================================================
  // Background traffic
  // ================================================================
  // Conflict-free traffic on the masked ports: each port gets a bank of its
  // own from the bank mask, and a warp from [bg_warp_low, bg_warp_high].
  bit       bg_on;
  bit [5:0] bg_ports;
  bit [9:0] bg_banks;
  int       bg_warp_low;
  int       bg_warp_high;
  int       pool_key [MAX_BANKS][256];
  int       pool_count [MAX_BANKS];

  // A register of warp in bank, in range of the current table, or -1.
  function automatic int register_in_bank(int warp, int bank);
    int choices [$];
    for (int s = 0; s < model.segments[warp]; s++)
      if ((s + warp) % num_banks == bank)
        choices.push_back(s);
    if (choices.size() == 0)
      return -1;
    return 4 * choices[rand_below(choices.size())] + rand_below(4);
  endfunction

  function automatic void pool_add(int bank, int warp, int reg_index);
    if (pool_count[bank] < 256) begin
      pool_key[bank][pool_count[bank]] = key_of(warp, reg_index);
      pool_count[bank]++;
    end else begin
      pool_key[bank][rand_below(256)] = key_of(warp, reg_index);
    end
  endfunction

  function automatic int key_of(int warp, int reg_index);
    return warp * 256 + reg_index;
  endfunction

  function automatic void traffic_free(bit [5:0] ports, bit [9:0] banks, int warp_low, int warp_high);
    int bank_list [$];
    int bank;
    int warp;
    int reg_index;
    int k;
    for (int b = 0; b < num_banks; b++)
      if (banks[b])
        bank_list.push_back(b);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p] || queued(p) != 0 || bank_list.size() == 0)
        continue;
      k = rand_below(bank_list.size());
      bank = bank_list[k];
      bank_list.delete(k);
      reg_index = -1;
      if (p < READ_PORTS && pool_count[bank] != 0 && rand_below(8) != 0) begin
        k = pool_key[bank][rand_below(pool_count[bank])];
        warp = k / 256;
        reg_index = k % 256;
        if (warp < warp_low || warp > warp_high || !model.in_range(warp, reg_index) ||
            model.bank_of(warp, reg_index) != bank)
          reg_index = -1;
      end
      for (int attempt = 0; attempt < 16 && reg_index < 0; attempt++) begin
        warp = warp_low + rand_below(warp_high - warp_low + 1);
        reg_index = register_in_bank(warp, bank);
      end
      if (reg_index < 0)
        continue;
      if (p >= READ_PORTS)
        pool_add(bank, warp, reg_index);
      void'(submit(p, warp, reg_index, rand_word()));
    end
  endfunction

  // ================================================================
  // Reset state of the engine
  // ================================================================
  bit  armed;
  bit  in_reset;
  int  reset_ticks;
  int  release_tick;
  bit  ready_seen;
  bit  [5:0] ready_now;
  bit  [5:0] stall_now;
  bit  alloc_ready_now;

  event tick_event;

  function automatic void flush_engine();
    int id;
    for (int p = 0; p < PORTS; p++) begin
      while (queued(p) != 0) begin
        id = ring_pop(p);
        requests[id].dropped = 1;
      end
      if (in_r1[p] >= 0)
        requests[in_r1[p]].dropped = 1;
      in_r1[p] = -1;
    end
    for (int p = 0; p < READ_PORTS; p++)
      while (queued(DUE + p) != 0) begin
        id = ring_pop(DUE + p);
        requests[id].dropped = 1;
      end
    alloc_queue.delete();
    alloc_state = 0;
    hold_until = -1;
    bg_on = 0;
    for (int p = 0; p < PORTS; p++)
      resume_tick[p] = 0;
  endfunction

  // ================================================================
  // Port pins
  // ================================================================
  function automatic logic port_ready(int p);
    return (p < READ_PORTS) ? rd_req_ready[p] : wr_req_ready[p - READ_PORTS];
  endfunction

  function automatic logic port_stall(int p);
    return (p < READ_PORTS) ? rd_req_stall[p] : wr_req_stall[p - READ_PORTS];
  endfunction

  function automatic word_t rsp_data(int p);
    case (p)
      0: return rd_rsp_data0;
      1: return rd_rsp_data1;
      2: return rd_rsp_data2;
      default: return rd_rsp_data3;
    endcase
  endfunction

  function automatic void drive_port(int p, bit valid, int warp, int reg_index, word_t data);
    if (p < READ_PORTS) begin
      rd_req_valid[p] = valid;
      rd_req_warp[6 * p +: 6] = warp[5:0];
      rd_req_reg[8 * p +: 8] = reg_index[7:0];
    end else begin
      wr_req_valid[p - READ_PORTS] = valid;
      wr_req_warp[6 * (p - READ_PORTS) +: 6] = warp[5:0];
      wr_req_reg[8 * (p - READ_PORTS) +: 8] = reg_index[7:0];
      if (p == READ_PORTS)
        wr_req_data0 = data;
      else
        wr_req_data1 = data;
    end
  endfunction

  // ================================================================
  // Engine: one step per falling edge of clk
  // ================================================================
  // Outputs are sampled at the falling edge, after the rising edge has
  // settled them, and inputs are driven there for the next rising edge.
  always @(negedge clk) begin : engine
    tick++;
    sample_outputs();
    watch_reset();
    if (armed && !in_reset) begin
      check_unknowns();
      watch_alloc();
      resolve_grants();
      check_responses();
    end
    if (!in_reset)
      drive_inputs();
    -> tick_event;
  end

  function automatic void sample_outputs();
    for (int p = 0; p < PORTS; p++) begin
      ready_now[p] = port_ready(p) === 1'b1;
      stall_now[p] = port_stall(p) === 1'b1;
    end
    alloc_ready_now = alloc_req_ready === 1'b1;
  endfunction

  // ------------------------------------------------------------
  // Reset and initialization
  // ------------------------------------------------------------
  function automatic void watch_reset();
    if (rst_n !== 1'b1 || test_mode !== 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_ticks = 0;
        forget_recent_writes();
        flush_engine();
        model.core_reset();
        if (arbiter != null)
          arbiter.restart();
        drive_idle_ports();
      end
      // In test mode the outputs follow the shift clocks, so the reset
      // is counted from the return to func.
      if (test_mode !== 1'b0)
        reset_ticks = 0;
      reset_ticks++;
      // Outputs settle from the fourth rising edge under reset on.
      if (reset_ticks >= RESET_GRACE) begin
        armed = 1;
        bench_check(ready_now == 6'b0 && !alloc_ready_now, "ready high in reset");
        bench_check(rd_rsp_valid === 4'b0, "read response in reset");
        bench_check(stall_now == 6'b0, "stall in reset");
        bench_check(alloc_done === 1'b0 && alloc_error === 1'b0, "alloc_done or alloc_error in reset");
        if ({rd_rsp_data0, rd_rsp_data1, rd_rsp_data2, rd_rsp_data3} !== '0)
          bench_error("read data nonzero in reset");
      end
      release_tick = -1;
    end else if (in_reset) begin
      in_reset = 0;
      release_tick = tick;
      ready_seen = 0;
    end
    if (armed && !in_reset && release_tick >= 0 && !ready_seen) begin
      if (ready_now != 6'b0 || alloc_ready_now) begin
        ready_seen = 1;
        if (tick - release_tick < INIT_CYCLES)
          bench_error($sformatf("ready %0d cycles after reset release, before map initialization ends",
                                tick - release_tick));
      end
    end
  endfunction

  function automatic void forget_recent_writes();
    foreach (recent_writes[i])
      if (recent_writes[i].grant_tick >= tick - WRITE_WINDOW)
        model.forget(recent_writes[i].warp, recent_writes[i].reg_index);
    for (int p = 0; p < PORTS; p++)
      if (in_r1[p] >= 0 && requests[in_r1[p]].write)
        model.forget(requests[in_r1[p]].warp, requests[in_r1[p]].reg_index);
    recent_writes.delete();
  endfunction

  function automatic void drive_idle_ports();
    for (int p = 0; p < PORTS; p++)
      drive_port(p, 0, 0, 0, '0);
    alloc_req_valid = 0;
  endfunction

  // ------------------------------------------------------------
  // Control outputs are never unknown after reset
  // ------------------------------------------------------------
  function automatic void check_unknowns();
    bench_check(!$isunknown(rd_req_ready) && !$isunknown(wr_req_ready) && !$isunknown(alloc_req_ready),
                "unknown ready");
    bench_check(!$isunknown(rd_req_stall) && !$isunknown(wr_req_stall), "unknown stall");
    bench_check(!$isunknown(rd_rsp_valid) && !$isunknown(rd_rsp_error), "unknown read response");
    bench_check(!$isunknown(alloc_done) && !$isunknown(alloc_error), "unknown alloc_done or alloc_error");
  endfunction

  // ------------------------------------------------------------
  // Register port outputs
  // ------------------------------------------------------------
  bit csr_armed;
  int csr_reset_edges;

  always @(negedge csr_clk) begin : csr_watch
    if (test_mode !== 1'b0) begin
      csr_reset_edges = 0;
    end else if (csr_rst_n !== 1'b1) begin
      csr_armed = 1;
      csr_reset_edges++;
      if (csr_reset_edges >= 2 && (csr_ack !== 1'b0 || csr_rdata !== '0))
        bench_error("csr_ack or csr_rdata nonzero in register port reset");
    end else if (csr_armed && $isunknown(csr_ack)) begin
      csr_reset_edges = 0;
      bench_error("unknown csr_ack");
    end else begin
      csr_reset_edges = 0;
    end
  end

  // ------------------------------------------------------------
  // Register port handshake
  // ------------------------------------------------------------
  // A request is outstanding from the rise of csr_req until its csr_ack
  // rises. The port is closed from the fall of rst_n until every ready
  // output is 1 again.
  bit csr_outstanding;
  bit csr_open;
  int csr_ack_rises;
  int csr_rises_at_reset;
  int csr_reset_tick;

  always @(posedge csr_req)
    csr_outstanding = 1;

  always @(negedge rst_n) begin
    csr_open = 0;
    csr_reset_tick = tick;
    csr_rises_at_reset = csr_ack_rises;
  end

  always @(negedge clk)
    if (rst_n === 1'b1 && rd_req_ready === 4'hF && wr_req_ready === 2'b11)
      csr_open = 1;

  always @(posedge csr_ack) begin : csr_ack_rise
    if (csr_armed && test_mode === 1'b0 && csr_rst_n === 1'b1) begin
      csr_ack_rises++;
      if (!csr_outstanding)
        bench_error("csr_ack rose with no request outstanding");
      if (!csr_open)
        bench_error($sformatf("csr_ack rose %0d cycles after rst_n fell, before the ports opened again",
                              tick - csr_reset_tick));
      csr_outstanding = 0;
    end
  end

  always @(negedge csr_ack) begin : csr_ack_fall
    if (csr_armed && test_mode === 1'b0 && csr_rst_n === 1'b1 && csr_req === 1'b1)
      bench_error("csr_ack fell while csr_req is 1");
  end

  // ------------------------------------------------------------
  // Shift phase 0 at its pin
  // ------------------------------------------------------------
  // test_ph0_out divides test_clk by four with a 50% duty, so it holds each
  // level for exactly two test_clk cycles, and stands still in test reset.
  int   phase_run;
  logic phase_last;
  int   phase_edges;

  always @(negedge test_clk) begin : phase_watch
    if (test_rst_n !== 1'b1) begin
      phase_run = 0;
      phase_edges = 0;
    end else begin
      phase_edges++;
      if (test_ph0_out === phase_last) begin
        phase_run++;
      end else begin
        if (phase_edges > 4 && phase_run != 2)
          bench_error($sformatf("test_ph0_out held a level for %0d test_clk cycles", phase_run));
        phase_run = 1;
      end
      if (phase_edges > 4 && phase_run > 2)
        bench_error("test_ph0_out stopped while the test clock divider runs");
      if (phase_edges > 4 && $isunknown(test_ph0_out))
        bench_error("unknown test_ph0_out");
    end
    phase_last = test_ph0_out;
  end

  // ------------------------------------------------------------
  // Reallocation end
  // ------------------------------------------------------------
  function automatic void watch_alloc();
    if (alloc_state == 2 && alloc_ready_now)
      bench_error($sformatf("alloc_req_ready high %0d cycles after the take of a reallocation (alloc_done %b)",
                            tick - alloc_take_tick, alloc_done));
    if (alloc_done !== 1'b1) begin
      if (alloc_state == 2 && tick - alloc_take_tick > alloc_timeout) begin
        bench_error($sformatf("reallocation warp %0d count %0d segments %0d taken in cycle %0d never ended",
                              alloc_now.first, alloc_now.count, alloc_now.segments, alloc_take_tick));
        model.active = 0;
        alloc_state = 0;
      end
      return;
    end
    if (alloc_state != 2) begin
      bench_error("alloc_done without a taken request");
      return;
    end
    alloc_done_tick = tick;
    alloc_last_error = alloc_error;
    if (verbose)
      $display("TRACE %0d alloc done error %b", tick, alloc_error);
    alloc_completed++;
    if (bist_requested && alloc_error === 1'b1) begin
      model.abort();
    end else begin
      if (alloc_error !== (model.outcome == ALLOC_REFUSE))
        bench_error($sformatf("reallocation warp %0d count %0d segments %0d: alloc_error %b, expected %0d",
                            alloc_now.first, alloc_now.count, alloc_now.segments, alloc_error,
                            model.outcome == ALLOC_REFUSE));
      model.finish();
    end
    hold_until = tick + 2;
    alloc_state = 0;
  endfunction

  // ------------------------------------------------------------
  // Grants, cycle R1
  // ------------------------------------------------------------
  function automatic void resolve_grants();
    int candidates [MAX_BANKS];
    int winners [MAX_BANKS];
    int maybe [MAX_BANKS];
    int id;
    int bank;
    bit hold_window;

    for (int b = 0; b < MAX_BANKS; b++) begin
      candidates[b] = 0;
      winners[b] = 0;
      maybe[b] = 0;
    end
    hold_window = model.active || tick <= hold_until;

    for (int p = 0; p < PORTS; p++) begin
      id = in_r1[p];
      if (id < 0) begin
        if (stall_now[p])
          bench_error($sformatf("port %0d stall without a take in the cycle before", p));
        continue;
      end
      bank = model.bank_of(requests[id].warp, requests[id].reg_index);
      if (requests[id].range == RANGE_IN && !requests[id].held) begin
        candidates[bank]++;
      end
      if (!stall_now[p] && requests[id].range == RANGE_IN)
        winners[bank]++;
      // A granted donor access to a segment it loses may or may not have
      // taken its bank (interface: either outcome), so the bank is not
      // known to be idle in that cycle.
      if (!stall_now[p] && requests[id].range == RANGE_EITHER)
        maybe[bank]++;
      if (requests[id].range == RANGE_OUT && !requests[id].held)
        if (stall_now[p])
          bench_error($sformatf("port %0d: warp %0d register %0d beyond its allocation was stalled",
                                p, requests[id].warp, requests[id].reg_index));
      if (requests[id].must_stall && !stall_now[p])
        bench_error($sformatf("port %0d: warp %0d of a growing group, taken in cycle %0d, granted before alloc_done",
                              p, requests[id].warp, requests[id].take_tick));
    end

    // One bank access per bank and cycle, and no idle bank with a waiting request
    for (int b = 0; b < num_banks; b++) begin
      if (winners[b] > 1)
        bench_error($sformatf("bank %0d granted %0d accesses in one cycle", b, winners[b]));
      if (candidates[b] != 0 && winners[b] == 0 && maybe[b] == 0) begin
        if (!hold_window || model.map_ops[b] == 0) begin
          bench_error($sformatf("bank %0d: %0d requests and none granted", b, candidates[b]));
        end else if (candidates[b] == 1) begin
          hold_budget[b]--;
          if (hold_budget[b] < 0)
            bench_error($sformatf("bank %0d stalled more cycles than its %0d map operations hold",
                                  b, model.map_ops[b]));
        end
      end
    end

    check_arbitration(hold_window);

    for (int p = 0; p < PORTS; p++) begin
      id = in_r1[p];
      if (id < 0)
        continue;
      if (stall_now[p]) begin
        if (verbose)
          $display("TRACE %0d stall port %0d warp %0d reg %0d id %0d", tick, p, requests[id].warp,
                   requests[id].reg_index, id);
        requests[id].stalls++;
        stalls_seen++;
        bank = model.bank_of(requests[id].warp, requests[id].reg_index);
        if (requests[id].must_stall) begin
          requests[id].hold_stalls++;
          requests[id].conflict_stalls = 0;
        end else if (hold_window && model.map_ops[bank] != 0) begin
          requests[id].hold_stalls++;
        end else begin
          requests[id].conflict_stalls++;
        end
        continue;
      end
      grant(id);
    end
  endfunction

  // Every stall and grant against the rotating priority and the mark.
  // A rule the bench cannot know (a bank hold during a reallocation, a
  // donor's lost segment) is left open and both outcomes are followed.
  int arbitration_errors;

  function automatic void check_arbitration(bit hold_window);
    bit valid [ARB_PORTS];
    int options [ARB_PORTS];
    int bank [ARB_PORTS];
    int id;
    string text;

    for (int p = 0; p < PORTS; p++) begin
      id = in_r1[p];
      valid[p] = id >= 0;
      options[p] = 0;
      bank[p] = 0;
      if (id < 0)
        continue;
      bank[p] = model.bank_of(requests[id].warp, requests[id].reg_index);
      if (requests[id].must_stall) begin
        options[p] = 1 << KIND_GROUP;
      end else if (requests[id].range == RANGE_OUT) begin
        options[p] = 1 << KIND_RANGE;
      end else begin
        options[p] = 1 << KIND_CONTEND;
        if (requests[id].range == RANGE_EITHER)
          options[p] |= 1 << KIND_RANGE;
        if (hold_window && model.map_ops[bank[p]] != 0)
          options[p] |= 1 << KIND_HELD;
      end
    end

    if (!arbiter.step(valid, options, bank, stall_now)) begin
      arbitration_errors++;
      text = "";
      for (int p = 0; p < PORTS; p++)
        if (valid[p])
          text = {text, $sformatf(" port %0d bank %0d rules %b stall %b;", p, bank[p], 4'(options[p]), stall_now[p])};
      bench_error({"arbitration differs from the rotating priority and mark:", text});
    end
  endfunction

  function automatic void grant(int id);
    request_t r;
    recent_write_t recent;
    r = requests[id];
    if (verbose)
      $display("TRACE %0d grant port %0d warp %0d reg %0d range %0d id %0d", tick, r.port, r.warp, r.reg_index,
               r.range, id);
    requests[id].grant_tick = tick;
    if (replays(id) > max_replays)
      max_replays = replays(id);
    if (r.write) begin
      writes_granted++;
      case (r.range)
        RANGE_IN: begin
          model.write(r.warp, r.reg_index, r.data);
          recent.warp = r.warp;
          recent.reg_index = r.reg_index;
          recent.grant_tick = tick;
          recent_writes.push_back(recent);
          if (recent_writes.size() > 16)
            void'(recent_writes.pop_front());
        end
        RANGE_OUT:
          model.count_range_write();
        default: begin
          model.forget(r.warp, r.reg_index);
          model.counters_loose = 1;
        end
      endcase
    end else begin
      reads_granted++;
      requests[id].due = r.take_tick + LATENCY;
      requests[id].known = r.range != RANGE_OUT && model.known(r.warp, r.reg_index);
      requests[id].expected = model.read(r.warp, r.reg_index);
      if (r.range == RANGE_OUT)
        model.count_range_read();
      if (r.range == RANGE_EITHER)
        model.counters_loose = 1;
      ring_push_back(DUE + r.port, id);
    end
  endfunction

  // ------------------------------------------------------------
  // Read responses, cycle R6
  // ------------------------------------------------------------
  function automatic void check_responses();
    request_t r;
    int id;
    word_t data;
    for (int p = 0; p < READ_PORTS; p++) begin
      data = rsp_data(p);
      if (queued(DUE + p) != 0 && requests[ring_front(DUE + p)].due == tick) begin
        id = ring_pop(DUE + p);
        r = requests[id];
        if (rd_rsp_valid[p] !== 1'b1) begin
          bench_error($sformatf("port %0d: no response %0d cycles after the take of warp %0d register %0d",
                                p, LATENCY, r.warp, r.reg_index));
          continue;
        end
        if (r.range == RANGE_OUT || (r.range == RANGE_EITHER && rd_rsp_error[p] === 1'b1)) begin
          if (rd_rsp_error[p] !== 1'b1)
            bench_error($sformatf("port %0d: warp %0d register %0d beyond its allocation without rd_rsp_error",
                                  p, r.warp, r.reg_index));
          if (data !== '0)
            bench_error($sformatf("port %0d: data with rd_rsp_error", p));
        end else begin
          if (rd_rsp_error[p] !== 1'b0)
            bench_error($sformatf("port %0d: rd_rsp_error on warp %0d register %0d within its allocation",
                                  p, r.warp, r.reg_index));
          if (r.known) begin
            checked_reads++;
            if (data !== r.expected)
              bench_error($sformatf("port %0d: warp %0d register %0d read %h, expected %h (granted in cycle %0d)",
                                    p, r.warp, r.reg_index, data[63:0], r.expected[63:0], r.grant_tick));
          end
        end
      end else begin
        if (rd_rsp_valid[p] !== 1'b0)
          bench_error($sformatf("port %0d: response without a granted read", p));
        if (data !== '0)
          bench_error($sformatf("port %0d: data nonzero without rd_rsp_valid", p));
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Drive, cycle R0
  // ------------------------------------------------------------
  // Outcome expected of a request taken in this cycle. Every warp of the
  // group is dropped in the take cycle of a reallocation, and growers from
  // then until alloc_done. From the alloc_done cycle on the new allocation
  // serves every warp.
  function automatic void take(int id, bit after_take);
    int warp = requests[id].warp;
    bit take_cycle = alloc_state == 2 && alloc_take_tick == tick;
    bit in_group = warp >= alloc_now.first && warp < alloc_now.first + alloc_now.count;
    requests[id].take_tick = tick;
    if (verbose)
      $display("TRACE %0d take port %0d warp %0d reg %0d id %0d", tick, requests[id].port, warp,
               requests[id].reg_index, id);
    requests[id].range = model.range_of(warp, requests[id].reg_index, after_take);
    requests[id].must_stall = (take_cycle && in_group) || (grower_mask[warp] && after_take);
    requests[id].held = requests[id].must_stall;
  endfunction

  function automatic void drive_inputs();
    int stalled [PORTS];
    int id;
    bit after_take;

    for (int p = 0; p < PORTS; p++) begin
      stalled[p] = (in_r1[p] >= 0 && stall_now[p] && armed) ? in_r1[p] : -1;
      if (stalled[p] >= 0 && requests[stalled[p]].abandon) begin
        requests[stalled[p]].dropped = 1;
        stalled[p] = -1;
      end
    end

    if (bg_on)
      traffic_free(bg_ports, bg_banks, bg_warp_low, bg_warp_high);

    // Reallocation port first, so that requests taken in its take cycle
    // know of it
    if (alloc_state == 0 && alloc_queue.size() != 0) begin
      alloc_now = alloc_queue.pop_front();
      alloc_state = 1;
    end
    // Idle request fields carry noise, so that a request is seen to be
    // sampled only at its take.
    alloc_req_valid = alloc_state == 1;
    alloc_req_warp = alloc_state == 1 ? alloc_now.first[5:0] : 6'(rng_next());
    alloc_req_count = alloc_state == 1 ? alloc_now.count[6:0] : 7'(rng_next());
    alloc_req_segments = alloc_state == 1 ? alloc_now.segments[5:0] : 6'(rng_next());
    if (alloc_state == 1 && alloc_ready_now) begin
      for (int w = 0; w < 64; w++) begin
        old_segments[w] = model.segments[w];
        grower_mask[w] = w >= alloc_now.first && w < alloc_now.first + alloc_now.count &&
                         alloc_now.segments > model.segments[w];
        donor_mask[w] = w >= alloc_now.first && w < alloc_now.first + alloc_now.count &&
                        alloc_now.segments < model.segments[w];
      end
      void'(model.take(alloc_now.first, alloc_now.count, alloc_now.segments));
      alloc_state = 2;
      alloc_take_tick = tick;
      alloc_timeout = 4 * model.total_map_ops() + 2000;
      if (verbose)
        $display("TRACE %0d alloc take warp %0d count %0d segments %0d", tick, alloc_now.first, alloc_now.count,
                 alloc_now.segments);
      for (int b = 0; b < MAX_BANKS; b++)
        hold_budget[b] = 2 * model.map_ops[b];
    end

    after_take = alloc_state == 2 && alloc_take_tick < tick;
    for (int p = 0; p < PORTS; p++) begin
      in_r1[p] = -1;
      if (queued(p) == 0 || tick < resume_tick[p]) begin
        drive_port(p, 0, rand_below(64), rand_below(256), (p >= READ_PORTS && bg_on) ? rand_word() : '0);
        continue;
      end
      id = ring_front(p);
      drive_port(p, 1, requests[id].warp, requests[id].reg_index, requests[id].data);
      requests[id].presented++;
      if (requests[id].first_tick < 0)
        requests[id].first_tick = tick;
      if (ready_now[p]) begin
        void'(ring_pop(p));
        take(id, after_take);
        in_r1[p] = id;
      end
    end

    // Stalled requests come back in the next cycle at the earliest, or
    // after their pause
    for (int p = 0; p < PORTS; p++)
      if (stalled[p] >= 0) begin
        ring_push_front(p, stalled[p]);
        resume_tick[p] = tick + 1 + requests[stalled[p]].pause;
      end
  endfunction

  // ================================================================
  // Waiting
  // ================================================================
  task automatic wait_ticks(int count);
    repeat (count) @(tick_event);
  endtask

  function automatic bit engine_idle();
    for (int p = 0; p < PORTS; p++)
      if (queued(p) != 0 || in_r1[p] >= 0)
        return 0;
    for (int p = 0; p < READ_PORTS; p++)
      if (queued(DUE + p) != 0)
        return 0;
    return alloc_idle();
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!engine_idle() && waited < limit) begin
      @(tick_event);
      waited++;
    end
    if (!engine_idle())
      bench_error($sformatf("requests still pending after %0d cycles", limit));
    wait_ticks(2);
  endtask

  task automatic wait_ready(int limit = 200);
    int waited = 0;
    while (ready_now != 6'b111111 && waited < limit) begin
      @(tick_event);
      waited++;
    end
    bench_check(ready_now == 6'b111111, $sformatf("ports not ready after %0d cycles", limit));
  endtask

  task automatic alloc_run(int first, int count, int segments, int limit = 4000);
    alloc_submit(first, count, segments);
    @(tick_event);
    while (!alloc_idle() && limit > 0) begin
      @(tick_event);
      limit--;
    end
    bench_check(alloc_idle(), $sformatf("reallocation warp %0d count %0d segments %0d did not end",
                                        first, count, segments));
  endtask

  // ================================================================
  // Register port
  // ================================================================
  int csr_accesses;
  int csr_ack_tick;

  task automatic csr_raise(bit write, logic [15:0] address, logic [31:0] wdata);
    @(negedge csr_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_req = 1;
  endtask

  // Waits for csr_ack of the raised request, keeps csr_req at 1 for hold
  // more csr_clk cycles, then drops it and waits for csr_ack to fall.
  task automatic csr_finish(bit write, logic [15:0] address, int hold, output logic [31:0] rdata,
                            input int limit = 3000);
    int waited;
    bit moved;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < limit);
    rdata = csr_rdata;
    csr_ack_tick = tick;
    if (csr_ack !== 1'b1)
      bench_error($sformatf("register 0x%04h: no csr_ack", address));
    moved = 0;
    repeat (hold) begin
      @(negedge csr_clk);
      moved |= !write && csr_ack === 1'b1 && csr_rdata !== rdata;
    end
    if (moved)
      bench_error($sformatf("register 0x%04h: csr_rdata moved while csr_ack is 1 and csr_req is held", address));
    csr_req = 0;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
      if (!write && csr_ack === 1'b1 && csr_rdata !== rdata)
        bench_error($sformatf("register 0x%04h: csr_rdata moved while csr_ack is 1", address));
    end while (csr_ack !== 1'b0 && waited < limit);
    bench_check(csr_ack === 1'b0, $sformatf("register 0x%04h: csr_ack stuck high", address));
    csr_accesses++;
  endtask

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            input int limit = 3000);
    csr_raise(write, address, wdata);
    csr_finish(write, address, 0, rdata, limit);
    csr_write = 0;
    csr_addr = 16'(rand_below(65536));
    csr_wdata = 32'(rng_next());
  endtask

  // csr_req rises just after a rising edge of csr_clk and the fields follow
  // delay ns later, inside their half-period budget. The 1 ps step keeps
  // the edge itself from seeing csr_req in either simulator. The fields
  // stay on the pins afterwards, as the next access's previous values.
  task automatic csr_access_late(bit write, logic [15:0] address, logic [31:0] wdata, real delay,
                                 output logic [31:0] rdata);
    @(posedge csr_clk);
    #0.001;
    csr_req = 1;
    #(delay - 0.001);
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_finish(write, address, 0, rdata);
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] rdata);
    csr_access(0, address, 32'(rng_next()), rdata);
  endtask

  task automatic csr_write_reg(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1, address, wdata, unused);
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    csr_read(address, value);
    bench_check(value === expected, $sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h",
                                              name, address, value, expected));
  endtask

  // Allocation table and free counts against the model
  task automatic csr_check_allocation(int warp_low = 0, int warp_high = 63);
    for (int b = 0; b < num_banks; b++)
      csr_expect(CSR_FREE_COUNT + 16'(b), 32'(model.free_slots[b]), $sformatf("FREE_COUNT[%0d]", b));
    for (int w = warp_low; w <= warp_high; w++)
      csr_expect(CSR_ALLOC + 16'(w), 32'(model.segments[w]), $sformatf("ALLOC[%0d]", w));
  endtask

  task automatic csr_check_counters();
    if (model.counters_loose) begin
      $display("NOTE counters not compared: an access met its own reallocation");
      return;
    end
    csr_expect(CSR_RANGE_READS, 32'(model.range_reads), "RANGE_READS");
    csr_expect(CSR_RANGE_WRITES, 32'(model.range_writes), "RANGE_WRITES");
    csr_expect(CSR_ALLOC_ERRORS, 32'(model.alloc_errors), "ALLOC_ERRORS");
  endtask

  // ================================================================
  // Resets
  // ================================================================
  // Reset edges fall between clock edges, as an asynchronous source would.
  task automatic core_reset(int cycles = 6);
    #(period_ns * 0.37);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.21);
    rst_n = 1;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    csr_rst_n = 0;
    test_rst_n = 0;
    repeat (8) @(posedge clk);
    repeat (2) @(posedge csr_clk);
    #(period_ns * 0.3);
    rst_n = 1;
    csr_rst_n = 1;
    test_rst_n = 1;
    wait_ready(INIT_CYCLES + 40);
  endtask

  // Scan shift, entered and left with all three resets asserted. The
  // macro models fail on a chip enable while test_mode is 1, and the
  // engine checks no port until test_mode is 0 again. Returns as the
  // resets are released after shift.
  task automatic scan_shift(int cycles);
    #(period_ns * 0.37);
    rst_n = 0;
    csr_rst_n = 0;
    test_rst_n = 0;
    repeat (RESET_GRACE + 2) @(posedge clk);
    test_mode = 1;
    scan_en = 1;
    fakeram_test_pkg::test_mode = 1;

    // Shift with the core running on the shift clocks, so that map
    // initialization meets the enable gating
    #1.1;
    rst_n = 1;
    csr_rst_n = 1;
    test_rst_n = 1;

    // scan_in moves 4 ns after each phase 0 edge, inside its window
    repeat (cycles) begin
      @(posedge test_ph0_out);
      #4.0;
      scan_in = {rng_next(), 8'(rng_next())};
    end

    // Leave shift
    rst_n = 0;
    csr_rst_n = 0;
    repeat (4) @(posedge test_ph0_out);
    #4.0;
    test_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    #1.3;
    test_mode = 0;
    fakeram_test_pkg::test_mode = 0;
    repeat (RESET_GRACE + 4) @(posedge clk);
    repeat (2) @(posedge csr_clk);
    #(period_ns * 0.21);
    rst_n = 1;
    csr_rst_n = 1;
    test_rst_n = 1;
  endtask

  // ================================================================
  // Shared tasks of the runs
  // ================================================================
  // Write every register of warps [low, high] below their allocation.
  task automatic fill_warps(int low, int high);
    int port = READ_PORTS;
    for (int w = low; w <= high; w++)
      for (int r = 0; r < 4 * model.segments[w]; r++) begin
        void'(submit(port, w, r, rand_word()));
        port = (port == READ_PORTS) ? READ_PORTS + 1 : READ_PORTS;
      end
    wait_idle();
  endtask

  // Read back every register of warps [low, high] up to limit.
  task automatic read_warps(int low, int high, int limit = 256);
    int port = 0;
    for (int w = low; w <= high; w++)
      for (int r = 0; r < limit && r < 256; r++) begin
        void'(submit(port, w, r));
        port = (port + 1) % READ_PORTS;
      end
    wait_idle();
  endtask

  task automatic background(bit on, bit [5:0] ports = 6'b111111, bit [9:0] banks = '1,
                            int warp_low = 0, int warp_high = 63);
    bg_ports = ports;
    bg_banks = banks & ((10'd1 << num_banks) - 10'd1);
    bg_warp_low = warp_low;
    bg_warp_high = warp_high;
    bg_on = on;
  endtask

  // ================================================================
  // Run 1: sustained conflict-free workload
  // ================================================================
  task automatic run_workload();
    int cycles = 2400;
    int start_tick;
    int reads_start;
    int writes_start;
    int probe;
    int latency;

    // Latency probe on an idle block
    probe = submit(0, 1, 0);
    wait_ticks(1);
    latency = -1;
    for (int i = 0; i < 12 && latency < 0; i++) begin
      @(tick_event);
      if (rd_rsp_valid[0] === 1'b1)
        latency = tick - requests[probe].take_tick;
    end
    wait_idle();

    background(1);
    wait_ticks(8);
    start_tick = tick;
    reads_start = reads_granted;
    writes_start = writes_granted;
    wait_ticks(cycles);
    background(0);
    bench_check(stalls_seen == 0, $sformatf("%0d stalls in conflict-free traffic", stalls_seen));
    $display("FIGURE reads_per_cycle %0.3f", real'(reads_granted - reads_start) / real'(tick - start_tick));
    $display("FIGURE writes_per_cycle %0.3f", real'(writes_granted - writes_start) / real'(tick - start_tick));
    $display("FIGURE read_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", tick);
    bench_check(latency == LATENCY, $sformatf("read latency %0d cycles", latency));
    wait_idle();
  endtask

  // ================================================================
  // Run 2: conflicts, replays, fairness and map operation holds
  // ================================================================
  task automatic run_conflicts();
    int hot;
    int warp;
    int reg_index;
    int ids [$];
    int start;
    int granted_port1;
    int parity;
    int fair_worst = 0;

    // Random conflicts on three banks, every port replaying its dropped
    // request until it is granted
    for (int i = 0; i < 600; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!port_free(p) || rand_below(4) == 0)
          continue;
        hot = rand_below(3);
        warp = rand_below(64);
        reg_index = register_in_bank(warp, hot);
        if (rand_below(10) == 0)
          reg_index = 4 * model.segments[warp] + rand_below(256 - 4 * model.segments[warp]);
        void'(submit(p, warp, reg_index, rand_word()));
      end
      @(tick_event);
    end
    wait_idle();
    bench_check(stalls_seen > 100, $sformatf("only %0d stalls in the conflict traffic", stalls_seen));
    bench_check(max_replays <= REPLAY_BOUND,
                $sformatf("a request was granted only after %0d replays (bound %0d)", max_replays, REPLAY_BOUND));
    $display("NOTE conflict traffic: %0d stalls, at most %0d replays of one request", stalls_seen, max_replays);

    // Fairness: port 1 replays in even cycles against port 0 in even and
    // port 2 in odd cycles, on one bank, at six phases of the rotation.
    for (int phase = 0; phase < 6; phase++) begin
      wait_ticks(phase + 1);
      ids.delete();
      start = tick + 1;
      granted_port1 = 0;
      for (int i = 0; i < 48; i++) begin
        parity = (tick + 1 - start) % 2;
        if (parity == 0) begin
          if (queued(0) == 0) begin
            warp = 16 + rand_below(8);
            void'(submit(0, warp, register_in_bank(warp, 0)));
          end
          if (port_free(1)) begin
            warp = 24 + rand_below(8);
            ids.push_back(submit(1, warp, register_in_bank(warp, 0)));
          end
        end else if (queued(2) == 0) begin
          warp = 32 + rand_below(8);
          void'(submit(2, warp, register_in_bank(warp, 0)));
        end
        @(tick_event);
      end
      wait_idle();
      foreach (ids[i]) begin
        bench_check(replays(ids[i]) <= REPLAY_BOUND,
                    $sformatf("fairness phase %0d: port 1 request %0d granted after %0d replays (bound %0d)",
                              phase, i, replays(ids[i]), REPLAY_BOUND));
        if (replays(ids[i]) > fair_worst)
          fair_worst = replays(ids[i]);
        if (requests[ids[i]].grant_tick >= 0)
          granted_port1++;
      end
      bench_check(granted_port1 >= 8, $sformatf("fairness phase %0d: port 1 granted only %0d times",
                                                phase, granted_port1));
    end
    $display("NOTE fairness pattern: port 1 granted after at most %0d replays", fair_worst);

    mark_starvation();
    mark_again();
    mark_abandoned();
    mark_kept_idle();
    mark_range_clear();
    mark_group_clear();
    $display("NOTE mark: %0d set, %0d set again in their clear cycle, %0d idle clears, %0d range clears, %0d group clears",
             arbiter.marks_set, arbiter.remarks, arbiter.idle_clears, arbiter.range_clears, arbiter.group_clears);
    bench_check(arbiter.remarks > 0, "no mark set again in the cycle it cleared");
    bench_check(arbiter.idle_clears > 0, "no mark cleared by an idle port");
    bench_check(arbiter.range_clears > 0, "no mark cleared by a range grant");
    bench_check(arbiter.group_clears > 0, "no mark cleared by a group drop");

    // Map operations hold only their own banks: traffic on every bank
    // while a small shrink and grow of one warp run.
    fill_warps(0, 7);
    background(1, 6'b111111, '1, 0, 31);
    wait_ticks(20);
    alloc_run(40, 1, num_banks - 2);
    wait_ticks(10);
    alloc_run(40, 1, num_banks);
    wait_ticks(10);
    alloc_run(41, 2, num_banks / 2);
    wait_ticks(10);
    alloc_run(41, 2, num_banks);
    wait_ticks(10);
    background(0);
    wait_idle();
    csr_check_allocation(40, 42);
  endtask

  // ================================================================
  // Directed cases of the starvation mark
  // ================================================================
  // A read of warp in [low, low + 7] on bank
  function automatic int submit_on_bank(int port, int low, int bank, bit abandon = 0);
    int warp = low + rand_below(8);
    int id = submit(port, warp, register_in_bank(warp, bank), rand_word());
    requests[id].abandon = abandon;
    return id;
  endfunction

  // Three read ports on one register bank in the protocol models'
  // starvation pattern: port 0 replays, port 1 brings a new request in
  // the first cycle of every three and port 2 in the first two.
  task automatic mark_starvation();
    int ids [$];
    int worst = 0;
    for (int phase = 0; phase < 6; phase++) begin
      wait_ticks(phase + 1);
      ids.delete();
      for (int i = 0; i < 45; i++) begin
        if (port_free(0))
          ids.push_back(submit_on_bank(0, 16, 1));
        if (i % 3 == 0 && queued(1) == 0)
          void'(submit_on_bank(1, 24, 1));
        if (i % 3 != 2 && queued(2) == 0)
          void'(submit_on_bank(2, 32, 1));
        @(tick_event);
      end
      wait_idle();
      foreach (ids[i]) begin
        if (replays(ids[i]) > worst)
          worst = replays(ids[i]);
        bench_check(replays(ids[i]) <= REPLAY_BOUND,
                    $sformatf("starvation pattern phase %0d: port 0 granted after %0d replays", phase,
                              replays(ids[i])));
      end
    end
    $display("NOTE starvation pattern: port 0 granted after at most %0d replays", worst);
  endtask

  // Three ports that always present on one bank: each grant of the
  // marked port clears the mark while the others lose, so it is set
  // again in the same cycle.
  task automatic mark_again();
    int earlier = arbiter.remarks;
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < 3; p++)
        if (queued(p) == 0)
          void'(submit_on_bank(p, 8 * p, 2));
      @(tick_event);
    end
    wait_idle();
    bench_check(arbiter.remarks > earlier, "three ports on one bank: mark never set again in its clear cycle");
  endtask

  // A marked port that stops replaying loses its mark after two idle
  // cycles, while ports 2 to 5 keep losing on another bank, so the mark
  // moves on in the cycle it clears.
  task automatic mark_abandoned();
    int earlier = arbiter.idle_clears;
    for (int phase = 0; phase < 6; phase++) begin
      wait_ticks(phase + 1);
      void'(submit_on_bank(0, 40, 3, 1));
      void'(submit_on_bank(1, 48, 3, 1));
      for (int i = 0; i < 16; i++) begin
        for (int p = 2; p < PORTS; p++)
          if (queued(p) == 0 && rand_below(3) != 0)
            void'(submit_on_bank(p, 8 * p, 4));
        @(tick_event);
      end
      wait_idle();
    end
    bench_check(arbiter.idle_clears > earlier, "abandoned mark never cleared by idleness");
  endtask

  // A port marked one cycle after its last request keeps the mark for
  // one more idle cycle, because the idle count starts with the mark.
  // Ports 4 and 5 meet first, so that the mark is taken when ports 0 and
  // 1 meet and passes to their loser with the replay of ports 4 and 5.
  // Ports 0 and 1 meet again two cycles later, and the marked port must
  // win at every phase of the rotation.
  task automatic mark_kept_idle();
    int setup [2];
    int first [2];
    int again [2];
    int loser;
    int start;
    for (int phase = 0; phase < 6; phase++) begin
      wait_ticks(4);
      while (tick % 6 != phase)
        @(tick_event);
      start = tick + 2;

      for (int p = 0; p < 2; p++)
        setup[p] = submit_on_bank(4 + p, 40, 1);
      @(tick_event);
      for (int p = 0; p < 2; p++)
        first[p] = submit_on_bank(p, 48 + 8 * p, 2, 1);
      wait_ticks(3);
      for (int p = 0; p < 2; p++)
        again[p] = submit_on_bank(p, 48 + 8 * p, 2);
      wait_idle();

      // Setup: one grant of ports 4 and 5 now, the other on its replay
      bench_check(requests[setup[0]].grant_tick + requests[setup[1]].grant_tick == 2 * start + 2 &&
                  requests[setup[0]].stalls + requests[setup[1]].stalls == 1,
                  $sformatf("kept mark phase %0d: ports 4 and 5 not granted in cycles %0d and %0d",
                            phase, start, start + 2));
      loser = requests[first[0]].dropped ? 0 : 1;
      bench_check(requests[first[loser]].dropped && requests[first[1 - loser]].grant_tick == start + 1,
                  $sformatf("kept mark phase %0d: ports 0 and 1 did not meet in cycle %0d", phase, start + 1));

      // Outcome: the marked port first, the other port after it
      bench_check(requests[again[0]].first_tick == start + 3 && requests[again[1]].first_tick == start + 3,
                  $sformatf("kept mark phase %0d: ports 0 and 1 not presented again in cycle %0d", phase, start + 3));
      bench_check(requests[again[loser]].grant_tick == start + 4 && requests[again[1 - loser]].grant_tick > start + 4,
                  $sformatf("kept mark phase %0d: port %0d, marked one cycle after its last request, lost in cycle %0d",
                            phase, loser, start + 4));
    end
  endtask

  // A marked port whose next request lies beyond the allocation
  task automatic mark_range_clear();
    int earlier = arbiter.range_clears;
    for (int phase = 0; phase < 6; phase++) begin
      wait_ticks(phase + 1);
      for (int p = 0; p < 2; p++) begin
        void'(submit_on_bank(p, 16 + 8 * p, 5, 1));
        void'(submit(p, 20 + p, 4 * model.segments[20 + p] + p));
      end
      wait_idle();
    end
    bench_check(arbiter.range_clears > earlier, "mark never cleared by a range grant");
  endtask

  // A marked port whose next request is dropped as a grower's
  task automatic mark_group_clear();
    int earlier = arbiter.group_clears;
    alloc_run(44, 1, num_banks - 2);
    for (int phase = 0; phase < 3; phase++) begin
      alloc_submit(44, 1, num_banks);
      while (alloc_state != 2)
        @(tick_event);
      @(tick_event);
      // Away from the banks of the map sets, so that no hold is possible
      for (int p = 0; p < 2; p++) begin
        void'(submit_on_bank(p, 8 + 16 * p, 45 % num_banks, 1));
        void'(submit(p, 44, 4 * (num_banks - 1)));
      end
      wait_idle();
      alloc_run(44, 1, num_banks - 2);
    end
    alloc_run(44, 1, num_banks);
    bench_check(arbiter.group_clears > earlier, "mark never cleared by a group drop");
  endtask

  // ================================================================
  // Run 3: requests that meet on one register
  // ================================================================
  task automatic run_meetings();
    int a;
    int b;
    int c;
    int d;
    int ids [$];
    int granted;
    word_t value;

    fill_warps(1, 3);

    // Two reads of one register
    a = submit(0, 1, 5);
    b = submit(1, 1, 5);
    wait_idle();
    bench_check((requests[a].stalls == 0) != (requests[b].stalls == 0),
                "two reads of one register: not exactly one granted first");

    // Four reads of one register
    ids.delete();
    for (int p = 0; p < READ_PORTS; p++)
      ids.push_back(submit(p, 2, 9));
    wait_idle();
    granted = 0;
    foreach (ids[i])
      if (requests[ids[i]].stalls == 0)
        granted++;
    bench_check(granted == 1, $sformatf("four reads of one register: %0d granted at once", granted));

    // Read and write of one register, in both grant orders over the runs
    for (int i = 0; i < 6; i++) begin
      a = submit(i % READ_PORTS, 3, 12 + i % 4);
      b = submit(READ_PORTS + i % 2, 3, 12 + i % 4, rand_word());
      wait_idle();
      bench_check((requests[a].stalls == 0) != (requests[b].stalls == 0),
                  "read and write of one register: not exactly one granted first");
    end

    // Both write ports on one register; the later grant stays
    for (int i = 0; i < 4; i++) begin
      a = submit(READ_PORTS, 2, 20 + i, rand_word());
      b = submit(READ_PORTS + 1, 2, 20 + i, rand_word());
      wait_idle();
      bench_check((requests[a].stalls == 0) != (requests[b].stalls == 0),
                  "both write ports on one register: not exactly one granted first");
      c = submit(i, 2, 20 + i);
      wait_idle();
    end

    // A read granted in the cycle after a write sees the new data
    for (int i = 0; i < 4; i++) begin
      value = rand_word();
      a = submit(READ_PORTS + i % 2, 1, 4 * i + 1, value);
      @(tick_event);
      b = submit(i, 1, 4 * i + 1);
      wait_idle();
      bench_check(requests[b].grant_tick == requests[a].grant_tick + 1,
                  $sformatf("read after write: grants in cycles %0d and %0d", requests[a].grant_tick,
                            requests[b].grant_tick));
    end

    // A write and two reads of one register together, behind an earlier read
    value = rand_word();
    a = submit(0, 1, 30);
    @(tick_event);
    b = submit(READ_PORTS, 1, 30, value);
    c = submit(1, 1, 30);
    d = submit(2, 1, 30);
    wait_idle();

    // Accesses against map operations on their bank
    background(1, 6'b111111, '1, 0, 15);
    wait_ticks(10);
    alloc_run(50, 1, num_banks - 1);
    alloc_run(50, 1, num_banks);
    background(0);
    wait_idle();
    a = submit(0, 50, 4 * num_banks - 1);
    wait_idle();
  endtask

  // ================================================================
  // Run 4: reallocation
  // ================================================================
  task automatic run_realloc();
    int donor_read;
    int dropped_writes;
    int grow_to;
    int id;
    word_t value;
    int ids [$];

    fill_warps(0, 11);

    // Shrink warps 4-11 to 4 segments while donor 5 reads a kept register
    // and donor 7 reads and writes the registers it loses, one after the
    // other in every cycle until the request has ended: each read returns
    // its old data or rd_rsp_error, none taken from alloc_done on is
    // served, and no write reaches another warp's registers (read below).
    alloc_submit(4, 8, 4);
    for (int i = 0; i < 80 || !alloc_idle(); i++) begin
      if (queued(3) == 0)
        void'(submit(3, 5, 0));
      if (queued(2) == 0)
        void'(submit(2, 7, 16 + i % (4 * num_banks - 16)));
      if (queued(READ_PORTS + 1) == 0)
        void'(submit(READ_PORTS + 1, 7, 4 * num_banks - 1 - i % (4 * num_banks - 16), rand_word()));
      @(tick_event);
    end
    wait_idle();
    bench_check(alloc_completed == 1 && alloc_last_error == 0, "shrink of warps 4-11 did not end cleanly");
    csr_check_allocation(0, 15);
    read_warps(0, 11, 4 * num_banks);

    // Grow warps 0-3 to 16 segments (B + 2 where the slots do not reach)
    // from the donors' slots. Warp 0 writes its
    // first new register in every cycle of the grow, and warps 1-3 write
    // one each; every write waits for alloc_done and the last one stays.
    grow_to = 16;
    if (model.check(0, 4, grow_to) != ALLOC_PASS)
      grow_to = num_banks + 2;
    bench_check(model.check(0, 4, grow_to) == ALLOC_PASS,
                $sformatf("grow of warps 0-3 to %0d segments refused", grow_to));
    alloc_submit(0, 4, grow_to);
    while (alloc_state != 2)
      @(tick_event);
    ids.delete();
    for (int i = 1; i < 4; i++)
      ids.push_back(submit(READ_PORTS + 1, i, 4 * num_banks + i, rand_word()));
    while (alloc_state == 2) begin
      if (queued(READ_PORTS) == 0)
        ids.push_back(submit(READ_PORTS, 0, 4 * num_banks, rand_word()));
      if (queued(3) == 0)
        void'(submit(3, 6, 1));
      @(tick_event);
    end
    wait_idle();
    dropped_writes = 0;
    foreach (ids[i])
      dropped_writes += requests[ids[i]].stalls;
    bench_check(alloc_last_error == 0 && dropped_writes > 20,
                $sformatf("grow of warps 0-3: alloc_error %0d, %0d grower writes dropped", alloc_last_error,
                          dropped_writes));
    foreach (ids[i])
      bench_check(requests[ids[i]].grant_tick > alloc_done_tick,
                  $sformatf("write of growing warp %0d granted in cycle %0d, reallocation ended in %0d",
                            i, requests[ids[i]].grant_tick, alloc_done_tick));
    for (int i = 0; i < 4; i++)
      void'(submit(i, i, 4 * num_banks + i));
    void'(submit(0, 0, 4 * num_banks));
    wait_idle();
    read_warps(0, 3, 8 * num_banks);
    csr_check_allocation(0, 15);

    // One request with a donor and a grower; the donor reads every cycle
    // through it, which must not hold the grow (drain counts end).
    alloc_submit(3, 2, num_banks);
    for (int i = 0; i < 120; i++) begin
      for (int p = 0; p < 2; p++)
        if (queued(p) == 0)
          void'(submit(p, 3, 4 * p));
      @(tick_event);
    end
    wait_idle();
    bench_check(alloc_completed == 3, "donor and grower request did not end");
    fill_warps(4, 4);
    read_warps(3, 4, 4 * num_banks + 4);
    csr_check_allocation(0, 15);

    // DR-1: a donor writes a register it keeps in every third cycle while
    // it shrinks, and then while another warp grows from its slots. Only
    // accesses checked against the old table may hold the drain.
    dr1_case(20, 20 + num_banks - 2);

    // Clears in two banks back to back, then every free count
    alloc_run(22, 1, num_banks - 2);
    csr_check_allocation(0, 63);
    alloc_run(22, 1, num_banks);
    csr_check_allocation(0, 63);

    // Several map clears close together, then every free count
    alloc_run(12, 4, 0);
    csr_check_allocation(0, 63);
    read_warps(12, 12, 8);
    alloc_run(12, 4, num_banks);
    fill_warps(12, 15);
    read_warps(12, 15, 4 * num_banks);
    csr_check_allocation(0, 15);
    read_warps(0, 11, 4 * num_banks);
    csr_check_counters();

    // Every slot of every bank freed and handed out again, so that each
    // index passes the free lists' first-free search once
    alloc_run(0, 64, 0);
    csr_check_allocation(0, 63);
    alloc_run(0, 64, num_banks);

    // One freed slot reused by another warp, then every register of every
    // warp written and read back, so that two owners of one slot show.
    alloc_run(25, 1, num_banks - 1);
    alloc_run(24, 1, num_banks + 1);
    alloc_run(30, 2, num_banks - 2);
    alloc_run(29, 1, num_banks + 4);
    csr_check_allocation(0, 63);
    fill_warps(0, 63);
    read_warps(0, 63, 4 * 4 * num_banks);
    csr_check_counters();

    lost_reads_by_group();
  endtask

  // Every warp in turn gives up a segment while a read port of its own reads
  // that segment in every cycle until alloc_done. Each warp has its own
  // allocation entry, so a donor served late shows only in its own reads: a
  // read granted after the segment's clear must still return the old data
  // or rd_rsp_error. The group then grows back, and the new
  // registers are written during the grow and read after it.
  task automatic lost_reads_by_group();
    int low;
    int target;
    int first;

    for (first = 0; first + READ_PORTS <= 64; first += READ_PORTS) begin
      low = 4 * num_banks;
      for (int w = first; w < first + READ_PORTS; w++)
        if (model.segments[w] < low)
          low = model.segments[w];
      if (low == 0) begin
        bench_error($sformatf("lost reads: warps %0d-%0d hold no segment", first, first + READ_PORTS - 1));
        continue;
      end
      target = low - 1;

      // Shrink with the lost segment read on all four ports
      alloc_submit(first, READ_PORTS, target);
      for (int i = 0; !alloc_idle(); i++) begin
        for (int p = 0; p < READ_PORTS; p++)
          if (queued(p) == 0)
            void'(submit(p, first + p, 4 * target + (i + p) % 4));
        @(tick_event);
      end
      wait_idle();
      bench_check(alloc_last_error == 0,
                  $sformatf("lost reads: shrink of warps %0d-%0d to %0d segments refused", first,
                            first + READ_PORTS - 1, target));

      // Grow back, writing the new registers from the take on
      alloc_submit(first, READ_PORTS, low);
      while (alloc_state != 2 && !alloc_idle())
        @(tick_event);
      for (int w = first; w < first + READ_PORTS; w++)
        for (int r = 0; r < 4; r++)
          void'(submit(READ_PORTS + r % 2, w, 4 * target + r, rand_word()));
      wait_idle();
      bench_check(alloc_last_error == 0,
                  $sformatf("lost reads: grow of warps %0d-%0d to %0d segments refused", first,
                            first + READ_PORTS - 1, low));
      read_warps(first, first + READ_PORTS - 1, 4 * low);
    end
    csr_check_allocation(0, 63);
  endtask

  task automatic dr1_case(int donor, int grower);
    int start;
    int steps;
    int kept;
    fill_warps(donor, donor);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        alloc_submit(donor, 1, num_banks - 2);
      end else begin
        bench_check(model.check(grower, 1, num_banks + 2) == ALLOC_PASS, "DR-1: grower refused");
        alloc_submit(grower, 1, num_banks + 2);
      end
      start = alloc_completed;
      steps = 0;
      while (alloc_completed == start && steps < 400) begin
        if (steps % 3 == 0)
          kept = submit(READ_PORTS + 1, donor, 4 * (steps % (num_banks - 2)) + steps % 4, rand_word());
        // A lost register of known data, read until alloc_done: old data
        // or beyond the allocation, never zero data without rd_rsp_error
        if (round == 0 && queued(2) == 0)
          void'(submit(2, donor, 4 * (num_banks - 1) + steps % 4));
        @(tick_event);
        steps++;
      end
      wait_idle();
      bench_check(alloc_completed == start + 1 && alloc_last_error == 0,
                  $sformatf("DR-1 round %0d: reallocation did not end", round));
      bench_check(alloc_done_tick - alloc_take_tick <= 64,
                  $sformatf("DR-1 round %0d: alloc_done %0d cycles after the take while the donor writes",
                            round, alloc_done_tick - alloc_take_tick));
    end
    csr_check_allocation(0, 63);
    read_warps(donor, donor, 4 * num_banks);
    read_warps(grower, grower, 4 * (num_banks + 2));
    alloc_run(grower, 1, num_banks);
    alloc_run(donor, 1, num_banks);
  endtask

  // ================================================================
  // Run 5: refused reallocation requests
  // ================================================================
  task automatic run_refused();
    int first;
    int count;

    // Every warp donates once, so every drain count is used
    alloc_run(0, 64, num_banks - 1);
    alloc_run(0, 64, num_banks);
    fill_warps(0, 7);

    count = alloc_completed;
    alloc_run(0, 1, 4 * num_banks + 1);
    alloc_run(5, 0, num_banks / 2);
    alloc_run(60, 5, num_banks / 2);
    alloc_run(10, 1, num_banks + 1);
    alloc_run(63, 1, 63);
    bench_check(alloc_completed == count + 5 && alloc_last_error == 1, "refused requests did not all end");

    // Groups that run past warp 63 by more than the count field holds
    alloc_run(1, 127, num_banks);
    bench_check(alloc_last_error == 1, "warp 1 count 127 not refused");
    alloc_run(63, 65, num_banks);
    bench_check(alloc_last_error == 1, "warp 63 count 65 not refused");
    csr_check_allocation(0, 63);

    // A request that changes nothing passes
    alloc_run(0, 64, num_banks);

    // Bank shortage: shrink warps 0-3, then grow warps 4-5 where the
    // freed banks do not reach
    alloc_run(0, 4, num_banks - 2);
    if (model.check(4, 2, num_banks + 4) != ALLOC_REFUSE)
      $display("NOTE with %0d banks the freed slots cover the grow of warps 4-5", num_banks);
    alloc_run(4, 2, num_banks + 4);
    if (model.outcome == ALLOC_REFUSE)
      bench_check(alloc_done_tick - alloc_take_tick <= 16,
                  $sformatf("bank shortage refused %0d cycles after the take", alloc_done_tick - alloc_take_tick));
    csr_check_allocation(0, 63);
    read_warps(0, 7, 4 * num_banks + 16);

    // Exact fits and one-slot shortages in the upper fields
    alloc_run(8, 4, 0);
    alloc_run(12, 1, 4 * num_banks);
    alloc_run(13, 1, num_banks + 2);
    alloc_run(14, 1, num_banks + 1);
    csr_check_allocation(8, 15);
    alloc_run(13, 2, num_banks + 1);
    alloc_run(13, 2, num_banks + 2);
    alloc_run(12, 2, 2 * num_banks);
    csr_check_allocation(8, 15);
    alloc_run(12, 1, 3 * num_banks + 1);
    alloc_run(12, 3, num_banks);
    csr_check_allocation(0, 63);
    csr_check_counters();

    // Random requests, each judged by the model, then every register of
    // every warp written and read back
    for (int i = 0; i < 48; i++) begin
      first = rand_below(64);
      count = 1 + rand_below(4);
      alloc_run(first, count, rand_below(5) == 0 ? rand_below(64) : rand_below(2 * num_banks + 1));
    end
    csr_check_allocation(0, 63);
    fill_warps(0, 63);
    read_warps(0, 63, 4 * 4 * num_banks);
    csr_check_counters();
    csr_write_reg(CSR_ALLOC_ERRORS, 32'h1);
    model.alloc_errors = 0;
    csr_check_counters();

    // Shortages that a donor's release decides, in every bank. From the
    // default allocation the grower is emptied and the holder takes its
    // slots, so that no bank has a free slot. The grower and the donor
    // above it then move to two segments, which leaves bank (grower + 1)
    // one slot short, and to one segment, which fits exactly.
    core_reset(8);
    wait_ready(INIT_CYCLES + 40);
    for (int grower = 0; grower < num_banks; grower++) begin
      int holder = grower + 2 * num_banks;
      alloc_run(grower, 1, 0);
      alloc_run(holder, 1, 2 * num_banks);
      alloc_run(grower, 2, 2);
      bench_check(alloc_last_error == 1, $sformatf("warps %0d and %0d to 2 segments not refused (bank %0d short)",
                                                   grower, grower + 1, (grower + 1) % num_banks));
      // Warp grower + 1 was a donor in the refused request: its table
      // entry keeps its count, so every register up to it still reads.
      read_warps(grower + 1, grower + 1, 4 * num_banks);
      alloc_run(grower, 2, 1);
      bench_check(alloc_last_error == 0, $sformatf("warps %0d and %0d to 1 segment refused (exact fit)",
                                                   grower, grower + 1));
      alloc_run(holder, 1, num_banks);
      alloc_run(grower, 2, num_banks);
      bench_check(alloc_last_error == 0, $sformatf("warps %0d and %0d back to %0d segments refused",
                                                   grower, grower + 1, num_banks));
    end

    // Shortages in the upper fields of every bank. Each donor empties and
    // the grower takes exactly its slots, so that no bank has a free slot;
    // one more segment then lands in the grower's own bank, in the third
    // and in the fourth field of its bank share, and is refused.
    for (int grower = 0; grower < num_banks; grower++) begin
      alloc_run(grower + 2 * num_banks, 1, 0);
      alloc_run(grower, 1, 2 * num_banks);
      alloc_run(grower, 1, 2 * num_banks + 1);
      bench_check(alloc_last_error == 1, $sformatf("warp %0d to %0d segments not refused (bank %0d short)",
                                                   grower, 2 * num_banks + 1, grower));
      alloc_run(grower + 3 * num_banks, 1, 0);
      alloc_run(grower, 1, 3 * num_banks);
      alloc_run(grower, 1, 3 * num_banks + 1);
      bench_check(alloc_last_error == 1, $sformatf("warp %0d to %0d segments not refused (bank %0d short)",
                                                   grower, 3 * num_banks + 1, grower));
      alloc_run(grower, 1, num_banks);
      alloc_run(grower + 2 * num_banks, 1, num_banks);
      alloc_run(grower + 3 * num_banks, 1, num_banks);
      bench_check(alloc_last_error == 0, $sformatf("warps %0d, %0d and %0d back to %0d segments refused",
                                                   grower, grower + 2 * num_banks, grower + 3 * num_banks,
                                                   num_banks));
    end
    csr_check_allocation(0, 63);
    csr_check_counters();
  endtask

  // ================================================================
  // Run 6: registers beyond the allocation
  // ================================================================
  task automatic run_range();
    int limit;
    int ids [$];
    int outer [$];

    fill_warps(7, 8);
    limit = 4 * num_banks;
    outer = '{limit, limit + 1, limit + 7, 127, 128, 129, 4 * limit, 200, 255};

    foreach (outer[i]) begin
      void'(submit(i % READ_PORTS, 7, outer[i]));
      void'(submit(READ_PORTS + i % 2, 7, outer[i], rand_word()));
    end
    wait_idle();

    // Out-of-range requests on all six ports at once are never stalled
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < PORTS; p++)
        void'(submit(p, 8, outer[(i + p) % outer.size()], rand_word()));
    wait_idle();

    // Mixed with in-range requests in the same bank
    for (int i = 0; i < 8; i++) begin
      void'(submit(0, 7, 4 * ((num_banks - 7 % num_banks) % num_banks)));
      void'(submit(1, 7, 128 + 4 * i));
      void'(submit(READ_PORTS, 7, 160 + i, rand_word()));
      @(tick_event);
    end
    wait_idle();
    read_warps(7, 8, limit);
    csr_check_counters();

    // A shrunk warp loses its upper registers
    alloc_run(20, 1, 2);
    read_warps(20, 20, 4 * num_banks);
    csr_check_counters();

    // Writing a counter clears it
    csr_write_reg(CSR_RANGE_READS, 32'hFFFF_FFFF);
    csr_write_reg(CSR_RANGE_WRITES, 32'h0);
    model.range_reads = 0;
    model.range_writes = 0;
    csr_check_counters();
    void'(submit(2, 9, 255));
    wait_idle();
    csr_check_counters();
  endtask

  // ================================================================
  // Run 7: register port
  // ================================================================
  task automatic run_csr();
    logic [31:0] value;
    int unmapped [$];

    background(1, 6'b111111, '1, 0, 63);
    csr_expect(CSR_ID, {16'h4E52, 16'(num_banks)}, "ID");
    csr_expect(CSR_STATUS, 32'h1, "STATUS");
    for (int s = 0; s < 8; s++)
      csr_expect(CSR_BIST_FAIL + 16'(s), 32'h0, $sformatf("BIST_FAIL[%0d]", s));
    csr_check_allocation(0, 63);
    background(0);
    wait_idle();
    csr_check_counters();

    // Read-only registers ignore writes
    csr_write_reg(CSR_ID, 32'h1234_5678);
    csr_write_reg(CSR_STATUS, 32'hFFFF_FFFF);
    csr_write_reg(CSR_FREE_COUNT, 32'h0000_0011);
    csr_write_reg(CSR_ALLOC + 16'd3, 32'h0000_0002);
    csr_write_reg(CSR_BIST_FAIL + 16'd2, 32'hFFFF);
    csr_write_reg(CSR_BIST_CTRL, 32'h0000_0000);
    csr_expect(CSR_ID, {16'h4E52, 16'(num_banks)}, "ID after write");
    csr_expect(CSR_STATUS, 32'h1, "STATUS after writes");
    csr_expect(CSR_FREE_COUNT, 32'h0, "FREE_COUNT[0] after write");
    csr_expect(CSR_ALLOC + 16'd3, 32'(num_banks), "ALLOC[3] after write");
    csr_expect(CSR_BIST_FAIL + 16'd2, 32'h0, "BIST_FAIL[2] after write");
    csr_expect(CSR_BIST_CTRL, 32'h0, "BIST_CTRL");

    // Counters count, and a write clears them
    for (int i = 0; i < 3; i++)
      void'(submit(i, 30 + i, 250));
    for (int i = 0; i < 2; i++)
      void'(submit(READ_PORTS + i, 30 + i, 251, rand_word()));
    alloc_run(0, 0, 1);
    wait_idle();
    csr_check_counters();
    csr_write_reg(CSR_RANGE_READS, 32'h5);
    model.range_reads = 0;
    csr_check_counters();
    csr_write_reg(CSR_RANGE_WRITES, 32'h5);
    model.range_writes = 0;
    csr_write_reg(CSR_ALLOC_ERRORS, 32'h5);
    model.alloc_errors = 0;
    csr_check_counters();

    // A counter read while it counts keeps its value while csr_ack is 1
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 120; k++)
        void'(submit(k % READ_PORTS, 33, 4 * num_banks + k % 64));
      csr_read(CSR_RANGE_READS, value);
      csr_read(CSR_RANGE_READS + 16'(i % 2), value);
      wait_idle();
    end
    csr_check_counters();

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0006, 16'h000F, 16'h0018, 16'h001F, 16'h0020 + num_banks, 16'h003F,
                 16'h0080, 16'h00C0, 16'h0100, 16'h1040, 16'h8001, 16'hFFFF};
    foreach (unmapped[i]) begin
      csr_write_reg(16'(unmapped[i]), 32'hA5A5_5A5A);
      csr_expect(16'(unmapped[i]), 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    csr_check_counters();
    csr_check_allocation(0, 3);

    // Reallocation busy while a long request runs
    fill_warps(0, 0);
    alloc_submit(32, 32, num_banks / 2);
    wait_ticks(3);
    csr_read(CSR_STATUS, value);
    if (model.active)
      bench_check(value[STATUS_REALLOC] === 1'b1, $sformatf("STATUS 0x%08h without realloc busy during a reallocation",
                                                            value));
    wait_idle();
    csr_expect(CSR_STATUS, 32'h1, "STATUS after reallocation");
    csr_check_allocation(0, 63);

    // Fields that settle late
    run_csr_fields();
  endtask

  // ================================================================
  // Run 8: BIST during a reallocation, then every warp
  // ================================================================
  task automatic run_bist();
    logic [31:0] value;
    int waited;
    int taken_before;

    fill_warps(0, 1);
    alloc_run(32, 32, num_banks / 2);
    bench_check(alloc_last_error == 0, "shrink before BIST refused");

    // Grow warps 0-31 and start BIST while their map sets run
    alloc_submit(0, 32, num_banks + num_banks / 2);
    wait_ticks(2);
    bist_requested = 1;
    csr_write_reg(CSR_BIST_CTRL, 32'h1);
    bench_check(model.active || alloc_last_error == 1, "reallocation ended before BIST started");

    // Requests presented during BIST must wait for ready
    for (int p = 0; p < PORTS; p++)
      void'(submit(p, 40 + p, p, rand_word()));
    csr_read(CSR_STATUS, value);
    bench_check(value[STATUS_BIST] === 1'b1 && value[STATUS_READY] === 1'b0,
                $sformatf("STATUS 0x%08h during BIST", value));
    bench_check(ready_now == 6'b0, "ports ready during BIST");

    waited = 0;
    do begin
      repeat (20) @(negedge csr_clk);
      csr_read(CSR_STATUS, value);
      waited++;
    end while (!(value[STATUS_DONE] === 1'b1 && value[STATUS_READY] === 1'b1) && waited < 400);
    bench_check(value[STATUS_DONE] === 1'b1 && value[STATUS_FAILED] === 1'b0 && value[STATUS_BIST] === 1'b0,
                $sformatf("STATUS 0x%08h after BIST", value));
    bench_check(alloc_completed == 2 && alloc_last_error == 1, "reallocation not ended with alloc_error by BIST");
    wait_idle();
    model.bist_done();
    bist_requested = 0;
    for (int s = 0; s < 8; s++)
      csr_expect(CSR_BIST_FAIL + 16'(s), 32'h0, $sformatf("BIST_FAIL[%0d]", s));
    csr_check_allocation(0, 63);

    // Every warp after BIST: the default allocation, nothing grown, and
    // every drain count back at rest
    alloc_run(0, 64, num_banks - 1);
    alloc_run(0, 64, num_banks);
    csr_check_allocation(0, 63);
    fill_warps(0, 63);
    read_warps(0, 63, 4 * num_banks + 4);
    csr_expect(CSR_ALLOC_ERRORS, 32'h1, "ALLOC_ERRORS after the aborted request");

    // BIST done lasts until the next core reset
    core_reset(8);
    wait_ready(INIT_CYCLES + 40);
    csr_expect(CSR_STATUS, 32'h1, "STATUS after a core reset that follows BIST");
  endtask

  // ================================================================
  // Run 9: each reset alone in mid-traffic
  // ================================================================
  task automatic run_resets();
    logic [31:0] value;
    int first_id [$];
    int stalls_before;
    int release_at;
    logic phase_level;
    bit pending_done;

    fill_warps(0, 7);
    for (int i = 0; i < 3; i++)
      void'(submit(i, 2, 200));
    wait_idle();

    // Core reset with traffic and a reallocation running, and a register
    // read pending across it
    background(1, 6'b111111, '1, 0, 31);
    alloc_submit(32, 32, 2);
    wait_ticks(30);
    pending_done = 0;
    fork
      begin
        wait (rst_n === 1'b0);
        @(negedge csr_clk);
        csr_read(CSR_ID, value);
        pending_done = 1;
      end
    join_none
    core_reset(8);
    bench_check(!model.active, "reallocation survived a core reset");

    // An access in the first cycle after the reset ends
    first_id.delete();
    for (int p = 0; p < PORTS; p++)
      first_id.push_back(submit(p, 8 + p, register_in_bank(8 + p, p), rand_word()));
    @(tick_event);
    release_at = release_tick;
    wait_ready(INIT_CYCLES + 40);
    wait_idle();
    foreach (first_id[i])
      bench_check(requests[first_id[i]].take_tick - release_at >= INIT_CYCLES,
                  $sformatf("port %0d took a request %0d cycles after the core reset", i,
                            requests[first_id[i]].take_tick - release_at));
    wait (pending_done);
    bench_check(csr_ack_tick - release_at >= INIT_CYCLES,
                $sformatf("register read acknowledged %0d cycles after the core reset", csr_ack_tick - release_at));
    bench_check(value === {16'h4E52, 16'(num_banks)}, $sformatf("ID read across core reset gave 0x%08h", value));
    csr_check_allocation(0, 63);
    csr_check_counters();
    fill_warps(0, 7);
    read_warps(0, 7, 4 * num_banks + 4);

    // Register port reset alone: core traffic carries on untouched
    void'(submit(0, 3, 250));
    void'(submit(1, 4, 251));
    wait_idle();
    stalls_before = stalls_seen;
    background(1, 6'b111111, '1, 0, 31);
    wait_ticks(20);
    @(negedge csr_clk);
    csr_rst_n = 0;
    repeat (3) @(negedge csr_clk);
    #2.3;
    csr_rst_n = 1;
    @(negedge csr_clk);
    bench_check(csr_ack === 1'b0, "csr_ack high after register port reset");
    // A register access in the first cycle after the reset ends
    csr_check_counters();
    background(0);
    wait_idle();
    bench_check(stalls_seen == stalls_before,
                $sformatf("%0d stalls in conflict-free traffic around the register port reset",
                          stalls_seen - stalls_before));

    // Test clock reset alone: no effect on the core
    stalls_before = stalls_seen;
    background(1, 6'b111111, '1, 0, 31);
    wait_ticks(15);
    @(negedge test_clk);
    test_rst_n = 0;
    repeat (2) @(negedge test_clk);
    phase_level = test_ph0_out;
    bench_check(phase_level === 1'b0, "test_ph0_out not 0 while the test clock divider is in reset");
    repeat (4) begin
      @(negedge test_clk);
      bench_check(test_ph0_out === phase_level, "test_ph0_out moves in test reset");
    end
    #0.2;
    test_rst_n = 1;
    @(tick_event);
    background(0);
    first_id.delete();
    for (int p = 0; p < PORTS; p++)
      if (queued(p) == 0)
        first_id.push_back(submit(p, 40 + p, register_in_bank(40 + p, p), rand_word()));
    wait_idle();
    foreach (first_id[i])
      bench_check(requests[first_id[i]].stalls == 0 && requests[first_id[i]].presented == 1,
                  "access in the first cycle after the test reset was not taken and granted");
    bench_check(stalls_seen == stalls_before,
                $sformatf("%0d stalls in conflict-free traffic around the test reset", stalls_seen - stalls_before));
    read_warps(0, 7, 4 * num_banks);
    csr_check_counters();

    // Scan shift in mid-traffic, then an access in the first cycle after
    // its resets end
    background(1, 6'b111111, '1, 0, 31);
    wait_ticks(20);
    scan_shift(40);
    first_id.delete();
    for (int p = 0; p < PORTS; p++)
      first_id.push_back(submit(p, 16 + p, register_in_bank(16 + p, p), rand_word()));
    @(tick_event);
    release_at = release_tick;
    wait_ready(INIT_CYCLES + 40);
    wait_idle();
    foreach (first_id[i])
      bench_check(requests[first_id[i]].take_tick - release_at >= INIT_CYCLES,
                  $sformatf("port %0d took a request %0d cycles after leaving shift", i,
                            requests[first_id[i]].take_tick - release_at));
    csr_expect(CSR_STATUS, 32'h1, "STATUS after shift");
    csr_check_allocation(0, 63);
    csr_check_counters();
    fill_warps(16, 23);
    read_warps(16, 23, 4 * num_banks + 4);

    // Register accesses across a core reset, from cleared counters
    wait_idle();
    csr_write_reg(CSR_RANGE_READS, 32'h0);
    model.range_reads = 0;
    run_csr_reset();
  endtask

  // ================================================================
  // Run 10: overwrites, back-to-back writes and random mixed traffic
  // ================================================================
  task automatic run_mixed();
    int a;
    int bank;
    int warp;
    int reg_index;
    int hot [$];

    // Overwrite replaces the word: 0x0F then 0xF0, ones then zeros
    a = submit(READ_PORTS, 9, 2, pattern_word(8'h0F));
    wait_idle();
    a = submit(READ_PORTS, 9, 2, pattern_word(8'hF0));
    a = submit(READ_PORTS + 1, 9, 3, pattern_word(8'hFF));
    wait_idle();
    a = submit(READ_PORTS + 1, 9, 3, pattern_word(8'h00));
    @(tick_event);
    void'(submit(0, 9, 2));
    @(tick_event);
    void'(submit(1, 9, 3));
    wait_idle();

    // Back-to-back writes on both ports to different banks, then read back
    for (int i = 0; i < 8; i++) begin
      void'(submit(READ_PORTS, 10, 4 * i, rand_word()));
      void'(submit(READ_PORTS + 1, 11, 4 * ((i + 4) % num_banks) + 1, rand_word()));
      @(tick_event);
    end
    wait_idle();
    read_warps(10, 11, 4 * num_banks);

    // Random traffic with a small hot set, replays and out-of-range requests
    for (int i = 0; i < 24; i++)
      hot.push_back(key_of(rand_below(48), rand_below(4 * num_banks)));
    for (int i = 0; i < 1400; i++) begin
      if (i == 500)
        alloc_submit(48 + rand_below(4), 4, rand_below(num_banks));
      if (i == 900)
        alloc_submit(48, 8, num_banks);
      for (int p = 0; p < PORTS; p++) begin
        if (!port_free(p) || rand_below(5) == 0)
          continue;
        case (rand_below(8))
          0, 1: begin
            a = hot[rand_below(hot.size())];
            warp = a / 256;
            reg_index = a % 256;
          end
          2: begin
            warp = rand_below(48);
            reg_index = 4 * model.segments[warp] + rand_below(256 - 4 * model.segments[warp]);
          end
          default: begin
            warp = rand_below(48);
            reg_index = rand_below(4 * model.segments[warp]);
          end
        endcase
        void'(submit(p, warp, reg_index, rand_word()));
      end
      @(tick_event);
    end
    wait_idle();
    bench_check(max_replays <= REPLAY_BOUND,
                $sformatf("a request was granted only after %0d replays (bound %0d)", max_replays, REPLAY_BOUND));
    read_warps(0, 47, 4 * num_banks);
    csr_check_counters();
    csr_check_allocation(48, 63);
  endtask

  // ================================================================
  // Run 11: BIST with faulty macros
  // ================================================================
  // The macro models take their faults from the plusargs below, and the
  // bench reads the same ones for the BIST_FAIL bits it expects. Each
  // fault given must be one that March C- finds.
  logic [2 * MAX_BANKS - 1:0] fail_expected [8];
  bit                          fault_warp [64];
  int                          fault_count;

  // A fault names SLICE:BANK and three numbers. A bank row or map entry
  // belongs to the warp of its slot in the default allocation.
  function automatic void add_fault(string name, string text, bit map, bit coupling);
    int slice;
    int bank;
    int first;
    int second;
    int third;
    if ($sscanf(text, "%d:%d:%d:%d:%d", slice, bank, first, second, third) != 5 ||
        slice < 0 || slice > 7 || bank < 0 || bank >= num_banks) begin
      bench_error($sformatf("+%s=%s names no slice and bank", name, text));
      return;
    end
    fault_count++;
    fail_expected[slice][map ? num_banks + bank : bank] = 1'b1;
    fault_warp[map ? first % 64 : (first / 4) % 64] = 1;
    if (coupling)
      fault_warp[map ? second % 64 : (second / 4) % 64] = 1;
  endfunction

  task automatic run_bist_fault();
    logic [31:0] value;
    string text;
    int waited;
    int port;

    fault_count = 0;
    for (int s = 0; s < 8; s++)
      fail_expected[s] = '0;
    for (int w = 0; w < 64; w++)
      fault_warp[w] = 0;
    if ($value$plusargs("bank_stuck=%s", text))
      add_fault("bank_stuck", text, 0, 0);
    if ($value$plusargs("bank_coupling=%s", text))
      add_fault("bank_coupling", text, 0, 1);
    if ($value$plusargs("map_stuck=%s", text))
      add_fault("map_stuck", text, 1, 0);
    if ($value$plusargs("map_coupling=%s", text))
      add_fault("map_coupling", text, 1, 1);
    bench_check(fault_count != 0, "no macro fault given");

    bist_requested = 1;
    csr_write_reg(CSR_BIST_CTRL, 32'h1);
    waited = 0;
    do begin
      repeat (20) @(negedge csr_clk);
      csr_read(CSR_STATUS, value);
      waited++;
    end while (!(value[STATUS_DONE] === 1'b1 && value[STATUS_READY] === 1'b1) && waited < 400);
    wait_idle();
    model.bist_done();
    bist_requested = 0;

    // Exactly the faulty macros fail, and the results are read-only
    csr_expect(CSR_STATUS, 32'h31, "STATUS after a failing BIST");
    for (int s = 0; s < 8; s++)
      csr_expect(CSR_BIST_FAIL + 16'(s), 32'(fail_expected[s]), $sformatf("BIST_FAIL[%0d]", s));
    for (int s = 0; s < 8; s++)
      csr_write_reg(CSR_BIST_FAIL + 16'(s), 32'h0);
    for (int s = 0; s < 8; s++)
      csr_expect(CSR_BIST_FAIL + 16'(s), 32'(fail_expected[s]), $sformatf("BIST_FAIL[%0d] after a write", s));
    csr_check_allocation(0, 63);

    // Every warp that no fault touches, written and read back
    port = READ_PORTS;
    for (int w = 0; w < 64; w++)
      if (!fault_warp[w])
        for (int r = 0; r < 4 * num_banks; r++) begin
          void'(submit(port, w, r, rand_word()));
          port = (port == READ_PORTS) ? READ_PORTS + 1 : READ_PORTS;
        end
    wait_idle();
    port = 0;
    for (int w = 0; w < 64; w++)
      if (!fault_warp[w])
        for (int r = 0; r < 4 * num_banks + 4; r++) begin
          void'(submit(port, w, r));
          port = (port + 1) % READ_PORTS;
        end
    wait_idle();
    csr_expect(CSR_STATUS, 32'h31, "STATUS after traffic");

    // A core reset clears the results
    core_reset(8);
    wait_ready(INIT_CYCLES + 40);
    csr_expect(CSR_STATUS, 32'h1, "STATUS after a core reset that follows a failing BIST");
    for (int s = 0; s < 8; s++)
      csr_expect(CSR_BIST_FAIL + 16'(s), 32'h0, $sformatf("BIST_FAIL[%0d] after a core reset", s));
  endtask

  // ================================================================
  // Run 12: register port accesses across a core reset
  // ================================================================
  // Four reads beyond the allocation, so that RANGE_READS holds 4 after a
  // core reset
  task automatic make_range_reads();
    for (int p = 0; p < READ_PORTS; p++)
      void'(submit(p, 30 + p, 250));
    wait_idle();
    csr_expect(CSR_RANGE_READS, 32'h4, "RANGE_READS after four reads beyond the allocation");
  endtask

  // rst_n falls for four clk edges, cycles clk cycles after the request is
  // raised, or after its csr_ack rises with after_ack. The requester keeps
  // csr_req at 1 for hold csr_clk cycles after csr_ack. acked tells whether
  // csr_ack rose before rst_n fell.
  task automatic csr_across_reset(bit write, logic [15:0] address, logic [31:0] wdata, bit after_ack,
                                  int cycles, int hold, output logic [31:0] rdata, output bit acked);
    int rises;
    int waited;
    string start;
    start = "request";
    if (after_ack)
      start = "acknowledge";
    if (verbose)
      $display("TRACE %0d register 0x%04h write %b, reset %0d cycles after the %s, hold %0d", tick, address,
               write, cycles, start, hold);
    rises = csr_ack_rises;
    waited = 0;
    csr_raise(write, address, wdata);
    fork
      begin
        while (after_ack && csr_ack !== 1'b1 && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        repeat (cycles) @(posedge clk);
        core_reset(4);
      end
      csr_finish(write, address, hold, rdata);
    join
    acked = csr_rises_at_reset > rises;
    if (after_ack)
      bench_check(acked, $sformatf("register 0x%04h: csr_ack had not risen when rst_n fell", address));
    bench_check(csr_ack_rises - rises == 1,
                $sformatf("register 0x%04h with a core reset %0d cycles after the %s: %0d acknowledges",
                          address, cycles, start, csr_ack_rises - rises));
  endtask

  // Polls STATUS until BIST is over and the ports are open.
  task automatic wait_bist_end(output logic [31:0] value);
    int waited = 0;
    csr_read(CSR_STATUS, value);
    while (!(value[STATUS_BIST] === 1'b0 && value[STATUS_READY] === 1'b1) && waited < 400) begin
      repeat (20) @(negedge csr_clk);
      csr_read(CSR_STATUS, value);
      waited++;
    end
  endtask

  // The port after a held access and its reset: no access repeated, and
  // each read gets its own data
  task automatic csr_after_reset(string text);
    logic [31:0] value;
    wait_ready(INIT_CYCLES + 40);
    csr_expect(CSR_ID, {16'h4E52, 16'(num_banks)}, {"ID after ", text});
    csr_expect(CSR_STATUS, 32'h1, {"STATUS after ", text});
    csr_expect(CSR_ID, {16'h4E52, 16'(num_banks)}, {"ID again after ", text});
    bench_check(ready_now == 6'b111111, {"ports closed after ", text});
  endtask

  task automatic run_csr_reset();
    logic [31:0] value;
    bit acked;
    int pending;
    int starts [$];
    int holds [$];
    int delays [$];
    string text;

    // A read pending when rst_n falls is performed after initialization. A
    // read whose csr_ack rose first is complete and keeps its count.
    pending = 0;
    for (int cycles = 9; cycles <= 40; cycles++) begin
      make_range_reads();
      csr_across_reset(0, CSR_RANGE_READS, 32'(rng_next()), 0, cycles, 0, value, acked);
      wait_ready(INIT_CYCLES + 40);
      pending += !acked;
      if (acked)
        bench_check(value === 32'h4,
                    $sformatf("RANGE_READS acknowledged before a core reset %0d cycles after the request read 0x%08h",
                              cycles, value));
      else
        bench_check(value === 32'h0,
                    $sformatf("RANGE_READS requested %0d cycles before the core reset read 0x%08h", cycles, value));
    end
    bench_check(pending != 0, "no read was pending when the core reset began");
    $display("NOTE %0d register reads pending when a core reset began", pending);

    // So is a BIST start, and BIST then runs
    pending = 0;
    starts = '{9, 17, 25, 33, 40};
    foreach (starts[i]) begin
      csr_across_reset(1, CSR_BIST_CTRL, 32'h1, 0, starts[i], 0, value, acked);
      pending += !acked;
      if (acked) begin
        csr_after_reset($sformatf("a BIST start acknowledged before a core reset %0d cycles after it",
                                  starts[i]));
      end else begin
        csr_read(CSR_STATUS, value);
        bench_check(value[STATUS_BIST] === 1'b1,
                    $sformatf("STATUS 0x%08h: no BIST after a start requested %0d cycles before the core reset",
                              value, starts[i]));
      end
      wait_bist_end(value);
      if (!acked)
        bench_check(value[STATUS_DONE] === 1'b1 && value[STATUS_FAILED] === 1'b0 && value[STATUS_BIST] === 1'b0,
                    $sformatf("STATUS 0x%08h after a BIST started across a core reset", value));
      wait_idle();
      model.bist_done();
    end
    bench_check(pending != 0, "no BIST start was pending when the core reset began");

    // An acknowledged read still requested across the reset is complete
    holds = '{5, 7, 9, 12, 15, 18, 21, 25};
    delays = '{0, 1, 2, 3, 4, 5, 6, 20};
    foreach (holds[i])
      foreach (delays[j]) begin
        make_range_reads();
        csr_across_reset(0, CSR_RANGE_READS, 32'(rng_next()), 1, delays[j], holds[i], value, acked);
        text = $sformatf("a read held %0d cycles, reset %0d cycles after csr_ack", holds[i], delays[j]);
        bench_check(value === 32'h4, $sformatf("RANGE_READS read 0x%08h in %s", value, text));
        csr_after_reset(text);
      end

    // So is an acknowledged BIST start, which BIST does not run again
    holds = '{5, 9, 15, 25};
    delays = '{0, 2, 4, 6, 20};
    foreach (holds[i])
      foreach (delays[j]) begin
        csr_across_reset(1, CSR_BIST_CTRL, 32'h1, 1, delays[j], holds[i], value, acked);
        text = $sformatf("a BIST start held %0d cycles, reset %0d cycles after csr_ack", holds[i], delays[j]);
        csr_after_reset(text);
        wait_bist_end(value);
      end
  endtask

  // ================================================================
  // Run 13: register port fields that settle late
  // ================================================================
  task automatic run_csr_fields();
    logic [31:0] value;
    real delays [$];

    delays = '{0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 4.9};

    // csr_addr moves from STATUS to ID
    foreach (delays[i]) begin
      csr_access_late(0, CSR_STATUS, 32'(rng_next()), 0.5, value);
      bench_check(value === 32'h1, $sformatf("STATUS read 0x%08h", value));
      csr_access_late(0, CSR_ID, csr_wdata, delays[i], value);
      bench_check(value === {16'h4E52, 16'(num_banks)},
                  $sformatf("ID read 0x%08h with csr_addr %0.1f ns after csr_req", value, delays[i]));
    end

    // A clearing write of RANGE_READS after a read of ID
    foreach (delays[i]) begin
      csr_write_reg(CSR_RANGE_READS, 32'h0);
      model.range_reads = 0;
      make_range_reads();
      csr_access_late(0, CSR_ID, 32'(rng_next()), 0.5, value);
      bench_check(value === {16'h4E52, 16'(num_banks)}, $sformatf("ID read 0x%08h", value));
      csr_access_late(1, CSR_RANGE_READS, 32'h1, delays[i], value);
      model.range_reads = 0;
      csr_expect(CSR_RANGE_READS, 32'h0,
                 $sformatf("RANGE_READS after a clearing write with its fields %0.1f ns after csr_req", delays[i]));
    end

    // A read of STATUS after a write to an unmapped index
    foreach (delays[i]) begin
      csr_access_late(1, 16'h0006, 32'hA5A5_5A5A, 0.5, value);
      csr_access_late(0, CSR_STATUS, 32'(rng_next()), delays[i], value);
      bench_check(value === 32'h1,
                  $sformatf("STATUS read 0x%08h with csr_write and csr_addr %0.1f ns after csr_req after a write",
                            value, delays[i]));
    end
  endtask

  // ================================================================
  // Watchdog
  // ================================================================
  initial begin
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    $display("NOTE %0d reads and %0d writes granted, %0d reads compared, %0d stalls, %0d register accesses",
             reads_granted, writes_granted, checked_reads, stalls_seen, csr_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Stop a failing run early to keep mutant runs short
  always @(tick_event)
    if (errors > MAX_ERRORS)
      finish_run();

  // ================================================================
  // Bank count
  // ================================================================
  // The bank count is read from ID, so the bench follows the design's
  // parameter without overriding it. +banks=N checks it against N.
  task automatic learn_banks();
    logic [31:0] value;
    int expected;
    csr_read(CSR_ID, value);
    if (value[31:16] !== 16'h4E52 || value[7:0] < 6 || value[7:0] > MAX_BANKS) begin
      bench_error($sformatf("ID 0x%08h gives no bank count", value));
      finish_run();
    end
    num_banks = value[7:0];
    if ($value$plusargs("banks=%d", expected))
      bench_check(num_banks == expected, $sformatf("ID gives %0d banks, expected %0d", num_banks, expected));
    model = new(num_banks);
    $display("NOTE run %s, seed %0d, clk period %0.3f ns, %0d banks", test_name, seed, period_ns, num_banks);
  endtask

  // ================================================================
  // Main
  // ================================================================
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);

    // Every bench variable is set here, because netlist runs start them
    // from random values.
    errors = 0;
    tick = 0;
    reads_granted = 0;
    writes_granted = 0;
    stalls_seen = 0;
    max_replays = 0;
    checked_reads = 0;
    csr_accesses = 0;
    csr_ack_tick = 0;
    csr_armed = 0;
    csr_reset_edges = 0;
    csr_outstanding = 0;
    csr_open = 0;
    csr_ack_rises = 0;
    csr_rises_at_reset = 0;
    csr_reset_tick = 0;
    phase_run = 0;
    phase_edges = 0;
    phase_last = 0;
    alloc_take_tick = 0;
    alloc_last_error = 0;
    alloc_timeout = 0;
    alloc_completed = 0;
    bg_ports = '0;
    bg_banks = '0;
    bg_warp_low = 0;
    bg_warp_high = 0;
    reset_ticks = 0;
    ready_now = '0;
    stall_now = '0;
    alloc_ready_now = 0;
    for (int r = 0; r < RINGS; r++) begin
      ring_head[r] = 0;
      ring_count[r] = 0;
    end
    for (int b = 0; b < MAX_BANKS; b++) begin
      pool_count[b] = 0;
      hold_budget[b] = 0;
    end
    for (int w = 0; w < 64; w++) begin
      grower_mask[w] = 0;
      donor_mask[w] = 0;
      old_segments[w] = 0;
    end
    armed = 0;
    in_reset = 0;
    release_tick = -1;
    ready_seen = 1;
    alloc_state = 0;
    hold_until = -1;
    alloc_done_tick = -1;
    bist_requested = 0;
    bg_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      in_r1[p] = -1;
      last_id[p] = -1;
      resume_tick[p] = 0;
    end
    arbitration_errors = 0;

    rst_n = 1;
    csr_rst_n = 1;
    test_rst_n = 1;
    test_mode = 0;
    fakeram_test_pkg::test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    rd_req_valid = '0;
    rd_req_warp = '0;
    rd_req_reg = '0;
    wr_req_valid = '0;
    wr_req_warp = '0;
    wr_req_reg = '0;
    wr_req_data0 = '0;
    wr_req_data1 = '0;
    alloc_req_valid = 0;
    alloc_req_warp = '0;
    alloc_req_count = '0;
    alloc_req_segments = '0;

    #1;
    num_banks = MAX_BANKS;
    model = new(num_banks);
    arbiter = new();
    power_on_reset();
    learn_banks();

    case (test_name)
      "workload":   run_workload();
      "conflicts":  run_conflicts();
      "meetings":   run_meetings();
      "realloc":    run_realloc();
      "refused":    run_refused();
      "range":      run_range();
      "csr":        run_csr();
      "bist":       run_bist();
      "resets":     run_resets();
      "mixed":      run_mixed();
      "bist_fault": run_bist_fault();
      "csr_reset":  run_csr_reset();
      "csr_fields": run_csr_fields();
      default:      bench_error($sformatf("unknown run %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule
