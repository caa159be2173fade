// Deferred disable, idle strobe and cut frame testbench
`timescale 1ns/1ps
module tcmux_defect_tb #(
  parameter int NUM_ENGINES = 2
);
  import tcmux_tb_pkg::*;

  localparam realtime RING_HALF_PERIOD = 25.0;
  localparam int FIRST_PAIR_CYCLE = 4;
  localparam int POLL_LIMIT = 200;
  localparam int FRAME_TIMEOUT = 8000;
  localparam int TRIAL_GAP = 5000;
  localparam int BIST_HOLD = 5;
  localparam int BIST_RECOVERY = 20;
  localparam int BIST_LATE = 600;
  localparam int PRELOAD_WAIT = 100;
  localparam int BIST_LEAD = 10;
  localparam int WATCH_EDGES = 40;
  localparam logic [15:0] MARKER_USER = 16'h80FF;
  localparam logic [7:0] MARKER_BACK_USER = 8'hFF;
  localparam logic [15:0] READY_ALWAYS = 16'hFFFF;
  localparam logic [15:0] READY_TWO_IN_THREE = 16'b1011_0110_1101_1011;
  localparam logic [15:0] READY_ONE_IN_FOUR = 16'b1000_1000_1000_1000;

  real period_ns = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Block ports
  logic [31:0] mac_tdata = '0;
  logic        mac_tvalid = 1'b0;
  logic        mac_tready;
  logic        mac_tlast = 1'b0;
  logic [3:0]  mac_tuser = '0;
  logic [31:0] enc_tx_data;
  logic        enc_tx_valid;
  logic        enc_tx_ready;
  logic        enc_tx_last;
  logic [15:0] enc_tx_user;
  logic [31:0] enc_rx_data;
  logic        enc_rx_valid;
  logic        enc_rx_ready;
  logic        enc_rx_last;
  logic [7:0]  enc_rx_user;
  logic        spr_valid;
  logic        spr_ready = 1'b1;
  logic [15:0] spr_dpdch1;
  logic [15:0] spr_dpdch2;
  logic        spr_dual;
  logic [2:0]  spr_sf;
  logic        spr_last;
  logic        frm_strobe = 1'b0;
  logic [7:0]  frm_cfn = '0;
  logic        bist_en = 1'b0;
  logic [63:0] bist_dout;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [8:0]  scan_out;

  roller_tcmux #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mac_tdata      (mac_tdata),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .enc_tx_data    (enc_tx_data),
    .enc_tx_valid   (enc_tx_valid),
    .enc_tx_ready   (enc_tx_ready),
    .enc_tx_last    (enc_tx_last),
    .enc_tx_user    (enc_tx_user),
    .enc_rx_data    (enc_rx_data),
    .enc_rx_valid   (enc_rx_valid),
    .enc_rx_ready   (enc_rx_ready),
    .enc_rx_last    (enc_rx_last),
    .enc_rx_user    (enc_rx_user),
    .spr_valid      (spr_valid),
    .spr_ready      (spr_ready),
    .spr_dpdch1     (spr_dpdch1),
    .spr_dpdch2     (spr_dpdch2),
    .spr_dual       (spr_dual),
    .spr_sf         (spr_sf),
    .spr_last       (spr_last),
    .frm_strobe     (frm_strobe),
    .frm_cfn        (frm_cfn),
    .bist_en        (bist_en),
    .bist_sel       (3'd0),
    .bist_addr      (9'd0),
    .bist_din       (64'd0),
    .bist_bm        (64'd0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_dout      (bist_dout),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  tcmux_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  tcmux_tb_encoder u_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .enc_tx_data  (enc_tx_data),
    .enc_tx_valid (enc_tx_valid),
    .enc_tx_ready (enc_tx_ready),
    .enc_tx_last  (enc_tx_last),
    .enc_tx_user  (enc_tx_user),
    .enc_rx_data  (enc_rx_data),
    .enc_rx_valid (enc_rx_valid),
    .enc_rx_ready (enc_rx_ready),
    .enc_rx_last  (enc_rx_last),
    .enc_rx_user  (enc_rx_user)
  );

  string test = "";
  int watchdog_us = 20000;
  int checks = 0;
  int failures = 0;
  longint cycle = 0;
  int release_age = 0;

  // Case vectors
  logic [63:0] ring_words [0:1023];
  logic [63:0] mac_words [0:VECTOR_DEPTH-1];
  logic [63:0] pair_words [0:VECTOR_DEPTH-1];
  logic [63:0] frame_words [0:1023];
  int ring_count = 0;
  int mac_count = 0;
  int pair_count = 0;
  int frame_count = 0;

  // MAC driver state
  int mac_index = 0;
  int mac_limit = 0;
  longint header_offered = -1;
  longint header_taken = -1;

  // Access watch and header launch
  bit watching = 1'b0;
  longint access_cycle = -1;
  longint decode_last = -1;
  int launch_offset = 0;
  bit launch_on_access = 1'b0;
  longint launch_cycle = -1;
  int launch_words = 0;

  // Encoder port watch, edges after the release counted from 1
  bit port_watch = 1'b0;
  bit own_ready_check = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  int bist_edges = 0;
  int ready_edges = 0;
  int first_ready = -1;
  int last_ready = -1;
  int offered_edges = 0;
  int first_offered = -1;
  int taken_words = 0;
  int first_taken = -1;
  int marker_taken = -1;
  int marker_sent = -1;

  // Spreader records, one for each cycle with spr_valid high
  typedef struct {
    longint cycle;
    logic [36:0] word;
    bit taken;
  } pair_record_t;
  pair_record_t records [$];
  logic [15:0] ready_pattern = READY_ALWAYS;
  longint pattern_origin = 0;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0d us of run %s", watchdog_us, test));
  end

  // Count cycles and the age of the core reset release
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      release_age <= 0;
    end else if (release_age < 1000) begin
      release_age <= release_age + 1;
    end
  end

  // Leave enc_rx_ready to the reset_bist run while it checks the port itself, so that a failure names every
  // edge in a check line instead of stopping the run at the first one.
  always @(negedge clk) begin
    u_encoder.rx_allowed = release_age >= 3 || own_ready_check;
  end

  // Count what the encoder ports do on each watched edge
  always @(posedge clk) begin
    int number;

    if (port_watch) begin
      if (rst_n) begin
        release_edges = release_edges + 1;
      end else begin
        reset_edges = reset_edges + 1;
      end
      number = rst_n ? release_edges : 0;
      bist_edges = bist_edges + int'(bist_en);
      if (enc_rx_ready !== 1'b0) begin
        ready_edges = ready_edges + 1;
        if (first_ready < 0) begin
          first_ready = number;
        end
        last_ready = number;
      end
      if (enc_rx_valid && rst_n) begin
        offered_edges = offered_edges + 1;
        if (first_offered < 0) begin
          first_offered = number;
        end
      end
      if (enc_rx_valid && enc_rx_ready) begin
        taken_words = taken_words + 1;
        if (first_taken < 0) begin
          first_taken = number;
        end
        if (enc_rx_user == MARKER_BACK_USER && enc_rx_last && marker_taken < 0) begin
          marker_taken = number;
        end
      end
      if (enc_tx_valid && enc_tx_ready && enc_tx_last && enc_tx_user == MARKER_USER && enc_tx_data == '0
          && marker_sent < 0) begin
        marker_sent = number;
      end
    end
  end

  // Drive the MAC words up to the limit, holding each until it is taken
  always @(posedge clk) begin
    if (mac_tvalid && mac_tready && rst_n) begin
      if (mac_words[mac_index + 1][32]) begin
        header_taken = cycle;
      end
      mac_index = mac_index + 1;
    end
    #(DRIVE_DELAY);
    if (mac_index < mac_limit && mac_index < mac_count) begin
      if (!mac_tvalid && mac_words[mac_index + 1][32]) begin
        header_offered = cycle;
      end
      mac_tvalid = 1'b1;
      mac_tdata = mac_words[mac_index + 1][31:0];
      mac_tuser = mac_words[mac_index + 1][35:32];
      mac_tlast = mac_words[mac_index + 1][36];
    end else begin
      mac_tvalid = 1'b0;
    end
  end

  // Find the cycle in which the configuration unit takes a CTRL write that clears ENABLE
  // The access decode is high a cycle early while the configuration gate is still closed, so the access
  // cycle is the one whose closing edge the gate passes. The check runs half a drive delay after the edge,
  // so that a header released here is driven by the MAC process in the same cycle.
  always @(posedge clk) begin
    #(DRIVE_DELAY / 2.0);
    if (watching && dut.u_config.access && dut.u_config.ctrl_stop) begin
      decode_last = cycle;
      if (access_cycle < 0 && dut.config_clock_en) begin
        access_cycle = cycle;
        if (launch_on_access) begin
          launch_cycle = cycle + launch_offset;
        end
      end
    end
    if (launch_cycle >= 0 && cycle >= launch_cycle && mac_limit < launch_words) begin
      mac_limit = launch_words;
    end
  end

  // Record every pair on the spreader port and drive spr_ready
  always @(posedge clk) begin
    pair_record_t record;

    if (spr_valid === 1'b1 && rst_n) begin
      record.cycle = cycle;
      record.word = {spr_last, spr_dual, spr_sf, spr_dpdch2, spr_dpdch1};
      record.taken = spr_ready;
      records.push_back(record);
    end
    #(DRIVE_DELAY);
    spr_ready = ready_pattern[4'((cycle - pattern_origin) % 16)];
  end

  // Report one check and count it
  task automatic check(input bit passed, input string name, input string detail);
    checks = checks + 1;
    if (!passed) begin
      failures = failures + 1;
    end
    $display("CHECK %s: %s %s", name, passed ? "PASS" : "FAIL", detail);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the given cycle has begun and its inputs may be driven
  task automatic wait_cycle_start(input longint target);
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end while (cycle < target);
  endtask

  // Load the vectors of a case folder
  task automatic open_case(input string folder);
    $readmemh({folder, "/ring.hex"}, ring_words);
    $readmemh({folder, "/mac.hex"}, mac_words);
    $readmemh({folder, "/spr.hex"}, pair_words);
    $readmemh({folder, "/frames.hex"}, frame_words);
    ring_count = int'(ring_words[0]);
    mac_count = int'(mac_words[0]);
    pair_count = int'(pair_words[0]);
    frame_count = int'(frame_words[0]);
    if (ring_count <= 0 || mac_count <= 0 || pair_count <= 0 || frame_count <= 0) begin
      fail($sformatf("%s: empty vector files", folder));
    end
    u_encoder.load(folder);
    $display("[defects] case %s: %0d MAC words, %0d frames", folder, mac_count, frame_count);
  endtask

  function automatic int first_pair(input int frame);
    return int'(frame_words[frame + 1][23:8]);
  endfunction

  function automatic int pairs_of(input int frame);
    return (frame + 1 < frame_count ? first_pair(frame + 1) : pair_count) - first_pair(frame);
  endfunction

  function automatic logic [36:0] expected_pair(input int frame, input int position);
    return pair_words[first_pair(frame) + position + 1][36:0];
  endfunction

  function automatic logic [7:0] cfn_of(input int frame);
    return frame_words[frame + 1][7:0];
  endfunction

  // Words of one MAC message, counted from its header
  function automatic int message_end(input int first);
    int position;

    position = first;
    while (position < mac_count && !mac_words[position + 1][36]) begin
      position = position + 1;
    end
    return position + 1;
  endfunction

  function automatic logic [31:0] case_ctrl();
    for (int line = 1; line <= ring_count; line++) begin
      if (ring_words[line][39:32] == REG_CTRL) begin
        return ring_words[line][31:0];
      end
    end
    return 32'h0;
  endfunction

  // Apply both resets from power-up
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    u_ring.checking = 1'b1;
    u_encoder.checking = 1'b1;
    u_encoder.running = 1'b1;
    $display("[defects] resets released at %0.1f ns", $realtime);
  endtask

  // Reset the core alone and restart the MAC and encoder streams
  task automatic core_reset();
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    mac_limit = 0;
    mac_index = 0;
    u_encoder.cut();
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Write the registers of the case, CTRL last
  task automatic configure();
    for (int line = 1; line <= ring_count; line++) begin
      u_ring.write(ring_words[line][39:32], ring_words[line][31:0]);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  // Wait for mac_tready high, which follows the marker block after a reset
  task automatic wait_mac_ready(output bit ready);
    ready = 1'b0;
    for (int count = 0; count < 5000; count++) begin
      @(posedge clk);
      if (mac_tready) begin
        ready = 1'b1;
        return;
      end
    end
  endtask

  // Poll CTRL until ENABLE reads low
  task automatic wait_disabled(output bit disabled);
    logic [31:0] data;

    disabled = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_register(REG_CTRL, data);
      if (!data[0]) begin
        disabled = 1'b1;
        return;
      end
    end
  endtask

  // Pulse frm_strobe in the given cycle
  task automatic strobe_at(input longint target, input logic [7:0] cfn);
    wait_cycle_start(target);
    frm_strobe = 1'b1;
    frm_cfn = cfn;
    @(posedge clk);
    #(DRIVE_DELAY);
    frm_strobe = 1'b0;
  endtask

  // Strobe one frame and compare what the spreader takes, with no other frame around it
  task automatic send_frame(input int frame, output bit whole, output string detail);
    longint strobe_cycle;
    int position;
    int total;

    records.delete();
    strobe_cycle = cycle + 2;
    strobe_at(strobe_cycle, cfn_of(frame));
    total = pairs_of(frame);
    for (int count = 0; count < FRAME_TIMEOUT; count++) begin
      @(posedge clk);
      if (records.size() != 0 && records[$].taken && records[$].word[36]) begin
        break;
      end
    end
    wait_cycles(4);

    whole = 1'b1;
    position = 0;
    detail = "";
    foreach (records[index]) begin
      if (index == 0 && records[index].cycle != strobe_cycle + FIRST_PAIR_CYCLE) begin
        whole = 1'b0;
        detail = $sformatf("first pair in cycle %0d of the strobe", records[index].cycle - strobe_cycle);
      end
      if (position >= total || records[index].word != expected_pair(frame, position)) begin
        whole = 1'b0;
        detail = $sformatf("pair %0d of frame cfn %0d is %h", position, cfn_of(frame), records[index].word);
        break;
      end
      if (records[index].taken) begin
        position = position + 1;
      end
    end
    if (whole && position != total) begin
      whole = 1'b0;
      detail = $sformatf("%0d of %0d pairs of frame cfn %0d taken", position, total, cfn_of(frame));
    end
    if (whole) begin
      detail = $sformatf("frame cfn %0d sent whole, %0d pairs", cfn_of(frame), total);
    end
  endtask

  // Clearing CTRL write that meets the next header
  // The header is offered at a fixed cycle offset from the configuration unit's access, or, for offsets
  // before it, from the start of the ring packet with the latency seen in the trials before.
  task automatic disable_trial(input int offset, inout int latency);
    logic [31:0] ctrl;
    logic [31:0] data;
    longint start_cycle;
    int words;
    int actual;
    bit ready;
    bit disabled;
    bit refused;
    bit whole;
    string name;
    string detail;

    name = $sformatf("disable_header offset %0d", offset);
    launch_cycle = -1;
    core_reset();
    configure();
    ctrl = case_ctrl();
    wait_mac_ready(ready);
    if (!ready) begin
      check(1'b0, name, "mac_tready never rose after enable");
      return;
    end
    wait_cycles(20);

    words = message_end(0);
    header_offered = -1;
    header_taken = -1;
    access_cycle = -1;
    decode_last = -1;
    launch_words = words;
    launch_offset = offset;
    launch_on_access = offset >= 0;
    launch_cycle = -1;
    watching = 1'b1;

    // Start the clearing write on a ring edge
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    start_cycle = cycle;
    if (offset < 0) begin
      launch_cycle = start_cycle + latency + offset;
    end
    begin
      logic [1:0] status;
      bit answered;
      u_ring.access(1'b0, REG_CTRL, ctrl & ~32'h1, 1'b1, status, data, answered);
      if (!answered || status != RING_DONE) begin
        check(1'b0, name, $sformatf("clearing CTRL write answered %0d with status %0d", answered, status));
        watching = 1'b0;
        return;
      end
    end
    watching = 1'b0;
    if (access_cycle < 0 || decode_last != access_cycle) begin
      check(1'b0, name, $sformatf("access of the clearing write not found (gated access in cycle %0d, decode last high in %0d)",
                                  access_cycle, decode_last));
      return;
    end
    if (offset >= 0) begin
      latency = int'(access_cycle - start_cycle);
    end

    // Wait for the written value to take effect
    wait_disabled(disabled);
    wait_cycles(300);
    actual = header_offered >= 0 ? int'(header_offered - access_cycle) : 999;
    $display("[defects] %s: header offered in cycle %0d of the access, taken %s, %0d of %0d words taken, ENABLE %s",
             name, actual, header_taken >= 0 ? $sformatf("on the edge ending cycle %0d", header_taken - access_cycle) : "never",
             mac_index, words, disabled ? string'("low") : string'("still high"));
    name = $sformatf("disable_header header in cycle %0d of the access", actual);
    if (!disabled) begin
      check(1'b0, name, $sformatf("CTRL.ENABLE still high after %0d reads", POLL_LIMIT));
      return;
    end

    // Judge what the MAC saw
    if (header_taken >= 0 && mac_index < words) begin
      check(1'b0, name, $sformatf("header taken, only %0d of %0d words taken with ENABLE low, mac_tready %b",
                                  mac_index, words, mac_tready));
      return;
    end
    refused = header_taken < 0;
    if (refused) begin
      u_ring.write(REG_CTRL, ctrl);
      for (int count = 0; count < 20000 && mac_index < words; count++) begin
        @(posedge clk);
      end
      if (mac_index < words) begin
        check(1'b0, name, $sformatf("header refused, then %0d of %0d words taken after ENABLE was set again",
                                    mac_index, words));
        return;
      end
      for (int poll = 0; poll < POLL_LIMIT; poll++) begin
        read_register(REG_DRAIN, data);
        if (data[15:0] != 0) begin
          break;
        end
      end
    end
    read_register(REG_DRAIN, data);
    if (data[15:0] == 0) begin
      check(1'b0, name, "message taken whole but DRAIN reads 0, no frame built");
      return;
    end
    send_frame(0, whole, detail);
    if (!whole) begin
      check(1'b0, name, detail);
      return;
    end
    read_register(REG_FRAMES, data);
    if (data != 32'd1) begin
      check(1'b0, name, $sformatf("FRAMES reads %0d after one frame", data));
      return;
    end
    check(1'b1, name, refused ? $sformatf("header refused, taken after ENABLE was set again, %s", detail)
                              : $sformatf("message taken and built before ENABLE fell, %s", detail));
  endtask

  task automatic run_disable_header();
    int latency;
    bit window;

    open_case("tests/cases/defect_disable");
    power_up();
    latency = -1;
    window = 1'b0;
    for (int offset = 0; offset <= 4; offset++) begin
      disable_trial(offset, latency);
      window = window || (header_offered - access_cycle == 1);
    end
    for (int offset = -4; offset < 0; offset++) begin
      disable_trial(offset, latency);
    end
    check(window, "disable_header coverage", "a header was offered in the cycle after the access");
  endtask

  // Strobes while ENABLE is low and no frame waits
  task automatic idle_strobe(input string name, input logic [7:0] cfn);
    logic [31:0] data;
    bit sent;

    sent = 1'b0;
    strobe_at(cycle + 2, cfn);
    for (int count = 0; count < 40; count++) begin
      @(posedge clk);
      sent = sent || spr_valid;
    end
    read_register(REG_STATUS, data);
    check(data[2:0] == 3'b000 && !sent, name, $sformatf("strobe cfn %0d: STATUS reads 0x%0h, spr_valid %s", cfn,
                                                        data[2:0], sent ? string'("rose") : string'("stayed low")));
    u_ring.write(REG_STATUS, 32'h7);
  endtask

  task automatic run_strobe_disabled();
    logic [31:0] data;
    bit disabled;

    open_case("tests/cases/defect_disable");
    power_up();

    // Strobe after the core reset
    read_register(REG_CTRL, data);
    check(data == 32'h0, "strobe_disabled reset", $sformatf("CTRL reads 0x%0h after reset", data));
    idle_strobe("strobe_disabled after reset", 8'd0);
    idle_strobe("strobe_disabled after reset, second strobe", 8'd200);

    // Strobe after a clearing write with no traffic
    configure();
    u_ring.write(REG_CTRL, case_ctrl() & ~32'h1);
    wait_disabled(disabled);
    if (!disabled) begin
      check(1'b0, "strobe_disabled after clear", "CTRL.ENABLE still high");
      return;
    end
    u_ring.write(REG_STATUS, 32'h7);
    read_register(REG_STATUS, data);
    check(data[2:0] == 3'b000, "strobe_disabled status cleared", $sformatf("STATUS reads 0x%0h", data[2:0]));
    idle_strobe("strobe_disabled after clear", 8'd7);
    idle_strobe("strobe_disabled after clear, second strobe", 8'd90);
  endtask

  // Strobe a frame, then the next one at a cycle offset from the first frame's last pair
  // The offset counts the cycle in which the next strobe is high as 0 and is where the last pair would first be
  // on the port if nothing cut the frame. Pair timing is the same in every trial because the next frame is
  // already preloaded and the ready pattern starts at the first strobe.
  task automatic cut_trial(input int frame, input int offset, input logic [15:0] pattern, input string pace,
                           inout longint last_pair, inout longint next_start);
    longint strobe_old;
    longint strobe_new;
    int old_position;
    int new_position;
    int old_total;
    int new_total;
    longint old_first;
    longint new_first;
    longint last_seen;
    bit last_taken;
    bit calibration;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] status;
    bit passed;
    string name;
    string problem;

    if (frame + 1 >= frame_count) begin
      fail($sformatf("the sweep needs more than the %0d frames of the case", frame_count));
    end
    calibration = last_pair < 0;
    name = $sformatf("cut_last %s offset %s", pace, calibration ? string'("calibration") : $sformatf("%0d", offset));
    read_register(REG_FRAMES, frames_before);
    old_total = pairs_of(frame);
    new_total = pairs_of(frame + 1);

    // Strobe both frames
    strobe_old = next_start;
    records.delete();
    wait_cycle_start(strobe_old - 1);
    pattern_origin = strobe_old;
    ready_pattern = pattern;
    strobe_at(strobe_old, cfn_of(frame));
    strobe_new = calibration ? strobe_old + 600 : strobe_old + last_pair - offset;
    strobe_at(strobe_new, cfn_of(frame + 1));
    for (int count = 0; count < FRAME_TIMEOUT; count++) begin
      @(posedge clk);
      if (records.size() != 0 && records[$].taken && records[$].word == expected_pair(frame + 1, new_total - 1)) begin
        break;
      end
    end
    wait_cycles(4);
    ready_pattern = READY_ALWAYS;

    // Split the pairs between the frames by content
    old_position = 0;
    new_position = -1;
    old_first = -1;
    new_first = -1;
    last_seen = -1;
    problem = "";
    foreach (records[index]) begin
      if (new_position < 0 && records[index].cycle >= strobe_new && records[index].word == expected_pair(frame + 1, 0)) begin
        new_position = 0;
        new_first = records[index].cycle;
      end
      if (new_position >= 0) begin
        if (new_position >= new_total || records[index].word != expected_pair(frame + 1, new_position)) begin
          problem = $sformatf("pair %h in cycle %0d is not pair %0d of frame cfn %0d", records[index].word,
                              records[index].cycle - strobe_new, new_position, cfn_of(frame + 1));
          break;
        end
        new_position = new_position + records[index].taken;
      end else begin
        if (old_position >= old_total || records[index].word != expected_pair(frame, old_position)) begin
          problem = $sformatf("pair %h in cycle %0d is not pair %0d of frame cfn %0d", records[index].word,
                              records[index].cycle - strobe_new, old_position, cfn_of(frame));
          break;
        end
        if (old_first < 0) begin
          old_first = records[index].cycle;
        end
        if (old_position == old_total - 1 && last_seen < 0) begin
          last_seen = records[index].cycle;
        end
        old_position = old_position + records[index].taken;
      end
    end
    last_taken = old_position == old_total;

    // Take the calibration from a frame sent whole
    if (calibration) begin
      if (!last_taken || last_seen < 0) begin
        problem = {problem, " calibration frame not sent whole"};
      end
      last_pair = last_seen - strobe_old;
      $display("[defects] %s: last pair of a frame first valid %0d cycles after its strobe", name, last_pair);
    end else if (last_seen >= 0 && last_seen < strobe_new && last_seen - strobe_old != last_pair) begin
      $display("[defects] %s: note: last pair first valid %0d cycles after its strobe, calibration %0d", name,
               last_seen - strobe_old, last_pair);
    end

    // Read the counter and status that the strobe left
    read_register(REG_FRAMES, frames_after);
    read_register(REG_STATUS, status);
    u_ring.write(REG_STATUS, 32'h7);

    passed = problem == "";
    if (old_first != strobe_old + FIRST_PAIR_CYCLE) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" old frame started in cycle %0d of its strobe", old_first - strobe_old)};
    end
    if (new_first != strobe_new + FIRST_PAIR_CYCLE || new_position != new_total) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" new frame started in cycle %0d of its strobe, %0d of %0d pairs taken",
                                    new_first < 0 ? -1 : new_first - strobe_new, new_position, new_total)};
    end
    if (frames_after - frames_before != 32'(last_taken) + 32'd1) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" FRAMES rose by %0d", frames_after - frames_before)};
    end
    if (status[1] != !last_taken || status[0] || status[2]) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" STATUS 0x%0h", status[2:0])};
    end
    check(passed, name, $sformatf("last pair %s%s, FRAMES +%0d, STATUS 0x%0h, new frame in cycle %0d%s",
                                  last_taken ? string'("taken") : string'("not taken"),
                                  last_seen < 0 ? string'("") : calibration
                                    ? $sformatf(" (first valid %0d cycles after its own strobe)", last_seen - strobe_old)
                                    : $sformatf(" (first valid in cycle %0d)", last_seen - strobe_new),
                                  frames_after - frames_before, status[2:0],
                                  new_first < 0 ? -1 : new_first - strobe_new, passed ? string'("") : {":", problem}));
    next_start = strobe_new + TRIAL_GAP;
  endtask

  task automatic run_cut_last();
    longint last_pair;
    longint next_start;
    int frame;

    open_case("tests/cases/defect_cut");
    power_up();
    configure();
    mac_limit = mac_count;
    frame = 0;
    next_start = cycle + TRIAL_GAP;

    // Sweep the strobe with spr_ready high
    last_pair = -1;
    cut_trial(frame, 0, READY_ALWAYS, "ready", last_pair, next_start);
    frame = frame + 2;
    for (int offset = -2; offset <= 5; offset++) begin
      cut_trial(frame, offset, READY_ALWAYS, "ready", last_pair, next_start);
      frame = frame + 2;
    end

    // Sweep the strobe with spr_ready stalling
    last_pair = -1;
    cut_trial(frame, 0, READY_TWO_IN_THREE, "ready 2 in 3", last_pair, next_start);
    frame = frame + 2;
    for (int offset = -4; offset <= 8; offset++) begin
      cut_trial(frame, offset, READY_TWO_IN_THREE, "ready 2 in 3", last_pair, next_start);
      frame = frame + 2;
    end
    last_pair = -1;
    cut_trial(frame, 0, READY_ONE_IN_FOUR, "ready 1 in 4", last_pair, next_start);
    frame = frame + 2;
    for (int offset = -6; offset <= 8; offset++) begin
      cut_trial(frame, offset, READY_ONE_IN_FOUR, "ready 1 in 4", last_pair, next_start);
      frame = frame + 2;
    end
  endtask

  // Build frame 0 after a core reset, strobe it and raise bist_en at a cycle offset from its last pair
  // The offset counts the cycle in which bist_en is first high at the port as 0 and is where the last pair
  // would first be on the port if nothing cut the frame. Every trial starts with a core reset, because the
  // memories are undefined after BIST. bist_en is held for five edges, the shortest hold in which the port
  // can accept a request, since requests are ignored for four cycles after the rise.
  task automatic bist_trial(input int offset, input logic [15:0] pattern, input string pace,
                            inout longint last_pair, inout int late_takes, inout int cuts);
    longint strobe_cycle;
    longint bist_cycle;
    longint first_seen;
    longint last_seen;
    longint last_take;
    int position;
    int total;
    bit calibration;
    bit ready;
    bit last_taken;
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] status;
    bit passed;
    string name;
    string problem;

    calibration = last_pair < 0;
    name = $sformatf("cut_bist %s offset %s", pace, calibration ? string'("calibration") : $sformatf("%0d", offset));
    total = pairs_of(0);

    // Build the frame
    core_reset();
    configure();
    wait_mac_ready(ready);
    if (!ready) begin
      check(1'b0, name, "mac_tready never rose after enable");
      return;
    end
    mac_limit = message_end(0);
    data = '0;
    for (int poll = 0; poll < POLL_LIMIT && data[15:0] == 0; poll++) begin
      read_register(REG_DRAIN, data);
    end
    if (data[15:0] == 0) begin
      check(1'b0, name, $sformatf("frame cfn %0d not built, DRAIN reads 0", cfn_of(0)));
      return;
    end
    wait_cycles(PRELOAD_WAIT);
    read_register(REG_FRAMES, frames_before);
    u_ring.write(REG_STATUS, 32'h7);

    // Strobe the frame and enter BIST
    records.delete();
    strobe_cycle = cycle + 4;
    wait_cycle_start(strobe_cycle - 1);
    pattern_origin = strobe_cycle;
    ready_pattern = pattern;
    strobe_at(strobe_cycle, cfn_of(0));
    bist_cycle = calibration ? strobe_cycle + BIST_LATE : strobe_cycle + last_pair - offset;
    wait_cycle_start(bist_cycle);
    bist_en = 1'b1;
    wait_cycle_start(bist_cycle + BIST_HOLD);
    bist_en = 1'b0;
    wait_cycles(BIST_RECOVERY);
    ready_pattern = READY_ALWAYS;

    // Follow the pairs through the frame
    position = 0;
    first_seen = -1;
    last_seen = -1;
    last_take = -1;
    problem = "";
    foreach (records[index]) begin
      if (position >= total || records[index].word != expected_pair(0, position)) begin
        problem = $sformatf(" pair %h in cycle %0d is not pair %0d of frame cfn %0d", records[index].word,
                            records[index].cycle - bist_cycle, position, cfn_of(0));
        break;
      end
      if (records[index].cycle >= bist_cycle + BIST_HOLD) begin
        problem = $sformatf(" pair %0d still valid in cycle %0d of BIST", position, records[index].cycle - bist_cycle);
        break;
      end
      if (first_seen < 0) begin
        first_seen = records[index].cycle;
      end
      if (position == total - 1 && last_seen < 0) begin
        last_seen = records[index].cycle;
      end
      if (position == total - 1 && records[index].taken) begin
        last_take = records[index].cycle;
      end
      position = position + records[index].taken;
    end
    last_taken = position == total;

    // Take the calibration from a frame sent whole
    if (calibration) begin
      if (!last_taken || last_seen < 0) begin
        problem = {problem, " calibration frame not sent whole"};
      end
      last_pair = last_seen - strobe_cycle;
      $display("[defects] %s: last pair of the frame first valid %0d cycles after its strobe", name, last_pair);
    end else if (last_seen >= 0 && last_seen - strobe_cycle != last_pair) begin
      $display("[defects] %s: note: last pair first valid %0d cycles after its strobe, calibration %0d", name,
               last_seen - strobe_cycle, last_pair);
    end

    // Read the counter and status that BIST left
    read_register(REG_FRAMES, frames_after);
    read_register(REG_STATUS, status);
    u_ring.write(REG_STATUS, 32'h7);

    passed = problem == "";
    if (first_seen != strobe_cycle + FIRST_PAIR_CYCLE) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" frame started in cycle %0d of its strobe", first_seen < 0 ? -1 : first_seen - strobe_cycle)};
    end
    if (frames_after - frames_before != 32'(last_taken)) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" FRAMES rose by %0d", frames_after - frames_before)};
    end
    if (status[1] != !last_taken || status[0] || status[2]) begin
      passed = 1'b0;
      problem = {problem, $sformatf(" STATUS 0x%0h", status[2:0])};
    end
    if (!calibration && last_take > bist_cycle) begin
      late_takes = late_takes + 1;
    end
    if (!calibration && !last_taken) begin
      cuts = cuts + 1;
    end

    // Report the trial
    if (calibration) begin
      check(passed, name, $sformatf("last pair %s %0d cycles after its strobe, BIST %0d cycles after it, FRAMES +%0d, STATUS 0x%0h%s",
                                    last_taken ? string'("taken") : string'("not taken"), last_take - strobe_cycle, BIST_LATE,
                                    frames_after - frames_before, status[2:0], passed ? string'("") : {":", problem}));
      return;
    end
    check(passed, name, $sformatf("last pair %s%s, FRAMES +%0d, STATUS 0x%0h%s",
                                  last_taken ? $sformatf("taken in cycle %0d", last_take - bist_cycle) : string'("not taken"),
                                  last_seen < 0 ? string'("") : $sformatf(" (first valid in cycle %0d)", last_seen - bist_cycle),
                                  frames_after - frames_before, status[2:0], passed ? string'("") : {":", problem}));
  endtask

  // Sweep one ready pattern and check that it reaches both outcomes
  task automatic bist_sweep(input int first, input int last, input logic [15:0] pattern, input string pace);
    longint last_pair;
    int late_takes;
    int cuts;

    last_pair = -1;
    late_takes = 0;
    cuts = 0;
    bist_trial(0, pattern, pace, last_pair, late_takes, cuts);
    for (int offset = first; offset <= last; offset++) begin
      bist_trial(offset, pattern, pace, last_pair, late_takes, cuts);
    end
    check(late_takes > 0 && cuts > 0, $sformatf("cut_bist %s coverage", pace),
          $sformatf("%0d trials with the last pair taken after the rise, %0d with the frame cut", late_takes, cuts));
  endtask

  task automatic run_cut_bist();
    open_case("tests/cases/defect_cut");
    power_up();
    bist_sweep(-2, 5, READY_ALWAYS, "ready");
    bist_sweep(-4, 8, READY_TWO_IN_THREE, "ready 2 in 3");
    bist_sweep(-6, 8, READY_ONE_IN_FOUR, "ready 1 in 4");
  endtask

  // Clear the port watch and start it
  task automatic open_watch();
    reset_edges = 0;
    release_edges = 0;
    bist_edges = 0;
    ready_edges = 0;
    first_ready = -1;
    last_ready = -1;
    offered_edges = 0;
    first_offered = -1;
    taken_words = 0;
    first_taken = -1;
    marker_taken = -1;
    marker_sent = -1;
    port_watch = 1'b1;
  endtask

  // Stop the port watch a given number of edges after the release
  task automatic close_watch(input int edges);
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end while (release_edges < edges);
    port_watch = 1'b0;
  endtask

  function automatic string edge_name(input int number);
    return number == 0 ? string'("in reset") : $sformatf("%0d", number);
  endfunction

  function automatic string plural(input int count, input string noun);
    return count == 1 ? noun : {noun, "s"};
  endfunction

  // Hold the core reset over a number of edges, watching the encoder ports from its start, and release it
  // at a phase after the last edge
  task automatic hold_reset(input int length, input realtime phase);
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    u_encoder.cut();
    open_watch();
    repeat (length) @(posedge clk);
    #(phase);
    rst_n = 1'b1;
  endtask

  // Release a core reset while bist_en is high, then reset again after BIST
  // The marker goes out in BIST and the encoder returns it within two cycles, which puts a word on enc_rx
  // while enc_rx_ready must still be low. The reset after BIST shows that the port does take a marker back.
  task automatic bist_reset_trial(input int length, input realtime phase, inout int exercised, inout int checked);
    string name;
    string problem;
    bit passed;

    name = $sformatf("reset_bist hold %0d release %0.3f ns", length, phase);

    // Raise bist_en with no frame in the block
    wait_cycle_start(cycle + 1);
    bist_en = 1'b1;
    wait_cycles(BIST_LEAD);

    // Reset the core in BIST and watch the encoder ports
    own_ready_check = 1'b1;
    hold_reset(length, phase);
    close_watch(WATCH_EDGES);
    own_ready_check = 1'b0;
    problem = "";
    if (ready_edges != 0) begin
      problem = $sformatf(" enc_rx_ready high on %0d %s (%s to %s after the release)", ready_edges,
                          plural(ready_edges, "edge"), edge_name(first_ready), edge_name(last_ready));
    end
    if (taken_words != 0) begin
      problem = {problem, problem == "" ? "" : ",",
                 $sformatf(" %0d enc_rx %s taken from edge %s%s", taken_words, plural(taken_words, "word"),
                           edge_name(first_taken), marker_taken < 0 ? string'("")
                             : $sformatf(", the marker's return on edge %0d", marker_taken))};
    end
    if (bist_edges != reset_edges + release_edges) begin
      problem = {problem, problem == "" ? "" : ",",
                 $sformatf(" bist_en low on %0d watched edges", reset_edges + release_edges - bist_edges)};
    end
    passed = problem == "";
    check(passed, name, $sformatf("%0d edges with bist_en high (%0d in reset), marker sent on edge %s, return offered on %0d %s from edge %s%s",
                                  bist_edges, reset_edges, marker_sent < 0 ? string'("none") : edge_name(marker_sent),
                                  offered_edges, plural(offered_edges, "edge"),
                                  first_offered < 0 ? string'("none") : edge_name(first_offered),
                                  passed ? string'(", enc_rx_ready low and nothing taken") : {":", problem}));
    if (marker_sent > 0 && first_offered > marker_sent) begin
      exercised = exercised + 1;
    end
    checked = checked + bist_edges;

    // Leave BIST and reset the core, as the memories are undefined
    bist_en = 1'b0;
    wait_cycles(BIST_RECOVERY);
    hold_reset(4, DRIVE_DELAY);
    close_watch(WATCH_EDGES);
    passed = marker_sent > 0 && marker_taken > marker_sent && ready_edges > 0 && u_encoder.settled();
    check(passed, {name, ", reset after BIST"},
          $sformatf("marker sent on edge %s, its return taken on edge %s, enc_rx_ready high from edge %s, encoder %s",
                    marker_sent < 0 ? string'("none") : edge_name(marker_sent),
                    marker_taken < 0 ? string'("none") : edge_name(marker_taken),
                    first_ready < 0 ? string'("none") : edge_name(first_ready),
                    u_encoder.settled() ? string'("settled") : string'("still waits for the marker")));
  endtask

  task automatic run_reset_bist();
    int lengths [3] = '{3, 7, 12};
    realtime phases [3];
    int exercised;
    int checked;
    int trials;

    power_up();
    phases = '{DRIVE_DELAY, period_ns / 2.0, period_ns - DRIVE_DELAY};

    // Let the marker of the power-up reset come back before BIST
    for (int count = 0; count < POLL_LIMIT && !u_encoder.settled(); count++) begin
      @(posedge clk);
    end
    if (!u_encoder.settled()) begin
      check(1'b0, "reset_bist power-up", $sformatf("marker of the power-up reset not back after %0d cycles", POLL_LIMIT));
      return;
    end

    exercised = 0;
    checked = 0;
    trials = 0;
    foreach (lengths[length]) begin
      foreach (phases[phase]) begin
        bist_reset_trial(lengths[length], phases[phase], exercised, checked);
        trials = trials + 1;
      end
    end
    check(exercised == trials, "reset_bist coverage",
          $sformatf("marker sent on enc_tx in BIST and its return offered in %0d of %0d trials, %0d edges checked with bist_en high",
                    exercised, trials, checked));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    $display("[defects] run %s at NUM_ENGINES %0d", test, NUM_ENGINES);
    case (test)
      "disable_header": run_disable_header();
      "strobe_disabled": run_strobe_disabled();
      "cut_last": run_cut_last();
      "cut_bist": run_cut_bist();
      "reset_bist": run_reset_bist();
      default: fail($sformatf("unknown run '%s'", test));
    endcase
    if (checks == 0) begin
      fail("no check was made");
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    end else begin
      $display("BENCH PASS: %0d checks", checks);
    end
    $finish;
  end

endmodule
