// ------------------------------------------------------------------
// request_ports.sv    Request port registers and range lookup
// ------------------------------------------------------------------

module request_ports
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           bist_busy,

  // Read and write request pins
  input  logic [READ_PORTS-1:0]          rd_req_valid,
  input  logic [READ_PORTS*WARP_BITS-1:0] rd_req_warp,
  input  logic [READ_PORTS*REG_BITS-1:0] rd_req_reg,
  output logic [READ_PORTS-1:0]          rd_req_ready,
  input  logic [WRITE_PORTS-1:0]         wr_req_valid,
  input  logic [WRITE_PORTS*WARP_BITS-1:0] wr_req_warp,
  input  logic [WRITE_PORTS*REG_BITS-1:0] wr_req_reg,
  output logic [WRITE_PORTS-1:0]         wr_req_ready,

  // Allocation state
  input  logic [NUM_WARPS*SEG_BITS-1:0]  alloc_table,
  input  logic [NUM_WARPS-1:0]           group_stall,

  // Reallocation request taken in this cycle
  input  logic                           alloc_take,
  input  logic [WARP_BITS-1:0]           alloc_req_warp,
  input  logic [6:0]                     alloc_req_count,

  // Port registers, read ports first
  output logic [REQ_PORTS-1:0]           port_valid,
  output logic [REQ_PORTS*NUM_BANKS-1:0] port_bank,
  output logic [REQ_PORTS*2-1:0]         port_field,
  output logic [REQ_PORTS*2-1:0]         port_row,
  output logic [REQ_PORTS*WARP_BITS-1:0] port_warp,
  output logic [REQ_PORTS-1:0]           port_range_ok,
  output logic [REQ_PORTS-1:0]           port_group_stall,

  // Mode
  output logic                           ports_enable,
  output logic                           init_busy
);

  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);

  // ------------------------------------------------------------------
  // Map initialization wait
  // ------------------------------------------------------------------

  logic [INIT_BITS-1:0] init_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= INIT_BITS'(INIT_CYCLES);
    end else if (init_count_q != '0) begin
      init_count_q <= init_count_q - 1'b1;
    end
  end

  assign init_busy    = (init_count_q != '0);
  assign ports_enable = ~init_busy & ~bist_busy;

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  logic [READ_PORTS-1:0]  rd_ready_q;
  logic [WRITE_PORTS-1:0] wr_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready_q <= '0;
      wr_ready_q <= '0;
    end else begin
      rd_ready_q <= {READ_PORTS{ports_enable}};
      wr_ready_q <= {WRITE_PORTS{ports_enable}};
    end
  end

  assign rd_req_ready = rd_ready_q;
  assign wr_req_ready = wr_ready_q;

  // ------------------------------------------------------------------
  // Take and per-request decode
  // ------------------------------------------------------------------

  logic [REQ_PORTS-1:0]           take;
  logic [REQ_PORTS*WARP_BITS-1:0] pin_warp;
  logic [REQ_PORTS*REG_BITS-1:0]  pin_reg;

  assign take     = {wr_req_valid & wr_ready_q, rd_req_valid & rd_ready_q};
  assign pin_warp = {wr_req_warp, rd_req_warp};
  assign pin_reg  = {wr_req_reg, rd_req_reg};

  logic [REQ_PORTS*NUM_BANKS-1:0] bank_d;
  logic [REQ_PORTS*2-1:0]         field_d;
  logic [REQ_PORTS-1:0]           range_ok_d;
  logic [REQ_PORTS-1:0]           group_stall_d;

  // A request taken in the same cycle as a reallocation of its warp is
  // stalled, because the group stall mask is loaded only at the end of
  // that cycle. Warps of the group that do not grow are stalled too, so
  // the table lookup stays off this path.
  logic [7:0] alloc_end;

  assign alloc_end = 8'(alloc_req_warp) + 8'(alloc_req_count);

  // The bank is (segment + warp) mod NUM_BANKS. Each operand is decoded to
  // its residue one-hot and the warp's residue rotates the segment's, which
  // keeps the pin to port register path shallow for any bank count.
  function automatic logic [NUM_BANKS-1:0] residue(input logic [SEG_BITS-1:0] value);
    logic [NUM_BANKS-1:0] onehot;
    onehot = '0;
    for (int v = 0; v < (1 << SEG_BITS); v++) begin
      if (value == SEG_BITS'(v)) begin
        onehot[v % NUM_BANKS] = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic [1:0] quotient(input logic [SEG_BITS-1:0] value);
    logic [1:0] field;
    field = '0;
    for (int v = 0; v < (1 << SEG_BITS); v++) begin
      if (value == SEG_BITS'(v)) begin
        field = 2'(v / NUM_BANKS);
      end
    end
    return field;
  endfunction

  always_comb begin
    for (int p = 0; p < REQ_PORTS; p++) begin
      logic [WARP_BITS-1:0] warp;
      logic [SEG_BITS-1:0]  segment;
      logic [NUM_BANKS-1:0] segment_residue;
      logic [NUM_BANKS-1:0] warp_residue;
      logic [NUM_WARPS-1:0] below_limit;

      warp            = pin_warp[p*WARP_BITS +: WARP_BITS];
      segment         = pin_reg[p*REG_BITS+2 +: SEG_BITS];
      segment_residue = residue(segment);
      warp_residue    = residue(warp);

      // Every warp's limit is compared with the segment at once, and the
      // warp only selects the result, which keeps the table lookup and the
      // compare from following each other on the pin path.
      for (int w = 0; w < NUM_WARPS; w++) begin
        below_limit[w] = segment < alloc_table[w*SEG_BITS +: SEG_BITS];
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_d[p*NUM_BANKS+b] = 1'b0;
        for (int k = 0; k < NUM_BANKS; k++) begin
          bank_d[p*NUM_BANKS+b] = bank_d[p*NUM_BANKS+b]
                                | (warp_residue[k] & segment_residue[(b - k + NUM_BANKS) % NUM_BANKS]);
        end
      end
      field_d[p*2 +: 2]  = quotient(segment);
      range_ok_d[p]      = below_limit[warp];
      group_stall_d[p]   = group_stall[warp]
                         | (alloc_take
                            && warp >= alloc_req_warp
                            && 8'(warp) < alloc_end);
    end
  end

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic [REQ_PORTS-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    port_bank        <= bank_d;
    port_field       <= field_d;
    port_warp        <= pin_warp;
    port_range_ok    <= range_ok_d;
    port_group_stall <= group_stall_d;
    for (int p = 0; p < REQ_PORTS; p++) begin
      port_row[p*2 +: 2] <= pin_reg[p*REG_BITS +: 2];
    end
  end

  assign port_valid = valid_q;

endmodule
