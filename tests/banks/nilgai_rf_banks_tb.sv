// ------------------------------------------------------------------
// nilgai_rf_banks_tb.sv    Testbench top at a chosen bank count
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module nilgai_rf_banks_tb #(
  parameter int NUM_BANKS = 8
);

  logic          clk;
  logic          rst_n;

  logic [3:0]    rd_req_valid;
  logic [23:0]   rd_req_warp;
  logic [31:0]   rd_req_reg;
  logic [3:0]    rd_req_ready;
  logic [3:0]    rd_req_stall;
  logic [3:0]    rd_rsp_valid;
  logic [3:0]    rd_rsp_error;
  logic [1023:0] rd_rsp_data0;
  logic [1023:0] rd_rsp_data1;
  logic [1023:0] rd_rsp_data2;
  logic [1023:0] rd_rsp_data3;

  logic [1:0]    wr_req_valid;
  logic [11:0]   wr_req_warp;
  logic [15:0]   wr_req_reg;
  logic [1:0]    wr_req_ready;
  logic [1:0]    wr_req_stall;
  logic [1023:0] wr_req_data0;
  logic [1023:0] wr_req_data1;

  logic          alloc_req_valid;
  logic [5:0]    alloc_req_warp;
  logic [6:0]    alloc_req_count;
  logic [5:0]    alloc_req_segments;
  logic          alloc_req_ready;
  logic          alloc_done;
  logic          alloc_error;

  logic          csr_clk;
  logic          csr_rst_n;
  logic          csr_req;
  logic          csr_write;
  logic [15:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;

  logic          test_clk;
  logic          test_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [71:0]   scan_in;
  logic [71:0]   scan_out;
  logic          test_ph0_out;

  nilgai_rf #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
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

  nilgai_rf_bench bench (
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

endmodule
