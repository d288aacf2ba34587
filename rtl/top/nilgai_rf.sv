// ------------------------------------------------------------------
// nilgai_rf.sv    Register file top with eight slices
// ------------------------------------------------------------------

module nilgai_rf
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Read requests
  input  logic [READ_PORTS-1:0]              rd_req_valid,
  input  logic [READ_PORTS*WARP_BITS-1:0]    rd_req_warp,
  input  logic [READ_PORTS*REG_BITS-1:0]     rd_req_reg,
  output logic [READ_PORTS-1:0]              rd_req_ready,
  output logic [READ_PORTS-1:0]              rd_req_stall,

  // Read responses
  output logic [READ_PORTS-1:0]              rd_rsp_valid,
  output logic [READ_PORTS-1:0]              rd_rsp_error,
  output logic [DATA_BITS-1:0]               rd_rsp_data0,
  output logic [DATA_BITS-1:0]               rd_rsp_data1,
  output logic [DATA_BITS-1:0]               rd_rsp_data2,
  output logic [DATA_BITS-1:0]               rd_rsp_data3,

  // Write requests
  input  logic [WRITE_PORTS-1:0]             wr_req_valid,
  input  logic [WRITE_PORTS*WARP_BITS-1:0]   wr_req_warp,
  input  logic [WRITE_PORTS*REG_BITS-1:0]    wr_req_reg,
  output logic [WRITE_PORTS-1:0]             wr_req_ready,
  output logic [WRITE_PORTS-1:0]             wr_req_stall,
  input  logic [DATA_BITS-1:0]               wr_req_data0,
  input  logic [DATA_BITS-1:0]               wr_req_data1,

  // Reallocation
  input  logic                               alloc_req_valid,
  input  logic [WARP_BITS-1:0]               alloc_req_warp,
  input  logic [6:0]                         alloc_req_count,
  input  logic [SEG_BITS-1:0]                alloc_req_segments,
  output logic                               alloc_req_ready,
  output logic                               alloc_done,
  output logic                               alloc_error,

  // Register port
  input  logic                               csr_clk,
  input  logic                               csr_rst_n,
  input  logic                               csr_req,
  input  logic                               csr_write,
  input  logic [15:0]                        csr_addr,
  input  logic [31:0]                        csr_wdata,
  output logic                               csr_ack,
  output logic [31:0]                        csr_rdata,

  // Test
  input  logic                               test_clk,
  input  logic                               test_rst_n,
  input  logic                               test_mode,
  input  logic                               scan_en,
  // The top's own chains are stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0]              scan_out,
  output logic                               test_ph0_out
);

  localparam int COLUMNS = 4;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic [COLUMNS-1:0] slice_clk;
  logic               core_clk;
  logic               csr_core_clk;
  logic               shift_ph0;

  test_clock_gen u_test_clock_gen (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .test_clk     (test_clk),
    .test_rst_n   (test_rst_n),
    .test_mode    (test_mode),
    .slice_clk    (slice_clk),
    .core_clk     (core_clk),
    .csr_core_clk (csr_core_clk),
    .shift_ph0    (shift_ph0)
  );

  assign test_ph0_out = shift_ph0;

  logic core_rst_n;
  logic csr_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_csr_reset (
    .clk       (csr_core_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (csr_reset_n)
  );

  // The core reset seen on csr_clk, so that the register port's csr_clk side
  // raises no acknowledge once a core reset has begun
  logic core_rst_csr_n;

  reset_sync u_core_reset_csr (
    .clk       (csr_core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_csr_n)
  );

  // Slice resets, one register per column
  logic [COLUMNS-1:0] slice_rst_q;

  always_ff @(posedge core_clk) begin
    slice_rst_q <= {COLUMNS{core_rst_n}};
  end

  // ------------------------------------------------------------------
  // Request ports
  // ------------------------------------------------------------------

  logic                           bist_busy;
  logic [NUM_WARPS*SEG_BITS-1:0]  alloc_table;
  logic [NUM_WARPS-1:0]           group_stall;
  logic                           alloc_take;
  logic [REQ_PORTS-1:0]           port_valid;
  logic [REQ_PORTS*NUM_BANKS-1:0] port_bank;
  logic [REQ_PORTS*2-1:0]         port_field;
  logic [REQ_PORTS*2-1:0]         port_row;
  logic [REQ_PORTS*WARP_BITS-1:0] port_warp;
  logic [REQ_PORTS-1:0]           port_range_ok;
  logic [REQ_PORTS-1:0]           port_group_stall;
  logic                           ports_enable;
  logic                           init_busy;

  request_ports #(
    .NUM_BANKS (NUM_BANKS)
  ) u_request_ports (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bist_busy        (bist_busy),
    .rd_req_valid     (rd_req_valid),
    .rd_req_warp      (rd_req_warp),
    .rd_req_reg       (rd_req_reg),
    .rd_req_ready     (rd_req_ready),
    .wr_req_valid     (wr_req_valid),
    .wr_req_warp      (wr_req_warp),
    .wr_req_reg       (wr_req_reg),
    .wr_req_ready     (wr_req_ready),
    .alloc_table        (alloc_table),
    .group_stall        (group_stall),
    .alloc_take         (alloc_take),
    .alloc_req_warp     (alloc_req_warp),
    .alloc_req_count    (alloc_req_count),
    .port_valid         (port_valid),
    .port_bank        (port_bank),
    .port_field       (port_field),
    .port_row         (port_row),
    .port_warp        (port_warp),
    .port_range_ok    (port_range_ok),
    .port_group_stall (port_group_stall),
    .ports_enable     (ports_enable),
    .init_busy        (init_busy)
  );

  // ------------------------------------------------------------------
  // Arbiter
  // ------------------------------------------------------------------

  logic                 map_valid;
  logic [NUM_BANKS-1:0] map_bank;
  logic                 map_accept;
  logic                 map_stage_valid;
  logic [NUM_BANKS-1:0] map_stage_bank;
  logic [1:0]           map_stage_op;
  logic [WARP_BITS-1:0] map_stage_warp;
  logic [1:0]           map_stage_field;
  logic [SLOT_BITS-1:0] map_stage_slot;
  logic [REQ_PORTS-1:0] stall;
  logic [REQ_PORTS-1:0] access_grant;
  logic [REQ_PORTS-1:0] range_grant;

  bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank_arbiter (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .port_valid       (port_valid),
    .port_bank        (port_bank),
    .port_range_ok    (port_range_ok),
    .port_group_stall (port_group_stall),
    .map_valid        (map_valid),
    .map_bank         (map_bank),
    .map_accept       (map_accept),
    .map_stage_valid  (map_stage_valid),
    .map_stage_bank   (map_stage_bank),
    .stall            (stall),
    .access_grant     (access_grant),
    .range_grant      (range_grant)
  );

  assign rd_req_stall = stall[READ_PORTS-1:0];
  assign wr_req_stall = stall[REQ_PORTS-1:READ_PORTS];

  // ------------------------------------------------------------------
  // Grant broadcast
  // ------------------------------------------------------------------

  logic [COLUMNS*NUM_BANKS-1:0]           grt_valid;
  logic [COLUMNS*2*NUM_BANKS-1:0]         grt_op;
  logic [COLUMNS*WARP_BITS*NUM_BANKS-1:0] grt_warp;
  logic [COLUMNS*2*NUM_BANKS-1:0]         grt_field;
  logic [COLUMNS*2*NUM_BANKS-1:0]         grt_row;
  logic [COLUMNS*2*NUM_BANKS-1:0]         grt_port;
  logic [COLUMNS*SLOT_BITS*NUM_BANKS-1:0] grt_slot;

  grant_bcast #(
    .NUM_BANKS (NUM_BANKS),
    .COLUMNS   (COLUMNS)
  ) u_grant_bcast (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .access_grant (access_grant),
    .port_bank    (port_bank),
    .port_warp    (port_warp),
    .port_field   (port_field),
    .port_row     (port_row),
    .map_grant    (map_stage_valid),
    .map_bank     (map_stage_bank),
    .map_op       (map_stage_op),
    .map_warp     (map_stage_warp),
    .map_field    (map_stage_field),
    .map_slot     (map_stage_slot),
    .grt_valid    (grt_valid),
    .grt_op       (grt_op),
    .grt_warp     (grt_warp),
    .grt_field    (grt_field),
    .grt_row      (grt_row),
    .grt_port     (grt_port),
    .grt_slot     (grt_slot)
  );

  // ------------------------------------------------------------------
  // Read responses
  // ------------------------------------------------------------------

  logic [READ_PORTS-1:0]  range_read_miss;
  logic [WRITE_PORTS-1:0] range_write_miss;

  response_pipe u_response_pipe (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .read_grant       (access_grant[READ_PORTS-1:0]),
    .range_grant      (range_grant),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_error     (rd_rsp_error),
    .range_read_miss  (range_read_miss),
    .range_write_miss (range_write_miss)
  );

  // ------------------------------------------------------------------
  // Reallocation
  // ------------------------------------------------------------------

  logic                           restore;
  logic                           realloc_busy;
  logic [NUM_BANKS*7-1:0]         free_count;
  logic [NUM_BANKS*SLOT_BITS-1:0] first_free;
  logic [NUM_BANKS-1:0]           ret_valid;
  logic                           pop_valid;
  logic [NUM_BANKS-1:0]           pop_bank;
  logic                           drain_start;
  logic                           drain_busy;

  realloc_ctrl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_realloc_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ports_enable       (ports_enable),
    .bist_busy          (bist_busy),
    .restore            (restore),
    .alloc_req_valid    (alloc_req_valid),
    .alloc_req_warp     (alloc_req_warp),
    .alloc_req_count    (alloc_req_count),
    .alloc_req_segments (alloc_req_segments),
    .alloc_req_ready    (alloc_req_ready),
    .alloc_done         (alloc_done),
    .alloc_error        (alloc_error),
    .alloc_take         (alloc_take),
    .alloc_table        (alloc_table),
    .group_stall        (group_stall),
    .busy               (realloc_busy),
    .map_valid          (map_valid),
    .map_bank           (map_bank),
    .map_accept         (map_accept),
    .map_stage_valid    (map_stage_valid),
    .map_stage_bank     (map_stage_bank),
    .map_stage_op       (map_stage_op),
    .map_stage_warp     (map_stage_warp),
    .map_stage_field    (map_stage_field),
    .map_stage_slot     (map_stage_slot),
    .free_count         (free_count),
    .first_free         (first_free),
    .ret_valid          (ret_valid),
    .pop_valid          (pop_valid),
    .pop_bank           (pop_bank),
    .drain_start        (drain_start),
    .drain_busy         (drain_busy)
  );

  // Only slice 0 returns slots, since every replica holds the same map.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]           map_ret_valid;
  logic [NUM_SLICES-1:0][SLOT_BITS*NUM_BANKS-1:0] map_ret_slot;
  // verilator lint_on UNUSEDSIGNAL

  free_slot_lists #(
    .NUM_BANKS (NUM_BANKS)
  ) u_free_slot_lists (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .restore       (restore),
    .map_ret_valid (map_ret_valid[0]),
    .map_ret_slot  (map_ret_slot[0]),
    .ret_valid     (ret_valid),
    .pop_valid     (pop_valid),
    .pop_bank      (pop_bank),
    .first_free    (first_free),
    .free_count    (free_count)
  );

  drain_counters u_drain_counters (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .restore    (restore),
    .port_busy  (|port_valid),
    .grant_busy (|grt_valid[NUM_BANKS-1:0]),
    .start      (drain_start),
    .busy       (drain_busy)
  );

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  logic                              bist_start;
  logic [NUM_SLICES-1:0]             bist_done;
  logic [NUM_SLICES*2*NUM_BANKS-1:0] bist_fail;

  csr_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr_port (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .csr_clk          (csr_core_clk),
    .csr_rst_n        (csr_reset_n),
    .core_rst_csr_n   (core_rst_csr_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .ports_enable     (ports_enable),
    .init_busy        (init_busy),
    .realloc_busy     (realloc_busy),
    .alloc_table      (alloc_table),
    .free_count       (free_count),
    .range_read_miss  (range_read_miss),
    .range_write_miss (range_write_miss),
    .alloc_refused    (alloc_done & alloc_error),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .restore          (restore)
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  // The slice is a hardened partition, so it is instantiated without a
  // parameter override and takes its bank count from its own default.
  // That default must equal NUM_BANKS here, or the grant buses differ in
  // width at every slice port.

  assign scan_out[SCAN_PORTS-1 -: TOP_CHAINS] = '0;

  rf_slice u_slice0 (
    .clk           (slice_clk[0]),
    .rst_n         (slice_rst_q[0]),
    .grt_valid     (grt_valid[0*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[0*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[0*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[0]),
    .map_ret_slot  (map_ret_slot[0]),
    .wr_data0      (wr_req_data0[0*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[0*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[0*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[0*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[0*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[0*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice1 (
    .clk           (slice_clk[1]),
    .rst_n         (slice_rst_q[1]),
    .grt_valid     (grt_valid[1*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[1*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[1*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[1]),
    .map_ret_slot  (map_ret_slot[1]),
    .wr_data0      (wr_req_data0[1*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[1*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[1*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[1*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[1*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[1*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice2 (
    .clk           (slice_clk[2]),
    .rst_n         (slice_rst_q[2]),
    .grt_valid     (grt_valid[2*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[2*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[2*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[2]),
    .map_ret_slot  (map_ret_slot[2]),
    .wr_data0      (wr_req_data0[2*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[2*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[2*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[2*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[2*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[2*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice3 (
    .clk           (slice_clk[3]),
    .rst_n         (slice_rst_q[3]),
    .grt_valid     (grt_valid[3*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[3*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[3*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[3]),
    .map_ret_slot  (map_ret_slot[3]),
    .wr_data0      (wr_req_data0[3*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[3*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[3*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[3*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[3*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[3*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice4 (
    .clk           (slice_clk[0]),
    .rst_n         (slice_rst_q[0]),
    .grt_valid     (grt_valid[0*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[0*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[0*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[0*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[4]),
    .map_ret_slot  (map_ret_slot[4]),
    .wr_data0      (wr_req_data0[4*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[4*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[4*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[4*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[4*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[4*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice5 (
    .clk           (slice_clk[1]),
    .rst_n         (slice_rst_q[1]),
    .grt_valid     (grt_valid[1*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[1*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[1*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[1*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[5]),
    .map_ret_slot  (map_ret_slot[5]),
    .wr_data0      (wr_req_data0[5*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[5*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[5*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[5*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[5*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[5*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice6 (
    .clk           (slice_clk[2]),
    .rst_n         (slice_rst_q[2]),
    .grt_valid     (grt_valid[2*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[2*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[2*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[2*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[6]),
    .map_ret_slot  (map_ret_slot[6]),
    .wr_data0      (wr_req_data0[6*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[6*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[6*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[6*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[6*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[6*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  rf_slice u_slice7 (
    .clk           (slice_clk[3]),
    .rst_n         (slice_rst_q[3]),
    .grt_valid     (grt_valid[3*NUM_BANKS +: NUM_BANKS]),
    .grt_op        (grt_op[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_warp      (grt_warp[3*WARP_BITS*NUM_BANKS +: WARP_BITS*NUM_BANKS]),
    .grt_field     (grt_field[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_row       (grt_row[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_port      (grt_port[3*2*NUM_BANKS +: 2*NUM_BANKS]),
    .grt_slot      (grt_slot[3*SLOT_BITS*NUM_BANKS +: SLOT_BITS*NUM_BANKS]),
    .map_ret_valid (map_ret_valid[7]),
    .map_ret_slot  (map_ret_slot[7]),
    .wr_data0      (wr_req_data0[7*LANE_BITS +: LANE_BITS]),
    .wr_data1      (wr_req_data1[7*LANE_BITS +: LANE_BITS]),
    .rd_data0      (rd_rsp_data0[7*LANE_BITS +: LANE_BITS]),
    .rd_data1      (rd_rsp_data1[7*LANE_BITS +: LANE_BITS]),
    .rd_data2      (rd_rsp_data2[7*LANE_BITS +: LANE_BITS]),
    .rd_data3      (rd_rsp_data3[7*LANE_BITS +: LANE_BITS]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7*2*NUM_BANKS +: 2*NUM_BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
