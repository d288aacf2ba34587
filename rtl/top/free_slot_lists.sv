// ------------------------------------------------------------------
// free_slot_lists.sv    Free slot bitmap and count per bank
// ------------------------------------------------------------------

module free_slot_lists
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           restore,

  // Slots returned by map clears in slice 0
  input  logic [NUM_BANKS-1:0]           map_ret_valid,
  input  logic [NUM_BANKS*SLOT_BITS-1:0] map_ret_slot,
  output logic [NUM_BANKS-1:0]           ret_valid,

  // Pop of the lowest free slot
  input  logic                           pop_valid,
  input  logic [NUM_BANKS-1:0]           pop_bank,
  output logic [NUM_BANKS*SLOT_BITS-1:0] first_free,

  output logic [NUM_BANKS*7-1:0]         free_count
);

  // ------------------------------------------------------------------
  // Return register
  // ------------------------------------------------------------------

  // Slice 0 sits at the far end of the spine, so its returns are
  // registered before they touch the bitmaps.
  logic [NUM_BANKS-1:0]           ret_valid_q;
  logic [NUM_BANKS*SLOT_BITS-1:0] ret_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= map_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_slot_q <= map_ret_slot;
  end

  assign ret_valid = ret_valid_q;

  // ------------------------------------------------------------------
  // Bitmaps
  // ------------------------------------------------------------------

  logic [NUM_BANKS-1:0][SLOTS-1:0] bitmap_q;
  logic [NUM_BANKS-1:0][6:0]       count_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_free[b*SLOT_BITS +: SLOT_BITS] = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (bitmap_q[b][i]) begin
          first_free[b*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(i);
        end
      end
      free_count[b*7 +: 7] = count_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restore) begin
      bitmap_q <= '0;
      count_q  <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic push;
        logic pop;
        logic [SLOTS-1:0] set_mask;
        logic [SLOTS-1:0] clear_mask;

        push       = ret_valid_q[b];
        pop        = pop_valid & pop_bank[b];
        set_mask   = SLOTS'(push) << ret_slot_q[b*SLOT_BITS +: SLOT_BITS];
        clear_mask = SLOTS'(pop) << first_free[b*SLOT_BITS +: SLOT_BITS];

        bitmap_q[b] <= (bitmap_q[b] & ~clear_mask) | set_mask;
        count_q[b]  <= count_q[b] + 7'(push) - 7'(pop);
      end
    end
  end

endmodule
