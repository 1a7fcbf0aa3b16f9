module engine_registers
  import dpi_pkg::*;
#(
  parameter int MATCHERS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          reg_request,
  input  logic                          reg_write,
  input  logic [1:0]                    reg_space,
  input  logic [15:0]                   reg_address,
  input  logic [31:0]                   reg_write_data,
  output logic                          reg_ack,
  output logic                          reg_error,
  output logic [31:0]                   reg_read_data,

  output logic                          table_access,
  output logic                          table_write,
  output logic [7:0]                    table_address,
  output logic [31:0]                   table_data,
  input  logic [31:0]                   table_read_data,

  output logic [MATCHERS-1:0][7:0][4:0] pattern_classes,
  output logic [MATCHERS-1:0][2:0]      pattern_last,
  output logic [MATCHERS-1:0]           pattern_enable,
  output logic [TRACKERS-1:0][TRACKER_BITS-1:0]             limits,
  output logic [15:0][5:0]              matcher_a,
  output logic [15:0][5:0]              matcher_b
);

  // entry q of a rotated pattern is position (last - q) mod 8, so the same map turns it back
  function automatic logic [7:0][4:0] rotate(input logic [7:0][4:0] classes, input logic [2:0] last);
    for (int entry = 0; entry < 8; entry++) begin
      rotate[entry] = classes[3'(last - 3'(entry))];
    end
  endfunction

  // address decode
  logic       matcher_hit;
  logic [5:0] matcher_index;
  logic       tracker_hit;
  logic [3:0] tracker_index;
  logic       table_hit;
  logic       count_hit;
  logic       space_ok;

  assign matcher_hit   = reg_address[15:1] < 15'(MATCHERS);
  assign matcher_index = reg_address[6:1];
  assign tracker_hit   = reg_address[15:4] == 12'd0;
  assign tracker_index = reg_address[3:0];
  assign table_hit     = reg_address[15:8] == 8'd0;
  assign count_hit     = reg_address == 16'd1 && !reg_write;

  always_comb begin
    case (reg_space)
      SPACE_CLASS:   space_ok = table_hit;
      SPACE_MATCHER: space_ok = matcher_hit;
      SPACE_TRACKER: space_ok = tracker_hit;
      default:       space_ok = count_hit;
    endcase
  end

  // matcher patterns
  logic [MATCHERS-1:0][43:0] pattern_word;
  logic [43:0]               pattern_selected;
  logic [7:0][4:0]           positions;
  logic [7:0][4:0]           written_positions;
  logic [2:0]                written_last;
  logic                      written_enable;
  logic [43:0]               pattern_next;
  logic [31:0]               pattern_read;

  assign pattern_selected = matcher_hit ? pattern_word[matcher_index] : 44'd0;
  assign positions        = rotate(pattern_selected[39:0], pattern_selected[42:40]);

  always_comb begin
    written_positions = positions;
    written_last      = pattern_selected[42:40];
    written_enable    = pattern_selected[43];
    if (reg_address[0]) begin
      written_positions[7:6] = reg_write_data[9:0];
      written_last           = reg_write_data[12:10];
      written_enable         = reg_write_data[13];
    end else begin
      written_positions[5:0] = reg_write_data[29:0];
    end
  end

  assign pattern_next = {written_enable, written_last, rotate(written_positions, written_last)};
  assign pattern_read = reg_address[0] ? {18'd0, pattern_selected[43:40], positions[7:6]} : {2'd0, positions[5:0]};

  for (genvar matcher = 0; matcher < MATCHERS; matcher++) begin : g_pattern
    logic        pattern_clock;
    logic        load;
    logic [43:0] word;

    assign load = reg_request && reg_write && reg_space == SPACE_MATCHER && matcher_hit && matcher_index == 6'(matcher);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pattern_clock)
    );

    always_ff @(posedge pattern_clock) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= pattern_next;
      end
    end

    assign pattern_word[matcher]    = word;
    assign pattern_classes[matcher] = word[39:0];
    assign pattern_last[matcher]    = word[42:40];
    assign pattern_enable[matcher]  = word[43];
  end

  // tracker configuration: limit, matcher A, matcher B
  logic [15:0][26:0] tracker_word;

  // The matchers take A and B in E2 and the tracker takes the limit in E3, so the limit is
  // written a cycle after A and B, and every lane group sees one value of the whole register.
  // The ring node holds the write data until its command ends.
  for (genvar tracker = 0; tracker < 16; tracker++) begin : g_tracker
    logic        select_clock;
    logic        limit_clock;
    logic        load;
    logic        load_limit;
    logic [11:0] select;
    logic [14:0] limit;

    assign load = reg_request && reg_write && reg_space == SPACE_TRACKER && tracker_hit && tracker_index == 4'(tracker);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_limit <= 1'b0;
      end else begin
        load_limit <= load;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (select_clock)
    );

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (load_limit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clock)
    );

    always_ff @(posedge select_clock) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= reg_write_data[26:15];
      end
    end

    always_ff @(posedge limit_clock) begin
      if (!rst_n) begin
        limit <= '0;
      end else begin
        limit <= reg_write_data[14:0];
      end
    end

    assign tracker_word[tracker] = {select, limit};
    assign limits[tracker]       = limit;
    assign matcher_a[tracker]    = select[5:0];
    assign matcher_b[tracker]    = select[11:6];
  end

  // command sequence; class table accesses take one cycle in which no lane group issues
  logic table_wait;

  assign table_write   = reg_write;
  assign table_address = reg_address[7:0];
  assign table_data    = reg_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      reg_error    <= 1'b0;
      table_access <= 1'b0;
      table_wait   <= 1'b0;
    end else begin
      reg_ack      <= 1'b0;
      reg_error    <= 1'b0;
      table_access <= 1'b0;
      table_wait   <= 1'b0;
      if (reg_request) begin
        if (!space_ok) begin
          reg_ack   <= 1'b1;
          reg_error <= 1'b1;
        end else if (reg_space == SPACE_CLASS) begin
          table_access <= 1'b1;
        end else begin
          reg_ack <= 1'b1;
        end
      end
      if (table_access) begin
        reg_ack    <= reg_write;
        table_wait <= !reg_write;
      end
      if (table_wait) begin
        reg_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request && !reg_write) begin
      case (reg_space)
        SPACE_MATCHER: reg_read_data <= pattern_read;
        SPACE_TRACKER: reg_read_data <= {5'd0, tracker_word[tracker_index]};
        default:       reg_read_data <= 32'(MATCHERS);
      endcase
    end else if (table_wait) begin
      reg_read_data <= table_read_data;
    end
  end

endmodule
