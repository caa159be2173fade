// Input unit

module tcmux_input_unit (
  input  logic                   clk,
  input  logic                   unit_clk,
  input  logic                   unit_clock_en,
  input  logic                   rst_n,
  input  logic                   rst_hold_n,
  input  logic                   scan_en,

  input  logic [31:0]            mac_tdata,
  input  logic                   mac_tvalid,
  output logic                   mac_tready,
  input  logic                   mac_tlast,
  input  logic [3:0]             mac_tuser,

  output logic [31:0]            enc_tx_data,
  output logic                   enc_tx_valid,
  input  logic                   enc_tx_ready,
  output logic                   enc_tx_last,
  output logic [15:0]            enc_tx_user,

  input  logic                   cfg_enable,
  input  logic [2:0]             cfg_channels,
  input  logic [3:0][1:0]        cfg_tti,
  input  logic [3:0][2:0]        cfg_crc,
  input  logic [3:0][1:0]        cfg_coding,

  input  logic                   msg_allowed,
  input  logic                   bist_active,
  input  logic                   marker_wait,
  output logic                   msg_accepted,
  output logic                   mac_format,
  output logic                   busy,

  output logic                   tfc_request,
  output logic [5:0]             tfc_index,
  input  logic                   tfc_done,
  input  logic [63:0]            tfc_rdata,

  output logic                   header_toggle,
  output logic [7:0]             header_cfn,
  output logic [3:0][5:0]        header_blocks,
  output logic [3:0][4:0]        header_tail_bits,
  output logic [3:0][1:0][15:0]  tf_frame_bits
);

  typedef enum logic [4:0] {
    IDLE,
    TFC_READ,
    FORMAT,
    MULTIPLY_X,
    SEGMENT,
    DIVIDE_C,
    DIVIDE_K,
    CODED,
    MULTIPLY_E,
    LATCH,
    RELEASE,
    CHANNEL,
    FILL,
    BLOCK,
    DATA,
    CRC,
    FINISH
  } state_t;

  // Marker block after a core reset
  // One uncoded word tagged channel 3, index 31, which no real code block of one coded word can carry.
  localparam logic [15:0] MARKER_USER = 16'h80FF;

  // MAC port and skid buffer
  logic        ready_q;
  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic        head_last_q;
  logic [3:0]  head_user_q;
  logic        spare_valid_q;
  logic [31:0] spare_data_q;
  logic        spare_last_q;
  logic [3:0]  spare_user_q;
  logic        header_phase_q;
  logic [12:0] allow_q;
  logic        allow_last_q;
  logic        accepted_q;
  logic        format_q;

  // Encoder transmit queue
  logic        tx_valid_q;
  logic [31:0] tx_data_q;
  logic        tx_last_q;
  logic [15:0] tx_user_q;
  logic        tx_spare_valid_q;
  logic [31:0] tx_spare_data_q;
  logic        tx_spare_last_q;
  logic [15:0] tx_spare_user_q;
  logic        marker_sent_q;

  // Message and format registers
  state_t                  state_q;
  logic                    tfc_request_q;
  logic [5:0]              tfci_q;
  logic [7:0]              cfn_q;
  logic                    header_last_q;
  logic [63:0]             entry_q;
  logic [2:0]              channel_q;
  logic [12:0]             words_q;
  logic [15:0]             acc_q;
  logic [15:0]             term_q;
  logic [5:0]              loop_q;
  logic [12:0]             remainder_q;
  logic [15:0]             quotient_q;
  logic [4:0]              step_q;
  logic [5:0]              blocks_q;
  logic [15:0]             size_q;
  logic [5:0]              fillers_q;
  logic [3:0][5:0]         channel_blocks_q;
  logic [3:0][15:0]        channel_size_q;
  logic [3:0][5:0]         channel_fillers_q;
  logic [3:0][4:0]         channel_tail_q;
  logic [7:0][15:0]        frame_bits_q;
  logic                    header_toggle_q;

  // Stream registers
  logic [3:0]  tb_left_q;
  logic [7:0]  tb_words_q;
  logic [7:0]  word_left_q;
  logic        first_word_q;
  logic [12:0] msg_words_left_q;
  logic [5:0]  last_len_q;
  logic [31:0] last_mask_q;
  logic [4:0]  shift_q;
  logic [2:0]  crc_code_q;
  logic [5:0]  fill_left_q;
  logic [31:0] crc_in_q;
  logic        crc_in_valid_q;
  logic [31:0] carry_q;
  logic [23:0] crc_q;
  logic        chunk_valid_q;
  logic [31:0] chunk_data_q;
  logic [5:0]  chunk_len_q;
  logic        chunk_spare_valid_q;
  logic [31:0] chunk_spare_data_q;
  logic [5:0]  chunk_spare_len_q;

  // Packer registers
  logic        packer_active_q;
  logic        flush_q;
  logic        first_q;
  logic [1:0]  packer_channel_q;
  logic [31:0] pack_q;
  logic [4:0]  fill_q;
  logic [15:0] block_left_q;
  logic [5:0]  block_index_q;

  // Combinational signals
  logic        accept;
  logic        header_accept;
  logic        data_accept;
  logic        mac_pop;
  logic        pop;
  logic        spare_valid_next;
  logic        header_phase_next;
  logic        allow_load;
  logic        header_arm;
  logic        allow_more;
  logic        format_event;
  logic [1:0]  channel;
  logic [3:0]  count;
  logic [11:0] tb_size;
  logic [7:0]  tb_words;
  logic [2:0]  crc_code;
  logic [4:0]  crc_bits;
  logic        channel_starts;
  logic        bank;
  logic [12:0] divisor;
  logic        fits;
  logic [12:0] difference;
  logic [15:0] coded_size;
  logic [16:0] frame_sum;
  logic        chunk_room;
  logic        chunk_load;
  logic        head_free;
  logic [31:0] load_data;
  logic [5:0]  load_len;
  logic        last_word;
  logic [31:0] crc_feed;
  logic [23:0] crc_next;
  logic [31:0] crc_chunk;
  logic        packer_setup;
  logic        chunk_split;
  logic        block_end;
  logic [5:0]  take_len;
  logic [31:0] take_mask;
  logic [63:0] window;
  logic [5:0]  total;
  logic        packing;
  logic        flushing;
  logic        word_out;
  logic        out_last;
  logic [31:0] out_data;
  logic [15:0] out_user;
  logic [4:0]  packer_pad;
  logic        room;
  logic        packer_go;
  logic        push;
  logic        consume;
  logic        next_block;
  logic        tx_pop;

  // Local clocks of the MAC words
  logic        head_clock_en;
  logic        spare_clock_en;
  logic        head_clk;
  logic        spare_clk;

  // CRC over one 32-bit word, first bit in bit 31
  function automatic logic [23:0] crc_word(input logic [23:0] state, input logic [31:0] data,
                                           input int length, input logic [23:0] poly);
    logic [23:0] register;
    logic        feedback;
    register = state;
    for (int i = 31; i >= 0; i--) begin
      feedback = register[length-1] ^ data[i];
      register = (register << 1) & ((24'd1 << length) - 24'd1);
      if (feedback) begin
        register = register ^ poly;
      end
    end
    return register;
  endfunction

  // Accept MAC words into the skid buffer
  // Ready is registered, so the pins feed only this decision and the buffer loads. The allowance stops
  // the port exactly at the end of the message, counted by the unit's own sizes.
  assign accept        = mac_tvalid && ready_q;
  assign header_accept = accept && header_phase_q;
  assign data_accept   = accept && !header_phase_q;
  assign pop           = mac_pop && unit_clock_en;

  assign spare_valid_next  = spare_valid_q ? !pop : (accept && head_valid_q && !pop);
  assign header_phase_next = header_arm || (header_phase_q && !header_accept);
  assign allow_load        = state_q == RELEASE && unit_clock_en;
  assign allow_more        = allow_load ? (words_q != 13'd0)
                                        : (allow_q != 13'd0) && !(data_accept && allow_last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      head_valid_q   <= 1'b0;
      spare_valid_q  <= 1'b0;
      header_phase_q <= 1'b1;
      accepted_q     <= 1'b0;
    end else begin
      ready_q <= !spare_valid_next && cfg_enable && !bist_active && !marker_wait
                 && (header_phase_next ? msg_allowed : allow_more);
      spare_valid_q  <= spare_valid_next;
      header_phase_q <= header_phase_next;
      accepted_q     <= header_accept;
      head_valid_q   <= spare_valid_q || accept || (head_valid_q && !pop);
    end
  end

  // Flag a word that disagrees with the sizes
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      format_q <= 1'b0;
    end else begin
      format_q <= format_event && unit_clock_en;
    end
  end

  // Count the data words still allowed
  // A data word can only be accepted while the count is above zero or in the cycle after its load, and
  // busy covers both, so the unit's clock takes every change.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      allow_q      <= '0;
      allow_last_q <= 1'b0;
    end else if (allow_load) begin
      allow_q      <= words_q;
      allow_last_q <= words_q == 13'd1;
    end else if (data_accept) begin
      allow_q      <= allow_q - 13'd1;
      allow_last_q <= allow_q == 13'd2;
    end
  end

  // Clock the word registers only around a transfer
  // Each enable covers every load condition of its registers, which keep their own hold paths, and it
  // comes from the port valid through one gate so that it meets the gate's setup inside the MAC budget.
  assign head_clock_en  = accept || spare_valid_q;
  assign spare_clock_en = accept && head_valid_q;

  tcmux_clock_gate u_cg_head_data (
    .clk       (clk),
    .enable    (head_clock_en),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tcmux_clock_gate u_cg_spare_data (
    .clk       (clk),
    .enable    (spare_clock_en),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // Refill the head from the spare or the port
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= '0;
      head_last_q <= 1'b0;
      head_user_q <= '0;
    end else if (pop && spare_valid_q) begin
      head_data_q <= spare_data_q;
      head_last_q <= spare_last_q;
      head_user_q <= spare_user_q;
    end else if (accept && (!head_valid_q || pop)) begin
      head_data_q <= mac_tdata;
      head_last_q <= mac_tlast;
      head_user_q <= mac_tuser;
    end
  end

  // Park a word that finds the head busy
  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data_q <= '0;
      spare_last_q <= 1'b0;
      spare_user_q <= '0;
    end else if (accept && head_valid_q && !pop) begin
      spare_data_q <= mac_tdata;
      spare_last_q <= mac_tlast;
      spare_user_q <= mac_tuser;
    end
  end

  assign mac_tready   = ready_q;
  assign msg_accepted = accepted_q;
  assign mac_format   = format_q;

  // Decode the current channel
  assign channel  = channel_q[1:0];
  assign count    = entry_q[16*channel+12 +: 4];
  assign tb_size  = entry_q[16*channel +: 12];
  assign tb_words = {1'b0, tb_size[11:5]} + {7'd0, tb_size[4:0] != 5'd0};
  assign bank     = cfn_q[{1'b0, cfg_tti[channel]}];

  always_comb begin
    case (cfg_crc[channel])
      3'd1:    crc_code = 3'd1;
      3'd2:    crc_code = 3'd2;
      3'd3:    crc_code = 3'd3;
      3'd4:    crc_code = 3'd4;
      default: crc_code = 3'd0;
    endcase
    case (crc_code)
      3'd1:    crc_bits = 5'd8;
      3'd2:    crc_bits = 5'd12;
      3'd3:    crc_bits = 5'd16;
      3'd4:    crc_bits = 5'd24;
      default: crc_bits = 5'd0;
    endcase
    case (cfg_tti[channel])
      2'd0:    channel_starts = 1'b1;
      2'd1:    channel_starts = cfn_q[0] == 1'b0;
      2'd2:    channel_starts = cfn_q[1:0] == 2'd0;
      default: channel_starts = cfn_q[2:0] == 3'd0;
    endcase
    channel_starts = channel_starts && ({1'b0, channel} < cfg_channels);
  end

  // Divide by the segment limit, then by the block count
  assign divisor    = state_q == DIVIDE_C ? (cfg_coding[channel] == 2'd3 ? 13'd5114 : 13'd504)
                                          : {7'd0, blocks_q};
  assign fits       = {remainder_q, quotient_q[15]} >= {1'b0, divisor};
  assign difference = 13'({remainder_q, quotient_q[15]} - {1'b0, divisor});

  // Size a coded block
  always_comb begin
    case (cfg_coding[channel])
      2'd0:    coded_size = size_q;
      2'd1:    coded_size = (size_q << 1) + 16'd16;
      2'd2:    coded_size = (size_q << 1) + size_q + 16'd24;
      default: coded_size = (size_q << 1) + size_q + 16'd12;
    endcase
  end

  // Spread the coded bits over the radio frames of the TTI
  assign frame_sum = {1'b0, acc_q} + ((17'd1 << cfg_tti[channel]) - 17'd1);

  // Check each MAC word against the sizes
  always_comb begin
    format_event = 1'b0;
    if (state_q == IDLE && head_valid_q) begin
      format_event = head_user_q != 4'b0001;
    end else if (state_q == RELEASE) begin
      format_event = header_last_q != (words_q == 13'd0);
    end else if (state_q == DATA && mac_pop) begin
      format_event = head_user_q != {channel, first_word_q, 1'b0}
                     || head_last_q != (msg_words_left_q == 13'd1);
    end
  end

  // Pick the next chunk for the packer
  assign last_word = word_left_q == 8'd1;
  assign crc_feed  = 32'({carry_q, head_data_q} >> shift_q);

  always_comb begin
    mac_pop    = 1'b0;
    chunk_load = 1'b0;
    load_data  = '0;
    load_len   = 6'd32;
    case (state_q)
      IDLE: begin
        mac_pop = head_valid_q;
      end
      FILL: begin
        chunk_load = chunk_room;
        load_len   = fill_left_q > 6'd32 ? 6'd32 : fill_left_q;
      end
      DATA: begin
        mac_pop    = chunk_room && head_valid_q;
        chunk_load = mac_pop;
        load_data  = head_data_q & (last_word ? last_mask_q : 32'hffff_ffff);
        load_len   = last_word ? last_len_q : 6'd32;
      end
      CRC: begin
        chunk_load = chunk_room && !crc_in_valid_q;
        load_data  = crc_chunk;
        load_len   = {1'b0, crc_bits};
      end
      default: begin
      end
    endcase
  end

  // Send the parity bits p_L first
  always_comb begin
    crc_chunk = '0;
    for (int i = 0; i < 24; i++) begin
      crc_chunk[31-i] = crc_q[i];
    end
  end

  assign packer_setup = state_q == CHANNEL && !channel_q[2] && channel_blocks_q[channel] != 6'd0
                        && !packer_active_q && !chunk_valid_q && !chunk_spare_valid_q;

  // Request the header's TFC entry
  // The request and index reach the TFC macro's enables and address, so the core reset clears them only
  // through the hold, on a clock edge.
  always_ff @(posedge unit_clk) begin
    if (!rst_hold_n) begin
      tfc_request_q <= 1'b0;
      tfci_q        <= '0;
    end else if (state_q == IDLE && head_valid_q) begin
      tfc_request_q <= 1'b1;
      tfci_q        <= head_data_q[5:0];
    end else if (state_q == TFC_READ && tfc_done) begin
      tfc_request_q <= 1'b0;
    end
  end

  // Sequence the header, the formats and the stream
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      cfn_q             <= '0;
      header_last_q     <= 1'b0;
      entry_q           <= '0;
      channel_q         <= '0;
      words_q           <= '0;
      acc_q             <= '0;
      term_q            <= '0;
      loop_q            <= '0;
      remainder_q       <= '0;
      quotient_q        <= '0;
      step_q            <= '0;
      blocks_q          <= '0;
      size_q            <= '0;
      fillers_q         <= '0;
      channel_blocks_q  <= '0;
      channel_size_q    <= '0;
      channel_fillers_q <= '0;
      channel_tail_q    <= '0;
      frame_bits_q      <= '0;
      header_toggle_q   <= 1'b0;
      tb_left_q         <= '0;
      tb_words_q        <= '0;
      word_left_q       <= '0;
      first_word_q      <= 1'b0;
      msg_words_left_q  <= '0;
      last_len_q        <= '0;
      last_mask_q       <= '0;
      shift_q           <= '0;
      crc_code_q        <= '0;
      fill_left_q       <= '0;
    end else begin
      case (state_q)
        // Take the header and read its TFC entry
        IDLE: begin
          if (head_valid_q) begin
            cfn_q         <= head_data_q[15:8];
            header_last_q <= head_last_q;
            state_q       <= TFC_READ;
          end
        end

        TFC_READ: begin
          if (tfc_done) begin
            entry_q       <= tfc_rdata;
            channel_q     <= '0;
            words_q       <= '0;
            state_q       <= FORMAT;
          end
        end

        // Derive the formats of each channel whose TTI starts
        FORMAT: begin
          if (channel_q[2]) begin
            state_q <= RELEASE;
          end else if (!channel_starts) begin
            channel_blocks_q[channel] <= '0;
            channel_q                 <= channel_q + 3'd1;
          end else begin
            acc_q   <= '0;
            term_q  <= {4'd0, tb_size} + {11'd0, crc_bits};
            loop_q  <= {2'd0, count};
            state_q <= MULTIPLY_X;
          end
        end

        // Add up the blocks with their CRC
        MULTIPLY_X: begin
          if (loop_q != 6'd0) begin
            acc_q   <= acc_q + term_q;
            words_q <= words_q + {5'd0, tb_words};
            loop_q  <= loop_q - 6'd1;
          end else begin
            state_q <= SEGMENT;
          end
        end

        // Count and size the code blocks
        SEGMENT: begin
          if (acc_q == 16'd0) begin
            blocks_q  <= '0;
            size_q    <= '0;
            fillers_q <= '0;
            state_q   <= CODED;
          end else if (cfg_coding[channel] == 2'd0) begin
            blocks_q  <= 6'd1;
            size_q    <= acc_q;
            fillers_q <= '0;
            state_q   <= CODED;
          end else if (cfg_coding[channel] == 2'd3 && acc_q < 16'd40) begin
            blocks_q  <= 6'd1;
            size_q    <= 16'd40;
            fillers_q <= 6'(16'd40 - acc_q);
            state_q   <= CODED;
          end else begin
            remainder_q <= '0;
            quotient_q  <= acc_q;
            step_q      <= '0;
            state_q     <= DIVIDE_C;
          end
        end

        DIVIDE_C, DIVIDE_K: begin
          if (!step_q[4]) begin
            if (fits) begin
              remainder_q <= difference;
              quotient_q  <= {quotient_q[14:0], 1'b1};
            end else begin
              remainder_q <= {remainder_q[11:0], quotient_q[15]};
              quotient_q  <= {quotient_q[14:0], 1'b0};
            end
            step_q <= step_q + 5'd1;
          end else if (state_q == DIVIDE_C) begin
            blocks_q    <= quotient_q[5:0] + {5'd0, remainder_q != 13'd0};
            remainder_q <= '0;
            quotient_q  <= acc_q;
            step_q      <= '0;
            state_q     <= DIVIDE_K;
          end else begin
            size_q    <= quotient_q + {15'd0, remainder_q != 13'd0};
            fillers_q <= remainder_q != 13'd0 ? blocks_q - remainder_q[5:0] : 6'd0;
            state_q   <= CODED;
          end
        end

        // Add up the coded blocks and latch the formats
        CODED: begin
          acc_q   <= '0;
          term_q  <= coded_size;
          loop_q  <= blocks_q;
          state_q <= MULTIPLY_E;
        end

        MULTIPLY_E: begin
          if (loop_q != 6'd0) begin
            acc_q  <= acc_q + term_q;
            loop_q <= loop_q - 6'd1;
          end else begin
            state_q <= LATCH;
          end
        end

        LATCH: begin
          frame_bits_q[{channel, bank}] <= 16'(frame_sum >> cfg_tti[channel]);
          channel_blocks_q[channel]   <= blocks_q;
          channel_size_q[channel]     <= size_q;
          channel_fillers_q[channel]  <= fillers_q;
          channel_tail_q[channel]     <= term_q[4:0];
          channel_q                   <= channel_q + 3'd1;
          state_q                     <= FORMAT;
        end

        // Let the data words in
        RELEASE: begin
          header_toggle_q  <= !header_toggle_q;
          msg_words_left_q <= words_q;
          channel_q        <= '0;
          state_q          <= CHANNEL;
        end

        // Start each channel once the packer is free
        CHANNEL: begin
          if (channel_q[2]) begin
            state_q <= FINISH;
          end else if (channel_blocks_q[channel] == 6'd0) begin
            channel_q <= channel_q + 3'd1;
          end else if (packer_setup) begin
            tb_left_q   <= count;
            tb_words_q  <= tb_words;
            last_len_q  <= tb_size[4:0] == 5'd0 ? 6'd32 : {1'b0, tb_size[4:0]};
            last_mask_q <= tb_size[4:0] == 5'd0 ? 32'hffff_ffff : ~(32'hffff_ffff >> tb_size[4:0]);
            shift_q     <= 5'd0 - tb_size[4:0];
            crc_code_q  <= crc_code;
            fill_left_q <= channel_fillers_q[channel];
            if (channel_fillers_q[channel] != 6'd0) begin
              state_q <= FILL;
            end else begin
              state_q <= BLOCK;
            end
          end
        end

        // Send the filler bits, the blocks and their parity bits
        FILL: begin
          if (chunk_room) begin
            fill_left_q <= fill_left_q - load_len;
            if (fill_left_q <= 6'd32) begin
              state_q <= BLOCK;
            end
          end
        end

        BLOCK: begin
          word_left_q  <= tb_words_q;
          first_word_q <= 1'b1;
          if (tb_words_q == 8'd0) begin
            state_q <= CRC;
          end else begin
            state_q <= DATA;
          end
        end

        DATA: begin
          if (mac_pop) begin
            word_left_q      <= word_left_q - 8'd1;
            first_word_q     <= 1'b0;
            msg_words_left_q <= msg_words_left_q - 13'd1;
            if (last_word) begin
              if (crc_code_q != 3'd0) begin
                state_q <= CRC;
              end else begin
                tb_left_q <= tb_left_q - 4'd1;
                if (tb_left_q == 4'd1) begin
                  channel_q <= channel_q + 3'd1;
                  state_q   <= CHANNEL;
                end else begin
                  state_q <= BLOCK;
                end
              end
            end
          end
        end

        CRC: begin
          if (chunk_load) begin
            tb_left_q <= tb_left_q - 4'd1;
            if (tb_left_q == 4'd1) begin
              channel_q <= channel_q + 3'd1;
              state_q   <= CHANNEL;
            end else begin
              state_q <= BLOCK;
            end
          end
        end

        // Wait for the last word, then expect the next header
        FINISH: begin
          if (!packer_active_q && !chunk_valid_q && !chunk_spare_valid_q) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign header_arm = state_q == FINISH && !packer_active_q && !chunk_valid_q && !chunk_spare_valid_q
                      && unit_clock_en;

  // Realign each transport block so that it ends on a word boundary
  // Leading zeros leave the CRC unchanged, so the last part word needs no step of its own.
  always_comb begin
    case (crc_code_q)
      3'd1:    crc_next = crc_word(crc_q, crc_in_q, 8, 24'h00009b);
      3'd2:    crc_next = crc_word(crc_q, crc_in_q, 12, 24'h00080f);
      3'd3:    crc_next = crc_word(crc_q, crc_in_q, 16, 24'h001021);
      3'd4:    crc_next = crc_word(crc_q, crc_in_q, 24, 24'h800063);
      default: crc_next = crc_q;
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_in_q       <= '0;
      crc_in_valid_q <= 1'b0;
      carry_q        <= '0;
      crc_q          <= '0;
    end else begin
      crc_in_valid_q <= state_q == DATA && mac_pop;
      if (state_q == DATA && mac_pop) begin
        crc_in_q <= crc_feed;
        carry_q  <= last_word ? 32'd0 : head_data_q;
      end
      if (state_q == CRC && chunk_load) begin
        crc_q <= '0;
      end else if (crc_in_valid_q) begin
        crc_q <= crc_next;
      end
    end
  end

  // Queue two chunks for the packer
  // The spare entry lets the sequencer decide from registers alone, away from the packer's long path.
  assign chunk_room = !chunk_spare_valid_q;
  assign head_free  = !chunk_valid_q || consume;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid_q       <= 1'b0;
      chunk_data_q        <= '0;
      chunk_len_q         <= '0;
      chunk_spare_valid_q <= 1'b0;
      chunk_spare_data_q  <= '0;
      chunk_spare_len_q   <= '0;
    end else begin
      if (head_free) begin
        if (chunk_spare_valid_q) begin
          chunk_data_q        <= chunk_spare_data_q;
          chunk_len_q         <= chunk_spare_len_q;
          chunk_spare_valid_q <= 1'b0;
        end else if (chunk_load) begin
          chunk_data_q <= load_data;
          chunk_len_q  <= load_len;
        end
        chunk_valid_q <= chunk_spare_valid_q || chunk_load;
      end else begin
        if (packing && packer_go && chunk_split) begin
          chunk_data_q <= chunk_data_q << block_left_q[4:0];
          chunk_len_q  <= chunk_len_q - block_left_q[5:0];
        end
        if (chunk_load) begin
          chunk_spare_valid_q <= 1'b1;
          chunk_spare_data_q  <= load_data;
          chunk_spare_len_q   <= load_len;
        end
      end
    end
  end

  // Cut the chunk at the end of the code block
  assign chunk_split = block_left_q < {10'd0, chunk_len_q};
  assign block_end   = chunk_split || block_left_q == {10'd0, chunk_len_q};
  assign take_len    = chunk_split ? block_left_q[5:0] : chunk_len_q;
  assign take_mask   = chunk_split ? ~(32'hffff_ffff >> block_left_q[4:0]) : 32'hffff_ffff;

  // Append the chunk behind the packed bits
  assign window = {pack_q, 32'd0} | ({chunk_data_q & take_mask, 32'd0} >> fill_q);
  assign total  = {1'b0, fill_q} + take_len;

  // Emit a word when it fills or when the block ends
  // A block that ends past a full word leaves its last bits in the packer, and a flush cycle sends them.
  assign packing   = packer_active_q && !flush_q && chunk_valid_q;
  assign flushing  = packer_active_q && flush_q;
  assign word_out  = flushing || (packing && (total[5] || block_end));
  assign out_last  = flushing || (packing && block_end && total <= 6'd32);
  assign out_data  = flushing ? pack_q : window[63:32];
  assign room      = !tx_spare_valid_q;
  assign packer_go = !word_out || room;
  assign push      = word_out && room && unit_clock_en;
  assign consume   = packing && packer_go && !chunk_split;
  assign next_block = out_last && room;

  assign packer_pad = 5'd0 - 5'(channel_size_q[packer_channel_q]);
  assign out_user   = {block_index_q + 6'd1 == channel_blocks_q[packer_channel_q],
                       packer_pad,
                       cfg_coding[packer_channel_q],
                       first_q,
                       packer_channel_q,
                       block_index_q[4:0]};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_active_q  <= 1'b0;
      flush_q          <= 1'b0;
      first_q          <= 1'b0;
      packer_channel_q <= '0;
      pack_q           <= '0;
      fill_q           <= '0;
      block_left_q     <= '0;
      block_index_q    <= '0;
    end else begin
      if (packer_setup) begin
        packer_active_q  <= 1'b1;
        flush_q          <= 1'b0;
        first_q          <= 1'b1;
        packer_channel_q <= channel;
        pack_q           <= '0;
        fill_q           <= '0;
        block_left_q     <= channel_size_q[channel];
        block_index_q    <= '0;
      end else if (next_block) begin
        flush_q       <= 1'b0;
        first_q       <= 1'b1;
        pack_q        <= '0;
        fill_q        <= '0;
        block_left_q  <= channel_size_q[packer_channel_q];
        block_index_q <= block_index_q + 6'd1;
        if (block_index_q + 6'd1 == channel_blocks_q[packer_channel_q]) begin
          packer_active_q <= 1'b0;
        end
      end else if (packing && packer_go) begin
        pack_q       <= total[5] ? window[31:0] : window[63:32];
        fill_q       <= total[4:0];
        block_left_q <= block_left_q - {10'd0, take_len};
        flush_q      <= block_end;
        if (word_out) begin
          first_q <= 1'b0;
        end
      end
    end
  end

  // Queue words for the encoder
  // The port word and one spare make the ready input steer nothing but this queue. The queue runs on the
  // unit's clock, which busy keeps open while a word waits.
  assign tx_pop = tx_valid_q && enc_tx_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_q       <= 1'b0;
      tx_spare_valid_q <= 1'b0;
      marker_sent_q    <= 1'b0;
    end else begin
      if (tx_spare_valid_q) begin
        if (tx_pop) begin
          tx_spare_valid_q <= 1'b0;
        end
      end else if (push) begin
        if (!tx_valid_q || tx_pop) begin
          tx_valid_q <= 1'b1;
        end else begin
          tx_spare_valid_q <= 1'b1;
        end
      end else if (tx_pop) begin
        tx_valid_q <= 1'b0;
      end else if (!marker_sent_q) begin
        tx_valid_q    <= 1'b1;
        marker_sent_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_q <= '0;
      tx_last_q <= 1'b0;
      tx_user_q <= '0;
    end else if (tx_spare_valid_q) begin
      if (tx_pop) begin
        tx_data_q <= tx_spare_data_q;
        tx_last_q <= tx_spare_last_q;
        tx_user_q <= tx_spare_user_q;
      end
    end else if (push) begin
      if (!tx_valid_q || tx_pop) begin
        tx_data_q <= out_data;
        tx_last_q <= out_last;
        tx_user_q <= out_user;
      end
    end else if (!tx_pop && !marker_sent_q) begin
      // Load the marker in the first cycle out of reset
      // It takes the last branch so that it adds no mux to the packer's path. Nothing else can load
      // the queue then, because the MAC port stays closed until the marker is back.
      tx_data_q <= '0;
      tx_last_q <= 1'b1;
      tx_user_q <= MARKER_USER;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_spare_data_q <= '0;
      tx_spare_last_q <= 1'b0;
      tx_spare_user_q <= '0;
    end else if (!tx_spare_valid_q && push && tx_valid_q && !tx_pop) begin
      tx_spare_data_q <= out_data;
      tx_spare_last_q <= out_last;
      tx_spare_user_q <= out_user;
    end
  end

  assign enc_tx_valid = tx_valid_q;
  assign enc_tx_data  = tx_data_q;
  assign enc_tx_last  = tx_last_q;
  assign enc_tx_user  = tx_user_q;

  // Outputs to the TFC table, the writer and the parameter unit
  assign tfc_request      = tfc_request_q;
  assign tfc_index        = tfci_q;
  assign header_toggle    = header_toggle_q;
  assign header_cfn       = cfn_q;
  assign header_blocks    = channel_blocks_q;
  assign header_tail_bits = channel_tail_q;
  assign tf_frame_bits    = frame_bits_q;

  // Keep the unit's clock while a message, a word count or an encoder word is open
  // The frame sequencer registers busy as the gate enable of the next cycle. A word reaches the encoder
  // queue only from the packer, and a data word is accepted only while the count is above zero or just
  // after its load, so these terms cover every cycle in which a register of the unit can change.
  assign busy = head_valid_q || state_q != IDLE || packer_active_q || allow_q != 13'd0
                || tx_valid_q || tx_spare_valid_q || !marker_sent_q;

endmodule
