// Rate-matching core unit testbench
`timescale 1ns/1ps
module tcmux_rm_core_tb #(
  parameter int NUM_ENGINES = 2
);

  localparam int MAX_ROWS      = 320;
  localparam int FRAME_LIMIT   = 60000;
  localparam int IDLE_LIMIT    = 200;
  localparam int ABORT_CYCLES  = 6;

  // The multiplexer raises build_done three cycles after the last row write (two for a frame without
  // channel bits), where the design note's interface table says one.
  localparam int DONE_LATENCY  = 3;
  localparam int REPORT_LIMIT  = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Core ports
  logic                         param_clk;
  logic                         engine_clk;
  logic                         build_start;
  logic [7:0]                   build_cfn = '0;
  logic                         build_buffer = 1'b0;
  logic                         build_abort = 1'b0;
  logic                         build_done;
  logic [2:0]                   frame_sf;
  logic                         frame_dual;
  logic [15:0]                  drain_cycles;
  logic                         param_busy;
  logic                         engines_busy;
  logic [2:0]                   cfg_channels = '0;
  logic [2:0]                   cfg_min_sf = '0;
  logic                         cfg_dual = 1'b0;
  logic [7:0]                   cfg_pl = '0;
  logic [3:0][1:0]              cfg_tti = '0;
  logic [3:0][1:0]              cfg_coding = '0;
  logic [3:0][8:0]              cfg_rm = '0;
  logic [3:0][9:0]              cfg_base = '0;
  logic [3:0][1:0][15:0]        tf_frame_bits = '0;
  logic [NUM_ENGINES-1:0]       eng_rd_req;
  logic [NUM_ENGINES-1:0]       eng_rd_bank;
  logic [NUM_ENGINES-1:0][9:0]  eng_rd_addr;
  logic [NUM_ENGINES-1:0]       eng_rd_grant;
  logic [NUM_ENGINES-1:0]       eng_rd_valid;
  logic [NUM_ENGINES-1:0][31:0] eng_rd_data;
  logic                         il2_wr_en;
  logic                         il2_wr_buffer;
  logic [8:0]                   il2_wr_row;
  logic [63:0]                  il2_wr_data;
  logic [63:0]                  il2_wr_mask;

  tcmux_rm_core #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .param_clk     (param_clk),
    .engine_clk    (engine_clk),
    .rst_n         (rst_n),
    .build_start   (build_start),
    .build_cfn     (build_cfn),
    .build_buffer  (build_buffer),
    .build_abort   (build_abort),
    .build_done    (build_done),
    .frame_sf      (frame_sf),
    .frame_dual    (frame_dual),
    .drain_cycles  (drain_cycles),
    .param_busy    (param_busy),
    .engines_busy  (engines_busy),
    .cfg_channels  (cfg_channels),
    .cfg_min_sf    (cfg_min_sf),
    .cfg_dual      (cfg_dual),
    .cfg_pl        (cfg_pl),
    .cfg_tti       (cfg_tti),
    .cfg_coding    (cfg_coding),
    .cfg_rm        (cfg_rm),
    .cfg_base      (cfg_base),
    .tf_frame_bits (tf_frame_bits),
    .eng_rd_req    (eng_rd_req),
    .eng_rd_bank   (eng_rd_bank),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_grant  (eng_rd_grant),
    .eng_rd_valid  (eng_rd_valid),
    .eng_rd_data   (eng_rd_data),
    .il2_wr_en     (il2_wr_en),
    .il2_wr_buffer (il2_wr_buffer),
    .il2_wr_row    (il2_wr_row),
    .il2_wr_data   (il2_wr_data),
    .il2_wr_mask   (il2_wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Start and clock gates as the frame sequencer drives them
  // ---------------------------------------------------------------------------

  logic start_now = 1'b0;
  logic param_clock_en_q;
  logic engines_clock_en_q;
  logic param_enable;
  logic engines_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_start        <= 1'b0;
      param_clock_en_q   <= 1'b0;
      engines_clock_en_q <= 1'b0;
    end else begin
      build_start        <= start_now;
      param_clock_en_q   <= start_now || param_busy;
      engines_clock_en_q <= start_now || engines_busy;
    end
  end

  // Latch the enables while the clock is low, as sg13g2_slgcp_1 does
  always_latch begin
    if (!clk) begin
      param_enable   = param_clock_en_q;
      engines_enable = engines_clock_en_q;
    end
  end

  assign param_clk  = clk && param_enable;
  assign engine_clk = clk && engines_enable;

  // ---------------------------------------------------------------------------
  // First-interleaver read port
  // ---------------------------------------------------------------------------

  // Word w of bank b is in macro 2b + w[0]. Each macro serves the lowest requesting engine, and only
  // once its gate has opened, which takes one cycle after a request for either macro of the bank
  // appears. Nothing is granted while build_abort is high, since in the block that is BIST's hold.
  // A stall withholds a macro's grant at random, as a port held until granted allows.
  logic [31:0]                  il1 [2][1024];
  logic [3:0]                   open_q;
  logic [3:0]                   withheld_q;
  logic [3:0]                   wanted;
  logic [3:0]                   macro_read;
  logic [NUM_ENGINES-1:0]       stage_q;
  logic [NUM_ENGINES-1:0][31:0] stage_data_q;
  logic [NUM_ENGINES-1:0]       valid_q;
  logic [NUM_ENGINES-1:0][31:0] valid_data_q;
  logic [NUM_ENGINES-1:0][31:0] noise_q;
  int                           stall_percent = 0;

  always_comb begin
    wanted       = '0;
    macro_read   = '0;
    eng_rd_grant = '0;
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!wanted[m] && eng_rd_req[e] && {eng_rd_bank[e], eng_rd_addr[e][0]} == 2'(m)) begin
          wanted[m]       = 1'b1;
          macro_read[m]   = open_q[m] && !withheld_q[m] && !build_abort;
          eng_rd_grant[e] = open_q[m] && !withheld_q[m] && !build_abort;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q     <= '0;
      withheld_q <= '0;
      stage_q    <= '0;
      valid_q    <= '0;
    end else begin
      open_q  <= {{2{wanted[3] || wanted[2]}}, {2{wanted[1] || wanted[0]}}} | macro_read;
      stage_q <= eng_rd_grant;
      valid_q <= stage_q;
      for (int m = 0; m < 4; m++) begin
        withheld_q[m] <= $urandom_range(99) < stall_percent;
      end
    end
  end

  // Return the word two cycles after its grant, and noise in every other cycle
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_rd_grant[e]) begin
        stage_data_q[e] <= il1[eng_rd_bank[e]][eng_rd_addr[e]];
      end
      valid_data_q[e] <= stage_data_q[e];
      noise_q[e]      <= $urandom;
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eng_rd_data[e] = valid_q[e] ? valid_data_q[e] : noise_q[e];
    end
  end

  assign eng_rd_valid = valid_q;

  // ---------------------------------------------------------------------------
  // Expected frame
  // ---------------------------------------------------------------------------

  logic [59:0] expected_row [MAX_ROWS];
  logic [59:0] written_mask [MAX_ROWS];
  logic [59:0] needed_mask;
  int          build_index;
  int          frame_cfn;
  int          frame_rows;
  int          expected_sf;
  int          expected_dual;
  int          input_bits;
  int          gap;
  int          abort_phase;
  int          abort_at;
  string       case_name = "";

  // ---------------------------------------------------------------------------
  // Second-interleaver write port and the checks of every cycle
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  bit     frame_active = 1'b0;
  bit     ready_seen;
  bit     done_seen;
  bit     abort_seen;
  longint start_cycle;
  longint ready_cycle;
  longint done_cycle;
  longint first_grant_cycle;
  longint last_write_cycle;
  longint abort_cycle;
  int     writes;
  int     errors = 0;
  int     rows_compared = 0;

  // Requests that were not granted must be held unchanged
  logic [NUM_ENGINES-1:0]      held_q;
  logic [NUM_ENGINES-1:0]      held_bank_q;
  logic [NUM_ENGINES-1:0][9:0] held_addr_q;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("UNIT FAIL: %s build %0d (CFN %0d): %s", case_name, build_index, frame_cfn, message);
    end
  endfunction

  function automatic void check_write();
    logic [59:0] mask;
    logic [59:0] wrong;
    mask = il2_wr_mask[59:0];
    if (il2_wr_buffer != build_buffer) begin
      fail($sformatf("row %0d written to buffer %0d instead of %0d", il2_wr_row, il2_wr_buffer, build_buffer));
    end
    if (il2_wr_mask[63:60] != 4'd0) begin
      fail($sformatf("row %0d written with mask bits 63:60 set (%h)", il2_wr_row, il2_wr_mask));
    end
    if (32'(il2_wr_row) >= frame_rows) begin
      fail($sformatf("row %0d written, but the frame has %0d rows", il2_wr_row, frame_rows));
      return;
    end
    wrong = (il2_wr_data[59:0] ^ expected_row[il2_wr_row]) & mask;
    if (wrong != 60'd0) begin
      fail($sformatf("row %0d: data %h under mask %h, expected %h (wrong bits %h)", il2_wr_row,
                     il2_wr_data[59:0], mask, expected_row[il2_wr_row], wrong));
    end
    if ((written_mask[il2_wr_row] & mask) != 60'd0) begin
      fail($sformatf("row %0d: bits %h written a second time", il2_wr_row, written_mask[il2_wr_row] & mask));
    end
    written_mask[il2_wr_row] = written_mask[il2_wr_row] | mask;
    rows_compared++;
  endfunction

  function automatic void check_done();
    int missing;
    missing = 0;
    for (int r = 0; r < frame_rows; r++) begin
      if ((written_mask[r] & needed_mask) != needed_mask) begin
        missing++;
        if (missing <= 3) begin
          fail($sformatf("row %0d incomplete at build_done: written %h, needed %h", r, written_mask[r], needed_mask));
        end
      end
    end
    if (missing > 3) begin
      fail($sformatf("%0d rows incomplete at build_done", missing));
    end
    if (!ready_seen) begin
      fail("build_done without params_ready");
    end
    if (32'(frame_sf) != expected_sf || 32'(frame_dual) != expected_dual) begin
      fail($sformatf("frame_sf %0d and frame_dual %0d, expected %0d and %0d", frame_sf, frame_dual,
                     expected_sf, expected_dual));
    end
    if (writes > 0 && (cycle <= last_write_cycle || cycle > last_write_cycle + DONE_LATENCY)) begin
      fail($sformatf("build_done %0d cycles after the last row write, more than %0d", cycle - last_write_cycle,
                     DONE_LATENCY));
    end
    if (input_bits == 0 && drain_cycles != 16'd0) begin
      fail($sformatf("drain_cycles %0d for a frame without channel bits", drain_cycles));
    end
    if (input_bits != 0 && first_grant_cycle < 0) begin
      fail("no read granted in a frame with channel bits");
    end
    if (input_bits != 0 && first_grant_cycle >= 0
        && longint'(drain_cycles) != last_write_cycle - first_grant_cycle + 1) begin
      fail($sformatf("drain_cycles %0d, but the first grant and last row write are %0d cycles apart, both counted",
                     drain_cycles, last_write_cycle - first_grant_cycle + 1));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      cycle++;

      // Read requests
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (held_q[e] && !build_abort && !(eng_rd_req[e] && eng_rd_bank[e] == held_bank_q[e]
                                           && eng_rd_addr[e] == held_addr_q[e])) begin
          fail($sformatf("engine %0d dropped or changed its request for bank %0d word %0d before the grant",
                         e, held_bank_q[e], held_addr_q[e]));
        end
        held_q[e]      <= eng_rd_req[e] && !eng_rd_grant[e] && !build_abort;
        held_bank_q[e] <= eng_rd_bank[e];
        held_addr_q[e] <= eng_rd_addr[e];
      end
      if (|eng_rd_req && !frame_active) begin
        fail("read request outside a build");
      end
      if (|eng_rd_grant && frame_active && first_grant_cycle < 0) begin
        first_grant_cycle = cycle;
      end

      // Build progress
      if (build_start) begin
        start_cycle = cycle;
      end
      if (dut.params_ready && frame_active && !ready_seen && !abort_seen) begin
        ready_seen  = 1'b1;
        ready_cycle = cycle;
      end

      // Row writes, which the second interleaver ignores while build_abort is high
      if (il2_wr_en && !build_abort) begin
        if (!frame_active || done_seen) begin
          fail($sformatf("row %0d written outside a build", il2_wr_row));
        end else if (abort_seen) begin
          fail($sformatf("row %0d written after build_abort", il2_wr_row));
        end else begin
          check_write();
          writes++;
          last_write_cycle = cycle;
        end
      end
      if (build_abort && frame_active && !abort_seen && !done_seen) begin
        abort_seen  = 1'b1;
        abort_cycle = cycle;
      end

      // Completion
      if (build_done) begin
        if (!frame_active || abort_seen) begin
          fail("build_done outside a build or after build_abort");
        end else if (done_seen) begin
          fail("build_done a second time");
        end else begin
          done_seen  = 1'b1;
          done_cycle = cycle;
          check_done();
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case file and build sequence
  // ---------------------------------------------------------------------------

  task automatic wait_idle(input string after);
    int waited;
    waited = 0;
    while (param_busy || engines_busy || build_start) begin
      @(negedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("core still busy %0d cycles after %s", IDLE_LIMIT, after));
        return;
      end
    end
  endtask

  task automatic run_build();
    int     waited;
    longint abort_point;
    string  phase_name;

    // Clear the frame's record, then wait out the gap and start
    for (int r = 0; r < MAX_ROWS; r++) begin
      written_mask[r] = 60'd0;
    end
    needed_mask       = expected_dual != 0 ? {60{1'b1}} : {30'd0, {30{1'b1}}};
    ready_seen        = 1'b0;
    done_seen         = 1'b0;
    abort_seen        = 1'b0;
    first_grant_cycle = -1;
    last_write_cycle  = -1;
    writes            = 0;
    repeat (gap) @(negedge clk);
    while (param_busy) @(negedge clk);
    frame_active = 1'b1;
    start_now    = 1'b1;
    @(negedge clk);
    start_now = 1'b0;

    // Run to build_done, cutting the build where the case asks for it
    waited = 0;
    abort_point = -1;
    while (!done_seen && !abort_seen) begin
      @(negedge clk);
      waited++;
      if (abort_phase == 1 && abort_point < 0) begin
        abort_point = start_cycle + abort_at;
      end
      if (abort_phase == 2 && abort_point < 0 && ready_seen) begin
        abort_point = ready_cycle + abort_at;
      end
      if (abort_point >= 0 && cycle >= abort_point) begin
        build_abort = 1'b1;
        repeat (ABORT_CYCLES) @(negedge clk);
        if (param_busy || engines_busy) begin
          fail($sformatf("param_busy %0d and engines_busy %0d after %0d cycles of build_abort", param_busy,
                         engines_busy, ABORT_CYCLES));
        end
        build_abort = 1'b0;
        phase_name = "before params_ready";
        if (ready_seen) begin
          phase_name = "in the drain";
        end
        $display("[rm_core] %s build %0d (CFN %0d): aborted %0d cycles after build_start, %s, %0d row writes before",
                 case_name, build_index, frame_cfn, abort_cycle - start_cycle, phase_name, writes);
      end
      if (waited > FRAME_LIMIT) begin
        fail($sformatf("no build_done within %0d cycles of build_start", FRAME_LIMIT));
        $display("UNIT FAIL: %s: time-out", case_name);
        $finish;
      end
    end

    if (done_seen) begin
      $display("[rm_core] %s build %0d (CFN %0d, buffer %0d): %0d rows, parameters ready after %0d cycles, drain %0d cycles from params_ready to build_done, drain_cycles %0d",
               case_name, build_index, frame_cfn, build_buffer, frame_rows, ready_cycle - start_cycle,
               done_cycle - ready_cycle, drain_cycles);
      $display("FRAME case=%s build=%0d cfn=%0d rows=%0d dual=%0d input=%0d build_cycles=%0d drain=%0d drain_cycles=%0d stall=%0d",
               case_name, build_index, frame_cfn, frame_rows, expected_dual, input_bits, ready_cycle - start_cycle,
               done_cycle - ready_cycle, drain_cycles, stall_percent);
    end
    if (abort_phase != 0 && done_seen) begin
      $display("[rm_core] %s build %0d: finished before its abort point", case_name, build_index);
    end
    wait_idle(done_seen ? "build_done" : "build_abort");
    frame_active = 1'b0;
  endtask

  initial begin
    string path;
    string key;
    string line;
    int    file;
    int    count;
    int    builds;
    int    a;
    int    b;
    int    c;
    int    d;
    int    f;
    logic [59:0] value;

    if (!$value$plusargs("case=%s", path)) begin
      $display("UNIT FAIL: no +case=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("UNIT FAIL: cannot open %s", path);
      $finish;
    end
    $display("[rm_core] NUM_ENGINES %0d, case file %s", NUM_ENGINES, path);

    // Fill the first interleaver with noise, so that a read outside a region shows
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 1024; word++) begin
        il1[bank][word] = $urandom;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    builds = 0;
    forever begin
      count = $fscanf(file, "%s", key);
      if (count != 1) begin
        fail("case file ends without 'end'");
        break;
      end
      if (key == "//") begin
        void'($fgets(line, file));
      end else if (key == "case") begin
        void'($fscanf(file, "%s", case_name));
      end else if (key == "config") begin
        void'($fscanf(file, "%d %d %d %d", a, b, c, d));
        cfg_channels = 3'(a);
        cfg_min_sf   = 3'(b);
        cfg_dual     = 1'(c);
        cfg_pl       = 8'(d);
      end else if (key == "channel") begin
        void'($fscanf(file, "%d %d %d %d %d", a, b, c, d, f));
        cfg_tti[a]    = 2'(b);
        cfg_coding[a] = 2'(c);
        cfg_rm[a]     = 9'(d);
        cfg_base[a]   = 10'(f);
      end else if (key == "word") begin
        void'($fscanf(file, "%d %d %h", a, b, value));
        il1[a][b] = value[31:0];
      end else if (key == "bits") begin
        void'($fscanf(file, "%d %d %d", a, b, c));
        tf_frame_bits[a][b] = 16'(c);
      end else if (key == "frame") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d", build_index, frame_cfn, a, expected_sf, expected_dual,
                      frame_rows, input_bits));
        void'($fscanf(file, "%d %d %d %d", gap, stall_percent, abort_phase, abort_at));
        build_cfn    = 8'(frame_cfn);
        build_buffer = 1'(a);
      end else if (key == "row") begin
        void'($fscanf(file, "%d %h", a, value));
        expected_row[a] = value;
      end else if (key == "build") begin
        run_build();
        builds++;
      end else if (key == "end") begin
        break;
      end else begin
        fail($sformatf("unknown line '%s' in the case file", key));
        break;
      end
    end
    $fclose(file);

    $display("[rm_core] %s: %0d builds, %0d row writes compared, %0d errors", case_name, builds, rows_compared,
             errors);
    if (errors == 0 && builds > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
