module payload_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,

  input  logic            pl_valid,
  output logic            pl_ready,
  input  logic [127:0]    pl_data,
  input  logic [8:0]      pl_flow,
  input  logic            pl_sop,
  input  logic            pl_eop,
  input  logic [3:0]      pl_bytes,
  input  logic            pl_close,

  input  logic            init_active,
  input  logic            init_last,
  output logic            lookup_enable,
  output logic [8:0]      lookup_flow,
  input  logic            lookup_granted,
  input  logic            read_resident,
  input  logic            read_busy,
  input  logic            read_empty,
  input  logic [1:0]      read_engine,
  input  logic [5:0]      read_slot,
  input  logic [7:0]      read_spill,

  output logic            miss_request,
  output logic [8:0]      miss_flow,
  output logic [7:0]      miss_spill,
  output logic            miss_empty,
  input  logic            swap_busy,
  input  logic [8:0]      swap_flow_in,
  input  logic [8:0]      swap_flow_out,
  input  logic            swap_flow_out_valid,

  output logic [3:0]      open_valid,
  output logic [3:0][1:0] open_engine,
  output logic [3:0][5:0] open_slot,

  input  logic [3:0]      credit_available,
  output logic            dispatch_valid,
  output logic [1:0]      dispatch_engine,
  output logic [5:0]      dispatch_slot,
  output logic [127:0]    beat_data,
  output logic [8:0]      beat_flow,
  output logic            beat_sop,
  output logic            beat_eop,
  output logic [3:0]      beat_bytes,
  output logic            beat_close,

  output logic            beat_dropped
);

  logic accept;

  assign accept = pl_valid && pl_ready;

  // input register
  logic beat_valid;
  logic beat_looked_up;
  logic beat_close_raw;

  // skid register
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [8:0]   skid_flow;
  logic         skid_sop;
  logic         skid_eop;
  logic [3:0]   skid_bytes;
  logic         skid_close;

  // open packets, matched a cycle ahead
  logic [3:0][8:0] open_flow;
  logic [3:0]      beat_match;
  logic            flow_open;
  logic [1:0]      open_index;
  logic [1:0]      free_index;

  always_comb begin
    flow_open  = |beat_match;
    open_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_match[k]) begin
        open_index = k[1:0];
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!open_valid[k]) begin
        free_index = k[1:0];
      end
    end
  end

  // packet rules
  logic short_beat;
  logic broken_sop;
  logic drop;

  assign short_beat   = beat_bytes != 4'd15 && !beat_eop;
  assign broken_sop   = flow_open || &open_valid;
  assign drop         = beat_valid && (short_beat || (beat_sop ? broken_sop : !flow_open));
  assign beat_dropped = drop;

  // start-of-packet lookup
  logic swap_match;
  logic entry_usable;
  logic found;

  assign swap_match   = swap_busy && (beat_flow == swap_flow_in || (swap_flow_out_valid && beat_flow == swap_flow_out));
  assign entry_usable = beat_looked_up && !swap_match && !read_busy;
  assign found        = entry_usable && read_resident;
  assign miss_request = beat_valid && beat_sop && !drop && entry_usable && !read_resident;
  assign miss_flow    = beat_flow;
  assign miss_spill   = read_spill;
  assign miss_empty   = read_empty;

  // route
  logic leave;
  logic input_free;

  assign dispatch_engine = beat_sop ? read_engine : open_engine[open_index];
  assign dispatch_slot   = beat_sop ? read_slot : open_slot[open_index];
  assign dispatch_valid  = beat_valid && !drop && (beat_sop ? found : 1'b1) && credit_available[dispatch_engine];
  assign beat_close      = beat_close_raw && beat_eop;
  assign leave           = drop || dispatch_valid;
  assign input_free      = !beat_valid || leave;

  // the flow table reads for the beat that the input register holds next
  always_comb begin
    if (!input_free) begin
      lookup_flow   = beat_flow;
      lookup_enable = beat_sop;
    end else if (skid_valid) begin
      lookup_flow   = skid_flow;
      lookup_enable = skid_sop;
    end else begin
      lookup_flow   = pl_flow;
      lookup_enable = accept && pl_sop;
    end
  end

  // match of the next beat against the table as this edge leaves it
  logic [8:0] next_flow;
  logic       next_same;
  logic [3:0] next_match_kept;
  logic       opening;
  logic       closing;
  logic [3:0] next_match;

  assign next_flow = skid_valid ? skid_flow : pl_flow;
  assign next_same = next_flow == beat_flow;
  assign opening   = dispatch_valid && beat_sop && !beat_eop;
  assign closing   = dispatch_valid && !beat_sop && beat_eop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_match_kept[k] = open_valid[k] && open_flow[k] == next_flow;
      if (opening && free_index == k[1:0]) begin
        next_match[k] = next_same;
      end else if (closing && beat_match[k]) begin
        next_match[k] = 1'b0;
      end else begin
        next_match[k] = next_match_kept[k];
      end
    end
  end

  logic skid_next;

  assign skid_next = !input_free && (skid_valid || accept);

  // pl_ready closes a cycle before the logic behind it is reset, and stays closed until that
  // logic has left reset, also after a reset of a single cycle
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      pl_ready <= 1'b0;
    end else begin
      pl_ready <= (!init_active || init_last) && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_looked_up <= 1'b0;
      beat_match     <= '0;
      skid_valid     <= 1'b0;
    end else begin
      beat_looked_up <= lookup_enable && lookup_granted;
      skid_valid     <= skid_next;
      if (input_free) begin
        beat_valid <= skid_valid || accept;
        beat_match <= next_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_free && skid_valid) begin
      beat_data      <= skid_data;
      beat_flow      <= skid_flow;
      beat_sop       <= skid_sop;
      beat_eop       <= skid_eop;
      beat_bytes     <= skid_bytes;
      beat_close_raw <= skid_close;
    end else if (input_free && accept) begin
      beat_data      <= pl_data;
      beat_flow      <= pl_flow;
      beat_sop       <= pl_sop;
      beat_eop       <= pl_eop;
      beat_bytes     <= pl_bytes;
      beat_close_raw <= pl_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!input_free && accept) begin
      skid_data  <= pl_data;
      skid_flow  <= pl_flow;
      skid_sop   <= pl_sop;
      skid_eop   <= pl_eop;
      skid_bytes <= pl_bytes;
      skid_close <= pl_close;
    end
  end

  // open packet table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else if (dispatch_valid) begin
      if (beat_sop && !beat_eop) begin
        open_valid[free_index] <= 1'b1;
      end
      if (!beat_sop && beat_eop) begin
        open_valid[open_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid && beat_sop && !beat_eop) begin
      open_flow[free_index]   <= beat_flow;
      open_engine[free_index] <= read_engine;
      open_slot[free_index]   <= read_slot;
    end
  end

endmodule
