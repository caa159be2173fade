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
    ARITH,
    DIVIDE_FIX
  } state_t;

  typedef enum logic [1:0] {
    A_ZERO,
    A_ACC,
    A_DOUBLE,
    A_WEIGHT
  } a_select_t;

  typedef enum logic [4:0] {
    B_ZERO,
    B_ACC,
    B_LOW,
    B_WEIGHT,
    B_TEMP,
    B_TEMP_WIDE,
    B_SPARE,
    B_TOTAL,
    B_TOTAL_PREV,
    B_BITS,
    B_RM,
    B_BASE,
    B_PL,
    B_DATA,
    B_ROWS,
    B_AMOUNT,
    B_HALF,
    B_THIRD,
    B_MINUS,
    B_PLUS,
    B_START_A,
    B_START_B,
    B_OFFSET,
    B_STATE_A,
    B_STATE_B,
    B_CONSTANT,
    B_GCD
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
  b_select_t               operand_q;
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
  logic                    turbo_q;
  logic                    small_q;
  logic                    first_seen_q;
  logic                    first_now_q;
  logic                    last_now_q;
  logic [2:0]              reach_q;
  logic [2:0]              event_q;
  logic                    prime_q;
  logic                    systematic_q;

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

  // Boundary being worked on
  logic [15:0] offset;
  logic [16:0] boundary_state_a;
  logic [16:0] boundary_state_b;
  logic [1:0]  boundary_phase;

  always_comb begin
    offset = 16'd0;
    boundary_state_a = 17'd0;
    boundary_state_b = 17'd0;
    boundary_phase = 2'd0;
    for (int e = 1; e < NUM_ENGINES; e++) begin
      if (int'(engine_q) == e) begin
        offset = seg_position[e];
        boundary_state_a = seg_state_a[e];
        boundary_state_b = seg_state_b[e];
        boundary_phase = seg_phase[e];
      end
    end
  end

  // Word of a bit of the frame's column within the channel's region, taken from acc_q
  logic [14:0] locate_raw;

  assign locate_raw = (acc_q[14:0] << tti) | 15'(column);

  // Shift table entry reached at the accumulated x*Q, and the column it fills
  logic [17:0] shift_value;
  logic [2:0]  shift_column;
  logic        shift_match;

  always_comb begin
    shift_value = acc_q[20:3];
    shift_column = shift_value[2:0] & frame_mask;
    if (turbo_q) begin
      shift_column = (3'd3 * shift_column + (stream_q ? 3'd2 : 3'd1)) & frame_mask;
    end
    shift_match = (shift_column == column);
  end

  // Term 8*gcd(q, F)/F of an even step q, read from q's low bits in acc_q[5:3]
  logic [1:0] common_power;
  logic [3:0] gcd_step;

  always_comb begin
    if (acc_q[3]) begin
      common_power = 2'd0;
    end else if (acc_q[4]) begin
      common_power = 2'd1;
    end else if (acc_q[5]) begin
      common_power = 2'd2;
    end else begin
      common_power = 2'd3;
    end
    if (common_power > tti) begin
      common_power = tti;
    end
    gcd_step = acc_q[3] ? 4'd0 : ((4'd8 >> tti) << common_power);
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

  // Stream of the walked position of a punctured turbo boundary
  logic [1:0] walk_stream;

  assign walk_stream = systematic_q ? 2'd0 : boundary_phase;

  // Puncturing flag of the channel, dN <= 0
  logic puncture;

  assign puncture = negative_q || zero_q;

  // Flags of the working registers
  logic acc_zero;
  logic low_at_end;
  logic gap_zero;

  always_comb begin
    acc_zero = (acc_q == '0);
    low_at_end = (low_q[15:0] == bits);
    gap_zero = (weight_q[15:0] == 16'd0);
  end

  // ---------------------------------------------------------------------------
  // Operand selection
  // ---------------------------------------------------------------------------

  a_select_t   a_select;
  b_select_t   b_select;
  logic        b_invert;
  logic        carry_in;
  logic        shift_in;
  logic        locate_in;
  logic [7:0]  constant;

  always_comb begin
    a_select = A_ZERO;
    b_select = B_ZERO;
    b_invert = 1'b0;
    carry_in = 1'b0;
    shift_in = 1'b0;
    locate_in = 1'b0;
    constant = 8'd0;
    case (state_q)
      RM_FIRST, RM_TAKE: begin
        b_select = B_RM;
      end
      RM_COMPARE: begin
        a_select = A_ACC;
        b_select = B_RM;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      BASE_LAUNCH, BASE_STORE, SCAN_STORE, AMOUNT_DIVIDE, CONV_REMAINDER, EINI_LAUNCH, TURBO_ESTIMATE: begin
        a_select = A_ACC;
      end
      CHANNEL_REPEAT, STEP_DOUBLE, TURBO_PLUS, STREAM_MINUS: begin
        a_select = A_DOUBLE;
      end
      CONV_RATIO: begin
        if (tti != 2'd0) begin
          a_select = negative_q ? A_ZERO : A_ACC;
          b_select = negative_q ? B_TEMP : B_ZERO;
        end
      end
      PUNCTURE_LAUNCH: begin
        b_select = B_TEMP;
      end
      TURBO_BITS: begin
        b_select = B_BITS;
      end
      TURBO_U2: begin
        a_select = A_ACC;
        b_select = B_CONSTANT;
        constant = 8'd2;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      WALK_START: begin
        b_select = B_OFFSET;
      end
      WEIGHT_NEXT, AMOUNT_NEXT, ZERO_BITS, CONV_BITS, CHANNEL_TRIPLETS: begin
        b_select = B_BITS;
      end
      WEIGHT_ADD: begin
        a_select = A_ACC;
        b_select = B_WEIGHT;
      end
      EMPTY: begin
        b_select = B_WEIGHT;
      end
      SCAN_START: begin
        b_select = B_TEMP;
      end
      SCAN_COMPARE: begin
        a_select = A_ACC;
        b_select = B_WEIGHT;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      SCAN_DOUBLE, ZERO_PLUS, CONV_PLUS: begin
        a_select = A_DOUBLE;
      end
      LIMIT_LAUNCH: begin
        b_select = B_PL;
      end
      LIMIT_COMPARE: begin
        a_select = A_ACC;
        b_select = B_TEMP_WIDE;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      AMOUNT_ADD: begin
        a_select = A_ACC;
        b_select = B_TEMP;
      end
      AMOUNT_SCALE: begin
        b_select = B_DATA;
      end
      OFFSET_NEXT: begin
        a_select = A_WEIGHT;
        b_select = B_DATA;
      end
      OFFSET_COLUMN: begin
        a_select = A_ACC;
      end
      OFFSET_ROW, OFFSET_QUOTIENT, CONV_QUOTIENT, STREAM_QUOTIENT, TURBO_BASE: begin
        b_select = B_LOW;
        carry_in = (state_q == CONV_QUOTIENT) && small_q && !acc_zero;
      end
      OFFSET_DPDCH: begin
        a_select = A_ACC;
        b_select = B_ROWS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      OFFSET_STORE: begin
        a_select = A_ACC;
        b_select = flag_q ? B_ROWS : B_ZERO;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      CHANNEL_TOTAL: begin
        b_select = B_TOTAL;
      end
      CHANNEL_OUTPUTS: begin
        a_select = A_ACC;
        b_select = B_TOTAL_PREV;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      CHANNEL_DELTA: begin
        a_select = A_ACC;
        b_select = B_BITS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      CHANNEL_AMOUNT: begin
        a_select = negative_q ? A_ZERO : A_ACC;
        b_select = negative_q ? B_ACC : B_ZERO;
        b_invert = negative_q;
        carry_in = negative_q;
      end
      CHANNEL_POSITIONS: begin
        b_select = (!negative_q && !zero_q) ? B_TEMP : B_BITS;
      end
      CHANNEL_LAST, ROW_LAST: begin
        a_select = A_ACC;
        b_invert = 1'b1;
      end
      CHANNEL_WORD, ROW_END_WORD, ROW_START_WORD: begin
        locate_in = 1'b1;
        b_select = B_BASE;
      end
      CHANNEL_FIRST: begin
        b_select = B_BASE;
      end
      ZERO_START, STREAM_OPEN: begin
        carry_in = 1'b1;
      end
      CONV_AMOUNT: begin
        b_select = B_AMOUNT;
      end
      CONV_MINUS: begin
        a_select = A_DOUBLE;
      end
      CONV_SMALL: begin
        a_select = A_DOUBLE;
        b_select = B_BITS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      CONV_DIVISOR: begin
        a_select = A_ACC;
        b_select = B_WEIGHT;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      CONV_COMPLEMENT, CONV_STEP: begin
        b_select = B_BITS;
      end
      STEP_GCD: begin
        a_select = A_ACC;
        b_select = B_GCD;
        b_invert = !(small_q && !turbo_q);
        carry_in = !(small_q && !turbo_q);
      end
      SHIFT_START: begin
        b_select = (small_q && !turbo_q) ? B_ZERO : B_CONSTANT;
        constant = 8'd7;
      end
      SHIFT_WALK: begin
        if (shift_match && turbo_q && small_q) begin
          b_select = shift_value[0] ? B_WEIGHT : B_ZERO;
        end else begin
          a_select = A_ACC;
          b_select = shift_match ? B_ZERO : B_TEMP;
        end
      end
      EINI_REMAINDER: begin
        a_select = A_DOUBLE;
        carry_in = 1'b1;
        if (turbo_q) begin
          carry_in = 1'b0;
          a_select = stream_q ? A_ACC : A_DOUBLE;
        end
      end
      CONV_START: begin
        a_select = A_ACC;
        b_select = puncture ? B_MINUS : B_ZERO;
        b_invert = puncture;
        carry_in = puncture;
      end
      TURBO_THIRD: begin
        b_select = B_LOW;
      end
      TURBO_TRIPLETS: begin
        a_select = A_DOUBLE;
        b_select = B_THIRD;
      end
      STREAM_AMOUNT: begin
        b_select = B_HALF;
        carry_in = !stream_q && amount_q[0];
      end
      STREAM_RATIO: begin
        b_select = B_THIRD;
      end
      STREAM_SMALL: begin
        a_select = A_ACC;
        b_select = B_CONSTANT;
        constant = 8'd3;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      STREAM_UNIT: begin
        b_select = B_CONSTANT;
        constant = 8'd8;
      end
      STREAM_HALF: begin
        a_select = A_ACC;
        b_select = B_THIRD;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      STREAM_FOLD: begin
        a_select = A_ACC;
        b_select = B_THIRD;
        b_invert = !flag_q;
        carry_in = !flag_q;
      end
      STREAM_ZERO: begin
        a_select = acc_zero ? A_ZERO : A_ACC;
        b_select = acc_zero ? (stream_q ? B_THIRD : B_PLUS) : B_ZERO;
      end
      STREAM_START: begin
        a_select = A_ACC;
        b_select = stream_q ? B_HALF : B_MINUS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      TABLE: begin
        if (!turbo_q || slot_q < 4'd5) begin
          if (slot_q == 4'd0 || slot_q == 4'd2 || slot_q == 4'd5 || slot_q == 4'd9) begin
            a_select = (slot_q == 4'd0) ? A_ZERO : A_WEIGHT;
            b_select = B_MINUS;
          end else begin
            a_select = A_ACC;
            b_select = B_PLUS;
            b_invert = 1'b1;
            carry_in = 1'b1;
          end
        end else if (slot_q == 4'd5 || slot_q == 4'd7) begin
          a_select = (slot_q == 4'd5) ? A_ZERO : A_WEIGHT;
          b_select = B_HALF;
        end else begin
          a_select = A_ACC;
          b_select = B_THIRD;
          b_invert = 1'b1;
          carry_in = 1'b1;
        end
      end
      ENTRY_FIRST: begin
        b_select = B_START_A;
      end
      ENTRY_MINUS: begin
        a_select = A_ACC;
        b_select = B_MINUS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      ENTRY_PLUS: begin
        if (turbo_q && !stepped_a) begin
          b_select = B_START_A;
        end else begin
          a_select = A_ACC;
          b_select = (turbo_q ? event_q[0] : event_q[slot_q[1:0]]) ? B_PLUS : B_ZERO;
        end
      end
      ENTRY_B_FIRST, ENTRY_END, SEGMENT_PLAIN_B, TURBO_ZERO_B: begin
        b_select = B_START_B;
      end
      ENTRY_B_MINUS: begin
        a_select = A_ACC;
        b_select = B_HALF;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      ENTRY_B_PLUS: begin
        if (!stepped_b) begin
          b_select = B_START_B;
        end else begin
          a_select = A_ACC;
          b_select = event_q[1] ? B_THIRD : B_ZERO;
        end
      end
      SEGMENT_CHECK: begin
        b_select = B_OFFSET;
      end
      SEGMENT_COMPARE: begin
        a_select = A_ACC;
        b_select = B_TOTAL;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      SEGMENT_OFFSET: begin
        a_select = A_ACC;
        b_select = B_TOTAL_PREV;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      SEGMENT_PLAIN_A, TURBO_ZERO_A: begin
        b_select = B_START_A;
      end
      REPEAT_LAUNCH: begin
        a_select = A_ACC;
        b_invert = 1'b1;
      end
      NUMERATOR_PLUS: begin
        a_select = A_ACC;
        b_select = stream_q ? B_THIRD : B_PLUS;
      end
      NUMERATOR_START: begin
        a_select = A_ACC;
        b_select = stream_q ? B_START_B : B_START_A;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      STATE_MINUS: begin
        a_select = A_ACC;
        b_select = stream_q ? B_HALF : B_MINUS;
      end
      STATE_PLUS: begin
        a_select = A_ACC;
        b_select = puncture && !turbo_q ? B_WEIGHT : (stream_q ? B_THIRD : B_PLUS);
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      STATE_STORE: begin
        b_select = B_ACC;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      REPEAT_POSITION, TURBO_U, WALK_GAP: begin
        b_select = B_TEMP;
      end
      REPEAT_INPUT: begin
        a_select = A_ACC;
        b_select = B_LOW;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      PUNCTURE_PLUS: begin
        b_select = B_PLUS;
      end
      PUNCTURE_SCALE: begin
        a_select = A_ACC;
        b_select = B_MINUS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      PUNCTURE_START: begin
        a_select = A_ACC;
        b_select = B_START_A;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      PUNCTURE_MINUS: begin
        a_select = A_ACC;
        b_select = B_MINUS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      PUNCTURE_POSITION: begin
        b_select = B_LOW;
        carry_in = 1'b1;
      end
      TURBO_X, WALK_X: begin
        b_select = B_THIRD;
      end
      TURBO_X3, WALK_X3: begin
        a_select = A_DOUBLE;
        b_select = B_THIRD;
      end
      TURBO_KEPT: begin
        a_select = A_ACC;
        b_select = B_AMOUNT;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      TURBO_SCALE, TURBO_U3: begin
        a_select = A_DOUBLE;
        b_select = B_ACC;
      end
      TURBO_POSITION: begin
        a_select = A_DOUBLE;
        b_select = B_LOW;
      end
      TURBO_STEP: begin
        a_select = A_ACC;
        b_invert = 1'b1;
      end
      TURBO_PRODUCED: begin
        a_select = A_WEIGHT;
        b_select = B_LOW;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      TURBO_B_LOAD: begin
        b_select = B_SPARE;
      end
      WALK_GAP_STORE: begin
        a_select = A_ACC;
        b_select = B_WEIGHT;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      WALK_STREAM: begin
        b_select = (walk_stream == 2'd2) ? B_STATE_B : B_STATE_A;
      end
      WALK_MINUS: begin
        a_select = A_ACC;
        b_select = (walk_stream == 2'd2) ? B_HALF : B_MINUS;
        b_invert = 1'b1;
        carry_in = 1'b1;
      end
      WALK_PLUS: begin
        a_select = A_ACC;
        b_select = flag_q ? ((walk_stream == 2'd2) ? B_THIRD : B_PLUS) : B_ZERO;
      end
      WALK_COUNT: begin
        b_select = B_LOW;
        carry_in = 1'b1;
      end
      WALK_KEPT: begin
        a_select = A_WEIGHT;
        b_invert = 1'b1;
      end
      WALK_END: begin
        b_select = B_LOW;
      end
      ROW_LOAD, ROW_START: begin
        b_select = B_SPARE;
      end
      ROW_PRIME: begin
        a_select = A_ACC;
        b_invert = 1'b1;
        carry_in = !prime_q;
      end
      ARITH: begin
        a_select = A_DOUBLE;
        shift_in = divide_q && low_q[WIDTH-1];
        constant = operand_constant_q;
        if (divide_q) begin
          b_select = operand_q;
          b_invert = first_q || !acc_q[WIDTH-1];
          carry_in = first_q || !acc_q[WIDTH-1];
        end else begin
          b_select = low_q[WIDTH-1] ? operand_q : B_ZERO;
        end
      end
      DIVIDE_FIX: begin
        a_select = A_ACC;
        b_select = acc_q[WIDTH-1] ? operand_q : B_ZERO;
        constant = operand_constant_q;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // The adder
  // ---------------------------------------------------------------------------

  logic             first_step;
  logic [WIDTH-1:0] a_value;
  logic [WIDTH-1:0] b_value;
  logic [WIDTH-1:0] sum;
  logic             sum_negative;
  logic             sum_zero;
  logic             sum_positive;

  always_comb begin
    first_step = (state_q == ARITH) && first_q;
    case (a_select)
      A_ACC:    a_value = acc_q;
      A_DOUBLE: a_value = {(first_step ? '0 : acc_q[WIDTH-2:0]), shift_in};
      A_WEIGHT: a_value = WIDTH'(weight_q);
      default:  a_value = '0;
    endcase
    if (locate_in) begin
      a_value = WIDTH'(locate_raw[14:5]);
    end

    case (b_select)
      B_ACC:        b_value = acc_q;
      B_LOW:        b_value = WIDTH'(low_q[23:0]);
      B_WEIGHT:     b_value = WIDTH'(weight_q);
      B_TEMP:       b_value = WIDTH'(temp_q);
      B_TEMP_WIDE:  b_value = WIDTH'({temp_q, 8'd0});
      B_SPARE:      b_value = WIDTH'(spare_q);
      B_TOTAL:      b_value = WIDTH'(total);
      B_TOTAL_PREV: b_value = WIDTH'(total_before);
      B_BITS:       b_value = WIDTH'(bits);
      B_RM:         b_value = WIDTH'(rm);
      B_BASE:       b_value = WIDTH'(base);
      B_PL:         b_value = WIDTH'(cfg_pl);
      B_DATA:       b_value = WIDTH'(data_bits);
      B_ROWS:       b_value = WIDTH'(frame_rows);
      B_AMOUNT:     b_value = WIDTH'(amount_q);
      B_HALF:       b_value = WIDTH'(amount_q[15:1]);
      B_THIRD:      b_value = WIDTH'(third_q);
      B_MINUS:      b_value = WIDTH'(minus_q);
      B_PLUS:       b_value = WIDTH'(plus_q);
      B_START_A:    b_value = WIDTH'(start_a_q);
      B_START_B:    b_value = WIDTH'(start_b_q);
      B_OFFSET:     b_value = WIDTH'(offset);
      B_STATE_A:    b_value = WIDTH'($signed(boundary_state_a));
      B_STATE_B:    b_value = WIDTH'($signed(boundary_state_b));
      B_CONSTANT:   b_value = WIDTH'(constant);
      B_GCD:        b_value = WIDTH'(gcd_step);
      default:      b_value = '0;
    endcase

    sum = a_value + (b_invert ? ~b_value : b_value) + WIDTH'(carry_in);
    sum_negative = sum[WIDTH-1];
    sum_zero = (sum == '0);
    sum_positive = !sum_negative && !sum_zero;
  end


  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Store each result a cycle after it is formed
  // The output registers load from a registered copy of the sum and of the state, channel, slot and
  // engine that formed it, so that neither the adder nor its flags drive their 1,300 loads and enables
  // in the same cycle.
  state_t                 store_q;
  logic [WIDTH-1:0]       bus_q;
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
      store_stream_b_q <= (state_q == STATE_STORE) ? stream_q : (walk_stream == 2'd2);
    end
  end

  logic        bus_negative;
  logic        bus_zero;
  logic        bus_positive;
  logic [16:0] table_value;

  always_comb begin
    bus_negative = bus_q[WIDTH-1];
    bus_zero = (bus_q == '0);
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
        WALK_COUNT: begin
          seg_phase[store_engine_q] <= add_mod3(seg_phase[store_engine_q], stream_step(tti[0]));
        end
        ROW_START_WORD: begin
          seg_start_word[store_engine_q] <= bus_q[9:0];
          seg_start_offset[store_engine_q] <= locate_raw[4:0];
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
    operand_q <= source;
    operand_constant_q <= source_constant;
    return_q <= next;
    state_q <= ARITH;
  endtask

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
      operand_q <= B_ZERO;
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
      turbo_q <= 1'b0;
      small_q <= 1'b0;
      prime_q <= 1'b0;
      systematic_q <= 1'b0;
      frame_sf <= 3'd6;
      frame_dual <= 1'b0;
      frame_rows <= 9'd5;
    end else if (build_abort) begin
      state_q <= IDLE;
    end else begin
      case (state_q)

        IDLE: begin
          if (build_start) begin
            channel_q <= 2'd0;
            state_q <= CLEAR;
          end
        end

        // Smallest RM of the active channels, channel 0 always counted
        CLEAR: begin
          weight_q <= sum[23:0];
          state_q <= RM_FIRST;
        end
        RM_FIRST: begin
          acc_q <= sum;
          channel_q <= 2'd1;
          resume_q <= RM_COMPARE;
          state_q <= SETTLE;
        end
        RM_COMPARE: begin
          flag_q <= channel_active && sum_positive;
          state_q <= RM_TAKE;
        end
        RM_TAKE: begin
          if (flag_q) begin
            acc_q <= sum;
          end
          channel_q <= channel_q + 2'd1;
          resume_q <= RM_COMPARE;
          state_q <= (channel_q == 2'd3) ? BASE_LAUNCH : SETTLE;
        end

        // SF 256 size 150 x RM_min
        BASE_LAUNCH: begin
          launch(BASE_STORE, B_CONSTANT, 8'd150, 1'b0, 1'b0, 6'd21);
        end
        BASE_STORE: begin
          temp_q <= sum[23:0];
          channel_q <= 2'd0;
          resume_q <= WEIGHT_NEXT;
          state_q <= SETTLE;
        end

        // W = sum of N x RM over the active channels
        WEIGHT_NEXT: begin
          if (channel_active) begin
            launch(WEIGHT_ADD, B_RM, 8'd0, 1'b0, 1'b0, 6'd21);
          end else begin
            state_q <= EMPTY;
          end
        end
        WEIGHT_ADD: begin
          weight_q <= sum[23:0];
          channel_q <= channel_q + 2'd1;
          resume_q <= WEIGHT_NEXT;
          state_q <= (channel_q == 2'd3) ? EMPTY : SETTLE;
        end
        EMPTY: begin
          code_q <= 3'd6;
          state_q <= SCAN_START;
        end

        // Scan SET0 from SF 256 down, doubling the single-DPDCH size
        SCAN_START: begin
          acc_q <= sum;
          state_q <= SCAN_COMPARE;
        end
        SCAN_COMPARE: begin
          fits_q <= !sum_negative;
          flag_q <= 1'b1;
          if (!sum_negative || (code_q == lowest_code)) begin
            state_q <= SCAN_STORE;
          end else begin
            state_q <= SCAN_DOUBLE;
          end
        end
        SCAN_DOUBLE: begin
          acc_q <= sum;
          code_q <= code_q - 3'd1;
          state_q <= SCAN_COMPARE;
        end
        SCAN_STORE: begin
          temp_q <= sum[23:0];
          state_q <= (!fits_q && dual_allowed) ? LIMIT_LAUNCH : FORMAT_SET;
        end

        // PL x W against 256 times the chosen size
        LIMIT_LAUNCH: begin
          launch(LIMIT_COMPARE, B_WEIGHT, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        LIMIT_COMPARE: begin
          flag_q <= sum_negative || sum_zero;
          state_q <= FORMAT_SET;
        end
        FORMAT_SET: begin
          frame_sf <= code_q;
          frame_rows <= 9'd5 << (3'd6 - code_q);
          frame_dual <= !fits_q && !flag_q && dual_allowed;
          state_q <= frame_empty ? FINAL : AMOUNT_START;
        end

        // Z_i = floor(running sum x N_data / W)
        AMOUNT_START: begin
          temp_q <= sum[23:0];
          channel_q <= 2'd0;
          resume_q <= AMOUNT_NEXT;
          state_q <= SETTLE;
        end
        AMOUNT_NEXT: begin
          if (channel_active) begin
            launch(AMOUNT_ADD, B_RM, 8'd0, 1'b0, 1'b0, 6'd21);
          end else begin
            // An inactive channel adds nothing, so the last quotient stands
            total_q[channel_q] <= low_q[14:0];
            channel_q <= channel_q + 2'd1;
            resume_q <= AMOUNT_NEXT;
            state_q <= (channel_q == 2'd3) ? OFFSET_START : SETTLE;
          end
        end
        AMOUNT_ADD: begin
          temp_q <= sum[23:0];
          state_q <= AMOUNT_SCALE;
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
          state_q <= (channel_q == 2'd3) ? OFFSET_START : SETTLE;
        end

        // Engine e starts at output bit floor(e x N_data / NUM_ENGINES)
        OFFSET_START: begin
          weight_q <= sum[23:0];
          engine_q <= ENGINE_BITS'(1);
          channel_q <= 2'd0;
          resume_q <= CHANNEL_TOTAL;
          state_q <= (NUM_ENGINES == 1) ? SETTLE : OFFSET_NEXT;
        end
        OFFSET_NEXT: begin
          weight_q <= sum[23:0];
          launch(OFFSET_ROW, B_CONSTANT, 8'(NUM_ENGINES), 1'b1, 1'b0, 6'd21);
        end
        OFFSET_ROW: begin
          launch(OFFSET_COLUMN, B_CONSTANT, 8'd30, 1'b1, 1'b0, 6'd21);
        end
        OFFSET_COLUMN: begin
          state_q <= OFFSET_QUOTIENT;
        end
        OFFSET_QUOTIENT: begin
          acc_q <= sum;
          state_q <= OFFSET_DPDCH;
        end
        OFFSET_DPDCH: begin
          flag_q <= !sum_negative;
          state_q <= OFFSET_STORE;
        end
        OFFSET_STORE: begin
          engine_q <= engine_q + 1'b1;
          state_q <= (engine_q == ENGINE_BITS'(NUM_ENGINES - 1)) ? CHANNEL_TOTAL : OFFSET_NEXT;
          if (engine_q == ENGINE_BITS'(NUM_ENGINES - 1)) begin
            engine_q <= ENGINE_BITS'(1);
          end
        end

        // Output bits, dN and positions of the channel
        CHANNEL_TOTAL: begin
          acc_q <= sum;
          state_q <= CHANNEL_OUTPUTS;
        end
        CHANNEL_OUTPUTS: begin
          acc_q <= sum;
          temp_q <= sum[23:0];
          state_q <= CHANNEL_REPEAT;
        end
        CHANNEL_REPEAT: begin
          plus_q <= sum[17:0];
          state_q <= CHANNEL_DELTA;
        end
        CHANNEL_DELTA: begin
          acc_q <= sum;
          negative_q <= sum_negative;
          zero_q <= sum_zero;
          turbo_q <= coded_turbo && sum_negative;
          state_q <= CHANNEL_AMOUNT;
        end
        CHANNEL_AMOUNT: begin
          amount_q <= sum[15:0];
          state_q <= CHANNEL_POSITIONS;
        end
        CHANNEL_POSITIONS: begin
          state_q <= CHANNEL_TRIPLETS;
        end
        CHANNEL_TRIPLETS: begin
          acc_q <= sum;
          state_q <= CHANNEL_LAST;
        end
        CHANNEL_LAST: begin
          acc_q <= sum;
          state_q <= CHANNEL_WORD;
        end
        CHANNEL_WORD: begin
          state_q <= first_now_q ? CHANNEL_FIRST : CHANNEL_KIND;
        end
        CHANNEL_FIRST: begin
          state_q <= CHANNEL_KIND;
        end
        CHANNEL_KIND: begin
          start_b_q <= 19'(sum);
          small_q <= 1'b0;
          stream_q <= 1'b0;
          if (zero_q) begin
            minus_q <= sum[17:0];
            state_q <= ZERO_START;
          end else if (turbo_q) begin
            state_q <= TURBO_BITS;
          end else begin
            state_q <= CONV_AMOUNT;
          end
        end

        // dN = 0: E_m = 0, E_p = 2N, s = 1
        ZERO_START: begin
          start_a_q <= 19'(sum);
          state_q <= ZERO_BITS;
        end
        ZERO_BITS: begin
          acc_q <= sum;
          state_q <= ZERO_PLUS;
        end
        ZERO_PLUS: begin
          plus_q <= sum[17:0];
          slot_q <= 4'd0;
          state_q <= TABLE;
        end

        // Convolutional pattern: E_m = 2 abs(dN), E_p = 2N or 2(N + dN)
        CONV_AMOUNT: begin
          acc_q <= sum;
          state_q <= CONV_MINUS;
        end
        CONV_MINUS: begin
          minus_q <= sum[17:0];
          state_q <= negative_q ? CONV_BITS : CONV_RATIO;
        end
        CONV_BITS: begin
          acc_q <= sum;
          state_q <= CONV_PLUS;
        end
        CONV_PLUS: begin
          plus_q <= sum[17:0];
          state_q <= CONV_RATIO;
        end
        CONV_RATIO: begin
          if (tti == 2'd0) begin
            // F = 1 has S = 0, so e_ini = 1
            acc_q <= sum;
            state_q <= EINI_REMAINDER;
          end else if (negative_q) begin
            // R = dN mod N is the output count when dN < 0
            acc_q <= sum;
            weight_q <= sum[23:0];
            flag_q <= sum_zero;
            state_q <= CONV_SMALL;
          end else begin
            launch(CONV_REMAINDER, B_BITS, 8'd0, 1'b1, 1'b0, 6'd21);
          end
        end
        CONV_REMAINDER: begin
          weight_q <= sum[23:0];
          flag_q <= sum_zero;
          state_q <= CONV_SMALL;
        end
        CONV_SMALL: begin
          small_q <= !flag_q && !sum_positive;
          state_q <= (!flag_q && !sum_positive) ? CONV_STEP : CONV_COMPLEMENT;
        end
        CONV_COMPLEMENT: begin
          acc_q <= sum;
          state_q <= CONV_DIVISOR;
        end
        CONV_DIVISOR: begin
          weight_q <= sum[23:0];
          state_q <= CONV_STEP;
        end
        CONV_STEP: begin
          launch(CONV_QUOTIENT, B_WEIGHT, 8'd0, 1'b1, 1'b0, 6'd21);
        end
        CONV_QUOTIENT: begin
          acc_q <= sum;
          count_q <= 6'd3;
          state_q <= STEP_DOUBLE;
        end

        // M = 8 abs(q) +- gcd term, the step of x Q / 8 in magnitude
        STEP_DOUBLE: begin
          acc_q <= sum;
          count_q <= count_q - 6'd1;
          state_q <= (count_q == 6'd1) ? STEP_GCD : STEP_DOUBLE;
        end
        STEP_GCD: begin
          temp_q <= sum[23:0];
          state_q <= SHIFT_START;
        end
        SHIFT_START: begin
          acc_q <= sum;
          state_q <= SHIFT_WALK;
        end

        // Walk x over the frames until the entry of the frame's own column
        SHIFT_WALK: begin
          acc_q <= sum;
          if (shift_match) begin
            if (turbo_q && small_q) begin
              state_q <= EINI_LAUNCH;
            end else begin
              launch(EINI_LAUNCH, turbo_q ? B_WEIGHT : B_AMOUNT, 8'd0, 1'b0, 1'b0, 6'd18 - 6'(tti));
            end
          end
        end

        // e_ini from S x abs(dN) modulo N, or modulo X for a turbo stream
        EINI_LAUNCH: begin
          launch(EINI_REMAINDER, turbo_q ? B_THIRD : B_BITS, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        EINI_REMAINDER: begin
          acc_q <= sum;
          if (!turbo_q) begin
            state_q <= CONV_START;
          end else if (stream_q) begin
            state_q <= STREAM_ZERO;
          end else begin
            state_q <= STREAM_HALF;
          end
        end
        CONV_START: begin
          start_a_q <= 19'(sum);
          slot_q <= 4'd0;
          state_q <= TABLE;
        end

        // Punctured turbo: X, 2X, 3X, then each parity stream
        TURBO_BITS: begin
          launch(TURBO_THIRD, B_CONSTANT, 8'd3, 1'b1, 1'b0, 6'd21);
        end
        TURBO_THIRD: begin
          acc_q <= sum;
          third_q <= sum[14:0];
          state_q <= TURBO_PLUS;
        end
        TURBO_PLUS: begin
          plus_q <= sum[17:0];
          state_q <= TURBO_TRIPLETS;
        end
        TURBO_TRIPLETS: begin
          state_q <= STREAM_AMOUNT;
        end
        STREAM_AMOUNT: begin
          acc_q <= sum;
          weight_q <= sum[23:0];
          if (sum_zero) begin
            state_q <= STREAM_OPEN;
          end else if (!stream_q) begin
            state_q <= STREAM_MINUS;
          end else begin
            state_q <= STREAM_RATIO;
          end
        end
        STREAM_MINUS: begin
          minus_q <= sum[17:0];
          state_q <= STREAM_RATIO;
        end
        STREAM_RATIO: begin
          launch(STREAM_QUOTIENT, B_WEIGHT, 8'd0, 1'b1, 1'b0, 6'd21);
        end
        STREAM_QUOTIENT: begin
          acc_q <= sum;
          state_q <= STREAM_SMALL;
        end
        STREAM_SMALL: begin
          small_q <= sum_negative;
          if (sum_negative) begin
            state_q <= STREAM_UNIT;
          end else begin
            count_q <= 6'd3;
            state_q <= STEP_DOUBLE;
          end
        end
        STREAM_UNIT: begin
          temp_q <= sum[23:0];
          state_q <= SHIFT_START;
        end

        // Parity 1: e_ini = (2r + X) mod 2X, or 2X for 0
        STREAM_HALF: begin
          flag_q <= sum_negative;
          state_q <= STREAM_FOLD;
        end
        STREAM_FOLD: begin
          acc_q <= sum;
          state_q <= STREAM_ZERO;
        end
        STREAM_ZERO: begin
          acc_q <= sum;
          state_q <= STREAM_START;
        end
        STREAM_START: begin
          if (stream_q) begin
            start_b_q <= 19'(sum);
            slot_q <= 4'd0;
            state_q <= TABLE;
          end else begin
            start_a_q <= 19'(sum);
            stream_q <= 1'b1;
            state_q <= STREAM_AMOUNT;
          end
        end
        STREAM_OPEN: begin
          start_b_q <= 19'(sum);
          slot_q <= 4'd0;
          state_q <= TABLE;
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
            state_q <= ENTRY_FIRST;
          end
        end

        // States after the channel's first positions
        ENTRY_FIRST: begin
          acc_q <= sum;
          slot_q <= 4'd0;
          state_q <= ENTRY_MINUS;
        end
        ENTRY_MINUS: begin
          acc_q <= sum;
          state_q <= ENTRY_PLUS;
        end
        ENTRY_PLUS: begin
          acc_q <= sum;
          if (turbo_q) begin
            state_q <= ENTRY_B_FIRST;
          end else begin
            slot_q <= slot_q + 4'd1;
            state_q <= (slot_q[1:0] == 2'd2) ? ENTRY_END : ENTRY_MINUS;
          end
        end
        ENTRY_B_FIRST: begin
          acc_q <= sum;
          state_q <= ENTRY_B_MINUS;
        end
        ENTRY_B_MINUS: begin
          acc_q <= sum;
          state_q <= ENTRY_B_PLUS;
        end
        ENTRY_B_PLUS: begin
          state_q <= ENTRY_END;
        end
        ENTRY_END: begin
          state_q <= SEGMENT_CHECK;
        end

        // Boundaries that fall in this channel
        SEGMENT_CHECK: begin
          acc_q <= sum;
          prime_q <= 1'b0;
          stream_q <= 1'b0;
          state_q <= (int'(engine_q) < NUM_ENGINES) ? SEGMENT_COMPARE : CHANNEL_NEXT;
        end
        SEGMENT_COMPARE: begin
          state_q <= sum_negative ? SEGMENT_OFFSET : CHANNEL_NEXT;
        end
        SEGMENT_OFFSET: begin
          acc_q <= sum;
          temp_q <= sum[23:0];
          if (turbo_q) begin
            state_q <= (sum[23:1] == 23'd0) ? TURBO_ZERO : TURBO_X;
          end else if (sum_zero) begin
            state_q <= SEGMENT_PLAIN;
          end else if (puncture) begin
            state_q <= PUNCTURE_PLUS;
          end else begin
            state_q <= REPEAT_LAUNCH;
          end
        end
        SEGMENT_PLAIN: begin
          acc_q <= sum;
          spare_q <= sum[15:0];
          state_q <= SEGMENT_PLAIN_A;
        end
        SEGMENT_PLAIN_A: begin
          state_q <= SEGMENT_PLAIN_B;
        end
        SEGMENT_PLAIN_B: begin
          state_q <= ROW_LOAD;
        end

        // Repetition: d = floor(((u - 1) E_m - s + E_p) / E_p) events before position u
        REPEAT_LAUNCH: begin
          launch(NUMERATOR_PLUS, B_MINUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        NUMERATOR_PLUS: begin
          acc_q <= sum;
          state_q <= NUMERATOR_START;
        end
        NUMERATOR_START: begin
          launch(STATE_MINUS, stream_q ? B_THIRD : B_PLUS, 8'd0, 1'b1, 1'b1, 6'd38);
        end

        // State E - r - E_m, formed as -(r + E_m - E)
        STATE_MINUS: begin
          acc_q <= sum;
          state_q <= STATE_PLUS;
        end
        STATE_PLUS: begin
          acc_q <= sum;
          state_q <= STATE_STORE;
        end
        STATE_STORE: begin
          if (turbo_q) begin
            state_q <= TURBO_PRODUCED;
          end else if (puncture) begin
            state_q <= SEGMENT_PLAIN_B;
          end else begin
            state_q <= REPEAT_POSITION;
          end
        end
        REPEAT_POSITION: begin
          acc_q <= sum;
          state_q <= REPEAT_INPUT;
        end
        REPEAT_INPUT: begin
          spare_q <= sum[15:0];
          prime_q <= 1'b1;
          state_q <= SEGMENT_PLAIN_B;
        end

        // Puncturing: position floor((u E_p - s - E_m) / (E_p - E_m)) + 1
        PUNCTURE_PLUS: begin
          acc_q <= sum;
          state_q <= PUNCTURE_SCALE;
        end
        PUNCTURE_SCALE: begin
          weight_q <= sum[23:0];
          state_q <= PUNCTURE_LAUNCH;
        end
        PUNCTURE_LAUNCH: begin
          launch(PUNCTURE_START, B_PLUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        PUNCTURE_START: begin
          acc_q <= sum;
          state_q <= PUNCTURE_MINUS;
        end
        PUNCTURE_MINUS: begin
          launch(PUNCTURE_POSITION, B_WEIGHT, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        PUNCTURE_POSITION: begin
          spare_q <= sum[15:0];
          state_q <= STATE_MINUS;
        end

        // Punctured turbo: j_0 = floor(3 (u - 2) X / (3 (3X - abs(dN)))), then each stream
        TURBO_X: begin
          acc_q <= sum;
          state_q <= TURBO_X3;
        end
        TURBO_X3: begin
          acc_q <= sum;
          state_q <= TURBO_KEPT;
        end
        TURBO_KEPT: begin
          acc_q <= sum;
          state_q <= TURBO_SCALE;
        end
        TURBO_SCALE: begin
          weight_q <= sum[23:0];
          state_q <= TURBO_U;
        end
        TURBO_U: begin
          acc_q <= sum;
          state_q <= TURBO_U2;
        end
        TURBO_U2: begin
          acc_q <= sum;
          state_q <= TURBO_U3;
        end
        TURBO_U3: begin
          launch(TURBO_ESTIMATE, B_THIRD, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        TURBO_ESTIMATE: begin
          launch(TURBO_BASE, B_WEIGHT, 8'd0, 1'b1, 1'b1, 6'd38);
        end
        TURBO_BASE: begin
          acc_q <= sum;
          if (sum_zero) begin
            state_q <= TURBO_ZERO;
          end else begin
            state_q <= TURBO_POSITION;
          end
        end
        TURBO_POSITION: begin
          weight_q <= sum[23:0];
          state_q <= TURBO_STEP;
        end
        TURBO_STEP: begin
          acc_q <= sum;
          spare_q <= sum[15:0];
          launch(NUMERATOR_PLUS, stream_q ? B_HALF : B_MINUS, 8'd0, 1'b0, 1'b0, 6'd21);
        end
        TURBO_PRODUCED: begin
          weight_q <= sum[23:0];
          if (stream_q) begin
            state_q <= WALK_GAP;
          end else begin
            stream_q <= 1'b1;
            state_q <= TURBO_B_LOAD;
          end
        end
        TURBO_B_LOAD: begin
          launch(NUMERATOR_PLUS, B_HALF, 8'd0, 1'b0, 1'b0, 6'd21);
        end

        // Walk from the start of the channel
        TURBO_ZERO: begin
          weight_q <= sum[23:0];
          state_q <= TURBO_ZERO_A;
        end
        TURBO_ZERO_A: begin
          state_q <= TURBO_ZERO_B;
        end
        TURBO_ZERO_B: begin
          state_q <= WALK_GAP;
        end

        // One position per step until u bits are kept
        WALK_GAP: begin
          acc_q <= sum;
          state_q <= WALK_GAP_STORE;
        end
        WALK_GAP_STORE: begin
          weight_q <= sum[23:0];
          state_q <= WALK_X;
        end
        WALK_X: begin
          acc_q <= sum;
          state_q <= WALK_X3;
        end
        WALK_X3: begin
          spare_q <= sum[15:0];
          state_q <= WALK_START;
        end
        WALK_START: begin
          low_q <= sum;
          systematic_q <= 1'b0;
          state_q <= WALK_TEST;
        end
        WALK_TEST: begin
          // Positions only rise from below 3X, so the last 0 to 2 begin where the position meets 3X
          systematic_q <= systematic_q || (low_q[15:0] == spare_q);
          state_q <= (gap_zero || low_at_end) ? WALK_END : WALK_STREAM;
        end
        WALK_STREAM: begin
          acc_q <= sum;
          flag_q <= !sum_positive && (walk_stream != 2'd0);
          state_q <= (walk_stream == 2'd0) ? WALK_COUNT : WALK_MINUS;
        end
        WALK_MINUS: begin
          acc_q <= sum;
          state_q <= WALK_PLUS;
        end
        WALK_PLUS: begin
          state_q <= WALK_COUNT;
        end
        WALK_COUNT: begin
          low_q <= sum;
          state_q <= flag_q ? WALK_TEST : WALK_KEPT;
        end
        WALK_KEPT: begin
          weight_q <= sum[23:0];
          state_q <= WALK_TEST;
        end
        WALK_END: begin
          spare_q <= sum[15:0];
          state_q <= ROW_LOAD;
        end

        // First-interleaver words around the boundary
        ROW_LOAD: begin
          acc_q <= sum;
          state_q <= ROW_LAST;
        end
        ROW_LAST: begin
          acc_q <= sum;
          state_q <= ROW_END_WORD;
        end
        ROW_END_WORD: begin
          state_q <= ROW_START;
        end
        ROW_START: begin
          acc_q <= sum;
          state_q <= ROW_PRIME;
        end
        ROW_PRIME: begin
          acc_q <= sum;
          state_q <= ROW_START_WORD;
        end
        ROW_START_WORD: begin
          engine_q <= engine_q + 1'b1;
          state_q <= SEGMENT_CHECK;
        end

        CHANNEL_NEXT: begin
          channel_q <= channel_q + 2'd1;
          resume_q <= CHANNEL_TOTAL;
          state_q <= (channel_q == 2'd3) ? FINAL : SETTLE;
        end

        // Hand over to the engines
        FINAL: begin
          state_q <= READY;
        end
        READY: begin
          if (build_done) begin
            state_q <= IDLE;
          end
        end

        SETTLE: begin
          state_q <= resume_q;
        end

        // Multiply and divide steps
        ARITH: begin
          acc_q <= sum;
          low_q <= {low_q[WIDTH-2:0], divide_q && !sum_negative};
          first_q <= 1'b0;
          count_q <= count_q - 6'd1;
          if (count_q == 6'd1) begin
            state_q <= divide_q ? DIVIDE_FIX : return_q;
          end
        end
        DIVIDE_FIX: begin
          acc_q <= sum;
          state_q <= return_q;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

endmodule
