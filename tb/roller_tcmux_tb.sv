// Roller-TCMUX testbench
`timescale 1ns/1ps
module roller_tcmux_tb;
  import tcmux_tb_pkg::*;

  localparam realtime RING_HALF_PERIOD = 25.0;

  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Block ports
  logic [31:0] mac_tdata;
  logic        mac_tvalid;
  logic        mac_tready;
  logic        mac_tlast;
  logic [3:0]  mac_tuser;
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
  logic        spr_ready;
  logic [15:0] spr_dpdch1;
  logic [15:0] spr_dpdch2;
  logic        spr_dual;
  logic [2:0]  spr_sf;
  logic        spr_last;
  logic        frm_strobe = 1'b0;
  logic [7:0]  frm_cfn = 8'h00;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  roller_tcmux dut (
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
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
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

  tcmux_tb_mac u_mac (
    .clk        (clk),
    .mac_tdata  (mac_tdata),
    .mac_tvalid (mac_tvalid),
    .mac_tready (mac_tready),
    .mac_tlast  (mac_tlast),
    .mac_tuser  (mac_tuser)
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

  tcmux_tb_spreader u_spreader (
    .clk        (clk),
    .rst_n      (rst_n),
    .frm_strobe (frm_strobe),
    .spr_valid  (spr_valid),
    .spr_ready  (spr_ready),
    .spr_dpdch1 (spr_dpdch1),
    .spr_dpdch2 (spr_dpdch2),
    .spr_dual   (spr_dual),
    .spr_sf     (spr_sf),
    .spr_last   (spr_last)
  );

  tcmux_tb_bist u_bist (
    .clk       (clk),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_dout (bist_dout)
  );

  string test = "";
  string run_list = "";
  realtime run_start = 0.0;
  string case_root = "tests/cases";
  string folder = "";
  int inject_error = 0;
  int watchdog_us = 3000;

  longint unsigned cycle = 0;
  int release_age = 0;
  int bist_age = 0;
  bit reset_checks = 1'b0;
  bit mac_enabled = 1'b0;
  bit quiet_inputs = 1'b0;
  int phase = 0;
  int frame_cycles = 6000;
  int strobes_sent = 0;
  int senders = 0;
  longint unsigned last_strobe_cycle = 0;

  logic [63:0] ring_words [0:1023];
  int ring_count = 0;
  logic [31:0] spare_fields = '0;

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the core clock edges, since the two are asynchronous
  initial begin
    #7.3;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // Stop a run that hangs, counting from the start of each run in the list
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    forever begin
      #1000.0;
      if ($realtime - run_start > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog expired after %0d us of run %s", watchdog_us, test));
      end
    end
  end

  // Count core cycles on the falling edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    u_mac.ready_allowed = mac_enabled && release_age >= 3 && bist_age < 4;
    u_encoder.rx_allowed = release_age >= 3 && bist_age < 4;
  end

  // Check the core outputs around a core reset and after it
  always @(posedge clk) begin
    if (!rst_n) begin
      release_age = 0;
    end else if (release_age < 1000) begin
      release_age = release_age + 1;
    end
    bist_age = bist_en ? bist_age + 1 : 0;

    if (reset_checks && release_age <= 3 && (mac_tready !== 1'b0 || enc_rx_ready !== 1'b0 ||
                                              enc_tx_valid !== 1'b0 || spr_valid !== 1'b0)) begin
      fail($sformatf("mac_tready %b enc_rx_ready %b enc_tx_valid %b spr_valid %b during core reset or within two edges of its release",
                     mac_tready, enc_rx_ready, enc_tx_valid, spr_valid));
    end

    if (reset_checks && release_age > 3 && $isunknown({mac_tready, enc_tx_data, enc_tx_valid, enc_tx_last,
        enc_tx_user, enc_rx_ready, spr_valid, spr_dpdch1, spr_dpdch2, spr_dual, spr_sf, spr_last, bist_dout,
        scan_out})) begin
      fail("a core output is unknown after reset");
    end
  end

  // Vary idle inputs so that the block is seen to ignore them
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (!quiet_inputs && !frm_strobe && reset_checks) begin
      frm_cfn = 8'($urandom);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint unsigned target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Open a case folder and load every agent
  task automatic open_case(input string name);
    folder = {case_root, "/", name};
    $display("[tb] case %s", folder);
    $readmemh({folder, "/ring.hex"}, ring_words);
    ring_count = int'(ring_words[0]);
    if (ring_count <= 0 || ring_count > 1000) begin
      fail($sformatf("%s/ring.hex holds %0d writes", folder, ring_count));
    end
    u_mac.load(folder);
    u_encoder.load(folder);
    u_spreader.load(folder);
    if (inject_error != 0) begin
      u_spreader.inject_at = u_spreader.first_of(u_spreader.frame_count - 1) + 1;
      u_bist.inject_at = 5;
      $display("[tb] error injected: one expected bit flipped in the last frame and in the BIST reads");
    end
  endtask

  // Apply both resets from power-up
  task automatic power_up();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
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
    reset_checks = 1'b1;
    u_ring.checking = 1'b1;
    u_ring.random_idle = !quiet_inputs;
    u_mac.checking = 1'b1;
    u_encoder.checking = 1'b1;
    u_spreader.checking = 1'b1;
    $display("[tb] resets released at %0.1f ns", $realtime);
  endtask

  // Write the registers of the case, optionally without the TFC table or with one entry held back
  task automatic configure(input bit with_table, input int held_entry);
    logic [7:0] address;
    logic [31:0] data;
    int skip;
    int writes;

    skip = 0;
    writes = 0;
    for (int line = 1; line <= ring_count; line++) begin
      address = ring_words[line][39:32];
      data = ring_words[line][31:0];
      if (address == REG_TFC_INDEX && int'(data) == held_entry) begin
        skip = 3;
      end
      if (skip > 0) begin
        skip = skip - 1;
        continue;
      end
      if (!with_table && (address == REG_TFC_INDEX || address == REG_TFC_LOW || address == REG_TFC_HIGH)) begin
        continue;
      end
      if (address == REG_CTRL && data[0]) begin
        mac_enabled = 1'b1;
      end
      if (address == REG_TFC_HIGH) begin
        data = data | spare_fields;
      end
      u_ring.write(address, data);
      writes = writes + 1;
    end
    if (!mac_enabled) begin
      fail("ring.hex does not enable the block");
    end
    last_strobe_cycle = cycle;
    $display("[tb] %0d register writes made, block enabled at %0.1f ns", writes, $realtime);
  endtask

  // Write one TFC entry from the case over the ring
  task automatic write_entry(input int entry);
    for (int line = 1; line <= ring_count - 2; line++) begin
      if (ring_words[line][39:32] == REG_TFC_INDEX && int'(ring_words[line][31:0]) == entry) begin
        u_ring.write(REG_TFC_INDEX, ring_words[line][31:0]);
        u_ring.write(REG_TFC_LOW, ring_words[line + 1][31:0]);
        u_ring.write(REG_TFC_HIGH, ring_words[line + 2][31:0] | spare_fields);
        $display("[tb] TFC entry %0d written while enabled", entry);
        return;
      end
    end
    fail($sformatf("TFC entry %0d is not in ring.hex", entry));
  endtask

  // Read one TFC entry back and compare it with the case
  task automatic check_entry(input int entry);
    for (int line = 1; line <= ring_count - 2; line++) begin
      if (ring_words[line][39:32] == REG_TFC_INDEX && int'(ring_words[line][31:0]) == entry) begin
        u_ring.write(REG_TFC_INDEX, ring_words[line][31:0]);
        u_ring.read_check(REG_TFC_LOW, ring_words[line + 1][31:0], '1, $sformatf("TFC entry %0d low", entry));
        u_ring.read_check(REG_TFC_HIGH, ring_words[line + 2][31:0] | spare_fields, '1,
                          $sformatf("TFC entry %0d high", entry));
        return;
      end
    end
    fail($sformatf("TFC entry %0d is not in ring.hex", entry));
  endtask

  // Expected configuration register value from the case
  function automatic logic [31:0] case_register(input logic [7:0] address);
    for (int line = 1; line <= ring_count; line++) begin
      if (ring_words[line][39:32] == address) begin
        return ring_words[line][31:0];
      end
    end
    return 32'h0;
  endfunction

  // Set traffic patterns on every stream
  task automatic set_traffic(input int mac_percent, input int encoder_percent, input int spreader_percent);
    u_mac.valid_percent = mac_percent;
    u_encoder.rx_valid_percent = encoder_percent;
    u_encoder.tx_ready_percent = encoder_percent;
    u_encoder.tx_ready_pattern = 16'hFFFF;
    u_spreader.ready_percent = spreader_percent;
    u_spreader.ready_pattern = 16'hFFFF;
  endtask

  task automatic start_agents();
    u_mac.running = 1'b1;
    u_encoder.running = 1'b1;
    u_spreader.running = 1'b1;
  endtask

  // Pulse the strobe for a CFN and tell the spreader what to expect
  task automatic strobe(input int index, input logic [7:0] cfn);
    @(posedge clk);
    #(DRIVE_DELAY);
    u_spreader.arm(index);
    frm_strobe = 1'b1;
    frm_cfn = cfn;
    strobes_sent = strobes_sent + 1;
    last_strobe_cycle = cycle;
    if (index >= 0) begin
      $display("[tb] strobe for cfn %0d (frame %0d of the case) at %0.1f ns", cfn, index, $realtime);
    end else begin
      $display("[tb] strobe for cfn %0d with no frame expected at %0.1f ns", cfn, $realtime);
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    frm_strobe = 1'b0;
  endtask

  // Wait a frame period from the last strobe and until the frame before has been sent. The block sets no
  // rate for the spreader words, so a fixed period would cut large frames on a slower output unit.
  task automatic wait_slot(input int my_phase, output bit stopped);
    int quiet;

    quiet = 0;
    stopped = 1'b0;
    while (!(cycle >= last_strobe_cycle + longint'(frame_cycles) && quiet >= 100)) begin
      @(posedge clk);
      quiet = u_spreader.idle() ? quiet + 1 : 0;
      if (phase != my_phase) begin
        stopped = 1'b1;
        return;
      end
      if (cycle > last_strobe_cycle + longint'(frame_cycles) + 40000) begin
        fail($sformatf("frame cfn %0d still not sent whole 40000 cycles after its period, %0d word pairs taken",
                       u_spreader.cfn_of(u_spreader.frame), u_spreader.pointer - u_spreader.first_of(u_spreader.frame)));
      end
    end
  endtask

  // Strobe frames first to last, one per frame period, until the phase changes
  task automatic send_frames(input int first, input int last);
    int my_phase;
    bit stopped;

    my_phase = phase;
    senders = senders + 1;
    for (int k = first; k <= last; k++) begin
      wait_slot(my_phase, stopped);
      if (stopped) begin
        break;
      end
      strobe(k, u_spreader.cfn_of(k));
    end
    senders = senders - 1;
  endtask

  // Wait until a number of strobes has been sent
  task automatic wait_strobes(input int count);
    while (strobes_sent < count) begin
      @(posedge clk);
    end
  endtask

  // Wait until the spreader has finished and every stream is drained
  task automatic finish_frames(input int timeout);
    int waited;

    waited = 0;
    while (!(senders == 0 && u_spreader.idle() && u_encoder.idle() && u_mac.done())) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("traffic did not finish: MAC word %0d of %0d, code block word %0d of %0d, coded word %0d of %0d, %0d strobes pending",
                       u_mac.index, u_mac.count, u_encoder.tx_index, u_encoder.tx_count, u_encoder.rx_index,
                       u_encoder.rx_count, u_spreader.armed.size()));
      end
    end
    $display("[tb] %0d frames and %0d word pairs checked, %0d code block words, %0d coded words", u_spreader.frames_done,
             u_spreader.pairs_checked, u_encoder.tx_index, u_encoder.rx_index);
  endtask

  // Run a whole case from enable to the last frame
  task automatic run_frames(input int timeout);
    send_frames(0, u_spreader.frame_count - 1);
    finish_frames(timeout);
  endtask

  // Send packets for other nodes and a response through the node
  task automatic pass_packets();
    u_ring.pass_through({4'h2, 4'b0000, 8'h01, 32'hCAFE_0001});
    u_ring.pass_through({4'h1, 4'b1101, 8'h00, ID_VALUE});
    u_ring.pass_through({4'hF, 4'b1000, 8'h22, 32'h0});
    u_ring.pass_through({4'h0, 4'b0110, 8'hFF, 32'h8000_0001});
  endtask

  // Check STATUS against the expected bits and clear them
  task automatic check_status(input logic [31:0] expected, input string what);
    u_ring.read_check(REG_STATUS, expected, 32'h7, what);
    if (expected != 0) begin
      u_ring.write(REG_STATUS, expected);
      u_ring.read_check(REG_STATUS, 32'h0, 32'h7, {what, ", after clearing"});
    end
  endtask

  // Assert the core reset between clock edges and drop every agent
  task automatic core_reset_start();
    @(posedge clk);
    #(period_ns / 3.0);
    phase = phase + 1;
    rst_n = 1'b0;
    mac_enabled = 1'b0;
    $display("[tb] core reset asserted at %0.1f ns", $realtime);
    u_spreader.drop();
    u_encoder.cut();
    u_mac.restart();
  endtask

  // Release the core reset on a clock edge, with a MAC header already offered
  task automatic core_reset_end();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    $display("[tb] core reset released at %0.1f ns", $realtime);
  endtask

  // Check registers that a core reset must clear
  task automatic check_cleared();
    u_ring.read_check(REG_CTRL, 32'h0, '1, "CTRL after core reset");
    for (int channel = 0; channel < 4; channel++) begin
      u_ring.read_check(REG_CHANNEL + 8'(channel), 32'h0, '1, "CHANNEL after core reset");
    end
    u_ring.read_check(REG_STATUS, 32'h0, '1, "STATUS after core reset");
    u_ring.read_check(REG_FRAMES, 32'h0, '1, "FRAMES after core reset");
    u_ring.read_check(REG_DRAIN, 32'h0, '1, "DRAIN after core reset");
  endtask

  // Make the count of ring transfers odd or even
  task automatic set_parity(input int odd);
    logic [31:0] data;

    if (u_ring.transfers % 2 != odd) begin
      u_ring.read(REG_ID, data);
    end
    $display("[tb] %0d ring transfers so far", u_ring.transfers);
  endtask

  // Workload: sustained worst-case frames, drain and power figures
  task automatic run_workload();
    logic [31:0] drain;
    int drain_max;
    int frames;
    realtime strobe_time [0:15];
    realtime activity;
    realtime idle_start;
    realtime idle_end;
    bit stopped;

    quiet_inputs = 1'b1;
    frame_cycles = 20000;
    open_case("workload");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);
    start_agents();

    frames = u_spreader.frame_count;
    drain_max = 0;
    for (int k = 0; k < frames; k++) begin
      wait_slot(phase, stopped);

      // Take the busy and idle windows from the period between the second and third strobes
      if (k == 2) begin
        activity = u_spreader.last_transfer_time;
        if (u_mac.last_transfer_time > activity) begin
          activity = u_mac.last_transfer_time;
        end
        if (u_encoder.last_transfer_time > activity) begin
          activity = u_encoder.last_transfer_time;
        end
        idle_start = activity + 300.0 * period_ns;
        idle_end = $realtime - 3.0 * period_ns;
        if (idle_end - idle_start < 1000.0 * period_ns) begin
          fail($sformatf("no idle gap of 1000 cycles before the third strobe (last transfer at %0.1f ns)", activity));
        end
        $display("FIGURE busy_start_ns %0d", longint'(strobe_time[1]));
        $display("FIGURE busy_end_ns %0d", longint'(activity));
        $display("FIGURE idle_start_ns %0d", longint'(idle_start));
        $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      end

      strobe_time[k] = $realtime;
      strobe(k, u_spreader.cfn_of(k));

      // Read the drain time of the last frame built, which is frame k or k + 1
      u_ring.read(REG_DRAIN, drain);
      $display("[tb] DRAIN after strobe %0d reads %0d cycles", k, drain[15:0]);
      if (drain[15:0] == 16'h0 || drain[15:0] == 16'hFFFF) begin
        fail($sformatf("DRAIN reads %0d after strobe %0d", drain[15:0], k));
      end
      if (int'(drain[15:0]) > drain_max) begin
        drain_max = int'(drain[15:0]);
      end
      if (k == frames - 1) begin
        wait_cycles(200);
        finish_frames(40000);
        u_ring.read(REG_DRAIN, drain);
        if (int'(drain[15:0]) > drain_max) begin
          drain_max = int'(drain[15:0]);
        end
        $display("FIGURE drain_cycles %0d", drain_max);
        $display("FIGURE punct_drain_cycles %0d", drain[15:0]);
        $display("FIGURE strobe_to_spr_cycles %0d", u_spreader.latency_max);
      end
    end
    check_status(32'h0, "STATUS after the workload");
    u_ring.read_check(REG_FRAMES, 32'(frames), '1, "FRAMES after the workload");
  endtask

  // A case run end to end under given traffic
  task automatic run_plain(input string name, input int period, input int percent);
    frame_cycles = period;
    open_case(name);
    power_up();
    configure(1'b1, -1);
    set_traffic(percent, percent, percent);
    start_agents();
    pass_packets();
    run_frames(8 * period);
    check_status(32'h0, {"STATUS after case ", name});
    u_ring.read_check(REG_FRAMES, 32'(u_spreader.frame_count), '1, "FRAMES");
  endtask

  // TFCI change every frame, an entry written while enabled, and a MAC format error
  task automatic run_tfci();
    int held_entry;
    int held_message;

    frame_cycles = 5000;
    open_case("tfci");
    power_up();

    // Hold back the entry of the last frame until the block runs
    held_message = u_spreader.frame_count - 1;
    held_entry = int'(u_mac.words[u_mac.start_of(held_message) + 1][5:0]);
    for (int message = 0; message < held_message; message++) begin
      if (int'(u_mac.words[u_mac.start_of(message) + 1][5:0]) == held_entry) begin
        fail("the TFC entry of the last frame of case tfci is used earlier");
      end
    end
    configure(1'b1, held_entry);
    u_mac.limit = u_mac.start_of(held_message);

    // Flip the block-start flag of the first data word of the last message
    u_mac.corrupt_index = u_mac.start_of(u_spreader.frame_count - 1) + 1;

    set_traffic(80, 80, 80);
    start_agents();
    fork
      send_frames(0, u_spreader.frame_count - 1);
    join_none
    wait_strobes(held_message - 1);
    wait_cycles(10);
    write_entry(held_entry);
    check_entry(held_entry);
    u_mac.limit = u_mac.count;
    finish_frames(8 * frame_cycles);
    check_status(32'h1 << STATUS_MAC_FORMAT, "STATUS after a word with a wrong block-start flag");
  endtask

  // Random and fixed back-pressure on every stream, one pattern per frame period
  task automatic run_backpressure();
    frame_cycles = 7000;
    open_case("backpressure");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);
    u_mac.limit = u_mac.start_of(4);
    start_agents();
    fork
      send_frames(0, u_spreader.frame_count - 1);
    join_none

    // Hold every ready high and offer every word at once
    $display("[tb] traffic: every ready held high, no valid gaps");
    wait_strobes(1);

    // Random valid and ready at one half
    $display("[tb] traffic: random valid and ready, 50 percent");
    set_traffic(50, 50, 50);
    wait_strobes(2);

    // Ready high two cycles in three, and fixed MAC gaps
    $display("[tb] traffic: ready two cycles in three, MAC gap of 2 cycles");
    set_traffic(100, 100, 100);
    u_mac.fixed_gap = 2;
    u_encoder.tx_ready_pattern = 16'b1011_0110_1101_1011;
    u_spreader.ready_pattern = 16'b0110_1101_1011_0110;
    wait_strobes(3);

    // Sparse random valid and ready
    $display("[tb] traffic: random valid and ready, 20 percent");
    u_mac.fixed_gap = 0;
    set_traffic(20, 20, 20);
    wait_strobes(4);

    // Release the last message with the encoder ready one cycle in four, so that enc_tx is stalled
    // where the first channel's last code block ends
    $display("[tb] traffic: encoder ready one cycle in four, every other ready high");
    set_traffic(100, 100, 100);
    u_encoder.tx_ready_pattern = 16'b0001_0001_0001_0001;
    u_mac.limit = u_mac.count;
    finish_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after back-pressure");
  endtask

  // Core reset in mid-traffic with checks of what it clears
  task automatic core_reset_in_traffic(input int odd, input bit at_mac);
    logic [1:0] status;
    logic [31:0] data;
    bit answered;

    // Leave a nonzero TFC_INDEX as the last write, with the count odd or even
    set_parity(1 - odd);
    u_ring.write(REG_TFC_INDEX, 32'h15);

    // Wait for mid-frame output or a MAC message in progress
    if (at_mac) begin
      while (!(u_mac.index > u_mac.start_of(1) + 2 && !u_mac.done())) begin
        @(posedge clk);
      end
    end else begin
      while (!u_spreader.in_frame(3)) begin
        @(posedge clk);
      end
    end
    core_reset_start();

    // Access the ring while the core is in reset
    repeat (3) @(posedge ring_clk);
    u_ring.write_status(REG_CTRL, case_register(REG_CTRL), RING_IN_RESET);
    u_ring.read_status(REG_ID, RING_IN_RESET, data);
    core_reset_end();

    // Read at once after the release, where the core may still be seen in reset
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    u_ring.access(1'b1, REG_TFC_INDEX, 32'h0, 1'b1, status, data, answered);
    if (!answered || (status != RING_DONE && status != RING_IN_RESET)) begin
      fail($sformatf("first ring access after the core reset: answered %0d, status %0d", answered, status));
    end
    if (status == RING_DONE && data != 32'h0) begin
      fail($sformatf("TFC_INDEX reads %08h in the first access after core reset", data));
    end
    $display("[tb] first ring read after core reset answered with status %0d", status);

    // The last write before the reset is not replayed, and the first new one is not lost
    u_ring.read_check(REG_TFC_INDEX, 32'h0, '1, "TFC_INDEX after core reset");
    u_ring.write(REG_TFC_INDEX, 32'h2A);
    u_ring.read_check(REG_TFC_INDEX, 32'h2A, '1, "TFC_INDEX written after core reset");
    u_ring.write(REG_TFC_INDEX, 32'h0);
    check_cleared();

    // The TFC table keeps its contents through a core reset
    for (int entry = 0; entry < 2; entry++) begin
      check_entry(entry);
    end
  endtask

  // Ring reset in mid-traffic with a request in flight
  task automatic ring_reset_in_traffic(input int odd);
    logic [1:0] status;
    logic [31:0] data;
    bit answered;

    set_parity(1 - odd);
    u_ring.write(REG_TFC_INDEX, 32'h11);
    while (!u_spreader.in_frame(3)) begin
      @(posedge clk);
    end

    // Start a write and reset the node while it is in flight
    fork
      u_ring.access(1'b0, REG_TFC_INDEX, 32'h22, 1'b0, status, data, answered);
    join_none
    repeat (9) @(posedge ring_clk);
    #(RING_HALF_PERIOD / 2.0);
    ring_rst_n = 1'b0;
    u_ring.transfers = 0;
    $display("[tb] ring reset asserted at %0.1f ns with a request in flight", $realtime);
    repeat (4) @(posedge ring_clk);
    u_ring.flush();

    // Release and start a read in the first ring cycle
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    u_ring.access(1'b1, REG_TFC_INDEX, 32'h0, 1'b1, status, data, answered);
    if (answered) begin
      if (status != RING_DONE || (data != 32'h11 && data != 32'h22)) begin
        fail($sformatf("read in the first cycle after ring reset gave status %0d, data %08h", status, data));
      end
      $display("[tb] read in the first cycle after ring reset answered, TFC_INDEX %02h", data);
    end else begin
      u_ring.expect_quiet("packet started in the first cycle after ring reset");
      $display("[tb] read in the first cycle after ring reset was not taken");
    end

    // Every later access is carried out exactly once
    u_ring.write(REG_TFC_INDEX, 32'h33);
    u_ring.read_check(REG_TFC_INDEX, 32'h33, '1, "TFC_INDEX after ring reset");
    repeat (60) @(posedge ring_clk);
    u_ring.read_check(REG_TFC_INDEX, 32'h33, '1, "TFC_INDEX some time after ring reset");
    u_ring.expect_quiet("after ring reset");
    u_ring.read_check(REG_CTRL, case_register(REG_CTRL), '1, "CTRL kept through ring reset");
    u_ring.write(REG_TFC_INDEX, 32'h0);
  endtask

  // Resets of each domain alone, in mid-traffic, after odd and even transfer counts
  task automatic run_resets();
    frame_cycles = 4000;
    open_case("resets");
    power_up();
    configure(1'b1, -1);
    set_traffic(70, 70, 70);
    start_agents();

    for (int round = 0; round < 2; round++) begin
      fork
        send_frames(0, u_spreader.frame_count - 1);
      join_none
      core_reset_in_traffic(1 - round, round == 1);

      // Configure again without the TFC table, which must have kept its contents
      configure(1'b0, -1);
    end

    fork
      send_frames(0, u_spreader.frame_count - 1);
    join_none
    ring_reset_in_traffic(1);
    ring_reset_in_traffic(0);
    finish_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after the ring resets");
  endtask

  // Core reset with both encoder streams in mid-block
  task automatic run_encreset();
    int hold_at;
    int waited;

    frame_cycles = 6000;
    open_case("encreset");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);
    u_encoder.tx_ready_percent = 25;

    // Hold the return of coded block 0 half way
    hold_at = 0;
    while (!u_encoder.rx_words[hold_at + 1][40]) begin
      hold_at = hold_at + 1;
    end
    hold_at = hold_at / 2;
    u_encoder.rx_hold_at = hold_at;
    start_agents();

    waited = 0;
    while (!(u_encoder.mid_blocks() && u_encoder.rx_index == hold_at)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail("the block never sent a code block while coded block 0 was half returned");
      end
    end
    $display("[tb] code block word %0d sent and coded word %0d returned: both streams in mid-block",
             u_encoder.tx_index, u_encoder.rx_index);
    core_reset_start();
    u_encoder.rx_hold_at = -1;
    wait_cycles(20);
    core_reset_end();

    // Let the block discard the rest of the cut coded block and take back its marker
    waited = 0;
    while (!u_encoder.settled()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("the block did not take the rest of the cut coded block after reset");
      end
    end
    check_cleared();
    configure(1'b1, -1);
    u_encoder.tx_ready_percent = 60;
    u_encoder.rx_valid_percent = 60;
    run_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after the encoder streams recovered");
  endtask

  // BIST entry in mid-frame, March C- on every macro, then normal frames after a core reset
  task automatic run_bist();
    frame_cycles = 8000;
    open_case("bist");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);

    // Send only the first message and enter BIST while its frame is built
    u_mac.limit = u_mac.start_of(1);
    start_agents();
    wait_quiet();
    $display("[tb] entering BIST during the build of the first frame at %0.1f ns", $realtime);
    u_bist.set_mode(1'b1);

    for (int macro = 0; macro < 7; macro++) begin
      u_bist.march(3'(macro));
    end
    u_bist.signatures();
    u_bist.masked_write(3'd2, 100);
    u_bist.masked_write(3'd5, 300);
    u_bist.masked_write(3'd6, 40);

    // Writes in the first cycles after entry must be ignored
    u_bist.set_mode(1'b0);
    u_bist.entry_writes_ignored(3'd6);
    u_bist.set_mode(1'b0);

    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after BIST abandoned a frame");

    // Reset the core and run every frame again
    core_reset_start();
    wait_cycles(10);
    core_reset_end();
    wait_cycles(10);
    u_mac.limit = u_mac.count;
    configure(1'b1, -1);
    set_traffic(80, 80, 80);
    send_frames(0, u_spreader.frame_count - 3);
    finish_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after frames following BIST");

    // The last two frames are built and wait in both buffers. The strobe of the first comes on the
    // edge where bist_en rises, so it finds its frame already dropped.
    wait_cycles(3000);
    strobe_into_bist(u_spreader.cfn_of(u_spreader.frame_count - 2));
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe on the edge of BIST entry");
    u_bist.set_mode(1'b0);
  endtask

  // Pulse the strobe on the same edge as bist_en rises, expecting no frame
  task automatic strobe_into_bist(input logic [7:0] cfn);
    @(posedge clk);
    #(DRIVE_DELAY);
    u_spreader.arm(-1);
    frm_strobe = 1'b1;
    frm_cfn = cfn;
    u_bist.raise();
    strobes_sent = strobes_sent + 1;
    last_strobe_cycle = cycle;
    $display("[tb] strobe for cfn %0d on the edge of BIST entry at %0.1f ns", cfn, $realtime);
    @(posedge clk);
    #(DRIVE_DELAY);
    frm_strobe = 1'b0;
  endtask

  // Wait until the MAC and both encoder streams have been quiet for 100 cycles
  task automatic wait_quiet();
    int quiet;
    int waited;

    quiet = 0;
    waited = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (u_mac.index >= u_mac.limit && !enc_tx_valid
          && u_encoder.rx_index >= u_encoder.rx_count_of(u_encoder.tx_blocks)) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("the messages before MAC word %0d did not pass through the encoder", u_mac.limit));
      end
    end
  endtask

  // Late, cut and passed-over frames
  task automatic run_late();
    bit stopped;

    frame_cycles = 5000;
    open_case("late");
    power_up();
    configure(1'b1, -1);
    set_traffic(90, 90, 90);
    u_mac.limit = u_mac.start_of(1);
    start_agents();

    // Frame 0 goes out, frame 1 has no data at its strobe
    wait_slot(phase, stopped);
    strobe(0, u_spreader.cfn_of(0));
    wait_slot(phase, stopped);
    strobe(-1, u_spreader.cfn_of(1));
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe with no frame");

    // The message arrives late, its frame is completed after the strobe and dropped
    u_mac.limit = u_mac.start_of(6);
    wait_until(last_strobe_cycle + longint'(frame_cycles / 2));
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a frame completed after its strobe");

    // Stall the spreader so that the next strobe cuts frame 2
    u_spreader.ready_pattern = 16'h0000;
    wait_slot(phase, stopped);
    strobe(2, u_spreader.cfn_of(2));
    wait_until(last_strobe_cycle + longint'(frame_cycles));
    strobe(3, u_spreader.cfn_of(3));
    u_spreader.ready_pattern = 16'hFFFF;
    u_spreader.ready_percent = 90;
    wait_cycles(20);
    if (u_spreader.cuts != 1) begin
      fail($sformatf("frame 2 was not cut by the strobe of frame 3 (%0d cuts seen)", u_spreader.cuts));
    end
    send_frames(4, 4);
    wait_slot(phase, stopped);
    check_status(32'h1 << STATUS_FRAME_CUT, "STATUS after a cut frame");

    // Frame 5 is complete when the strobe names CFN 6, whose message is held, so frame 5 is dropped
    wait_quiet();
    wait_cycles(3000);
    strobe(-1, u_spreader.cfn_of(6));
    wait_cycles(200);
    strobe(-1, u_spreader.cfn_of(5));
    wait_cycles(200);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after frame 5 was passed over");

    // Frame 6 is completed after its strobe and dropped, and frame 7 goes out
    u_mac.limit = u_mac.count;
    send_frames(7, 7);
    finish_frames(8 * frame_cycles);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after frame 6 was completed after its strobe");
  endtask

  // Register map, access rules and pass-through packets
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] channels [4];
    bit stopped;

    frame_cycles = 4000;
    open_case("registers");
    power_up();

    // Identity, reset values and unknown addresses
    u_ring.read_check(REG_ID, ID_VALUE, '1, "ID");
    check_cleared();
    u_ring.read_status(8'h05, RING_UNKNOWN, data);
    u_ring.read_status(8'h14, RING_UNKNOWN, data);
    u_ring.read_status(8'h23, RING_UNKNOWN, data);
    u_ring.read_status(8'hFF, RING_UNKNOWN, data);
    u_ring.write_status(8'h0F, 32'h1234_5678, RING_UNKNOWN);
    u_ring.write_status(8'h30, 32'h1, RING_UNKNOWN);
    pass_packets();

    // Written registers read back while disabled
    for (int channel = 0; channel < 4; channel++) begin
      data = 32'd170 << 17 | 32'(100 + channel) << 8 | 32'h6D;
      u_ring.write(REG_CHANNEL + 8'(channel), data);
      u_ring.read_check(REG_CHANNEL + 8'(channel), data, '1, "CHANNEL");
    end
    u_ring.write(REG_CTRL, 32'h0000_C8F6);
    u_ring.read_check(REG_CTRL, 32'h0000_C8F6, '1, "CTRL");

    // TFC entries through the index and the two halves
    u_ring.write(REG_TFC_INDEX, 32'd60);
    u_ring.write(REG_TFC_LOW, 32'hA5A5_1234);
    u_ring.write(REG_TFC_HIGH, 32'h5A5A_9876);
    u_ring.write(REG_TFC_INDEX, 32'd61);
    u_ring.write(REG_TFC_LOW, 32'h0F0F_F0F0);
    u_ring.write(REG_TFC_HIGH, 32'hC3C3_3C3C);
    u_ring.read_check(REG_TFC_INDEX, 32'd61, '1, "TFC_INDEX");
    u_ring.write(REG_TFC_INDEX, 32'd60);
    u_ring.read_check(REG_TFC_LOW, 32'hA5A5_1234, '1, "TFC entry 60 low");
    u_ring.read_check(REG_TFC_HIGH, 32'h5A5A_9876, '1, "TFC entry 60 high");
    u_ring.write(REG_TFC_INDEX, 32'd61);
    u_ring.read_check(REG_TFC_LOW, 32'h0F0F_F0F0, '1, "TFC entry 61 low");
    u_ring.read_check(REG_TFC_HIGH, 32'hC3C3_3C3C, '1, "TFC entry 61 high");

    // Configure the case with blocks in the fields of the two inactive channels, which must be ignored
    for (int line = 1; line <= ring_count; line++) begin
      if (ring_words[line][39:32] == REG_TFC_HIGH && ring_words[line][31:0] != 32'h0) begin
        fail("case registers must leave channels 2 and 3 inactive");
      end
    end
    spare_fields = 32'h1064_1064;
    configure(1'b1, -1);
    check_entry(0);
    check_entry(1);

    // Writes to CTRL and CHANNEL are refused while enabled
    ctrl = case_register(REG_CTRL);
    u_ring.write_status(REG_CHANNEL + 8'd1, 32'h0000_0101, RING_REJECTED);
    u_ring.read_check(REG_CHANNEL + 8'd1, case_register(REG_CHANNEL + 8'd1), '1, "CHANNEL 1 after a refused write");
    u_ring.write_status(REG_CTRL, ctrl ^ 32'h0000_0100, RING_REJECTED);
    u_ring.read_check(REG_CTRL, ctrl, '1, "CTRL after a refused write");

    // Refused writes change nothing, not even the held TFC_LOW
    for (int channel = 0; channel < 4; channel++) begin
      u_ring.read(REG_CHANNEL + 8'(channel), channels[channel]);
    end
    u_ring.write(REG_TFC_INDEX, 32'd60);
    u_ring.write(REG_TFC_LOW, 32'h1357_9BDF);
    for (int channel = 0; channel < 4; channel++) begin
      u_ring.write_status(REG_CHANNEL + 8'(channel), 32'h0000_0101 << channel, RING_REJECTED);
    end
    u_ring.write_status(REG_CTRL, ctrl ^ 32'h0000_0080, RING_REJECTED);
    u_ring.write_status(REG_ID, 32'h0BAD_0001, RING_REJECTED);
    u_ring.write_status(REG_FRAMES, 32'h0BAD_0002, RING_REJECTED);
    u_ring.write_status(REG_DRAIN, 32'h0BAD_0003, RING_REJECTED);
    u_ring.write(REG_TFC_HIGH, 32'h2468_ACE0);
    u_ring.read_check(REG_TFC_LOW, 32'h1357_9BDF, '1, "TFC entry 60 low after refused writes");
    u_ring.read_check(REG_TFC_HIGH, 32'h2468_ACE0, '1, "TFC entry 60 high after refused writes");
    for (int channel = 0; channel < 4; channel++) begin
      u_ring.read_check(REG_CHANNEL + 8'(channel), channels[channel], '1, "CHANNEL after refused writes");
    end
    u_ring.read_check(REG_CTRL, ctrl, '1, "CTRL read while enabled");
    u_ring.read_check(REG_ID, ID_VALUE, '1, "ID after a refused write");
    u_ring.read_check(REG_FRAMES, 32'h0, '1, "FRAMES after a refused write");
    u_ring.read_check(REG_DRAIN, 32'h0, '1, "DRAIN after a refused write");
    u_ring.write(REG_TFC_INDEX, 32'h0);
    last_strobe_cycle = cycle;

    set_traffic(90, 90, 90);
    start_agents();

    // Frames 0 and 1, then a strobe repeating the CFN of frame 1, which finds no frame
    send_frames(0, 1);
    wait_slot(phase, stopped);
    strobe(-1, u_spreader.cfn_of(1));
    wait_cycles(20);
    u_ring.read_check(REG_STATUS, 32'h1 << STATUS_FRAME_MISSED, 32'h7, "STATUS after a strobe with no frame");
    u_ring.write(REG_STATUS, 32'h0);
    u_ring.read_check(REG_STATUS, 32'h1 << STATUS_FRAME_MISSED, 32'h7, "STATUS after writing zero");
    u_ring.write(REG_STATUS, 32'h1 << STATUS_FRAME_MISSED);
    u_ring.read_check(REG_STATUS, 32'h0, 32'h7, "STATUS after writing one");
    send_frames(2, u_spreader.frame_count - 1);
    finish_frames(8 * frame_cycles);
    pass_packets();
    u_ring.read_check(REG_FRAMES, 32'(u_spreader.frame_count), '1, "FRAMES");

    // Clearing ENABLE is accepted, and the registers can then be written
    u_ring.write(REG_CTRL, ctrl & ~32'h1);
    wait_cycles(100);
    u_ring.read_check(REG_CTRL, ctrl & ~32'h1, '1, "CTRL after clearing ENABLE");
    mac_enabled = 1'b0;
    u_ring.write(REG_CHANNEL + 8'd1, 32'h0000_0101);
    u_ring.read_check(REG_CHANNEL + 8'd1, 32'h0000_0101, '1, "CHANNEL 1 written while disabled");
    check_status(32'h0, "STATUS at the end");
  endtask

  // Pulse the strobe for a frame that may be sent or dropped, and tell the spreader to accept either
  task automatic strobe_either(input int index, input logic [7:0] cfn);
    @(posedge clk);
    #(DRIVE_DELAY);
    u_spreader.arm_optional(index);
    frm_strobe = 1'b1;
    frm_cfn = cfn;
    strobes_sent = strobes_sent + 1;
    last_strobe_cycle = cycle;
    $display("[tb] strobe for cfn %0d (frame %0d of the case, may be missed) at %0.1f ns", cfn, index, $realtime);
    @(posedge clk);
    #(DRIVE_DELAY);
    frm_strobe = 1'b0;
  endtask

  // Release one message and wait until its last coded word has been taken. The case must send one code
  // block in each message.
  task automatic release_message(input int index, output longint unsigned done_cycle);
    int waited;

    u_mac.limit = u_mac.start_of(index + 1);
    waited = 0;
    while (u_encoder.rx_index < u_encoder.rx_count_of(index + 1)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("the message of frame cfn %0d did not pass through the encoder", u_spreader.cfn_of(index)));
      end
    end
    done_cycle = cycle;
  endtask

  // Wait until the spreader has taken a given number of whole frames
  task automatic wait_frames_done(input int count);
    int waited;

    waited = 0;
    while (u_spreader.frames_done < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("frame %0d of the run was not sent whole", count));
      end
    end
  endtask

  // Strobe a frame some cycles after its last coded word. Either it is sent whole and STATUS stays
  // clear, or nothing is sent, FRAME_MISSED is set and the frame never comes out at a later strobe.
  // A missed frame is given settle cycles from its last coded word to be completed and dropped.
  task automatic probe_frame(input int index, input int offset, input int settle, output bit sent);
    longint unsigned done_cycle;
    int skipped;
    int done;
    logic [7:0] cfn;

    cfn = u_spreader.cfn_of(index);
    skipped = u_spreader.skipped;
    done = u_spreader.frames_done;
    release_message(index, done_cycle);
    wait_until(done_cycle + longint'(offset));
    strobe_either(index, cfn);
    wait_cycles(10);
    sent = u_spreader.skipped == skipped;
    if (sent) begin
      wait_frames_done(done + 1);
      check_status(32'h0, $sformatf("STATUS after frame cfn %0d was sent", cfn));
    end else begin
      wait_until(done_cycle + longint'(settle));
      check_status(32'h1 << STATUS_FRAME_MISSED, $sformatf("STATUS after the strobe missed frame cfn %0d", cfn));

      // A strobe naming the late frame again must find it discarded
      strobe(-1, cfn);
      wait_cycles(20);
      check_status(32'h1 << STATUS_FRAME_MISSED, $sformatf("STATUS after a second strobe for late frame cfn %0d", cfn));
    end
    $display("[tb] strobe %0d cycles after the last coded word of frame cfn %0d: %s", offset, cfn,
             sent ? "sent" : "missed");
  endtask

  // Build a frame and let it wait well past its completion
  task automatic build_and_wait(input int index);
    longint unsigned done_cycle;

    release_message(index, done_cycle);
    wait_until(done_cycle + 3000);
  endtask

  // Strobes swept across the moment a frame is complete, then CFN comparisons around the wrap
  task automatic run_strobe_edge();
    int index;
    int lower;
    int upper;
    int middle;
    int edge_offset;
    int first_sent;
    int last_missed;
    bit sent;
    logic [7:0] cfn;

    frame_cycles = 4000;
    open_case("strobe_edge");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);
    u_mac.limit = 0;
    if (u_encoder.block_count() != u_spreader.frame_count) begin
      fail("case strobe_edge must send exactly one code block in each message");
    end
    start_agents();

    // Find the earliest strobe that sends the frame, assuming identical frames take identical time
    index = 0;
    probe_frame(index, 2048, 2048, sent);
    index = index + 1;
    if (!sent) begin
      fail($sformatf("frame cfn %0d not sent at a strobe 2048 cycles after its last coded word", u_spreader.cfn_of(0)));
    end
    probe_frame(index, 0, 2048, sent);
    index = index + 1;
    lower = 0;
    upper = sent ? 0 : 2048;
    while (upper - lower > 1) begin
      middle = (lower + upper) / 2;
      probe_frame(index, middle, upper + 100, sent);
      index = index + 1;
      if (sent) begin
        upper = middle;
      end else begin
        lower = middle;
      end
    end
    edge_offset = upper;
    $display("[tb] earliest strobe that sends a frame: %0d cycles after its last coded word", edge_offset);

    // Sweep one cycle at a time from 40 before to 40 after, then coarsely through the drain
    first_sent = -1;
    last_missed = -1;
    for (int offset = edge_offset - 40; offset <= edge_offset + 40; offset++) begin
      if (offset < 0) begin
        continue;
      end
      probe_frame(index, offset, edge_offset + 100, sent);
      index = index + 1;
      if (sent && first_sent < 0) begin
        first_sent = offset;
      end
      if (!sent) begin
        last_missed = offset;
      end
    end
    for (int offset = edge_offset - 200; offset < edge_offset - 40; offset += 16) begin
      if (offset >= 0) begin
        probe_frame(index, offset, edge_offset + 100, sent);
        index = index + 1;
      end
    end
    $display("[tb] fine sweep: first strobe that sent at %0d cycles, last that missed at %0d cycles", first_sent,
             last_missed);

    // Skip to the frames of the CFN checks
    if (index > 104) begin
      fail($sformatf("the sweep used %0d frames, more than the 104 the case holds for it", index));
    end
    u_mac.index = u_mac.start_of(104);
    u_encoder.skip_to(104);

    // A strobe naming an earlier CFN leaves the frame for its own strobe
    cfn = u_spreader.cfn_of(104);
    build_and_wait(104);
    strobe(-1, cfn - 8'd1);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe one CFN before the waiting frame");
    strobe(104, cfn);
    wait_frames_done(u_spreader.frames_done + 1);
    check_status(32'h0, "STATUS after the waiting frame went out at its own strobe");

    // A strobe 127 CFNs later drops the frame
    cfn = u_spreader.cfn_of(105);
    build_and_wait(105);
    strobe(-1, cfn + 8'd127);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe 127 CFNs after the waiting frame");
    strobe(-1, cfn);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after the strobe of a dropped frame");

    // A strobe 127 CFNs earlier leaves the frame waiting
    cfn = u_spreader.cfn_of(106);
    build_and_wait(106);
    strobe(-1, cfn + 8'd129);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe 127 CFNs before the waiting frame");
    strobe(106, cfn);
    wait_frames_done(u_spreader.frames_done + 1);
    check_status(32'h0, "STATUS after the waiting frame went out at its own strobe");

    // CFN 255 is dropped by a strobe for CFN 0
    if (u_spreader.cfn_of(107) != 8'd255) begin
      fail("case strobe_edge must place CFN 255 at frame 107");
    end
    build_and_wait(107);
    strobe(-1, 8'd0);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe for CFN 0 with CFN 255 waiting");
    strobe(-1, 8'd255);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after the strobe of dropped CFN 255");

    // CFN 0 waits through a strobe for CFN 255
    build_and_wait(108);
    strobe(-1, 8'd255);
    wait_cycles(20);
    check_status(32'h1 << STATUS_FRAME_MISSED, "STATUS after a strobe for CFN 255 with CFN 0 waiting");
    strobe(108, 8'd0);
    wait_frames_done(u_spreader.frames_done + 1);
    check_status(32'h0, "STATUS after CFN 0 went out at its own strobe");

    // The next frame goes out at its own strobe
    build_and_wait(109);
    strobe(109, u_spreader.cfn_of(109));
    wait_frames_done(u_spreader.frames_done + 1);
    check_status(32'h0, "STATUS after the last frame");
    u_ring.read_check(REG_FRAMES, 32'(u_spreader.frames_done), '1, "FRAMES after the strobe sweep");
  endtask

  // Core reset while the encoder holds a half-returned coded block and a whole code block behind it
  task automatic run_encbacklog();
    int hold_at;
    int waited;

    frame_cycles = 6000;
    open_case("encbacklog");
    power_up();
    configure(1'b1, -1);
    set_traffic(100, 100, 100);

    // Send the first message only, and stop the return of its first coded block half way
    u_mac.limit = u_mac.start_of(1);
    hold_at = u_encoder.rx_count_of(1) / 2;
    u_encoder.rx_hold_at = hold_at;
    u_encoder.keep_backlog = 1'b1;
    start_agents();

    waited = 0;
    while (!(u_encoder.tx_blocks == 2 && u_encoder.rx_index == hold_at && !enc_tx_valid)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail("the block never sent both code blocks of the first message while the first came back");
      end
    end
    wait_cycles(10);
    $display("[tb] encoder holds coded block 0 after word %0d and all of code block 1", hold_at);

    // Offer no MAC word through the reset, because the next message is not the first of the case
    u_mac.limit = 0;
    core_reset_start();
    u_encoder.rx_hold_at = -1;
    u_encoder.hold_backlog = 1'b1;
    wait_cycles(20);
    core_reset_end();

    // The next message starts with a block of the same tag as the one still held
    u_mac.index = u_mac.start_of(1);
    u_mac.limit = u_mac.count;
    u_encoder.skip_to(2);

    // Let the block take the rest of the cut coded block
    waited = 0;
    while (!u_encoder.backlog_waiting()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4000) begin
        fail("the block did not take the rest of the cut coded block after the reset");
      end
    end
    check_cleared();
    configure(1'b1, -1);

    // Return the whole block from before the reset once the block has taken the next header, or has
    // waited long enough without taking it
    waited = 0;
    while (u_mac.headers == 0 && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    $display("[tb] coded block 1 from before the reset returned %0s", u_mac.headers == 0 ? "with no header taken yet" :
             "after the next header was taken");
    u_encoder.hold_backlog = 1'b0;

    // Let the block take every word that the encoder still returns, up to the marker
    waited = 0;
    while (!u_encoder.settled()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4000) begin
        fail($sformatf("the block did not take the %0d coded words left from before the reset and the marker",
                       u_encoder.stale_words));
      end
    end
    set_traffic(80, 80, 80);
    send_frames(1, u_spreader.frame_count - 1);
    finish_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after the frames that follow the reset");
  endtask

  // Low and high words of a TFC entry of the case
  task automatic entry_words(input int entry, output logic [31:0] low, output logic [31:0] high);
    for (int line = 1; line <= ring_count - 2; line++) begin
      if (ring_words[line][39:32] == REG_TFC_INDEX && int'(ring_words[line][31:0]) == entry) begin
        low = ring_words[line + 1][31:0];
        high = ring_words[line + 2][31:0];
        return;
      end
    end
    fail($sformatf("TFC entry %0d is not in ring.hex", entry));
  endtask

  // Wait until the block has taken a number of MAC headers
  task automatic wait_headers(input int count);
    int waited;

    waited = 0;
    while (u_mac.headers < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 40000) begin
        fail($sformatf("MAC header %0d was not taken", count - 1));
      end
    end
  endtask

  // Configuration changes while frames run: refused writes, a TFC entry rewritten during each build, and
  // ENABLE cleared in the middle of an 80 ms TTI, followed by a new TTI setting
  task automatic run_reconfig();
    int delays [11] = '{0, 40, 80, 130, 200, 280, 370, 470, 600, 750, 950};
    int tfci [$];
    int optional_from;
    int phase_one_frames;
    int frame_total;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ctrl;
    logic [31:0] channel0;
    logic [31:0] channel1;
    logic [31:0] data;
    logic [7:0] last_cfn;
    longint unsigned accepted;

    frame_cycles = 4000;
    open_case("reconfig");
    power_up();

    // Every header names entry 0, which is rewritten with the content that the model gives each frame
    for (int message = 0; message < u_spreader.frame_count; message++) begin
      tfci.push_back(int'(u_mac.words[u_mac.start_of(message) + 1][5:0]));
      u_mac.words[u_mac.start_of(message) + 1][5:0] = 6'd0;
    end
    if (tfci[0] != 0) begin
      fail("case reconfig must start with TFCI 0");
    end
    configure(1'b1, -1);
    ctrl = case_register(REG_CTRL);
    channel0 = case_register(REG_CHANNEL);
    channel1 = case_register(REG_CHANNEL + 8'd1);
    set_traffic(80, 80, 80);
    u_mac.limit = 0;
    start_agents();

    // Strobe every frame, and accept either outcome for frames strobed after ENABLE is cleared
    optional_from = u_spreader.frame_count;
    fork
      begin
        int my_phase;
        bit stopped;

        my_phase = phase;
        senders = senders + 1;
        for (int k = 0; k < u_spreader.frame_count; k++) begin
          wait_slot(my_phase, stopped);
          if (stopped) begin
            break;
          end
          if (k >= optional_from) begin
            strobe_either(k, u_spreader.cfn_of(k));
          end else begin
            strobe(k, u_spreader.cfn_of(k));
          end
        end
        senders = senders - 1;
      end
    join_none

    for (int k = 0; k < u_spreader.frame_count - 1; k++) begin
      // Hold the next frame's content in TFC_LOW, then release message k
      entry_words(tfci[k + 1], low, high);
      u_ring.write(REG_TFC_INDEX, 32'h0);
      u_ring.write(REG_TFC_LOW, low);
      u_mac.limit = u_mac.start_of(k + 1);
      wait_headers(k + 1);
      accepted = cycle;

      // Rewrite entry 0 while frame k is built
      wait_until(accepted + longint'(delays[k]));
      u_ring.write(REG_TFC_HIGH, high);
      $display("[tb] entry 0 rewritten from %0d cycles after the header of cfn %0d", delays[k], u_spreader.cfn_of(k));

      // Writes that would swap the RM of the two channels, or shorten the TTI, are refused
      if (k == 3) begin
        u_ring.write_status(REG_CHANNEL, {channel0[31:17], channel1[16:8], channel0[7:0]}, RING_REJECTED);
        u_ring.write_status(REG_CHANNEL + 8'd1, {channel1[31:17], channel0[16:8], channel1[7:0]}, RING_REJECTED);
        u_ring.write_status(REG_CHANNEL, channel0 & ~32'h3, RING_REJECTED);
        u_ring.write_status(REG_CTRL, ctrl ^ 32'h0000_0100, RING_REJECTED);
        u_ring.read_check(REG_CHANNEL, channel0, '1, "CHANNEL 0 after refused writes in mid-TTI");
        u_ring.read_check(REG_CHANNEL + 8'd1, channel1, '1, "CHANNEL 1 after refused writes in mid-TTI");
        u_ring.read_check(REG_CTRL, ctrl, '1, "CTRL after a refused write in mid-TTI");
      end
    end

    // Clear ENABLE while the last frame of the case, in the middle of an 80 ms TTI, is built
    u_mac.limit = u_mac.count;
    wait_headers(u_spreader.frame_count);
    wait_cycles(30);
    optional_from = strobes_sent;
    $display("[tb] ENABLE cleared while cfn %0d is built, frames from cfn %0d on may be sent or not",
             u_spreader.cfn_of(u_spreader.frame_count - 1), u_spreader.cfn_of(optional_from));
    u_ring.write(REG_CTRL, ctrl & ~32'h1);
    data = 32'h1;
    for (int poll = 0; poll < 100 && data[0]; poll++) begin
      u_ring.read(REG_CTRL, data);
    end
    if (data != (ctrl & ~32'h1)) begin
      fail($sformatf("CTRL reads %08h after ENABLE was cleared, expected %08h", data, ctrl & ~32'h1));
    end
    mac_enabled = 1'b0;

    // Let the remaining strobes pass and count what was sent
    finish_frames(20 * frame_cycles);
    phase_one_frames = u_spreader.frames_done;
    $display("[tb] %0d of %0d frames strobed after ENABLE was cleared were not sent", u_spreader.skipped,
             u_spreader.frame_count - optional_from);
    u_ring.read_check(REG_FRAMES, 32'(phase_one_frames), '1, "FRAMES after ENABLE was cleared");
    u_ring.read(REG_STATUS, data);
    $display("[tb] STATUS reads %08h after the strobes while disabled", data);
    u_ring.write(REG_STATUS, 32'h7);

    // The 80 ms channel becomes a 10 ms channel, and the block runs again from the next CFN
    last_cfn = u_spreader.cfn_of(u_spreader.frame_count - 1);
    open_case("reconfig_10ms");
    if (u_spreader.cfn_of(0) != last_cfn + 8'd1) begin
      fail("case reconfig_10ms must go on from the last CFN of case reconfig");
    end
    configure(1'b1, -1);
    set_traffic(80, 80, 80);
    start_agents();
    run_frames(8 * frame_cycles);
    check_status(32'h0, "STATUS after the frames on the new TTI setting");
    frame_total = phase_one_frames + u_spreader.frame_count;
    u_ring.read_check(REG_FRAMES, 32'(frame_total), '1, "FRAMES after the frames on the new TTI setting");
  endtask

  // Stop the agents and forget the state of the run before, so that the next run starts from power-up
  task automatic next_run();
    u_mac.running = 1'b0;
    u_encoder.running = 1'b0;
    u_spreader.running = 1'b0;
    wait_cycles(20);
    phase = phase + 1;
    reset_checks = 1'b0;
    u_ring.checking = 1'b0;
    u_mac.checking = 1'b0;
    u_encoder.checking = 1'b0;
    u_spreader.checking = 1'b0;
    mac_enabled = 1'b0;
    quiet_inputs = 1'b0;
    strobes_sent = 0;
    spare_fields = '0;
    u_mac.fixed_gap = 0;
    u_mac.corrupt_index = -1;
    u_encoder.rx_hold_at = -1;
    u_encoder.keep_backlog = 1'b0;
    u_encoder.hold_backlog = 1'b0;
    u_encoder.stale.delete();
    u_encoder.stale_words = 0;
    u_ring.transfers = 0;
    wait_cycles(20);
  endtask

  // Split the run list, names separated by commas
  function automatic void split_runs(input string list, ref string names [$]);
    int first;

    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        if (position > first) begin
          names.push_back(list.substr(first, position - 1));
        end
        first = position + 1;
      end
    end
  endfunction

  // Pick the runs and make them one after the other
  initial begin
    string names [$];

    void'($value$plusargs("test=%s", run_list));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("inject_error=%d", inject_error));
    split_runs(run_list, names);
    if (names.size() == 0) begin
      fail("no run given with +test=NAME");
    end

    foreach (names[index]) begin
      test = names[index];
      if (index > 0) begin
        next_run();
      end
      run_start = $realtime;
      $display("[tb] run %s, clock period %0.3f ns", test, period_ns);
      pick_run();
      $display("[tb] run %s finished at %0.1f ns", test, $realtime);
    end

    wait_cycles(10);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Start each sequence in a process of its own. Verilator inlines every task into the process that
  // calls it, and direct calls made the dispatcher one C++ function that took g++ over 13 minutes.
  task automatic pick_run();
    case (test)
      "workload":     fork run_workload(); join
      "sf":           fork run_plain("sf", 4000, 80); join
      "tti":          fork run_plain("tti", 4000, 80); join
      "turbo":        fork run_plain("turbo", 5000, 80); join
      "boundary":     fork run_plain("boundary", 4000, 80); join
      "tfci":         fork run_tfci(); join
      "backpressure": fork run_backpressure(); join
      "resets":       fork run_resets(); join
      "encreset":     fork run_encreset(); join
      "bist":         fork run_bist(); join
      "late":         fork run_late(); join
      "registers":    fork run_registers(); join
      "narrow":       fork run_plain("narrow", 1500, 80); join
      "strobe_edge":  fork run_strobe_edge(); join
      "encbacklog":   fork run_encbacklog(); join
      "reconfig":     fork run_reconfig(); join
      default:        fail($sformatf("unknown run '%s'", test));
    endcase
  endtask

endmodule
