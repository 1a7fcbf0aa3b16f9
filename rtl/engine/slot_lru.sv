module slot_lru
  import dpi_pkg::*;
#(
  parameter int PINS = 21
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ctx_cmd_valid,
  input  logic [1:0]           ctx_cmd_op,
  input  logic [5:0]           ctx_cmd_slot,
  output logic                 ctx_victim_valid,
  output logic [5:0]           ctx_victim_slot,

  output logic                 swap_request,
  output logic [5:0]           swap_slot,

  input  logic                 arrival_start,
  input  logic [5:0]           arrival_slot,
  input  logic                 beat_valid,
  input  logic [5:0]           beat_slot,
  input  logic [63:0]          empty,
  input  logic [PINS-1:0]      pin_held,
  input  logic [PINS-1:0][5:0] pin_slot
);

  // command register
  logic       command_valid;
  logic [1:0] command_op;
  logic [5:0] command_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ctx_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op   <= ctx_cmd_op;
    command_slot <= ctx_cmd_slot;
  end

  assign swap_request = command_valid && command_op == CTX_SWAP;
  assign swap_slot    = command_slot;

  // ages count touches of other slots since this one's last touch, saturating at 63
  logic [63:0]      refusing;
  logic [63:0]      touched;
  logic [63:0][5:0] age;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      refusing[slot] = command_valid && command_op == CTX_TOUCH && command_slot == 6'(slot);
      touched[slot]  = (arrival_start && arrival_slot == 6'(slot))
                    || (command_valid && command_op == CTX_SWAP && command_slot == 6'(slot))
                    || refusing[slot];
    end
  end

  // slot k starts at age k, so an idle engine names slot 63 first
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (!rst_n) begin
        age[slot] <= 6'(slot);
      end else if (touched[slot]) begin
        age[slot] <= 6'd0;
      end else if (touched != 64'd0 && age[slot] != 6'd63) begin
        age[slot] <= age[slot] + 6'd1;
      end
    end
  end

  // slots with a beat, a context save or a hit in the engine, and the beat taken now
  logic [63:0] pinned;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      logic hold;
      hold = beat_valid && beat_slot == 6'(slot);
      for (int pin = 0; pin < PINS; pin++) begin
        hold = hold || (pin_held[pin] && pin_slot[pin] == 6'(slot));
      end
      if (!rst_n) begin
        pinned[slot] <= 1'b0;
      end else begin
        pinned[slot] <= hold;
      end
    end
  end

  // An empty slot that the cluster refused loses its preference over used slots until the engine
  // next holds it, because a touch alone can't move it below them and it would be named again.
  logic [63:0] refused;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (!rst_n || pinned[slot]) begin
        refused[slot] <= 1'b0;
      end else if (refusing[slot]) begin
        refused[slot] <= 1'b1;
      end
    end
  end

  // search in two steps, each a tree of three levels: best of each eight slots, then best of the eight winners
  function automatic logic [13:0] best_of_eight(input logic [7:0][7:0] ranks, input logic [7:0][5:0] slots);
    logic [3:0][13:0] pairs;
    logic [1:0][13:0] quads;
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = ranks[2 * pair + 1] > ranks[2 * pair] ? {ranks[2 * pair + 1], slots[2 * pair + 1]}
                                                           : {ranks[2 * pair], slots[2 * pair]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = pairs[2 * quad + 1][13:6] > pairs[2 * quad][13:6] ? pairs[2 * quad + 1] : pairs[2 * quad];
    end
    return quads[1][13:6] > quads[0][13:6] ? quads[1] : quads[0];
  endfunction

  logic [63:0][7:0] rank;
  logic [7:0][13:0] group_best;
  logic [7:0][7:0]  group_rank;
  logic [7:0][2:0]  group_member;
  logic [7:0][5:0]  group_slot;
  logic [5:0]       candidate;

  // The ranks see this cycle's touches as already made, so that a command 0 sent right after a
  // command 1 is answered without the slot that the cluster has just refused.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      rank[slot] = {!pinned[slot], empty[slot] && !refused[slot] && !refusing[slot], touched[slot] ? 6'd0 : age[slot]};
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [7:0][5:0] slots;
      for (int member = 0; member < 8; member++) begin
        slots[member] = 6'(8 * group + member);
      end
      group_best[group] = best_of_eight(rank[8 * group +: 8], slots);
    end
  end

  // only the place within the group is registered, because the group number is the index
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_rank[group]   <= group_best[group][13:6];
      group_member[group] <= group_best[group][2:0];
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_slot[group] = {3'(group), group_member[group]};
    end
  end

  assign candidate = 6'(best_of_eight(group_rank, group_slot));

  // The search lags the pins by two registers, so each group's winner is checked against the
  // slots held now and the beat taken at this edge, beside the last step of the search. A
  // winner that clashes is asked for again once the search has seen the new pin.
  logic [7:0] group_clash;
  logic       clash;
  logic       asking;
  logic       wanted;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_clash[group] = beat_valid && beat_slot == group_slot[group];
      for (int pin = 0; pin < PINS; pin++) begin
        group_clash[group] = group_clash[group] || (pin_held[pin] && pin_slot[pin] == group_slot[group]);
      end
    end
  end

  assign clash  = group_clash[candidate[5:3]];
  assign asking = (command_valid && command_op == CTX_VICTIM) || wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted           <= 1'b0;
      ctx_victim_valid <= 1'b0;
    end else begin
      wanted           <= asking && clash;
      ctx_victim_valid <= asking && !clash;
    end
  end

  always_ff @(posedge clk) begin
    if (asking) begin
      ctx_victim_slot <= candidate;
    end
  end

endmodule
