module dpi_engine
  import dpi_pkg::*;
#(
  parameter int MATCHERS = 24
) (
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic [1:0]               engine_id,

  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,

  input  logic                     in_valid,
  input  logic [127:0]             in_data,
  input  logic [3:0]               in_bytes,
  input  logic                     in_sop,
  input  logic                     in_eop,
  input  logic                     in_close,
  input  logic [8:0]               in_flow,
  input  logic [5:0]               in_slot,
  output logic                     in_credit,

  output logic                     hit_valid,
  output logic [8:0]               hit_flow,
  output logic [3:0]               hit_rule,
  output logic [31:0]              hit_offset,
  input  logic                     hit_credit,

  input  logic                     ctx_cmd_valid,
  input  logic [1:0]               ctx_cmd_op,
  input  logic [5:0]               ctx_cmd_slot,
  output logic                     ctx_victim_valid,
  output logic [5:0]               ctx_victim_slot,
  output logic                     ctx_out_valid,
  output logic [255:0]             ctx_out_data,
  input  logic                     ctx_in_valid,
  input  logic [255:0]             ctx_in_data,

  input  logic                     ring_in_valid,
  input  logic                     ring_in_first,
  input  logic [31:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_first,
  output logic [31:0]              ring_out_data
);

  localparam int COPIES    = 3;
  localparam int HIT_DEPTH = 6;
  localparam int PINS      = 15 + HIT_DEPTH;

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  // The core reset is synchronized at assertion as well as release, like the cluster's, so
  // that hit_valid and the other port flops only ever change on a clock edge.
  synchronizer u_core_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  // The ring reset is synchronized at assertion too, so that ring_out_valid only ever changes
  // on a ring_clk edge.
  synchronizer u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_n)
  );

  // configuration ring
  logic        reg_request;
  logic        reg_write;
  logic [1:0]  reg_space;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_read_data;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .node_id        ({1'b0, engine_id} + 3'd1),
    .take_broadcast (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_space      (reg_space),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_read_data  (reg_read_data)
  );

  logic                          table_access;
  logic                          table_write;
  logic [7:0]                    table_address;
  logic [31:0]                   table_data;
  logic [31:0]                   table_read_data;
  logic [MATCHERS-1:0][7:0][4:0] pattern_classes;
  logic [MATCHERS-1:0][2:0]      pattern_last;
  logic [MATCHERS-1:0]           pattern_enable;
  logic [TRACKERS-1:0][TRACKER_BITS-1:0]             limits;
  logic [15:0][5:0]              matcher_a;
  logic [15:0][5:0]              matcher_b;

  engine_registers #(
    .MATCHERS (MATCHERS)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_space       (reg_space),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_read_data   (reg_read_data),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_read_data (table_read_data),
    .pattern_classes (pattern_classes),
    .pattern_last    (pattern_last),
    .pattern_enable  (pattern_enable),
    .limits          (limits),
    .matcher_a       (matcher_a),
    .matcher_b       (matcher_b)
  );

  // E0
  logic             hit_room;
  logic             change_block;
  logic             forget_last_save;
  logic             slot_empty;
  logic             issue;
  logic [31:0]      issue_bytes;
  logic [3:0]       issue_lanes;
  logic [5:0]       issue_slot;
  logic             issue_change;
  logic             issue_close;
  logic             e1_valid;
  logic [3:0]       e1_lanes;
  logic [8:0]       e1_flow;
  logic [5:0]       e1_slot;
  logic             e1_change;
  logic             e1_empty;
  logic             e1_reuse;
  logic             e1_save;
  logic [5:0]       e1_save_slot;
  logic             arrival_start;
  logic [5:0]       arrival_slot;
  logic [4:0]       beat_held;
  logic [4:0][5:0]  beat_slot;
  logic             context_open;
  logic [5:0]       context_slot;

  engine_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_close         (in_close),
    .in_flow          (in_flow),
    .in_slot          (in_slot),
    .in_credit        (in_credit),
    .hit_room         (hit_room),
    .table_access     (table_access),
    .change_block     (change_block),
    .forget_last_save (forget_last_save),
    .slot_empty       (slot_empty),
    .issue            (issue),
    .issue_bytes      (issue_bytes),
    .issue_lanes      (issue_lanes),
    .issue_slot       (issue_slot),
    .issue_change     (issue_change),
    .issue_close      (issue_close),
    .e1_valid         (e1_valid),
    .e1_lanes         (e1_lanes),
    .e1_flow          (e1_flow),
    .e1_slot          (e1_slot),
    .e1_change        (e1_change),
    .e1_empty         (e1_empty),
    .e1_reuse         (e1_reuse),
    .e1_save          (e1_save),
    .e1_save_slot     (e1_save_slot),
    .arrival_start    (arrival_start),
    .arrival_slot     (arrival_slot),
    .beat_held        (beat_held),
    .beat_slot        (beat_slot),
    .context_open     (context_open),
    .context_slot     (context_slot)
  );

  // E1
  logic [3:0][31:0] class_vectors;

  class_lookup u_class_lookup (
    .clk             (clk),
    .issue           (issue),
    .issue_bytes     (issue_bytes),
    .issue_lanes     (issue_lanes),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_read_data (table_read_data),
    .class_vectors   (class_vectors)
  );

  logic [255:0]                  restore_half;
  logic [255:0]                  save_half;
  logic [COPIES-1:0][HISTORY_VECTORS+3:0][31:0] window;
  logic                          e2_valid;
  logic [3:0]                    e2_lanes;
  logic [8:0]                    e2_flow;
  logic [31:0]                   e2_base;
  logic [5:0]                    e2_slot;

  class_window #(
    .COPIES (COPIES)
  ) u_class_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .e1_valid      (e1_valid),
    .e1_lanes      (e1_lanes),
    .e1_flow       (e1_flow),
    .e1_slot       (e1_slot),
    .e1_change     (e1_change),
    .e1_empty      (e1_empty),
    .class_vectors (class_vectors),
    .restore_half  (restore_half),
    .window        (window),
    .e2_valid      (e2_valid),
    .e2_lanes      (e2_lanes),
    .e2_flow       (e2_flow),
    .e2_base       (e2_base),
    .e2_slot       (e2_slot),
    .save_half     (save_half)
  );

  // context macros
  logic [63:0]       empty;
  logic [TRACKERS-1:0][TRACKER_BITS-1:0] tracker_state;
  logic              restore_select;
  logic [TRACKERS-1:0][TRACKER_BITS-1:0] restore_state;
  logic              swap_request;
  logic [5:0]        swap_slot;
  logic [4:0]        save_held;
  logic [4:0][5:0]   save_slot;

  context_store u_context_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .issue_change     (issue_change),
    .issue_close      (issue_close),
    .issue_slot       (issue_slot),
    .slot_empty       (slot_empty),
    .empty            (empty),
    .e1_change        (e1_change),
    .e1_empty         (e1_empty),
    .e1_reuse         (e1_reuse),
    .e1_save          (e1_save),
    .e1_slot          (e1_slot),
    .e1_save_slot     (e1_save_slot),
    .save_half        (save_half),
    .restore_half     (restore_half),
    .tracker_state    (tracker_state),
    .restore_select   (restore_select),
    .restore_state    (restore_state),
    .swap_request     (swap_request),
    .swap_slot        (swap_slot),
    .change_block     (change_block),
    .forget_last_save (forget_last_save),
    .ctx_out_valid    (ctx_out_valid),
    .ctx_out_data     (ctx_out_data),
    .ctx_in_valid     (ctx_in_valid),
    .ctx_in_data      (ctx_in_data),
    .pin_held         (save_held),
    .pin_slot         (save_slot)
  );

  // E2
  logic              e3_valid;
  logic [3:0]        e3_lanes;
  logic [8:0]        e3_flow;
  logic [31:0]       e3_base;
  logic [5:0]        e3_slot;
  logic [15:0][3:0]  e3_match_a;
  logic [15:0][3:0]  e3_match_b;

  matcher_array #(
    .MATCHERS (MATCHERS),
    .COPIES   (COPIES)
  ) u_matcher_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .window          (window),
    .e2_valid        (e2_valid),
    .e2_lanes        (e2_lanes),
    .e2_flow         (e2_flow),
    .e2_base         (e2_base),
    .e2_slot         (e2_slot),
    .pattern_classes (pattern_classes),
    .pattern_last    (pattern_last),
    .pattern_enable  (pattern_enable),
    .matcher_a       (matcher_a),
    .matcher_b       (matcher_b),
    .e3_valid        (e3_valid),
    .e3_lanes        (e3_lanes),
    .e3_flow         (e3_flow),
    .e3_base         (e3_base),
    .e3_slot         (e3_slot),
    .e3_match_a      (e3_match_a),
    .e3_match_b      (e3_match_b)
  );

  // E3
  logic        e4_valid;
  logic [63:0] e4_fire;
  logic [8:0]  e4_flow;
  logic [31:0] e4_base;
  logic [5:0]  e4_slot;

  rule_tracker u_rule_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .e3_valid       (e3_valid),
    .e3_lanes       (e3_lanes),
    .e3_flow        (e3_flow),
    .e3_base        (e3_base),
    .e3_slot        (e3_slot),
    .e3_match_a     (e3_match_a),
    .e3_match_b     (e3_match_b),
    .restore_select (restore_select),
    .restore_state  (restore_state),
    .limits         (limits),
    .state          (tracker_state),
    .e4_valid       (e4_valid),
    .e4_fire        (e4_fire),
    .e4_flow        (e4_flow),
    .e4_base        (e4_base),
    .e4_slot        (e4_slot)
  );

  // E4
  logic [HIT_DEPTH-1:0]      entry_held;
  logic [HIT_DEPTH-1:0][5:0] entry_slot;

  hit_queue #(
    .DEPTH (HIT_DEPTH)
  ) u_hit_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .issue      (issue),
    .hit_room   (hit_room),
    .e4_valid   (e4_valid),
    .e4_fire    (e4_fire),
    .e4_flow    (e4_flow),
    .e4_base    (e4_base),
    .e4_slot    (e4_slot),
    .hit_valid  (hit_valid),
    .hit_flow   (hit_flow),
    .hit_rule   (hit_rule),
    .hit_offset (hit_offset),
    .hit_credit (hit_credit),
    .entry_held (entry_held),
    .entry_slot (entry_slot)
  );

  // victims
  logic [PINS-1:0]      pin_held;
  logic [PINS-1:0][5:0] pin_slot;

  assign pin_held = {entry_held, save_held, e4_valid, e3_valid, e2_valid, e1_valid, context_open, beat_held};
  assign pin_slot = {entry_slot, save_slot, e4_slot, e3_slot, e2_slot, e1_slot, context_slot, beat_slot};

  slot_lru #(
    .PINS (PINS)
  ) u_slot_lru (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctx_cmd_valid    (ctx_cmd_valid),
    .ctx_cmd_op       (ctx_cmd_op),
    .ctx_cmd_slot     (ctx_cmd_slot),
    .ctx_victim_valid (ctx_victim_valid),
    .ctx_victim_slot  (ctx_victim_slot),
    .swap_request     (swap_request),
    .swap_slot        (swap_slot),
    .arrival_start    (arrival_start),
    .arrival_slot     (arrival_slot),
    .beat_valid       (in_valid),
    .beat_slot        (in_slot),
    .empty            (empty),
    .pin_held         (pin_held),
    .pin_slot         (pin_slot)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
