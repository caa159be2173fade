// Second interleaver reader and spreader port
module tcmux_output_unit (
  input  logic        output_clk,
  input  logic        rst_n,

  input  logic        preload_start,
  input  logic        preload_buffer,
  input  logic [2:0]  preload_sf,
  input  logic        preload_dual,
  output logic [1:0]  preload_done,
  input  logic        send_start,
  input  logic        send_buffer,
  input  logic        send_cut,
  output logic [1:0]  frame_sent,

  output logic        fetch_active_next,
  output logic        fetch_buffer_next,
  output logic        busy,
  output logic        wake,

  output logic        il2_rd_en,
  output logic        il2_rd_buffer,
  output logic [8:0]  il2_rd_row,
  input  logic [63:0] il2_rd_data,

  output logic        spr_valid,
  input  logic        spr_ready,
  output logic [15:0] spr_dpdch1,
  output logic [15:0] spr_dpdch2,
  output logic        spr_dual,
  output logic [2:0]  spr_sf,
  output logic        spr_last
);

  localparam logic [4:0] SLOT_LAST_READ = 5'd15;
  localparam logic [4:0] SLOT_DONE      = 5'd17;

  // Frame control and the spreader port
  logic              cur_active_q;
  logic              cur_buffer_q;
  logic [1:0]        live_q;
  logic [1:0]        init_q;
  logic [1:0][2:0]   sf_q;
  logic [1:0]        dual_q;
  logic [1:0]        take_toggle_q;
  logic              fetch_active_q;
  logic              fetch_buffer_q;
  logic              fetch_init_q;
  logic              fetch_first_q;
  logic [1:0]        preload_done_q;
  logic [1:0]        frame_sent_q;
  logic              spr_valid_q;
  logic [15:0]       spr_dpdch1_q;
  logic [15:0]       spr_dpdch2_q;
  logic              spr_dual_q;
  logic [2:0]        spr_sf_q;
  logic              spr_last_q;

  // Read position, assembly and word pairs
  logic [1:0][8:0]   row_q;
  logic [1:0][4:0]   col_q;
  logic [1:0][13:0]  left_q;
  logic [1:0][15:0]  pair1_q;
  logic [1:0][15:0]  pair2_q;
  logic [1:0]        pair_last_q;
  logic [1:0]        fill_toggle_q;
  logic [4:0]        slot_q;
  logic              pipe1_valid_q;
  logic [4:0]        pipe1_column_q;
  logic              pipe2_valid_q;
  logic [4:0]        pipe2_column_q;
  logic [14:0]       assembly1_q;
  logic [14:0]       assembly2_q;

  logic [1:0]        pair_full;
  logic [1:0]        need;
  logic              choice;
  logic              job_kill;
  logic              job_done;
  logic              fetch_active_d;
  logic              fetch_buffer_d;
  logic              take;
  logic              transfer;
  logic              last_transfer;

  logic              buffer;
  logic [4:0]        slot;
  logic              init_now;
  logic [8:0]        row_now;
  logic [4:0]        col_now;
  logic [13:0]       left_now;
  logic [8:0]        rows_last;
  logic              issue;
  logic [8:0]        row_next;
  logic [4:0]        col_next;
  logic              bit1;
  logic              bit2;

  // Look up the last row of a DPDCH
  function automatic logic [8:0] last_row(input logic [2:0] sf);
    case (sf)
      3'd0:    last_row = 9'd319;
      3'd1:    last_row = 9'd159;
      3'd2:    last_row = 9'd79;
      3'd3:    last_row = 9'd39;
      3'd4:    last_row = 9'd19;
      3'd5:    last_row = 9'd9;
      default: last_row = 9'd4;
    endcase
  endfunction

  // Look up the bits of a DPDCH
  function automatic logic [13:0] frame_bits(input logic [2:0] sf);
    case (sf)
      3'd0:    frame_bits = 14'd9600;
      3'd1:    frame_bits = 14'd4800;
      3'd2:    frame_bits = 14'd2400;
      3'd3:    frame_bits = 14'd1200;
      3'd4:    frame_bits = 14'd600;
      3'd5:    frame_bits = 14'd300;
      default: frame_bits = 14'd150;
    endcase
  endfunction

  // Permute the 30 columns
  function automatic logic [4:0] permuted_column(input logic [4:0] index);
    case (index)
      5'd0:    permuted_column = 5'd0;
      5'd1:    permuted_column = 5'd20;
      5'd2:    permuted_column = 5'd10;
      5'd3:    permuted_column = 5'd5;
      5'd4:    permuted_column = 5'd15;
      5'd5:    permuted_column = 5'd25;
      5'd6:    permuted_column = 5'd3;
      5'd7:    permuted_column = 5'd13;
      5'd8:    permuted_column = 5'd23;
      5'd9:    permuted_column = 5'd8;
      5'd10:   permuted_column = 5'd18;
      5'd11:   permuted_column = 5'd28;
      5'd12:   permuted_column = 5'd1;
      5'd13:   permuted_column = 5'd11;
      5'd14:   permuted_column = 5'd21;
      5'd15:   permuted_column = 5'd6;
      5'd16:   permuted_column = 5'd16;
      5'd17:   permuted_column = 5'd26;
      5'd18:   permuted_column = 5'd4;
      5'd19:   permuted_column = 5'd14;
      5'd20:   permuted_column = 5'd24;
      5'd21:   permuted_column = 5'd19;
      5'd22:   permuted_column = 5'd9;
      5'd23:   permuted_column = 5'd29;
      5'd24:   permuted_column = 5'd12;
      5'd25:   permuted_column = 5'd2;
      5'd26:   permuted_column = 5'd7;
      5'd27:   permuted_column = 5'd22;
      5'd28:   permuted_column = 5'd27;
      default: permuted_column = 5'd17;
    endcase
  endfunction

  // Find the buffers that want a word pair
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pair_full[b] = fill_toggle_q[b] ^ take_toggle_q[b];
      need[b]      = live_q[b] && (init_q[b] || (!pair_full[b] && left_q[b] != 14'd0));
    end
  end

  // Prefer a first pair over the running frame
  assign choice = need[1] && (init_q[1] || !need[0]);

  // Stop a job whose frame is gone
  assign job_kill = fetch_active_q
                    && ((send_cut && cur_active_q && fetch_buffer_q == cur_buffer_q)
                        || (preload_start && preload_buffer == fetch_buffer_q));

  // Step the read position
  assign buffer    = fetch_buffer_q;
  assign slot      = fetch_first_q ? 5'd0 : slot_q;
  assign init_now  = fetch_init_q && fetch_first_q;
  assign row_now   = init_now ? 9'd0 : row_q[buffer];
  assign col_now   = init_now ? 5'd0 : col_q[buffer];
  assign left_now  = init_now ? frame_bits(sf_q[buffer]) : left_q[buffer];
  assign rows_last = last_row(sf_q[buffer]);
  assign issue     = fetch_active_q && slot <= SLOT_LAST_READ && left_now != 14'd0;
  assign row_next  = row_now == rows_last ? 9'd0 : row_now + 9'd1;
  assign col_next  = row_now == rows_last ? col_now + 5'd1 : col_now;
  assign job_done  = fetch_active_q && slot == SLOT_DONE;

  assign il2_rd_en     = issue;
  assign il2_rd_buffer = buffer;
  assign il2_rd_row    = row_now;

  // Pick this row's bit of each DPDCH
  assign bit1 = pipe2_valid_q && il2_rd_data[{1'b0, pipe2_column_q}];
  assign bit2 = pipe2_valid_q && il2_rd_data[6'd30 + {1'b0, pipe2_column_q}];

  // Schedule fetch jobs
  always_comb begin
    fetch_active_d = fetch_active_q;
    fetch_buffer_d = fetch_buffer_q;
    if (job_done || job_kill) begin
      fetch_active_d = 1'b0;
    end else if (!fetch_active_q && need != 2'b00) begin
      fetch_active_d = 1'b1;
      fetch_buffer_d = choice;
    end
  end

  assign fetch_active_next = fetch_active_d;
  assign fetch_buffer_next = fetch_buffer_d;

  // Keep the unit's clock for a job, a pair to present and a transfer
  // A pair waiting at the port changes nothing until spr_ready, so the gate stays closed while the
  // spreader paces the frame. The transfer itself opens the gate in its own cycle through wake, which
  // goes straight to the gate's enable, and busy then covers the cycle after it. The frame sequencer
  // opens the gate for its commands itself.
  assign wake = spr_valid_q && spr_ready;
  assign busy = fetch_active_d || fetch_active_q || (cur_active_q && !spr_valid_q) || wake;

  // Register the job and report first pairs
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q <= 1'b0;
      fetch_buffer_q <= 1'b0;
      fetch_init_q   <= 1'b0;
      fetch_first_q  <= 1'b0;
      preload_done_q <= '0;
    end else begin
      fetch_active_q <= fetch_active_d;
      fetch_buffer_q <= fetch_buffer_d;
      fetch_first_q  <= !fetch_active_q && fetch_active_d;
      if (!fetch_active_q && fetch_active_d) begin
        fetch_init_q <= init_q[choice];
      end
      preload_done_q <= '0;
      if (job_done && !job_kill && fetch_init_q) begin
        preload_done_q[buffer] <= 1'b1;
      end
    end
  end

  // Read rows and assemble the pair
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q          <= '0;
      col_q          <= '0;
      left_q         <= '0;
      pair1_q        <= '0;
      pair2_q        <= '0;
      pair_last_q    <= '0;
      fill_toggle_q  <= '0;
      slot_q         <= '0;
      pipe1_valid_q  <= 1'b0;
      pipe1_column_q <= '0;
      pipe2_valid_q  <= 1'b0;
      pipe2_column_q <= '0;
      assembly1_q    <= '0;
      assembly2_q    <= '0;
    end else if (fetch_active_q) begin
      slot_q         <= slot + 5'd1;
      pipe1_valid_q  <= issue;
      pipe1_column_q <= permuted_column(col_now);
      pipe2_valid_q  <= pipe1_valid_q;
      pipe2_column_q <= pipe1_column_q;
      if (slot <= SLOT_LAST_READ) begin
        row_q[buffer]  <= issue ? row_next : row_now;
        col_q[buffer]  <= issue ? col_next : col_now;
        left_q[buffer] <= issue ? left_now - 14'd1 : left_now;
      end
      if (slot >= 5'd2) begin
        assembly1_q <= {assembly1_q[13:0], bit1};
        assembly2_q <= {assembly2_q[13:0], bit2};
      end
      if (job_done && !job_kill) begin
        pair1_q[buffer]       <= {assembly1_q, bit1};
        pair2_q[buffer]       <= dual_q[buffer] ? {assembly2_q, bit2} : 16'd0;
        pair_last_q[buffer]   <= left_q[buffer] == 14'd0;
        fill_toggle_q[buffer] <= !fill_toggle_q[buffer];
      end
    end
  end

  // Present pairs to the spreader
  assign take          = (!spr_valid_q || spr_ready) && cur_active_q && pair_full[cur_buffer_q];
  assign transfer      = spr_valid_q && spr_ready;
  assign last_transfer = transfer && spr_last_q && cur_active_q;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      spr_valid_q <= 1'b0;
    end else if (send_cut) begin
      spr_valid_q <= 1'b0;
    end else if (take) begin
      spr_valid_q <= 1'b1;
    end else if (transfer) begin
      spr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      spr_dpdch1_q <= '0;
      spr_dpdch2_q <= '0;
      spr_dual_q   <= 1'b0;
      spr_sf_q     <= '0;
      spr_last_q   <= 1'b0;
    end else if (take && !send_cut) begin
      spr_dpdch1_q <= pair1_q[cur_buffer_q];
      spr_dpdch2_q <= pair2_q[cur_buffer_q];
      spr_dual_q   <= dual_q[cur_buffer_q];
      spr_sf_q     <= sf_q[cur_buffer_q];
      spr_last_q   <= pair_last_q[cur_buffer_q];
    end
  end

  // Track the frames in both buffers
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_active_q  <= 1'b0;
      cur_buffer_q  <= 1'b0;
      live_q        <= '0;
      init_q        <= '0;
      take_toggle_q <= '0;
      frame_sent_q  <= '0;
    end else begin
      frame_sent_q <= '0;

      // A last pair that the spreader takes on the cut command's own edge completes the frame
      if (send_cut && cur_active_q) begin
        cur_active_q               <= 1'b0;
        live_q[cur_buffer_q]       <= 1'b0;
        frame_sent_q[cur_buffer_q] <= last_transfer;
      end else if (take) begin
        take_toggle_q[cur_buffer_q] <= !take_toggle_q[cur_buffer_q];
      end else if (last_transfer) begin
        cur_active_q                 <= 1'b0;
        live_q[cur_buffer_q]         <= 1'b0;
        frame_sent_q[cur_buffer_q]   <= 1'b1;
      end

      if (send_start) begin
        cur_active_q <= 1'b1;
        cur_buffer_q <= send_buffer;
      end

      if (!fetch_active_q && fetch_active_d) begin
        init_q[choice] <= 1'b0;
      end

      if (preload_start) begin
        live_q[preload_buffer] <= 1'b1;
        init_q[preload_buffer] <= 1'b1;
        if (pair_full[preload_buffer]) begin
          take_toggle_q[preload_buffer] <= !take_toggle_q[preload_buffer];
        end
      end
    end
  end

  // Take each buffer's format on a preload
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_q   <= '0;
      dual_q <= '0;
    end else if (preload_start) begin
      sf_q[preload_buffer]   <= preload_sf;
      dual_q[preload_buffer] <= preload_dual;
    end
  end

  assign preload_done = preload_done_q;
  assign frame_sent   = frame_sent_q;

  assign spr_valid  = spr_valid_q;
  assign spr_dpdch1 = spr_dpdch1_q;
  assign spr_dpdch2 = spr_dpdch2_q;
  assign spr_dual   = spr_dual_q;
  assign spr_sf     = spr_sf_q;
  assign spr_last   = spr_last_q;

endmodule
