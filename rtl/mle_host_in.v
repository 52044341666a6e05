module mle_host_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_enable,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tuser,

  input  wire         host_slot,
  output wire         host_write,
  output wire [7:0]   host_addr,
  output wire [383:0] host_data,

  output wire         coef_write,
  output wire [1:0]   coef_bank,
  output wire [7:0]   coef_addr,
  output wire [383:0] coef_data,

  output wire         token_valid,
  output wire         token_reject,
  input  wire         token_ready,
  input  wire         points_release,
  input  wire         engine_idle,

  output wire         coef_valid,
  output wire         points_rejected,
  output wire         coef_rejected
);

  localparam [383:0] PRIME = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;

  localparam [9:0] POINTS_LAST_ELEMENT = 10'd15;
  localparam [9:0] COEF_LAST_ELEMENT = 10'd815;

  localparam [2:0] ST_HEAD = 3'd0;
  localparam [2:0] ST_POINTS = 3'd1;
  localparam [2:0] ST_COEF = 3'd2;
  localparam [2:0] ST_DRAIN = 3'd3;
  localparam [2:0] ST_END = 3'd4;

  // two-entry port buffer
  reg [1:0]   entry_valid_q;
  reg [127:0] entry0_data_q;
  reg [127:0] entry1_data_q;
  reg [1:0]   entry_last_q;
  reg         entry_write_q;
  reg         entry_read_q;
  reg         entry_select_q;

  // s_axis_tready is a register of its own, so the port sees no logic
  reg         ready_q;

  // packet head, held at the port until it is granted
  reg         at_head_q;
  reg         head_granted_q;
  reg         peek_valid_q;
  reg         peek_user_q;

  // packet state
  reg [2:0]   state_q;
  reg         coef_packet_q;
  reg         bad_q;
  reg [2:0]   lane_open_q;
  reg [2:0]   lane_load_q;
  reg [2:0]   lane_next;
  reg [9:0]   element_q;
  reg [383:0] word_q;

  // element check
  reg         check_q;
  reg [2:0]   check_lane_q;
  reg         run_lt_q;

  // requests to the banks
  reg         write_pending_q;
  reg [7:0]   host_addr_q;
  reg         coef_write_q;
  reg [1:0]   coef_bank_q;
  reg [7:0]   coef_addr_q;

  // next-batch area, flag and events
  reg         area_full_q;
  reg         coef_valid_q;
  reg         points_rejected_q;
  reg         coef_rejected_q;

  // token queue
  reg [3:0]   token_reject_q;
  reg [1:0]   token_write_q;
  reg [1:0]   token_read_q;
  reg [2:0]   token_count_q;

  wire ready_open = ready_q & port_enable;
  wire accept = s_axis_tvalid & ready_open;

  wire [127:0] beat_data = entry_select_q ? entry1_data_q : entry0_data_q;
  wire beat_valid = |entry_valid_q;
  wire beat_last = entry_last_q[entry_read_q];

  wire in_head = state_q == ST_HEAD;
  wire in_points = state_q == ST_POINTS;
  wire in_coef = state_q == ST_COEF;
  wire in_drain = state_q == ST_DRAIN;
  wire in_end = state_q == ST_END;

  // lane_open_q is zero outside the element states and while a point waits
  // for its write, so it alone decides whether an element beat can be taken
  wire element_take = beat_valid & (|lane_open_q);
  wire beat_take = element_take | (beat_valid & in_drain);

  wire token_empty = token_count_q == 3'd0;
  wire token_full = token_count_q[2];
  wire token_pop = token_ready & ~token_empty;

  wire [9:0] last_element = coef_packet_q ? COEF_LAST_ELEMENT : POINTS_LAST_ELEMENT;
  wire element_end = lane_open_q[2];
  wire packet_end = element_end & (element_q == last_element);

  // the previous packet is done in ST_HEAD, so the port buffer is empty
  wire head_beat = in_head & peek_valid_q;
  wire head_coef = head_beat & peek_user_q & engine_idle & token_empty;
  wire head_points = head_beat & ~peek_user_q & ~token_full;
  wire head_open = head_coef | (head_points & coef_valid_q);

  wire commit = in_end & ~check_q & ~write_pending_q;
  wire token_push = commit & ~coef_packet_q;

  // a points packet may start while the area still holds the queued batch;
  // its first complete element then waits until the area is released
  wire write_open = write_pending_q & ~area_full_q;
  wire write_done = write_open & host_slot;

  wire length_bad = element_take & (beat_last ^ packet_end);

  // each third of the element is compared with its own third of p
  wire [3:0] lane0_lt;
  wire [3:0] lane0_eq;
  wire [3:0] lane1_lt;
  wire [3:0] lane1_eq;
  wire [3:0] lane2_lt;
  wire [3:0] lane2_eq;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_chunk
      assign lane0_lt[j] = word_q[32*j +: 32] < PRIME[32*j +: 32];
      assign lane0_eq[j] = word_q[32*j +: 32] == PRIME[32*j +: 32];
      assign lane1_lt[j] = word_q[128+32*j +: 32] < PRIME[128+32*j +: 32];
      assign lane1_eq[j] = word_q[128+32*j +: 32] == PRIME[128+32*j +: 32];
      assign lane2_lt[j] = word_q[256+32*j +: 32] < PRIME[256+32*j +: 32];
      assign lane2_eq[j] = word_q[256+32*j +: 32] == PRIME[256+32*j +: 32];
    end
  endgenerate

  wire [3:0] chunk_lt = ({4{check_lane_q[0]}} & lane0_lt) | ({4{check_lane_q[1]}} & lane1_lt) | ({4{check_lane_q[2]}} & lane2_lt);
  wire [3:0] chunk_eq = ({4{check_lane_q[0]}} & lane0_eq) | ({4{check_lane_q[1]}} & lane1_eq) | ({4{check_lane_q[2]}} & lane2_eq);

  wire beat_lt = chunk_lt[3] | (chunk_eq[3] & (chunk_lt[2] | (chunk_eq[2] & (chunk_lt[1] | (chunk_eq[1] & chunk_lt[0])))));
  wire beat_eq = &chunk_eq;
  wire run_lt = beat_lt | (beat_eq & ~check_lane_q[0] & run_lt_q);
  wire element_bad = check_q & check_lane_q[2] & ~run_lt;

  // port buffer and head grant, next state
  wire [1:0] entry_fill = {accept & entry_write_q, accept & ~entry_write_q};
  wire [1:0] entry_drain = {beat_take & entry_read_q, beat_take & ~entry_read_q};
  wire [1:0] entry_valid_next = (entry_valid_q | entry_fill) & ~entry_drain;
  wire at_head_next = accept ? s_axis_tlast : at_head_q;
  wire head_granted_next = ~accept & (head_granted_q | head_coef | head_points);
  wire ready_next = ~(entry_valid_next[0] & entry_valid_next[1]) & (~at_head_next | head_granted_next);

  // A packet's first beat stays at the port, with s_axis_tready low, until
  // its kind, sampled there, has been accepted in ST_HEAD.
  always @(posedge clk) begin
    if (!rst_n) begin
      at_head_q <= 1'b1;
      head_granted_q <= 1'b0;
      peek_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      at_head_q <= at_head_next;
      head_granted_q <= head_granted_next;
      peek_valid_q <= s_axis_tvalid & at_head_q & ~head_granted_q & port_enable;
      ready_q <= ready_next;
    end
  end

  always @(posedge clk) begin
    peek_user_q <= s_axis_tuser;
  end

  // port buffer; an empty entry follows the input so that its load enable
  // is a register, and the pointers pick the entry that is written or read
  always @(posedge clk) begin
    if (!entry_valid_q[0]) begin
      entry0_data_q <= s_axis_tdata;
      entry_last_q[0] <= s_axis_tlast;
    end
    if (!entry_valid_q[1]) begin
      entry1_data_q <= s_axis_tdata;
      entry_last_q[1] <= s_axis_tlast;
    end
  end

  // entry_select_q copies the read pointer for the 128 data selects only
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
      entry_write_q <= 1'b0;
      entry_read_q <= 1'b0;
      entry_select_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      if (accept) begin
        entry_write_q <= ~entry_write_q;
      end
      if (beat_take) begin
        entry_read_q <= ~entry_read_q;
        entry_select_q <= ~entry_read_q;
      end
    end
  end

  // packet state
  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_HEAD;
    end else begin
      case (state_q)
        ST_HEAD: begin
          if (head_coef) begin
            state_q <= ST_COEF;
          end else if (head_points) begin
            state_q <= coef_valid_q ? ST_POINTS : ST_DRAIN;
          end
        end
        ST_POINTS, ST_COEF: begin
          if (element_take) begin
            if (beat_last) begin
              state_q <= ST_END;
            end else if (packet_end) begin
              state_q <= ST_DRAIN;
            end
          end
        end
        ST_DRAIN: begin
          if (beat_take & beat_last) begin
            state_q <= ST_END;
          end
        end
        default: begin
          if (commit) begin
            state_q <= ST_HEAD;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_packet_q <= 1'b0;
      element_q <= 10'd0;
    end else if (head_coef | head_points) begin
      coef_packet_q <= head_coef;
      element_q <= 10'd0;
    end else if (element_take & element_end) begin
      element_q <= element_q + 10'd1;
    end
  end

  always @(*) begin
    lane_next = lane_open_q;
    if (head_open) begin
      lane_next = 3'b001;
    end else if (element_take) begin
      if (beat_last | packet_end) begin
        lane_next = 3'b000;
      end else if (element_end) begin
        lane_next = {2'b00, in_coef};
      end else begin
        lane_next = {lane_open_q[1:0], 1'b0};
      end
    end else if (in_points & write_done) begin
      lane_next = 3'b001;
    end
  end

  // lane_load_q is a copy that drives only the 384 lane enables, which keeps
  // their load off the control paths through lane_open_q
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_open_q <= 3'b000;
      lane_load_q <= 3'b000;
    end else begin
      lane_open_q <= lane_next;
      lane_load_q <= lane_next;
    end
  end

  // a points packet that meets a clear coefficient flag is drained and rejected
  always @(posedge clk) begin
    if (!rst_n) begin
      bad_q <= 1'b0;
    end else if (head_coef | head_points) begin
      bad_q <= head_points & ~coef_valid_q;
    end else if (length_bad | element_bad) begin
      bad_q <= 1'b1;
    end
  end

  // an open lane follows the port buffer until its beat is taken
  always @(posedge clk) begin
    if (lane_load_q[0]) begin
      word_q[127:0] <= beat_data;
    end
    if (lane_load_q[1]) begin
      word_q[255:128] <= beat_data;
    end
    if (lane_load_q[2]) begin
      word_q[383:256] <= beat_data;
    end
  end

  // element check, one cycle after the take, low third first
  always @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_lane_q <= 3'b000;
      run_lt_q <= 1'b0;
    end else begin
      check_q <= element_take;
      if (element_take) begin
        check_lane_q <= lane_open_q;
      end
      if (check_q) begin
        run_lt_q <= run_lt;
      end
    end
  end

  // a point element waits for a free area and the next S0 host cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (element_take & in_points & element_end) begin
      write_pending_q <= 1'b1;
    end else if (write_done) begin
      write_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_addr_q <= 8'd0;
      coef_bank_q <= 2'd0;
      coef_addr_q <= 8'd0;
    end else if (element_take & element_end) begin
      host_addr_q <= {element_q[3:2], 4'b1110, element_q[1:0]};
      coef_bank_q <= element_q[1:0];
      coef_addr_q <= element_q[9:2];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_write_q <= 1'b0;
    end else begin
      coef_write_q <= element_take & in_coef & element_end;
    end
  end

  // next-batch area and coefficient flag
  always @(posedge clk) begin
    if (!rst_n) begin
      area_full_q <= 1'b0;
    end else if (token_push & ~bad_q) begin
      area_full_q <= 1'b1;
    end else if (points_release) begin
      area_full_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
    end else if (head_coef) begin
      coef_valid_q <= 1'b0;
    end else if (commit & coef_packet_q) begin
      coef_valid_q <= ~bad_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      points_rejected_q <= 1'b0;
      coef_rejected_q <= 1'b0;
    end else begin
      points_rejected_q <= token_push & bad_q;
      coef_rejected_q <= commit & coef_packet_q & bad_q;
    end
  end

  // token queue
  always @(posedge clk) begin
    if (!rst_n) begin
      token_reject_q <= 4'd0;
      token_write_q <= 2'd0;
      token_read_q <= 2'd0;
    end else begin
      if (token_push) begin
        token_reject_q[token_write_q] <= bad_q;
        token_write_q <= token_write_q + 2'd1;
      end
      if (token_pop) begin
        token_read_q <= token_read_q + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      token_count_q <= 3'd0;
    end else if (token_push & ~token_pop) begin
      token_count_q <= token_count_q + 3'd1;
    end else if (token_pop & ~token_push) begin
      token_count_q <= token_count_q - 3'd1;
    end
  end

  assign s_axis_tready = ready_open;

  assign host_write = write_open;
  assign host_addr = host_addr_q;
  assign host_data = word_q;

  assign coef_write = coef_write_q;
  assign coef_bank = coef_bank_q;
  assign coef_addr = coef_addr_q;
  assign coef_data = word_q;

  assign token_valid = ~token_empty;
  assign token_reject = token_reject_q[token_read_q];

  assign coef_valid = coef_valid_q;
  assign points_rejected = points_rejected_q;
  assign coef_rejected = coef_rejected_q;

  // checks start at the second clock edge that samples the reset: the power-up state is
  // arbitrary, and only from the second edge on do all reset distribution registers agree
  reg checking = 1'b0;

  initial begin
    @(posedge clk iff !rst_n);
    @(posedge clk iff !rst_n);
    checking = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(token_push & token_full));
      assert (!(points_release & ~area_full_q));
      assert (!(element_take & in_points & write_pending_q));
    end
  end

endmodule
