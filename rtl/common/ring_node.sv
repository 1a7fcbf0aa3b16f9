module ring_node
  import dpi_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,
  input  logic        take_broadcast,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,
  output logic        reg_request,
  output logic        reg_write,
  output logic [1:0]  reg_space,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  // ring side state
  logic        expect_data;
  logic        swallow;
  logic        pass_open;
  logic [2:0]  pass_age;
  logic        active;
  logic        request;
  logic        request_due;
  logic        result_ready;
  logic        sending_data;
  logic        result_error;
  logic [15:0] dropped;

  // held command and result, kept through a ring reset
  logic [31:0] header_hold;
  logic [31:0] held_data;
  logic [31:0] result_data;

  // core side state
  logic        request_seen;
  logic        armed;
  logic        pending;
  logic        acknowledge;
  logic        core_reply_error;
  logic [31:0] core_reply_data;

  // crossings
  logic        acknowledge_seen;
  logic        core_running;

  // the synchronizers are never reset, so each side sees the other's true level right after its own reset
  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  synchronizer u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  synchronizer u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  // input flops
  logic        arrival_valid;
  logic        arrival_first;
  logic [31:0] arrival_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    arrival_first <= ring_in_first;
    arrival_data  <= ring_in_data;
  end

  // incoming word
  logic [2:0] word_node;
  logic       header_in;
  logic       data_in;
  logic       header_mine;
  logic       data_mine;
  logic       data_swallowed;
  logic       pass_word;
  logic       pass_now;
  logic       collide;
  logic       emit_header;

  assign word_node      = arrival_data[HDR_NODE_HI:HDR_NODE_LO];
  assign header_in      = arrival_valid && arrival_first;
  assign data_in        = arrival_valid && !arrival_first;
  assign header_mine    = header_in && (word_node == node_id || (take_broadcast && word_node == NODE_BROADCAST));
  assign data_mine      = data_in && expect_data;
  assign data_swallowed = data_in && !expect_data && swallow;
  assign pass_word      = arrival_valid && !header_mine && !data_mine && !data_swallowed;

  // the result goes out as two adjacent words; a word that would pass in the second slot is dropped
  assign emit_header = result_ready && !sending_data && !pass_word && !pass_open;
  assign collide     = sending_data && pass_word;
  assign pass_now    = pass_word && !sending_data;

  // held command decode
  logic        hold_write;
  logic [1:0]  hold_space;
  logic [15:0] hold_address;
  logic        broadcast_read;
  logic        local_status;
  logic        immediate;
  logic        immediate_error;
  logic [31:0] immediate_data;

  assign hold_write     = header_hold[HDR_WRITE];
  assign hold_space     = header_hold[HDR_SPACE_HI:HDR_SPACE_LO];
  assign hold_address   = header_hold[15:0];
  assign broadcast_read = header_hold[HDR_NODE_HI:HDR_NODE_LO] == NODE_BROADCAST && !hold_write;
  assign local_status   = hold_space == SPACE_STATUS && hold_address == 16'd0;

  assign immediate       = broadcast_read || local_status || !core_running;
  assign immediate_error = broadcast_read || !local_status || hold_write;
  assign immediate_data  = immediate_error ? arrival_data : {16'd0, dropped};

  // framing and drops
  logic drop_event;

  assign drop_event = (header_in && expect_data)
                   || (header_mine && active)
                   || (collide && arrival_first);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      swallow     <= 1'b0;
      pass_open   <= 1'b0;
      pass_age    <= '0;
      dropped     <= '0;
    end else begin
      if (header_in) begin
        expect_data <= header_mine && !active;
        swallow     <= (header_mine && active) || (collide && arrival_first);
      end else if (data_in) begin
        expect_data <= 1'b0;
        swallow     <= 1'b0;
      end

      // a passed header whose data word never comes stops holding back the result after a while
      if (pass_now && arrival_first) begin
        pass_open <= 1'b1;
        pass_age  <= '0;
      end else if (arrival_valid || pass_age == 3'd5) begin
        pass_open <= 1'b0;
      end else if (pass_open) begin
        pass_age <= pass_age + 3'd1;
      end

      if (drop_event && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && header_mine && !active) begin
      header_hold <= arrival_data;
    end
    if (ring_rst_n && data_mine) begin
      held_data <= arrival_data;
    end
  end

  // command and handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      active       <= 1'b0;
      request      <= 1'b0;
      request_due  <= 1'b0;
      result_ready <= 1'b0;
      sending_data <= 1'b0;
      result_error <= 1'b0;
    end else begin
      if (data_mine) begin
        active <= 1'b1;
        if (immediate) begin
          result_ready <= 1'b1;
          result_error <= immediate_error;
        end else begin
          request_due <= 1'b1;
        end
      end

      if (request_due && !core_running) begin
        request_due  <= 1'b0;
        result_ready <= 1'b1;
        result_error <= 1'b1;
      end else if (request_due && !acknowledge_seen) begin
        request_due <= 1'b0;
        request     <= 1'b1;
      end

      if (request && acknowledge_seen) begin
        request      <= 1'b0;
        result_ready <= 1'b1;
        result_error <= core_reply_error;
      end else if (request && !core_running) begin
        request      <= 1'b0;
        result_ready <= 1'b1;
        result_error <= 1'b1;
      end

      if (emit_header) begin
        result_ready <= 1'b0;
        sending_data <= 1'b1;
      end
      if (sending_data) begin
        sending_data <= 1'b0;
      end

      if (active && !data_mine && !request_due && !request && !result_ready && !sending_data && !acknowledge_seen) begin
        active <= 1'b0;
      end
    end
  end

  // an error reply carries the word that was sent, because node 7 passes it on to the later engines
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && data_mine && immediate) begin
      result_data <= immediate_data;
    end else if (ring_rst_n && request && acknowledge_seen) begin
      result_data <= (hold_write || core_reply_error) ? held_data : core_reply_data;
    end else if (ring_rst_n && !core_running && (request_due || request)) begin
      result_data <= held_data;
    end
  end

  // ring output; done and error are ORed into the header as it passes each node
  logic [31:0] result_header;

  always_comb begin
    result_header            = header_hold;
    result_header[HDR_ERROR] = header_hold[HDR_ERROR] || result_error;
    result_header[HDR_DONE]  = header_hold[HDR_DONE] || !result_error;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= pass_now || emit_header || sending_data;
      ring_out_first <= pass_now ? arrival_first : emit_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass_now) begin
      ring_out_data <= arrival_data;
    end else if (emit_header) begin
      ring_out_data <= result_header;
    end else begin
      ring_out_data <= result_data;
    end
  end

  // core side of the handshake
  always_ff @(posedge clk) begin
    // An acknowledge that the ring side may already act on stays up through a core reset, with
    // its reply, until the request falls, since the ring side samples them as held.
    if (!rst_n) begin
      armed       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= acknowledge && request_seen;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      if (pending) begin
        if (reg_ack) begin
          pending     <= 1'b0;
          acknowledge <= 1'b1;
        end
      end else if (acknowledge) begin
        if (!request_seen) begin
          acknowledge <= 1'b0;
        end
      end else if (request_seen) begin
        // a request still raised from before this core reset is answered with an error and not carried out
        if (armed) begin
          reg_request <= 1'b1;
          pending     <= 1'b1;
        end else begin
          acknowledge <= 1'b1;
        end
      end else begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && reg_ack) begin
      core_reply_error <= reg_error;
      core_reply_data  <= reg_read_data;
    end else if (!pending && !acknowledge && request_seen && !armed) begin
      core_reply_error <= 1'b1;
    end
  end

  assign reg_write      = hold_write;
  assign reg_space      = hold_space;
  assign reg_address    = hold_address;
  assign reg_write_data = held_data;

endmodule
