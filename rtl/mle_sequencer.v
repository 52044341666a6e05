module mle_sequencer #(
  parameter LANES = 3
) (
  input  wire                     clk,
  input  wire                     rst_n,

  // control fields, copied when a batch starts
  input  wire                     enable,
  input  wire [5:0]               loop_len,

  // jobs from the input unit
  input  wire                     token_valid,
  input  wire                     token_reject,
  output wire                     token_ready,
  output wire                     points_release,

  // output unit
  output wire                     job_valid,
  output wire                     job_zero,
  input  wire                     job_ready,
  output wire                     batch_done,
  output wire                     engine_idle,

  // host cycles: host_slot is high the cycle before a bank address register holds host_phase 15
  output wire                     host_slot,

  // bank requests, one cycle before the bank address register: S0, S1, C0 to C3
  output wire [5:0]               bank_valid,
  output wire [5:0]               bank_write,
  output wire [47:0]              bank_addr,

  // crossbar captures and write-back selects, one cycle before the column registers
  output wire [LANES+3:0]         capture,
  output wire [3*LANES+11:0]      capture_bank,
  output wire [LANES-1:0]         capture_b,
  output wire [2*(LANES+4)-1:0]   write_select,

  // units
  output wire [LANES-1:0]         lane_start,
  output wire [1:0]               adder_go,
  output wire [3:0]               adder_op,

  // operand loads as the units see them, for the read latency check only
  input  wire [LANES-1:0]         lane_load_a,
  input  wire [LANES-1:0]         lane_load_b,
  input  wire [1:0]               adder_load_a,
  input  wire [1:0]               adder_load_b
);

`include "mle_params.vh"
`include "mle_lane_timing.vh"
  // only the latency is read here, since the table carries the op codes
  // verilator lint_off UNUSEDPARAM
`include "mle_addsub_timing.vh"
  // verilator lint_on UNUSEDPARAM
`include "mle_schedule.vh"

  localparam COPIES = SLOT_COPIES;
  localparam DESTINATIONS = LANES + 4;
  localparam SOURCES = LANES + 4;
  localparam SOURCE_ZERO = LANES + 2;
  localparam SOURCE_ONE = LANES + 3;
  localparam integer ROUND_LAST = ROUND_LENGTH - 1;
  localparam integer DECIDE_COUNT = ROUND_LENGTH - 8;
  localparam integer TEAM_LAST = TEAMS - 1;
  localparam integer COPY_LAST = COPIES - 1;
  localparam [8:0] ROUND_END = ROUND_LAST[8:0];
  localparam [8:0] DECIDE = DECIDE_COUNT[8:0];
  localparam [1:0] LAST_TEAM = TEAM_LAST[1:0];
  localparam [1:0] LAST_COPY = COPY_LAST[1:0];
  localparam LANE_BITS = LANE_FIELD_STRIDE;
  localparam ENTRY_BITS = LANE_ENTRY_BITS;

  // an adder entry is launched at its read cycle's count; these stages follow the launch
  localparam CAPTURE_STAGE = READ_LATENCY - 2;
  localparam GO_STAGE = READ_LATENCY + 1;
  localparam SELECT_STAGE = READ_LATENCY + ADDSUB_LATENCY;
  localparam WRITE_STAGE = READ_LATENCY + ADDSUB_LATENCY + 1;
  localparam LOAD_DELAY = READ_LATENCY + 1;

  localparam [2:0] SECTION_START = 3'd0;
  localparam [2:0] SECTION_LINE_FIRST = 3'd1;
  localparam [2:0] SECTION_SQUARE = 3'd2;
  localparam [2:0] SECTION_LINE = 3'd3;
  localparam [2:0] SECTION_END = 3'd4;

  // the table holds cycle numbers, so it must be regenerated whenever a unit's timing changes
  generate
    if (LANES != SCHEDULE_LANES || COPIES * 3 != LANES) begin : g_lanes_mismatch
      $error("mle_schedule.v was generated for a different LANES");
    end
    if (READ_LATENCY != SCHEDULE_READ_LATENCY || LAUNCH_LEAD != READ_LATENCY
        || ADDSUB_LATENCY != SCHEDULE_ADDSUB_LATENCY
        || LANE_LATENCY != SCHEDULE_LANE_LATENCY || LANE_HOLD != SCHEDULE_LANE_HOLD
        || LANE_INTERVAL != SCHEDULE_LANE_INTERVAL) begin : g_timing_mismatch
      $error("mle_schedule.v was generated for other unit timing; run gen/schedule.py");
    end
  endgenerate

  // round counter; count 0 is two cycles before the round's first bank cycle
  reg [3:0] host_phase_q;
  reg       host_slot_q;
  reg [8:0] count_q;

  wire round_end = count_q == ROUND_END;
  wire decide = count_q == DECIDE;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_phase_q <= 4'd14;
      host_slot_q <= 1'b0;
      count_q <= 9'd0;
    end else begin
      host_phase_q <= host_phase_q + 4'd1;
      host_slot_q <= host_phase_q == 4'd13;
      count_q <= round_end ? 9'd0 : count_q + 9'd1;
    end
  end

  // section tables
  function [5:0] section_periods;
    input [2:0] section;
    begin
      case (section)
        SECTION_START: section_periods = START_PERIODS[5:0];
        SECTION_LINE_FIRST: section_periods = LINE_FIRST_PERIODS[5:0];
        SECTION_SQUARE: section_periods = SQUARE_PERIODS[5:0];
        SECTION_LINE: section_periods = LINE_PERIODS[5:0];
        default: section_periods = END_PERIODS[5:0];
      endcase
    end
  endfunction

  function [LANE_INDEX_BITS-1:0] section_base;
    input [2:0] section;
    begin
      case (section)
        SECTION_START: section_base = START_BASE[LANE_INDEX_BITS-1:0];
        SECTION_LINE_FIRST: section_base = LINE_FIRST_BASE[LANE_INDEX_BITS-1:0];
        SECTION_SQUARE: section_base = SQUARE_BASE[LANE_INDEX_BITS-1:0];
        SECTION_LINE: section_base = LINE_BASE[LANE_INDEX_BITS-1:0];
        default: section_base = END_BASE[LANE_INDEX_BITS-1:0];
      endcase
    end
  endfunction

  // steps with addition lines: the set bits of |x| below its top bit
  function addition_step;
    input [5:0] step;
    begin
      addition_step = (step == 6'd0) | (step == 6'd2) | (step == 6'd5) | (step == 6'd14) | (step == 6'd46);
    end
  endfunction

  function slot_used;
    input [1:0] team;
    input [1:0] copy;
    reg   [3:0] slot;
    begin
      slot = {2'b00, team} * COPIES[3:0] + {2'b00, copy};
      slot_used = slot < 4'd4;
    end
  endfunction

  function [1:0] slot_of;
    input [1:0] team;
    input [1:0] copy;
    begin
      slot_of = team * COPIES[1:0] + copy;
    end
  endfunction

  // count value one cycle before the given one; it is below ROUND_LENGTH, so nine bits hold it
  function [8:0] count_before;
    input integer count;
    // verilator lint_off UNUSEDSIGNAL
    integer previous;
    // verilator lint_on UNUSEDSIGNAL
    begin
      previous = (count + ROUND_LENGTH - 1) % ROUND_LENGTH;
      count_before = previous[8:0];
    end
  endfunction

  function [7:0] entry_address;
    input [2:0] bank;
    input [5:0] offset;
    input [7:0] line_base;
    begin
      entry_address = (bank < 3'd2) ? {2'b00, offset} : line_base + {2'b00, offset};
    end
  endfunction

  function [7:0] bank_address;
    input [2:0] bank;
    input [7:0] address;
    input [1:0] slot;
    begin
      bank_address = (bank < 3'd2) ? {slot, address[5:0]} : address;
    end
  endfunction

  // batch control
  reg        in_batch_q;
  reg        wait_end_q;
  reg        zero_pending_q;
  reg        good_pending_q;
  reg [5:0]  loop_len_q;
  reg        token_ready_q;
  reg        release_q;
  reg        job_valid_q;
  reg        job_zero_q;
  reg        batch_done_q;

  // position of the next round, decided once a round
  reg        next_valid_q;
  reg [2:0]  next_section_q;
  reg [5:0]  next_period_q;
  reg [1:0]  next_team_q;
  reg [5:0]  next_step_q;
  reg        next_addition_q;
  reg [7:0]  next_line_base_q;

  // position of the running round
  reg        round_valid_q;
  reg [2:0]  round_section_q;
  reg [5:0]  round_period_q;
  reg [1:0]  round_team_q;
  reg [5:0]  round_step_q;
  reg        round_addition_q;
  reg [7:0]  round_line_base_q;

  // position flags, registered from the round position, which only changes at the round's end
  reg last_team_q;
  reg section_done_q;
  reg line_section_q;
  reg more_steps_q;
  reg addition_next_q;
  reg round_in_end_q;
  reg [5:0] period_after_q;
  reg [1:0] team_after_q;
  reg [5:0] step_after_q;
  reg [7:0] line_base_after_q;

  always @(posedge clk) begin
    last_team_q <= round_team_q == LAST_TEAM;
    section_done_q <= round_valid_q & (round_team_q == LAST_TEAM)
                  & (round_period_q == section_periods(round_section_q) - 6'd1);
    line_section_q <= (round_section_q == SECTION_LINE_FIRST) | (round_section_q == SECTION_LINE);
    more_steps_q <= {1'b0, round_step_q} + 7'd1 < {1'b0, loop_len_q};
    addition_next_q <= ~round_addition_q & addition_step(round_step_q);
    round_in_end_q <= round_valid_q & (round_section_q == SECTION_END);
    period_after_q <= round_period_q + 6'd1;
    team_after_q <= round_team_q + 2'd1;
    step_after_q <= round_step_q + 6'd1;
    line_base_after_q <= round_line_base_q + 8'd3;
  end

  wire batch_next = section_done_q & round_in_end_q;
  wire end_ready = job_ready & ~zero_pending_q & ~good_pending_q;
  wire token_take = enable & token_valid & ~zero_pending_q;

  reg        decide_valid;
  reg [2:0]  decide_section;
  reg [5:0]  decide_period;
  reg [1:0]  decide_team;
  reg [5:0]  decide_step;
  reg        decide_addition;
  reg [7:0]  decide_line_base;
  reg        decide_start;
  reg        decide_reject;
  reg        decide_wait_end;

  always @(*) begin
    decide_valid = 1'b0;
    decide_section = round_section_q;
    decide_period = 6'd0;
    decide_team = 2'd0;
    decide_step = round_step_q;
    decide_addition = round_addition_q;
    decide_line_base = round_line_base_q;
    decide_start = 1'b0;
    decide_reject = 1'b0;
    decide_wait_end = 1'b0;

    if (round_valid_q & ~section_done_q) begin
      decide_valid = 1'b1;
      decide_team = last_team_q ? 2'd0 : team_after_q;
      decide_period = last_team_q ? period_after_q : round_period_q;
    end else if (section_done_q & ~batch_next) begin
      decide_valid = 1'b1;
      if (round_section_q == SECTION_START) begin
        decide_section = SECTION_LINE_FIRST;
        decide_step = 6'd0;
        decide_addition = 1'b0;
        decide_line_base = 8'd0;
      end else if (round_section_q == SECTION_SQUARE) begin
        decide_section = SECTION_LINE;
        decide_addition = 1'b0;
      end else if (line_section_q) begin
        decide_line_base = line_base_after_q;
        if (addition_next_q) begin
          decide_section = SECTION_LINE;
          decide_addition = 1'b1;
        end else if (more_steps_q) begin
          decide_section = SECTION_SQUARE;
          decide_step = step_after_q;
          decide_addition = 1'b0;
        end else begin
          // END overwrites the result area, so it waits until the output unit is idle
          decide_section = SECTION_END;
          decide_valid = end_ready;
          decide_wait_end = ~end_ready;
        end
      end
    end else if (wait_end_q) begin
      decide_section = SECTION_END;
      decide_valid = end_ready;
      decide_wait_end = ~end_ready;
    end else if (token_take) begin
      decide_section = SECTION_START;
      decide_step = 6'd0;
      decide_line_base = 8'd0;
      decide_start = ~token_reject;
      decide_reject = token_reject;
      decide_valid = ~token_reject;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_section_q <= SECTION_START;
      next_period_q <= 6'd0;
      next_team_q <= 2'd0;
      next_step_q <= 6'd0;
      next_addition_q <= 1'b0;
      next_line_base_q <= 8'd0;
      wait_end_q <= 1'b0;
      token_ready_q <= 1'b0;
      loop_len_q <= 6'd1;
      in_batch_q <= 1'b0;
    end else begin
      token_ready_q <= decide & (decide_start | decide_reject);
      if (decide) begin
        next_valid_q <= decide_valid;
        next_section_q <= decide_section;
        next_period_q <= decide_period;
        next_team_q <= decide_team;
        next_step_q <= decide_step;
        next_addition_q <= decide_addition;
        next_line_base_q <= decide_line_base;
        wait_end_q <= decide_wait_end;
        if (decide_start) begin
          loop_len_q <= loop_len;
          in_batch_q <= 1'b1;
        end else if (decide_valid & (decide_section == SECTION_END) & ~round_in_end_q) begin
          in_batch_q <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      round_section_q <= SECTION_START;
      round_period_q <= 6'd0;
      round_team_q <= 2'd0;
      round_step_q <= 6'd0;
      round_addition_q <= 1'b0;
      round_line_base_q <= 8'd0;
    end else if (round_end) begin
      round_valid_q <= next_valid_q;
      round_section_q <= next_section_q;
      round_period_q <= next_period_q;
      round_team_q <= next_team_q;
      round_step_q <= next_step_q;
      round_addition_q <= next_addition_q;
      round_line_base_q <= next_line_base_q;
    end
  end

  // schedule tables, read a few cycles before the round starts
  reg  [LANE_INDEX_BITS-1:0]  lane_index_q;
  reg  [ENTRY_BITS-1:0]       lane_rom_q;
  wire [ENTRY_BITS-1:0]       lane_rom;
  wire [ADDER_ENTRY_BITS-1:0] adder_rom [0:1];
  wire [2*ADDER_INDEX_BITS-1:0] walk_index;

  mle_schedule u_schedule (
    .lane_index   (lane_index_q),
    .lane_entry   (lane_rom),
    .adder0_index (walk_index[0 +: ADDER_INDEX_BITS]),
    .adder0_entry (adder_rom[0]),
    .adder1_index (walk_index[ADDER_INDEX_BITS +: ADDER_INDEX_BITS]),
    .adder1_entry (adder_rom[1])
  );

  always @(posedge clk) begin
    lane_index_q <= section_base(next_section_q) + next_period_q[LANE_INDEX_BITS-1:0];
    lane_rom_q <= lane_rom;
  end

  // lane context: this round's operand reads and starts
  reg                         lane_valid_q;
  reg [1:0]                   lane_team_q;
  reg [7:0]                   lane_line_base_q;
  reg                         lane_last_start_q;
  reg                         lane_last_end_q;
  reg [8:0]                   lane_a_bank_q;
  reg [23:0]                  lane_a_addr_q;
  reg [8:0]                   lane_b_bank_q;
  reg [23:0]                  lane_b_addr_q;
  reg [5:0]                   lane_mask_q;
  reg [17:0]                  lane_dest_q;
  reg [2*ADDER_INDEX_BITS-1:0] lane_pointer_q;
  reg [2*COUNT_BITS-1:0]      lane_count_q;

  // write context: the previous round's entry, for its result writes and its adder bundle
  reg                         write_valid_q;
  reg [1:0]                   write_team_q;
  reg [7:0]                   write_line_base_q;
  reg [5:0]                   write_mask_q;
  reg [17:0]                  write_dest_q;
  reg                         tail_start_q;
  reg                         tail_end_q;

  wire next_last = (next_team_q == LAST_TEAM) & (next_period_q == section_periods(next_section_q) - 6'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      tail_start_q <= 1'b0;
      tail_end_q <= 1'b0;
    end else if (round_end) begin
      lane_valid_q <= next_valid_q;
      write_valid_q <= lane_valid_q;
      tail_start_q <= lane_valid_q & lane_last_start_q;
      tail_end_q <= lane_valid_q & lane_last_end_q;
    end
  end

  always @(posedge clk) begin
    if (round_end) begin
      lane_team_q <= next_team_q;
      lane_line_base_q <= next_line_base_q;
      lane_last_start_q <= next_last & (next_section_q == SECTION_START);
      lane_last_end_q <= next_last & (next_section_q == SECTION_END);
      write_team_q <= lane_team_q;
      write_line_base_q <= lane_line_base_q;
    end
  end

  genvar k;
  genvar c;
  genvar j;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_lane_entry
      wire [LANE_BITS-1:0] field = lane_rom_q[LANE_BITS*k +: LANE_BITS];
      wire [2:0] a_bank = field[LF_A_BANK +: 3];
      wire [2:0] b_bank = field[LF_B_BANK +: 3];

      always @(posedge clk) begin
        if (round_end) begin
          lane_a_bank_q[3*k +: 3] <= a_bank;
          lane_a_addr_q[8*k +: 8] <= entry_address(a_bank, field[LF_A_OFFSET +: 6], next_line_base_q);
          lane_b_bank_q[3*k +: 3] <= b_bank;
          lane_b_addr_q[8*k +: 8] <= entry_address(b_bank, field[LF_B_OFFSET +: 6], next_line_base_q);
          lane_mask_q[2*k +: 2] <= next_valid_q ? field[LF_DEST_MASK +: 2] : 2'b00;
          lane_dest_q[6*k +: 6] <= field[LF_DEST_OFFSET +: 6];
        end
      end
    end

    for (j = 0; j < 2; j = j + 1) begin : g_bundle_entry
      always @(posedge clk) begin
        if (round_end) begin
          lane_pointer_q[ADDER_INDEX_BITS*j +: ADDER_INDEX_BITS]
            <= lane_rom_q[LE_BUNDLE + BUNDLE_STRIDE*j + BF_POINTER +: ADDER_INDEX_BITS];
          lane_count_q[COUNT_BITS*j +: COUNT_BITS]
            <= next_valid_q ? lane_rom_q[LE_BUNDLE + BUNDLE_STRIDE*j + BF_COUNT +: COUNT_BITS] : {COUNT_BITS{1'b0}};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (round_end) begin
      write_mask_q <= lane_mask_q;
      write_dest_q <= lane_dest_q;
    end
  end

  // lane events, decoded from the count
  wire [3*COPIES-1:0]     read_a_event;
  wire [3*COPIES-1:0]     read_b_event;
  wire [3*COPIES-1:0]     capture_a_event;
  wire [3*COPIES-1:0]     capture_b_event;
  wire [3*COPIES-1:0]     start_event;
  wire [3*COPIES-1:0]     select_event;
  wire [3*COPIES-1:0]     write_event;
  wire [3*COPIES*3-1:0]   read_a_bank;
  wire [3*COPIES*3-1:0]   read_b_bank;
  wire [3*COPIES*8-1:0]   read_a_addr;
  wire [3*COPIES*8-1:0]   read_b_addr;
  wire [3*COPIES*2-1:0]   write_mask;
  wire [3*COPIES*8-1:0]   write_addr;

  function integer lane_read_a;
    input integer lane;
    begin
      lane_read_a = (lane == 0) ? LANE0_READ_A : ((lane == 1) ? LANE1_READ_A : LANE2_READ_A);
    end
  endfunction

  function integer lane_read_b;
    input integer lane;
    begin
      lane_read_b = (lane == 0) ? LANE0_READ_B : ((lane == 1) ? LANE1_READ_B : LANE2_READ_B);
    end
  endfunction

  function integer lane_start_count;
    input integer lane;
    begin
      lane_start_count = (lane == 0) ? LANE0_START : ((lane == 1) ? LANE1_START : LANE2_START);
    end
  endfunction

  function integer lane_write_count;
    input integer lane;
    begin
      lane_write_count = (lane == 0) ? LANE0_WRITE : ((lane == 1) ? LANE1_WRITE : LANE2_WRITE);
    end
  endfunction

  generate
    for (c = 0; c < COPIES; c = c + 1) begin : g_copy
      for (k = 0; k < 3; k = k + 1) begin : g_lane
        localparam integer N = 3 * c + k;
        wire read_used = lane_valid_q & (|lane_mask_q[2*k +: 2]) & slot_used(lane_team_q, c[1:0]);
        wire write_used = write_valid_q & (|write_mask_q[2*k +: 2]) & slot_used(write_team_q, c[1:0]);

        reg [6:0] phase_q;

        // count decodes, one cycle ahead
        always @(posedge clk) begin
          if (!rst_n) begin
            phase_q <= 7'd0;
          end else begin
            phase_q <= {count_q == count_before(lane_write_count(k) + c),
                        count_q == count_before(lane_write_count(k) + c - 1),
                        count_q == count_before(lane_start_count(k) + c + 1),
                        count_q == count_before(lane_read_b(k) + c + CAPTURE_STAGE),
                        count_q == count_before(lane_read_a(k) + c + CAPTURE_STAGE),
                        count_q == count_before(lane_read_b(k) + c),
                        count_q == count_before(lane_read_a(k) + c)};
          end
        end

        assign read_a_event[N] = read_used & phase_q[0];
        assign read_b_event[N] = read_used & phase_q[1];
        assign capture_a_event[N] = read_used & phase_q[2];
        assign capture_b_event[N] = read_used & phase_q[3];
        assign start_event[N] = read_used & phase_q[4];
        assign select_event[N] = write_used & phase_q[5];
        assign write_event[N] = write_used & phase_q[6];

        assign read_a_bank[3*N +: 3] = lane_a_bank_q[3*k +: 3];
        assign read_b_bank[3*N +: 3] = lane_b_bank_q[3*k +: 3];
        assign read_a_addr[8*N +: 8] = bank_address(lane_a_bank_q[3*k +: 3], lane_a_addr_q[8*k +: 8],
                                                    slot_of(lane_team_q, c[1:0]));
        assign read_b_addr[8*N +: 8] = bank_address(lane_b_bank_q[3*k +: 3], lane_b_addr_q[8*k +: 8],
                                                    slot_of(lane_team_q, c[1:0]));
        assign write_mask[2*N +: 2] = write_mask_q[2*k +: 2];
        assign write_addr[8*N +: 8] = {slot_of(write_team_q, c[1:0]), write_dest_q[6*k +: 6]};
      end
    end
  endgenerate

  // the count gives at most one lane read and one lane write a cycle
  reg       lane_read_valid;
  reg [2:0] lane_read_bank;
  reg [7:0] lane_read_addr;
  reg       lane_write_valid;
  reg [1:0] lane_write_mask;
  reg [7:0] lane_write_addr;
  integer n;

  always @(*) begin
    lane_read_valid = 1'b0;
    lane_read_bank = 3'd0;
    lane_read_addr = 8'd0;
    lane_write_valid = 1'b0;
    lane_write_mask = 2'b00;
    lane_write_addr = 8'd0;
    for (n = 0; n < 3 * COPIES; n = n + 1) begin
      lane_read_valid = lane_read_valid | read_a_event[n] | read_b_event[n];
      lane_read_bank = lane_read_bank | ({3{read_a_event[n]}} & read_a_bank[3*n +: 3])
                                      | ({3{read_b_event[n]}} & read_b_bank[3*n +: 3]);
      lane_read_addr = lane_read_addr | ({8{read_a_event[n]}} & read_a_addr[8*n +: 8])
                                      | ({8{read_b_event[n]}} & read_b_addr[8*n +: 8]);
      lane_write_valid = lane_write_valid | write_event[n];
      lane_write_mask = lane_write_mask | ({2{write_event[n]}} & write_mask[2*n +: 2]);
      lane_write_addr = lane_write_addr | ({8{write_event[n]}} & write_addr[8*n +: 8]);
    end
  end

  // adder table walkers: an entry launches its slot copies on consecutive cycles
  wire [1:0]                  adder_read_a_valid;
  wire [1:0]                  adder_read_b_valid;
  wire [1:0]                  adder_shared;
  wire [5:0]                  adder_read_a_bank;
  wire [5:0]                  adder_read_b_bank;
  wire [15:0]                 adder_read_a_addr;
  wire [15:0]                 adder_read_b_addr;
  wire [1:0]                  adder_write_valid;
  wire [3:0]                  adder_write_mask;
  wire [15:0]                 adder_write_addr;
  wire [1:0]                  adder_capture_a;
  wire [1:0]                  adder_capture_b;
  wire [5:0]                  adder_capture_a_bank;
  wire [5:0]                  adder_capture_b_bank;
  wire [1:0]                  adder_select_valid;
  wire [5:0]                  adder_select_kind;
  wire [3:0]                  adder_select_mask;
  wire [1:0]                  adder_go_next;
  wire [3:0]                  adder_op_next;

  generate
    for (j = 0; j < 2; j = j + 1) begin : g_walker
      reg                         head_valid_q;
      reg [8:0]                   head_launch_q;
      reg [2:0]                   head_kind_q;
      reg [2:0]                   head_a_bank_q;
      reg [7:0]                   head_a_addr_q;
      reg [2:0]                   head_b_bank_q;
      reg [7:0]                   head_b_addr_q;
      reg                         head_shared_q;
      reg [1:0]                   head_mask_q;
      reg [5:0]                   head_dest_q;
      reg [1:0]                   copy_q;
      reg [COUNT_BITS-1:0]        left_q;
      reg [ADDER_INDEX_BITS-1:0]  index_q;
      reg [ADDER_ENTRY_BITS-1:0]  entry_q;

      // launch records
      reg [WRITE_STAGE:1]         valid_q;
      reg [WRITE_STAGE:1]         uses_a_q;
      reg [WRITE_STAGE:1]         uses_b_q;
      reg [3*CAPTURE_STAGE-1:0]   a_bank_q;
      reg [3*CAPTURE_STAGE-1:0]   b_bank_q;
      reg [3*WRITE_STAGE-1:0]     kind_q;
      reg [2*WRITE_STAGE-1:0]     mask_q;
      reg [8*WRITE_STAGE-1:0]     dest_q;

      wire [2:0] entry_a_bank = entry_q[AE_A_BANK +: 3];
      wire [2:0] entry_b_bank = entry_q[AE_B_BANK +: 3];
      wire       first = head_valid_q & (copy_q == 2'd0) & (count_q == head_launch_q);
      wire       launch = first | (copy_q != 2'd0);
      wire       advance = launch & (copy_q == LAST_COPY);
      wire       more = left_q != {COUNT_BITS{1'b0}};
      wire       take = ((count_q == 9'd1) | advance) & more;
      wire [1:0] slot = slot_of(write_team_q, copy_q);
      wire       used = launch & slot_used(write_team_q, copy_q);
      wire       uses_a = (head_kind_q == KIND_ADD[2:0]) | (head_kind_q == KIND_SUB[2:0]) | (head_kind_q == KIND_MOV[2:0]);
      wire       uses_b = (head_kind_q == KIND_ADD[2:0]) | (head_kind_q == KIND_SUB[2:0]) | (head_kind_q == KIND_NEG[2:0]);

      always @(posedge clk) begin
        entry_q <= adder_rom[j];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          head_valid_q <= 1'b0;
          copy_q <= 2'd0;
          left_q <= {COUNT_BITS{1'b0}};
          index_q <= {ADDER_INDEX_BITS{1'b0}};
        end else if (round_end) begin
          head_valid_q <= 1'b0;
          copy_q <= 2'd0;
          left_q <= lane_valid_q ? lane_count_q[COUNT_BITS*j +: COUNT_BITS] : {COUNT_BITS{1'b0}};
          index_q <= lane_pointer_q[ADDER_INDEX_BITS*j +: ADDER_INDEX_BITS];
        end else begin
          if (launch) begin
            copy_q <= (copy_q == LAST_COPY) ? 2'd0 : copy_q + 2'd1;
          end
          if (take) begin
            head_valid_q <= 1'b1;
            left_q <= left_q - 1'b1;
            index_q <= index_q + 1'b1;
          end else if (advance) begin
            head_valid_q <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (take) begin
          head_launch_q <= entry_q[AE_LAUNCH +: 9];
          head_kind_q <= entry_q[AE_KIND +: 3];
          head_a_bank_q <= entry_a_bank;
          head_a_addr_q <= entry_address(entry_a_bank, entry_q[AE_A_OFFSET +: 6], write_line_base_q);
          head_b_bank_q <= entry_b_bank;
          head_b_addr_q <= entry_address(entry_b_bank, entry_q[AE_B_OFFSET +: 6], write_line_base_q);
          head_shared_q <= entry_q[AE_SHARED];
          head_mask_q <= entry_q[AE_DEST_MASK +: 2];
          head_dest_q <= entry_q[AE_DEST_OFFSET +: 6];
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= {WRITE_STAGE{1'b0}};
        end else begin
          valid_q <= {valid_q[WRITE_STAGE-1:1], used};
        end
      end

      always @(posedge clk) begin
        uses_a_q <= {uses_a_q[WRITE_STAGE-1:1], uses_a};
        uses_b_q <= {uses_b_q[WRITE_STAGE-1:1], uses_b};
        a_bank_q <= {a_bank_q[3*CAPTURE_STAGE-4:0], head_a_bank_q};
        b_bank_q <= {b_bank_q[3*CAPTURE_STAGE-4:0], head_shared_q ? head_a_bank_q : head_b_bank_q};
        kind_q <= {kind_q[3*WRITE_STAGE-4:0], head_kind_q};
        mask_q <= {mask_q[2*WRITE_STAGE-3:0], head_mask_q};
        dest_q <= {dest_q[8*WRITE_STAGE-9:0], slot, head_dest_q};
      end

      assign walk_index[ADDER_INDEX_BITS*j +: ADDER_INDEX_BITS] = index_q;
      assign adder_read_a_valid[j] = used & uses_a;
      assign adder_read_b_valid[j] = used & uses_b & ~head_shared_q;
      assign adder_shared[j] = head_shared_q;
      assign adder_read_a_bank[3*j +: 3] = head_a_bank_q;
      assign adder_read_b_bank[3*j +: 3] = head_b_bank_q;
      assign adder_read_a_addr[8*j +: 8] = bank_address(head_a_bank_q, head_a_addr_q, slot);
      assign adder_read_b_addr[8*j +: 8] = bank_address(head_b_bank_q, head_b_addr_q, slot);

      assign adder_capture_a[j] = valid_q[CAPTURE_STAGE] & uses_a_q[CAPTURE_STAGE];
      assign adder_capture_b[j] = valid_q[CAPTURE_STAGE] & uses_b_q[CAPTURE_STAGE];
      assign adder_capture_a_bank[3*j +: 3] = a_bank_q[3*(CAPTURE_STAGE-1) +: 3];
      assign adder_capture_b_bank[3*j +: 3] = b_bank_q[3*(CAPTURE_STAGE-1) +: 3];
      assign adder_go_next[j] = valid_q[GO_STAGE] & ~kind_q[3*(GO_STAGE-1) + 2];
      assign adder_op_next[2*j +: 2] = kind_q[3*(GO_STAGE-1) +: 2];
      assign adder_select_valid[j] = valid_q[SELECT_STAGE];
      assign adder_select_kind[3*j +: 3] = kind_q[3*(SELECT_STAGE-1) +: 3];
      assign adder_select_mask[2*j +: 2] = mask_q[2*(SELECT_STAGE-1) +: 2];
      assign adder_write_valid[j] = valid_q[WRITE_STAGE];
      assign adder_write_mask[2*j +: 2] = mask_q[2*(WRITE_STAGE-1) +: 2];
      assign adder_write_addr[8*j +: 8] = dest_q[8*(WRITE_STAGE-1) +: 8];
    end
  endgenerate

  // bank requests: lane read, lane write, and a read A, read B and write of each adder
  localparam REQUESTS = 8;
  wire [REQUESTS-1:0]   request_valid = {adder_write_valid, adder_read_b_valid, adder_read_a_valid,
                                         lane_write_valid, lane_read_valid};
  wire [REQUESTS-1:0]   request_write = {2'b11, 2'b00, 2'b00, 1'b1, 1'b0};
  wire [REQUESTS*8-1:0] request_addr = {adder_write_addr, adder_read_b_addr, adder_read_a_addr,
                                        lane_write_addr, lane_read_addr};
  wire [REQUESTS*6-1:0] request_banks;

  function [5:0] read_target;
    input [2:0] bank;
    begin
      read_target = 6'b000001 << bank;
    end
  endfunction

  assign request_banks[0 +: 6] = read_target(lane_read_bank);
  assign request_banks[6 +: 6] = {4'b0000, lane_write_mask};
  assign request_banks[12 +: 6] = read_target(adder_read_a_bank[2:0]);
  assign request_banks[18 +: 6] = read_target(adder_read_a_bank[5:3]);
  assign request_banks[24 +: 6] = read_target(adder_read_b_bank[2:0]);
  assign request_banks[30 +: 6] = read_target(adder_read_b_bank[5:3]);
  assign request_banks[36 +: 6] = {4'b0000, adder_write_mask[1:0]};
  assign request_banks[42 +: 6] = {4'b0000, adder_write_mask[3:2]};

  reg [5:0]  bank_valid_q;
  reg [5:0]  bank_write_q;
  reg [47:0] bank_addr_q;
  reg [5:0]  bank_valid_next;
  reg [5:0]  bank_write_next;
  reg [47:0] bank_addr_next;
  integer b;
  integer r;

  always @(*) begin
    bank_valid_next = 6'd0;
    bank_write_next = 6'd0;
    bank_addr_next = 48'd0;
    for (b = 0; b < 6; b = b + 1) begin
      for (r = 0; r < REQUESTS; r = r + 1) begin
        bank_valid_next[b] = bank_valid_next[b] | (request_valid[r] & request_banks[6*r + b]);
        bank_write_next[b] = bank_write_next[b] | (request_valid[r] & request_banks[6*r + b] & request_write[r]);
        bank_addr_next[8*b +: 8] = bank_addr_next[8*b +: 8]
                                 | ({8{request_valid[r] & request_banks[6*r + b]}} & request_addr[8*r +: 8]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= 6'd0;
      bank_write_q <= 6'd0;
    end else begin
      bank_valid_q <= bank_valid_next;
      bank_write_q <= bank_write_next;
    end
  end

  always @(posedge clk) begin
    bank_addr_q <= bank_addr_next;
  end

  // crossbar captures
  reg [DESTINATIONS-1:0]   capture_q;
  reg [3*DESTINATIONS-1:0] capture_bank_q;
  reg [LANES-1:0]          capture_b_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= {DESTINATIONS{1'b0}};
    end else begin
      capture_q <= {adder_capture_b[1], adder_capture_a[1], adder_capture_b[0], adder_capture_a[0],
                    capture_a_event | capture_b_event};
    end
  end

  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_capture_lane
      always @(posedge clk) begin
        capture_bank_q[3*k +: 3] <= capture_b_event[k] ? read_b_bank[3*k +: 3] : read_a_bank[3*k +: 3];
        capture_b_q[k] <= capture_b_event[k];
      end
    end
  endgenerate

  always @(posedge clk) begin
    capture_bank_q[3*LANES +: 12] <= {adder_capture_b_bank[5:3], adder_capture_a_bank[5:3],
                                      adder_capture_b_bank[2:0], adder_capture_a_bank[2:0]};
  end

  // write-back selects for S0 and S1
  reg [2*SOURCES-1:0] write_select_q;
  reg [2*SOURCES-1:0] write_select_next;
  integer w;

  always @(*) begin
    write_select_next = {2*SOURCES{1'b0}};
    for (w = 0; w < 2; w = w + 1) begin
      for (n = 0; n < LANES; n = n + 1) begin
        write_select_next[SOURCES*w + n] = select_event[n] & write_mask[2*n + w];
      end
      for (n = 0; n < 2; n = n + 1) begin
        if (adder_select_valid[n] & adder_select_mask[2*n + w]) begin
          if (adder_select_kind[3*n +: 3] == KIND_ZERO[2:0]) begin
            write_select_next[SOURCES*w + SOURCE_ZERO] = 1'b1;
          end else if (adder_select_kind[3*n +: 3] == KIND_ONE[2:0]) begin
            write_select_next[SOURCES*w + SOURCE_ONE] = 1'b1;
          end else begin
            write_select_next[SOURCES*w + LANES + n] = 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= {2*SOURCES{1'b0}};
    end else begin
      write_select_q <= write_select_next;
    end
  end

  // unit controls
  reg [LANES-1:0] lane_start_q;
  reg [1:0]       adder_go_q;
  reg [3:0]       adder_op_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_start_q <= {LANES{1'b0}};
      adder_go_q <= 2'b00;
    end else begin
      lane_start_q <= start_event;
      adder_go_q <= adder_go_next;
    end
  end

  always @(posedge clk) begin
    adder_op_q <= adder_op_next;
  end

  // jobs for the output unit, and the release of the next-batch area
  wire zero_job = zero_pending_q & ~good_pending_q & job_ready & ~job_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      zero_pending_q <= 1'b0;
      good_pending_q <= 1'b0;
      release_q <= 1'b0;
      job_valid_q <= 1'b0;
      job_zero_q <= 1'b0;
      batch_done_q <= 1'b0;
    end else begin
      release_q <= round_end & tail_start_q;
      job_valid_q <= (round_end & tail_end_q) | zero_job;
      job_zero_q <= ~(round_end & tail_end_q);
      batch_done_q <= round_end & tail_end_q;
      if (decide & decide_reject) begin
        zero_pending_q <= 1'b1;
      end else if (zero_job) begin
        zero_pending_q <= 1'b0;
      end
      if (decide & decide_valid & (decide_section == SECTION_END) & ~round_in_end_q) begin
        good_pending_q <= 1'b1;
      end else if (round_end & tail_end_q) begin
        good_pending_q <= 1'b0;
      end
    end
  end

  assign token_ready = token_ready_q;
  assign points_release = release_q;
  assign job_valid = job_valid_q;
  assign job_zero = job_zero_q;
  assign batch_done = batch_done_q;
  assign engine_idle = ~(in_batch_q | good_pending_q | zero_pending_q | next_valid_q | lane_valid_q | write_valid_q);
  assign host_slot = host_slot_q;
  assign bank_valid = bank_valid_q;
  assign bank_write = bank_write_q;
  assign bank_addr = bank_addr_q;
  assign capture = capture_q;
  assign capture_bank = capture_bank_q;
  assign capture_b = capture_b_q;
  assign write_select = write_select_q;
  assign lane_start = lane_start_q;
  assign adder_go = adder_go_q;
  assign adder_op = adder_op_q;

  // checks: one request a bank and cycle (R1), and every operand load READ_LATENCY after its read (R4);
  // they start at the second clock edge that samples the reset, because the power-up state is
  // arbitrary and only from the second edge on do all reset distribution registers agree
  // synthesis translate_off
  reg                     checking = 1'b0;
  reg [DESTINATIONS-1:0]  read_a_history [1:LOAD_DELAY];
  reg [DESTINATIONS-1:0]  read_b_history [1:LOAD_DELAY];
  reg [3:0]               bank_requests [0:5];
  wire [DESTINATIONS-1:0] read_a_now = {1'b0, adder_read_a_valid[1], 1'b0, adder_read_a_valid[0], read_a_event};
  wire [DESTINATIONS-1:0] read_b_now = {adder_read_b_valid[1] | (adder_read_a_valid[1] & adder_shared[1]), 1'b0,
                                        adder_read_b_valid[0] | (adder_read_a_valid[0] & adder_shared[0]), 1'b0,
                                        read_b_event};
  wire [DESTINATIONS-1:0] load_a_seen = {1'b0, adder_load_a[1], 1'b0, adder_load_a[0], lane_load_a};
  wire [DESTINATIONS-1:0] load_b_seen = {adder_load_b[1], 1'b0, adder_load_b[0], 1'b0, lane_load_b};
  integer h;
  integer q;

  initial begin
    @(posedge clk iff !rst_n);
    @(posedge clk iff !rst_n);
    checking = 1'b1;
  end

  always @(*) begin
    for (q = 0; q < 6; q = q + 1) begin
      bank_requests[q] = 4'd0;
      for (h = 0; h < REQUESTS; h = h + 1) begin
        if (request_valid[h] & request_banks[6*h + q]) begin
          bank_requests[q] = bank_requests[q] + 4'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    read_a_history[1] <= rst_n ? read_a_now : {DESTINATIONS{1'b0}};
    read_b_history[1] <= rst_n ? read_b_now : {DESTINATIONS{1'b0}};
    for (h = 2; h <= LOAD_DELAY; h = h + 1) begin
      read_a_history[h] <= rst_n ? read_a_history[h-1] : {DESTINATIONS{1'b0}};
      read_b_history[h] <= rst_n ? read_b_history[h-1] : {DESTINATIONS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      for (q = 0; q < 6; q = q + 1) begin
        assert (bank_requests[q] <= 4'd1)
          else $error("sequencer: %0d requests for bank %0d in one cycle", bank_requests[q], q);
      end
      assert (!((bank_valid_q[0] | bank_valid_q[1]) && host_phase_q == 4'd14))
        else $error("sequencer: scratch bank request in a host cycle");
      assert (load_a_seen == read_a_history[LOAD_DELAY] && load_b_seen == read_b_history[LOAD_DELAY])
        else $error("sequencer: operand load not %0d cycles after its read", READ_LATENCY);
      assert (!(job_valid_q && !job_ready))
        else $error("sequencer: job raised while the output unit is busy");
    end
  end
  // synthesis translate_on

endmodule
