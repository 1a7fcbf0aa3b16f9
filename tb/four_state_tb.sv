`timescale 1ns/1ps

module four_state_tb;

  import dpi_pkg::*;

  localparam bit ENGINE_LEVEL = `FOUR_STATE_ENGINE;
  localparam real CLK_NS = 0.909;
  localparam real RING_NS = 4.0;
  localparam int RESET_CYCLES = 12;
  localparam int READY_TIMEOUT = 2 + 256 + 40;
  localparam int REPLY_TIMEOUT = 80;

  localparam logic [7:0] BYTE_A = 8'h61;
  localparam logic [7:0] BYTE_B = 8'h62;
  localparam logic [127:0] PAYLOAD = {8{BYTE_B, BYTE_A}};
  localparam int PAYLOAD_HITS = 8;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic ring_in_valid;
  logic ring_in_first;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;

  // the outputs are judged from a few cycles into each reset on
  logic core_checked;
  logic ring_checked;
  bit skip_reset;
  int errors;
  int hits;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic known(input string name, input logic [255:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        fail($sformatf("%s bit %0d is %b after reset", name, bit_index, value[bit_index]));
        return;
      end
    end
  endtask

  // clocks, unrelated in phase
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // resets: both asserted with the clocks running, ring released first
  task automatic apply_resets();
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    ring_cycles(3);
    core_checked = 1'b1;
    ring_checked = 1'b1;
    ring_cycles(RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ring replies
  int replies;
  logic [31:0] reply_header;
  logic reply_expect_data;

  always @(posedge ring_clk) begin
    if (ring_checked && ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1) begin
        reply_header <= ring_out_data;
        reply_expect_data <= 1'b1;
      end else if (reply_expect_data) begin
        reply_expect_data <= 1'b0;
        replies <= replies + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      known("ring_out_valid", ring_out_valid, 1);
      known("ring_out_first", ring_out_first, 1);
      if (ring_out_valid === 1'b1) begin
        known("ring_out_data", ring_out_data, 32);
      end
    end
  end

  task automatic ring_command(input logic write, input logic [2:0] node, input logic [1:0] space,
                              input logic [15:0] address, input logic [31:0] data);
    int replies_sent;
    int waited;
    replies_sent = replies;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {write, node, 2'b00, space, 8'h00, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (replies == replies_sent && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies == replies_sent) begin
      fail($sformatf("no reply to the ring command for node %0d, space %0d, address %0d", node, space, address));
    end else if (!reply_header[HDR_DONE] || reply_header[HDR_ERROR]) begin
      fail($sformatf("ring command for node %0d, space %0d, address %0d returned %h", node, space, address, reply_header));
    end
    ring_cycles(16);
  endtask

  // Bytes a and b get classes 0 and 1, matchers 0 and 1 find them, and
  // tracker 0 fires on a b within 10 bytes of an a.
  task automatic load_tables(input logic [2:0] node);
    ring_command(1'b1, node, SPACE_CLASS, 16'(BYTE_A), 32'h0000_0001);
    ring_command(1'b1, node, SPACE_CLASS, 16'(BYTE_B), 32'h0000_0002);
    ring_command(1'b1, node, SPACE_MATCHER, 16'd0, 32'd0);
    ring_command(1'b1, node, SPACE_MATCHER, 16'd1, 32'h0000_2000);
    ring_command(1'b1, node, SPACE_MATCHER, 16'd2, 32'd1);
    ring_command(1'b1, node, SPACE_MATCHER, 16'd3, 32'h0000_2000);
    ring_command(1'b1, node, SPACE_TRACKER, 16'd0, {5'd0, 6'd1, 6'd0, 15'd10});
  endtask

  task automatic finish();
    if (hits != 2 * PAYLOAD_HITS) begin
      fail($sformatf("%0d hits, the traffic should give %0d", hits, 2 * PAYLOAD_HITS));
    end
    $display("four_state: %0d hits, %0d ring replies", hits, replies);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
      $error("%0d outputs unknown", errors);
    end
    $finish;
  endtask

  initial begin
    #200000;
    fail("the bench timed out");
    finish();
  end

  initial begin
    errors = 0;
    hits = 0;
    replies = 0;
    reply_expect_data = 1'b0;
    core_checked = 1'b0;
    ring_checked = 1'b0;
    scan_en = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  end

  if (ENGINE_LEVEL) begin : engine_level

    logic in_valid;
    logic [127:0] in_data;
    logic [3:0] in_bytes;
    logic in_sop;
    logic in_eop;
    logic in_close;
    logic [8:0] in_flow;
    logic [5:0] in_slot;
    logic in_credit;
    logic hit_valid;
    logic [8:0] hit_flow;
    logic [3:0] hit_rule;
    logic [31:0] hit_offset;
    logic hit_credit;
    logic ctx_cmd_valid;
    logic [1:0] ctx_cmd_op;
    logic [5:0] ctx_cmd_slot;
    logic ctx_victim_valid;
    logic [5:0] ctx_victim_slot;
    logic ctx_out_valid;
    logic [255:0] ctx_out_data;
    logic ctx_in_valid;
    logic [255:0] ctx_in_data;
    logic [ENGINE_CHAINS-1:0] scan_out;
    int credits;
    int evicted;

    dpi_engine dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(rst_n),
      .ring_rst_n(ring_rst_n),
      .engine_id(2'd0),
      .scan_en(scan_en),
      .scan_in('0),
      .scan_out(scan_out),
      .in_valid(in_valid),
      .in_data(in_data),
      .in_bytes(in_bytes),
      .in_sop(in_sop),
      .in_eop(in_eop),
      .in_close(in_close),
      .in_flow(in_flow),
      .in_slot(in_slot),
      .in_credit(in_credit),
      .hit_valid(hit_valid),
      .hit_flow(hit_flow),
      .hit_rule(hit_rule),
      .hit_offset(hit_offset),
      .hit_credit(hit_credit),
      .ctx_cmd_valid(ctx_cmd_valid),
      .ctx_cmd_op(ctx_cmd_op),
      .ctx_cmd_slot(ctx_cmd_slot),
      .ctx_victim_valid(ctx_victim_valid),
      .ctx_victim_slot(ctx_victim_slot),
      .ctx_out_valid(ctx_out_valid),
      .ctx_out_data(ctx_out_data),
      .ctx_in_valid(ctx_in_valid),
      .ctx_in_data(ctx_in_data),
      .ring_in_valid(ring_in_valid),
      .ring_in_first(ring_in_first),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_first(ring_out_first),
      .ring_out_data(ring_out_data)
    );

    // control outputs every cycle, data with its valid
    always @(negedge clk) begin
      if (core_checked) begin
        known("in_credit", in_credit, 1);
        known("hit_valid", hit_valid, 1);
        known("ctx_victim_valid", ctx_victim_valid, 1);
        known("ctx_out_valid", ctx_out_valid, 1);
        if (hit_valid === 1'b1) begin
          known("hit_flow", hit_flow, 9);
          known("hit_rule", hit_rule, 4);
          known("hit_offset", hit_offset, 32);
        end
        if (ctx_victim_valid === 1'b1) begin
          known("ctx_victim_slot", ctx_victim_slot, 6);
        end
        if (ctx_out_valid === 1'b1) begin
          known("ctx_out_data", ctx_out_data, 256);
        end
      end
    end

    // the cluster's side: a hit credit back for every hit, beat credits counted
    always @(posedge clk) begin
      hit_credit <= rst_n && hit_valid === 1'b1;
      if (hit_valid === 1'b1) begin
        hits <= hits + 1;
      end
      if (ctx_out_valid === 1'b1) begin
        evicted <= evicted + 1;
      end
      if (!rst_n) begin
        credits <= BEAT_CREDITS;
      end else begin
        credits <= credits - int'(in_valid) + int'(in_credit === 1'b1);
      end
    end

    task automatic send_beat(input logic [8:0] flow, input logic [5:0] slot, input logic close);
      while (credits == 0) @(negedge clk);
      in_valid = 1'b1;
      in_data = PAYLOAD;
      in_bytes = 4'd15;
      in_sop = 1'b1;
      in_eop = 1'b1;
      in_close = close;
      in_flow = flow;
      in_slot = slot;
      @(negedge clk);
      in_valid = 1'b0;
    endtask

    task automatic command(input logic [1:0] op, input logic [5:0] slot);
      ctx_cmd_valid = 1'b1;
      ctx_cmd_op = op;
      ctx_cmd_slot = slot;
      @(negedge clk);
      ctx_cmd_valid = 1'b0;
    endtask

    initial begin
      logic [5:0] victim;
      int waited;

      in_valid = 1'b0;
      in_data = '0;
      in_bytes = '0;
      in_sop = 1'b0;
      in_eop = 1'b0;
      in_close = 1'b0;
      in_flow = '0;
      in_slot = '0;
      ctx_cmd_valid = 1'b0;
      ctx_cmd_op = '0;
      ctx_cmd_slot = '0;
      ctx_in_valid = 1'b0;
      ctx_in_data = '0;
      evicted = 0;

      apply_resets();
      core_cycles(READY_TIMEOUT);
      load_tables(3'd1);

      // a resident flow, then a swap of an empty slot and a flow filled into it
      @(negedge clk);
      send_beat(9'd300, 6'd44, 1'b0);
      core_cycles(30);

      command(CTX_VICTIM, 6'd0);
      waited = 0;
      while (ctx_victim_valid !== 1'b1 && waited < 8) begin
        @(negedge clk);
        waited++;
      end
      if (ctx_victim_valid !== 1'b1) begin
        fail("no victim named for command 0");
      end
      victim = ctx_victim_slot;
      @(negedge clk);

      command(CTX_SWAP, victim);
      waited = 0;
      while (evicted < 2 && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (evicted < 2) begin
        fail($sformatf("slot %0d was not evicted", victim));
      end
      ctx_in_valid = 1'b1;
      ctx_in_data = EMPTY_HALF0;
      @(negedge clk);
      ctx_in_data = EMPTY_HALF1;
      @(negedge clk);
      ctx_in_valid = 1'b0;
      ctx_in_data = '0;
      core_cycles(8);

      send_beat(9'd7, victim, 1'b1);
      core_cycles(60);
      ring_command(1'b0, 3'd1, SPACE_STATUS, 16'd0, 32'd0);
      finish();
    end

  end else begin : cluster_level

    logic pl_valid;
    logic pl_ready;
    logic [127:0] pl_data;
    logic [8:0] pl_flow;
    logic pl_sop;
    logic pl_eop;
    logic [3:0] pl_bytes;
    logic pl_close;
    logic hit_valid;
    logic hit_ready;
    logic [8:0] hit_flow;
    logic [3:0] hit_rule;
    logic [31:0] hit_offset;
    logic [SCAN_CHAINS-1:0] scan_out;

    dpi_cluster dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(rst_n),
      .ring_rst_n(ring_rst_n),
      .pl_valid(pl_valid),
      .pl_ready(pl_ready),
      .pl_data(pl_data),
      .pl_flow(pl_flow),
      .pl_sop(pl_sop),
      .pl_eop(pl_eop),
      .pl_bytes(pl_bytes),
      .pl_close(pl_close),
      .hit_valid(hit_valid),
      .hit_ready(hit_ready),
      .hit_flow(hit_flow),
      .hit_rule(hit_rule),
      .hit_offset(hit_offset),
      .ring_in_valid(ring_in_valid),
      .ring_in_first(ring_in_first),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_first(ring_out_first),
      .ring_out_data(ring_out_data),
      .scan_en(scan_en),
      .scan_in('0),
      .scan_out(scan_out)
    );

    always @(negedge clk) begin
      if (core_checked) begin
        known("pl_ready", pl_ready, 1);
        known("hit_valid", hit_valid, 1);
        if (hit_valid === 1'b1) begin
          known("hit_flow", hit_flow, 9);
          known("hit_rule", hit_rule, 4);
          known("hit_offset", hit_offset, 32);
        end
      end
    end

    always @(posedge clk) begin
      if (hit_valid === 1'b1 && hit_ready) begin
        hits <= hits + 1;
      end
    end

    task automatic send_beat(input logic [8:0] flow, input logic close);
      int waited;
      pl_valid = 1'b1;
      pl_data = PAYLOAD;
      pl_flow = flow;
      pl_sop = 1'b1;
      pl_eop = 1'b1;
      pl_bytes = 4'd15;
      pl_close = close;
      waited = 0;
      while (pl_ready !== 1'b1 && waited < READY_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (pl_ready !== 1'b1) begin
        fail($sformatf("the beat of flow %0d was not taken", flow));
      end
      @(negedge clk);
      pl_valid = 1'b0;
    endtask

    initial begin
      pl_valid = 1'b0;
      pl_data = '0;
      pl_flow = '0;
      pl_sop = 1'b0;
      pl_eop = 1'b0;
      pl_bytes = '0;
      pl_close = 1'b0;
      hit_ready = 1'b1;

      apply_resets();
      core_cycles(READY_TIMEOUT);
      load_tables(NODE_BROADCAST);

      // a resident flow, then a spilled one, which swaps
      @(negedge clk);
      send_beat(9'd300, 1'b0);
      send_beat(9'd7, 1'b1);

      // the hit port stalls for a few cycles
      core_cycles(14);
      hit_ready = 1'b0;
      core_cycles(5);
      hit_ready = 1'b1;
      core_cycles(80);
      ring_command(1'b0, NODE_CLUSTER, SPACE_STATUS, 16'd1, 32'd0);
      finish();
    end

  end

endmodule
