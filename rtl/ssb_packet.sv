// Packet unit

module ssb_packet #(
  parameter int LANES = 4
) (
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic        pkt_rst_raw_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_first,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_first,
  input  logic        pkt_out_ready,
  output logic [2:0]  reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [2:0]  reg_grant,
  input  logic [31:0] reg_rdata0,
  input  logic [31:0] reg_rdata1,
  input  logic [31:0] reg_rdata2,
  output logic        ref_write,
  output logic [7:0]  ref_addr,
  output logic [31:0] ref_wdata,
  input  logic        result_valid,
  input  logic        result_first,
  input  logic [31:0] result_data,
  output logic        result_ready,
  input  logic [15:0] drop_count,
  input  logic [15:0] saturation_count,
  input  logic        reference_loaded,
  input  logic        timeline_armed,
  input  logic        timing_lost,
  input  logic        pass_running,
  input  logic [7:0]  valid_flags,
  input  logic [15:0] refused_count
);

  // Packet types
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_REFERENCE = 4'd3;
  localparam logic [3:0] TYPE_DETECT = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;
  localparam logic [3:0] TYPE_READ_REPLY = 4'd9;
  localparam logic [3:0] TYPE_STATUS_REPLY = 4'd10;

  // Correlator addresses used only by this unit
  localparam logic [7:0] ADDRESS_LOAD_OPEN = 8'h80;
  localparam logic [7:0] ADDRESS_LOAD_CLOSE = 8'h81;
  localparam logic [7:0] ADDRESS_DETECT = 8'h82;

  // Parser states
  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_PAYLOAD,
    PARSE_REQUEST,
    PARSE_REFERENCE,
    PARSE_CLOSE
  } parse_state_t;

  // Register requests
  typedef enum logic [2:0] {
    REQUEST_WRITE,
    REQUEST_READ,
    REQUEST_OPEN,
    REQUEST_CLOSE,
    REQUEST_DETECT
  } request_kind_t;

  // Transmit queue writers
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_REPLY,
    OWNER_RESULT
  } owner_t;

  // Resets
  logic core_caught_pkt_n;
  logic port_rst_n;
  logic link_raw_n;
  logic link_caught_n;
  logic link_up;
  logic link_up_1;
  logic link_up_2;
  logic pkt_reset_seen;
  logic pkt_side_up;
  logic core_side_up;
  logic pkt_side_rst_n;
  logic core_side_rst_n;

  // Port registers
  logic        in_ready;
  logic        in_port_ready;
  logic        port_up;
  logic        in_take;
  logic        in_toggle;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_clock;
  logic        out_valid;
  logic        out_port_valid;
  logic        out_load;
  logic        out_toggle;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_clock;

  // Input queue
  logic        in_seen;
  logic        in_push;
  logic [32:0] input_queue [4];
  logic [3:0]  input_load;
  logic [1:0]  input_write;
  logic [1:0]  input_read;
  logic [2:0]  input_count;
  logic [2:0]  input_count_next;
  logic        input_room;
  logic        input_pop;
  logic        head_valid;
  logic [32:0] head;
  logic        head_first;
  logic [31:0] head_data;

  // Header fields
  logic [3:0]  head_type;
  logic [3:0]  head_unit;
  logic [7:0]  head_address;
  logic [15:0] head_length;
  logic        register_exists;
  logic        header_write;
  logic        header_read;
  logic        header_reference;
  logic        header_detect;
  logic        header_status;
  logic        header_error;

  // Parser
  parse_state_t  parse_state;
  request_kind_t request_kind;
  logic [1:0]    request_unit;
  logic          granted;
  logic [31:0]   read_data;
  logic          load_open;
  logic [7:0]    reference_index;
  logic [15:0]   error_count;
  logic          error_seen;
  logic          status_take;
  logic          request_step;
  logic          request_clock;
  logic          reference_step;
  logic          reference_clock;

  // Replies
  logic        reply_busy;
  logic        reply_status;
  logic [1:0]  reply_unit;
  logic [7:0]  reply_address;
  logic [31:0] reply_data;
  logic [1:0]  reply_index;
  logic        reply_last;
  logic [31:0] reply_word;
  logic        read_reply;
  logic        reply_step;
  logic        reply_clock;

  // Transmit queue
  owner_t      owner;
  logic        running;
  logic [2:0]  result_remaining;
  logic        result_take;
  logic        reply_push;
  logic        tx_push;
  logic [32:0] tx_word;
  logic [32:0] tx_queue [4];
  logic [3:0]  tx_load;
  logic [1:0]  tx_write;
  logic [1:0]  tx_read;
  logic [2:0]  tx_count;
  logic        tx_room;
  logic        out_seen;
  logic        tx_pop;
  logic        next_valid;
  logic [32:0] next_word;

  // Clear the pkt_clk port flops asynchronously with either reset pin
  ssb_reset_sync u_core_reset_catch (
    .clk      (pkt_clk),
    .rst_n_in (core_rst_raw_n),
    .test_mode(test_mode),
    .rst_n_out(core_caught_pkt_n)
  );

  assign port_rst_n = pkt_rst_n & core_caught_pkt_n;

  // Derive both link ends from one core_clk synchronizer
  assign link_raw_n = pkt_rst_raw_n & core_rst_raw_n;

  ssb_reset_sync u_link_reset_catch (
    .clk      (clk),
    .rst_n_in (link_raw_n),
    .test_mode(test_mode),
    .rst_n_out(link_caught_n)
  );

  ssb_sync u_link_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (link_caught_n),
    .data_out(link_up)
  );

  always_ff @(posedge clk) begin
    link_up_1 <= link_up;
    link_up_2 <= link_up_1;
  end

  // Note that the pkt end has been through its reset since the link reset
  // began. pkt_clk can be stopped for the whole link reset, so the pkt end
  // is then held in reset from here until a pkt edge has seen it.
  always_ff @(posedge clk) begin
    if (!pkt_side_up) begin
      pkt_reset_seen <= 1'b1;
    end else if (!link_up) begin
      pkt_reset_seen <= 1'b0;
    end
  end

  // Reset the pkt_clk link flops on a pkt_clk edge, never at a time unrelated
  // to core_clk, because their outputs feed core_clk logic. The link_up_1
  // term stretches a reset to two core cycles so that a pkt edge sees it.
  // The core end enters reset no later and leaves it no earlier than the
  // pkt end.
  always_ff @(posedge pkt_clk) begin
    pkt_side_up <= link_up & link_up_1 & pkt_reset_seen;
  end

  // Clear the core end's flag with the core reset too, since after a core
  // reset with core_clk stopped, the core reset can end before link_up falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_side_up <= 1'b0;
    end else begin
      core_side_up <= link_up & link_up_1 & link_up_2 & pkt_reset_seen & pkt_side_up;
    end
  end

  assign pkt_side_rst_n = pkt_side_up | test_mode;
  assign core_side_rst_n = rst_n & (core_side_up | test_mode);

  // Mark the port out of reset a pkt edge after either pin rises
  always_ff @(posedge pkt_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_up <= 1'b0;
    end else begin
      port_up <= 1'b1;
    end
  end

  // Packet-in port
  // Take a word only while both copies of ready are high, since the port's
  // copy clears at once with either pin
  assign in_take = pkt_in_valid & in_ready & in_port_ready;

  always_ff @(posedge pkt_clk or negedge pkt_side_rst_n) begin
    if (!pkt_side_rst_n) begin
      in_ready  <= 1'b0;
      in_toggle <= 1'b0;
    end else begin
      in_ready <= input_room;
      if (in_take) begin
        in_toggle <= ~in_toggle;
      end
    end
  end

  ssb_clock_gate u_in_gate (
    .clk        (pkt_clk),
    .enable     (in_take),
    .test_enable(test_enable),
    .gated_clk  (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data  <= pkt_in_data;
    in_first <= pkt_in_first;
  end

  // Drive the port's ready from a copy that either reset pin clears at once
  always_ff @(posedge pkt_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_port_ready <= 1'b0;
    end else begin
      in_port_ready <= input_room;
    end
  end

  assign pkt_in_ready = in_port_ready;

  // Packet-out port. Load no word until the port is out of reset, so that
  // none leaves while pkt_out_valid is held low.
  assign out_load = next_valid & port_up & (~out_valid | pkt_out_ready);

  always_ff @(posedge pkt_clk or negedge pkt_side_rst_n) begin
    if (!pkt_side_rst_n) begin
      out_valid  <= 1'b0;
      out_toggle <= 1'b0;
    end else if (out_load) begin
      out_valid  <= 1'b1;
      out_toggle <= ~out_toggle;
    end else if (pkt_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  ssb_clock_gate u_out_gate (
    .clk        (pkt_clk),
    .enable     (out_load),
    .test_enable(test_enable),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock or negedge pkt_side_rst_n) begin
    if (!pkt_side_rst_n) begin
      out_data  <= 32'd0;
      out_first <= 1'b0;
    end else begin
      out_data  <= next_word[31:0];
      out_first <= next_word[32];
    end
  end

  always_ff @(posedge pkt_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_port_valid <= 1'b0;
    end else if (out_load) begin
      out_port_valid <= 1'b1;
    end else if (pkt_out_ready) begin
      out_port_valid <= 1'b0;
    end
  end

  assign pkt_out_valid = out_port_valid;
  assign pkt_out_data = out_data;
  assign pkt_out_first = out_first;

  // Push each new packet-in word once. in_toggle changes on a pkt edge and
  // is seen on the next core edge.
  assign in_push = in_toggle ^ in_seen;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      in_seen <= 1'b0;
    end else begin
      in_seen <= in_toggle;
    end
  end

  // Input queue
  for (genvar n = 0; n < 4; n++) begin : u_input_entry
    logic        entry_clock;
    logic [32:0] entry;

    assign input_load[n] = in_push & (input_write == 2'(n));

    ssb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (input_load[n]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {in_first, in_data};
    end

    assign input_queue[n] = entry;
  end

  assign input_count_next = input_count + {2'd0, in_push} - {2'd0, input_pop};

  // Offer ready only with room for two more words, the one that may be
  // taken at the next pkt edge and the one after
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      input_write <= 2'd0;
      input_read  <= 2'd0;
      input_count <= 3'd0;
      input_room  <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_room  <= (input_count_next <= 3'd2);
      if (in_push) begin
        input_write <= input_write + 2'd1;
      end
      if (input_pop) begin
        input_read <= input_read + 2'd1;
      end
    end
  end

  assign head_valid = (input_count != 3'd0);
  assign head = input_queue[input_read];
  assign head_first = head[32];
  assign head_data = head[31:0];

  // Decode the header at the head of the queue
  assign head_type = head_data[31:28];
  assign head_unit = head_data[27:24];
  assign head_address = head_data[23:16];
  assign head_length = head_data[15:0];

  always_comb begin
    case (head_unit)
      4'd0: register_exists = (head_address <= 8'h12) || (head_address >= 8'h18 && head_address <= 8'h1f);
      4'd1: register_exists = (head_address <= 8'h02) || (head_address >= 8'h08 && head_address <= 8'h0f);
      4'd2: register_exists = (head_address <= 8'h02);
      default: register_exists = 1'b0;
    endcase
  end

  assign header_write = (head_type == TYPE_WRITE) && (head_length == 16'd1) && register_exists;
  assign header_read = (head_type == TYPE_READ) && (head_length == 16'd0) && register_exists;
  assign header_reference = (head_type == TYPE_REFERENCE) && (head_length == 16'd256);
  assign header_detect = (head_type == TYPE_DETECT) && (head_length == 16'd0);
  assign header_status = (head_type == TYPE_STATUS) && (head_length == 16'd0);
  assign header_error = ~(header_write | header_read | header_reference | header_detect | header_status);

  // Take words from the queue
  always_comb begin
    input_pop   = 1'b0;
    error_seen  = 1'b0;
    status_take = 1'b0;
    case (parse_state)
      PARSE_IDLE: begin
        // Hold each header while a reply is queued, so that a status reply
        // counts only the errors of the packets before it
        if (head_valid && !load_open) begin
          if (!head_first) begin
            input_pop = 1'b1;
          end else if (!reply_busy) begin
            input_pop   = 1'b1;
            error_seen  = header_error;
            status_take = header_status;
          end
        end
      end
      PARSE_PAYLOAD: begin
        if (head_valid) begin
          input_pop  = ~head_first;
          error_seen = head_first;
        end
      end
      PARSE_REFERENCE: begin
        if (head_valid) begin
          input_pop  = ~head_first;
          error_seen = head_first;
        end
      end
      default: begin
        input_pop = 1'b0;
      end
    endcase
  end

  assign granted = |(reg_req & reg_grant);

  always_comb begin
    case (request_unit)
      2'd0: read_data = reg_rdata0;
      2'd1: read_data = reg_rdata1;
      default: read_data = reg_rdata2;
    endcase
  end

  // Open the request gate for every step that can write the request fields
  // or the error count. Header decode stays out of the enable.
  assign request_step = ((parse_state == PARSE_IDLE) & (load_open | (head_valid & head_first)))
                      | ((parse_state == PARSE_PAYLOAD) & head_valid)
                      | ((parse_state == PARSE_REFERENCE) & head_valid & head_first)
                      | (parse_state == PARSE_CLOSE);

  ssb_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_step),
    .test_enable(test_enable),
    .gated_clk  (request_clock)
  );

  // Open the reference gate for reference words and the load's open request
  assign reference_step = ((parse_state == PARSE_REFERENCE) & head_valid & ~head_first)
                        | ((parse_state == PARSE_REQUEST) & (request_kind == REQUEST_OPEN));

  ssb_clock_gate u_reference_gate (
    .clk        (clk),
    .enable     (reference_step),
    .test_enable(test_enable),
    .gated_clk  (reference_clock)
  );

  // Step the parser and the register requests
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      parse_state <= PARSE_IDLE;
      reg_req     <= 3'd0;
      ref_write   <= 1'b0;
    end else begin
      ref_write <= 1'b0;
      case (parse_state)
        PARSE_IDLE: begin
          if (load_open) begin
            reg_req     <= 3'b100;
            parse_state <= PARSE_REQUEST;
          end else if (head_valid && head_first && !header_error && !reply_busy) begin
            if (header_write) begin
              parse_state <= PARSE_PAYLOAD;
            end else if (header_read) begin
              reg_req     <= 3'b001 << head_unit[1:0];
              parse_state <= PARSE_REQUEST;
            end else if (header_reference || header_detect) begin
              reg_req     <= 3'b100;
              parse_state <= PARSE_REQUEST;
            end
          end
        end
        PARSE_PAYLOAD: begin
          if (head_valid) begin
            if (head_first) begin
              parse_state <= PARSE_IDLE;
            end else begin
              reg_req     <= 3'b001 << request_unit;
              parse_state <= PARSE_REQUEST;
            end
          end
        end
        PARSE_REQUEST: begin
          if (granted) begin
            reg_req <= 3'd0;
            case (request_kind)
              REQUEST_OPEN: begin
                parse_state <= PARSE_REFERENCE;
              end
              default: begin
                parse_state <= PARSE_IDLE;
              end
            endcase
          end
        end
        PARSE_REFERENCE: begin
          if (head_valid) begin
            if (head_first) begin
              reg_req     <= 3'b100;
              parse_state <= PARSE_REQUEST;
            end else begin
              ref_write <= 1'b1;
              if (reference_index == 8'd255) begin
                parse_state <= PARSE_CLOSE;
              end
            end
          end
        end
        PARSE_CLOSE: begin
          reg_req     <= 3'b100;
          parse_state <= PARSE_REQUEST;
        end
        default: begin
          parse_state <= PARSE_IDLE;
        end
      endcase
    end
  end

  // Load the request fields
  always_ff @(posedge request_clock or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      request_kind <= REQUEST_WRITE;
      request_unit <= 2'd0;
      reg_write    <= 1'b0;
      reg_addr     <= 8'd0;
      reg_wdata    <= 32'd0;
    end else begin
      case (parse_state)
        PARSE_IDLE: begin
          if (load_open) begin
            // Close a load that a pkt reset left open
            request_kind <= REQUEST_CLOSE;
            request_unit <= 2'd2;
            reg_write    <= 1'b1;
            reg_addr     <= ADDRESS_LOAD_CLOSE;
            reg_wdata    <= 32'd0;
          end else if (head_valid && head_first && !header_error && !reply_busy) begin
            request_unit <= head_unit[1:0];
            reg_addr     <= head_address;
            if (header_write) begin
              request_kind <= REQUEST_WRITE;
              reg_write    <= 1'b1;
            end else if (header_read) begin
              request_kind <= REQUEST_READ;
              reg_write    <= 1'b0;
              reg_wdata    <= 32'd0;
            end else if (header_reference) begin
              request_kind <= REQUEST_OPEN;
              request_unit <= 2'd2;
              reg_write    <= 1'b1;
              reg_addr     <= ADDRESS_LOAD_OPEN;
              reg_wdata    <= 32'd0;
            end else if (header_detect) begin
              request_kind <= REQUEST_DETECT;
              request_unit <= 2'd2;
              reg_write    <= 1'b1;
              reg_addr     <= ADDRESS_DETECT;
              reg_wdata    <= {24'd0, head_address};
            end
          end
        end
        PARSE_PAYLOAD: begin
          if (head_valid && !head_first) begin
            reg_wdata <= head_data;
          end
        end
        PARSE_REFERENCE: begin
          if (head_valid && head_first) begin
            // End an early header's load as abandoned
            request_kind <= REQUEST_CLOSE;
            request_unit <= 2'd2;
            reg_write    <= 1'b1;
            reg_addr     <= ADDRESS_LOAD_CLOSE;
            reg_wdata    <= 32'd0;
          end
        end
        PARSE_CLOSE: begin
          // Close a complete load one cycle after its last word
          request_kind <= REQUEST_CLOSE;
          request_unit <= 2'd2;
          reg_write    <= 1'b1;
          reg_addr     <= ADDRESS_LOAD_CLOSE;
          reg_wdata    <= 32'd1;
        end
      endcase
    end
  end

  // Load the reference write and its index
  always_ff @(posedge reference_clock or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      ref_addr        <= 8'd0;
      ref_wdata       <= 32'd0;
      reference_index <= 8'd0;
    end else if (parse_state == PARSE_REQUEST && granted && request_kind == REQUEST_OPEN) begin
      reference_index <= 8'd0;
    end else if (parse_state == PARSE_REFERENCE && head_valid && !head_first) begin
      ref_addr        <= reference_index;
      ref_wdata       <= head_data;
      reference_index <= reference_index + 8'd1;
    end
  end

  // Track the correlator's load through pkt resets, which leave the
  // correlator running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open <= 1'b0;
    end else if (parse_state == PARSE_REQUEST && granted && request_kind == REQUEST_OPEN) begin
      load_open <= 1'b1;
    end else if (parse_state == PARSE_REQUEST && granted && request_kind == REQUEST_CLOSE) begin
      load_open <= 1'b0;
    end
  end

  // Count packet errors, saturating
  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if (error_seen && error_count != 16'hffff) begin
      error_count <= error_count + 16'd1;
    end
  end

  // Hold one reply until it is queued
  assign read_reply = (parse_state == PARSE_REQUEST) && granted && (request_kind == REQUEST_READ);

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      reply_busy <= 1'b0;
    end else if (read_reply || status_take) begin
      reply_busy <= 1'b1;
    end else if (reply_push && reply_last) begin
      reply_busy <= 1'b0;
    end
  end

  // Open the reply gate while a read waits for its grant or a header is at
  // the head, a superset of the status header
  assign reply_step = ((parse_state == PARSE_REQUEST) & (request_kind == REQUEST_READ))
                    | ((parse_state == PARSE_IDLE) & head_valid & head_first);

  ssb_clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (reply_step),
    .test_enable(test_enable),
    .gated_clk  (reply_clock)
  );

  always_ff @(posedge reply_clock or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      reply_status  <= 1'b0;
      reply_unit    <= 2'd0;
      reply_address <= 8'd0;
      reply_data    <= 32'd0;
    end else if (read_reply) begin
      reply_status  <= 1'b0;
      reply_unit    <= request_unit;
      reply_address <= reg_addr;
      reply_data    <= read_data;
    end else if (status_take) begin
      reply_status  <= 1'b1;
      reply_unit    <= 2'd0;
      reply_address <= 8'd0;
    end
  end

  // Build reply words
  assign reply_last = reply_status ? (reply_index == 2'd3) : (reply_index == 2'd1);

  always_comb begin
    case (reply_index)
      2'd0: begin
        if (reply_status) begin
          reply_word = {TYPE_STATUS_REPLY, 4'd0, 8'd0, 16'd3};
        end else begin
          reply_word = {TYPE_READ_REPLY, 2'd0, reply_unit, reply_address, 16'd1};
        end
      end
      2'd1: begin
        if (reply_status) begin
          reply_word = {saturation_count, drop_count};
        end else begin
          reply_word = reply_data;
        end
      end
      2'd2: reply_word = {8'd0, 4'(LANES), 4'd0, valid_flags, 4'd0, pass_running, timing_lost, timeline_armed, reference_loaded};
      default: reply_word = {refused_count, error_count};
    endcase
  end

  // Queue whole packets from one writer at a time
  assign reply_push = running & tx_room & reply_busy & (owner != OWNER_RESULT);
  assign result_ready = running & tx_room & ((owner == OWNER_RESULT) | ((owner == OWNER_NONE) & ~reply_busy));
  assign result_take = result_valid & result_ready;
  assign tx_push = reply_push | (result_take & (owner == OWNER_RESULT || result_first));
  assign tx_word = reply_push ? {reply_index == 2'd0, reply_word} : {result_first, result_data};

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      running          <= 1'b0;
      owner            <= OWNER_NONE;
      reply_index      <= 2'd0;
      result_remaining <= 3'd0;
    end else begin
      running <= 1'b1;
      if (reply_push) begin
        if (reply_last) begin
          owner       <= OWNER_NONE;
          reply_index <= 2'd0;
        end else begin
          owner       <= OWNER_REPLY;
          reply_index <= reply_index + 2'd1;
        end
      end else if (result_take) begin
        // Drop the tail of a result packet cut by a pkt reset
        if (result_first) begin
          result_remaining <= result_data[2:0];
          if (result_data[2:0] != 3'd0) begin
            owner <= OWNER_RESULT;
          end
        end else if (owner == OWNER_RESULT) begin
          result_remaining <= result_remaining - 3'd1;
          if (result_remaining == 3'd1) begin
            owner <= OWNER_NONE;
          end
        end
      end
    end
  end

  // Transmit queue
  for (genvar n = 0; n < 4; n++) begin : u_tx_entry
    logic        entry_clock;
    logic [32:0] entry;

    assign tx_load[n] = tx_push & (tx_write == 2'(n));

    ssb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (tx_load[n]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= tx_word;
    end

    assign tx_queue[n] = entry;
  end

  assign tx_room = (tx_count != 3'd4);
  assign tx_pop = out_toggle ^ out_seen;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      tx_write <= 2'd0;
      tx_read  <= 2'd0;
      tx_count <= 3'd0;
      out_seen <= 1'b0;
    end else begin
      out_seen <= out_toggle;
      tx_count <= tx_count + {2'd0, tx_push} - {2'd0, tx_pop};
      if (tx_push) begin
        tx_write <= tx_write + 2'd1;
      end
      if (tx_pop) begin
        tx_read <= tx_read + 2'd1;
      end
    end
  end

  assign next_valid = (tx_count != 3'd0);
  assign next_word = tx_queue[tx_read];

endmodule
