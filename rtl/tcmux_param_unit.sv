// Rate-matching parameter unit
module tcmux_param_unit #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           build_start,
  input  logic [7:0]                     build_cfn,
  input  logic                           build_buffer,
  input  logic                           build_abort,
  input  logic                           build_done,
  output logic                           busy,

  input  logic [2:0]                     cfg_channels,
  input  logic [2:0]                     cfg_min_sf,
  input  logic                           cfg_dual,
  input  logic [7:0]                     cfg_pl,
  input  logic [3:0][1:0]                cfg_tti,
  input  logic [3:0][1:0]                cfg_coding,
  input  logic [3:0][8:0]                cfg_rm,
  input  logic [3:0][9:0]                cfg_base,
  input  logic [3:0][1:0][15:0]          tf_frame_bits,

  output logic                           params_ready,
  output logic [2:0]                     frame_sf,
  output logic                           frame_dual,
  output logic [8:0]                     frame_rows,
  output logic                           frame_buffer,
  output logic                           frame_empty,

  output logic [3:0]                     ch_puncture,
  output logic [3:0]                     ch_turbo,
  output logic [3:0][15:0]               ch_positions,
  output logic [3:0][15:0]               ch_input_bits,
  output logic [3:0][9:0]                ch_last_word,
  output logic [3:0][2:0]                ch_column,
  output logic [3:0]                     ch_bank,
  output logic [3:0][1:0]                ch_phase,
  output logic [3:0][15:0]               ch_triplets,
  output logic [3:0][13:0][16:0]         ch_threshold,
  output logic [3:0][3:0][16:0]          ch_entry_state,
  output logic [3:0][2:0][1:0]           ch_entry_stream,
  output logic [3:0][2:0]                ch_entry_events,

  output logic [NUM_ENGINES:0][1:0]      seg_channel,
  output logic [NUM_ENGINES:0][15:0]     seg_position,
  output logic [NUM_ENGINES:0][15:0]     seg_input,
  output logic [NUM_ENGINES-1:0]         seg_prime,
  output logic [NUM_ENGINES-1:0][9:0]    seg_start_word,
  output logic [NUM_ENGINES-1:0][4:0]    seg_start_offset,
  output logic [NUM_ENGINES-1:0][9:0]    seg_end_word,
  output logic [NUM_ENGINES-1:0][16:0]   seg_state_a,
  output logic [NUM_ENGINES-1:0][16:0]   seg_state_b,
  output logic [NUM_ENGINES-1:0][1:0]    seg_phase,
  output logic [NUM_ENGINES-1:0]         seg_dpdch,
  output logic [NUM_ENGINES-1:0][8:0]    seg_row,
  output logic [NUM_ENGINES-1:0][4:0]    seg_column
);

  localparam int ENGINE_BITS = $clog2(NUM_ENGINES + 1);
  localparam int BOUNDARY_BITS = (NUM_ENGINES > 2) ? $clog2(NUM_ENGINES) : 1;
  localparam int WIDTH = 38;

  // Sum of two values modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Stream step between neighbouring frame bits, 2 for TTIs of 20 and 80 ms
  function automatic logic [1:0] stream_step(input logic backward);
    return backward ? 2'd2 : 2'd1;
  endfunction

  typedef enum logic [7:0] {
    IDLE,
    CLEAR,
    RM_FIRST,
    RM_COMPARE,
    RM_TAKE,
    BASE_LAUNCH,
    BASE_STORE,
    WEIGHT_NEXT,
    WEIGHT_ADD,
    EMPTY,
    SCAN_START,
    SCAN_COMPARE,
    SCAN_DOUBLE,
    SCAN_STORE,
    LIMIT_LAUNCH,
    LIMIT_COMPARE,
    FORMAT_SET,
    AMOUNT_START,
    AMOUNT_NEXT,
    AMOUNT_ADD,
    AMOUNT_SCALE,
    AMOUNT_DIVIDE,
    AMOUNT_STORE,
    OFFSET_START,
    OFFSET_NEXT,
    OFFSET_ROW,
    OFFSET_COLUMN,
    OFFSET_DPDCH,
    OFFSET_STORE,
    CHANNEL_TOTAL,
    CHANNEL_OUTPUTS,
    CHANNEL_REPEAT,
    CHANNEL_DELTA,
    CHANNEL_AMOUNT,
    CHANNEL_POSITIONS,
    CHANNEL_TRIPLETS,
    CHANNEL_LAST,
    CHANNEL_WORD,
    CHANNEL_FIRST,
    CHANNEL_KIND,
    ZERO_START,
    ZERO_BITS,
    ZERO_PLUS,
    CONV_AMOUNT,
    CONV_MINUS,
    CONV_BITS,
    CONV_PLUS,
    CONV_RATIO,
    CONV_REMAINDER,
    CONV_SMALL,
    CONV_DIVISOR,
    CONV_COMPLEMENT,
    CONV_STEP,
    CONV_QUOTIENT,
    STEP_DOUBLE,
    STEP_GCD,
    SHIFT_START,
    SHIFT_WALK,
    EINI_LAUNCH,
    EINI_REMAINDER,
    CONV_START,
    TURBO_BITS,
    TURBO_THIRD,
    TURBO_PLUS,
    TURBO_TRIPLETS,
    STREAM_AMOUNT,
    STREAM_MINUS,
    STREAM_RATIO,
    STREAM_QUOTIENT,
    STREAM_SMALL,
    STREAM_UNIT,
    STREAM_HALF,
    STREAM_FOLD,
    STREAM_ZERO,
    STREAM_START,
    STREAM_OPEN,
    TABLE,
    ENTRY_FIRST,
    ENTRY_MINUS,
    ENTRY_PLUS,
    ENTRY_B_FIRST,
    ENTRY_B_MINUS,
    ENTRY_B_PLUS,
    ENTRY_END,
    SEGMENT_CHECK,
    SEGMENT_COMPARE,
    SEGMENT_OFFSET,
    SEGMENT_PLAIN,
    SEGMENT_PLAIN_A,
    SEGMENT_PLAIN_B,
    REPEAT_LAUNCH,
    NUMERATOR_PLUS,
    NUMERATOR_START,
    STATE_MINUS,
    STATE_PLUS,
    STATE_STORE,
    REPEAT_POSITION,
    REPEAT_INPUT,
    PUNCTURE_PLUS,
    PUNCTURE_SCALE,
    PUNCTURE_LAUNCH,
    PUNCTURE_START,
    PUNCTURE_MINUS,
    PUNCTURE_POSITION,
    TURBO_X,
    TURBO_X3,
    TURBO_KEPT,
    TURBO_SCALE,
    TURBO_U,
    TURBO_U2,
    TURBO_U3,
    TURBO_ESTIMATE,
    TURBO_BASE,
    TURBO_POSITION,
    TURBO_STEP,
    TURBO_PRODUCED,
    TURBO_B_LOAD,
    TURBO_ZERO,
    TURBO_ZERO_A,
    TURBO_ZERO_B,
    WALK_GAP,
    WALK_GAP_STORE,
    WALK_X,
    WALK_X3,
    WALK_START,
    WALK_TEST,
    WALK_STREAM,
    WALK_MINUS,
    WALK_PLUS,
    WALK_COUNT,
    WALK_KEPT,
    WALK_END,
    ROW_LOAD,
    ROW_LAST,
    ROW_END_WORD,
    ROW_START,
    ROW_PRIME,
    ROW_START_WORD,
    CHANNEL_NEXT,
    FINAL,
    READY,
    SETTLE,
    OFFSET_QUOTIENT,
    SCAN_TEST,
    LIMIT_TEST,
    CONV_TEST,
    STREAM_TEST,
    STREAM_SMALL_TEST,
    SEGMENT_TEST,
    OFFSET_TEST,
    BASE_TEST,
    ARITH,
    DIVIDE_FIX
  } state_t;

  typedef enum logic [4:0] {
    B_ZERO,
    B_ACC,
    B_LOW,
    B_WEIGHT,
    B_TEMP,
    B_TEMP_WIDE,
    B_TOTAL,
    B_TOTAL_PREV,
    B_BITS,
    B_RM,
    B_BASE,
    B_DATA,
    B_ROWS,
    B_AMOUNT,
    B_HALF,
    B_THIRD,
    B_MINUS,
    B_PLUS,
    B_START_A,
    B_START_B,
    B_CONSTANT,
    B_GCD,
    B_COUNT
  } b_select_t;

  state_t    state_q;
  state_t    return_q;
  state_t    resume_q;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic signed [WIDTH-1:0] acc_q;
  logic [WIDTH-1:0]        low_q;
  logic [5:0]              count_q;
  logic                    first_q;
  logic                    divide_q;
  logic [B_COUNT-1:0]      operand_q;
  logic [7:0]              operand_constant_q;

  logic [23:0]             weight_q;
  logic [23:0]             temp_q;
  logic [15:0]             spare_q;
  logic [3:0][14:0]        total_q;
  logic [15:0]             amount_q;
  logic [14:0]             third_q;
  logic [17:0]             minus_q;
  logic [17:0]             plus_q;
  logic signed [18:0]      start_a_q;
  logic signed [18:0]      start_b_q;

  logic [1:0]              channel_q;
  logic [ENGINE_BITS-1:0]  engine_q;
  logic [3:0]              slot_q;
  logic [2:0]              code_q;
  logic                    stream_q;
  logic                    flag_q;
  logic                    fits_q;
  logic                    negative_q;
  logic                    zero_q;
  logic                    puncture_q;
  logic                    turbo_q;
  logic                    small_q;
  logic                    first_seen_q;
  logic                    first_now_q;
  logic                    last_now_q;
  logic [2:0]              reach_q;
  logic [2:0]              event_q;
  logic                    prime_q;
  logic                    systematic_q;
  logic [1:0]              walk_phase_q;
  logic [1:0]              walk_stream_q;
  logic                    stepped_a_q;
  logic                    stepped_b_q;

  // Sum, and the last sum and its flags
  logic [WIDTH-1:0]        sum;
  logic [WIDTH-1:0]        bus_q;
  logic [3:0]              bus_zero_q;
  logic                    bus_negative;
  logic                    bus_zero;
  logic                    bus_positive;

  // ---------------------------------------------------------------------------
  // Values that follow from the CFN and the configuration
  // ---------------------------------------------------------------------------

  logic [3:0]      active;
  logic [3:0][2:0] frame_number;
  logic [3:0][2:0] column_of;
  logic [3:0]      bank_of;
  logic [3:0][1:0] phase_of;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      active[c] = (3'(c) < cfg_channels);
      frame_number[c] = build_cfn[2:0] & ((3'd1 << cfg_tti[c]) - 3'd1);
      bank_of[c] = build_cfn[3'(cfg_tti[c])];
      case (cfg_tti[c])
        2'd0:    column_of[c] = 3'd0;
        2'd1:    column_of[c] = frame_number[c];
        2'd2:    column_of[c] = {1'b0, frame_number[c][0], frame_number[c][1]};
        default: column_of[c] = {frame_number[c][0], frame_number[c][1], frame_number[c][2]};
      endcase

      // Stream of frame bit 0 of a punctured turbo channel
      case (frame_number[c])
        3'd1, 3'd4, 3'd7: phase_of[c] = 2'd1;
        3'd2, 3'd5:       phase_of[c] = 2'd2;
        default:          phase_of[c] = 2'd0;
      endcase
      if (cfg_tti[c] == 2'd2) begin
        phase_of[c] = (phase_of[c] == 2'd0) ? 2'd0 : 2'd3 - phase_of[c];
      end
    end
  end

  // Load the bank, column and phase on the build start
  // The engines' column selection reads them, and from build_cfn through the decode that path missed
  // 8.333 ns by 0.16 ns at placement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_bank <= '0;
      ch_column <= '0;
      ch_phase <= '0;
    end else if (!build_abort && (state_q == IDLE) && build_start) begin
      ch_bank <= bank_of;
      ch_column <= column_of;
      ch_phase <= phase_of;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ch_input_bits[c] = active[c] ? tf_frame_bits[c][ch_bank[c]] : 16'd0;
    end
  end

  // The frame sequencer holds the buffer and the CFN from the start of a build to its end.
  assign frame_buffer = build_buffer;

  // Take the channel's values into registers a cycle after channel_q changes
  // A state that changes channel_q passes through SETTLE, so no selection by channel_q stands in
  // front of the adder.
  logic [15:0] bits;
  logic [8:0]  rm;
  logic [9:0]  base;
  logic [1:0]  tti;
  logic [2:0]  column;
  logic [1:0]  phase;
  logic        coded_turbo;
  logic        channel_active;
  logic [14:0] total;
  logic [14:0] total_before;
  logic [2:0]  frame_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= 16'd0;
      rm <= 9'd0;
      base <= 10'd0;
      tti <= 2'd0;
      column <= 3'd0;
      phase <= 2'd0;
      coded_turbo <= 1'b0;
      channel_active <= 1'b0;
      total <= 15'd0;
      total_before <= 15'd0;
    end else begin
      bits <= ch_input_bits[channel_q];
      rm <= cfg_rm[channel_q];
      base <= cfg_base[channel_q];
      tti <= cfg_tti[channel_q];
      column <= ch_column[channel_q];
      phase <= ch_phase[channel_q];
      coded_turbo <= (cfg_coding[channel_q] == 2'd3);
      channel_active <= active[channel_q];
      total <= total_q[channel_q];
      total_before <= (channel_q == 2'd0) ? 15'd0 : total_q[channel_q - 2'd1];
    end
  end

  assign frame_mask = (3'd1 << tti) - 3'd1;

  // Frame format
  logic [2:0]  lowest_code;
  logic        dual_allowed;
  logic [14:0] data_bits;

  always_comb begin
    lowest_code = (cfg_min_sf > 3'd6) ? 3'd6 : cfg_min_sf;
    dual_allowed = cfg_dual && (lowest_code == 3'd0);
    data_bits = frame_dual ? 15'd19200 : (15'd150 << (3'd6 - frame_sf));
  end

  // Take the boundary's offset and states into registers a cycle after engine_q changes
  // ROW_START_WORD, which steps engine_q, passes through SETTLE, and the unit reads a boundary's states
  // two or more cycles after it stores them.
  logic [15:0] offset;
  logic [16:0] boundary_state_a;
  logic [16:0] boundary_state_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 16'd0;
      boundary_state_a <= 17'd0;
      boundary_state_b <= 17'd0;
    end else begin
      offset <= 16'd0;
      boundary_state_a <= 17'd0;
      boundary_state_b <= 17'd0;
      for (int e = 1; e < NUM_ENGINES; e++) begin
        if (int'(engine_q) == e) begin
          offset <= seg_position[e];
          boundary_state_a <= seg_state_a[e];
          boundary_state_b <= seg_state_b[e];
        end
      end
    end
  end

  // Values of acc_q that a step reads through logic, registered from the sum that loads it
  // Only the state after such a step reads them, and that step always loads acc_q from the sum, so they
  // are registered from every sum: the word of a bit of the frame's column (CHANNEL_LAST, ROW_LAST and
  // ROW_PRIME), the column that the shift table entry at the accumulated x*Q fills (SHIFT_START and
  // SHIFT_WALK), and the term 8*gcd(q, F)/F of an even step q from q's low bits (STEP_DOUBLE).
  logic [4:0]  locate_offset;
  logic [2:0]  shift_column;
  logic [1:0]  common_power;
  logic [9:0]  locate_word_q;
  logic        shift_match_q;
  logic [3:0]  gcd_step_q;

  always_comb begin
    locate_offset = 5'((acc_q[14:0] << tti) | 15'(column));

    shift_column = sum[5:3] & frame_mask;
    if (turbo_q) begin
      shift_column = (3'd3 * shift_column + (stream_q ? 3'd2 : 3'd1)) & frame_mask;
    end

    if (sum[3]) begin
      common_power = 2'd0;
    end else if (sum[4]) begin
      common_power = 2'd1;
    end else if (sum[5]) begin
      common_power = 2'd2;
    end else begin
      common_power = 2'd3;
    end
    if (common_power > tti) begin
      common_power = tti;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locate_word_q <= 10'd0;
      shift_match_q <= 1'b0;
      gcd_step_q <= 4'd0;
    end else begin
      locate_word_q <= 10'(((sum[14:0] << tti) | 15'(column)) >> 5);
      shift_match_q <= (shift_column == column);
      gcd_step_q <= sum[3] ? 4'd0 : ((4'd8 >> tti) << common_power);
    end
  end

  // Streams of a turbo channel's first three positions
  logic [2:0][1:0] entry_stream;
  logic            stepped_a;
  logic            stepped_b;
  logic [2:0]      entry_events;

  always_comb begin
    stepped_a = 1'b0;
    stepped_b = 1'b0;
    entry_stream[0] = phase;
    entry_stream[1] = add_mod3(phase, stream_step(tti[0]));
    entry_stream[2] = add_mod3(entry_stream[1], stream_step(tti[0]));
    for (int k = 0; k < 3; k++) begin
      if (!turbo_q) begin
        entry_stream[k] = 2'd1;
      end else if (third_q == 15'd0) begin
        entry_stream[k] = 2'd0;
      end
      stepped_a |= (entry_stream[k] == 2'd1);
      stepped_b |= (entry_stream[k] == 2'd2);
    end
    for (int k = 0; k < 3; k++) begin
      if (!turbo_q) begin
        entry_events[k] = event_q[k];
      end else begin
        case (entry_stream[k])
          2'd1:    entry_events[k] = event_q[0];
          2'd2:    entry_events[k] = event_q[1];
          default: entry_events[k] = 1'b0;
        endcase
      end
      entry_events[k] = entry_events[k] && reach_q[k];
    end
  end

  // Flags of the working registers
  logic low_at_end;
  logic gap_zero;

  always_comb begin
    low_at_end = (low_q[15:0] == bits);
    gap_zero = (weight_q[15:0] == 16'd0);
  end

  // ---------------------------------------------------------------------------
  // Operand selection
  // ---------------------------------------------------------------------------

  // Steps whose operands also depend on flags or data written on the way into them, decoded late from
  // registers of their own cycle
  typedef enum logic [4:0] {
    L_CONV_QUOTIENT,
    L_OFFSET_STORE,
    L_CHANNEL_AMOUNT,
    L_CHANNEL_POSITIONS,
    L_SHIFT_WALK,
    L_SHIFT_WALK_SMALL,
    L_STREAM_AMOUNT,
    L_STREAM_FOLD,
    L_STREAM_ZERO,
    L_TABLE,
    L_TABLE_TURBO,
    L_ENTRY_PLUS,
    L_ENTRY_PLUS_TURBO,
    L_ENTRY_B_PLUS,
    L_WALK_STREAM,
    L_WALK_PLUS,
    L_ARITH,
    L_DIVIDE_FIX,
    L_COUNT
  } late_t;

  typedef struct packed {
    logic               a_acc;
    logic               a_double;
    logic               a_weight;
    logic               a_locate;
    logic               a_spare;
    logic               a_pl;
    logic               a_offset;
    logic [B_COUNT-1:0] b;
    logic               invert;
    logic               carry;
    logic [7:0]         constant;
    logic [L_COUNT-1:0] late;
  } pick_t;

  // Operands of a state, decoded in the cycle before it
  // The channel's flags (turbo_q, puncture_q, negative_q), small_q, stream_q, prime_q, walk_stream_q,
  // the stepped flags and the channel registers are read here. None of them changes on the edge into a
  // state that reads them here, and the late steps above cover those that do.
  function automatic pick_t operands_of(input state_t step);
    pick_t pick;
    logic  plain_small;
    logic  plain_puncture;
    logic  walk_b;
    pick = '0;
    plain_small = small_q && !turbo_q;
    plain_puncture = puncture_q && !turbo_q;
    walk_b = (walk_stream_q == 2'd2);
    case (step)
      RM_FIRST, RM_TAKE: begin
        pick.b[B_RM] = 1'b1;
      end
      RM_COMPARE: begin
        pick.a_acc = 1'b1;
        pick.b[B_RM] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      BASE_LAUNCH, BASE_STORE, SCAN_STORE, AMOUNT_DIVIDE, CONV_REMAINDER, EINI_LAUNCH, TURBO_ESTIMATE,
      OFFSET_COLUMN: begin
        pick.a_acc = 1'b1;
      end
      CHANNEL_REPEAT, STEP_DOUBLE, TURBO_PLUS, STREAM_MINUS, SCAN_DOUBLE, ZERO_PLUS, CONV_PLUS, CONV_MINUS: begin
        pick.a_double = 1'b1;
      end
      CONV_RATIO: begin
        pick.a_acc = (tti != 2'd0) && !negative_q;
        pick.b[B_TEMP] = (tti != 2'd0) && negative_q;
      end
      PUNCTURE_LAUNCH, SCAN_START, REPEAT_POSITION, TURBO_U, WALK_GAP: begin
        pick.b[B_TEMP] = 1'b1;
      end
      TURBO_BITS, WEIGHT_NEXT, AMOUNT_NEXT, ZERO_BITS, CONV_BITS, CHANNEL_TRIPLETS, CONV_COMPLEMENT,
      CONV_STEP: begin
        pick.b[B_BITS] = 1'b1;
      end
      TURBO_U2: begin
        pick.a_acc = 1'b1;
        pick.b[B_CONSTANT] = 1'b1;
        pick.constant = 8'd2;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      WALK_START, SEGMENT_CHECK: begin
        pick.a_offset = 1'b1;
      end
      WEIGHT_ADD: begin
        pick.a_acc = 1'b1;
        pick.b[B_WEIGHT] = 1'b1;
      end
      EMPTY: begin
        pick.b[B_WEIGHT] = 1'b1;
      end
      SCAN_COMPARE, CONV_DIVISOR, WALK_GAP_STORE: begin
        pick.a_acc = 1'b1;
        pick.b[B_WEIGHT] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      LIMIT_LAUNCH: begin
        pick.a_pl = 1'b1;
      end
      LIMIT_COMPARE: begin
        pick.a_acc = 1'b1;
        pick.b[B_TEMP_WIDE] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      AMOUNT_ADD: begin
        pick.a_acc = 1'b1;
        pick.b[B_TEMP] = 1'b1;
      end
      AMOUNT_SCALE: begin
        pick.b[B_DATA] = 1'b1;
      end
      OFFSET_NEXT: begin
        pick.a_weight = 1'b1;
        pick.b[B_DATA] = 1'b1;
      end
      OFFSET_ROW, OFFSET_QUOTIENT, STREAM_QUOTIENT, TURBO_BASE, TURBO_THIRD, WALK_END: begin
        pick.b[B_LOW] = 1'b1;
      end
      CONV_QUOTIENT: begin
        pick.b[B_LOW] = 1'b1;
        pick.late[L_CONV_QUOTIENT] = small_q;
      end
      OFFSET_DPDCH: begin
        pick.a_acc = 1'b1;
        pick.b[B_ROWS] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      OFFSET_STORE: begin
        pick.a_acc = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
        pick.late[L_OFFSET_STORE] = 1'b1;
      end
      CHANNEL_TOTAL: begin
        pick.b[B_TOTAL] = 1'b1;
      end
      CHANNEL_OUTPUTS, SEGMENT_OFFSET: begin
        pick.a_acc = 1'b1;
        pick.b[B_TOTAL_PREV] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      CHANNEL_DELTA, CONV_SMALL: begin
        pick.a_acc = (step == CHANNEL_DELTA);
        pick.a_double = (step == CONV_SMALL);
        pick.b[B_BITS] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      CHANNEL_AMOUNT: begin
        pick.late[L_CHANNEL_AMOUNT] = 1'b1;
      end
      CHANNEL_POSITIONS: begin
        pick.late[L_CHANNEL_POSITIONS] = 1'b1;
      end
      CHANNEL_LAST, ROW_LAST, REPEAT_LAUNCH, TURBO_STEP: begin
        pick.a_acc = 1'b1;
        pick.invert = 1'b1;
      end
      CHANNEL_WORD, ROW_END_WORD, ROW_START_WORD: begin
        pick.a_locate = 1'b1;
        pick.b[B_BASE] = 1'b1;
      end
      CHANNEL_FIRST: begin
        pick.b[B_BASE] = 1'b1;
      end
      ZERO_START, STREAM_OPEN: begin
        pick.carry = 1'b1;
      end
      CONV_AMOUNT: begin
        pick.b[B_AMOUNT] = 1'b1;
      end
      STEP_GCD: begin
        pick.a_acc = 1'b1;
        pick.b[B_GCD] = 1'b1;
        pick.invert = !plain_small;
        pick.carry = !plain_small;
      end
      SHIFT_START: begin
        pick.b[B_CONSTANT] = !plain_small;
        pick.constant = 8'd7;
      end
      SHIFT_WALK: begin
        pick.a_acc = !(turbo_q && small_q);
        pick.late[L_SHIFT_WALK] = !(turbo_q && small_q);
        pick.late[L_SHIFT_WALK_SMALL] = turbo_q && small_q;
      end
      EINI_REMAINDER: begin
        pick.a_acc = turbo_q && stream_q;
        pick.a_double = !(turbo_q && stream_q);
        pick.carry = !turbo_q;
      end
      CONV_START: begin
        pick.a_acc = 1'b1;
        pick.b[B_MINUS] = puncture_q;
        pick.invert = puncture_q;
        pick.carry = puncture_q;
      end
      TURBO_TRIPLETS, TURBO_X3, WALK_X3: begin
        pick.a_double = 1'b1;
        pick.b[B_THIRD] = 1'b1;
      end
      STREAM_AMOUNT: begin
        pick.b[B_HALF] = 1'b1;
        pick.late[L_STREAM_AMOUNT] = 1'b1;
      end
      STREAM_RATIO, TURBO_X, WALK_X: begin
        pick.b[B_THIRD] = 1'b1;
      end
      STREAM_SMALL: begin
        pick.a_acc = 1'b1;
        pick.b[B_CONSTANT] = 1'b1;
        pick.constant = 8'd3;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      STREAM_UNIT: begin
        pick.b[B_CONSTANT] = 1'b1;
        pick.constant = 8'd8;
      end
      STREAM_HALF: begin
        pick.a_acc = 1'b1;
        pick.b[B_THIRD] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      STREAM_FOLD: begin
        pick.a_acc = 1'b1;
        pick.b[B_THIRD] = 1'b1;
        pick.late[L_STREAM_FOLD] = 1'b1;
      end
      STREAM_ZERO: begin
        pick.late[L_STREAM_ZERO] = 1'b1;
      end
      STREAM_START: begin
        pick.a_acc = 1'b1;
        pick.b[B_HALF] = stream_q;
        pick.b[B_MINUS] = !stream_q;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      TABLE: begin
        pick.late[L_TABLE] = !turbo_q;
        pick.late[L_TABLE_TURBO] = turbo_q;
      end
      ENTRY_FIRST, SEGMENT_PLAIN_A, TURBO_ZERO_A: begin
        pick.b[B_START_A] = 1'b1;
      end
      ENTRY_MINUS, PUNCTURE_SCALE, PUNCTURE_MINUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_MINUS] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      ENTRY_PLUS: begin
        pick.a_acc = !(turbo_q && !stepped_a_q);
        pick.b[B_START_A] = turbo_q && !stepped_a_q;
        pick.late[L_ENTRY_PLUS] = !turbo_q;
        pick.late[L_ENTRY_PLUS_TURBO] = turbo_q && stepped_a_q;
      end
      ENTRY_B_FIRST, ENTRY_END, SEGMENT_PLAIN_B, TURBO_ZERO_B: begin
        pick.b[B_START_B] = 1'b1;
      end
      ENTRY_B_MINUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_HALF] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      ENTRY_B_PLUS: begin
        pick.a_acc = stepped_b_q;
        pick.b[B_START_B] = !stepped_b_q;
        pick.late[L_ENTRY_B_PLUS] = stepped_b_q;
      end
      SEGMENT_COMPARE: begin
        pick.a_acc = 1'b1;
        pick.b[B_TOTAL] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      NUMERATOR_PLUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_THIRD] = stream_q;
        pick.b[B_PLUS] = !stream_q;
      end
      STATE_MINUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_HALF] = stream_q;
        pick.b[B_MINUS] = !stream_q;
      end
      NUMERATOR_START: begin
        pick.a_acc = 1'b1;
        pick.b[B_START_B] = stream_q;
        pick.b[B_START_A] = !stream_q;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      STATE_PLUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_WEIGHT] = plain_puncture;
        pick.b[B_THIRD] = !plain_puncture && stream_q;
        pick.b[B_PLUS] = !plain_puncture && !stream_q;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      STATE_STORE: begin
        pick.b[B_ACC] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      REPEAT_INPUT: begin
        pick.a_acc = 1'b1;
        pick.b[B_LOW] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      PUNCTURE_PLUS: begin
        pick.b[B_PLUS] = 1'b1;
      end
      PUNCTURE_START: begin
        pick.a_acc = 1'b1;
        pick.b[B_START_A] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      PUNCTURE_POSITION, WALK_COUNT: begin
        pick.b[B_LOW] = 1'b1;
        pick.carry = 1'b1;
      end
      TURBO_KEPT: begin
        pick.a_acc = 1'b1;
        pick.b[B_AMOUNT] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      TURBO_SCALE, TURBO_U3: begin
        pick.a_double = 1'b1;
        pick.b[B_ACC] = 1'b1;
      end
      TURBO_POSITION: begin
        pick.a_double = 1'b1;
        pick.b[B_LOW] = 1'b1;
      end
      TURBO_PRODUCED: begin
        pick.a_weight = 1'b1;
        pick.b[B_LOW] = 1'b1;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      TURBO_B_LOAD, ROW_LOAD, ROW_START: begin
        pick.a_spare = 1'b1;
      end
      WALK_STREAM: begin
        pick.late[L_WALK_STREAM] = 1'b1;
      end
      WALK_MINUS: begin
        pick.a_acc = 1'b1;
        pick.b[B_HALF] = walk_b;
        pick.b[B_MINUS] = !walk_b;
        pick.invert = 1'b1;
        pick.carry = 1'b1;
      end
      WALK_PLUS: begin
        pick.a_acc = 1'b1;
        pick.late[L_WALK_PLUS] = 1'b1;
      end
      WALK_KEPT: begin
        pick.a_weight = 1'b1;
        pick.invert = 1'b1;
      end
      ROW_PRIME: begin
        pick.a_acc = 1'b1;
        pick.invert = 1'b1;
        pick.carry = !prime_q;
      end
      ARITH: begin
        pick.a_double = 1'b1;
        pick.late[L_ARITH] = 1'b1;
      end
      DIVIDE_FIX: begin
        pick.a_acc = 1'b1;
        pick.late[L_DIVIDE_FIX] = 1'b1;
      end
      default: begin
      end
    endcase
    return pick;
  endfunction

  // Decode the operands of the next state a cycle ahead
  // The state decode of about 150 states stood in front of the adder and took 3.5 ns at placement, so
  // only the flags and data of the late steps are decoded in the adder's own cycle, from one register
  // for each late step.
  state_t             state_d;
  pick_t              pick_d;
  pick_t              pick_q;
  logic [L_COUNT-1:0] late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= '0;
      stepped_a_q <= 1'b0;
      stepped_b_q <= 1'b0;
    end else begin
      pick_q <= pick_d;
      stepped_a_q <= stepped_a;
      stepped_b_q <= stepped_b;
    end
  end

  assign late_q = pick_q.late;

  // Conditions of the late steps
  logic table_start;
  logic table_half;
  logic table_first;
  logic walk_b;
  logic shift_take;
  logic arith_divide;

  always_comb begin
    table_start = (slot_q == 4'd0) || (slot_q == 4'd2) || (slot_q == 4'd5) || (slot_q == 4'd9);
    table_half = (slot_q == 4'd5) || (slot_q == 4'd7);
    table_first = late_q[L_TABLE] || (late_q[L_TABLE_TURBO] && (slot_q < 4'd5));
    walk_b = (walk_stream_q == 2'd2);
    shift_take = late_q[L_SHIFT_WALK_SMALL] && shift_match_q;
    arith_divide = divide_q && (first_q || !acc_q[WIDTH-1]);
  end

  // Add the late steps' choices to the registered ones
  // A threshold row starts from E_m alone or adds E_m to the row before, and each further slot
  // subtracts E_p.
  logic               a_acc;
  logic               a_double;
  logic               a_weight;
  logic               a_state_a;
  logic               a_state_b;
  logic [B_COUNT-1:0] b_pick;
  logic               b_invert;
  logic               carry_in;
  logic               shift_in;
  logic               table_subtract;
  logic               operand_skip;

  always_comb begin
    table_subtract = (table_first && !table_start) || (late_q[L_TABLE_TURBO] && !table_first && !table_half);
    a_acc = pick_q.a_acc
          | (late_q[L_CHANNEL_AMOUNT] && !bus_negative)
          | (late_q[L_SHIFT_WALK_SMALL] && !shift_match_q)
          | (late_q[L_STREAM_ZERO] && !bus_zero)
          | table_subtract;
    a_double = pick_q.a_double && !(late_q[L_ARITH] && first_q);
    a_weight = pick_q.a_weight
             | (table_first && table_start && (slot_q != 4'd0))
             | (late_q[L_TABLE_TURBO] && !table_first && (slot_q == 4'd7));

    b_pick = pick_q.b;
    b_pick[B_TEMP] |= (late_q[L_CHANNEL_POSITIONS] && !puncture_q)
                    | ((late_q[L_SHIFT_WALK] || late_q[L_SHIFT_WALK_SMALL]) && !shift_match_q);
    b_pick[B_ROWS] |= late_q[L_OFFSET_STORE] && !bus_negative;
    b_pick[B_ACC] |= late_q[L_CHANNEL_AMOUNT] && bus_negative;
    b_pick[B_BITS] |= late_q[L_CHANNEL_POSITIONS] && puncture_q;
    b_pick[B_WEIGHT] |= shift_take && acc_q[3];
    b_pick[B_MINUS] |= table_first && table_start;
    b_pick[B_PLUS] |= (late_q[L_STREAM_ZERO] && bus_zero && !stream_q)
                    | (table_first && !table_start)
                    | (late_q[L_ENTRY_PLUS] && event_q[slot_q[1:0]])
                    | (late_q[L_ENTRY_PLUS_TURBO] && event_q[0])
                    | (late_q[L_WALK_PLUS] && flag_q && !walk_b);
    b_pick[B_THIRD] |= (late_q[L_STREAM_ZERO] && bus_zero && stream_q)
                     | (late_q[L_TABLE_TURBO] && !table_first && !table_half)
                     | (late_q[L_ENTRY_B_PLUS] && event_q[1])
                     | (late_q[L_WALK_PLUS] && flag_q && walk_b);
    b_pick[B_HALF] |= late_q[L_TABLE_TURBO] && !table_first && table_half;
    a_state_a = late_q[L_WALK_STREAM] && !walk_b;
    a_state_b = late_q[L_WALK_STREAM] && walk_b;

    // A multiply adds its operand for a one in the multiplier, and a divide always takes it. The operand
    // is cleared after the adder's selection, so that low_q and acc_q do not reach every select line.
    b_pick = b_pick | operand_q;
    operand_skip = (late_q[L_ARITH] && !divide_q && !low_q[WIDTH-1]) || (late_q[L_DIVIDE_FIX] && !acc_q[WIDTH-1]);

    b_invert = pick_q.invert
             | (late_q[L_CHANNEL_AMOUNT] && bus_negative)
             | (late_q[L_STREAM_FOLD] && !bus_negative)
             | table_subtract
             | (late_q[L_ARITH] && arith_divide);
    carry_in = pick_q.carry
             | (late_q[L_CONV_QUOTIENT] && !bus_zero)
             | (late_q[L_CHANNEL_AMOUNT] && bus_negative)
             | (late_q[L_STREAM_AMOUNT] && !stream_q && amount_q[0])
             | (late_q[L_STREAM_FOLD] && !bus_negative)
             | table_subtract
             | (late_q[L_ARITH] && arith_divide);
    shift_in = late_q[L_ARITH] && divide_q && low_q[WIDTH-1];
  end

  // ---------------------------------------------------------------------------
  // The adder
  // ---------------------------------------------------------------------------

  logic [7:0]       constant;
  logic [WIDTH-1:0] a_value;
  logic [WIDTH-1:0] b_value;
  logic             sum_negative;

  always_comb begin
    constant = pick_q.constant | ({8{late_q[L_ARITH] || late_q[L_DIVIDE_FIX]}} & operand_constant_q);
    a_value = ({WIDTH{a_acc}} & acc_q)
            | ({WIDTH{a_double}} & {acc_q[WIDTH-2:0], 1'b0})
            | ({WIDTH{a_weight}} & WIDTH'(weight_q))
            | ({WIDTH{pick_q.a_locate}} & WIDTH'(locate_word_q))
            | ({WIDTH{pick_q.a_spare}} & WIDTH'(spare_q))
            | ({WIDTH{pick_q.a_pl}} & WIDTH'(cfg_pl))
            | ({WIDTH{pick_q.a_offset}} & WIDTH'(offset))
            | ({WIDTH{a_state_a}} & WIDTH'($signed(boundary_state_a)))
            | ({WIDTH{a_state_b}} & WIDTH'($signed(boundary_state_b)))
            | WIDTH'(shift_in);
    b_value = ({WIDTH{b_pick[B_ACC]}} & acc_q)
            | ({WIDTH{b_pick[B_LOW]}} & WIDTH'(low_q[23:0]))
            | ({WIDTH{b_pick[B_WEIGHT]}} & WIDTH'(weight_q))
            | ({WIDTH{b_pick[B_TEMP]}} & WIDTH'(temp_q))
            | ({WIDTH{b_pick[B_TEMP_WIDE]}} & WIDTH'({temp_q, 8'd0}))
            | ({WIDTH{b_pick[B_TOTAL]}} & WIDTH'(total))
            | ({WIDTH{b_pick[B_TOTAL_PREV]}} & WIDTH'(total_before))
            | ({WIDTH{b_pick[B_BITS]}} & WIDTH'(bits))
            | ({WIDTH{b_pick[B_RM]}} & WIDTH'(rm))
            | ({WIDTH{b_pick[B_BASE]}} & WIDTH'(base))
            | ({WIDTH{b_pick[B_DATA]}} & WIDTH'(data_bits))
            | ({WIDTH{b_pick[B_ROWS]}} & WIDTH'(frame_rows))
            | ({WIDTH{b_pick[B_AMOUNT]}} & WIDTH'(amount_q))
            | ({WIDTH{b_pick[B_HALF]}} & WIDTH'(amount_q[15:1]))
            | ({WIDTH{b_pick[B_THIRD]}} & WIDTH'(third_q))
            | ({WIDTH{b_pick[B_MINUS]}} & WIDTH'(minus_q))
            | ({WIDTH{b_pick[B_PLUS]}} & WIDTH'(plus_q))
            | ({WIDTH{b_pick[B_START_A]}} & WIDTH'(start_a_q))
            | ({WIDTH{b_pick[B_START_B]}} & WIDTH'(start_b_q))
            | ({WIDTH{b_pick[B_CONSTANT]}} & WIDTH'(constant))
            | ({WIDTH{b_pick[B_GCD]}} & WIDTH'(gcd_step_q));

    b_value = b_value & {WIDTH{!operand_skip}};
    sum = a_value + (b_invert ? ~b_value : b_value) + WIDTH'(carry_in);
    sum_negative = sum[WIDTH-1];
  end


  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Store each result a cycle after it is formed
  // The output registers load from a registered copy of the sum and of the state, channel, slot and
  // engine that formed it, so that neither the adder nor its flags drive their 1,300 loads and enables
  // in the same cycle.
  state_t                 store_q;
  logic [1:0]             store_channel_q;
  logic [3:0]             store_slot_q;
  logic [ENGINE_BITS-1:0] store_engine_q;
  logic                   store_stream_b_q;
  logic [BOUNDARY_BITS-1:0] store_boundary;

  assign store_boundary = store_engine_q[BOUNDARY_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= IDLE;
      bus_q <= '0;
      store_channel_q <= 2'd0;
      store_slot_q <= 4'd0;
      store_engine_q <= '0;
      store_stream_b_q <= 1'b0;
    end else begin
      store_q <= build_abort ? IDLE : state_q;
      bus_q <= sum;
      store_channel_q <= channel_q;
      store_slot_q <= slot_q;
      store_engine_q <= engine_q;
      store_stream_b_q <= (state_q == STATE_STORE) ? stream_q : (walk_stream_q == 2'd2);
    end
  end


  // Keep the zero flag of the sum in registers of their own, away from bus_q's loads, and in four parts
  // to shorten the path behind the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_zero_q <= '0;
    end else begin
      bus_zero_q <= {sum[37:29] == '0, sum[28:19] == '0, sum[18:10] == '0, sum[9:0] == '0};
    end
  end
  logic [16:0] table_value;

  always_comb begin
    bus_negative = bus_q[WIDTH-1];
    bus_zero = &bus_zero_q;
    bus_positive = !bus_negative && !bus_zero;

    // Saturate the compared threshold slots and wrap the subtracted ones
    if ((store_slot_q < 4'd9) && !bus_negative && (bus_q[WIDTH-2:16] != '0)) begin
      table_value = 17'sd65535;
    end else if ((store_slot_q < 4'd9) && bus_negative && (bus_q[WIDTH-2:16] != '1)) begin
      table_value = -17'sd65536;
    end else begin
      table_value = bus_q[16:0];
    end
  end

  // Word writes of the arrays that several steps load, each from bus_q
  logic                     positions_write;
  logic                     positions_all;
  logic                     entry_write;
  logic [1:0]               entry_word;
  logic                     position_write;
  logic                     position_all;
  logic [ENGINE_BITS-1:0]   position_index;
  logic                     input_write;
  logic                     input_all;
  logic [ENGINE_BITS-1:0]   input_index;
  logic                     state_a_write;
  logic [ENGINE_BITS-1:0]   state_a_index;
  logic                     state_b_write;
  logic [ENGINE_BITS-1:0]   state_b_index;
  logic                     end_word_write;
  logic [ENGINE_BITS-1:0]   end_word_index;

  always_comb begin
    positions_write = 1'b0;
    positions_all = 1'b0;
    entry_write = 1'b0;
    entry_word = 2'd0;
    position_write = 1'b0;
    position_all = 1'b0;
    position_index = store_engine_q;
    input_write = 1'b0;
    input_all = 1'b0;
    input_index = store_engine_q;
    state_a_write = 1'b0;
    state_a_index = store_engine_q;
    state_b_write = 1'b0;
    state_b_index = store_engine_q;
    end_word_write = 1'b0;
    end_word_index = store_engine_q - 1'b1;
    case (store_q)

      // A frame without channel bits clears the positions, from the zero sum of FINAL
      FINAL: begin
        positions_write = frame_empty;
        positions_all = 1'b1;
        position_write = frame_empty;
        position_all = 1'b1;
        input_write = frame_empty;
        input_all = 1'b1;
      end
      OFFSET_ROW, SEGMENT_PLAIN, PUNCTURE_POSITION, WALK_END, REPEAT_POSITION, TURBO_POSITION, TURBO_ZERO: begin
        position_write = 1'b1;
        input_write = (store_q == SEGMENT_PLAIN) || (store_q == PUNCTURE_POSITION) || (store_q == WALK_END);
      end
      REPEAT_INPUT: begin
        input_write = 1'b1;
      end
      CHANNEL_POSITIONS: begin
        positions_write = 1'b1;
        position_write = !bus_zero;
        position_index = ENGINE_BITS'(NUM_ENGINES);
      end
      CHANNEL_TRIPLETS: begin
        input_write = last_now_q;
        input_index = ENGINE_BITS'(NUM_ENGINES);
      end
      CHANNEL_WORD: begin
        end_word_write = last_now_q;
        end_word_index = ENGINE_BITS'(NUM_ENGINES - 1);
      end
      ROW_END_WORD: begin
        end_word_write = 1'b1;
      end
      ENTRY_FIRST: begin
        entry_write = 1'b1;
        state_a_write = first_now_q;
        state_a_index = '0;
      end
      ENTRY_PLUS: begin
        entry_write = 1'b1;
        entry_word = turbo_q ? 2'd1 : store_slot_q[1:0] + 2'd1;
      end
      ENTRY_B_FIRST: begin
        entry_write = 1'b1;
        entry_word = 2'd2;
      end
      ENTRY_B_PLUS: begin
        entry_write = 1'b1;
        entry_word = 2'd3;
      end
      ENTRY_END: begin
        state_b_write = first_now_q;
        state_b_index = '0;
      end
      SEGMENT_PLAIN_A, TURBO_ZERO_A: begin
        state_a_write = 1'b1;
      end
      SEGMENT_PLAIN_B, TURBO_ZERO_B: begin
        state_b_write = 1'b1;
      end
      STATE_STORE, WALK_PLUS: begin
        state_a_write = !store_stream_b_q;
        state_b_write = store_stream_b_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_positions <= '0;
      ch_entry_state <= '0;
      seg_position <= '0;
      seg_input <= '0;
      seg_state_a <= '0;
      seg_state_b <= '0;
      seg_end_word <= '0;
    end else if (!build_abort) begin
      for (int c = 0; c < 4; c++) begin
        if (positions_write && (positions_all || (store_channel_q == 2'(c)))) begin
          ch_positions[c] <= bus_q[15:0];
        end
        for (int k = 0; k < 4; k++) begin
          if (entry_write && (store_channel_q == 2'(c)) && (entry_word == 2'(k))) begin
            ch_entry_state[c][k] <= bus_q[16:0];
          end
        end
      end
      for (int e = 0; e <= NUM_ENGINES; e++) begin
        if (position_write && (position_all || (int'(position_index) == e))) begin
          seg_position[e] <= bus_q[15:0];
        end
        if (input_write && (input_all || (int'(input_index) == e))) begin
          seg_input[e] <= bus_q[15:0];
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (state_a_write && (int'(state_a_index) == e)) begin
          seg_state_a[e] <= bus_q[16:0];
        end
        if (state_b_write && (int'(state_b_index) == e)) begin
          seg_state_b[e] <= bus_q[16:0];
        end
        if (end_word_write && (int'(end_word_index) == e)) begin
          seg_end_word[e] <= bus_q[9:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      params_ready <= 1'b0;
      frame_empty <= 1'b0;
      first_seen_q <= 1'b0;
      first_now_q <= 1'b0;
      last_now_q <= 1'b0;
      reach_q <= 3'd0;
      event_q <= 3'd0;
      ch_puncture <= '0;
      ch_turbo <= '0;
      ch_last_word <= '0;
      ch_triplets <= '0;
      ch_threshold <= '0;
      ch_entry_stream <= '0;
      ch_entry_events <= '0;
      seg_channel <= '0;
      seg_prime <= '0;
      seg_start_word <= '0;
      seg_start_offset <= '0;
      seg_phase <= '0;
      seg_dpdch <= '0;
      seg_row <= '0;
      seg_column <= '0;
    end else if (build_abort) begin
      params_ready <= 1'b0;
    end else begin
      case (store_q)

        // Frame
        EMPTY: begin
          frame_empty <= bus_zero;
        end
        FINAL: begin
          if (frame_empty) begin
            seg_channel <= '0;
            seg_prime <= '0;
          end
          params_ready <= 1'b1;
        end

        // Boundary columns, DPDCHs and rows
        OFFSET_COLUMN: begin
          seg_column[store_engine_q] <= bus_q[4:0];
        end
        OFFSET_DPDCH: begin
          seg_dpdch[store_boundary] <= !bus_negative;
        end
        OFFSET_STORE: begin
          seg_row[store_engine_q] <= bus_q[8:0];
        end

        // Channel fields, and the first and last channel with positions
        OFFSET_START: begin
          first_seen_q <= 1'b0;
          first_now_q <= 1'b0;
        end
        CHANNEL_TOTAL: begin
          first_seen_q <= first_seen_q || first_now_q;
          first_now_q <= 1'b0;
        end
        CHANNEL_DELTA: begin
          ch_puncture[store_channel_q] <= !bus_positive;
          ch_turbo[store_channel_q] <= coded_turbo && bus_negative;
        end
        CHANNEL_POSITIONS: begin
          reach_q <= {(bus_q[15:2] != 14'd0) || (bus_q[1:0] == 2'd3), bus_q[15:1] != 15'd0, !bus_zero};
          last_now_q <= !bus_zero;
          if (!bus_zero) begin
            seg_channel[NUM_ENGINES] <= store_channel_q;
          end
          if (!bus_zero && !first_seen_q) begin
            first_now_q <= 1'b1;
            seg_channel[0] <= store_channel_q;
          end
        end
        CHANNEL_TRIPLETS, TURBO_TRIPLETS: begin
          ch_triplets[store_channel_q] <= bus_q[15:0];
        end
        CHANNEL_WORD: begin
          ch_last_word[store_channel_q] <= bus_q[9:0];
        end
        CHANNEL_FIRST: begin
          seg_start_word[0] <= bus_q[9:0];
          seg_start_offset[0] <= 5'(column);
          seg_phase[0] <= phase;
        end

        // Thresholds and entry events
        TABLE: begin
          ch_threshold[store_channel_q][store_slot_q] <= table_value;
        end
        ENTRY_FIRST: begin
          event_q[0] <= !bus_positive;
        end
        ENTRY_PLUS: begin
          if (!turbo_q && (store_slot_q[1:0] != 2'd2)) begin
            event_q[store_slot_q[1:0] + 2'd1] <= !bus_positive;
          end
        end
        ENTRY_B_FIRST: begin
          event_q[1] <= !bus_positive;
        end
        ENTRY_END: begin
          ch_entry_events[store_channel_q] <= entry_events;
          ch_entry_stream[store_channel_q] <= entry_stream;
        end

        // Segment starts
        SEGMENT_OFFSET: begin
          seg_channel[store_engine_q] <= store_channel_q;
          seg_phase[store_engine_q] <= phase;
          seg_prime[store_boundary] <= 1'b0;
        end
        REPEAT_INPUT: begin
          seg_prime[store_boundary] <= 1'b1;
        end
        WALK_END: begin
          seg_phase[store_engine_q] <= walk_phase_q;
        end
        ROW_START_WORD: begin
          seg_start_word[store_engine_q] <= bus_q[9:0];
          seg_start_offset[store_engine_q] <= locate_offset;
        end

        default: begin
        end
      endcase
      if ((state_q == READY) && build_done) begin
        params_ready <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Start a multiply or divide on the adder
  task automatic launch(input state_t next, input b_select_t source, input logic [7:0] source_constant,
                        input logic divide, input logic wide, input logic [5:0] steps);
    low_q <= wide ? sum : {sum[20:0], 17'd0};
    count_q <= steps;
    first_q <= 1'b1;
    divide_q <= divide;
    operand_q <= B_COUNT'(1) << source;
    operand_constant_q <= source_constant;
    return_q <= next;
  endtask

  // Next state
  // No transition reads the adder's sum, so that the next state's operands can be decoded and
  // registered in the same cycle. A step that branches on a result tests the registered copy in bus_q
  // one cycle later.
  task automatic go(input state_t next);
    state_d = next;
  endtask

  assign pick_d = operands_of(state_d);

  always_comb begin
    if (build_abort) begin
      go(IDLE);
    end else begin
      case (state_q)
        IDLE: begin
          if (build_start) begin
            go(CLEAR);
          end else begin
            go(IDLE);
          end
        end
        CLEAR:             go(RM_FIRST);
        RM_FIRST:          go(SETTLE);
        RM_COMPARE:        go(RM_TAKE);
        RM_TAKE: begin
          if (channel_q == 2'd3) begin
            go(BASE_LAUNCH);
          end else begin
            go(SETTLE);
          end
        end
        BASE_STORE:        go(SETTLE);
        WEIGHT_NEXT: begin
          if (channel_active) begin
            go(ARITH);
          end else begin
            go(EMPTY);
          end
        end
        WEIGHT_ADD: begin
          if (channel_q == 2'd3) begin
            go(EMPTY);
          end else begin
            go(SETTLE);
          end
        end
        EMPTY:             go(SCAN_START);
        SCAN_START:        go(SCAN_COMPARE);
        SCAN_COMPARE:      go(SCAN_TEST);
        SCAN_TEST: begin
          if (!bus_negative || (code_q == lowest_code)) begin
            go(SCAN_STORE);
          end else begin
            go(SCAN_DOUBLE);
          end
        end
        SCAN_DOUBLE:       go(SCAN_COMPARE);
        SCAN_STORE: begin
          if (!fits_q && dual_allowed) begin
            go(LIMIT_LAUNCH);
          end else begin
            go(FORMAT_SET);
          end
        end
        LIMIT_COMPARE:     go(LIMIT_TEST);
        LIMIT_TEST:        go(FORMAT_SET);
        FORMAT_SET: begin
          if (frame_empty) begin
            go(FINAL);
          end else begin
            go(AMOUNT_START);
          end
        end
        AMOUNT_START:      go(SETTLE);
        AMOUNT_NEXT: begin
          if (channel_active) begin
            go(ARITH);
          end else begin
            if (channel_q == 2'd3) begin
              go(OFFSET_START);
            end else begin
              go(SETTLE);
            end
          end
        end
        AMOUNT_ADD:        go(AMOUNT_SCALE);
        AMOUNT_STORE: begin
          if (channel_q == 2'd3) begin
            go(OFFSET_START);
          end else begin
            go(SETTLE);
          end
        end
        OFFSET_START: begin
          if (NUM_ENGINES == 1) begin
            go(SETTLE);
          end else begin
            go(OFFSET_NEXT);
          end
        end
        OFFSET_COLUMN:     go(OFFSET_QUOTIENT);
        OFFSET_QUOTIENT:   go(OFFSET_DPDCH);
        OFFSET_DPDCH:      go(OFFSET_STORE);
        OFFSET_STORE: begin
          if (engine_q == ENGINE_BITS'(NUM_ENGINES - 1)) begin
            go(CHANNEL_TOTAL);
          end else begin
            go(OFFSET_NEXT);
          end
        end
        CHANNEL_TOTAL:     go(CHANNEL_OUTPUTS);
        CHANNEL_OUTPUTS:   go(CHANNEL_REPEAT);
        CHANNEL_REPEAT:    go(CHANNEL_DELTA);
        CHANNEL_DELTA:     go(CHANNEL_AMOUNT);
        CHANNEL_AMOUNT:    go(CHANNEL_POSITIONS);
        CHANNEL_POSITIONS: go(CHANNEL_TRIPLETS);
        CHANNEL_TRIPLETS:  go(CHANNEL_LAST);
        CHANNEL_LAST:      go(CHANNEL_WORD);
        CHANNEL_WORD: begin
          if (first_now_q) begin
            go(CHANNEL_FIRST);
          end else begin
            go(CHANNEL_KIND);
          end
        end
        CHANNEL_FIRST:     go(CHANNEL_KIND);
        CHANNEL_KIND: begin
          if (zero_q) begin
            go(ZERO_START);
          end else begin
            if (turbo_q) begin
              go(TURBO_BITS);
            end else begin
              go(CONV_AMOUNT);
            end
          end
        end
        ZERO_START:        go(ZERO_BITS);
        ZERO_BITS:         go(ZERO_PLUS);
        ZERO_PLUS:         go(TABLE);
        CONV_AMOUNT:       go(CONV_MINUS);
        CONV_MINUS: begin
          if (negative_q) begin
            go(CONV_BITS);
          end else begin
            go(CONV_RATIO);
          end
        end
        CONV_BITS:         go(CONV_PLUS);
        CONV_PLUS:         go(CONV_RATIO);
        CONV_RATIO: begin
          if (tti == 2'd0) begin
            go(EINI_REMAINDER);
          end else begin
            if (negative_q) begin
              go(CONV_SMALL);
            end else begin
              go(ARITH);
            end
          end
        end
        CONV_REMAINDER:    go(CONV_SMALL);
        CONV_SMALL:        go(CONV_TEST);
        CONV_TEST: begin
          if (!flag_q && !bus_positive) begin
            go(CONV_STEP);
          end else begin
            go(CONV_COMPLEMENT);
          end
        end
        CONV_COMPLEMENT:   go(CONV_DIVISOR);
        CONV_DIVISOR:      go(CONV_STEP);
        CONV_QUOTIENT:     go(STEP_DOUBLE);
        STEP_DOUBLE: begin
          if (count_q == 6'd1) begin
            go(STEP_GCD);
          end else begin
            go(STEP_DOUBLE);
          end
        end
        STEP_GCD:          go(SHIFT_START);
        SHIFT_START:       go(SHIFT_WALK);
        SHIFT_WALK: begin
          if (!shift_match_q) begin
            go(SHIFT_WALK);
          end else begin
            if (turbo_q && small_q) begin
              go(EINI_LAUNCH);
            end else begin
              go(ARITH);
            end
          end
        end
        EINI_REMAINDER: begin
          if (!turbo_q) begin
            go(CONV_START);
          end else begin
            if (stream_q) begin
              go(STREAM_ZERO);
            end else begin
              go(STREAM_HALF);
            end
          end
        end
        CONV_START:        go(TABLE);
        TURBO_THIRD:       go(TURBO_PLUS);
        TURBO_PLUS:        go(TURBO_TRIPLETS);
        TURBO_TRIPLETS:    go(STREAM_AMOUNT);
        STREAM_AMOUNT:     go(STREAM_TEST);
        STREAM_TEST: begin
          if (bus_zero) begin
            go(STREAM_OPEN);
          end else begin
            if (stream_q) begin
              go(STREAM_RATIO);
            end else begin
              go(STREAM_MINUS);
            end
          end
        end
        STREAM_MINUS:      go(STREAM_RATIO);
        STREAM_QUOTIENT:   go(STREAM_SMALL);
        STREAM_SMALL:      go(STREAM_SMALL_TEST);
        STREAM_SMALL_TEST: begin
          if (bus_negative) begin
            go(STREAM_UNIT);
          end else begin
            go(STEP_DOUBLE);
          end
        end
        STREAM_UNIT:       go(SHIFT_START);
        STREAM_HALF:       go(STREAM_FOLD);
        STREAM_FOLD:       go(STREAM_ZERO);
        STREAM_ZERO:       go(STREAM_START);
        STREAM_START: begin
          if (stream_q) begin
            go(TABLE);
          end else begin
            go(STREAM_AMOUNT);
          end
        end
        STREAM_OPEN:       go(TABLE);
        TABLE: begin
          if (slot_q == (turbo_q ? 4'd9 : 4'd13)) begin
            go(ENTRY_FIRST);
          end else begin
            go(TABLE);
          end
        end
        ENTRY_FIRST:       go(ENTRY_MINUS);
        ENTRY_MINUS:       go(ENTRY_PLUS);
        ENTRY_PLUS: begin
          if (turbo_q) begin
            go(ENTRY_B_FIRST);
          end else begin
            if (slot_q[1:0] == 2'd2) begin
              go(ENTRY_END);
            end else begin
              go(ENTRY_MINUS);
            end
          end
        end
        ENTRY_B_FIRST:     go(ENTRY_B_MINUS);
        ENTRY_B_MINUS:     go(ENTRY_B_PLUS);
        ENTRY_B_PLUS:      go(ENTRY_END);
        ENTRY_END:         go(SEGMENT_CHECK);
        SEGMENT_CHECK: begin
          if (int'(engine_q) < NUM_ENGINES) begin
            go(SEGMENT_COMPARE);
          end else begin
            go(CHANNEL_NEXT);
          end
        end
        SEGMENT_COMPARE:   go(SEGMENT_TEST);
        SEGMENT_TEST: begin
          if (bus_negative) begin
            go(SEGMENT_OFFSET);
          end else begin
            go(CHANNEL_NEXT);
          end
        end
        SEGMENT_OFFSET:    go(OFFSET_TEST);
        OFFSET_TEST: begin
          if (turbo_q) begin
            if (temp_q[23:1] == 23'd0) begin
              go(TURBO_ZERO);
            end else begin
              go(TURBO_X);
            end
          end else if (bus_zero) begin
            go(SEGMENT_PLAIN);
          end else begin
            if (puncture_q) begin
              go(PUNCTURE_PLUS);
            end else begin
              go(REPEAT_LAUNCH);
            end
          end
        end
        SEGMENT_PLAIN:     go(SEGMENT_PLAIN_A);
        SEGMENT_PLAIN_A:   go(SEGMENT_PLAIN_B);
        SEGMENT_PLAIN_B:   go(ROW_LOAD);
        NUMERATOR_PLUS:    go(NUMERATOR_START);
        STATE_MINUS:       go(STATE_PLUS);
        STATE_PLUS:        go(STATE_STORE);
        STATE_STORE: begin
          if (turbo_q) begin
            go(TURBO_PRODUCED);
          end else begin
            if (puncture_q) begin
              go(SEGMENT_PLAIN_B);
            end else begin
              go(REPEAT_POSITION);
            end
          end
        end
        REPEAT_POSITION:   go(REPEAT_INPUT);
        REPEAT_INPUT:      go(SEGMENT_PLAIN_B);
        PUNCTURE_PLUS:     go(PUNCTURE_SCALE);
        PUNCTURE_SCALE:    go(PUNCTURE_LAUNCH);
        PUNCTURE_START:    go(PUNCTURE_MINUS);
        PUNCTURE_POSITION: go(STATE_MINUS);
        TURBO_X:           go(TURBO_X3);
        TURBO_X3:          go(TURBO_KEPT);
        TURBO_KEPT:        go(TURBO_SCALE);
        TURBO_SCALE:       go(TURBO_U);
        TURBO_U:           go(TURBO_U2);
        TURBO_U2:          go(TURBO_U3);
        TURBO_BASE:        go(BASE_TEST);
        BASE_TEST: begin
          if (bus_zero) begin
            go(TURBO_ZERO);
          end else begin
            go(TURBO_POSITION);
          end
        end
        TURBO_POSITION:    go(TURBO_STEP);
        TURBO_PRODUCED: begin
          if (stream_q) begin
            go(WALK_GAP);
          end else begin
            go(TURBO_B_LOAD);
          end
        end
        TURBO_ZERO:        go(TURBO_ZERO_A);
        TURBO_ZERO_A:      go(TURBO_ZERO_B);
        TURBO_ZERO_B:      go(WALK_GAP);
        WALK_GAP:          go(WALK_GAP_STORE);
        WALK_GAP_STORE:    go(WALK_X);
        WALK_X:            go(WALK_X3);
        WALK_X3:           go(WALK_START);
        WALK_START:        go(WALK_TEST);
        WALK_TEST: begin
          if (gap_zero || low_at_end) begin
            go(WALK_END);
          end else begin
            go(WALK_STREAM);
          end
        end
        WALK_STREAM: begin
          if (walk_stream_q == 2'd0) begin
            go(WALK_COUNT);
          end else begin
            go(WALK_MINUS);
          end
        end
        WALK_MINUS:        go(WALK_PLUS);
        WALK_PLUS:         go(WALK_COUNT);
        WALK_COUNT: begin
          if (flag_q) begin
            go(WALK_TEST);
          end else begin
            go(WALK_KEPT);
          end
        end
        WALK_KEPT:         go(WALK_TEST);
        WALK_END:          go(ROW_LOAD);
        ROW_LOAD:          go(ROW_LAST);
        ROW_LAST:          go(ROW_END_WORD);
        ROW_END_WORD:      go(ROW_START);
        ROW_START:         go(ROW_PRIME);
        ROW_PRIME:         go(ROW_START_WORD);
        ROW_START_WORD:    go(SETTLE);
        CHANNEL_NEXT: begin
          if (channel_q == 2'd3) begin
            go(FINAL);
          end else begin
            go(SETTLE);
          end
        end
        FINAL:             go(READY);
        READY: begin
          if (build_done) begin
            go(IDLE);
          end else begin
            go(READY);
          end
        end
        SETTLE:            go(resume_q);
        ARITH: begin
          if (count_q != 6'd1) begin
            go(ARITH);
          end else begin
            if (divide_q) begin
              go(DIVIDE_FIX);
            end else begin
              go(return_q);
            end
          end
        end
        DIVIDE_FIX:        go(return_q);

        // Steps that start a multiply or divide
        BASE_LAUNCH, LIMIT_LAUNCH, AMOUNT_SCALE, AMOUNT_DIVIDE, OFFSET_NEXT, OFFSET_ROW, CONV_STEP,
        EINI_LAUNCH, TURBO_BITS, STREAM_RATIO, REPEAT_LAUNCH, NUMERATOR_START, PUNCTURE_LAUNCH,
        PUNCTURE_MINUS, TURBO_U3, TURBO_ESTIMATE, TURBO_STEP, TURBO_B_LOAD: begin
          go(ARITH);
        end

        default: begin
          go(IDLE);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      return_q <= IDLE;
      resume_q <= IDLE;
      acc_q <= '0;
      low_q <= '0;
      count_q <= 6'd0;
      first_q <= 1'b0;
      divide_q <= 1'b0;
      operand_q <= '0;
      operand_constant_q <= 8'd0;
      weight_q <= 24'd0;
      temp_q <= 24'd0;
      spare_q <= 16'd0;
      total_q <= '0;
      amount_q <= 16'd0;
      third_q <= 15'd0;
      minus_q <= 18'd0;
      plus_q <= 18'd0;
      start_a_q <= 19'sd0;
      start_b_q <= 19'sd0;
      channel_q <= 2'd0;
      engine_q <= '0;
      slot_q <= 4'd0;
      code_q <= 3'd6;
      stream_q <= 1'b0;
      flag_q <= 1'b0;
      fits_q <= 1'b0;
      negative_q <= 1'b0;
      zero_q <= 1'b0;
      puncture_q <= 1'b0;
      turbo_q <= 1'b0;
      small_q <= 1'b0;
      prime_q <= 1'b0;
      systematic_q <= 1'b0;
      walk_phase_q <= 2'd0;
      walk_stream_q <= 2'd0;
      frame_sf <= 3'd6;
      frame_dual <= 1'b0;
      frame_rows <= 9'd5;
    end else if (build_abort) begin
      state_q <= IDLE;
      count_q <= 6'd0;
      operand_q <= '0;
    end else begin
      state_q <= state_d;
      case (state_q)

        IDLE: begin
          if (build_start) begin
            channel_q <= 2'd0;
          end
        end

        // Smallest RM of the active channels, channel 0 always counted
        CLEAR: begin
          weight_q <= sum[23:0];
        end
        RM_FIRST: begin
          acc_q <= sum;
          channel_q <= 2'd1;
          resume_q <= RM_COMPARE;
        end
        RM_TAKE: begin
          if (channel_active && bus_positive) begin
            acc_q <= sum;
          end
          channel_q <= channel_q + 2'd1;
          resume_q <= RM_COMPARE;
        end

        // SF 256 size 150 x RM_min
        BASE_LAUNCH: begin
          launch(BASE_STORE, B_CONSTANT, 8'd150, 1'b0, 1'b0, 6'd21);
        end
        BASE_STORE: begin
          temp_q <= sum[23:0];
          channel_q <= 2'd0;
          resume_q <= WEIGHT_NEXT;
        end

        // W = sum of N x RM over the active channels
        WEIGHT_NEXT: begin
          if (channel_active) begin
            launch(WEIGHT_ADD, B_RM, 8'd0, 1'b0, 1'b0, 6'd21);
          end
        end
        WEIGHT_ADD: begin
          weight_q <= sum[23:0];
          channel_q <= channel_q + 2'd1;
          resume_q <= WEIGHT_NEXT;
        end
        EMPTY: begin
          code_q <= 3'd6;
        end

        // Scan SET0 from SF 256 down, doubling the single-DPDCH size
        SCAN_START: begin
          acc_q <= sum;
        end
        SCAN_COMPARE: begin
          flag_q <= 1'b1;
        end
        SCAN_TEST: begin
          fits_q <= !bus_negative;
        end
        SCAN_DOUBLE: begin
          acc_q <= sum;
          code_q <= code_q - 3'd1;
        end
        SCAN_STORE: begin
          temp_q <= sum[23:0];
        end

        // PL x W against 256 times the chosen size
        LIMIT_LAUNCH: begin
          launch(LIMIT_COMPARE, B_WEIGHT, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        LIMIT_TEST: begin
          flag_q <= !bus_positive;
        end
        FORMAT_SET: begin
          frame_sf <= code_q;
          frame_rows <= 9'd5 << (3'd6 - code_q);
          frame_dual <= !fits_q && !flag_q && dual_allowed;
        end

        // Z_i = floor(running sum x N_data / W)
        AMOUNT_START: begin
          temp_q <= sum[23:0];
          channel_q <= 2'd0;
          resume_q <= AMOUNT_NEXT;
        end
        AMOUNT_NEXT: begin
          if (channel_active) begin
            launch(AMOUNT_ADD, B_RM, 8'd0, 1'b0, 1'b0, 6'd21);
          end else begin
            // An inactive channel adds nothing, so the last quotient stands
            total_q[channel_q] <= low_q[14:0];
            channel_q <= channel_q + 2'd1;
            resume_q <= AMOUNT_NEXT;
          end
        end
        AMOUNT_ADD: begin
          temp_q <= sum[23:0];
        end
        AMOUNT_SCALE: begin
          launch(AMOUNT_DIVIDE, B_TEMP, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        AMOUNT_DIVIDE: begin
          launch(AMOUNT_STORE, B_WEIGHT, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        AMOUNT_STORE: begin
          total_q[channel_q] <= low_q[14:0];
          channel_q <= channel_q + 2'd1;
          resume_q <= AMOUNT_NEXT;
        end

        // Engine e starts at output bit floor(e x N_data / NUM_ENGINES)
        OFFSET_START: begin
          weight_q <= sum[23:0];
          engine_q <= ENGINE_BITS'(1);
          channel_q <= 2'd0;
          resume_q <= CHANNEL_TOTAL;
        end
        OFFSET_NEXT: begin
          weight_q <= sum[23:0];
          launch(OFFSET_ROW, B_CONSTANT, 8'(NUM_ENGINES), 1'b1, 1'b0, 6'd21);
        end
        OFFSET_ROW: begin
          launch(OFFSET_COLUMN, B_CONSTANT, 8'd30, 1'b1, 1'b0, 6'd21);
        end
        OFFSET_QUOTIENT: begin
          acc_q <= sum;
        end
        OFFSET_STORE: begin
          engine_q <= engine_q + 1'b1;
          if (engine_q == ENGINE_BITS'(NUM_ENGINES - 1)) begin
            engine_q <= ENGINE_BITS'(1);
          end
        end

        // Output bits, dN and positions of the channel
        CHANNEL_TOTAL: begin
          acc_q <= sum;
        end
        CHANNEL_OUTPUTS: begin
          acc_q <= sum;
          temp_q <= sum[23:0];
        end
        CHANNEL_REPEAT: begin
          plus_q <= sum[17:0];
        end
        CHANNEL_DELTA: begin
          acc_q <= sum;
        end
        CHANNEL_AMOUNT: begin
          negative_q <= bus_negative;
          zero_q <= bus_zero;
          puncture_q <= !bus_positive;
          turbo_q <= coded_turbo && bus_negative;
          amount_q <= sum[15:0];
        end
        CHANNEL_TRIPLETS: begin
          acc_q <= sum;
        end
        CHANNEL_LAST: begin
          acc_q <= sum;
        end
        CHANNEL_KIND: begin
          start_b_q <= 19'(sum);
          small_q <= 1'b0;
          stream_q <= 1'b0;
          if (zero_q) begin
            minus_q <= sum[17:0];
          end
        end

        // dN = 0: E_m = 0, E_p = 2N, s = 1
        ZERO_START: begin
          start_a_q <= 19'(sum);
        end
        ZERO_BITS: begin
          acc_q <= sum;
        end
        ZERO_PLUS: begin
          plus_q <= sum[17:0];
          slot_q <= 4'd0;
        end

        // Convolutional pattern: E_m = 2 abs(dN), E_p = 2N or 2(N + dN)
        CONV_AMOUNT: begin
          acc_q <= sum;
        end
        CONV_MINUS: begin
          minus_q <= sum[17:0];
        end
        CONV_BITS: begin
          acc_q <= sum;
        end
        CONV_PLUS: begin
          plus_q <= sum[17:0];
        end
        CONV_RATIO: begin
          if (tti == 2'd0) begin
            // F = 1 has S = 0, so e_ini = 1
            acc_q <= sum;
          end else if (negative_q) begin
            // R = dN mod N is the output count when dN < 0
            acc_q <= sum;
            weight_q <= sum[23:0];
          end else begin
            launch(CONV_REMAINDER, B_BITS, 8'd0, 1'b1, 1'b0, 6'd21);
          end
        end
        CONV_REMAINDER: begin
          weight_q <= sum[23:0];
        end
        CONV_SMALL: begin
          flag_q <= bus_zero;
        end
        CONV_TEST: begin
          small_q <= !flag_q && !bus_positive;
        end
        CONV_COMPLEMENT: begin
          acc_q <= sum;
        end
        CONV_DIVISOR: begin
          weight_q <= sum[23:0];
        end
        CONV_STEP: begin
          launch(CONV_QUOTIENT, B_WEIGHT, 8'd0, 1'b1, 1'b0, 6'd21);
        end
        CONV_QUOTIENT: begin
          acc_q <= sum;
          count_q <= 6'd3;
        end

        // M = 8 abs(q) +- gcd term, the step of x Q / 8 in magnitude
        STEP_DOUBLE: begin
          acc_q <= sum;
          count_q <= count_q - 6'd1;
        end
        STEP_GCD: begin
          temp_q <= sum[23:0];
        end
        SHIFT_START: begin
          acc_q <= sum;
        end

        // Walk x over the frames until the entry of the frame's own column
        SHIFT_WALK: begin
          acc_q <= sum;
          if (shift_match_q && !(turbo_q && small_q)) begin
            launch(EINI_LAUNCH, turbo_q ? B_WEIGHT : B_AMOUNT, 8'd0, 1'b0, 1'b0, 6'd18 - 6'(tti));
          end
        end

        // e_ini from S x abs(dN) modulo N, or modulo X for a turbo stream
        EINI_LAUNCH: begin
          launch(EINI_REMAINDER, turbo_q ? B_THIRD : B_BITS, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        EINI_REMAINDER: begin
          acc_q <= sum;
        end
        CONV_START: begin
          start_a_q <= 19'(sum);
          slot_q <= 4'd0;
        end

        // Punctured turbo: X, 2X, 3X, then each parity stream
        TURBO_BITS: begin
          launch(TURBO_THIRD, B_CONSTANT, 8'd3, 1'b1, 1'b0, 6'd21);
        end
        TURBO_THIRD: begin
          acc_q <= sum;
          third_q <= sum[14:0];
        end
        TURBO_PLUS: begin
          plus_q <= sum[17:0];
        end
        STREAM_AMOUNT: begin
          acc_q <= sum;
          weight_q <= sum[23:0];
        end
        STREAM_MINUS: begin
          minus_q <= sum[17:0];
        end
        STREAM_RATIO: begin
          launch(STREAM_QUOTIENT, B_WEIGHT, 8'd0, 1'b1, 1'b0, 6'd21);
        end
        STREAM_QUOTIENT: begin
          acc_q <= sum;
        end
        STREAM_SMALL_TEST: begin
          small_q <= bus_negative;
          if (!bus_negative) begin
            count_q <= 6'd3;
          end
        end
        STREAM_UNIT: begin
          temp_q <= sum[23:0];
        end

        // Parity 1: e_ini = (2r + X) mod 2X, or 2X for 0
        STREAM_FOLD: begin
          acc_q <= sum;
        end
        STREAM_ZERO: begin
          acc_q <= sum;
        end
        STREAM_START: begin
          if (stream_q) begin
            start_b_q <= 19'(sum);
            slot_q <= 4'd0;
          end else begin
            start_a_q <= 19'(sum);
            stream_q <= 1'b1;
          end
        end
        STREAM_OPEN: begin
          start_b_q <= 19'(sum);
          slot_q <= 4'd0;
        end

        // Thresholds k E_m - w E_p, row by row
        TABLE: begin
          acc_q <= sum;
          if ((!turbo_q || slot_q < 4'd5) ? (slot_q == 4'd0 || slot_q == 4'd2 || slot_q == 4'd5 || slot_q == 4'd9)
                                          : (slot_q == 4'd5 || slot_q == 4'd7)) begin
            weight_q <= sum[23:0];
          end
          slot_q <= slot_q + 4'd1;
          if (slot_q == (turbo_q ? 4'd9 : 4'd13)) begin
            slot_q <= 4'd0;
          end
        end

        // States after the channel's first positions
        ENTRY_FIRST: begin
          acc_q <= sum;
          slot_q <= 4'd0;
        end
        ENTRY_MINUS: begin
          acc_q <= sum;
        end
        ENTRY_PLUS: begin
          acc_q <= sum;
          if (!turbo_q) begin
            slot_q <= slot_q + 4'd1;
          end
        end
        ENTRY_B_FIRST: begin
          acc_q <= sum;
        end
        ENTRY_B_MINUS: begin
          acc_q <= sum;
        end

        // Boundaries that fall in this channel
        SEGMENT_CHECK: begin
          acc_q <= sum;
          prime_q <= 1'b0;
          stream_q <= 1'b0;
        end
        SEGMENT_OFFSET: begin
          acc_q <= sum;
          temp_q <= sum[23:0];
          walk_phase_q <= phase;
        end
        SEGMENT_PLAIN: begin
          acc_q <= sum;
          spare_q <= sum[15:0];
        end

        // Repetition: d = floor(((u - 1) E_m - s + E_p) / E_p) events before position u
        REPEAT_LAUNCH: begin
          launch(NUMERATOR_PLUS, B_MINUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        NUMERATOR_PLUS: begin
          acc_q <= sum;
        end
        NUMERATOR_START: begin
          launch(STATE_MINUS, stream_q ? B_THIRD : B_PLUS, 8'd0, 1'b1, 1'b1, 6'd38);
        end

        // State E - r - E_m, formed as -(r + E_m - E)
        STATE_MINUS: begin
          acc_q <= sum;
        end
        STATE_PLUS: begin
          acc_q <= sum;
        end
        REPEAT_POSITION: begin
          acc_q <= sum;
        end
        REPEAT_INPUT: begin
          spare_q <= sum[15:0];
          prime_q <= 1'b1;
        end

        // Puncturing: position floor((u E_p - s - E_m) / (E_p - E_m)) + 1
        PUNCTURE_PLUS: begin
          acc_q <= sum;
        end
        PUNCTURE_SCALE: begin
          weight_q <= sum[23:0];
        end
        PUNCTURE_LAUNCH: begin
          launch(PUNCTURE_START, B_PLUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        PUNCTURE_START: begin
          acc_q <= sum;
        end
        PUNCTURE_MINUS: begin
          launch(PUNCTURE_POSITION, B_WEIGHT, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        PUNCTURE_POSITION: begin
          spare_q <= sum[15:0];
        end

        // Punctured turbo: j_0 = floor(3 (u - 2) X / (3 (3X - abs(dN)))), then each stream
        TURBO_X: begin
          acc_q <= sum;
        end
        TURBO_X3: begin
          acc_q <= sum;
        end
        TURBO_KEPT: begin
          acc_q <= sum;
        end
        TURBO_SCALE: begin
          weight_q <= sum[23:0];
        end
        TURBO_U: begin
          acc_q <= sum;
        end
        TURBO_U2: begin
          acc_q <= sum;
        end
        TURBO_U3: begin
          launch(TURBO_ESTIMATE, B_THIRD, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        TURBO_ESTIMATE: begin
          launch(TURBO_BASE, B_WEIGHT, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        TURBO_BASE: begin
          acc_q <= sum;
        end
        TURBO_POSITION: begin
          weight_q <= sum[23:0];
        end
        TURBO_STEP: begin
          acc_q <= sum;
          spare_q <= sum[15:0];
          launch(NUMERATOR_PLUS, stream_q ? B_HALF : B_MINUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        TURBO_PRODUCED: begin
          weight_q <= sum[23:0];
          stream_q <= 1'b1;
        end
        TURBO_B_LOAD: begin
          launch(NUMERATOR_PLUS, B_HALF, 8'd0, 1'b0, 1'b0, 6'd21);
        end

        // Walk from the start of the channel
        TURBO_ZERO: begin
          weight_q <= sum[23:0];
        end

        // One position per step until u bits are kept
        WALK_GAP: begin
          acc_q <= sum;
        end
        WALK_GAP_STORE: begin
          weight_q <= sum[23:0];
        end
        WALK_X: begin
          acc_q <= sum;
        end
        WALK_X3: begin
          spare_q <= sum[15:0];
        end
        WALK_START: begin
          low_q <= sum;
          systematic_q <= 1'b0;
        end
        WALK_TEST: begin
          // Positions only rise from below 3X, so the last 0 to 2 begin where the position meets 3X
          systematic_q <= systematic_q || (low_q[15:0] == spare_q);
          walk_stream_q <= (systematic_q || (low_q[15:0] == spare_q)) ? 2'd0 : walk_phase_q;
        end
        WALK_STREAM: begin
          acc_q <= sum;
          flag_q <= 1'b0;
        end
        WALK_MINUS: begin
          acc_q <= sum;
          flag_q <= !bus_positive;
        end
        WALK_COUNT: begin
          low_q <= sum;
          walk_phase_q <= add_mod3(walk_phase_q, stream_step(tti[0]));
        end
        WALK_KEPT: begin
          weight_q <= sum[23:0];
        end
        WALK_END: begin
          spare_q <= sum[15:0];
        end

        // First-interleaver words around the boundary
        ROW_LOAD: begin
          acc_q <= sum;
        end
        ROW_LAST: begin
          acc_q <= sum;
        end
        ROW_START: begin
          acc_q <= sum;
        end
        ROW_PRIME: begin
          acc_q <= sum;
        end
        ROW_START_WORD: begin
          engine_q <= engine_q + 1'b1;
          resume_q <= SEGMENT_CHECK;
        end

        CHANNEL_NEXT: begin
          channel_q <= channel_q + 2'd1;
          resume_q <= CHANNEL_TOTAL;
        end

        // Multiply and divide steps
        ARITH: begin
          acc_q <= sum;
          low_q <= {low_q[WIDTH-2:0], divide_q && !sum_negative};
          first_q <= 1'b0;
          count_q <= count_q - 6'd1;
          if ((count_q == 6'd1) && !divide_q) begin
            operand_q <= '0;
          end
        end
        DIVIDE_FIX: begin
          acc_q <= sum;
          operand_q <= '0;
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

endmodule
