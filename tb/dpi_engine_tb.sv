module dpi_engine_tb;

  localparam int SLOTS = 64;
  localparam int TRACKERS = 16;
  localparam int PATTERN_SLOTS = 64;
  localparam int HISTORY = 7;
  localparam int AGE_MAX = 63;
  localparam int DISARMED = 32767;
  localparam int CHAINS = 10;
  localparam int MAX_ERRORS = 10;
  localparam logic [1:0] ENGINE = 2'd1;
  localparam logic [2:0] NODE = 3'd2;
  localparam logic [2:0] NODE_ALL = 3'd7;

  localparam logic [1:0] SPACE_CLASS = 2'd0;
  localparam logic [1:0] SPACE_MATCHER = 2'd1;
  localparam logic [1:0] SPACE_TRACKER = 2'd2;
  localparam logic [1:0] SPACE_STATUS = 2'd3;

  localparam logic [1:0] COMMAND_VICTIM = 2'd0;
  localparam logic [1:0] COMMAND_TOUCH = 2'd1;
  localparam logic [1:0] COMMAND_SWAP = 2'd2;

  localparam logic [31:0] HEADER_ERROR = 32'h0800_0000;
  localparam logic [31:0] HEADER_DONE = 32'h0400_0000;

  // a command for this node must come back within this many ring cycles of its header
  localparam int RING_TURNAROUND = 30;
  localparam int RING_SPACING = 16;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns;
  real clk_high_ns;
  longint cycle = 0;
  longint ring_edge = 0;
  longint watchdog = 0;

  // ports
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [3:0] in_bytes = '0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic in_close = 1'b0;
  logic [8:0] in_flow = '0;
  logic [5:0] in_slot = '0;
  logic in_credit;
  logic hit_valid;
  logic [8:0] hit_flow;
  logic [3:0] hit_rule;
  logic [31:0] hit_offset;
  logic hit_credit = 1'b0;
  logic ctx_cmd_valid = 1'b0;
  logic [1:0] ctx_cmd_op = '0;
  logic [5:0] ctx_cmd_slot = '0;
  logic ctx_victim_valid;
  logic [5:0] ctx_victim_slot;
  logic ctx_out_valid;
  logic [255:0] ctx_out_data;
  logic ctx_in_valid = 1'b0;
  logic [255:0] ctx_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;

  dpi_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .engine_id(ENGINE),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  string test_name;
  int errors = 0;
  bit finished = 1'b0;
  bit watching = 1'b0;
  bit tracing = 1'b0;

  // reference state: registers
  logic [31:0] class_table [256];
  logic [4:0] pattern_class [PATTERN_SLOTS][8];
  int pattern_length [PATTERN_SLOTS];
  bit pattern_enable [PATTERN_SLOTS];
  int tracker_limit [TRACKERS];
  int tracker_a [TRACKERS];
  int tracker_b [TRACKERS];
  int matchers = 0;

  // loop bounds held in variables, which keeps the simulator from unrolling the model's loops
  int slot_total = SLOTS;
  int tracker_total = TRACKERS;
  int history_total = HISTORY;
  int age_top = AGE_MAX;
  int position_total = 8;
  int low_positions = 6;
  int byte_values = 256;
  int word_bits = 32;
  int pattern_total = PATTERN_SLOTS;

  // reference state: slots
  logic [31:0] slot_history [SLOTS][HISTORY];
  logic [31:0] slot_count [SLOTS];
  logic [15:0] slot_spare [SLOTS];
  int slot_state [SLOTS][TRACKERS];
  logic [8:0] slot_flow [SLOTS];
  int age [SLOTS];
  bit empty [SLOTS];
  bit refused [SLOTS];
  int open_slot;
  bit open_closed;

  // port bookkeeping
  int beat_credits;
  int engine_hit_credits;
  int hits_owed;
  bit hold_hits;
  logic [44:0] expected_hits [$];
  longint hits_taken;
  int victim_count;
  int victim_slot;
  longint victim_cycle;
  logic [255:0] evicted [$];

  // ring bookkeeping
  logic [32:0] ring_seen [$];
  longint ring_seen_edge [$];
  int expected_drops;

  // reporting

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: hits %0d, cycles %0d, ring cycles %0d", test_name, hits_taken, cycle, ring_edge);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR cycle %0d ring %0d: %s", cycle, ring_edge, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ring_clk starts 1.3 ns late so that its edges stay clear of those of clk
  initial begin
    #1.3;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog > 0 && cycle > watchdog) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  // class vectors: bits, inverted bits, neighbour parities and one class that holds every byte
  function automatic logic [31:0] class_of(input logic [7:0] value);
    logic [31:0] vector;
    vector[7:0] = value;
    vector[15:8] = ~value;
    vector[23:16] = value ^ {value[0], value[7:1]};
    vector[30:24] = ~(value[6:0] ^ value[7:1]);
    vector[31] = 1'b1;
    return vector;
  endfunction

  // small generator of its own, so that every simulator gives the same stimulus
  logic [31:0] lfsr = 32'h1d2c_3b4a;

  function automatic logic [31:0] random_word();
    for (int i = 0; i < word_bits; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    return lfsr;
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] word;
    word = random_word();
    return word[7:0];
  endfunction

  // reference model of the inspection function

  function automatic bit pattern_matches(input int number, input logic [31:0] vector, input int slot);
    int length;
    logic [31:0] seen;
    if (number >= matchers || number >= PATTERN_SLOTS || !pattern_enable[number]) begin
      return 1'b0;
    end
    length = pattern_length[number];
    for (int p = 0; p < length; p++) begin
      if (p == length - 1) begin
        seen = vector;
      end else begin
        seen = slot_history[slot][length - 2 - p];
      end
      if (!seen[pattern_class[number][p]]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic model_byte(input int slot, input logic [8:0] flow, input logic [7:0] value);
    logic [31:0] vector;
    bit match_a;
    bit match_b;
    int state;
    vector = class_table[value];
    for (int t = 0; t < tracker_total; t++) begin
      match_a = pattern_matches(tracker_a[t], vector, slot);
      match_b = pattern_matches(tracker_b[t], vector, slot);
      state = slot_state[slot][t];
      if (state != DISARMED) begin
        state++;
      end
      if (match_b && state >= 1 && state <= tracker_limit[t] && state != DISARMED) begin
        expected_hits.push_back({flow, 4'(t), slot_count[slot]});
        state = DISARMED;
      end
      if (match_a) begin
        state = 0;
      end
      slot_state[slot][t] = state;
    end
    for (int k = history_total - 1; k > 0; k--) begin
      slot_history[slot][k] = slot_history[slot][k - 1];
    end
    slot_history[slot][0] = vector;
    slot_count[slot] = slot_count[slot] + 1;
  endtask

  task automatic clear_context(input int slot);
    for (int k = 0; k < history_total; k++) begin
      slot_history[slot][k] = '0;
    end
    slot_count[slot] = '0;
    slot_spare[slot] = '0;
    for (int t = 0; t < tracker_total; t++) begin
      slot_state[slot][t] = DISARMED;
    end
  endtask

  function automatic logic [255:0] half0_of(input int slot);
    logic [255:0] half;
    for (int k = 0; k < history_total; k++) begin
      half[32*k +: 32] = slot_history[slot][k];
    end
    half[255:224] = slot_count[slot];
    return half;
  endfunction

  function automatic logic [255:0] half1_of(input int slot);
    logic [255:0] half;
    half = '0;
    for (int t = 0; t < tracker_total; t++) begin
      half[15*t +: 15] = 15'(slot_state[slot][t]);
    end
    half[255:240] = slot_spare[slot];
    return half;
  endfunction

  task automatic load_context(input int slot, input logic [255:0] half0, input logic [255:0] half1);
    for (int k = 0; k < history_total; k++) begin
      slot_history[slot][k] = half0[32*k +: 32];
    end
    slot_count[slot] = half0[255:224];
    for (int t = 0; t < tracker_total; t++) begin
      slot_state[slot][t] = int'(half1[15*t +: 15]);
    end
    slot_spare[slot] = half1[255:240];
  endtask

  // reference model of the victim choice

  task automatic touch(input int slot);
    for (int s = 0; s < slot_total; s++) begin
      if (age[s] < AGE_MAX) begin
        age[s]++;
      end
    end
    age[slot] = 0;
  endtask

  // best unpinned slot, with the open run and `pinned` left out
  function automatic int best_victim(input int pinned);
    int best;
    int best_rank;
    int rank;
    best = -1;
    best_rank = -1;
    for (int s = 0; s < slot_total; s++) begin
      if (s != pinned && s != open_slot) begin
        rank = age[s] + ((empty[s] && !refused[s]) ? 64 : 0);
        if (rank > best_rank) begin
          best = s;
          best_rank = rank;
        end
      end
    end
    return best;
  endfunction

  function automatic int oldest_order(input int position);
    int order [SLOTS];
    int count;
    count = 0;
    for (int a = age_top; a >= 0; a--) begin
      for (int s = 0; s < slot_total; s++) begin
        if (age[s] == a) begin
          order[count] = s;
          count++;
        end
      end
    end
    return order[position];
  endfunction

  // monitors

  always @(posedge clk) begin
    if (watching) begin
      if (in_credit) begin
        beat_credits++;
        if (beat_credits > 4) begin
          fail("in_credit returned more credits than beats sent");
        end
      end
      if (hit_credit) begin
        engine_hit_credits++;
      end
      if (hit_valid) begin
        if (tracing) begin
          $display("hit cycle %0d flow %0d rule %0d offset %0d", cycle, hit_flow, hit_rule, hit_offset);
        end
        engine_hit_credits--;
        hits_taken++;
        hits_owed++;
        if (engine_hit_credits < 0) begin
          fail("hit_valid without a hit credit");
        end
        if (expected_hits.size() == 0) begin
          fail($sformatf("extra hit: flow %0d rule %0d offset %0d", hit_flow, hit_rule, hit_offset));
        end else if (expected_hits[0] != {hit_flow, hit_rule, hit_offset}) begin
          fail($sformatf("hit flow %0d rule %0d offset %0d, expected flow %0d rule %0d offset %0d",
                         hit_flow, hit_rule, hit_offset, expected_hits[0][44:36],
                         expected_hits[0][35:32], expected_hits[0][31:0]));
          void'(expected_hits.pop_front());
        end else begin
          void'(expected_hits.pop_front());
        end
      end
      if (ctx_victim_valid) begin
        victim_count++;
        victim_slot = int'(ctx_victim_slot);
        victim_cycle = cycle;
      end
      if (ctx_out_valid) begin
        evicted.push_back(ctx_out_data);
      end
    end
  end

  // hit credits go back one cycle after each hit, like a cluster buffer that always drains
  always @(negedge clk) begin
    if (watching && !hold_hits && hits_owed > 0) begin
      hit_credit <= 1'b1;
      hits_owed--;
    end else begin
      hit_credit <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_seen.push_back({ring_out_first, ring_out_data});
      ring_seen_edge.push_back(ring_edge);
    end
  end

  // core-side drivers, entered and left on a falling edge of clk

  task automatic step();
    @(negedge clk);
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_close = 1'b0;
    ctx_cmd_valid = 1'b0;
    ctx_in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic put_beat(input int slot, input logic [127:0] data, input int bytes,
                          input bit sop, input bit eop, input bit close);
    while (beat_credits == 0) begin
      step();
    end
    beat_credits--;
    in_valid = 1'b1;
    in_data = data;
    in_bytes = 4'(bytes - 1);
    in_sop = sop;
    in_eop = eop;
    in_close = close;
    in_flow = slot_flow[slot];
    in_slot = 6'(slot);
    if (tracing) begin
      $display("beat cycle %0d slot %0d flow %0d bytes %0d sop %0d eop %0d close %0d data %h", cycle, slot,
               slot_flow[slot], bytes, sop, eop, close, data);
    end
    if (slot != open_slot || open_closed) begin
      if (open_slot >= 0) begin
        empty[open_slot] = open_closed;
      end
      open_slot = slot;
    end
    if (sop) begin
      touch(slot);
    end
    refused[slot] = 1'b0;
    for (int b = 0; b < bytes; b++) begin
      model_byte(slot, slot_flow[slot], data[8*b +: 8]);
    end
    open_closed = eop && close;
    if (open_closed) begin
      clear_context(slot);
    end
  endtask

  task automatic send_beat(input int slot, input logic [127:0] data, input int bytes,
                           input bit sop, input bit eop, input bit close);
    put_beat(slot, data, bytes, sop, eop, close);
    step();
  endtask

  task automatic put_command(input logic [1:0] op, input int slot);
    ctx_cmd_valid = 1'b1;
    ctx_cmd_op = op;
    ctx_cmd_slot = 6'(slot);
    if (op == COMMAND_TOUCH) begin
      touch(slot);
      if (empty[slot]) begin
        refused[slot] = 1'b1;
      end
    end else if (op == COMMAND_SWAP) begin
      touch(slot);
    end
  endtask

  task automatic command(input logic [1:0] op, input int slot);
    put_command(op, slot);
    step();
    idle(3);
  endtask

  // waits for the answer to a command 0 that was taken on the last rising edge
  task automatic collect_victim(input int count_before, output int slot);
    int waited;
    waited = 0;
    while (victim_count == count_before && waited < 4) begin
      step();
      waited++;
    end
    if (victim_count == count_before) begin
      fail("command 0 not answered within 4 cycles");
      slot = -1;
    end else begin
      slot = victim_slot;
    end
    idle(2);
    if (victim_count > count_before + 1) begin
      fail("command 0 answered more than once");
    end
  endtask

  task automatic ask_victim(output int slot);
    int count_before;
    count_before = victim_count;
    put_command(COMMAND_VICTIM, 0);
    step();
    collect_victim(count_before, slot);
  endtask

  task automatic expect_victim(input int expected, input string where);
    int slot;
    ask_victim(slot);
    if (slot != expected) begin
      fail($sformatf("%s: victim %0d, expected %0d", where, slot, expected));
    end
  endtask

  // waits until every beat has issued and every expected hit has left
  task automatic drain();
    int waited;
    waited = 0;
    while ((beat_credits != 4 || expected_hits.size() != 0 || hits_owed != 0) && waited < 20000) begin
      step();
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("no drain: %0d credits, %0d hits outstanding", beat_credits, expected_hits.size()));
    end
    idle(12);
  endtask

  task automatic evict_and_fill(input int slot, input logic [255:0] half0, input logic [255:0] half1,
                                input int delay);
    evict_start(slot);
    idle(delay);
    fill(slot, half0, half1);
  endtask

  task automatic evict_start(input int slot);
    int waited;
    logic [255:0] expected0;
    logic [255:0] expected1;
    expected0 = half0_of(slot);
    expected1 = half1_of(slot);
    evicted.delete();
    put_command(COMMAND_SWAP, slot);
    step();
    waited = 0;
    while (evicted.size() < 2 && waited < 200) begin
      step();
      waited++;
    end
    if (evicted.size() != 2) begin
      fail($sformatf("command 2 on slot %0d: %0d context halves out", slot, evicted.size()));
    end else begin
      if (evicted[0] != expected0) begin
        fail($sformatf("slot %0d evicted half 0 %h, expected %h", slot, evicted[0], expected0));
      end
      if (evicted[1] != expected1) begin
        fail($sformatf("slot %0d evicted half 1 %h, expected %h", slot, evicted[1], expected1));
      end
    end
  endtask

  task automatic fill(input int slot, input logic [255:0] half0, input logic [255:0] half1);
    ctx_in_valid = 1'b1;
    ctx_in_data = half0;
    @(negedge clk);
    ctx_in_data = half1;
    step();
    load_context(slot, half0, half1);
    empty[slot] = 1'b0;
    idle(4);
  endtask

  // ring drivers, entered and left on a falling edge of ring_clk

  task automatic ring_step();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_step();
    end
  endtask

  task automatic ring_put(input bit first, input logic [31:0] word);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = word;
  endtask

  function automatic logic [31:0] ring_header(input bit write, input logic [2:0] node,
                                              input logic [1:0] space, input int address);
    return {write, node, 2'b00, space, 8'h00, 16'(address)};
  endfunction

  // waits until `count` words have come out, or `cycles` ring cycles pass
  task automatic ring_wait(input int count, input int cycles);
    int waited;
    waited = 0;
    while (ring_seen.size() < count && waited < cycles) begin
      ring_step();
      waited++;
    end
  endtask

  task automatic ring_expect(input logic [32:0] word, input string where);
    if (ring_seen.size() == 0) begin
      fail($sformatf("%s: no ring word, expected %0d %h", where, word[32], word[31:0]));
    end else begin
      if (ring_seen[0] != word) begin
        fail($sformatf("%s: ring word %0d %h, expected %0d %h", where, ring_seen[0][32], ring_seen[0][31:0],
                       word[32], word[31:0]));
      end
      void'(ring_seen.pop_front());
      void'(ring_seen_edge.pop_front());
    end
  endtask

  task automatic ring_expect_nothing(input string where);
    if (ring_seen.size() != 0) begin
      fail($sformatf("%s: unexpected ring word %0d %h", where, ring_seen[0][32], ring_seen[0][31:0]));
      ring_seen.delete();
      ring_seen_edge.delete();
    end
  endtask

  // one command for this node (or every engine), its answer checked; returns the data word
  task automatic ring_command(input bit write, input logic [2:0] node, input logic [1:0] space,
                              input int address, input logic [31:0] data, input bit error,
                              output logic [31:0] answer);
    logic [31:0] header;
    int limit;
    header = ring_header(write, node, space, address);
    @(negedge ring_clk);
    ring_expect_nothing("before a command");
    ring_put(1'b1, header);
    ring_step();
    ring_put(1'b0, data);
    ring_step();
    limit = node == NODE_ALL ? 2 * RING_TURNAROUND : RING_TURNAROUND;
    ring_wait(2, limit);
    answer = '0;
    if (ring_seen.size() < 2) begin
      fail($sformatf("ring command %h: %0d words back within %0d cycles", header, ring_seen.size(), limit));
      ring_seen.delete();
      ring_seen_edge.delete();
    end else begin
      ring_expect({1'b1, header | (error ? HEADER_ERROR : HEADER_DONE)}, $sformatf("command %h", header));
      if (ring_seen[0][32]) begin
        fail("ring command answered without its data word");
      end else if (write && !error && ring_seen[0][31:0] != data) begin
        fail($sformatf("write %h: data word came back as %h", header, ring_seen[0][31:0]));
      end
      answer = ring_seen[0][31:0];
      void'(ring_seen.pop_front());
      void'(ring_seen_edge.pop_front());
    end
    ring_idle(node == NODE_ALL ? 40 : RING_SPACING);

    // core-side drivers carry on from a falling edge of clk
    @(negedge clk);
  endtask

  task automatic ring_write(input logic [1:0] space, input int address, input logic [31:0] data);
    logic [31:0] answer;
    ring_command(1'b1, NODE, space, address, data, 1'b0, answer);
    case (space)
      SPACE_CLASS: begin
        class_table[address] = data;
      end
      SPACE_MATCHER: begin
        if (address % 2 == 0) begin
          for (int p = 0; p < low_positions; p++) begin
            pattern_class[address / 2][p] = data[5*p +: 5];
          end
        end else begin
          pattern_class[address / 2][6] = data[4:0];
          pattern_class[address / 2][7] = data[9:5];
          pattern_length[address / 2] = int'(data[12:10]) + 1;
          pattern_enable[address / 2] = data[13];
        end
      end
      SPACE_TRACKER: begin
        tracker_limit[address] = int'(data[14:0]);
        tracker_a[address] = int'(data[20:15]);
        tracker_b[address] = int'(data[26:21]);
      end
      default: begin
      end
    endcase
  endtask

  task automatic ring_read(input logic [1:0] space, input int address, input logic [31:0] expected,
                           input string where);
    logic [31:0] answer;
    ring_command(1'b0, NODE, space, address, '0, 1'b0, answer);
    if (answer != expected) begin
      fail($sformatf("%s: space %0d address %0d read %h, expected %h", where, space, address, answer, expected));
    end
  endtask

  task automatic set_matcher(input int number, input int length, input logic [4:0] classes [8],
                             input bit enable);
    logic [31:0] low;
    logic [31:0] high;
    low = '0;
    for (int p = 0; p < low_positions; p++) begin
      low[5*p +: 5] = classes[p];
    end
    high = {18'd0, enable, 3'(length - 1), classes[7], classes[6]};
    ring_write(SPACE_MATCHER, 2 * number, low);
    ring_write(SPACE_MATCHER, 2 * number + 1, high);
  endtask

  task automatic set_single(input int number, input logic [4:0] class_index);
    logic [4:0] classes [8];
    for (int p = 0; p < position_total; p++) begin
      classes[p] = class_index;
    end
    set_matcher(number, 1, classes, 1'b1);
  endtask

  task automatic set_tracker(input int tracker, input int limit, input int a, input int b);
    ring_write(SPACE_TRACKER, tracker, {5'd0, 6'(b), 6'(a), 15'(limit)});
  endtask

  task automatic load_class_table();
    for (int v = 0; v < byte_values; v++) begin
      ring_write(SPACE_CLASS, v, class_of(8'(v)));
    end
  endtask

  // resets

  task automatic reset_state();
    for (int s = 0; s < slot_total; s++) begin
      clear_context(s);
      slot_flow[s] = 9'(256 + 64 * ENGINE + s);
      age[s] = s;
      empty[s] = 1'b1;
      refused[s] = 1'b0;
    end
    for (int m = 0; m < pattern_total; m++) begin
      for (int p = 0; p < position_total; p++) begin
        pattern_class[m][p] = '0;
      end
      pattern_length[m] = 1;
      pattern_enable[m] = 1'b0;
    end
    for (int t = 0; t < tracker_total; t++) begin
      tracker_limit[t] = 0;
      tracker_a[t] = 0;
      tracker_b[t] = 0;
    end
    open_slot = -1;
    open_closed = 1'b0;
    beat_credits = 4;
    engine_hit_credits = 4;
    hits_owed = 0;
    hold_hits = 1'b0;
    expected_hits.delete();
    expected_drops = 0;
  endtask

  task automatic reset_both();
    watching = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_state();
    idle(8);
    watching = 1'b1;
    ring_idle(4);
    ring_seen.delete();
    ring_seen_edge.delete();
    @(negedge clk);
  endtask

  task automatic read_matchers();
    logic [31:0] answer;
    ring_command(1'b0, NODE, SPACE_STATUS, 1, '0, 1'b0, answer);
    matchers = int'(answer);
    if (matchers < 24 || matchers > 48) begin
      fail($sformatf("MATCHERS reads %0d, outside 24 to 48", matchers));
      finish_run();
    end
  endtask

  // beats

  function automatic logic [127:0] fill_bytes(input logic [7:0] value);
    return {16{value}};
  endfunction

  task automatic send_stream(input int slot, input logic [7:0] bytes [$], input bit close);
    logic [127:0] data;
    int count;
    int position;
    bit first;
    position = 0;
    first = 1'b1;
    while (position < bytes.size()) begin
      count = bytes.size() - position;
      if (count > 16) begin
        count = 16;
      end
      data = '0;
      for (int b = 0; b < count; b++) begin
        data[8*b +: 8] = bytes[position + b];
      end
      put_beat(slot, data, count, first, position + count == bytes.size(), close && position + count == bytes.size());
      step();
      position += count;
      first = 1'b0;
    end
  endtask

  // victim runs

  // every slot used once, in slot order, so that slot 0 is the oldest and none is empty
  task automatic use_every_slot();
    for (int s = 0; s < slot_total; s++) begin
      send_beat(s, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    end
    drain();
  endtask

  // one pinned beat for `slot` and one for `other` straight after it, with command 0 taken
  // `lead` cycles after the pinned beat (or before it, when negative)
  task automatic pin_by_beat(input int slot, input int other, input int lead, input int queued_before);
    int count_before;
    int answer;
    int runner_up;
    int beat_cycle;
    int command_cycle;
    int start;
    runner_up = best_victim(slot);
    start = lead < 0 ? -lead : 0;
    beat_cycle = start + queued_before;
    command_cycle = beat_cycle + lead;
    count_before = victim_count;
    for (int t = 0; t <= beat_cycle + 1 || t <= command_cycle; t++) begin
      if (t < queued_before) begin
        put_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
      end else if (t == beat_cycle) begin
        put_beat(slot, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
      end else if (t == beat_cycle + 1) begin
        put_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
      end
      if (t == command_cycle) begin
        put_command(COMMAND_VICTIM, 0);
      end
      step();
    end
    collect_victim(count_before, answer);
    if (lead >= 0 && lead <= 6 + 4 * queued_before) begin
      if (answer != runner_up) begin
        fail($sformatf("slot %0d pinned by a beat %0d cycles before command 0 (%0d queued ahead): victim %0d, expected %0d",
                       slot, lead, queued_before, answer, runner_up));
      end
    end else if (answer != runner_up && answer != slot) begin
      fail($sformatf("slot %0d, beat %0d cycles before command 0: victim %0d, expected %0d or %0d",
                     slot, lead, answer, slot, runner_up));
    end
    drain();
  endtask

  // the hit of `slot` waits in the engine while the hit credits are withheld
  task automatic pin_by_hit(input int slot, input int other, input int lane_group, input int groups_before);
    logic [127:0] data;
    int runner_up;
    hold_hits = 1'b1;
    data = fill_bytes(8'h00);
    for (int g = 0; g < 4; g++) begin
      data[8 * (4 * g + 1) +: 8] = 8'h80;
    end
    send_beat(other, data, 16, 1'b0, 1'b0, 1'b0);
    for (int b = 0; b < groups_before; b++) begin
      send_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    end
    data = fill_bytes(8'h00);
    data[8 * (4 * lane_group + 2) +: 8] = 8'h80;
    send_beat(slot, data, 16, 1'b0, 1'b0, 1'b0);
    send_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    idle(40);
    runner_up = best_victim(slot);
    expect_victim(runner_up, $sformatf("slot %0d with a hit queued", slot));
    hold_hits = 1'b0;
    drain();
    expect_victim(best_victim(-1), $sformatf("slot %0d after its hit left", slot));
  endtask

  // `slot` is the engine's open run, which stays pinned while the engine is idle
  task automatic pin_by_run(input int slot, input int other);
    send_beat(slot, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    idle(20);
    expect_victim(best_victim(-1), $sformatf("slot %0d as the open run", slot));
    send_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    drain();
  endtask

  // `slot` is the idle engine's open run until a beat for `other`, taken on edge B, changes the
  // flow and saves it. Command 0 is taken on edge X = B + `lead` and one beat for the runner-up
  // on edge X + 2, so the answer is still due by edge X + 4. The saved half 1 is written on edge
  // B + 5 at the earliest, and an answer judged in a cycle that ends by then must not name `slot`.
  task automatic pin_by_save(input int slot, input int other, input int lead);
    int count_before;
    int runner_up;
    int third;
    int answer;
    int delay;
    longint taken;
    string where;
    send_beat(slot, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    drain();

    count_before = victim_count;
    put_beat(other, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    runner_up = best_victim(slot);
    step();
    idle(lead - 1);
    put_command(COMMAND_VICTIM, 0);
    taken = cycle;
    step();
    step();
    put_beat(runner_up, fill_bytes(8'h00), 16, 1'b0, 1'b0, 1'b0);
    third = best_victim(slot);
    step();
    while (victim_count == count_before && cycle - taken < 8) begin
      step();
    end

    where = $sformatf("slot %0d saved %0d cycles before command 0", slot, lead);
    if (victim_count == count_before) begin
      fail({where, ": not answered by edge X+8"});
    end else begin
      answer = victim_slot;
      delay = int'(victim_cycle - taken);
      if (delay > 4) begin
        fail($sformatf("%s: answered at edge X+%0d, later than X+4", where, delay));
      end
      if (answer == slot && lead + delay <= 6) begin
        fail($sformatf("%s: named at edge X+%0d while its save was pending", where, delay));
      end else if (delay <= 2 && answer != runner_up && answer != slot) begin
        fail($sformatf("%s: victim %0d, expected %0d or %0d", where, answer, runner_up, slot));
      end else if (delay > 2 && answer != third && answer != slot) begin
        fail($sformatf("%s: victim %0d after the beat for %0d, expected %0d or %0d", where, answer, runner_up,
                       third, slot));
      end
    end
    idle(2);
    if (victim_count > count_before + 1) begin
      fail("command 0 answered more than once");
    end
    drain();
  endtask

  // command 2 on `slot`, then every other slot touched from the oldest on, so that the slot
  // is the oldest again while its fill is still pending
  task automatic pin_by_fill(input int slot);
    int order [SLOTS];
    logic [255:0] half0;
    logic [255:0] half1;
    int runner_up;
    for (int position = 0; position < slot_total; position++) begin
      order[position] = oldest_order(position);
    end
    evict_start(slot);
    for (int position = 0; position < slot_total; position++) begin
      if (order[position] != slot) begin
        command(COMMAND_TOUCH, order[position]);
      end
    end
    runner_up = best_victim(slot);
    expect_victim(runner_up, $sformatf("slot %0d with its fill pending", slot));
    half0 = '0;
    half1 = '0;
    half0[255:224] = 32'h0001_0000 + 32'(slot);
    for (int t = 0; t < tracker_total; t++) begin
      half1[15*t +: 15] = 15'(DISARMED - t);
    end
    // spare bits are carried through unchanged (Interface, context format): fill them non-zero
    half1[255:240] = 16'h1a00 ^ 16'(slot * 16'h00b7);
    fill(slot, half0, half1);
    idle(8);
    expect_victim(slot, $sformatf("slot %0d after its fill", slot));
  endtask

  task automatic run_victims();
    int slot;
    int other;
    reset_both();
    read_matchers();
    load_class_table();
    set_single(0, 5'd31);
    set_single(1, 5'd7);
    set_tracker(0, 1, 0, 1);
    use_every_slot();
    for (int round = 0; round < slot_total; round++) begin
      slot = oldest_order(0);
      other = oldest_order(SLOTS - 1);
      if (other == slot) begin
        other = oldest_order(SLOTS - 2);
      end
      for (int lead = -1; lead <= 9; lead++) begin
        pin_by_beat(slot, other, lead, 0);
      end
      pin_by_beat(slot, other, 14, 0);
      pin_by_beat(slot, other, 2, 2);
      pin_by_beat(slot, other, 9, 2);
      for (int lead = 1; lead <= 8; lead++) begin
        pin_by_save(slot, other, lead);
      end
      pin_by_run(slot, other);

      // six hits queued in a row put the slot's hit in each entry of the hit queue
      for (int place = 0; place < 6; place++) begin
        pin_by_hit(slot, other, (round + place) % 4, place % 2);
      end

      // slots 32 apart differ only in the top bit of the slot number
      if (slot >= 32) begin
        pin_by_run(slot - 32, other);
        pin_by_hit(slot - 32, other, round % 4, round / 4 % 2);
      end
      if (round % 2 == 1) begin
        pin_by_fill(slot);
      end
      expect_victim(slot, $sformatf("slot %0d unpinned", slot));
      command(COMMAND_TOUCH, slot);
    end
    drain();
  endtask

  task automatic run_lru();
    int slot;
    int victim;
    logic [255:0] half1;
    reset_both();
    read_matchers();
    // The saved contexts hold the class vectors of the bytes seen, so the four copies of the
    // class table are loaded first: after power-up they hold whatever the SRAMs came up with,
    // which differs between the copies and from the model's table.
    load_class_table();

    // empty slots after reset, named oldest first and refused one by one
    for (int round = 0; round < 6; round++) begin
      slot = best_victim(-1);
      expect_victim(slot, "after reset");
      command(COMMAND_TOUCH, slot);
    end

    // a beat gives a refused empty slot its preference back, until it is saved
    send_beat(63, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    send_beat(2, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    drain();
    expect_victim(best_victim(-1), "after beats for slots 63 and 2");
    for (int s = 0; s < slot_total; s += 3) begin
      send_beat(s, fill_bytes(8'h11), 4, 1'b1, 1'b1, 1'b0);
    end
    drain();
    expect_victim(best_victim(-1), "after every third slot");

    // a closed slot in each place of each group of eight goes before every older used slot
    use_every_slot();
    for (int s = 0; s < slot_total; s++) begin
      send_beat(s, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b1);
      send_beat((s + 1) % SLOTS, fill_bytes(8'h00), 4, 1'b0, 1'b1, 1'b0);
      drain();
      expect_victim(s, $sformatf("closed slot %0d", s));
      command(COMMAND_TOUCH, s);
    end

    // closed slots go first, until refused
    use_every_slot();
    send_beat(40, fill_bytes(8'h00), 8, 1'b1, 1'b1, 1'b1);
    send_beat(41, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    drain();
    expect_victim(40, "closed slot 40");
    command(COMMAND_TOUCH, 40);
    expect_victim(best_victim(-1), "closed slot 40 refused");
    send_beat(40, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b1);
    send_beat(41, fill_bytes(8'h00), 4, 1'b0, 1'b1, 1'b0);
    drain();
    expect_victim(40, "slot 40 closed again after its refusal");
    send_beat(40, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    send_beat(9, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    drain();

    // least recently used order under start-of-packet beats, refusals and swaps
    for (int s = 0; s < slot_total; s++) begin
      slot = int'(random_word() % SLOTS);
      send_beat(slot, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
    end
    drain();
    for (int round = 0; round < 80; round++) begin
      victim = best_victim(-1);
      expect_victim(victim, $sformatf("round %0d", round));
      case (round % 4)
        0, 1: begin
          command(COMMAND_TOUCH, victim);
        end
        2: begin
          // refilled with fresh spare bits, which later saves of this and other slots must keep
          half1 = half1_of(victim);
          half1[255:240] = 16'(random_word());
          evict_and_fill(victim, half0_of(victim), half1, round % 7);
        end
        default: begin
          slot = int'(random_word() % SLOTS);
          send_beat(slot, fill_bytes(8'h00), 4, 1'b1, 1'b1, 1'b0);
          drain();
        end
      endcase
    end
  endtask

  // pattern runs

  // every byte value in every lane, so that each class table copy is read at every address
  task automatic class_scan(input int slot, input int first_matcher, input int always_matcher);
    logic [7:0] bytes [$];
    for (int m = 0; m < matchers; m++) begin
      set_single(m, 5'(m % 32));
    end
    set_single(always_matcher, 5'd31);
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, 1, always_matcher, first_matcher + t);
    end
    bytes.delete();
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < byte_values; i++) begin
        bytes.push_back(8'(i + round));
      end
    end
    send_stream(slot, bytes, 1'b0);
    drain();
  endtask

  function automatic logic [7:0] byte_in_class(input logic [4:0] class_index, input bit wanted);
    logic [7:0] value;
    for (int tries = 0; tries < 1000; tries++) begin
      value = random_byte();
      if (class_table[value][class_index] == wanted) begin
        return value;
      end
    end
    return 8'h00;
  endfunction

  // a pattern for every matcher, then every matcher's pattern in each lane position, whole and
  // with each position broken in turn
  task automatic pattern_scan(input int slot, input int first_matcher, input int always_matcher,
                              input bit full_length, input bit rewrite_low);
    logic [7:0] bytes [$];
    logic [4:0] classes [8];
    int length;
    for (int m = 0; m < matchers; m++) begin
      length = full_length ? 8 : 1 + (m * 3 + 2) % 8;
      for (int p = 0; p < position_total; p++) begin
        classes[p] = 5'(random_word() % 31);
      end
      set_matcher(m, length, classes, 1'b1);
      if (rewrite_low) begin
        ring_write(SPACE_MATCHER, 2 * m, random_word() & 32'h3fff_ffff);
      end
    end
    set_single(always_matcher, 5'd31);
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, 1, always_matcher, first_matcher + t);
    end
    bytes.delete();
    for (int t = 0; t < tracker_total; t++) begin
      int m;
      m = first_matcher + t;
      if (m < matchers && m != always_matcher) begin
        length = pattern_length[m];
        for (int broken = -1; broken < length; broken++) begin
          for (int align = 0; align < 4; align++) begin
            while (bytes.size() % 4 != align) begin
              bytes.push_back(random_byte());
            end
            for (int p = 0; p < length; p++) begin
              bytes.push_back(byte_in_class(pattern_class[m][p], p != broken));
            end
            bytes.push_back(random_byte());
          end
        end
      end
    end
    send_stream(slot, bytes, 1'b0);
    drain();
  endtask

  // each length, then each word written alone, with both words read back every time
  task automatic read_pattern(input int number, input string where);
    logic [31:0] low;
    logic [31:0] high;
    low = '0;
    for (int p = 0; p < low_positions; p++) begin
      low[5*p +: 5] = pattern_class[number][p];
    end
    high = {18'd0, pattern_enable[number], 3'(pattern_length[number] - 1), pattern_class[number][7],
            pattern_class[number][6]};
    ring_read(SPACE_MATCHER, 2 * number, low, where);
    ring_read(SPACE_MATCHER, 2 * number + 1, high, where);
  endtask

  task automatic pattern_words(input int number);
    logic [4:0] classes [8];
    for (int length = 1; length <= 8; length++) begin
      for (int p = 0; p < position_total; p++) begin
        classes[p] = 5'(random_word());
      end
      set_matcher(number, length, classes, length % 2 == 1);
      read_pattern(number, $sformatf("matcher %0d, length %0d", number, length));
      ring_write(SPACE_MATCHER, 2 * number, random_word() & 32'h3fff_ffff);
      read_pattern(number, $sformatf("matcher %0d, length %0d, low word alone", number, length));
      ring_write(SPACE_MATCHER, 2 * number + 1, random_word());
      read_pattern(number, $sformatf("matcher %0d, after length %0d, high word alone", number, length));
    end
  endtask

  task automatic run_patterns();
    logic [31:0] vector;
    reset_both();
    read_matchers();
    load_class_table();
    for (int v = 0; v < byte_values; v += 37) begin
      ring_read(SPACE_CLASS, v, class_of(8'(v)), "class table");
    end
    pattern_words(3);
    pattern_words(10);
    pattern_words(matchers - 1);
    class_scan(3, 0, matchers - 1);
    class_scan(35, 8, 0);
    pattern_scan(5, 0, matchers - 1, 1'b1, 1'b0);
    pattern_scan(37, 8, 0, 1'b1, 1'b0);
    pattern_scan(6, 0, matchers - 1, 1'b0, 1'b0);
    pattern_scan(38, 8, 0, 1'b0, 1'b1);
    pattern_scan(39, 0, matchers - 1, 1'b1, 1'b1);

    // matcher numbers at or above MATCHERS never match
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, 1, 0, matchers + t);
    end
    set_single(0, 5'd31);
    send_beat(7, fill_bytes(8'h5a), 16, 1'b1, 1'b0, 1'b0);
    send_beat(7, fill_bytes(8'ha5), 16, 1'b0, 1'b1, 1'b1);
    drain();

    // class table rewrite between packets, the old class vectors no longer apply
    for (int v = 0; v < byte_values; v++) begin
      vector = class_of(8'(v));
      ring_write(SPACE_CLASS, v, {vector[15:0], vector[31:16]});
    end
    class_scan(9, 0, matchers - 1);
  endtask

  // tracker runs

  task automatic distance_trials(input int slot, input int distances [$]);
    logic [7:0] bytes [$];
    bytes.delete();
    foreach (distances[i]) begin
      for (int align = 0; align < 4; align++) begin
        while (bytes.size() % 4 != align) begin
          bytes.push_back(8'h00);
        end
        bytes.push_back(8'h01);
        repeat (distances[i] - 1) begin
          bytes.push_back(8'h00);
        end
        bytes.push_back(distances[i] % 3 == 0 ? 8'h03 : 8'h02);
        repeat (6) begin
          bytes.push_back(8'h00);
        end
      end
    end
    send_stream(slot, bytes, 1'b1);
    drain();
  endtask

  task automatic run_limits();
    int distances [$];
    logic [7:0] bytes [$];
    reset_both();
    read_matchers();
    load_class_table();
    set_single(0, 5'd0);
    set_single(1, 5'd1);

    // limits 1 to 16
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, t + 1, 0, 1);
    end
    distances.delete();
    for (int d = 1; d <= 18; d++) begin
      distances.push_back(d);
    end
    distance_trials(10, distances);

    // limits 1 to 4 in every tracker, A and B inside one lane group
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < tracker_total; t++) begin
        set_tracker(t, 1 + (t + round) % 4, 0, 1);
      end
      distances.delete();
      for (int d = 1; d <= 5; d++) begin
        distances.push_back(d);
      end
      distance_trials(20 + round, distances);
    end

    // limits with every pattern of their low bits, around each limit
    for (int round = 0; round < 3; round++) begin
      distances.delete();
      for (int t = 0; t < tracker_total; t++) begin
        int limit;
        limit = round == 0 ? 4 * t + 3 : round == 1 ? 17 + 5 * t + (t % 4) : 64 + 29 * t + round;
        set_tracker(t, limit, 0, 1);
        distances.push_back(limit - 1);
        distances.push_back(limit);
        distances.push_back(limit + 1);
      end
      distance_trials(11 + round, distances);
    end

    // A and B on one byte, B judged first, and A re-armed before B
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, t + 2, t % 2, 1 - t % 2);
    end
    bytes.delete();
    for (int i = 0; i < 600; i++) begin
      logic [7:0] value;
      value = random_byte();
      bytes.push_back(value[7:4] == 4'h0 ? {6'd0, value[1:0]} : 8'h00);
    end
    send_stream(14, bytes, 1'b0);
    drain();

    // the longest limits, and the saturation of a tracker that never sees B
    for (int t = 0; t < tracker_total; t++) begin
      set_tracker(t, t == 15 ? 0 : 32766 - 2 * t, 0, 1);
    end
    distances.delete();
    distances.push_back(32756);
    bytes.delete();
    bytes.push_back(8'h01);
    repeat (32755) begin
      bytes.push_back(8'h00);
    end
    bytes.push_back(8'h02);
    bytes.push_back(8'h01);
    repeat (32767) begin
      bytes.push_back(8'h00);
    end
    bytes.push_back(8'h02);
    send_stream(15, bytes, 1'b1);
    drain();
  endtask

  // ring runs

  task automatic ring_pass(input logic [2:0] node, input int gap);
    logic [31:0] header;
    logic [31:0] data;
    longint header_edge;
    header = ring_header(1'b1, node, SPACE_TRACKER, 3);
    data = random_word();
    ring_expect_nothing("before a passing command");
    ring_put(1'b1, header);
    ring_step();
    header_edge = ring_edge;
    ring_idle(gap);
    ring_put(1'b0, data);
    ring_step();
    ring_wait(2, 8);
    if (ring_seen.size() == 2) begin
      if (ring_seen_edge[0] != header_edge + 1 || ring_seen_edge[1] != header_edge + 1 + gap + 1) begin
        fail($sformatf("node %0d command passed in %0d and %0d cycles, expected 2 each", node,
                       ring_seen_edge[0] - header_edge + 1, ring_seen_edge[1] - header_edge - gap));
      end
    end
    ring_expect({1'b1, header}, $sformatf("header for node %0d", node));
    ring_expect({1'b0, data}, $sformatf("data for node %0d", node));
    ring_idle(RING_SPACING);
  endtask

  task automatic check_drops(input string where);
    ring_read(SPACE_STATUS, 0, 32'(expected_drops), where);
  endtask

  task automatic run_ring_node();
    logic [31:0] answer;
    logic [31:0] header;
    logic [31:0] value;
    int answered;
    reset_both();
    read_matchers();
    check_drops("after reset");

    // registers, unused bits, read-only and missing addresses
    ring_write(SPACE_MATCHER, 2 * 7, 32'hffff_ffff);
    ring_read(SPACE_MATCHER, 2 * 7, 32'h3fff_ffff, "matcher low word");
    ring_write(SPACE_MATCHER, 2 * 7 + 1, 32'hffff_ffff);
    ring_read(SPACE_MATCHER, 2 * 7 + 1, 32'h0000_3fff, "matcher high word");
    ring_write(SPACE_TRACKER, 4, 32'hffff_ffff);
    ring_read(SPACE_TRACKER, 4, 32'h07ff_ffff, "tracker");
    ring_write(SPACE_CLASS, 200, 32'h1234_5678);
    ring_read(SPACE_CLASS, 200, 32'h1234_5678, "class table");
    ring_command(1'b1, NODE, SPACE_MATCHER, 2 * matchers, 32'h1, 1'b1, answer);
    ring_command(1'b0, NODE, SPACE_TRACKER, TRACKERS, 32'h0, 1'b1, answer);
    ring_command(1'b1, NODE, SPACE_STATUS, 0, 32'h5, 1'b1, answer);
    ring_command(1'b0, NODE, SPACE_STATUS, 2, 32'h0, 1'b1, answer);
    ring_command(1'b0, NODE, SPACE_CLASS, 256, 32'h0, 1'b1, answer);
    ring_command(1'b0, NODE_ALL, SPACE_TRACKER, 4, 32'h0, 1'b1, answer);
    ring_command(1'b1, NODE_ALL, SPACE_TRACKER, 5, 32'h0000_0123, 1'b0, answer);
    ring_read(SPACE_TRACKER, 5, 32'h0000_0123, "tracker written through node 7");
    check_drops("after the register checks");

    // commands for other nodes pass unchanged in two cycles, data gaps included
    for (int node = 0; node < 7; node++) begin
      if (3'(node) != NODE) begin
        ring_pass(3'(node), node % 4);
      end
    end

    // the data word of a command for this node is taken off the ring, whatever the gap
    for (int gap = 0; gap < 4; gap++) begin
      value = random_word() & 32'h07ff_ffff;
      header = ring_header(1'b1, NODE, SPACE_TRACKER, 6);
      ring_put(1'b1, header);
      ring_step();
      ring_idle(gap);
      ring_put(1'b0, value);
      ring_step();
      ring_wait(2, RING_TURNAROUND);
      ring_expect({1'b1, header | HEADER_DONE}, $sformatf("write with a data gap of %0d", gap));
      ring_expect({1'b0, value}, $sformatf("data of a write with a data gap of %0d", gap));
      ring_idle(RING_SPACING);
      ring_expect_nothing($sformatf("after a write with a data gap of %0d", gap));
      ring_read(SPACE_TRACKER, 6, value, "tracker after a data gap");
    end

    // a command for this node while it is busy is dropped and counted
    header = ring_header(1'b0, NODE, SPACE_STATUS, 1);
    ring_put(1'b1, header);
    ring_step();
    ring_put(1'b0, 32'h0);
    ring_step();
    ring_idle(1);
    ring_put(1'b1, ring_header(1'b1, NODE, SPACE_TRACKER, 6));
    ring_step();
    ring_put(1'b0, 32'h0000_0077);
    ring_step();
    ring_wait(2, RING_TURNAROUND);
    ring_expect({1'b1, header | HEADER_DONE}, "first of two close commands");
    ring_expect({1'b0, 32'(matchers)}, "data of the first of two close commands");
    ring_idle(RING_SPACING);
    ring_expect_nothing("after a dropped command");
    expected_drops++;
    check_drops("after a busy drop");
    ring_read(SPACE_TRACKER, 6, value, "tracker after a dropped write");

    // the data word of a dropped command is taken off the ring too, whatever the gap
    for (int gap = 1; gap < 4; gap++) begin
      header = ring_header(1'b0, NODE, SPACE_STATUS, 1);
      ring_put(1'b1, header);
      ring_step();
      ring_put(1'b0, 32'h0);
      ring_step();
      ring_put(1'b1, ring_header(1'b1, NODE, SPACE_TRACKER, 6));
      ring_step();
      ring_idle(gap);
      ring_put(1'b0, 32'h0000_0066);
      ring_step();
      ring_wait(2, RING_TURNAROUND);
      ring_expect({1'b1, header | HEADER_DONE}, $sformatf("command ahead of a drop with a data gap of %0d", gap));
      ring_expect({1'b0, 32'(matchers)}, $sformatf("data ahead of a drop with a data gap of %0d", gap));
      ring_idle(RING_SPACING);
      ring_expect_nothing($sformatf("after a drop with a data gap of %0d", gap));
      expected_drops++;
    end
    check_drops("after drops with data gaps");
    ring_read(SPACE_TRACKER, 6, value, "tracker after drops with data gaps");

    // a header without its data word is dropped, and a passing command behind it goes on
    header = ring_header(1'b1, NODE, SPACE_TRACKER, 6);
    ring_put(1'b1, header);
    ring_step();
    ring_put(1'b1, ring_header(1'b1, 3'd4, SPACE_TRACKER, 1));
    ring_step();
    ring_put(1'b0, 32'h0000_abcd);
    ring_step();
    ring_wait(2, 8);
    ring_expect({1'b1, ring_header(1'b1, 3'd4, SPACE_TRACKER, 1)}, "header behind a lone header");
    ring_expect({1'b0, 32'h0000_abcd}, "data behind a lone header");
    ring_idle(RING_SPACING);
    ring_expect_nothing("after a lone header");
    expected_drops++;
    check_drops("after a lone header");
    ring_read(SPACE_TRACKER, 6, value, "tracker after a lone header");

    // spacing: each command is either answered or counted, and never both
    for (int spacing = 2; spacing <= RING_SPACING; spacing++) begin
      ring_put(1'b1, ring_header(1'b0, NODE, SPACE_STATUS, 1));
      ring_step();
      ring_put(1'b0, 32'h0);
      ring_step();
      ring_idle(spacing - 2);
      ring_put(1'b1, ring_header(1'b0, NODE, SPACE_TRACKER, 6));
      ring_step();
      ring_put(1'b0, 32'h0);
      ring_step();
      ring_wait(4, 2 * RING_TURNAROUND);
      ring_idle(RING_SPACING);
      answered = ring_seen.size() / 2;
      ring_expect({1'b1, ring_header(1'b0, NODE, SPACE_STATUS, 1) | HEADER_DONE}, "first of two");
      ring_expect({1'b0, 32'(matchers)}, "data of the first of two");
      if (answered == 2) begin
        ring_expect({1'b1, ring_header(1'b0, NODE, SPACE_TRACKER, 6) | HEADER_DONE}, "second of two");
        ring_expect({1'b0, value}, "data of the second of two");
      end else begin
        expected_drops++;
        if (spacing >= RING_SPACING) begin
          fail($sformatf("command %0d cycles after the one before was dropped", spacing));
        end
      end
      ring_expect_nothing("after two commands");
      check_drops($sformatf("after two commands %0d cycles apart", spacing));
    end

    // ring reset: the count clears, and words in the first two cycles after it are ignored
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    ring_put(1'b1, ring_header(1'b1, NODE, SPACE_TRACKER, 6));
    ring_step();
    ring_put(1'b0, 32'h0000_0042);
    ring_step();
    ring_idle(RING_TURNAROUND);
    ring_expect_nothing("command sent while the ring node leaves reset");
    expected_drops = 0;
    check_drops("after a ring reset");
    ring_read(SPACE_TRACKER, 6, value, "tracker after a command ignored at ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    ring_put(1'b1, ring_header(1'b1, 3'd1, SPACE_TRACKER, 6));
    ring_step();
    ring_put(1'b0, 32'h0000_0042);
    ring_step();
    ring_idle(RING_TURNAROUND);
    ring_expect_nothing("passing command sent while the ring node leaves reset");
    ring_idle(1);
    ring_put(1'b1, ring_header(1'b1, NODE, SPACE_TRACKER, 6));
    ring_step();
    ring_put(1'b0, 32'h0000_0042);
    ring_step();
    ring_wait(2, RING_TURNAROUND);
    ring_expect({1'b1, ring_header(1'b1, NODE, SPACE_TRACKER, 6) | HEADER_DONE}, "first command after ring reset");
    ring_expect({1'b0, 32'h0000_0042}, "data of the first command after ring reset");
    ring_idle(RING_SPACING);
    ring_read(SPACE_TRACKER, 6, 32'h0000_0042, "tracker written after ring reset");

    // a command while the core is in reset is refused and writes nothing
    @(negedge clk);
    rst_n = 1'b0;
    idle(6);
    ring_idle(4);
    ring_command(1'b1, NODE, SPACE_TRACKER, 6, 32'h0000_0055, 1'b1, answer);
    @(negedge clk);
    rst_n = 1'b1;
    idle(8);
    ring_idle(4);
    ring_read(SPACE_TRACKER, 6, 32'h0, "tracker after a core reset");
    check_drops("at the end");
  endtask

  // the drop count saturates at 65535: lone headers for this node, each dropped by the next
  task automatic lone_headers(input int count);
    for (int i = 0; i < count; i++) begin
      ring_put(1'b1, ring_header(1'b0, NODE, SPACE_STATUS, 0));
      ring_step();
    end
    ring_put(1'b1, ring_header(1'b0, 3'd0, SPACE_STATUS, 0));
    ring_step();
    ring_put(1'b0, 32'h0);
    ring_step();
    ring_idle(RING_SPACING);
    ring_seen.delete();
    ring_seen_edge.delete();
    expected_drops += count;
    if (expected_drops > 65535) begin
      expected_drops = 65535;
    end
  endtask

  task automatic run_drop_count();
    reset_both();
    read_matchers();
    lone_headers(1000);
    check_drops("after 1000 lone headers");
    lone_headers(64535);
    check_drops("after 65535 lone headers");
    lone_headers(3);
    check_drops("after 65538 lone headers");
  endtask

  // core resets

  bit in_reset = 1'b0;
  bit data_sent = 1'b0;

  // Beats of one flow until rst_n falls, while a tracker write crosses the ring; rst_n falls
  // `lead` core cycles after the write's data word and stays low for `length` cycles. The write
  // is answered with done or error, and the register then reads as the new value or as its reset
  // value, never as the older one.
  task automatic reset_trial(input int slot, input int other, input int lead, input int length);
    logic [31:0] older;
    logic [31:0] newer;
    logic [31:0] header;
    logic [31:0] answer;
    logic [127:0] data;
    int sent;

    // limit 0 keeps tracker 9 from firing, whichever value it holds
    older = {5'd0, 6'(random_word() % 63 + 1), 6'(random_word() % 63 + 1), 15'd0};
    newer = older ^ {5'd0, 6'd21, 6'd42, 15'd0};
    ring_write(SPACE_TRACKER, 9, older);
    header = ring_header(1'b1, NODE, SPACE_TRACKER, 9);
    in_reset = 1'b0;
    data_sent = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_expect_nothing("before a write that meets a core reset");
        ring_put(1'b1, header);
        ring_step();
        ring_put(1'b0, newer);
        data_sent = 1'b1;
        ring_step();
        ring_wait(2, 2 * RING_TURNAROUND);
        if (ring_seen.size() < 2) begin
          fail($sformatf("write meeting a core reset %0d cycles after its data: %0d words back", lead,
                         ring_seen.size()));
        end else if (ring_seen[0] != {1'b1, header | HEADER_DONE} && ring_seen[0] != {1'b1, header | HEADER_ERROR}) begin
          fail($sformatf("write meeting a core reset %0d cycles after its data: header %0d %h", lead,
                         ring_seen[0][32], ring_seen[0][31:0]));
        end else if (ring_seen[1][32]) begin
          fail("write meeting a core reset answered without its data word");
        end else if (ring_seen[1][31:0] != newer) begin
          fail($sformatf("write meeting a core reset %0d cycles after its data: data word %h, expected the word sent, %h",
                         lead, ring_seen[1][31:0], newer));
        end
        ring_seen.delete();
        ring_seen_edge.delete();
        ring_idle(RING_SPACING);
      end
      begin
        wait (data_sent);
        repeat (lead) @(negedge clk);
        @(negedge clk);
        watching = 1'b0;
        in_reset = 1'b1;
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        sent = 0;
        while (!in_reset) begin
          if (beat_credits > 0) begin
            for (int b = 0; b < 16; b++) begin
              logic [7:0] value;
              value = random_byte();
              data[8*b +: 8] = value[7:5] == 3'd0 ? {6'd0, value[1:0]} : 8'h00;
            end
            put_beat(slot, data, 16, sent == 0, 1'b0, 1'b0);
            sent++;
          end
          step();
        end
      end
    join

    // the core leaves reset with empty slots, and patterns and limits cleared
    idle(8);
    ring_idle(4);
    @(negedge clk);
    reset_state();
    watching = 1'b1;
    ring_command(1'b0, NODE, SPACE_TRACKER, 9, '0, 1'b0, answer);
    if (answer == newer) begin
      tracker_a[9] = int'(newer[20:15]);
      tracker_b[9] = int'(newer[26:21]);
    end else if (answer != '0) begin
      fail($sformatf("tracker 9 reads %h after a write met a core reset %0d cycles after its data, expected %h or 0",
                     answer, lead, newer));
    end
    ring_read(SPACE_TRACKER, 0, 32'h0, "tracker 0 after a core reset");
    ring_read(SPACE_MATCHER, 1, 32'h0, "matcher 0 after a core reset");

    // the slot of the interrupted packet starts again from the empty context
    set_single(0, 5'd0);
    set_single(1, 5'd1);
    set_tracker(0, 5, 0, 1);
    data = fill_bytes(8'h00);
    data[15:8] = 8'h02;
    send_beat(slot, data, 16, 1'b1, 1'b0, 1'b0);
    data = fill_bytes(8'h00);
    data[7:0] = 8'h01;
    data[39:32] = 8'h02;
    send_beat(slot, data, 16, 1'b0, 1'b1, 1'b0);
    drain();
    evict_and_fill(other, half0_of(other), half1_of(other), 0);
  endtask

  task automatic run_resets();
    reset_both();
    read_matchers();
    load_class_table();
    set_single(0, 5'd0);
    set_single(1, 5'd1);
    set_tracker(0, 5, 0, 1);
    for (int trial = 0; trial < 48; trial++) begin
      reset_trial(trial, trial + 8, trial % 24, trial < 24 ? 3 : 10);
    end
  endtask

  // victim answer timing

  // From reset, command 0 is taken on edge X, where `cycle` reads `taken`. A one-byte packet for
  // slot 63 is taken on edge X + beat_edge when `beat` is set, and command 1 for slot 63 on edge
  // X - 1 when `refuse` is set. The answer must be first sampled on edge X + due, or by then
  // where `exact` is clear.
  task automatic answer_trial(input string where, input bit beat, input int beat_edge, input bit refuse,
                              input int due, input bit exact);
    longint taken;
    int count_before;
    int expected;
    int first;
    int last;
    reset_both();
    count_before = victim_count;
    first = refuse ? -1 : 0;
    last = 0;
    if (beat && beat_edge < first) begin
      first = beat_edge;
    end
    if (beat && beat_edge > last) begin
      last = beat_edge;
    end
    taken = 0;
    for (int t = first; t <= last; t++) begin
      if (beat && t == beat_edge) begin
        put_beat(63, fill_bytes(8'h00), 1, 1'b1, 1'b1, 1'b0);
      end
      if (refuse && t == -1) begin
        put_command(COMMAND_TOUCH, 63);
      end
      if (t == 0) begin
        put_command(COMMAND_VICTIM, 0);
        taken = cycle;
      end
      step();
    end
    expected = best_victim(-1);
    idle(8);

    if (victim_count == count_before) begin
      fail($sformatf("%s: command 0 not answered within 8 cycles", where));
    end else if (victim_count != count_before + 1) begin
      fail($sformatf("%s: command 0 answered %0d times", where, victim_count - count_before));
    end else begin
      if (exact && victim_cycle - taken != longint'(due)) begin
        fail($sformatf("%s: ctx_victim_valid first sampled high at edge X+%0d, expected X+%0d", where,
                       victim_cycle - taken, due));
      end else if (!exact && victim_cycle - taken > longint'(due)) begin
        fail($sformatf("%s: ctx_victim_valid first sampled high at edge X+%0d, expected by X+%0d", where,
                       victim_cycle - taken, due));
      end
      if (victim_slot != expected) begin
        fail($sformatf("%s: victim %0d, expected %0d", where, victim_slot, expected));
      end
    end
    drain();
  endtask

  // A beat for the slot that the search would name, taken on the edge of command 0 or the next,
  // delays the answer by one or two cycles, until the search has seen its pin.
  task automatic run_victim_answer();
    reset_both();
    ring_write(SPACE_CLASS, 0, 32'h0);
    answer_trial("no beat", 1'b0, 0, 1'b0, 2, 1'b1);
    answer_trial("beat for slot 63 on edge X+1", 1'b1, 1, 1'b0, 4, 1'b1);
    answer_trial("beat for slot 63 on edge X", 1'b1, 0, 1'b0, 3, 1'b1);
    answer_trial("beat for slot 63 on edge X-1", 1'b1, -1, 1'b0, 2, 1'b1);
    answer_trial("command 1 for slot 63 on edge X-1", 1'b0, 0, 1'b1, 2, 1'b1);
  endtask

  // register writes under traffic

  // Packets "ab" on a new slot each, as fast as the credits allow, while tracker 5 is written
  // from limit 0 to a value whose matcher A and B never match. Either value alone gives no hit,
  // so a hit shows a lane group that took fields of both.
  task automatic run_tracker_writes();
    logic [127:0] data;
    longint taken;
    bit writing;
    int slot;
    reset_both();
    read_matchers();
    ring_write(SPACE_CLASS, 8'h61, 32'h0000_0001);
    ring_write(SPACE_CLASS, 8'h62, 32'h0000_0002);
    set_single(0, 5'd0);
    set_single(1, 5'd1);
    set_single(2, 5'd30);
    set_tracker(5, 0, 0, 1);
    data = '0;
    data[15:0] = 16'h6261;
    slot = 0;

    for (int trial = 0; trial < 24; trial++) begin
      taken = hits_taken;
      writing = 1'b1;
      fork
        begin
          while (writing) begin
            put_beat(slot, data, 2, 1'b1, 1'b1, 1'b1);
            slot = (slot + 1) % SLOTS;
            step();
          end
        end
        begin
          repeat (trial) @(negedge clk);
          set_tracker(5, 3, 2, 2);
          writing = 1'b0;
        end
      join
      drain();
      if (hits_taken != taken) begin
        fail($sformatf("tracker 5 written %0d cycles into traffic: rule 5 fired %0d times", trial,
                       hits_taken - taken));
      end
      set_tracker(5, 0, 0, 1);
    end
  endtask

  // ring commands meeting a core reset

  bit header_sent = 1'b0;

  // A class table write whose handshake meets a core reset `offset` ring cycles after the node
  // took its header, `shift` core cycles later still, for `length` core cycles. The class table
  // keeps its contents through a core reset, so the entry may read as the earlier word only when
  // the write was refused.
  task automatic write_meets_reset(input int offset, input int shift, input int length);
    logic [31:0] older;
    logic [31:0] newer;
    logic [31:0] header;
    logic [31:0] answer;
    bit done;
    string where;
    older = 32'h1111_0003;
    newer = 32'h2222_0003;
    where = $sformatf("class write meeting a core reset %0d ring cycles and %0d core cycles after its header", offset,
                      shift);
    ring_write(SPACE_CLASS, 8'h5c, older);
    header = ring_header(1'b1, NODE, SPACE_CLASS, 8'h5c);
    header_sent = 1'b0;
    done = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_expect_nothing({"before a ", where});
        ring_put(1'b1, header);
        header_sent = 1'b1;
        ring_step();
        ring_put(1'b0, newer);
        ring_step();
        ring_wait(2, 2 * RING_TURNAROUND);
        if (ring_seen.size() < 2) begin
          fail($sformatf("%s: %0d words back", where, ring_seen.size()));
        end else begin
          if (ring_seen[0] == {1'b1, header | HEADER_DONE}) begin
            done = 1'b1;
          end else if (ring_seen[0] != {1'b1, header | HEADER_ERROR}) begin
            fail($sformatf("%s: header %0d %h", where, ring_seen[0][32], ring_seen[0][31:0]));
          end
          if (ring_seen[1][32]) begin
            fail({where, ": answered without its data word"});
          end else if (ring_seen[1][31:0] != newer) begin
            fail($sformatf("%s: answered with %s and data word %h, expected the word sent, %h", where,
                           done ? "done" : "error", ring_seen[1][31:0], newer));
          end
        end
        ring_seen.delete();
        ring_seen_edge.delete();
        ring_idle(RING_SPACING);
      end
      begin
        wait (header_sent);
        @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        repeat (shift) @(negedge clk);
        @(negedge clk);
        watching = 1'b0;
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    idle(8);
    ring_idle(4);
    @(negedge clk);
    reset_state();
    watching = 1'b1;
    ring_command(1'b0, NODE, SPACE_CLASS, 8'h5c, '0, 1'b0, answer);
    if (answer != newer && (done || answer != older)) begin
      fail($sformatf("%s: entry reads %h after %s, expected %h%s", where, answer, done ? "done" : "error", newer,
                     done ? "" : $sformatf(" or %h", older)));
    end
  endtask

  task automatic run_ring_resets();
    reset_both();
    read_matchers();
    for (int offset = 1; offset <= 12; offset++) begin
      for (int shift = 0; shift < 4; shift++) begin
        write_meets_reset(offset, shift, 2 + (offset + shift) % 4);
      end
    end
  endtask

  // A read of a register that the core reset leaves alone, with a core reset of two cycles
  // `delay` ns after the node took the data word. The steps of 0.4 ns sweep the reset across the
  // handshake, the acknowledge included.
  task automatic read_meets_reset(input real delay);
    logic [31:0] header;
    logic [31:0] sent;
    string where;
    where = $sformatf("read meeting a core reset %.1f ns after its data word", delay);
    header = ring_header(1'b0, NODE, SPACE_STATUS, 1);
    sent = 32'h5e00_0000 | 32'($rtoi(delay * 10.0));
    data_sent = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_expect_nothing({"before a ", where});
        ring_put(1'b1, header);
        ring_step();
        ring_put(1'b0, sent);
        data_sent = 1'b1;
        ring_step();
        ring_wait(2, 2 * RING_TURNAROUND);
        if (ring_seen.size() < 2) begin
          fail($sformatf("%s: %0d words back", where, ring_seen.size()));
        end else if (ring_seen[1][32]) begin
          fail({where, ": answered without its data word"});
        end else if (ring_seen[0] == {1'b1, header | HEADER_DONE}) begin
          if (ring_seen[1][31:0] != 32'(matchers)) begin
            fail($sformatf("%s: answered with done and data word %h, expected %h", where, ring_seen[1][31:0],
                           32'(matchers)));
          end
        end else if (ring_seen[0] == {1'b1, header | HEADER_ERROR}) begin
          if (ring_seen[1][31:0] != sent) begin
            fail($sformatf("%s: answered with error and data word %h, expected the word sent, %h", where,
                           ring_seen[1][31:0], sent));
          end
        end else begin
          fail($sformatf("%s: header %0d %h", where, ring_seen[0][32], ring_seen[0][31:0]));
        end
        ring_seen.delete();
        ring_seen_edge.delete();
        ring_idle(RING_SPACING);
      end
      begin
        wait (data_sent);
        @(posedge ring_clk);
        #(delay);
        watching = 1'b0;
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    idle(8);
    ring_idle(4);
    @(negedge clk);
    reset_state();
    watching = 1'b1;
  endtask

  task automatic run_reply_hold();
    reset_both();
    read_matchers();
    for (int trial = 0; trial < 60; trial++) begin
      read_meets_reset(4.0 + 0.4 * trial);
    end
    ring_read(SPACE_STATUS, 1, 32'(matchers), "MATCHERS after the reads that met a core reset");
  endtask

`ifdef ENGINE_PROBES
  // The ring side takes the core's reply flops as they stand once it sees the acknowledge, so
  // they must hold from its rise until the request is seen to fall, through a core reset too.
  // A netlist has none of these names, so the check is built only around the RTL.
  assert property (@(posedge clk) dut.u_ring.acknowledge && dut.u_ring.request_seen
                   |=> dut.u_ring.acknowledge && $stable(dut.u_ring.core_reply_error)
                       && $stable(dut.u_ring.core_reply_data))
    else fail($sformatf("ring node reply not held: acknowledge %b, error %b, data %h, a cycle before %b %b %h",
                        $sampled(dut.u_ring.acknowledge), $sampled(dut.u_ring.core_reply_error),
                        $sampled(dut.u_ring.core_reply_data), $past(dut.u_ring.acknowledge),
                        $past(dut.u_ring.core_reply_error), $past(dut.u_ring.core_reply_data)));
`endif

  // workload

  // Back-to-back 64-byte payloads, each of another resident flow, offered as fast as the credits
  // allow. A flow change after a run of two or more lane groups costs no cycle, so the window
  // may exceed the lane groups only by two cycles at its ends.
  task automatic run_workload();
    logic [7:0] symbols [8];
    logic [4:0] classes [8];
    logic [127:0] data;
    longint accepted [$];
    longint groups;
    longint window;
    real duty;
    reset_both();
    read_matchers();

    // symbols in classes 0 to 6, the first and fifth in class 8 too, and byte 0 in none
    for (int k = 0; k < 7; k++) begin
      symbols[k] = 8'h61 + 8'(k);
      ring_write(SPACE_CLASS, int'(symbols[k]), (32'd1 << k) | (k % 4 == 0 ? 32'h100 : 32'h0));
    end
    symbols[7] = 8'h00;
    ring_write(SPACE_CLASS, 0, 32'h0);

    classes = '{5'd0, 5'd1, 5'd2, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0};
    set_matcher(0, 3, classes, 1'b1);
    classes = '{5'd3, 5'd4, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0};
    set_matcher(1, 2, classes, 1'b1);
    classes = '{5'd8, 5'd5, 5'd6, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0};
    set_matcher(2, 3, classes, 1'b1);
    set_tracker(0, 64, 0, 1);
    set_tracker(1, 200, 1, 2);
    set_tracker(2, 32766, 2, 0);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int packet = 0; packet < 2 * SLOTS; packet++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int b = 0; b < 16; b++) begin
          data[8*b +: 8] = symbols[random_word() % 8];
        end
        put_beat(packet % SLOTS, data, 16, beat == 0, beat == 3, 1'b0);
        accepted.push_back(cycle);
        step();
      end
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain();

    // lane groups after eight warm-up beats, over the cycles from the warm-up beat to the last
    groups = 4 * longint'(accepted.size() - 9);
    window = accepted[accepted.size() - 1] - accepted[8];
    duty = 100.0 * real'(groups) / real'(window);
    $display("duty: %0d lane groups in %0d cycles, %.1f%%", groups, window, duty);
    if (window > groups + 2) begin
      fail($sformatf("%0d lane groups of 64-byte payloads took %0d cycles", groups, window));
    end
    $display("FIGURE engine_duty_pct %.1f", duty);
  endtask

  initial begin
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "victims";
    end
    case (test_name)
      "workload": watchdog = 20000;
      "resets": watchdog = 200000;
      "victims": watchdog = 400000;
      "lru": watchdog = 200000;
      "patterns": watchdog = 400000;
      "limits": watchdog = 200000;
      "ring_node": watchdog = 100000;
      "drop_count": watchdog = 400000;
      "victim_answer": watchdog = 20000;
      "tracker_writes": watchdog = 100000;
      "ring_resets": watchdog = 200000;
      "reply_hold": watchdog = 100000;
      default: watchdog = 1000;
    endcase
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "victims": run_victims();
      "lru": run_lru();
      "patterns": run_patterns();
      "limits": run_limits();
      "ring_node": run_ring_node();
      "drop_count": run_drop_count();
      "victim_answer": run_victim_answer();
      "tracker_writes": run_tracker_writes();
      "ring_resets": run_ring_resets();
      "reply_hold": run_reply_hold();
      default: fail({"unknown test ", test_name});
    endcase
    idle(20);
    if (expected_hits.size() != 0) begin
      fail($sformatf("%0d expected hits never came", expected_hits.size()));
    end
    finish_run();
  end

endmodule
