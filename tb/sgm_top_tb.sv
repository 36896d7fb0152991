// Onshore-SGM top-level testbench

`timescale 1ns / 1ps

module sgm_top_tb;

  localparam int FACES = 6;
  localparam int CASE_LINES = 1 << 17;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BEATS = 256 * 256 / 4;
  localparam int RESET_CYCLES = 16;
  localparam int BEAT_CYCLES = 16;
  localparam int MAX_LATENCY = 40;
  localparam int FULL_SIZE = 256;

  // Allowances
  // The interface gives an exact cycle for each of these responses, but the bench only requires it within the
  // allowance, so a response in another cycle inside the allowance passes.
  localparam int READY_AFTER_RESET = 8;
  localparam int QUIET_IN_RESET = 8;
  localparam int BUSY_AFTER_START = 4;
  localparam int HALT_AFTER_ERROR = 4;
  localparam int HALT_WATCH = 2000;

  // Exact cycle of the interface (the Onshore-SGM interface, section Frame protocol)
  // flag_busy falls, flag_done rises and in_ready_0 rises in the seventh cycle after the last depth beat.
  localparam int READY_AFTER_LAST_OUT = 7;

  // Case file kinds
  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_PACKET = 8'h01;
  localparam logic [7:0] KIND_BEAT = 8'h02;
  localparam logic [7:0] KIND_FRAME_END = 8'h03;
  localparam logic [7:0] KIND_RESET = 8'h04;
  localparam logic [7:0] KIND_ABANDON = 8'h05;

  // Packet codes and registers
  localparam logic [7:0] CODE_WRITE = 8'h01;
  localparam logic [7:0] CODE_START = 8'h02;
  localparam int ADDRESS_SIZE = 0;
  localparam int ADDRESS_P1 = 1;
  localparam int ADDRESS_P2 = 2;

  typedef enum int {
    RESET_FIRST,
    RESET_ABANDON,
    RESET_BETWEEN
  } reset_kind_t;

  typedef enum int {
    STATE_START,
    STATE_RESET,
    STATE_PACKETS,
    STATE_FRAME,
    STATE_DRAIN,
    STATE_HALT
  } state_t;

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 1.111;
  bit hold_first_beat = 1'b1;
  bit use_stalls = 1'b0;
  bit offer_in_reset = 1'b0;
  bit expect_halt = 1'b0;
  int tail_cycles = 200;

  // Ports
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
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
  // In the scan_clock run clk stays low and every register runs from scan_clk
  // through the clock mux, so the bench steps on scan_clk instead.
  localparam real SCAN_PERIOD_NS = 10.0;
  bit scan_clock = 1'b0;
  real bench_period_ns = 1.111;
  logic bench_clk;

  assign bench_clk = scan_clock ? scan_clk : clk;

  initial begin
    string name;
    real high_ns;

    if ($value$plusargs("test=%s", name) && name == "scan_clock") begin
      scan_clock = 1'b1;
      test_mode = 1'b1;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_period_ns = scan_clock ? SCAN_PERIOD_NS : period_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    while (!scan_clock) begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // Cycle count and input sampling
  // The bench drives inputs and reads outputs only at the falling edge, so
  // the rising edge sees stable values in RTL and in zero-delay netlists.
  int cycle = 0;
  logic [FACES-1:0] valid_seen = '0;
  logic [63:0] packet_seen = '0;

  always @(posedge bench_clk) begin
    cycle <= cycle + 1;
    valid_seen <= in_valid;
    packet_seen <= in_data[0];
  end

  // Case files
  logic [391:0] stimulus [CASE_LINES];
  logic [391:0] expected [CASE_LINES];
  int stimulus_lines = 0;

  function automatic logic [7:0] kind_of(input logic [391:0] line);
    return line[391:384];
  endfunction

  // Failure and random numbers
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endfunction

  // One xorshift stream a face, and one for resets
  localparam int RESET_STREAM = FACES;
  int unsigned random_state [FACES + 1];

  function automatic int unsigned draw(input int stream);
    int unsigned value = random_state[stream];

    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  // Port model
  state_t state = STATE_START;
  logic [8:0] size_register = 9'd256;
  logic [7:0] p1_register = 8'd8;
  logic [7:0] p2_register = 8'd32;
  logic [1:0] error_expected = 2'b00;
  bit done_expected = 1'b0;
  logic [FACES-1:0] ready_last = '0;
  int reset_cycle = 0;
  int release_cycle = 0;
  int first_ready_cycle = 0;
  int packets_since_reset = 0;
  int start_cycle = 0;
  int halt_cycle = 0;
  int halts = 0;
  int discarded_beats = 0;
  int ready_again_cycle = -1;
  int size_changes_at_once = 0;
  int frame_count = 0;
  int frame_size [MAX_FRAMES];
  int frame_first_in [MAX_FRAMES];
  int frame_last_out [MAX_FRAMES];
  int frame_beats = 0;
  int beats_in = 0;
  int input_cycle [MAX_BEATS];

  // Depth monitors
  int expect_line [FACES];
  int out_frame [FACES];
  int out_row [FACES];
  int out_column [FACES];
  int out_count [FACES];
  logic [63:0] out_last [FACES];
  int faces_finished [MAX_FRAMES];
  int latency_cycles = -1;

  // Resets after the first
  // The abandoned frame of a case is sent six times: a reset in each pixel
  // phase in its third quarter, one in its first rows and one after its last
  // beat, while the last depth beats and seam costs are still on their way.
  localparam int FRAME_RESETS = 6;
  int resets_in_frame = 0;
  int resets_between = 0;
  reset_kind_t reset_kind = RESET_ABANDON;
  bit reset_armed = 1'b0;
  int reset_line = -1;
  int reset_offset = 0;
  int reset_due = 0;
  real reset_fraction = 0.0;
  int resume_line = 0;
  bit abandon_again = 1'b0;
  bit [3:0] phases_covered = 4'b0000;

  // Drivers
  int drivers_active = 0;
  int drivers_at_reset = 0;
  bit abort_streams = 1'b0;
  int face_line [FACES];

  // Progress lines stop at the first failure
  function automatic void note(input string text);
    if (!failed)
      $display("%s", text);
  endfunction

  // Flag checks
  function automatic void check_flags(input bit busy, input bit done, input logic [1:0] error, input string where);
    if (flag_busy !== busy || flag_done !== done || flag_error !== error)
      fail($sformatf("%s: flag_busy %b flag_done %b flag_error %b, expected %b %b %b",
                     where, flag_busy, flag_done, flag_error, busy, done, error));
  endfunction

  function automatic bit frame_complete(input int frame);
    return faces_finished[frame] == FACES;
  endfunction

  // Packet decoding
  function automatic bit size_is_legal(input logic [8:0] size);
    return size >= 16 && size <= 256 && size[1:0] == 2'b00;
  endfunction

  function automatic void enter_halt(input int error_bit, input string reason);
    error_expected[error_bit] = 1'b1;
    state = STATE_HALT;
    halt_cycle = cycle;
    halts++;
    note($sformatf("cycle %0d: %s, halt state from here on", cycle, reason));
  endfunction

  function automatic void start_frame();
    if (frame_count == MAX_FRAMES)
      fail("too many frames");
    frame_size[frame_count] = int'(size_register);
    frame_beats = int'(size_register) * int'(size_register) / 4;
    faces_finished[frame_count] = 0;
    frame_count++;
    beats_in = 0;
    start_cycle = cycle;
    state = STATE_FRAME;
    note($sformatf("cycle %0d: frame %0d started (S = %0d, P1 = %0d, P2 = %0d)",
                   cycle, frame_count - 1, size_register, p1_register, p2_register));
  endfunction

  function automatic void decode_packet(input logic [63:0] packet);
    logic [7:0] code = packet[63:56];
    logic [3:0] address = packet[35:32];
    logic [31:0] data = packet[31:0];
    bit fits;

    case (int'(address))
      ADDRESS_SIZE: fits = data[31:9] == '0;
      ADDRESS_P1, ADDRESS_P2: fits = data[31:8] == '0;
      default: fits = 1'b0;
    endcase

    if (code == CODE_WRITE && packet[55:36] == '0 && fits) begin
      note($sformatf("cycle %0d: packet writes register %0d with %0d", cycle, address, data));
      if (int'(address) == ADDRESS_SIZE && data[8:0] != size_register && cycle == ready_again_cycle) begin
        size_changes_at_once++;
        note($sformatf("cycle %0d: S changed from %0d to %0d in the first cycle face 0 was ready after a frame",
                       cycle, size_register, data[8:0]));
      end
      case (int'(address))
        ADDRESS_SIZE: size_register = data[8:0];
        ADDRESS_P1: p1_register = data[7:0];
        default: p2_register = data[7:0];
      endcase
    end else if (code == CODE_START && packet[55:0] == '0) begin
      if (size_is_legal(size_register))
        start_frame();
      else
        enter_halt(1, $sformatf("start packet with S = %0d", size_register));
    end else begin
      enter_halt(0, $sformatf("malformed packet %016h", packet));
    end
  endfunction

  // Input port checks, one call a cycle
  function automatic void observe_reset();
    if (!rst_n) begin
      if (in_ready != '0)
        fail($sformatf("in_ready %b high while rst_n is low", in_ready));
      if (cycle >= reset_cycle + QUIET_IN_RESET)
        check_flags(1'b0, 1'b0, 2'b00, "reset");
      return;
    end

    check_flags(1'b0, 1'b0, 2'b00, "after reset");
    if (in_ready[FACES-1:1] != '0)
      fail($sformatf("in_ready %b high on faces 1 to 5 after reset", in_ready));
    if (in_ready[0]) begin
      first_ready_cycle = cycle + 1;
      packets_since_reset = 0;
      state = STATE_PACKETS;
      note($sformatf("cycle %0d: in_ready_0 high %0d cycles after rst_n rose", cycle + 1, cycle + 1 - release_cycle));
    end else if (cycle + 1 - release_cycle >= READY_AFTER_RESET) begin
      fail($sformatf("in_ready_0 still low %0d cycles after rst_n rose", READY_AFTER_RESET));
    end
  endfunction

  function automatic void observe_packets(input logic [FACES-1:0] taken);
    if (taken[FACES-1:1] != '0)
      fail($sformatf("beat taken on faces %b between frames", taken));
    if (!taken[0] && in_ready[FACES-1:1] != '0)
      fail($sformatf("in_ready %b high on faces 1 to 5 between frames", in_ready));
    if (!taken[0]) begin
      check_flags(1'b0, done_expected, 2'b00, "between frames");
      return;
    end

    if (offer_in_reset && packets_since_reset == 0 && cycle != first_ready_cycle)
      fail($sformatf("first packet taken in cycle %0d, in_ready_0 was first high in cycle %0d",
                     cycle, first_ready_cycle));
    packets_since_reset++;
    decode_packet(packet_seen);
    if (state != STATE_HALT && in_ready != '0)
      fail($sformatf("in_ready %b high in the cycle after a packet", in_ready));
  endfunction

  function automatic void observe_frame(input logic [FACES-1:0] taken);
    int frame = frame_count - 1;
    int gap;

    if (cycle >= start_cycle + BUSY_AFTER_START)
      check_flags(1'b1, 1'b0, 2'b00, $sformatf("frame %0d", frame));
    if (in_ready != '0 && in_ready != '1)
      fail($sformatf("in_ready %b differs between faces in frame %0d", in_ready, frame));
    if (in_ready == '1 && valid_seen != '1)
      fail($sformatf("in_ready rose after a cycle with in_valid %b", valid_seen));
    if (taken == '0)
      return;
    if (taken != '1)
      fail($sformatf("beat taken on faces %b only", taken));

    if (beats_in == 0) begin
      frame_first_in[frame] = cycle;
    end else begin
      gap = cycle - input_cycle[beats_in - 1];
      if (gap < BEAT_CYCLES)
        fail($sformatf("beat %0d taken %0d cycles after the previous one", beats_in, gap));
      if ((cycle - frame_first_in[frame]) % 4 != 0)
        fail($sformatf("beat %0d taken in another pixel phase than the first beat", beats_in));
      if (!use_stalls && gap > BEAT_CYCLES)
        fail($sformatf("idle slot: beat %0d taken %0d cycles after the previous one", beats_in, gap));
    end
    input_cycle[beats_in] = cycle;
    beats_in++;

    if (beats_in < frame_beats && beats_in % 4096 == 0)
      note($sformatf("cycle %0d: frame %0d, %0d of %0d beats taken", cycle, frame, beats_in, frame_beats));
    if (beats_in == frame_beats) begin
      note($sformatf("cycle %0d: frame %0d, all %0d beats taken in %0d cycles", cycle, frame, beats_in,
                     cycle - frame_first_in[frame] + 1));
      state = STATE_DRAIN;
    end
  endfunction

  function automatic void observe_drain();
    int frame = frame_count - 1;
    int since;

    if (in_ready[FACES-1:1] != '0)
      fail($sformatf("in_ready %b high on faces 1 to 5 after the last beat", in_ready));
    if (!frame_complete(frame)) begin
      check_flags(1'b1, 1'b0, 2'b00, $sformatf("frame %0d before its last depth beat", frame));
      if (in_ready[0])
        fail("in_ready_0 high before the last depth beat");
      return;
    end

    since = cycle + 1 - frame_last_out[frame];
    if (since < READY_AFTER_LAST_OUT) begin
      if (in_ready[0])
        fail($sformatf("in_ready_0 high %0d cycles after the last depth beat of frame %0d, expected after %0d",
                       since, frame, READY_AFTER_LAST_OUT));
      check_flags(1'b1, 1'b0, 2'b00, $sformatf("frame %0d, %0d cycles after its last depth beat", frame, since));
      return;
    end

    if (!in_ready[0])
      fail($sformatf("in_ready_0 still low %0d cycles after the last depth beat of frame %0d", since, frame));
    check_flags(1'b0, 1'b1, 2'b00, "face 0 ready after a frame");
    done_expected = 1'b1;
    ready_again_cycle = cycle + 1;
    state = STATE_PACKETS;
    note($sformatf("cycle %0d: frame %0d drained, face 0 ready %0d cycles after the last depth beat",
                   cycle + 1, frame, since));
  endfunction

  function automatic void observe_halt(input logic [FACES-1:0] taken);
    if (taken != '0)
      discarded_beats++;
    if (cycle < halt_cycle + HALT_AFTER_ERROR)
      return;
    if (in_ready != '1)
      fail($sformatf("in_ready %b low in the halt state", in_ready));
    if (flag_error !== error_expected || flag_busy !== 1'b0)
      fail($sformatf("halt state: flag_busy %b flag_error %b, expected 0 %b", flag_busy, flag_error, error_expected));
  endfunction

  function automatic void observe_ports();
    logic [FACES-1:0] taken = valid_seen & ready_last;

    ready_last = in_ready;
    case (state)
      STATE_RESET: observe_reset();
      STATE_PACKETS: observe_packets(taken);
      STATE_FRAME: observe_frame(taken);
      STATE_DRAIN: observe_drain();
      STATE_HALT: observe_halt(taken);
      default: ;
    endcase
  endfunction

  // Depth beat checks, one call a face and cycle
  function automatic string describe(input logic [63:0] beat);
    string text = "";

    for (int k = 0; k < 4; k++)
      text = {text, $sformatf(" %0d/%0d", beat[16*k +: 5], beat[16*k+8 +: 8])};
    return text;
  endfunction

  function automatic void finish_frame(input int face);
    int frame = out_frame[face];
    int size = frame_size[frame];

    if (out_count[face] != (size - 4) * (size - 4) / 4)
      fail($sformatf("expected file holds %0d depth beats for frame %0d of S = %0d",
                     out_count[face], frame, size));
    out_frame[face]++;
    out_row[face] = 0;
    out_column[face] = 0;
    out_count[face] = 0;
    faces_finished[frame]++;
    if (faces_finished[frame] == FACES) begin
      frame_last_out[frame] = cycle + 1;
      note($sformatf("cycle %0d: frame %0d checked, %0d depth beats on each face, latency %0d cycles",
                     cycle + 1, frame, (size - 4) * (size - 4) / 4, latency_cycles));
    end
  endfunction

  function automatic void check_face(input int face);
    int line = expect_line[face];
    int frame = out_frame[face];
    int size;
    int source;
    int latency;
    logic [63:0] want;

    if (!out_valid[face] || state == STATE_START)
      return;
    if (state == STATE_RESET) begin
      if (!rst_n && cycle < reset_cycle + QUIET_IN_RESET)
        return;
      fail($sformatf("out_valid_%0d high during or right after reset", face));
    end
    if (state == STATE_HALT)
      fail($sformatf("depth beat on face %0d in the halt state", face));
    if (kind_of(expected[line]) == KIND_ABANDON)
      return;
    if (kind_of(expected[line]) != KIND_BEAT)
      fail($sformatf("extra depth beat %016h on face %0d", out_data[face], face));
    if (frame != frame_count - 1)
      fail($sformatf("depth beat on face %0d before frame %0d started", face, frame));

    size = frame_size[frame];
    source = (out_row[face] + 4) * size / 4 + out_column[face] + 1;
    want = expected[line][64*face +: 64];
    if (out_data[face] !== want)
      fail($sformatf("face %0d frame %0d row %0d beat %0d: depth%s, expected%s (disparity/confidence)",
                     face, frame, out_row[face], out_column[face], describe(out_data[face]), describe(want)));
    if (source >= beats_in)
      fail($sformatf("face %0d frame %0d row %0d beat %0d left before input beat %0d was taken",
                     face, frame, out_row[face], out_column[face], source));

    latency = cycle + 1 - input_cycle[source];
    if (latency_cycles < 0) begin
      latency_cycles = latency;
      note($sformatf("cycle %0d: first depth beat, latency %0d cycles", cycle + 1, latency));
      if (latency > MAX_LATENCY)
        fail($sformatf("latency %0d cycles above %0d", latency, MAX_LATENCY));
    end else if (latency != latency_cycles) begin
      fail($sformatf("face %0d frame %0d row %0d beat %0d: latency %0d cycles, earlier %0d",
                     face, frame, out_row[face], out_column[face], latency, latency_cycles));
    end

    out_last[face] = out_data[face];
    out_count[face]++;
    out_column[face]++;
    if (out_column[face] == (size - 4) / 4) begin
      out_column[face] = 0;
      out_row[face]++;
    end
    line++;
    if (kind_of(expected[line]) == KIND_FRAME_END) begin
      line++;
      finish_frame(face);
    end
    expect_line[face] = line;
  endfunction

  // Depth pixels between beats, one call a face and cycle
  // Pixel k of out_data_N may only hold its value from the last beat or take
  // its value in the next one; a reset sets every pixel to zero.
  function automatic void check_between(input int face);
    int line = expect_line[face];
    logic [63:0] next_beat;

    if (out_valid[face] || state == STATE_START)
      return;
    if (state == STATE_RESET && !rst_n && cycle < reset_cycle + QUIET_IN_RESET)
      return;
    if (kind_of(expected[line]) == KIND_ABANDON)
      return;
    next_beat = kind_of(expected[line]) == KIND_BEAT ? expected[line][64*face +: 64] : out_last[face];

    for (int k = 0; k < 4; k++)
      if (out_data[face][16*k +: 16] !== out_last[face][16*k +: 16]
          && out_data[face][16*k +: 16] !== next_beat[16*k +: 16])
        fail($sformatf("face %0d frame %0d row %0d beat %0d: pixel %0d of out_data_%0d is %0d/%0d between beats, neither the last beat's %0d/%0d nor the next one's %0d/%0d",
                       face, out_frame[face], out_row[face], out_column[face], k, face,
                       out_data[face][16*k +: 5], out_data[face][16*k+8 +: 8],
                       out_last[face][16*k +: 5], out_last[face][16*k+8 +: 8],
                       next_beat[16*k +: 5], next_beat[16*k+8 +: 8]));
  endfunction

  // Skip the expected beats of a frame that a reset abandons
  function automatic void skip_abandoned(input int face, input bit again);
    int line = expect_line[face];

    if (kind_of(expected[line]) != KIND_ABANDON)
      fail($sformatf("reset in frame %0d, which the expected file does not mark abandoned", out_frame[face]));
    if (!again) begin
      line++;
      if (kind_of(expected[line]) == KIND_FRAME_END)
        line++;
    end
    expect_line[face] = line;
    out_frame[face]++;
    out_row[face] = 0;
    out_column[face] = 0;
    out_count[face] = 0;
  endfunction

  // Step past a reset between frames in the expected file
  function automatic void pass_reset(input int face);
    if (kind_of(expected[expect_line[face]]) != KIND_RESET)
      fail($sformatf("reset between frames before frame %0d, which the expected file does not hold",
                     out_frame[face]));
    expect_line[face]++;
  endfunction

  always @(negedge bench_clk) begin
    if (!failed) begin
      for (int face = 0; face < FACES; face++) begin
        check_face(face);
        check_between(face);
      end
      observe_ports();
    end
  end

  // Watchdog
  int watchdog_cycles = 1000000;

  always @(negedge bench_clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog, no end after %0d cycles", watchdog_cycles));

  // Offer a beat and hold it until the transfer
  task automatic offer(input int face, input logic [63:0] data, input bit arm_reset);
    in_data[face] = data;
    in_valid[face] = 1'b1;
    while (!in_ready[face]) begin
      @(negedge bench_clk);
      if (abort_streams)
        return;
    end

    if (arm_reset) begin
      reset_due = cycle + 1 + reset_offset;
      reset_armed = 1'b1;
    end
    @(negedge bench_clk);
    if (!abort_streams)
      in_valid[face] = 1'b0;
  endtask

  // Leave a random gap before an offer
  // Gaps are also left in the halt state of every run, where in_ready stays
  // high and a valid that falls between beats must not matter.
  task automatic pause(input int face);
    int unsigned gap;

    if (!(use_stalls || state == STATE_HALT) || draw(face) % 4 != 0)
      return;
    gap = 1 + draw(face) % 40;
    repeat (gap) begin
      @(negedge bench_clk);
      if (abort_streams)
        return;
    end
  endtask

  // Choose where a reset abandons the frame marked at this line
  // The last abandoned frame of a case is sent again, from the packets before
  // it, until every placement has been met. The reset state does not depend
  // on what came before, so every copy has the same outcome.
  function automatic void plan_reset(input int line, input int segment_line);
    int beat_lines [$];
    int target;
    int phase = resets_in_frame % 4;
    int row_beats;
    string place;
    bit later_abandon = 1'b0;

    line++;
    while (kind_of(stimulus[line]) != KIND_FRAME_END && kind_of(stimulus[line]) != KIND_END) begin
      if (kind_of(stimulus[line]) == KIND_BEAT)
        beat_lines.push_back(line);
      line++;
    end
    if (beat_lines.size() < 8)
      fail("abandoned frame with fewer than eight beats");
    for (int later = line; later < stimulus_lines; later++)
      if (kind_of(stimulus[later]) == KIND_ABANDON)
        later_abandon = 1'b1;

    row_beats = int'(size_register) / 4;
    if (resets_in_frame < 4) begin
      target = beat_lines.size() / 2 + draw(RESET_STREAM) % (beat_lines.size() / 4);
      reset_offset = phase + 4 * (draw(RESET_STREAM) % 4);
      place = "in the third quarter";
    end else if (resets_in_frame == 4) begin
      target = 1 + draw(RESET_STREAM) % (2 * row_beats - 1);
      reset_offset = draw(RESET_STREAM) % 16;
      place = "in the first two rows";
    end else begin
      target = beat_lines.size() - 1;
      reset_offset = 12 + draw(RESET_STREAM) % 16;
      place = "after the last beat";
    end
    reset_line = beat_lines[target];
    reset_fraction = 0.05 + 0.4 * real'(draw(RESET_STREAM) % 1000) / 1000.0;
    reset_kind = RESET_ABANDON;
    abandon_again = !later_abandon && resets_in_frame < FRAME_RESETS - 1;
    resume_line = abandon_again ? segment_line : line + 1;
    note($sformatf("reset planned %0d cycles after beat %0d of %0d, %s, pixel phase %0d",
                   reset_offset, target, beat_lines.size(), place, reset_offset % 4));
  endfunction

  // Reset between frames, or in the halt state after watching it
  // Face 0 waits until every face has sent its beats and the last frame has
  // drained, then places the reset in a random pixel phase.
  task automatic reset_between(input int line);
    bit waiting = 1'b1;
    int arrived = cycle;

    while (waiting && !abort_streams) begin
      @(negedge bench_clk);
      waiting = drivers_at_reset < FACES || !(state == STATE_PACKETS || state == STATE_HALT);
      if (drivers_at_reset < FACES)
        arrived = cycle;
      if (state == STATE_HALT && cycle < arrived + HALT_WATCH)
        waiting = 1'b1;
    end
    if (abort_streams)
      return;

    reset_offset = draw(RESET_STREAM) % 16;
    reset_fraction = 0.05 + 0.4 * real'(draw(RESET_STREAM) % 1000) / 1000.0;
    reset_due = cycle + 1 + reset_offset;
    reset_kind = RESET_BETWEEN;
    resume_line = line + 1;
    reset_armed = 1'b1;
  endtask

  // Send one face's share of the case
  task automatic drive_face(input int face, input int first_line);
    int line = first_line;
    int segment_line = first_line;
    bit in_frame = 1'b0;
    logic [7:0] kind;

    while (!abort_streams) begin
      kind = kind_of(stimulus[line]);
      if (kind == KIND_END)
        break;

      if (kind == KIND_ABANDON && face == 0)
        plan_reset(line, segment_line);

      if (kind == KIND_PACKET && face == 0) begin
        pause(face);
        if (abort_streams)
          break;
        offer(face, stimulus[line][63:0], 1'b0);
      end

      if (kind == KIND_BEAT) begin
        if (!in_frame && face != 0 && !hold_first_beat)
          while (face_line[0] < line && !abort_streams)
            @(negedge bench_clk);
        in_frame = 1'b1;
        pause(face);
        if (abort_streams)
          break;
        offer(face, stimulus[line][64*face +: 64], face == 0 && line == reset_line);
      end

      if (kind == KIND_FRAME_END) begin
        in_frame = 1'b0;
        segment_line = line + 1;
      end

      if (kind == KIND_RESET) begin
        drivers_at_reset++;
        if (face == 0)
          reset_between(line);
        while (!abort_streams)
          @(negedge bench_clk);
      end
      if (abort_streams)
        break;
      line++;
      face_line[face] = line;
    end
    drivers_active--;
  endtask

  task automatic launch_drivers(input int line);
    drivers_active = FACES;
    drivers_at_reset = 0;
    for (int face = 0; face < FACES; face++) begin
      automatic int index = face;
      face_line[index] = line;
      fork
        drive_face(index, line);
      join_none
    end
  endtask

  // Reset for exactly the minimum length
  // Nothing is checked before the first reset has been released, because the
  // design may start from any register values.
  task automatic reset_device(input int line, input reset_kind_t kind);
    rst_n = 1'b0;
    abort_streams = 1'b1;
    in_valid = '0;
    reset_cycle = cycle;
    case (kind)
      RESET_ABANDON: begin
        for (int face = 0; face < FACES; face++)
          skip_abandoned(face, abandon_again);
        note($sformatf("cycle %0d: reset asserted in mid-frame", cycle));
      end
      RESET_BETWEEN: begin
        for (int face = 0; face < FACES; face++)
          pass_reset(face);
        if (state == STATE_HALT)
          note($sformatf("cycle %0d: reset asserted in the halt state, held %0d cycles with flags %b, %0d beats discarded",
                         cycle, cycle - halt_cycle, flag_error, discarded_beats));
        else
          note($sformatf("cycle %0d: reset asserted between frames", cycle));
      end
      default: note($sformatf("cycle %0d: reset asserted", cycle));
    endcase
    state = kind == RESET_FIRST ? STATE_START : STATE_RESET;
    size_register = 9'd256;
    p1_register = 8'd8;
    p2_register = 8'd32;
    error_expected = 2'b00;
    done_expected = 1'b0;
    beats_in = 0;
    for (int face = 0; face < FACES; face++)
      out_last[face] = '0;

    repeat (QUIET_IN_RESET) @(posedge bench_clk);
    wait (drivers_active == 0);
    abort_streams = 1'b0;
    if (offer_in_reset) begin
      @(negedge bench_clk);
      launch_drivers(line);
    end
    repeat (RESET_CYCLES - QUIET_IN_RESET) @(posedge bench_clk);

    @(negedge bench_clk);
    release_cycle = cycle;
    rst_n = 1'b1;
    state = STATE_RESET;
    ready_again_cycle = -1;
    note($sformatf("cycle %0d: reset released", cycle));
    if (!offer_in_reset)
      launch_drivers(line);
  endtask

  // Settings and case
  task automatic read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "packets_idle", "packets_hold": case_name = "packets";
      "scan_clock": case_name = "small";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    case (test_name)
      "workload", "small", "packets_hold", "seam_invalid_lane", "scan_clock": ;
      "stalls": use_stalls = 1'b1;
      "packets_idle": hold_first_beat = 1'b0;
      "errors", "size_error", "seams": begin
        expect_halt = 1'b1;
        tail_cycles = 2000;
      end
      "reset": ;
      "first": offer_in_reset = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int stream = 0; stream <= FACES; stream++)
      random_state[stream] = 32'h9e3779b9 * (seed + 1) + 32'h6d2b79f5 * stream + 1;
    if (scan_clock)
      note($sformatf("test %s, case %s, seed %0d, test_mode high, clk held low, scan_clk period %0.3f ns",
                     test_name, case_name, seed, bench_period_ns));
    else
      note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns));
  endtask

  task automatic load_case();
    int frames = 0;
    int beats = 0;
    int beat_lines = 0;
    int packets = 0;
    int resets = 0;
    logic [7:0] kind;

    for (int line = 0; line < CASE_LINES; line++) begin
      stimulus[line] = {8'hff, 384'h0};
      expected[line] = {8'hff, 384'h0};
    end
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".expect.hex"}, expected);
    if (kind_of(stimulus[0]) == 8'hff || kind_of(expected[0]) == 8'hff)
      fail($sformatf("case %s missing or empty in tests/cases", case_name));

    for (int line = 0; line < CASE_LINES; line++) begin
      kind = kind_of(stimulus[line]);
      if (kind == KIND_END) begin
        stimulus_lines = line + 1;
        break;
      end
      case (kind)
        KIND_PACKET: packets++;
        KIND_BEAT: beat_lines++;
        KIND_RESET: resets++;
        KIND_FRAME_END, KIND_ABANDON: ;
        default: fail($sformatf("stimulus line %0d of case %s has kind %02h", line, case_name, kind));
      endcase
    end

    for (int line = 0; line < CASE_LINES; line++) begin
      kind = kind_of(expected[line]);
      if (kind == KIND_END)
        break;
      case (kind)
        KIND_BEAT: beats++;
        KIND_FRAME_END, KIND_ABANDON: frames++;
        KIND_RESET: ;
        default: fail($sformatf("expected line %0d of case %s has kind %02h", line, case_name, kind));
      endcase
    end

    watchdog_cycles = (use_stalls ? 4 : 1) * (BEAT_CYCLES + 1) * beat_lines + 8 * packets + 1000 * frames
                      + (HALT_WATCH + 100) * resets + 20000;
    note($sformatf("case %s loaded: %0d packets, %0d input beats, %0d frames, %0d resets between frames, %0d depth beats a face to check",
                   case_name, packets, beat_lines, frames, resets, beats));
  endtask

  // Wait until every expected beat is out and the last frame has drained
  task automatic wait_for_drain();
    bit pending = 1'b1;

    while (pending) begin
      @(negedge bench_clk);
      pending = state == STATE_FRAME || state == STATE_DRAIN || state == STATE_RESET;
      for (int face = 0; face < FACES; face++)
        if (kind_of(expected[expect_line[face]]) != KIND_END)
          pending = 1'b1;
    end
    note($sformatf("cycle %0d: stimulus done, watching the outputs for %0d cycles", cycle, tail_cycles));
    repeat (tail_cycles) @(negedge bench_clk);
  endtask

  task automatic finish_run();
    int frame_cycles;

    if (expect_halt && halts == 0)
      fail("no error raised in an error run");
    if (state == STATE_HALT)
      note($sformatf("halt state held, flags %b, %0d beats discarded, no depth beat out",
                     flag_error, discarded_beats));

    if (test_name == "reset") begin
      if (phases_covered != 4'b1111 || resets_in_frame != FRAME_RESETS)
        fail($sformatf("%0d mid-frame resets covered pixel phases %b only", resets_in_frame, phases_covered));
      if (resets_between == 0)
        fail("no reset between frames");
      note($sformatf("%0d mid-frame resets, every pixel phase covered, %0d between frames",
                     resets_in_frame, resets_between));
    end
    if (test_name == "seams") begin
      if (size_changes_at_once < 2)
        fail($sformatf("S changed %0d times in the first cycle after a frame, expected 2", size_changes_at_once));
      note($sformatf("S changed %0d times in the first cycle after a frame", size_changes_at_once));
    end

    if (latency_cycles >= 0)
      note($sformatf("FIGURE latency_cycles %0d", latency_cycles));

    if (test_name == "workload") begin
      if (frame_count == 0 || frame_size[0] != FULL_SIZE)
        fail("workload without a full-size frame");
      frame_cycles = frame_last_out[0] - frame_first_in[0];
      note($sformatf("FIGURE cube_cycles %0d", frame_cycles));
      note($sformatf("FIGURE cube_us %0.3f", real'(frame_cycles) * period_ns / 1000.0));
      if (frame_cycles != (FULL_SIZE * FULL_SIZE / 4 - 1) * BEAT_CYCLES + latency_cycles)
        fail($sformatf("full-size frame took %0d cycles, expected %0d", frame_cycles,
                       (FULL_SIZE * FULL_SIZE / 4 - 1) * BEAT_CYCLES + latency_cycles));
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Main sequence
  initial begin
    int unsigned idle;
    real fraction;

    for (int face = 0; face < FACES; face++) begin
      in_data[face] = '0;
      expect_line[face] = 0;
      out_frame[face] = 0;
      out_row[face] = 0;
      out_column[face] = 0;
      out_count[face] = 0;
      face_line[face] = 0;
    end

    read_settings();
    load_case();

    // Start the first reset at a random point of a cycle
    idle = 2 + draw(RESET_STREAM) % 8;
    fraction = 0.05 + 0.9 * real'(draw(RESET_STREAM) % 1000) / 1000.0;
    if (fraction > 0.45 && fraction < 0.55)
      fraction = 0.6;
    repeat (idle) @(negedge bench_clk);
    #(fraction * bench_period_ns);
    reset_device(0, RESET_FIRST);

    // Send the case, resetting where it abandons a frame or asks for a reset
    while (drivers_active > 0) begin
      @(negedge bench_clk);
      if (reset_armed && cycle == reset_due) begin
        reset_armed = 1'b0;
        reset_line = -1;
        if (reset_kind == RESET_ABANDON) begin
          if (resets_in_frame < 4)
            phases_covered[resets_in_frame] = 1'b1;
          resets_in_frame++;
        end else begin
          resets_between++;
        end
        #(reset_fraction * bench_period_ns);
        reset_device(resume_line, reset_kind);
      end
    end

    wait_for_drain();
    finish_run();
  end

endmodule
