module dpi_cluster
  import dpi_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic                   pl_valid,
  output logic                   pl_ready,
  input  logic [127:0]           pl_data,
  input  logic [8:0]             pl_flow,
  input  logic                   pl_sop,
  input  logic                   pl_eop,
  input  logic [3:0]             pl_bytes,
  input  logic                   pl_close,

  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [8:0]             hit_flow,
  output logic [3:0]             hit_rule,
  output logic [31:0]            hit_offset,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,
  output logic [31:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic port_rst_n;
  logic core_rst_n;
  logic ring_sync_rst_n;

  // The core reset is synchronized at assertion as well as release, so that pl_ready and
  // hit_valid only ever change on a clock edge.
  synchronizer u_core_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (port_rst_n)
  );

  // the logic behind the ports is reset a cycle after they close, so that a transfer on the
  // last edge that they allow still reaches running logic
  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

  // The ring reset is synchronized at assertion too, so that ring_out_valid only ever changes
  // on a ring_clk edge.
  synchronizer u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_sync_rst_n)
  );

  // flow table
  logic       init_active;
  logic       init_last;
  logic [7:0] init_index;
  logic       lookup_enable;
  logic [8:0] lookup_flow;
  logic       lookup_granted;
  logic       read_resident;
  logic       read_busy;
  logic       read_empty;
  logic [1:0] read_engine;
  logic [5:0] read_slot;
  logic [7:0] read_spill;
  logic       entry_write;
  logic [8:0] entry_flow;
  logic       entry_resident;
  logic       entry_busy;
  logic       entry_empty;
  logic [1:0] entry_engine;
  logic [5:0] entry_slot;
  logic [7:0] entry_spill;

  flow_table u_flow_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_active    (init_active),
    .init_last      (init_last),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_flow    (lookup_flow),
    .lookup_granted (lookup_granted),
    .read_resident  (read_resident),
    .read_busy      (read_busy),
    .read_empty     (read_empty),
    .read_engine    (read_engine),
    .read_slot      (read_slot),
    .read_spill     (read_spill),
    .write_enable   (entry_write),
    .write_flow     (entry_flow),
    .write_resident (entry_resident),
    .write_busy     (entry_busy),
    .write_empty    (entry_empty),
    .write_engine   (entry_engine),
    .write_slot     (entry_slot),
    .write_spill    (entry_spill)
  );

  // payload ingress
  logic            miss_request;
  logic [8:0]      miss_flow;
  logic [8:0]      miss_hits_flow;
  logic            miss_hits_pending;
  logic [7:0]      miss_spill;
  logic            miss_empty;
  logic            swap_busy;
  logic [8:0]      swap_flow_in;
  logic [8:0]      swap_flow_out;
  logic            swap_flow_out_valid;
  logic [3:0]      open_valid;
  logic [3:0][1:0] open_engine;
  logic [3:0][5:0] open_slot;
  logic [3:0]      credit_available;
  logic [3:0][2:0] credit_count;
  logic            dispatch_valid;
  logic [1:0]      dispatch_engine;
  logic [5:0]      dispatch_slot;
  logic [127:0]    beat_data;
  logic [8:0]      beat_flow;
  logic            beat_sop;
  logic            beat_eop;
  logic [3:0]      beat_bytes;
  logic            beat_close;
  logic            beat_dropped;

  payload_ingress u_payload_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (port_rst_n),
    .pl_valid            (pl_valid),
    .pl_ready            (pl_ready),
    .pl_data             (pl_data),
    .pl_flow             (pl_flow),
    .pl_sop              (pl_sop),
    .pl_eop              (pl_eop),
    .pl_bytes            (pl_bytes),
    .pl_close            (pl_close),
    .init_active         (init_active),
    .init_last           (init_last),
    .lookup_enable       (lookup_enable),
    .lookup_flow         (lookup_flow),
    .lookup_granted      (lookup_granted),
    .read_resident       (read_resident),
    .read_busy           (read_busy),
    .read_empty          (read_empty),
    .read_engine         (read_engine),
    .read_slot           (read_slot),
    .read_spill          (read_spill),
    .miss_request        (miss_request),
    .miss_flow           (miss_flow),
    .miss_spill          (miss_spill),
    .miss_empty          (miss_empty),
    .swap_busy           (swap_busy),
    .swap_flow_in        (swap_flow_in),
    .swap_flow_out       (swap_flow_out),
    .swap_flow_out_valid (swap_flow_out_valid),
    .open_valid          (open_valid),
    .open_engine         (open_engine),
    .open_slot           (open_slot),
    .credit_available    (credit_available),
    .dispatch_valid      (dispatch_valid),
    .dispatch_engine     (dispatch_engine),
    .dispatch_slot       (dispatch_slot),
    .beat_data           (beat_data),
    .beat_flow           (beat_flow),
    .beat_sop            (beat_sop),
    .beat_eop            (beat_eop),
    .beat_bytes          (beat_bytes),
    .beat_close          (beat_close),
    .beat_dropped        (beat_dropped)
  );

  // dispatch register and beat credits
  logic [2:0]       recent_valid;
  logic [2:0][1:0]  recent_engine;
  logic [2:0][5:0]  recent_slot;
  logic [3:0]       in_valid;
  logic [3:0][5:0]  in_slot;
  logic [127:0]     in_data;
  logic [8:0]       in_flow;
  logic             in_sop;
  logic             in_eop;
  logic [3:0]       in_bytes;
  logic             in_close;
  logic [3:0]       in_credit;

  dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dispatch_valid   (dispatch_valid),
    .dispatch_engine  (dispatch_engine),
    .dispatch_slot    (dispatch_slot),
    .beat_data        (beat_data),
    .beat_flow        (beat_flow),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .beat_close       (beat_close),
    .credit_available (credit_available),
    .credit_count     (credit_count),
    .recent_valid     (recent_valid),
    .recent_engine    (recent_engine),
    .recent_slot      (recent_slot),
    .in_valid         (in_valid),
    .in_slot          (in_slot),
    .in_data          (in_data),
    .in_flow          (in_flow),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_close         (in_close),
    .in_credit        (in_credit)
  );

  // swaps
  logic [3:0]        ctx_cmd_valid;
  logic [1:0]        ctx_cmd_op;
  logic [5:0]        ctx_cmd_slot;
  logic [3:0]        ctx_victim_valid;
  logic [3:0][5:0]   ctx_victim_slot;
  logic [3:0]        ctx_out_valid;
  logic [3:0][255:0] ctx_out_data;
  logic [3:0]        ctx_in_valid;
  logic [255:0]      ctx_in_data;

  swap_control u_swap_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .miss_request        (miss_request),
    .miss_hits_flow      (miss_hits_flow),
    .miss_hits_pending   (miss_hits_pending),
    .miss_flow           (miss_flow),
    .miss_spill          (miss_spill),
    .miss_empty          (miss_empty),
    .swap_busy           (swap_busy),
    .swap_flow_in        (swap_flow_in),
    .swap_flow_out       (swap_flow_out),
    .swap_flow_out_valid (swap_flow_out_valid),
    .open_valid          (open_valid),
    .open_engine         (open_engine),
    .open_slot           (open_slot),
    .recent_valid        (recent_valid),
    .recent_engine       (recent_engine),
    .recent_slot         (recent_slot),
    .credit_count        (credit_count),
    .init_active         (init_active),
    .init_index          (init_index),
    .entry_write         (entry_write),
    .entry_flow          (entry_flow),
    .entry_resident      (entry_resident),
    .entry_busy          (entry_busy),
    .entry_empty         (entry_empty),
    .entry_engine        (entry_engine),
    .entry_slot          (entry_slot),
    .entry_spill         (entry_spill),
    .ctx_cmd_valid       (ctx_cmd_valid),
    .ctx_cmd_op          (ctx_cmd_op),
    .ctx_cmd_slot        (ctx_cmd_slot),
    .ctx_victim_valid    (ctx_victim_valid),
    .ctx_victim_slot     (ctx_victim_slot),
    .ctx_out_valid       (ctx_out_valid),
    .ctx_out_data        (ctx_out_data),
    .ctx_in_valid        (ctx_in_valid),
    .ctx_in_data         (ctx_in_data)
  );

  // hits
  logic [3:0]       engine_hit_valid;
  logic [3:0][8:0]  engine_hit_flow;
  logic [3:0][3:0]  engine_hit_rule;
  logic [3:0][31:0] engine_hit_offset;
  logic [3:0]       engine_hit_credit;

  hit_merge u_hit_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .engine_hit_valid  (engine_hit_valid),
    .engine_hit_flow   (engine_hit_flow),
    .engine_hit_rule   (engine_hit_rule),
    .engine_hit_offset (engine_hit_offset),
    .engine_hit_credit (engine_hit_credit),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_flow          (hit_flow),
    .hit_rule          (hit_rule),
    .hit_offset        (hit_offset),
    .query_flow        (miss_flow),
    .query_checked     (miss_hits_flow),
    .query_pending     (miss_hits_pending)
  );

  // ring
  logic [3:0]       engine_ring_in_valid;
  logic [3:0]       engine_ring_in_first;
  logic [3:0][31:0] engine_ring_in_data;
  logic [3:0]       engine_ring_out_valid;
  logic [3:0]       engine_ring_out_first;
  logic [3:0][31:0] engine_ring_out_data;

  // node 0's core side is the ring's way into the core, so it takes the ports' reset
  ring_top u_ring_top (
    .clk                   (clk),
    .rst_n                 (port_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_sync_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_first         (ring_in_first),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_first        (ring_out_first),
    .ring_out_data         (ring_out_data),
    .engine_ring_in_valid  (engine_ring_in_valid),
    .engine_ring_in_first  (engine_ring_in_first),
    .engine_ring_in_data   (engine_ring_in_data),
    .engine_ring_out_valid (engine_ring_out_valid),
    .engine_ring_out_first (engine_ring_out_first),
    .engine_ring_out_data  (engine_ring_out_data),
    .beat_dropped          (beat_dropped)
  );

  // engines

  dpi_engine u_engine0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .engine_id        (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:0]),
    .scan_out         (scan_out[9:0]),
    .in_valid         (in_valid[0]),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_close         (in_close),
    .in_flow          (in_flow),
    .in_slot          (in_slot[0]),
    .in_credit        (in_credit[0]),
    .hit_valid        (engine_hit_valid[0]),
    .hit_flow         (engine_hit_flow[0]),
    .hit_rule         (engine_hit_rule[0]),
    .hit_offset       (engine_hit_offset[0]),
    .hit_credit       (engine_hit_credit[0]),
    .ctx_cmd_valid    (ctx_cmd_valid[0]),
    .ctx_cmd_op       (ctx_cmd_op),
    .ctx_cmd_slot     (ctx_cmd_slot),
    .ctx_victim_valid (ctx_victim_valid[0]),
    .ctx_victim_slot  (ctx_victim_slot[0]),
    .ctx_out_valid    (ctx_out_valid[0]),
    .ctx_out_data     (ctx_out_data[0]),
    .ctx_in_valid     (ctx_in_valid[0]),
    .ctx_in_data      (ctx_in_data),
    .ring_in_valid    (engine_ring_in_valid[0]),
    .ring_in_first    (engine_ring_in_first[0]),
    .ring_in_data     (engine_ring_in_data[0]),
    .ring_out_valid   (engine_ring_out_valid[0]),
    .ring_out_first   (engine_ring_out_first[0]),
    .ring_out_data    (engine_ring_out_data[0])
  );

  dpi_engine u_engine1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .engine_id        (2'd1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:10]),
    .scan_out         (scan_out[19:10]),
    .in_valid         (in_valid[1]),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_close         (in_close),
    .in_flow          (in_flow),
    .in_slot          (in_slot[1]),
    .in_credit        (in_credit[1]),
    .hit_valid        (engine_hit_valid[1]),
    .hit_flow         (engine_hit_flow[1]),
    .hit_rule         (engine_hit_rule[1]),
    .hit_offset       (engine_hit_offset[1]),
    .hit_credit       (engine_hit_credit[1]),
    .ctx_cmd_valid    (ctx_cmd_valid[1]),
    .ctx_cmd_op       (ctx_cmd_op),
    .ctx_cmd_slot     (ctx_cmd_slot),
    .ctx_victim_valid (ctx_victim_valid[1]),
    .ctx_victim_slot  (ctx_victim_slot[1]),
    .ctx_out_valid    (ctx_out_valid[1]),
    .ctx_out_data     (ctx_out_data[1]),
    .ctx_in_valid     (ctx_in_valid[1]),
    .ctx_in_data      (ctx_in_data),
    .ring_in_valid    (engine_ring_in_valid[1]),
    .ring_in_first    (engine_ring_in_first[1]),
    .ring_in_data     (engine_ring_in_data[1]),
    .ring_out_valid   (engine_ring_out_valid[1]),
    .ring_out_first   (engine_ring_out_first[1]),
    .ring_out_data    (engine_ring_out_data[1])
  );

  dpi_engine u_engine2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .engine_id        (2'd2),
    .scan_en          (scan_en),
    .scan_in          (scan_in[29:20]),
    .scan_out         (scan_out[29:20]),
    .in_valid         (in_valid[2]),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_close         (in_close),
    .in_flow          (in_flow),
    .in_slot          (in_slot[2]),
    .in_credit        (in_credit[2]),
    .hit_valid        (engine_hit_valid[2]),
    .hit_flow         (engine_hit_flow[2]),
    .hit_rule         (engine_hit_rule[2]),
    .hit_offset       (engine_hit_offset[2]),
    .hit_credit       (engine_hit_credit[2]),
    .ctx_cmd_valid    (ctx_cmd_valid[2]),
    .ctx_cmd_op       (ctx_cmd_op),
    .ctx_cmd_slot     (ctx_cmd_slot),
    .ctx_victim_valid (ctx_victim_valid[2]),
    .ctx_victim_slot  (ctx_victim_slot[2]),
    .ctx_out_valid    (ctx_out_valid[2]),
    .ctx_out_data     (ctx_out_data[2]),
    .ctx_in_valid     (ctx_in_valid[2]),
    .ctx_in_data      (ctx_in_data),
    .ring_in_valid    (engine_ring_in_valid[2]),
    .ring_in_first    (engine_ring_in_first[2]),
    .ring_in_data     (engine_ring_in_data[2]),
    .ring_out_valid   (engine_ring_out_valid[2]),
    .ring_out_first   (engine_ring_out_first[2]),
    .ring_out_data    (engine_ring_out_data[2])
  );

  dpi_engine u_engine3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .engine_id        (2'd3),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:30]),
    .scan_out         (scan_out[39:30]),
    .in_valid         (in_valid[3]),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_close         (in_close),
    .in_flow          (in_flow),
    .in_slot          (in_slot[3]),
    .in_credit        (in_credit[3]),
    .hit_valid        (engine_hit_valid[3]),
    .hit_flow         (engine_hit_flow[3]),
    .hit_rule         (engine_hit_rule[3]),
    .hit_offset       (engine_hit_offset[3]),
    .hit_credit       (engine_hit_credit[3]),
    .ctx_cmd_valid    (ctx_cmd_valid[3]),
    .ctx_cmd_op       (ctx_cmd_op),
    .ctx_cmd_slot     (ctx_cmd_slot),
    .ctx_victim_valid (ctx_victim_valid[3]),
    .ctx_victim_slot  (ctx_victim_slot[3]),
    .ctx_out_valid    (ctx_out_valid[3]),
    .ctx_out_data     (ctx_out_data[3]),
    .ctx_in_valid     (ctx_in_valid[3]),
    .ctx_in_data      (ctx_in_data),
    .ring_in_valid    (engine_ring_in_valid[3]),
    .ring_in_first    (engine_ring_in_first[3]),
    .ring_in_data     (engine_ring_in_data[3]),
    .ring_out_valid   (engine_ring_out_valid[3]),
    .ring_out_first   (engine_ring_out_first[3]),
    .ring_out_data    (engine_ring_out_data[3])
  );

  // the cluster's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:4*ENGINE_CHAINS] = '0;

endmodule
