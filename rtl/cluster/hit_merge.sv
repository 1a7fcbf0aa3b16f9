module hit_merge
  import dpi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic [3:0]       engine_hit_valid,
  input  logic [3:0][8:0]  engine_hit_flow,
  input  logic [3:0][3:0]  engine_hit_rule,
  input  logic [3:0][31:0] engine_hit_offset,
  output logic [3:0]       engine_hit_credit,

  output logic             hit_valid,
  input  logic             hit_ready,
  output logic [8:0]       hit_flow,
  output logic [3:0]       hit_rule,
  output logic [31:0]      hit_offset,

  input  logic [8:0]       query_flow,
  output logic [8:0]       query_checked,
  output logic             query_pending
);

  localparam int HIT_BITS = 45;

  logic [3:0][HIT_BITS-1:0]   pin_hit;
  logic [3:0][HIT_CREDITS-1:0][HIT_BITS-1:0] buffer;
  logic [3:0][1:0]            buffer_head;
  logic [3:0][1:0]            buffer_tail;
  logic [3:0][2:0]            buffer_count;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      pin_hit[engine] = {engine_hit_flow[engine], engine_hit_rule[engine], engine_hit_offset[engine]};
    end
  end

  // oldest hit of each engine
  logic [3:0]                request;
  logic [3:0][HIT_BITS-1:0]  candidate;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      request[engine]   = buffer_count[engine] != 3'd0 || engine_hit_valid[engine];
      candidate[engine] = buffer_count[engine] != 3'd0 ? buffer[engine][buffer_head[engine]] : pin_hit[engine];
    end
  end

  // round-robin grant
  logic       output_free;
  logic [1:0] priority_engine;
  logic       requested;
  logic [1:0] grant_engine;
  logic [3:0] grant;

  assign output_free = !hit_valid || hit_ready;

  always_comb begin
    requested    = 1'b0;
    grant_engine = '0;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(priority_engine + step[1:0])]) begin
        requested    = 1'b1;
        grant_engine = 2'(priority_engine + step[1:0]);
      end
    end
    grant               = '0;
    grant[grant_engine] = requested && output_free;
  end

  // hit_valid closes a cycle before the logic behind it is reset, and stays closed until that
  // logic has left reset, also after a reset of a single cycle
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= |grant || !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_engine   <= '0;
      engine_hit_credit <= '0;
    end else begin
      engine_hit_credit <= grant;
      if (|grant) begin
        priority_engine <= grant_engine + 2'd1;
      end
    end
  end

  // hit_ready reaches the output register's enable through one gate
  always_ff @(posedge clk) begin
    if (output_free) begin
      {hit_flow, hit_rule, hit_offset} <= candidate[grant_engine];
    end
  end

  // per-engine hit buffers
  logic [3:0] pop;
  logic [3:0] push;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      pop[engine]  = grant[engine] && buffer_count[engine] != 3'd0;
      push[engine] = engine_hit_valid[engine] && !(grant[engine] && buffer_count[engine] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        buffer_head[engine]  <= buffer_head[engine] + 2'(pop[engine]);
        buffer_tail[engine]  <= buffer_tail[engine] + 2'(push[engine]);
        buffer_count[engine] <= buffer_count[engine] + 3'(push[engine]) - 3'(pop[engine]);
      end
    end
  end

  // a hit is written at the tail even when it goes straight out, so that hit_ready
  // stays off the buffer enables; only the tail pointer skips it then
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_hit_valid[engine]) begin
        buffer[engine][buffer_tail[engine]] <= pin_hit[engine];
      end
    end
  end

  // A flow that misses may be filled into another engine, whose hits could then
  // overtake the flow's older hits still waiting here, so swap control holds the
  // miss while any buffered hit belongs to it.
  logic match_any;

  always_comb begin
    match_any = 1'b0;
    for (int engine = 0; engine < 4; engine++) begin
      for (int entry = 0; entry < HIT_CREDITS; entry++) begin
        if (3'(2'(entry[1:0] - buffer_head[engine])) < buffer_count[engine]
            && buffer[engine][entry][HIT_BITS-1 -: 9] == query_flow) begin
          match_any = 1'b1;
        end
      end
      if (engine_hit_valid[engine] && engine_hit_flow[engine] == query_flow) begin
        match_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pending <= 1'b0;
    end else begin
      query_pending <= match_any;
    end
  end

  always_ff @(posedge clk) begin
    query_checked <= query_flow;
  end

endmodule
