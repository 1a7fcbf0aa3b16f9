`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = 1000;
  localparam int FLUSH = LONGEST + 24;
  localparam int PATTERN = 2 * FLUSH;
  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open. With scan_en high every scan flop takes SI,
  // and every clock gate passes the clock, so they can't reach a chain.
  `SCAN_TOP dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift at 100 MHz, in phase
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  always_comb ring_clk = clk;

  int length [CHAINS];
  logic flushed [CHAINS];
  logic sent [CHAINS][PATTERN];
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s", text);
  endtask

  // inputs change on the falling edge, outputs are read just before the rising one
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    scan_in = bits;
    #(PERIOD_NS / 2.0 - 0.1);
  endtask

  initial begin
    logic [31:0] lfsr [CHAINS];
    logic [CHAINS-1:0] bits;
    int cycle;
    int found;

    errors = 0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;

    // flush every chain with zeros
    for (cycle = 0; cycle < FLUSH; cycle++) begin
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = scan_out[chain];
      length[chain] = 0;
      if ($isunknown(scan_out[chain])) begin
        fail($sformatf("chain %0d: output is %b after %0d shifts of zeros", chain, scan_out[chain], FLUSH));
      end
    end

    // one marker bit, then zeros; its arrival gives the length
    for (cycle = 0; cycle < FLUSH; cycle++) begin
      shift(cycle == 0 ? '1 : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(flushed[chain]) && scan_out[chain] !== flushed[chain]) begin
          length[chain] = cycle;
          if ($isunknown(scan_out[chain])) begin
            fail($sformatf("chain %0d: output turns %b after %0d shifts", chain, scan_out[chain], cycle));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain])) begin
        continue;
      end
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: the marker never came out", chain));
      end else if (flushed[chain] !== 1'(length[chain] % 2)) begin
        fail($sformatf("chain %0d: %0d flops return zeros as %b, so the chain does not invert once a flop",
                       chain, length[chain], flushed[chain]));
      end
    end

    // a different pseudo-random stream on each chain, compared bit for bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'(chain) * 32'h9E37;
    end
    for (cycle = 0; cycle < PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
        sent[chain][cycle] = bits[chain];
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        found = length[chain];
        if (found > 0 && cycle >= found && scan_out[chain] !== (sent[chain][cycle - found] ^ 1'(found % 2))) begin
          fail($sformatf("chain %0d: shift %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                         sent[chain][cycle - found] ^ 1'(found % 2)));
          length[chain] = -1;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("CHAIN %0d %0d", chain, length[chain]);
      end else begin
        $display("CHAIN %0d broken", chain);
      end
      if (length[chain] > LONGEST) begin
        fail($sformatf("chain %0d: %0d flops, over %0d", chain, length[chain], LONGEST));
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan failures", errors);
    end
    $finish;
  end

endmodule
