// ------------------------------------------------------------------
// bank_ctrl.sv    Grant pipeline, map lookup and bank control
// ------------------------------------------------------------------

module bank_ctrl
  import nilgai_rf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Grant from the spine
  input  logic                 grt_valid,
  input  logic [1:0]           grt_op,
  input  logic [WARP_BITS-1:0] grt_warp,
  input  logic [1:0]           grt_field,
  input  logic [1:0]           grt_row,
  input  logic [1:0]           grt_port,
  input  logic [SLOT_BITS-1:0] grt_slot,

  // Memory test and map initialization bus
  input  logic                 fill_active_next,
  input  logic                 fill_bank_enable,
  input  logic                 fill_map_enable,
  input  logic                 fill_write,
  input  logic [ROW_BITS-1:0]  fill_addr,
  input  logic [MAP_BITS-1:0]  fill_map_data,

  // Map macro
  output logic                 map_ce,
  output logic                 map_we,
  output logic [WARP_BITS-1:0] map_addr,
  output logic [MAP_BITS-1:0]  map_wdata,
  input  logic [MAP_BITS-1:0]  map_rdata,

  // Bank macro
  output logic                 bank_ce,
  output logic                 bank_we,
  output logic [ROW_BITS-1:0]  bank_addr,
  output logic                 write_port,
  output logic [READ_PORTS-1:0] read_select,

  // Returned slot
  output logic                 map_ret_valid,
  output logic [SLOT_BITS-1:0] map_ret_slot
);

  // ------------------------------------------------------------------
  // R2: grant register
  // ------------------------------------------------------------------

  logic                 r3_valid;
  grant_op_t            r3_op;
  logic [WARP_BITS-1:0] r3_warp;
  logic [1:0]           r3_field;
  logic [1:0]           r3_row;
  logic [1:0]           r3_port;
  logic [SLOT_BITS-1:0] r3_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= grt_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_op    <= grant_op_t'(grt_op);
    r3_warp  <= grt_warp;
    r3_field <= grt_field;
    r3_row   <= grt_row;
    r3_port  <= grt_port;
    r3_slot  <= grt_slot;
  end

  // ------------------------------------------------------------------
  // R3: map read, operation carried to R4
  // ------------------------------------------------------------------

  logic                 r4_access;
  logic                 r4_write;
  logic                 r4_map_op;
  logic                 r4_map_set;
  logic [FIELDS-1:0]    r4_field;
  logic [WARP_BITS-1:0] r4_warp;
  logic [1:0]           r4_row;
  logic [1:0]           r4_port;
  logic [SLOT_BITS-1:0] r4_slot;

  logic [FIELDS-1:0]    r3_field_onehot;

  always_comb begin
    r3_field_onehot = '0;
    r3_field_onehot[r3_field] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_access <= 1'b0;
      r4_map_op <= 1'b0;
    end else begin
      r4_access <= r3_valid & ((r3_op == OP_READ) | (r3_op == OP_WRITE));
      r4_map_op <= r3_valid & ((r3_op == OP_MAP_SET) | (r3_op == OP_MAP_CLEAR));
    end
  end

  always_ff @(posedge clk) begin
    r4_write   <= (r3_op == OP_WRITE);
    r4_map_set <= (r3_op == OP_MAP_SET);
    r4_field   <= r3_field_onehot;
    r4_warp    <= r3_warp;
    r4_row     <= r3_row;
    r4_port    <= r3_port;
    r4_slot    <= r3_slot;
  end

  // ------------------------------------------------------------------
  // R4: field select straight from the map macro output
  // ------------------------------------------------------------------

  logic [FIELD_BITS-1:0] field_entry;
  logic                  field_valid;
  logic [SLOT_BITS-1:0]  field_slot;

  always_comb begin
    field_entry = '0;
    for (int k = 0; k < FIELDS; k++) begin
      field_entry = field_entry | (map_rdata[k*FIELD_BITS +: FIELD_BITS] & {FIELD_BITS{r4_field[k]}});
    end
  end

  assign field_valid = field_entry[FIELD_BITS-1];
  assign field_slot  = field_entry[SLOT_BITS-1:0];

  // Updated map entry
  logic [MAP_BITS-1:0] map_update;

  always_comb begin
    map_update = map_rdata;
    for (int k = 0; k < FIELDS; k++) begin
      if (r4_field[k]) begin
        map_update[k*FIELD_BITS +: FIELD_BITS] = r4_map_set ? {1'b1, r4_slot} : '0;
      end
    end
  end

  // An access through a clear field is dropped here, so it reads zero
  // and writes nothing.
  logic bank_access;

  assign bank_access = r4_access & field_valid;

  // ------------------------------------------------------------------
  // Macro controls
  // ------------------------------------------------------------------

  // Local copy of the memory test select, to keep its fan-out in the bank
  logic fill_active;

  always_ff @(posedge clk) begin
    fill_active <= fill_active_next;
  end

  // Both macros stay disabled in test mode so that shifting never
  // writes a bank or a map entry.
  always_comb begin
    if (fill_active) begin
      bank_ce   = ~test_mode & fill_bank_enable;
      bank_we   = fill_write;
      bank_addr = fill_addr;
    end else begin
      bank_ce   = ~test_mode & bank_access;
      bank_we   = r4_write;
      bank_addr = {field_slot, r4_row};
    end
  end

  always_comb begin
    if (fill_active) begin
      map_ce    = ~test_mode & fill_map_enable;
      map_we    = fill_write;
      map_addr  = fill_addr[WARP_BITS-1:0];
      map_wdata = fill_map_data;
    end else if (r4_map_op) begin
      map_ce    = ~test_mode;
      map_we    = 1'b1;
      map_addr  = r4_warp;
      map_wdata = map_update;
    end else begin
      map_ce    = ~test_mode & r3_valid;
      map_we    = 1'b0;
      map_addr  = r3_warp;
      map_wdata = map_update;
    end
  end

  assign write_port = r4_port[0];

  // ------------------------------------------------------------------
  // R4 results: crossbar select and returned slot
  // ------------------------------------------------------------------

  logic bank_read;

  assign bank_read = ~test_mode & ~fill_active & bank_access & ~r4_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select   <= '0;
      map_ret_valid <= 1'b0;
    end else begin
      for (int p = 0; p < READ_PORTS; p++) begin
        read_select[p] <= bank_read & (r4_port == 2'(p));
      end
      map_ret_valid <= r4_map_op & ~r4_map_set & field_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_ret_slot <= field_slot;
  end

endmodule
