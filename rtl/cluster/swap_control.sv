module swap_control
  import dpi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              miss_request,
  input  logic [8:0]        miss_hits_flow,
  input  logic              miss_hits_pending,
  input  logic [8:0]        miss_flow,
  input  logic [7:0]        miss_spill,
  input  logic              miss_empty,
  output logic              swap_busy,
  output logic [8:0]        swap_flow_in,
  output logic [8:0]        swap_flow_out,
  output logic              swap_flow_out_valid,

  input  logic [3:0]        open_valid,
  input  logic [3:0][1:0]   open_engine,
  input  logic [3:0][5:0]   open_slot,
  input  logic [2:0]        recent_valid,
  input  logic [2:0][1:0]   recent_engine,
  input  logic [2:0][5:0]   recent_slot,
  input  logic [3:0][2:0]   credit_count,

  input  logic              init_active,
  input  logic [7:0]        init_index,
  output logic              entry_write,
  output logic [8:0]        entry_flow,
  output logic              entry_resident,
  output logic              entry_busy,
  output logic              entry_empty,
  output logic [1:0]        entry_engine,
  output logic [5:0]        entry_slot,
  output logic [7:0]        entry_spill,

  output logic [3:0]        ctx_cmd_valid,
  output logic [1:0]        ctx_cmd_op,
  output logic [5:0]        ctx_cmd_slot,
  input  logic [3:0]        ctx_victim_valid,
  input  logic [3:0][5:0]   ctx_victim_slot,
  input  logic [3:0]        ctx_out_valid,
  input  logic [3:0][255:0] ctx_out_data,
  output logic [3:0]        ctx_in_valid,
  output logic [255:0]      ctx_in_data
);

  typedef enum logic [3:0] {
    IDLE,
    ASK,
    WAIT,
    TOUCH,
    MAP,
    MARK_IN,
    MARK_OUT,
    EVICT,
    FILL,
    UPDATE
  } swap_state_t;

  swap_state_t state;
  swap_state_t state_next;

  logic [1:0] engine;
  logic [5:0] slot;
  logic [8:0] flow_in;
  logic [8:0] flow_out;
  logic [7:0] spill;
  logic       empty;
  logic       out_half;
  logic       fill_half;

  logic        slot_map_enable;
  logic        slot_map_write;
  logic [7:0]  slot_map_address;
  logic [31:0] slot_map_write_data;
  logic [31:0] slot_map_read_data;

  assign swap_busy           = state != IDLE;
  assign swap_flow_in        = flow_in;
  assign swap_flow_out       = flow_out;
  assign swap_flow_out_valid = state > MAP;

  // engine with the most free beat credits, lowest number on a tie
  logic [1:0] best_engine;

  always_comb begin
    best_engine = '0;
    for (int candidate = 1; candidate < 4; candidate++) begin
      if (credit_count[candidate] > credit_count[best_engine]) begin
        best_engine = candidate[1:0];
      end
    end
  end

  // The victim may not hold an open packet, nor have had a beat in the dispatch register in the
  // cycle it is checked or the two cycles before. The answer is checked in the cycle it arrives,
  // so each engine's answer is compared before the engine is selected.
  logic       victim_valid;
  logic [5:0] victim;
  logic [3:0] engine_conflict;
  logic       conflict;

  assign victim_valid = ctx_victim_valid[engine];
  assign victim       = ctx_victim_slot[engine];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_conflict[e] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (open_valid[k] && open_engine[k] == e[1:0] && open_slot[k] == ctx_victim_slot[e]) begin
          engine_conflict[e] = 1'b1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (recent_valid[k] && recent_engine[k] == e[1:0] && recent_slot[k] == ctx_victim_slot[e]) begin
          engine_conflict[e] = 1'b1;
        end
      end
    end
  end

  assign conflict = engine_conflict[engine];

  logic start;
  logic take;
  logic refuse;
  logic out_beat;

  assign start    = state == IDLE && miss_request && miss_hits_flow == miss_flow && !miss_hits_pending;
  assign take     = state == WAIT && victim_valid && !conflict;
  assign refuse   = state == WAIT && victim_valid && conflict;
  assign out_beat = state == EVICT && ctx_out_valid[engine];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ASK;
        end
      end
      ASK: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (take) begin
          state_next = MAP;
        end else if (refuse) begin
          state_next = TOUCH;
        end
      end
      TOUCH: begin
        state_next = ASK;
      end
      MAP: begin
        state_next = MARK_IN;
      end
      MARK_IN: begin
        state_next = MARK_OUT;
      end
      MARK_OUT: begin
        state_next = EVICT;
      end
      EVICT: begin
        if (out_beat && out_half) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_half) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  logic [1:0] command_engine;
  logic       command;

  assign command_engine = state == IDLE ? best_engine : engine;
  assign command        = state_next == ASK || state_next == TOUCH || (state == MARK_OUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      out_half      <= 1'b0;
      fill_half     <= 1'b0;
      ctx_cmd_valid <= '0;
      ctx_in_valid  <= '0;
      entry_write   <= 1'b0;
    end else begin
      state        <= state_next;
      out_half     <= state == EVICT && (out_half ^ out_beat);
      fill_half    <= state == FILL && !fill_half;
      for (int k = 0; k < 4; k++) begin
        ctx_cmd_valid[k] <= command && command_engine == k[1:0];
        ctx_in_valid[k]  <= state_next == FILL && engine == k[1:0];
      end
      entry_write <= state_next == MARK_IN || state_next == MARK_OUT || (state == EVICT && state_next == FILL) || state_next == UPDATE;
    end
  end

  // swap registers
  always_ff @(posedge clk) begin
    if (start) begin
      engine  <= best_engine;
      flow_in <= miss_flow;
      spill   <= miss_spill;
      empty   <= miss_empty;
    end
    if (state == WAIT && victim_valid) begin
      slot <= victim;
    end
    if (state == MAP) begin
      flow_out <= slot_map_read_data[8:0];
    end
  end

  // Commands: 0 in ASK, 1 in TOUCH, 2 in the first cycle of EVICT. Command 1 is set up on every
  // answer and sent only on a refusal, which keeps the victim check off these flops.
  always_ff @(posedge clk) begin
    if (start || state == TOUCH) begin
      ctx_cmd_op <= CTX_VICTIM;
    end else if (state == WAIT && victim_valid) begin
      ctx_cmd_op   <= CTX_TOUCH;
      ctx_cmd_slot <= victim;
    end else if (state == MARK_OUT) begin
      ctx_cmd_op   <= CTX_SWAP;
      ctx_cmd_slot <= slot;
    end
  end

  // Flow table writes: both flows busy, then both flows moved. The victim's context is in the
  // spill store once its second half is written, so its entry is written in the first fill
  // cycle and the incoming flow's in the cycle after the fill.
  always_ff @(posedge clk) begin
    case (state_next)
      MARK_IN: begin
        entry_flow     <= flow_in;
        entry_resident <= 1'b0;
        entry_busy     <= 1'b1;
        entry_empty    <= empty;
      end
      MARK_OUT: begin
        entry_flow     <= flow_out;
        entry_resident <= 1'b1;
        entry_busy     <= 1'b1;
        entry_empty    <= 1'b0;
      end
      FILL: begin
        entry_flow     <= flow_out;
        entry_resident <= 1'b0;
        entry_busy     <= 1'b0;
        entry_empty    <= 1'b0;
      end
      UPDATE: begin
        entry_flow     <= flow_in;
        entry_resident <= 1'b1;
        entry_busy     <= 1'b0;
        entry_empty    <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // fields that the entry's state makes irrelevant are written as they stand
  assign entry_engine = engine;
  assign entry_slot   = slot;
  assign entry_spill  = spill;

  // The slot map is read on every answer, refused or not, to keep the victim check off the
  // macro's enable.
  always_comb begin
    if (init_active) begin
      slot_map_enable     = rst_n;
      slot_map_write      = 1'b1;
      slot_map_address    = init_index;
      slot_map_write_data = {23'd0, 1'b1, init_index};
    end else begin
      slot_map_enable     = (state == WAIT && victim_valid) || state == UPDATE;
      slot_map_write      = state == UPDATE;
      slot_map_address    = {engine, state == WAIT ? victim : slot};
      slot_map_write_data = {23'd0, flow_in};
    end
  end

  sram_256x32 u_slot_map (
    .clk        (clk),
    .enable     (slot_map_enable),
    .write      (slot_map_write),
    .address    (slot_map_address),
    .write_data (slot_map_write_data),
    .read_data  (slot_map_read_data)
  );

  // spill store, read in MARK_IN before the evicted halves are written over it
  logic [255:0]      out_data;
  logic [1:0]        spill_enable;
  logic [1:0][255:0] spill_read_data;

  assign out_data = ctx_out_data[engine];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      spill_enable[half] = (state == MARK_IN && !empty) || (out_beat && out_half == half[0]);
    end
  end

  sram_256x256 u_spill_half0 (
    .clk        (clk),
    .enable     (spill_enable[0]),
    .write      (state == EVICT),
    .address    (spill),
    .write_data (out_data),
    .read_data  (spill_read_data[0])
  );

  sram_256x256 u_spill_half1 (
    .clk        (clk),
    .enable     (spill_enable[1]),
    .write      (state == EVICT),
    .address    (spill),
    .write_data (out_data),
    .read_data  (spill_read_data[1])
  );

  // staging register: half 0 drives ctx_in_data, half 1 moves down after the first fill beat
  logic         load_low;
  logic         load_high;
  logic         clk_low;
  logic         clk_high;
  logic [255:0] staging_low;
  logic [255:0] staging_high;

  assign load_low  = state == MARK_OUT || (state == FILL && !fill_half);
  assign load_high = state == MARK_OUT;

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (clk_high)
  );

  always_ff @(posedge clk_low) begin
    if (state == FILL) begin
      staging_low <= staging_high;
    end else if (empty) begin
      staging_low <= EMPTY_HALF0;
    end else begin
      staging_low <= spill_read_data[0];
    end
  end

  always_ff @(posedge clk_high) begin
    if (empty) begin
      staging_high <= EMPTY_HALF1;
    end else begin
      staging_high <= spill_read_data[1];
    end
  end

  assign ctx_in_data = staging_low;

endmodule
