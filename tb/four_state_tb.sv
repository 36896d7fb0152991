// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int FACES = 6;
  localparam int RESET_CYCLES = 16;
  localparam int FACE_SIZE = 16;
  localparam int FRAME_BEATS = FACE_SIZE * FACE_SIZE / 4;
  localparam int DEPTH_BEATS = (FACE_SIZE - 4) * (FACE_SIZE - 4) / 4;
  localparam int WAIT_LIMIT = 2000;
  localparam real CLK_PERIOD_NS = 1.111;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Packets
  localparam logic [63:0] WRITE_SIZE = {8'h01, 20'd0, 4'd0, 32'(FACE_SIZE)};
  localparam logic [63:0] WRITE_P1 = {8'h01, 20'd0, 4'd1, 32'd10};
  localparam logic [63:0] WRITE_P2 = {8'h01, 20'd0, 4'd2, 32'd60};
  localparam logic [63:0] START = {8'h02, 56'd0};

  // Ports
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [63:0] in_data [FACES];
  logic [FACES-1:0] in_valid = '0;
  logic [FACES-1:0] in_ready;
  logic [63:0] out_data [FACES];
  logic [FACES-1:0] out_valid;
  logic flag_done;
  logic flag_busy;
  logic [1:0] flag_error;

  sgm_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data_0(in_data[0]),
    .in_valid_0(in_valid[0]),
    .in_ready_0(in_ready[0]),
    .in_data_1(in_data[1]),
    .in_valid_1(in_valid[1]),
    .in_ready_1(in_ready[1]),
    .in_data_2(in_data[2]),
    .in_valid_2(in_valid[2]),
    .in_ready_2(in_ready[2]),
    .in_data_3(in_data[3]),
    .in_valid_3(in_valid[3]),
    .in_ready_3(in_ready[3]),
    .in_data_4(in_data[4]),
    .in_valid_4(in_valid[4]),
    .in_ready_4(in_ready[4]),
    .in_data_5(in_data[5]),
    .in_valid_5(in_valid[5]),
    .in_ready_5(in_ready[5]),
    .out_data_0(out_data[0]),
    .out_valid_0(out_valid[0]),
    .out_data_1(out_data[1]),
    .out_valid_1(out_valid[1]),
    .out_data_2(out_data[2]),
    .out_valid_2(out_valid[2]),
    .out_data_3(out_data[3]),
    .out_valid_3(out_valid[3]),
    .out_data_4(out_data[4]),
    .out_valid_4(out_valid[4]),
    .out_data_5(out_data[5]),
    .out_valid_5(out_valid[5]),
    .flag_done(flag_done),
    .flag_busy(flag_busy),
    .flag_error(flag_error)
  );

  // Clocks
  localparam real CLK_HIGH_NS = 0.555;

  initial begin
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Results of the running section
  string section = "";
  bit released = 1'b0;
  int release_cycle = 0;
  bit control_failed;
  string control_failure;
  bit depth_failed;
  string depth_failure;
  int depth_beats [FACES];
  int passed = 0;
  int failed = 0;

  task automatic report(input string check, input bit ok, input string detail);
    if (ok)
      passed++;
    else
      failed++;
    $display("%s %s %s: %s", ok ? "PASS" : "FAIL", section, check, detail);
  endtask

  // Scan outputs of the partitions
  // The constraints of mode func declare the paths through them false, because each is held low while test_mode is low.
  logic [7:0] face_scan_out [FACES];

  assign face_scan_out[0] = dut.u_face0.scan_out;
  assign face_scan_out[1] = dut.u_face1.scan_out;
  assign face_scan_out[2] = dut.u_face2.scan_out;
  assign face_scan_out[3] = dut.u_face3.scan_out;
  assign face_scan_out[4] = dut.u_face4.scan_out;
  assign face_scan_out[5] = dut.u_face5.scan_out;

  // Name the first unknown control output, or a partition scan output that is not held low
  function automatic string unknown_control();
    for (int n = 0; n < FACES; n++) begin
      if ($isunknown(in_ready[n]))
        return $sformatf("in_ready_%0d = %b", n, in_ready[n]);
    end
    for (int n = 0; n < FACES; n++) begin
      if ($isunknown(out_valid[n]))
        return $sformatf("out_valid_%0d = %b", n, out_valid[n]);
    end
    if ($isunknown(flag_done))
      return $sformatf("flag_done = %b", flag_done);
    if ($isunknown(flag_busy))
      return $sformatf("flag_busy = %b", flag_busy);
    if ($isunknown(flag_error))
      return $sformatf("flag_error = %b", flag_error);
    if ($isunknown(scan_out))
      return $sformatf("scan_out = %b", scan_out);
    for (int n = 0; n < FACES; n++) begin
      if (test_mode === 1'b0 && face_scan_out[n] !== 8'h00)
        return $sformatf("u_face%0d scan_out = %b while test_mode is low", n, face_scan_out[n]);
    end
    return "";
  endfunction

  // Check the outputs at every falling edge after the first release
  always @(negedge clk) begin
    string name;

    if (released && cycle > release_cycle) begin
      name = unknown_control();
      if (name != "" && !control_failed) begin
        control_failed = 1'b1;
        control_failure = $sformatf("%s at cycle %0d, %0d after the last release", name, cycle,
                                    cycle - release_cycle);
        $display("four_state: %s: unknown control output %s", section, control_failure);
      end
      for (int n = 0; n < FACES; n++) begin
        if (out_valid[n] === 1'b1) begin
          if ($isunknown(out_data[n]) && !depth_failed) begin
            depth_failed = 1'b1;
            depth_failure = $sformatf("out_data_%0d = %h in depth beat %0d at cycle %0d, %0d after the last release",
                                      n, out_data[n], depth_beats[n], cycle, cycle - release_cycle);
            $display("four_state: %s: unknown depth bit, %s", section, depth_failure);
          end
          depth_beats[n]++;
        end
      end
    end
  end

  // Start a section
  task automatic begin_section(input string name);
    section = name;
    control_failed = 1'b0;
    control_failure = "";
    depth_failed = 1'b0;
    depth_failure = "";
    $display("four_state: %s: started at cycle %0d", section, cycle);
  endtask

  // Hold rst_n low for the minimum reset, from a falling edge
  task automatic apply_reset();
    rst_n = 1'b0;
    in_valid = '0;
    $display("four_state: %s: rst_n low at cycle %0d for %0d cycles", section, cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    released = 1'b1;
    for (int n = 0; n < FACES; n++) begin
      depth_beats[n] = 0;
    end
  endtask

  // Wait for the transfer on the given faces, from a falling edge with the valids set
  task automatic wait_transfer(input logic [FACES-1:0] faces, output bit taken);
    int waited = 0;

    while ((in_ready & faces) !== faces && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    taken = waited < WAIT_LIMIT;
    @(negedge clk);
  endtask

  // Send one packet on face 0
  task automatic send_packet(input logic [63:0] packet, output bit taken);
    in_data[0] = packet;
    in_valid[0] = 1'b1;
    wait_transfer(6'b000001, taken);
    in_valid[0] = 1'b0;
    if (!taken)
      $display("four_state: %s: packet %h not taken in %0d cycles", section, packet, WAIT_LIMIT);
  endtask

  // Configure S = 16 and start a frame
  task automatic start_frame(output bit ok);
    bit taken;

    ok = 1'b1;
    send_packet(WRITE_SIZE, taken);
    ok &= taken;
    send_packet(WRITE_P1, taken);
    ok &= taken;
    send_packet(WRITE_P2, taken);
    ok &= taken;
    send_packet(START, taken);
    ok &= taken;
    if (ok)
      $display("four_state: %s: frame started at cycle %0d", section, cycle);
  endtask

  // Known pixel data, different on every face and beat
  function automatic logic [63:0] pixel_beat(input int face, input int beat);
    return 64'(beat + 1) * 64'h9E37_79B9_7F4A_7C15 + 64'(face + 1) * 64'hD1B5_4A32_D192_ED03;
  endfunction

  // Send beats first to last on all faces, valids held high
  task automatic send_beats(input int first, input int last, output bit ok);
    bit taken;

    ok = 1'b1;
    for (int beat = first; beat <= last && ok; beat++) begin
      for (int n = 0; n < FACES; n++) begin
        in_data[n] = pixel_beat(n, beat);
      end
      in_valid = '1;
      wait_transfer('1, taken);
      ok = taken;
    end
    if (!ok)
      $display("four_state: %s: beat not taken in %0d cycles", section, WAIT_LIMIT);
  endtask

  // Send a whole frame and wait for flag_done
  task automatic run_frame();
    bit ok;
    int waited = 0;
    string beats = "";
    string done_state;

    start_frame(ok);
    if (ok)
      send_beats(0, FRAME_BEATS - 1, ok);
    in_valid = '0;
    if (ok) begin
      while (flag_done !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      ok = flag_done === 1'b1;
    end
    for (int n = 0; n < FACES; n++) begin
      beats = {beats, $sformatf(" %0d", depth_beats[n])};
      ok &= depth_beats[n] == DEPTH_BEATS;
    end
    $display("four_state: %s: frame ended at cycle %0d", section, cycle);

    if (!control_failed)
      control_failure = $sformatf("none unknown in %0d cycles after the release", cycle - release_cycle);
    report("controls", !control_failed, control_failure);
    if (!depth_failed)
      depth_failure = $sformatf("no unknown bit in %0d depth beats", DEPTH_BEATS * FACES);
    report("depth", !depth_failed, depth_failure);
    if (flag_done === 1'b1)
      done_state = "high";
    else
      done_state = $sformatf("%b", flag_done);
    report("frame", ok, $sformatf("flag_done %s, depth beats by face%s, %0d expected", done_state, beats,
                                  DEPTH_BEATS));
  endtask

  // Sequence
  // Each mid-frame reset falls offset cycles after an input transfer, and the offsets 8 to 11 meet the four
  // pixel phases, because beats are taken only in the pixel phase of the first beat.
  initial begin
    bit ok;
    int abandon_beat;
    int offset;

    for (int n = 0; n < FACES; n++) begin
      in_data[n] = '0;
    end
    $display("four_state: clk %0.3f ns, scan_clk %0.1f ns, reset %0d cycles, S = %0d", CLK_PERIOD_NS,
             SCAN_PERIOD_NS, RESET_CYCLES, FACE_SIZE);

    // Power-up with every register and SRAM word unknown
    @(negedge clk);
    begin_section("power_up");
    apply_reset();
    run_frame();

    // Reset in each pixel phase
    for (int phase = 0; phase < 4; phase++) begin
      abandon_beat = 20 + 2 * phase;
      offset = 8 + phase;
      begin_section($sformatf("phase_%0d", phase));
      start_frame(ok);
      if (ok)
        send_beats(0, abandon_beat, ok);
      for (int n = 0; n < FACES; n++) begin
        in_data[n] = pixel_beat(n, abandon_beat + 1);
      end
      repeat (offset) @(negedge clk);
      $display("four_state: %s: reset %0d cycles after the transfer of beat %0d", section, offset, abandon_beat);
      apply_reset();
      run_frame();
    end

    $display("four_state: %0d checks passed, %0d failed, %0d cycles", passed, failed, cycle);
    $finish;
  end

endmodule
