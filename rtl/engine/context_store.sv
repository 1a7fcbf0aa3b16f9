module context_store
  import dpi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              issue_change,
  input  logic              issue_close,
  input  logic [5:0]        issue_slot,
  output logic              slot_empty,
  output logic [63:0]       empty,

  input  logic              e1_change,
  input  logic              e1_empty,
  input  logic              e1_reuse,
  input  logic              e1_save,
  input  logic [5:0]        e1_slot,
  input  logic [5:0]        e1_save_slot,

  input  logic [255:0]      save_half,
  output logic [255:0]      restore_half,

  input  logic [TRACKERS-1:0][TRACKER_BITS-1:0] tracker_state,
  output logic              restore_select,
  output logic [TRACKERS-1:0][TRACKER_BITS-1:0] restore_state,

  input  logic              swap_request,
  input  logic [5:0]        swap_slot,
  output logic              change_block,
  output logic              forget_last_save,
  output logic              ctx_out_valid,
  output logic [255:0]      ctx_out_data,
  input  logic              ctx_in_valid,
  input  logic [255:0]      ctx_in_data,

  output logic [4:0]        pin_held,
  output logic [4:0][5:0]   pin_slot
);

  localparam logic [2:0] SWAP_IDLE  = 3'd0;
  localparam logic [2:0] SWAP_WAIT  = 3'd1;
  localparam logic [2:0] SWAP_READ1 = 3'd2;
  localparam logic [2:0] SWAP_SEND1 = 3'd3;
  localparam logic [2:0] SWAP_FILL0 = 3'd4;
  localparam logic [2:0] SWAP_FILL1 = 3'd5;

  // restore tags for E2 and E3
  logic       e2_change;
  logic       e2_empty;
  logic       e2_reuse;
  logic       e2_save;
  logic [5:0] e2_save_slot;
  logic       e3_change;
  logic       e3_save;
  logic [5:0] e3_save_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_change <= 1'b0;
      e2_save   <= 1'b0;
      e3_change <= 1'b0;
      e3_save   <= 1'b0;
    end else begin
      e2_change <= e1_change;
      e2_save   <= e1_save;
      e3_change <= e2_change;
      e3_save   <= e2_save;
    end
  end

  always_ff @(posedge clk) begin
    e2_empty     <= e1_empty;
    e2_reuse     <= e1_reuse;
    e2_save_slot <= e1_save_slot;
    e3_save_slot <= e2_save_slot;
  end

  // swap command 2
  logic         pending;
  logic [2:0]   swap_step;
  logic [5:0]   swap_target;
  logic [5:0]   evict_slot;
  logic         swap_was_empty;
  logic         quiet;
  logic         evict0;
  logic         evict1;
  logic         fill0;
  logic         fill1;
  logic         fill_valid;
  logic [255:0] fill_data;

  // no flow change issues in the cycle that command 2 arrives, so that the evict can take the macros at once
  assign change_block = swap_step != SWAP_IDLE || swap_request;

  // the swap takes the macros only once every save and restore of the last flow change is done
  assign quiet      = !e1_change && !e2_change && !e3_change && !pending;
  assign evict0     = (swap_step == SWAP_WAIT || (swap_step == SWAP_IDLE && swap_request)) && quiet;
  assign evict_slot = swap_step == SWAP_IDLE ? swap_slot : swap_target;
  assign evict1 = swap_step == SWAP_READ1;
  assign fill0  = swap_step == SWAP_FILL0 && fill_valid;
  assign fill1  = swap_step == SWAP_FILL1 && fill_valid;

  // a slot that now holds another flow must not be restored from staging
  assign forget_last_save = fill1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_step <= SWAP_IDLE;
    end else begin
      case (swap_step)
        SWAP_IDLE:  if (swap_request) swap_step <= quiet ? SWAP_READ1 : SWAP_WAIT;
        SWAP_WAIT:  if (quiet)        swap_step <= SWAP_READ1;
        SWAP_READ1:                   swap_step <= SWAP_SEND1;
        SWAP_SEND1:                   swap_step <= SWAP_FILL0;
        SWAP_FILL0: if (fill_valid)   swap_step <= SWAP_FILL1;
        SWAP_FILL1: if (fill_valid)   swap_step <= SWAP_IDLE;
        default:                      swap_step <= SWAP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (swap_step == SWAP_IDLE && swap_request) begin
      swap_target <= swap_slot;
    end
    if (evict0) begin
      swap_was_empty <= empty[evict_slot];
    end
  end

  // fill port register
  logic fill_clock;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (ctx_in_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= ctx_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= ctx_in_valid;
    end
  end

  // empty flags: every slot reads as the empty context after reset
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (!rst_n) begin
        empty[slot] <= 1'b1;
      end else if (issue_close && issue_slot == 6'(slot)) begin
        empty[slot] <= 1'b1;
      end else if ((e1_save && e1_save_slot == 6'(slot)) || (fill1 && swap_target == 6'(slot))) begin
        empty[slot] <= 1'b0;
      end
    end
  end

  assign slot_empty = empty[issue_slot];

  // half 0: restore read at E0, save of the outgoing flow at E1
  logic         half0_enable;
  logic         half0_write;
  logic [5:0]   half0_address;
  logic [255:0] half0_data;

  assign half0_enable  = issue_change || e1_save || evict0 || fill0;
  assign half0_write   = e1_save || fill0;
  assign half0_address = e1_save ? e1_save_slot : (change_block ? evict_slot : issue_slot);
  assign half0_data    = fill0 ? fill_data : save_half;

  sram_64x256 u_half0 (
    .clk        (clk),
    .enable     (half0_enable),
    .write      (half0_write),
    .address    (half0_address),
    .write_data (half0_data),
    .read_data  (restore_half)
  );

  // half 1: restore read at E1 into staging at E2, save from staging once the macro is free
  logic               half1_read;
  logic               half1_save;
  logic               half1_enable;
  logic               half1_write;
  logic [5:0]         half1_address;
  logic [255:0]       half1_data;
  logic [255:0]       half1_read_data;
  logic [5:0]         pending_slot;
  logic [TRACKERS-1:0][TRACKER_BITS-1:0]  staging;
  logic [15:0]        staging_spare;
  logic               staging_load;
  logic               staging_clock;

  assign half1_read    = e1_change && !e1_empty && !e1_reuse;
  assign half1_save    = pending && !half1_read;
  assign half1_enable  = half1_read || half1_save || evict1 || fill1;
  assign half1_write   = half1_save || fill1;
  assign half1_address = half1_read ? e1_slot : (half1_save ? pending_slot : swap_target);
  assign half1_data    = fill1 ? fill_data : {staging_spare, staging};

  sram_64x256 u_half1 (
    .clk        (clk),
    .enable     (half1_enable),
    .write      (half1_write),
    .address    (half1_address),
    .write_data (half1_data),
    .read_data  (half1_read_data)
  );

  // staging holds the incoming trackers for E3, then the outgoing ones until they are written
  assign staging_load = (e2_change && (e2_empty || !e2_reuse)) || e3_save;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (e3_save) begin
      staging <= tracker_state;
    end else if (e2_empty) begin
      staging <= EMPTY_HALF1[239:0];
    end else begin
      staging <= half1_read_data[239:0];
    end
  end

  // The spare bits follow the trackers: restored into staging at E2, held for the flow in
  // active_spare from E3 while it runs, and staged again with its trackers when it is saved, so
  // that each slot keeps its own spare bits (Interface, context format).
  logic [15:0] active_spare;

  always_ff @(posedge staging_clock) begin
    if (e3_save) begin
      staging_spare <= active_spare;
    end else begin
      staging_spare <= e2_empty ? EMPTY_HALF1[255:240] : half1_read_data[255:240];
    end
  end

  always_ff @(posedge clk) begin
    if (e3_change) begin
      active_spare <= staging_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (e3_save) begin
      pending <= 1'b1;
    end else if (half1_save) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_save) begin
      pending_slot <= e3_save_slot;
    end
  end

  assign restore_select = e3_change;
  assign restore_state  = staging;

  // evicted context, half 0 then half 1
  logic send_clock;
  logic send_load;

  assign send_load = evict1 || swap_step == SWAP_SEND1;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clock)
  );

  always_ff @(posedge send_clock) begin
    if (evict1) begin
      ctx_out_data <= swap_was_empty ? EMPTY_HALF0 : restore_half;
    end else begin
      ctx_out_data <= swap_was_empty ? EMPTY_HALF1 : half1_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_out_valid <= 1'b0;
    end else begin
      ctx_out_valid <= send_load;
    end
  end

  // slots whose context is still being saved or swapped
  assign pin_held[0] = e1_save;
  assign pin_slot[0] = e1_save_slot;
  assign pin_held[1] = e2_save;
  assign pin_slot[1] = e2_save_slot;
  assign pin_held[2] = e3_save;
  assign pin_slot[2] = e3_save_slot;
  assign pin_held[3] = pending;
  assign pin_slot[3] = pending_slot;
  assign pin_held[4] = swap_step != SWAP_IDLE;
  assign pin_slot[4] = swap_target;

endmodule
