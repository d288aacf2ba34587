// ------------------------------------------------------------------
// mbist.sv    March C- test and map initialization
// ------------------------------------------------------------------

module mbist
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                bist_start,
  input  logic [NUM_BANKS-1:0][LANE_BITS-1:0] bank_rdata,
  input  logic [NUM_BANKS-1:0][MAP_BITS-1:0]  map_rdata,

  // Macro bus, shared by all banks
  output logic                                fill_active_next,
  output logic                                fill_bank_enable,
  output logic                                fill_map_enable,
  output logic                                fill_write,
  output logic [ROW_BITS-1:0]                 fill_addr,
  output logic                                fill_bank_data,
  output logic [MAP_BITS-1:0]                 fill_map_data,

  output logic                                bist_done,
  output logic [2*NUM_BANKS-1:0]              bist_fail
);

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    RESET_INIT = 3'd0,
    IDLE       = 3'd1,
    MARCH      = 3'd2,
    BIST_INIT  = 3'd3,
    DONE       = 3'd4
  } bist_state_t;

  bist_state_t         state;
  logic                start_level;
  logic                start_seen;
  logic                start_accept;
  logic                marching;
  logic                initializing;
  logic                march_last;
  logic                init_last;
  logic [2:0]          element;
  logic                phase;
  logic [ROW_BITS-1:0] count;

  assign start_accept = start_level & ~start_seen & (state == IDLE);
  assign marching     = (state == MARCH);
  assign initializing = (state == RESET_INIT) | (state == BIST_INIT);
  assign init_last    = (count[WARP_BITS-1:0] == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      start_seen  <= 1'b0;
      state       <= RESET_INIT;
    end else begin
      start_level <= bist_start;
      start_seen  <= start_level;
      case (state)
        RESET_INIT: begin
          if (init_last) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_accept) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_last) begin
            state <= BIST_INIT;
          end
        end
        BIST_INIT: begin
          if (init_last) begin
            state <= DONE;
          end
        end
        default: begin
          if (!start_level) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The last compare lands two cycles after the last march read, well
  // inside the 64 initialization cycles, so DONE sees final fail bits.
  assign bist_done = (state == DONE);

  // ------------------------------------------------------------------
  // Gated clock
  // ------------------------------------------------------------------

  // The sequence registers are clocked only while the march or a map
  // initialization runs, and until the bus and the last compare have
  // drained. Reset also opens the gate so that every register is known.
  logic fill_active;
  logic compare_bank;
  logic compare_map;
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = ~rst_n | start_accept | marching | initializing | fill_active | compare_bank;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_mode),
    .gated_clk   (sequence_clk)
  );

  // ------------------------------------------------------------------
  // March elements and map entries
  // ------------------------------------------------------------------

  // Element 0: up (w0)      Element 3: down (r0, w1)
  // Element 1: up (r0, w1)  Element 4: down (r1, w0)
  // Element 2: up (r1, w0)  Element 5: up (r0)
  logic                two_ops;
  logic                descending;
  logic                read_op;
  logic                march_data;
  logic [ROW_BITS-1:0] march_addr;

  assign two_ops    = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_op    = (element == 3'd5) | (two_ops & ~phase);
  assign march_data = two_ops & (element[0] ? phase : ~phase);
  assign march_last = (element == 3'd5) & (&count);
  assign march_addr = descending ? ~count : count;

  always_ff @(posedge sequence_clk) begin
    if (!rst_n || start_accept) begin
      element <= '0;
      phase   <= 1'b0;
      count   <= '0;
    end else if (marching) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        count <= count + 1'b1;
        if (&count) begin
          element <= element + 1'b1;
        end
      end
    end else if (initializing) begin
      count <= init_last ? '0 : count + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Macro bus
  // ------------------------------------------------------------------

  // Registered because it fans out to every bank and map. Each bank
  // keeps its own copy of fill_active, loaded from fill_active_next. A
  // map entry written by the initialization holds field 0 = {1, warp}.
  assign fill_active_next = rst_n & ~start_accept & (marching | initializing);

  always_ff @(posedge sequence_clk) begin
    fill_active <= fill_active_next;
  end

  always_ff @(posedge sequence_clk) begin
    if (marching) begin
      fill_bank_enable <= 1'b1;
      fill_map_enable  <= (march_addr[ROW_BITS-1:WARP_BITS] == '0);
      fill_write       <= ~read_op;
      fill_addr        <= march_addr;
      fill_bank_data   <= march_data;
      fill_map_data    <= {MAP_BITS{march_data}};
    end else begin
      fill_bank_enable <= 1'b0;
      fill_map_enable  <= 1'b1;
      fill_write       <= 1'b1;
      fill_addr        <= {2'b00, count[WARP_BITS-1:0]};
      fill_bank_data   <= 1'b0;
      fill_map_data    <= {{(MAP_BITS-FIELD_BITS){1'b0}}, 1'b1, count[WARP_BITS-1:0]};
    end
  end

  // ------------------------------------------------------------------
  // Read compare, one cycle after the read
  // ------------------------------------------------------------------

  logic                 expect_data;
  logic [NUM_BANKS-1:0] bank_mismatch;
  logic [NUM_BANKS-1:0] map_mismatch;

  // Both backgrounds are reduced first, so expect_data drives only the
  // final selects and not every compared bit.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_mismatch[b] = expect_data ? ~(&bank_rdata[b]) : (|bank_rdata[b]);
      map_mismatch[b]  = expect_data ? ~(&map_rdata[b]) : (|map_rdata[b]);
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (!rst_n || start_accept) begin
      compare_bank <= 1'b0;
      compare_map  <= 1'b0;
      bist_fail    <= '0;
    end else begin
      compare_bank <= fill_active & fill_bank_enable & ~fill_write;
      compare_map  <= fill_active & fill_map_enable & fill_bank_enable & ~fill_write;
      bist_fail    <= bist_fail | {map_mismatch & {NUM_BANKS{compare_map}}, bank_mismatch & {NUM_BANKS{compare_bank}}};
    end
  end

  always_ff @(posedge sequence_clk) begin
    expect_data <= fill_bank_data;
  end

endmodule
