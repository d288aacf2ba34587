// ------------------------------------------------------------------
// grant_bcast.sv    Grant registers, one copy per slice column
// ------------------------------------------------------------------

module grant_bcast
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10,
  parameter int COLUMNS   = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Access grants from the arbiter
  input  logic [REQ_PORTS-1:0]           access_grant,
  input  logic [REQ_PORTS*NUM_BANKS-1:0] port_bank,
  input  logic [REQ_PORTS*WARP_BITS-1:0] port_warp,
  input  logic [REQ_PORTS*2-1:0]         port_field,
  input  logic [REQ_PORTS*2-1:0]         port_row,

  // Map operation granted in this cycle
  input  logic                           map_grant,
  input  logic [NUM_BANKS-1:0]           map_bank,
  input  logic [1:0]                     map_op,
  input  logic [WARP_BITS-1:0]           map_warp,
  input  logic [1:0]                     map_field,
  input  logic [SLOT_BITS-1:0]           map_slot,

  // Grant bundles per column
  output logic [COLUMNS*NUM_BANKS-1:0]           grt_valid,
  output logic [COLUMNS*2*NUM_BANKS-1:0]         grt_op,
  output logic [COLUMNS*WARP_BITS*NUM_BANKS-1:0] grt_warp,
  output logic [COLUMNS*2*NUM_BANKS-1:0]         grt_field,
  output logic [COLUMNS*2*NUM_BANKS-1:0]         grt_row,
  output logic [COLUMNS*2*NUM_BANKS-1:0]         grt_port,
  output logic [COLUMNS*SLOT_BITS*NUM_BANKS-1:0] grt_slot
);

  localparam int B = NUM_BANKS;

  // ------------------------------------------------------------------
  // Bundle select per bank
  // ------------------------------------------------------------------

  logic [B-1:0]                valid_d;
  logic [B-1:0][1:0]           op_d;
  logic [B-1:0][WARP_BITS-1:0] warp_d;
  logic [B-1:0][1:0]           field_d;
  logic [B-1:0][1:0]           row_d;
  logic [B-1:0][1:0]           port_d;
  logic [B-1:0][SLOT_BITS-1:0] slot_d;

  always_comb begin
    for (int b = 0; b < B; b++) begin
      logic map_hit;

      map_hit    = map_grant & map_bank[b];
      valid_d[b] = map_hit;
      op_d[b]    = map_hit ? map_op : 2'd0;
      warp_d[b]  = map_hit ? map_warp : '0;
      field_d[b] = map_hit ? map_field : 2'd0;
      row_d[b]   = 2'd0;
      port_d[b]  = 2'd0;
      slot_d[b]  = map_hit ? map_slot : '0;

      for (int p = 0; p < REQ_PORTS; p++) begin
        if (access_grant[p] && port_bank[p*B+b]) begin
          valid_d[b] = 1'b1;
          op_d[b]    = (p < READ_PORTS) ? OP_READ : OP_WRITE;
          warp_d[b]  = warp_d[b] | port_warp[p*WARP_BITS +: WARP_BITS];
          field_d[b] = field_d[b] | port_field[p*2 +: 2];
          row_d[b]   = row_d[b] | port_row[p*2 +: 2];
          port_d[b]  = (p < READ_PORTS) ? 2'(p) : 2'(p - READ_PORTS);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Column copies
  // ------------------------------------------------------------------

  // Each slice column (slices c and c+4) has its own copy of the grant
  // registers, which cuts the fanout of the spine trunk by four.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [B-1:0]                valid_q;
    logic [B-1:0][1:0]           op_q;
    logic [B-1:0][WARP_BITS-1:0] warp_q;
    logic [B-1:0][1:0]           field_q;
    logic [B-1:0][1:0]           row_q;
    logic [B-1:0][1:0]           port_q;
    logic [B-1:0][SLOT_BITS-1:0] slot_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_d;
      end
    end

    always_ff @(posedge clk) begin
      op_q    <= op_d;
      warp_q  <= warp_d;
      field_q <= field_d;
      row_q   <= row_d;
      port_q  <= port_d;
      slot_q  <= slot_d;
    end

    assign grt_valid[c*B +: B]                        = valid_q;
    assign grt_op[c*2*B +: 2*B]                       = op_q;
    assign grt_warp[c*WARP_BITS*B +: WARP_BITS*B]     = warp_q;
    assign grt_field[c*2*B +: 2*B]                    = field_q;
    assign grt_row[c*2*B +: 2*B]                      = row_q;
    assign grt_port[c*2*B +: 2*B]                     = port_q;
    assign grt_slot[c*SLOT_BITS*B +: SLOT_BITS*B]     = slot_q;
  end

endmodule
