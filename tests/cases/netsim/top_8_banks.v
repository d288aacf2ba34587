// ------------------------------------------------------------------
// top_8_banks.v    Top stand-in wired for eight banks per slice
// ------------------------------------------------------------------

module nilgai_rf (clk, rst_n, test_mode, scan_en, scan_in, scan_out, grants, data_in, data_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [119:0] grants;
  input [127:0] data_in;
  output [511:0] data_out;
  wire [7:0] returned_valid;
  wire [47:0] returned_slot;
  wire [15:0] failed;
  wire done;

  rf_slice u_slice0 (.clk(clk),
    .rst_n(rst_n),
    .grt_valid(grants[7:0]),
    .grt_op(grants[23:8]),
    .grt_warp(grants[71:24]),
    .grt_field(grants[87:72]),
    .grt_row(grants[103:88]),
    .grt_port(grants[119:104]),
    .grt_slot({grants[47:0]}),
    .map_ret_valid(returned_valid),
    .map_ret_slot(returned_slot),
    .wr_data0(data_in),
    .wr_data1(data_in),
    .rd_data0(data_out[127:0]),
    .rd_data1(data_out[255:128]),
    .rd_data2(data_out[383:256]),
    .rd_data3(data_out[511:384]),
    .bist_start(1'b0),
    .bist_done(done),
    .bist_fail(failed),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
