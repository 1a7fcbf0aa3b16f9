module dpi_cluster_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int HIT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 32768;
  localparam int QUEUE_DEPTH = 1024;
  localparam int FLOWS = 512;
  localparam int SCAN_CHAINS = 46;
  localparam int MAX_ERRORS = 10;

  // pl_ready must stay low for the synchronizer, the port stage and the table pass, and is
  // allowed 4 more cycles to rise before the bench calls the port stuck
  localparam longint RESET_QUIET = 3 + 256;
  localparam longint RESET_GRACE = 4;

  // A core reset passes a two-flop synchronizer and the port flops, so transfers may still
  // complete on the first four rising edges after rst_n falls
  localparam int RESET_OPEN_EDGES = 4;

  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_RING = 8'h03;
  localparam logic [7:0] OP_RING_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_RING = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_HIT_READY = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0A;
  localparam logic [7:0] OP_DUTY = 8'h0B;
  localparam logic [7:0] OP_MARK = 8'h0C;
  localparam logic [7:0] OP_PACE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [2:0] CHECK_NONE = 3'd0;
  localparam logic [2:0] CHECK_EXACT = 3'd1;
  localparam logic [2:0] CHECK_ALTERNATIVE = 3'd2;
  localparam logic [2:0] CHECK_RANGE = 3'd3;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // the ports are undefined at power-up until the first reset has reached them
  bit released_once = 1'b0;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real sample_ns;
  real ring_low_ns;
  real ring_high_ns;
  real ring_sample_ns;
  real rise_ns;
  longint cycle;
  longint ring_edge;
  int reset_edges;
  longint fall_cycle;
  int release_after;

  // ports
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
  logic ring_in_valid;
  logic ring_in_first;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cases
  logic [255:0] stim [STIM_DEPTH];
  logic [127:0] expected [HIT_DEPTH];
  string test_name;
  string case_base;
  int seed;
  longint watchdog;

  // hit bookkeeping
  int flow_next [FLOWS];
  int flow_end [FLOWS];
  int epoch;
  int epoch_taken;
  int hits_taken;
  int hits_lost;
  longint last_order [4];
  longint max_latency;
  bit latency_seen;

  // beats
  longint accept_cycle [BEAT_DEPTH];
  logic [3:0] beat_set [BEAT_DEPTH];
  logic [3:0] beat_bytes [BEAT_DEPTH];
  int beats_sent;
  longint release_cycle;
  bit duty_figure;
  real duty_lowest;

  // hit port
  logic [1:0] ready_mode;
  int ready_percent;
  logic [31:0] lfsr;

  // ring
  int ring_queue [QUEUE_DEPTH];
  int ring_head;
  int ring_tail;
  int expect_index [QUEUE_DEPTH];
  longint expect_sent [QUEUE_DEPTH];
  int expect_head;
  int expect_tail;
  bit ring_busy;
  longint ring_release_edge;
  longint last_header;

  int errors;
  int edge_faults;
  bit finished;

  // reporting

  // the calling process stops here, because the simulator ends only once every process waits
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("hits taken %0d, lost to core reset %0d, beats %0d, cycles %0d", hits_taken,
               hits_lost, beats_sent, cycle);
      if (edge_faults > 1) begin
        $display("ERROR: pl_ready or hit_valid changed away from a rising edge of clk %0d times",
                 edge_faults);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    wait (!finished);
  endtask

  task automatic fail(input string message);
    if (finished) begin
      wait (!finished);
    end
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    sample_ns = clk_low_ns - 0.05;
    rise_ns = 0.0;
    forever begin
      #(clk_low_ns);
      rise_ns = $realtime;
      clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ring_clk runs at 3.999 ns with its first rising edge at 3.300 ns. With clk at 909 ps, its
  // rising edges then never fall on one of clk, so every simulator resolves the ring
  // synchronizers alike and gives the same cycle counts.
  initial begin
    ring_clk = 1'b0;
    ring_low_ns = 1.999;
    ring_high_ns = 2.0;
    ring_sample_ns = ring_low_ns - 0.05;
    #1.301;
    forever begin
      #(ring_low_ns) ring_clk = 1'b1;
      #(ring_high_ns) ring_clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog > 0 && cycle > watchdog) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
  end

  initial ring_edge = 0;
  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  // expected hits

  function automatic int entry_epoch(input int index);
    return int'(expected[index][111:104]);
  endfunction

  task automatic load_case();
    int last_flow;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < HIT_DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh({case_base, ".stim.hex"}, stim);
    $readmemh({case_base, ".hits.hex"}, expected);
    if (stim[0][255:248] != OP_HEADER) begin
      fail({"no stimulus in ", case_base, ".stim.hex"});
      finish_run();
    end
    watchdog = longint'(stim[0][31:0]);
    for (int f = 0; f < FLOWS; f++) begin
      flow_next[f] = 0;
      flow_end[f] = 0;
    end
    last_flow = -1;
    for (int i = 0; i < HIT_DEPTH && expected[i][127]; i++) begin
      int flow;
      flow = int'(expected[i][8:0]);
      if (flow != last_flow) begin
        if (flow < last_flow) begin
          fail("expected hits are not sorted by flow");
        end
        flow_next[flow] = i;
        last_flow = flow;
      end
      flow_end[flow] = i + 1;
    end
  endtask

  task automatic skip_epoch();
    for (int f = 0; f < FLOWS; f++) begin
      while (flow_next[f] < flow_end[f] && entry_epoch(flow_next[f]) < epoch) begin
        flow_next[f]++;
        hits_lost++;
      end
    end
    for (int e = 0; e < 4; e++) begin
      last_order[e] = -1;
    end
    epoch_taken = 0;
  endtask

  task automatic take_hit(input logic [8:0] flow, input logic [3:0] rule, input logic [31:0] offset);
    int index;
    logic [127:0] entry;
    longint latency;
    longint order;
    int beat;
    longint lane;
    longint swap;
    int engine;
    index = flow_next[flow];
    if (index >= flow_end[flow] || entry_epoch(index) != epoch) begin
      fail($sformatf("extra hit: flow %0d rule %0d offset %0d", flow, rule, offset));
      return;
    end
    entry = expected[index];
    beat = int'(entry[95:80]);
    lane = longint'(entry[99:96]);
    swap = longint'(entry[119:112]);
    engine = int'(entry[103:102]);
    if (rule != entry[12:9] || offset < entry[47:16] || offset > entry[79:48]) begin
      if (entry[47:16] == entry[79:48]) begin
        fail($sformatf("flow %0d: hit rule %0d offset %0d, expected rule %0d offset %0d",
                       flow, rule, offset, entry[12:9], entry[47:16]));
      end else begin
        fail($sformatf("flow %0d: hit rule %0d offset %0d, expected rule %0d offset %0d to %0d",
                       flow, rule, offset, entry[12:9], entry[47:16], entry[79:48]));
      end
    end
    if (entry[100]) begin
      latency = cycle + 1 - accept_cycle[beat];
      if (latency != 9 + lane / 4 + swap) begin
        fail($sformatf("flow %0d offset %0d: hit %0d cycles after its beat, expected %0d",
                       flow, offset, latency, 9 + lane / 4 + swap));
      end
      if (swap == 0 && (!latency_seen || latency > max_latency)) begin
        max_latency = latency;
        latency_seen = 1'b1;
      end
    end
    if (entry[101]) begin
      order = (longint'(beat) << 8) | (longint'(lane) << 4) | longint'(rule);
      if (order <= last_order[engine]) begin
        fail($sformatf("engine %0d: hit of flow %0d offset %0d left ahead of an earlier lane group",
                       engine, flow, offset));
      end
      last_order[engine] = order;
    end
    flow_next[flow] = index + 1;
    epoch_taken++;
    hits_taken++;
  endtask

  task automatic report_missing();
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_next[f] < flow_end[f]) begin
        fail($sformatf("missing hit: flow %0d rule %0d offset %0d (%0d of this flow missing)", f,
                       expected[flow_next[f]][12:9], expected[flow_next[f]][47:16],
                       flow_end[f] - flow_next[f]));
      end
    end
  endtask

  // hit port and reset checks, sampled just before each rising edge

  function automatic logic next_ready();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    case (ready_mode)
      2'd1: return ~hit_ready;
      2'd2: return (lfsr % 100) < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  initial begin : hit_monitor
    logic stalled;
    logic [44:0] held;
    stalled = 1'b0;
    held = '0;
    hit_ready = 1'b1;
    forever begin
      @(negedge clk);
      hit_ready = next_ready();
      #(sample_ns);
      if (!rst_n && reset_edges >= RESET_OPEN_EDGES) begin
        if (hit_valid !== 1'b0 || pl_ready !== 1'b0) begin
          fail($sformatf("pl_ready %b, hit_valid %b at the edge %0d after rst_n fell", pl_ready,
                         hit_valid, reset_edges + 1));
        end
        stalled = 1'b0;
      end else if (!rst_n || cycle + 1 - fall_cycle <= RESET_OPEN_EDGES) begin
        // a hit taken on these edges belongs to the traffic before the reset, even where a
        // short reset has already ended
        if (pl_ready === 1'b1 && pl_valid) begin
          $display("cycle %0d: a beat was taken on edge %0d after rst_n fell", cycle + 1,
                   cycle + 1 - fall_cycle);
        end
        if (hit_valid === 1'b1 && hit_ready && released_once) begin
          take_hit(hit_flow, hit_rule, hit_offset);
        end
        stalled = 1'b0;
      end else begin
        if (cycle + 1 - release_cycle <= RESET_QUIET && pl_ready !== 1'b0) begin
          fail($sformatf("pl_ready high %0d cycles after rst_n rose", cycle + 1 - release_cycle));
        end
        if ($isunknown({pl_ready, hit_valid})) begin
          fail("pl_ready or hit_valid unknown after reset");
        end
        if (stalled && (hit_valid !== 1'b1 || {hit_flow, hit_rule, hit_offset} !== held)) begin
          fail("hit changed while hit_valid was high and hit_ready low");
        end
        if (hit_valid && hit_ready) begin
          take_hit(hit_flow, hit_rule, hit_offset);
        end
        stalled = hit_valid && !hit_ready;
        held = {hit_flow, hit_rule, hit_offset};
      end
    end
  end

  always @(posedge rst_n) begin
    released_once = 1'b1;
  end

  initial reset_edges = 0;
  initial fall_cycle = -1000;
  always @(negedge rst_n) begin
    reset_edges = 0;
    fall_cycle = cycle;
  end

  // a short core reset rises on the falling edge of clk after its last low edge
  initial release_after = 0;
  always @(negedge clk) begin
    if (!rst_n && release_after > 0 && reset_edges >= release_after) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      release_after = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // The neighbours sample pl_ready and hit_valid with their own flops on clk, so both may change
  // only with a rising edge, never at a reset that falls inside the period. After the first such
  // change the others are only counted, so that the rest of the run is still checked.
  always @(pl_ready or hit_valid) begin
    if ($realtime > 0.0 && $realtime != rise_ns) begin
      if (edge_faults == 0) begin
        fail($sformatf("pl_ready %b, hit_valid %b changed %0.3f ns after the last rising edge of clk",
                       pl_ready, hit_valid, $realtime - rise_ns));
      end
      edge_faults++;
    end
  end

  // ring driver: words change on the falling edge of ring_clk

  initial begin : ring_driver
    int data_left;
    int reset_left;
    int delay_left;
    bit delay_started;
    logic [31:0] data_word;
    logic [255:0] op;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    ring_busy = 1'b0;
    data_left = 0;
    reset_left = 0;
    delay_left = 0;
    delay_started = 1'b0;
    data_word = '0;
    last_header = -1000;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    forever begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = '0;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          ring_rst_n = 1'b1;
          ring_release_edge = ring_edge;
        end
      end
      if (reset_left == 0 && data_left > 0) begin
        data_left--;
        if (data_left == 0) begin
          ring_in_valid = 1'b1;
          ring_in_data = data_word;
        end
      end else if (reset_left == 0 && ring_head != ring_tail) begin
        op = stim[ring_queue[ring_head % QUEUE_DEPTH]];
        if (op[255:248] == OP_RING_RESET) begin
          if (!delay_started) begin
            delay_left = int'(op[31:16]);
            delay_started = 1'b1;
          end
          if (delay_left > 0) begin
            delay_left--;
          end else begin
            #0.7;
            ring_rst_n = 1'b0;
            reset_left = int'(op[15:0]);
            delay_started = 1'b0;
            ring_head++;
          end
        end else if (op[195:188] != 0 ? ring_edge + 1 - ring_release_edge >= longint'(op[195:188])
                                      : ring_edge + 1 - last_header >= longint'(op[183:168])) begin
          if (op[195:188] != 0 && ring_edge + 1 - ring_release_edge != longint'(op[195:188])) begin
            fail("ring command after ring reset sent late");
          end
          ring_in_valid = 1'b1;
          ring_in_first = 1'b1;
          ring_in_data = op[31:0];
          last_header = ring_edge + 1;
          if (!op[165]) begin
            data_word = op[63:32];
            data_left = int'(op[187:184]);
          end
          if (!op[163]) begin
            expect_index[expect_tail % QUEUE_DEPTH] = ring_queue[ring_head % QUEUE_DEPTH];
            expect_sent[expect_tail % QUEUE_DEPTH] = ring_edge + 1;
            expect_tail++;
          end
          ring_head++;
        end
      end
      ring_busy = data_left > 0 || reset_left > 0 || delay_started;
    end
  end

  // ring monitor: responses in order, each within its deadline

  function automatic longint ring_deadline(input logic [255:0] op);
    if (!op[166]) begin
      return 400;
    end
    return op[167] ? 60 : 30;
  endfunction

  // Bit 196 of a command lets a reset that catches it in flight answer with error instead of done.
  // A write to node 7 ORs the engines' answers, so it may carry both.
  function automatic bit header_expected(input logic [31:0] header, input logic [255:0] op);
    if (op[196] && op[167]) begin
      return (header | 32'h0C00_0000) == (op[95:64] | 32'h0C00_0000) && (header[27] || header[26]);
    end
    if (op[196]) begin
      return (header | 32'h0C00_0000) == (op[95:64] | 32'h0C00_0000) && (header[27] ^ header[26]);
    end
    return header == op[95:64];
  endfunction

  initial begin : ring_monitor
    logic [255:0] op;
    bit want_data;
    logic [255:0] answered;
    longint now;
    want_data = 1'b0;
    answered = '0;
    expect_head = 0;
    forever begin
      @(negedge ring_clk);
      #(ring_sample_ns);
      now = ring_edge + 1;
      if (!ring_rst_n) begin
        want_data = 1'b0;
        continue;
      end
      while (expect_head != expect_tail
             && now - expect_sent[expect_head % QUEUE_DEPTH]
                > ring_deadline(stim[expect_index[expect_head % QUEUE_DEPTH]])) begin
        op = stim[expect_index[expect_head % QUEUE_DEPTH]];
        if (!op[164]) begin
          fail($sformatf("no response to ring command %h %h within %0d ring cycles", op[31:0],
                         op[63:32], ring_deadline(op)));
        end
        expect_head++;
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_out_first) begin
          while (expect_head != expect_tail
                 && stim[expect_index[expect_head % QUEUE_DEPTH]][164]
                 && !header_expected(ring_out_data, stim[expect_index[expect_head % QUEUE_DEPTH]])) begin
            expect_head++;
          end
          if (expect_head == expect_tail) begin
            fail($sformatf("ring header %h with no command outstanding", ring_out_data));
            want_data = 1'b0;
          end else begin
            answered = stim[expect_index[expect_head % QUEUE_DEPTH]];
            if (!header_expected(ring_out_data, answered)) begin
              fail($sformatf("ring command %h: response header %h, expected %h", answered[31:0],
                             ring_out_data, answered[95:64]));
            end
            expect_head++;
            want_data = 1'b1;
          end
        end else if (want_data) begin
          want_data = 1'b0;
          case (answered[162:160])
            CHECK_EXACT: begin
              if (ring_out_data != answered[127:96]) begin
                fail($sformatf("ring command %h: data %h, expected %h", answered[31:0], ring_out_data,
                               answered[127:96]));
              end
            end
            CHECK_ALTERNATIVE: begin
              if (ring_out_data != answered[127:96] && ring_out_data != answered[159:128]) begin
                fail($sformatf("ring command %h: data %h, expected %h or %h", answered[31:0],
                               ring_out_data, answered[127:96], answered[159:128]));
              end
            end
            CHECK_RANGE: begin
              if (ring_out_data < answered[127:96] || ring_out_data > answered[159:128]) begin
                fail($sformatf("ring command %h: data %0d, expected %0d to %0d", answered[31:0],
                               ring_out_data, answered[127:96], answered[159:128]));
              end
            end
            default: begin
            end
          endcase
        end else begin
          fail($sformatf("ring data word %h with no header", ring_out_data));
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  // sequencer: payload words change on the falling edge of clk

  task automatic drive_idle();
    pl_valid = 1'b0;
    pl_data = '0;
    pl_flow = '0;
    pl_sop = 1'b0;
    pl_eop = 1'b0;
    pl_bytes = 4'd15;
    pl_close = 1'b0;
  endtask

  task automatic drive_beat(input logic [255:0] op);
    pl_valid = 1'b1;
    pl_data = op[127:0];
    pl_flow = op[136:128];
    pl_sop = op[137];
    pl_eop = op[138];
    pl_bytes = op[142:139];
    pl_close = op[143];
  endtask

  task automatic send_beat(input logic [255:0] op);
    longint offered;
    bit taken;
    for (int i = 0; i < int'(op[159:144]); i++) begin
      drive_idle();
      @(negedge clk);
    end
    drive_beat(op);
    offered = cycle;
    taken = 1'b0;
    while (!taken) begin
      #(sample_ns);
      if (pl_ready === 1'b1) begin
        taken = 1'b1;
        accept_cycle[beats_sent] = cycle + 1;
        beat_set[beats_sent] = op[163:160];
        beat_bytes[beats_sent] = op[142:139];
        if (release_cycle > 0 && cycle + 1 - release_cycle > RESET_QUIET + RESET_GRACE
            && offered <= release_cycle) begin
          fail($sformatf("pl_ready first rose %0d cycles after rst_n", cycle + 1 - release_cycle));
        end
        beats_sent++;
      end
      @(negedge clk);
      if (!taken && cycle - offered > 20000) begin
        fail($sformatf("beat %0d of flow %0d not taken in 20000 cycles", beats_sent, op[136:128]));
        finish_run();
      end
    end
    drive_idle();
  endtask

  task automatic wait_until_ring_idle();
    longint started;
    started = cycle;
    while (ring_head != ring_tail || ring_busy || expect_head != expect_tail) begin
      @(negedge clk);
      if (cycle - started > 40000) begin
        fail("ring did not go idle");
        finish_run();
      end
    end
  endtask

  task automatic drain(input int count, input longint timeout);
    longint started;
    started = cycle;
    while (epoch_taken < count) begin
      @(negedge clk);
      if (cycle - started > timeout) begin
        fail($sformatf("%0d of %0d hits taken after %0d cycles", epoch_taken, count, timeout));
        report_missing();
        finish_run();
      end
    end
  endtask

  // duty of one measurement set: lane groups of its beats after the warm-up beat, over the
  // cycles between the acceptance of the warm-up beat and of its last beat
  task automatic measure_duty(input logic [255:0] op);
    int set;
    int warm_up;
    int seen;
    longint first;
    longint last;
    longint groups;
    longint window;
    real duty;
    set = int'(op[3:0]);
    warm_up = int'(op[55:48]);
    seen = 0;
    groups = 0;
    first = 0;
    last = 0;
    for (int b = 0; b < beats_sent; b++) begin
      if (int'(beat_set[b]) == set) begin
        if (seen == warm_up) begin
          first = accept_cycle[b];
        end else if (seen > warm_up) begin
          groups += longint'(beat_bytes[b]) / 4 + 1;
          last = accept_cycle[b];
        end
        seen++;
      end
    end
    window = last - first;
    if (seen <= warm_up + 1 || window <= 0) begin
      fail($sformatf("measurement set %0d has too few beats", set));
      return;
    end
    duty = 100.0 * real'(groups) / real'(window);
    $display("duty set %0d: %0d lane groups in %0d cycles, %.1f%%", set, groups, window, duty);
    if (op[47:16] != 0 && window > longint'(op[47:16])) begin
      fail($sformatf("set %0d took %0d cycles for %0d lane groups, the flow-change rule allows %0d",
                     set, window, groups, op[47:16]));
    end
    if (op[4]) begin
      if (!duty_figure || duty < duty_lowest) begin
        duty_lowest = duty;
      end
      duty_figure = 1'b1;
    end
  endtask

  // pace of one measurement set: cycles between the acceptance of the warm-up beat and of its
  // last beat, against the most that the case allows
  task automatic measure_pace(input logic [255:0] op);
    int set;
    int warm_up;
    int seen;
    longint first;
    longint last;
    longint window;
    real pace;
    set = int'(op[3:0]);
    warm_up = int'(op[55:48]);
    seen = 0;
    first = 0;
    last = 0;
    for (int b = 0; b < beats_sent; b++) begin
      if (int'(beat_set[b]) == set) begin
        if (seen == warm_up) begin
          first = accept_cycle[b];
        end else if (seen > warm_up) begin
          last = accept_cycle[b];
        end
        seen++;
      end
    end
    window = last - first;
    if (seen <= warm_up + 1 || window <= 0) begin
      fail($sformatf("measurement set %0d has too few beats", set));
      return;
    end
    pace = real'(window) / real'(seen - warm_up - 1);
    $display("pace set %0d: %0d beats in %0d cycles, %.1f cycles a beat", set, seen - warm_up - 1,
             window, pace);
    if (window > longint'(op[47:16])) begin
      fail($sformatf("set %0d took %0d cycles for %0d beats (%.1f a beat), the swap rule allows %0d",
                     set, window, seen - warm_up - 1, pace, op[47:16]));
    end
  endtask

  // rst_n falls the given time before a rising edge, with the beat offered from the falling
  // edge before, or from the fall itself when that comes in the high phase. It stays low until
  // the release operation, or for the given number of rising edges.
  task automatic reset_core(input logic [255:0] op);
    real before_ns;
    real delay_ns;

    // placed after the header of the last ring command was taken
    if (op[202]) begin
      wait (ring_head == ring_tail);
      wait (ring_edge >= last_header + longint'(op[239:232]));
      @(negedge clk);
      repeat (int'(op[247:240])) @(negedge clk);
      $display("cycle %0d: rst_n falls %0d ring and %0d core cycles after a ring header, for %0d edges",
               cycle + 1, op[239:232], op[247:240], op[231:224]);
    end

    before_ns = real'(op[223:208]) / 1000.0;
    delay_ns = clk_low_ns - before_ns;
    if (delay_ns < 0.0) begin
      delay_ns += period_ns;
    end
    if (op[200] && before_ns <= clk_low_ns) begin
      drive_beat(op);
    end
    #(delay_ns);
    if (op[200] && before_ns > clk_low_ns) begin
      drive_beat(op);
    end
    if (op[201] && (pl_ready !== 1'b1 || hit_valid !== 1'b1)) begin
      fail($sformatf("pl_ready %b, hit_valid %b as rst_n falls, where this case needs both high",
                     pl_ready, hit_valid));
    end
    rst_n = 1'b0;
    release_after = int'(op[231:224]);
    @(posedge clk);
    @(negedge clk);
    drive_idle();
    repeat (RESET_OPEN_EDGES - 1) @(posedge clk);
    epoch++;
    skip_epoch();
    @(negedge clk);
  endtask

  initial begin : sequencer
    logic [255:0] op;
    int index;
    errors = 0;
    edge_faults = 0;
    finished = 1'b0;
    epoch = 0;
    epoch_taken = 0;
    hits_taken = 0;
    hits_lost = 0;
    max_latency = 0;
    latency_seen = 1'b0;
    beats_sent = 0;
    duty_figure = 1'b0;
    duty_lowest = 0.0;
    ready_mode = 2'd0;
    ready_percent = 100;
    ring_head = 0;
    ring_tail = 0;
    expect_tail = 0;
    watchdog = 0;
    release_cycle = 0;
    for (int e = 0; e < 4; e++) begin
      last_order[e] = -1;
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      case_base = $sformatf("tests/cases/%s_s%0d", test_name, seed);
    end else begin
      seed = 1;
      case_base = $sformatf("tests/cases/%s", test_name);
    end
    lfsr = 32'h2545_f491 ^ seed;
    load_case();
    $display("run %s from %s", test_name, case_base);

    // power-up reset of both domains
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (RESET_QUIET + 40) @(negedge clk);

    index = 1;
    forever begin
      op = stim[index];
      case (op[255:248])
        OP_BEAT: begin
          send_beat(op);
        end
        OP_RING, OP_RING_RESET: begin
          ring_queue[ring_tail % QUEUE_DEPTH] = index;
          ring_tail++;
        end
        OP_WAIT: begin
          repeat (int'(op[31:0])) @(negedge clk);
        end
        OP_WAIT_RING: begin
          wait_until_ring_idle();
        end
        OP_DRAIN: begin
          drain(int'(op[31:0]), longint'(op[63:32]));
        end
        OP_HIT_READY: begin
          ready_mode = op[1:0];
          ready_percent = int'(op[15:8]);
        end
        OP_CORE_RESET: begin
          reset_core(op);
        end
        OP_CORE_RELEASE: begin
          rst_n = 1'b1;
          release_cycle = cycle;
        end
        OP_DUTY: begin
          measure_duty(op);
        end
        OP_PACE: begin
          measure_pace(op);
        end
        OP_MARK: begin
          if (op[0]) begin
            $display("FIGURE workload_start_ns %0.1f", $realtime);
          end else begin
            $display("FIGURE workload_end_ns %0.1f", $realtime);
          end
        end
        OP_END: begin
          wait_until_ring_idle();
          repeat (40) @(negedge clk);
          report_missing();
          if (latency_seen) begin
            $display("FIGURE max_latency_cycles %0d", max_latency);
          end
          if (duty_figure) begin
            $display("FIGURE engine_duty_pct %.1f", duty_lowest);
          end
          finish_run();
        end
        default: begin
          fail($sformatf("unknown operation %h at %0d", op[255:248], index));
          finish_run();
        end
      endcase
      index++;
    end
  end

endmodule
