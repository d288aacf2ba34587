// ------------------------------------------------------------------
// csr_port.sv    Register port, status counters and BIST control
// ------------------------------------------------------------------

module csr_port
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                csr_clk,
  input  logic                                csr_rst_n,
  // Core reset on csr_clk: 0 from the fall of rst_n, released by two
  // stages on csr_clk
  input  logic                                core_rst_csr_n,

  // Register port pins
  input  logic                                csr_req,
  input  logic                                csr_write,
  input  logic [15:0]                         csr_addr,
  // Only bit 0 (BIST start) is ever written to a register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                         csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                csr_ack,
  output logic [31:0]                         csr_rdata,

  // Status
  input  logic                                ports_enable,
  input  logic                                init_busy,
  input  logic                                realloc_busy,
  input  logic [NUM_WARPS*SEG_BITS-1:0]       alloc_table,
  input  logic [NUM_BANKS*7-1:0]              free_count,
  input  logic [READ_PORTS-1:0]               range_read_miss,
  input  logic [WRITE_PORTS-1:0]              range_write_miss,
  input  logic                                alloc_refused,

  // Slice BIST
  input  logic [NUM_SLICES-1:0]               bist_done,
  input  logic [NUM_SLICES*2*NUM_BANKS-1:0]   bist_fail,
  output logic                                bist_start,
  output logic                                bist_busy,
  output logic                                restore
);

  localparam int B         = NUM_BANKS;
  localparam int FAIL_BITS = 2 * NUM_BANKS;

  // Cycles for the pipeline and the slot returns to empty before BIST
  localparam int CLOSE_CYCLES = 16;

  // ------------------------------------------------------------------
  // Register clock side: request
  // ------------------------------------------------------------------

  // csr_req and the fields are inputs on csr_clk with half the period as
  // their budget. A request seen at one edge is taken at the next, so the
  // fields are loaded a whole period after csr_req is seen and hold still
  // until the core's acknowledge has been taken. The request to the core
  // (creq_q) rises with them and falls as csr_ack rises.
  logic        seen_q;
  logic        creq_q;
  logic        csr_ack_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic        req_start_q;
  logic        cack_sync;
  logic        ready_sync;
  logic        core_ok;
  logic        taken;
  logic        ack_q;      // core side, below
  logic        ready_q;    // core side, below

  // The core's acknowledge and readiness are taken on csr_clk through two
  // stages each, both cleared by a core reset, so that neither survives it.
  sync_cell #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (csr_clk),
    .rst_n (csr_rst_n & core_rst_csr_n),
    .d     (ack_q),
    .q     (cack_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_ready_sync (
    .clk   (csr_clk),
    .rst_n (csr_rst_n & core_rst_csr_n),
    .d     (ready_q),
    .q     (ready_sync)
  );

  // core_rst_csr_n falls with rst_n, so no acknowledge is raised once a core
  // reset has begun, nor until the core has left reset and map
  // initialization again.
  assign core_ok = core_rst_csr_n & ready_sync;
  assign taken   = creq_q & cack_sync & core_ok;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      seen_q    <= 1'b0;
      creq_q    <= 1'b0;
      csr_ack_q <= 1'b0;
    end else begin
      seen_q <= csr_req & ~seen_q & ~creq_q & ~csr_ack_q & ~cack_sync;
      if (seen_q) begin
        creq_q <= 1'b1;
      end else if (taken) begin
        creq_q <= 1'b0;
      end
      // An acknowledge once raised stays until the requester has dropped
      // csr_req and the core has dropped its own, whatever the core's reset.
      if (taken) begin
        csr_ack_q <= 1'b1;
      end else if (!csr_req && !cack_sync) begin
        csr_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (seen_q) begin
      req_write_q <= csr_write;
      req_addr_q  <= csr_addr;
      req_start_q <= csr_wdata[0];
    end
  end

  // ------------------------------------------------------------------
  // Core side handshake
  // ------------------------------------------------------------------

  logic req_sync;

  sync_cell #(
    .STAGES (2)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (creq_q),
    .q     (req_sync)
  );

  // The request fields are loaded at the csr_clk edge at which creq_q rises
  // and held until it falls, so they are sampled once two synchronizer
  // stages have passed the request. A request still high after a core reset
  // is performed again, since its acknowledge was not raised.
  logic        command_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic        start_bit_q;
  logic [31:0] rdata_q;
  logic        sample;

  assign sample = req_sync & ~command_q & ~ack_q & ~init_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 1'b0;
      ack_q     <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      command_q <= sample;
      if (command_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
      ready_q <= ~init_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      write_q     <= req_write_q;
      addr_q      <= req_addr_q;
      start_bit_q <= req_start_q;
    end
  end

  logic do_write;

  assign do_write = command_q & write_q;

  // ------------------------------------------------------------------
  // BIST sequence
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CLOSE,
    BIST_RUN,
    BIST_EXIT
  } bist_state_t;

  bist_state_t            bist_state_q;
  logic [4:0]             close_count_q;
  logic                   bist_complete_q;
  logic [NUM_SLICES-1:0][FAIL_BITS-1:0] bist_fail_q;
  logic                   bist_request;
  logic                   all_done;
  logic                   any_done;

  // Slice results, two register stages
  // The slices' BIST outputs cross most of the spine, so they are
  // registered twice before use. They are steady while bist_done is high,
  // and the two cycles of delay only lengthen the BIST sequence.
  logic [NUM_SLICES-1:0]                 bist_done_s1_q;
  logic [NUM_SLICES-1:0]                 bist_done_s2_q;
  logic [NUM_SLICES*FAIL_BITS-1:0]       bist_fail_s1_q;
  logic [NUM_SLICES*FAIL_BITS-1:0]       bist_fail_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_s1_q <= '0;
      bist_done_s2_q <= '0;
    end else begin
      bist_done_s1_q <= bist_done;
      bist_done_s2_q <= bist_done_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_s1_q <= bist_fail;
    bist_fail_s2_q <= bist_fail_s1_q;
  end

  assign bist_request = do_write & (addr_q == CSR_BIST_CTRL) & start_bit_q;
  assign all_done     = &bist_done_s2_q;
  assign any_done     = |bist_done_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state_q    <= BIST_IDLE;
      close_count_q   <= '0;
      bist_complete_q <= 1'b0;
      bist_fail_q     <= '0;
    end else begin
      case (bist_state_q)
        BIST_IDLE: begin
          if (bist_request) begin
            bist_state_q    <= BIST_CLOSE;
            close_count_q   <= 5'(CLOSE_CYCLES);
            bist_complete_q <= 1'b0;
          end
        end
        BIST_CLOSE: begin
          close_count_q <= close_count_q - 1'b1;
          if (close_count_q == 5'd1) begin
            bist_state_q <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (all_done) begin
            bist_state_q    <= BIST_EXIT;
            bist_complete_q <= 1'b1;
            bist_fail_q     <= bist_fail_s2_q;
          end
        end
        BIST_EXIT: begin
          if (!any_done) begin
            bist_state_q <= BIST_IDLE;
          end
        end
        default: begin
          bist_state_q <= BIST_IDLE;
        end
      endcase
    end
  end

  logic exit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_q <= 1'b0;
    end else begin
      exit_q <= (bist_state_q == BIST_EXIT);
    end
  end

  assign bist_busy  = (bist_state_q != BIST_IDLE);
  assign bist_start = (bist_state_q == BIST_RUN);
  assign restore    = (bist_state_q == BIST_EXIT) & ~exit_q;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic [2:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  logic [2:0]  read_misses;
  logic [2:0]  write_misses;
  logic [31:0] range_reads_q;
  logic [31:0] range_writes_q;
  logic [31:0] alloc_errors_q;

  always_comb begin
    read_misses = '0;
    for (int p = 0; p < READ_PORTS; p++) begin
      read_misses = read_misses + 3'(range_read_miss[p]);
    end
    write_misses = '0;
    for (int p = 0; p < WRITE_PORTS; p++) begin
      write_misses = write_misses + 3'(range_write_miss[p]);
    end
  end

  // A clearing write still counts the events of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_reads_q  <= '0;
      range_writes_q <= '0;
      alloc_errors_q <= '0;
    end else begin
      range_reads_q  <= saturate_add((do_write && addr_q == CSR_RANGE_READS) ? '0 : range_reads_q,
                                     read_misses);
      range_writes_q <= saturate_add((do_write && addr_q == CSR_RANGE_WRITES) ? '0 : range_writes_q,
                                     write_misses);
      alloc_errors_q <= saturate_add((do_write && addr_q == CSR_ALLOC_ERRORS) ? '0 : alloc_errors_q,
                                     3'(alloc_refused));
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [31:0] read_value;
  logic        bist_failed;
  logic [15:0][6:0] free_count_table;

  always_comb begin
    free_count_table = '0;
    for (int b = 0; b < B; b++) begin
      free_count_table[b] = free_count[b*7 +: 7];
    end
  end

  assign bist_failed = |bist_fail_q;

  always_comb begin
    read_value = '0;
    if (addr_q == CSR_ID) begin
      read_value = {CSR_ID_VALUE_HI, 8'h00, 8'(NUM_BANKS)};
    end else if (addr_q == CSR_STATUS) begin
      read_value = {26'd0, bist_failed, bist_complete_q, realloc_busy, bist_busy, init_busy, ports_enable};
    end else if (addr_q == CSR_RANGE_READS) begin
      read_value = range_reads_q;
    end else if (addr_q == CSR_RANGE_WRITES) begin
      read_value = range_writes_q;
    end else if (addr_q == CSR_ALLOC_ERRORS) begin
      read_value = alloc_errors_q;
    end else if (addr_q[15:4] == CSR_BIST_FAIL[15:4] && addr_q[3:0] < 4'(NUM_SLICES)) begin
      read_value = 32'(bist_fail_q[addr_q[2:0]]);
    end else if (addr_q[15:4] == CSR_FREE_COUNT[15:4] && addr_q[3:0] < 4'(B)) begin
      read_value = 32'(free_count_table[addr_q[3:0]]);
    end else if (addr_q[15:6] == CSR_ALLOC[15:6]) begin
      read_value = 32'(alloc_table[addr_q[5:0]*SEG_BITS +: SEG_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (command_q) begin
      rdata_q <= write_q ? '0 : read_value;
    end
  end

  // ------------------------------------------------------------------
  // Register clock side: acknowledge and read data
  // ------------------------------------------------------------------

  // rdata_q is loaded at the clk edge at which ack_q rises and held until
  // it falls, so it is taken once two synchronizer stages have passed the
  // acknowledge.
  logic [31:0] csr_rdata_q;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      csr_rdata_q <= '0;
    end else if (taken) begin
      csr_rdata_q <= rdata_q;
    end
  end

  assign csr_ack   = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

endmodule
