// ------------------------------------------------------------------
// rf_slice.sv    Four-lane register file slice partition
// ------------------------------------------------------------------

module rf_slice
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Grants, one bundle per bank
  input  logic [NUM_BANKS-1:0]            grt_valid,
  input  logic [2*NUM_BANKS-1:0]          grt_op,
  input  logic [WARP_BITS*NUM_BANKS-1:0]  grt_warp,
  input  logic [2*NUM_BANKS-1:0]          grt_field,
  input  logic [2*NUM_BANKS-1:0]          grt_row,
  input  logic [2*NUM_BANKS-1:0]          grt_port,
  input  logic [SLOT_BITS*NUM_BANKS-1:0]  grt_slot,

  // Returned slots
  output logic [NUM_BANKS-1:0]            map_ret_valid,
  output logic [SLOT_BITS*NUM_BANKS-1:0]  map_ret_slot,

  // Data
  input  logic [LANE_BITS-1:0]            wr_data0,
  input  logic [LANE_BITS-1:0]            wr_data1,
  output logic [LANE_BITS-1:0]            rd_data0,
  output logic [LANE_BITS-1:0]            rd_data1,
  output logic [LANE_BITS-1:0]            rd_data2,
  output logic [LANE_BITS-1:0]            rd_data3,

  // Memory test
  input  logic                            bist_start,
  output logic                            bist_done,
  output logic [2*NUM_BANKS-1:0]          bist_fail,

  // Scan
  input  logic                            test_mode,
  // Scan chains are stitched in the layout, so the RTL leaves
  // scan_en and scan_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                            scan_en,
  input  logic [SLICE_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]         scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset register
  // ------------------------------------------------------------------

  // The core reset crosses the whole spine, so it is registered here
  // once before it fans out to the slice.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ------------------------------------------------------------------
  // Memory test and map initialization
  // ------------------------------------------------------------------

  logic                 fill_active_next;
  logic                 fill_bank_enable;
  logic                 fill_map_enable;
  logic                 fill_write;
  logic [ROW_BITS-1:0]  fill_addr;
  logic                 fill_bank_data;
  logic [MAP_BITS-1:0]  fill_map_data;

  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_rdata;
  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_wdata;
  logic [NUM_BANKS-1:0][MAP_BITS-1:0]  map_rdata;

  mbist #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mbist (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .bist_start       (bist_start),
    .bank_rdata       (bank_rdata),
    .map_rdata        (map_rdata),
    .fill_active_next (fill_active_next),
    .fill_bank_enable (fill_bank_enable),
    .fill_map_enable  (fill_map_enable),
    .fill_write       (fill_write),
    .fill_addr        (fill_addr),
    .fill_bank_data   (fill_bank_data),
    .fill_map_data    (fill_map_data),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                 write_port;
  logic [NUM_BANKS-1:0][READ_PORTS-1:0] read_select;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                 map_ce;
    logic                 map_we;
    logic [WARP_BITS-1:0] map_addr;
    logic [MAP_BITS-1:0]  map_wdata;
    logic                 bank_ce;
    logic                 bank_we;
    logic [ROW_BITS-1:0]  bank_addr;

    bank_ctrl u_ctrl (
      .clk              (clk),
      .rst_n            (reset_n),
      .test_mode        (test_mode),
      .grt_valid        (grt_valid[b]),
      .grt_op           (grt_op[2*b +: 2]),
      .grt_warp         (grt_warp[WARP_BITS*b +: WARP_BITS]),
      .grt_field        (grt_field[2*b +: 2]),
      .grt_row          (grt_row[2*b +: 2]),
      .grt_port         (grt_port[2*b +: 2]),
      .grt_slot         (grt_slot[SLOT_BITS*b +: SLOT_BITS]),
      .fill_active_next (fill_active_next),
      .fill_bank_enable (fill_bank_enable),
      .fill_map_enable  (fill_map_enable),
      .fill_write       (fill_write),
      .fill_addr        (fill_addr),
      .fill_map_data    (fill_map_data),
      .map_ce           (map_ce),
      .map_we           (map_we),
      .map_addr         (map_addr),
      .map_wdata        (map_wdata),
      .map_rdata        (map_rdata[b]),
      .bank_ce          (bank_ce),
      .bank_we          (bank_we),
      .bank_addr        (bank_addr),
      .write_port       (write_port[b]),
      .read_select      (read_select[b]),
      .map_ret_valid    (map_ret_valid[b]),
      .map_ret_slot     (map_ret_slot[SLOT_BITS*b +: SLOT_BITS])
    );

    sram_map u_map (
      .clk   (clk),
      .ce    (map_ce),
      .we    (map_we),
      .addr  (map_addr),
      .wdata (map_wdata),
      .rdata (map_rdata[b])
    );

    sram_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // ------------------------------------------------------------------
  // Data paths
  // ------------------------------------------------------------------

  write_path #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_path (
    .clk              (clk),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .write_port       (write_port),
    .fill_active_next (fill_active_next),
    .fill_data        (fill_bank_data),
    .bank_wdata       (bank_wdata)
  );

  logic [READ_PORTS-1:0][LANE_BITS-1:0] read_data;

  read_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_xbar (
    .clk         (clk),
    .bank_rdata  (bank_rdata),
    .read_select (read_select),
    .read_data   (read_data)
  );

  assign rd_data0 = read_data[0];
  assign rd_data1 = read_data[1];
  assign rd_data2 = read_data[2];
  assign rd_data3 = read_data[3];

endmodule
