// ============================================================================
// acq_part_tb.sv  Self-checking testbench of the subcarrier partition
// ============================================================================

`timescale 1ns/1ps

module acq_part_tb;

  import acq_frame_gen::*;
  import acq_detect_model::*;

  localparam int EXPECT_ANY     = 0;
  localparam int EXPECT_DETECT  = 1;
  localparam int EXPECT_NONE    = 2;
  localparam int DECIDE_CYCLES  = 11;
  localparam int CANDIDATES     = 1;
  localparam int ERRORS_PRINTED = 30;
  localparam int CYCLE_LIMIT    = 200000;

  // ==========================================================================
  // Clock, ports and device under test
  // ==========================================================================

  real          period_ns;
  logic         clk_dsp;
  logic         rst_n;
  logic         rx_valid;
  logic [255:0] rx_data;
  logic         cfg_enable;
  logic [7:0]   cfg_thresh;
  logic         cap_valid;
  logic [255:0] cap_data;
  logic         det_valid;
  logic [8:0]   det_pos;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  acq_part dut (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .cfg_enable (cfg_enable),
    .cfg_thresh (cfg_thresh),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .det_valid  (det_valid),
    .det_pos    (det_pos),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_dsp = 0;
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string         test_name;
  int unsigned   seed_value;
  int            errors;
  longint        cycle;
  bit            checking;
  bit            verbose;

  // Inputs of the next cycle
  bit            next_rst_n;
  bit            next_enable;
  logic [7:0]    next_thresh;
  bit            stream_on;

  acq_stream     stream;
  acq_reference  reference;
  acq_channel    channel;

  // Model of the specified decision timing
  acq_part_model candidate[$];
  bit            alive[$];
  string         failure[$];
  bit            model_lost;

  // Words by stream index, and the word driven in each cycle
  longint        word_cycle[int];
  int            word_epoch[int];
  int            word_number[int];
  int            cycle_word[longint];

  // Headers and what the test expects of them
  int            header_symbol[$];
  int            header_length[$];
  int            header_expect[$];
  int            header_offset[$];
  int            header_tolerance[$];
  bit            header_exact[$];
  bit            header_short[$];
  int            header_hits[$];

  // Counts and figures
  bit            strays_allowed;
  bit            measure_latency;
  int            latency_max;
  int            detections_seen;
  int            detections_stray;
  int            optional_taken;
  longint        cap_words;
  longint        stream_first_cycle;
  longint        stream_last_cycle;

  // ==========================================================================
  // Errors
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_PRINTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Headers
  // ==========================================================================

  // Registers a frame's header: expect one detection with the centre at the
  // header start plus offset, within tolerance, or none, or either.
  function automatic void add_header(acq_frame frame, int first_symbol, int expectation,
                                     int offset = 0, int tolerance = 0,
                                     bit exact_word = 0, bit short_pos = 0);
    if (frame.header_start < 0)
      return;
    header_symbol.push_back(first_symbol + frame.header_start);
    header_length.push_back(frame.header_length);
    header_expect.push_back(expectation);
    header_offset.push_back(offset);
    header_tolerance.push_back(tolerance);
    header_exact.push_back(exact_word);
    header_short.push_back(short_pos);
    header_hits.push_back(0);
  endfunction

  // Symbol number of a header in the enable period of its words, or -1 when
  // its words did not all enter in one enable period
  function automatic int header_position(int index, output int epoch);
    int first_word;
    int last_word;
    epoch      = 0;
    first_word = header_symbol[index] / WORD_SYMBOLS;
    last_word  = (header_symbol[index] + header_length[index] - 1) / WORD_SYMBOLS;
    if (!word_number.exists(first_word) || !word_number.exists(last_word))
      return -1;
    if (word_number[first_word] < 0 || word_epoch[first_word] != word_epoch[last_word])
      return -1;
    if (word_number[last_word] - word_number[first_word] != WORD_SYMBOLS * (last_word - first_word))
      return -1;
    epoch = word_epoch[first_word];
    return word_number[first_word] + header_symbol[index] % WORD_SYMBOLS;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Runs that span at most 28 symbols must leave with det_pos of at most 70 on a
  // continuous stream, as the models report them.
  function automatic bit short_run_reported();
    foreach (candidate[i])
      if (alive[i] && candidate[i].out_det_valid)
        return candidate[i].out_detection.last - candidate[i].out_detection.first <= 28;
    return 0;
  endfunction

  function automatic void check_detection(int word_index);
    int     symbol;
    int     epoch;
    int     centre;
    int     position;
    int     header_epoch;
    int     best;
    int     best_distance;
    int     distance;
    int     last_word;
    longint latency;

    detections_seen++;
    symbol = word_number[word_index];
    epoch  = word_epoch[word_index];
    if (int'(det_pos) < DET_POS_MIN || int'(det_pos) > DET_POS_MAX)
      fail($sformatf("det_pos %0d outside %0d to %0d", det_pos, DET_POS_MIN, DET_POS_MAX));
    if (symbol < 0) begin
      fail($sformatf("det_valid with a word that entered while detection was disabled (word %0d)", word_index));
      return;
    end
    centre = symbol - int'(det_pos);
    if (centre < 0)
      fail($sformatf("detection centre %0d lies before the first symbol after the enable (word %0d, det_pos %0d)",
                     centre, word_index, det_pos));

    best          = -1;
    best_distance = 9;
    foreach (header_symbol[i]) begin
      position = header_position(i, header_epoch);
      if (position < 0 || header_epoch != epoch)
        continue;
      distance = centre - (position + header_offset[i]);
      if (distance < 0)
        distance = -distance;
      if (distance < best_distance) begin
        best          = i;
        best_distance = distance;
      end
    end

    if (best < 0) begin
      detections_stray++;
      if (!strays_allowed)
        fail($sformatf("detection with no training symbol near it: centre %0d, det_pos %0d", centre, det_pos));
      return;
    end

    header_hits[best]++;
    position  = header_position(best, header_epoch);
    last_word = (header_symbol[best] + header_length[best] - 1) / WORD_SYMBOLS;
    case (header_expect[best])
      EXPECT_NONE:
        fail($sformatf("detection of a header that must not be detected: header %0d at %0d, centre %0d",
                       best, position, centre));
      EXPECT_DETECT:
        if (best_distance > header_tolerance[best])
          fail($sformatf("header %0d at %0d: centre %0d, expected %0d within %0d",
                         best, position, centre, position + header_offset[best], header_tolerance[best]));
      default: ;
    endcase
    if (header_exact[best] && (symbol > centre + 70 || symbol + WORD_SYMBOLS - 1 < centre + 70))
      fail($sformatf("header %0d: detection word %0d to %0d does not hold symbol c + 70 = %0d",
                     best, symbol, symbol + WORD_SYMBOLS - 1, centre + 70));
    if (header_short[best] && short_run_reported() && det_pos > 70)
      fail($sformatf("header %0d at %0d: det_pos %0d above 70 for a run spanning at most 28 symbols at threshold %0d",
                     best, position, det_pos, cfg_thresh));

    // The window freezes in the cycle after the detection word leaves, and
    // must do so within 20 cycles of the last training word on a continuous
    // stream.
    if (measure_latency) begin
      latency = cycle - word_cycle[last_word];
      if (latency > longint'(latency_max))
        latency_max = int'(latency);
      if (latency + 1 > 20)
        fail($sformatf("header %0d at %0d: detection %0d cycles after the last training word, window frozen after 20",
                       best, position, latency));
    end
  endfunction

  // Compares the outputs of this cycle with every surviving model
  function automatic void check_outputs();
    int    word_index;
    int    survivors;
    bit    match;
    string message;

    if (!checking)
      return;
    if ($isunknown({cap_valid, det_valid})) begin
      fail($sformatf("unknown control output: cap_valid %b det_valid %b", cap_valid, det_valid));
      return;
    end

    // Sample stream, the same in every model
    if (cap_valid !== candidate[0].out_cap_valid) begin
      if (!(candidate[0].out_cap_optional && !cap_valid))
        fail($sformatf("cap_valid %0b, expected %0b", cap_valid, candidate[0].out_cap_valid));
    end else if (cap_valid && cap_data !== candidate[0].out_cap_data)
      fail($sformatf("cap_data %h, expected %h", cap_data, candidate[0].out_cap_data));
    if (cap_valid)
      cap_words++;
    if (det_valid && !cap_valid)
      fail("det_valid without cap_valid");

    // Detection
    if (det_valid && cap_valid) begin
      if ($isunknown(det_pos))
        fail("det_pos unknown with det_valid");
      else if (!cycle_word.exists(cycle - longint'(STREAM_DELAY)))
        fail("det_valid in a cycle whose word did not enter 12 cycles earlier");
      else begin
        word_index = cycle_word[cycle - longint'(STREAM_DELAY)];
        check_detection(word_index);
      end
    end

    if (model_lost)
      return;
    survivors = 0;
    foreach (candidate[i]) begin
      if (!alive[i])
        continue;
      match = 1;
      if (det_valid) begin
        if (!candidate[i].out_det_valid || det_pos != 9'(candidate[i].out_det_pos))
          match = 0;
      end else if (candidate[i].out_det_valid && !candidate[i].out_det_optional)
        match = 0;
      if (!match) begin
        alive[i]   = 0;
        failure[i] = $sformatf("cycle %0d: det_valid %0b det_pos %0d, model (latency %0d, %s) det_valid %0b det_pos %0d centre %0d run %0d to %0d",
                               cycle, det_valid, det_pos, candidate[i].decide_cycles,
                               candidate[i].report_first ? "report first" : "discard first",
                               candidate[i].out_det_valid, candidate[i].out_det_pos, candidate[i].out_det_centre,
                               candidate[i].out_detection.first, candidate[i].out_detection.last);
        if (verbose)
          $display("NOTE model dropped: %s", failure[i]);
      end else
        survivors++;
    end
    if (det_valid && candidate[0].out_det_optional) begin
      optional_taken++;
      $display("NOTE cycle %0d: detection in the cycle after cfg_enable or rst_n was sampled low (det_pos %0d)",
               cycle, det_pos);
    end
    if (survivors == 0) begin
      model_lost = 1;
      message    = "detection differs from the model:";
      fail(message);
      foreach (failure[i])
        if (errors <= ERRORS_PRINTED && i % 2 == 0)
          $display("  %s", failure[i]);
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // Every cycle, at its falling edge: check the outputs left by the last
  // rising edge, then drive the inputs that the next one samples and step
  // the models with them. Inputs and outputs seen in one such pass carry the
  // same cycle number, so cap_data repeats rx_data STREAM_DELAY numbers later.
  event cycle_done;

  always @(negedge clk_dsp) begin : cycle_process
    acq_word_t word;
    bit        valid;
    int        word_index;

    cycle++;
    check_outputs();

    valid = 0;
    word  = '0;
    if (stream_on)
      valid = stream.next(word);
    if (!valid)
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = random32();
    rst_n      <= next_rst_n;
    cfg_enable <= next_enable;
    cfg_thresh <= next_thresh;
    rx_valid   <= valid;
    rx_data    <= word;

    foreach (candidate[i])
      candidate[i].step(next_rst_n, next_enable, next_thresh, valid, word);

    if (valid) begin
      word_index              = stream.words_sent - 1;
      word_cycle[word_index]  = cycle;
      word_epoch[word_index]  = candidate[0].in_epoch;
      word_number[word_index] = candidate[0].in_first_symbol;
      cycle_word[cycle]       = word_index;
      if (stream_first_cycle < 0)
        stream_first_cycle = cycle;
      stream_last_cycle = cycle;
    end
    if (cycle > longint'(CYCLE_LIMIT)) begin
      fail("cycle limit reached");
      finish_test();
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      tick();
  endtask

  // Runs until the stream has sent the given number of words
  task automatic run_until_word(int words);
    while (stream.words_sent < words)
      tick();
  endtask

  task automatic run_until_empty(int drain = 40);
    while (stream.words_pending() > 0)
      tick();
    run_cycles(drain);
  endtask

  task automatic reset_sequence(int cycles = 4);
    next_rst_n = 0;
    run_cycles(cycles);
    next_rst_n = 1;
    run_cycles(1);
    checking = 1;
  endtask

  // Drops the enable for some cycles and sets a new threshold
  task automatic enable_cycle(int low_cycles, int thresh);
    next_enable = 0;
    run_cycles(low_cycles);
    next_thresh = 8'(thresh);
    next_enable = 1;
  endtask

  // ==========================================================================
  // End of test
  // ==========================================================================

  task automatic finish_test();
    int    position;
    int    epoch;
    string latencies;

    foreach (header_symbol[i]) begin
      position = header_position(i, epoch);
      if (header_expect[i] == EXPECT_DETECT) begin
        if (position < 0)
          fail($sformatf("header %0d did not enter in one enable period; the test is wrong", i));
        else if (header_hits[i] != 1)
          fail($sformatf("header %0d at %0d: %0d detections, expected one", i, position, header_hits[i]));
      end
    end

    latencies = "";
    foreach (candidate[i])
      if (alive[i])
        latencies = {latencies, $sformatf(" %0d%s", candidate[i].decide_cycles, candidate[i].report_first ? "r" : "d")};
    $display("test %s seed %0d: %0d cycles, %0d headers, %0d detections (%0d away from headers), %0d optional taken",
             test_name, seed_value, cycle, header_symbol.size(), detections_seen, detections_stray, optional_taken);
    $display("model latencies that match the design:%s", model_lost ? " none" : latencies);
    if (errors == 0 && detections_seen == 0 && header_symbol.size() > 0 && test_name != "thresholds")
      fail("no detection in the whole test");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Pushes a frame and registers its header
  function automatic int send(acq_frame frame, int expectation, int offset = 0, int tolerance = 0,
                              bit exact_word = 0, bit short_pos = 0);
    int first;
    first = stream.push_frame(frame, reference.amplitude);
    add_header(frame, first, expectation, offset, tolerance, exact_word, short_pos);
    return first;
  endfunction

  function automatic acq_frame data_frame(int symbols);
    return build_frame(reference, channel, symbols, 0, 0);
  endfunction

  // Lead of data that puts the header start at the given residue modulo 8
  // of the symbol numbering, for a stream that started its enable period at
  // a word boundary
  function automatic int aligned_lead(int low, int high, int residue);
    int lead;
    lead = random_range(low, high);
    return lead - (lead % 8) + residue;
  endfunction

  // Random frames at moderate noise and thresholds from 64 to 192 on a
  // continuous stream
  task automatic test_detect();
    int       first;
    int       thresh;
    int       filler_word;
    acq_frame frame;

    strays_allowed  = 0;
    measure_latency = 1;
    next_enable     = 0;
    reset_sequence();
    stream_on = 1;
    for (int segment = 0; segment < 6; segment++) begin
      thresh      = (segment == 0) ? 64 : (segment == 1) ? 192 : random_range(64, 192);
      filler_word = stream.push_frame(data_frame(192)) / WORD_SYMBOLS;
      for (int n = 0; n < 6; n++) begin
        channel.randomize_mixing(5.0);
        frame = build_frame(reference, channel, random_range(70, 200), random_range(60, 160));
        void'(send(frame, EXPECT_DETECT, 0, 7, 0, 1));
      end
      run_until_word(filler_word + 8);
      enable_cycle(3, thresh);
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end
    run_until_empty();
    $display("FIGURE detect_latency_cycles %0d", latency_max);
    if (8 * cap_words == WORD_SYMBOLS * (stream_last_cycle - stream_first_cycle + 1))
      $display("FIGURE symbols_per_cycle 8");
    else
      $display("FIGURE symbols_per_cycle %0.3f",
               real'(WORD_SYMBOLS * cap_words) / real'(stream_last_cycle - stream_first_cycle + 1));
    if (latency_max == 0)
      fail("no detection latency measured");
  endtask

  // Threshold 0, 1, 255 and 250, with and without training symbols, runs at
  // the length limit and stretches that truncate to zero
  task automatic test_thresholds();
    acq_frame frame;
    int       runs[6]     = '{1, 2, 15, 16, 17, 24};
    int       silences[5] = '{64, 76, 92, 100, 200};

    strays_allowed = 0;
    stream_on      = 1;
    next_thresh    = 0;
    next_enable    = 1;
    reset_sequence();

    // Threshold 0: every run is discarded
    for (int n = 0; n < 4; n++) begin
      channel.randomize_mixing(n == 0 ? 0.0 : 4.0);
      void'(send(build_frame(reference, channel, random_range(70, 200), 100), EXPECT_NONE));
    end
    void'(send(build_silence(120), EXPECT_NONE));
    void'(send(data_frame(600), EXPECT_NONE));
    run_until_empty(20);

    // Threshold 255: no detection on data, one on a clean header
    enable_cycle(2, 255);
    void'(send(data_frame(2000), EXPECT_NONE));
    for (int n = 0; n < 4; n++) begin
      channel.randomize_mixing(0.0);
      frame = build_frame(reference, channel, aligned_lead(70, 200, 4 * (n % 2)), 100, 1, HEADER_LENGTH, 8);
      void'(send(frame, EXPECT_DETECT, 0, 0, 1));
    end
    channel.randomize_mixing(8.0);
    void'(send(build_frame(reference, channel, 100, 100), EXPECT_ANY));
    run_until_empty(20);

    // Threshold 250: run lengths around the limit of 16 positions
    enable_cycle(2, 250);
    foreach (runs[i]) begin
      channel.randomize_mixing(0.0);
      frame = build_frame(reference, channel, aligned_lead(80, 160, 0), 100, 1,
                          HEADER_LENGTH + STEP * (runs[i] - 1), 8);
      void'(send(frame, runs[i] <= RUN_LIMIT ? EXPECT_DETECT : EXPECT_NONE, 2 * (runs[i] - 1), 0));
    end
    run_until_empty(20);

    // Stretches of zero samples: positions whose second half is zero pass
    // every threshold
    strays_allowed = 1;
    foreach (silences[i]) begin
      void'(send(data_frame(aligned_lead(80, 160, 0)), EXPECT_ANY));
      void'(send(build_silence(silences[i]), EXPECT_ANY));
    end
    void'(send(data_frame(120), EXPECT_ANY));
    run_until_empty(20);

    // Threshold 1: decided by the model, with and without headers
    enable_cycle(2, 1);
    for (int n = 0; n < 4; n++) begin
      channel.randomize_mixing(6.0);
      void'(send(build_frame(reference, channel, random_range(70, 200), 100), EXPECT_ANY));
    end
    void'(send(data_frame(1500), EXPECT_ANY));
    run_until_empty(20);

    // Threshold 0 again, now after detections
    strays_allowed = 0;
    enable_cycle(2, 0);
    channel.randomize_mixing(0.0);
    void'(send(build_frame(reference, channel, 96, 100), EXPECT_NONE));
    run_until_empty();
  endtask

  // Valid gaps around the detection word and after the header
  task automatic test_gaps();
    acq_frame frame;
    int       first;
    int       last_word;
    int       gap_lengths[7] = '{1, 2, 5, 11, 12, 13, 20};
    int       offsets[6]     = '{-2, -1, 0, 1, 2, 3};
    int       lengths[3]     = '{1, 3, 12};

    strays_allowed = 0;
    stream_on      = 1;
    next_thresh    = 128;
    next_enable    = 1;
    reset_sequence();

    // Gaps around the detection at a usable threshold
    foreach (offsets[i])
      foreach (lengths[j]) begin
        channel.randomize_mixing(3.0);
        frame     = build_frame(reference, channel, random_range(70, 200), 120);
        first     = send(frame, EXPECT_DETECT, 0, 7);
        last_word = (first + frame.header_last()) / WORD_SYMBOLS;
        stream.add_gap(last_word + offsets[i], lengths[j]);
        if (j == 2)
          stream.add_gap(last_word + offsets[i] + 2, 2);
      end
    run_until_empty();

    // High threshold with a gap right after the header, both alignments
    enable_cycle(2, 240);
    run_cycles(1);
    for (int residue = 0; residue < 8; residue += 4)
      foreach (gap_lengths[i]) begin
        channel.randomize_mixing(0.0);
        frame     = build_frame(reference, channel, aligned_lead(72, 160, residue), 100, 1, HEADER_LENGTH, 8);
        first     = send(frame, EXPECT_DETECT, 0, 2, 1);
        last_word = (first + frame.header_last()) / WORD_SYMBOLS;
        stream.add_gap(last_word + 1, gap_lengths[i]);
        if (i % 2 == 1)
          stream.add_gap(last_word + 2, 3);
      end
    run_until_empty();

    // Random gaps
    enable_cycle(2, random_range(96, 192));
    stream.gap_percent = 30;
    for (int n = 0; n < 8; n++) begin
      channel.randomize_mixing(4.0);
      void'(send(build_frame(reference, channel, random_range(70, 200), random_range(80, 160)),
                 EXPECT_DETECT, 0, 7));
    end
    run_until_empty();
  endtask

  // Enable toggles, mid-run, with a detection waiting, and around the first
  // 64 symbols after the enable
  task automatic test_enable();
    acq_frame frame;
    int       first;
    int       last_word;
    int       header_word;

    strays_allowed = 0;
    stream_on      = 1;
    next_thresh    = 128;
    next_enable    = 1;
    reset_sequence();

    // Short drops between frames restart the numbering
    for (int n = 0; n < 6; n++) begin
      channel.randomize_mixing(4.0);
      first = stream.push_frame(data_frame(random_range(8, 64)));
      run_until_word(first / WORD_SYMBOLS + 1);
      enable_cycle(1 + n % 3, 128);
      frame = build_frame(reference, channel, random_range(70, 160), 160);
      void'(send(frame, EXPECT_DETECT, 0, 7));
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Drop in the middle of the plateau at a low threshold
    enable_cycle(1, 64);
    for (int n = 0; n < 4; n++) begin
      channel.randomize_mixing(2.0);
      frame     = build_frame(reference, channel, random_range(70, 160), 150);
      first     = send(frame, EXPECT_NONE);
      last_word = (first + frame.header_last()) / WORD_SYMBOLS;
      run_until_word(last_word + 1 + n % 3);
      enable_cycle(1 + n, 64);
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Drop with a detection waiting for its word, with and without a gap
    // after the header. The last two drop in and after the detection cycle.
    enable_cycle(1, 230);
    for (int n = 0; n < 8; n++) begin
      channel.randomize_mixing(0.0);
      frame     = build_frame(reference, channel, aligned_lead(72, 160, 4), 120, 1, HEADER_LENGTH, 8);
      first     = send(frame, n < 6 ? EXPECT_NONE : n == 6 ? EXPECT_ANY : EXPECT_DETECT, 0, 2, 1);
      last_word = (first + frame.header_last()) / WORD_SYMBOLS;
      if (n % 2 == 1 && n < 6)
        stream.add_gap(last_word + 1, 10);
      run_until_word(last_word + 1);
      case (n)
        0, 1: run_cycles(2);
        2, 3: run_cycles(6);
        4, 5: run_cycles(9);
        6:    run_cycles(11);
        7:    run_cycles(13);
      endcase
      enable_cycle(1, 230);
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Header cut by the rise of the enable: its first symbols entered while
    // disabled, so no position sees the whole training symbol
    for (int n = 0; n < 4; n++) begin
      channel.randomize_mixing(0.0);
      frame       = build_frame(reference, channel, 64, 200);
      first       = send(frame, EXPECT_NONE);
      header_word = (first + frame.header_start) / WORD_SYMBOLS;
      run_until_word(header_word + 1 + n);
      enable_cycle(2, 128);
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Header starting with the first word after the enable, and right after
    // the first 64 symbols
    for (int n = 0; n < 2; n++) begin
      channel.randomize_mixing(0.0);
      first = stream.push_frame(data_frame(16));
      run_until_word(first / WORD_SYMBOLS + 1);
      next_enable = 0;
      next_thresh = 240;
      run_cycles(1);
      next_enable = 1;
      frame = build_frame(reference, channel, n * 64, 120, 1, HEADER_LENGTH, 8);
      void'(send(frame, EXPECT_DETECT, 0, 2, 1));
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Single-cycle drops at random while frames flow
    for (int n = 0; n < 6; n++) begin
      channel.randomize_mixing(4.0);
      frame = build_frame(reference, channel, random_range(70, 160), 120);
      void'(send(frame, EXPECT_ANY));
    end
    while (stream.words_pending() > 0) begin
      if (random_percent(4)) begin
        next_enable = 0;
        run_cycles(random_range(1, 2));
        next_enable = 1;
      end
      tick();
    end
    run_cycles(40);
  endtask

  // rst_n in mid-traffic and a word in the first cycle after it ends
  task automatic test_reset();
    acq_frame frame;
    int       first;
    int       last_word;
    int       reset_lengths[5] = '{1, 2, 3, 5, 9};

    strays_allowed = 0;
    stream_on      = 1;
    next_thresh    = 240;
    next_enable    = 1;
    reset_sequence();

    foreach (reset_lengths[i]) begin
      // Traffic with a header whose detection is pending or in flight
      channel.randomize_mixing(0.0);
      frame     = build_frame(reference, channel, aligned_lead(72, 160, 4 * (i % 2)), 40);
      first     = send(frame, EXPECT_NONE);
      last_word = (first + frame.header_last()) / WORD_SYMBOLS;
      run_until_word(last_word + 1 + i % 3);

      // Reset: the word of the last cycle with rst_n low and the one of the
      // first cycle with it high are dropped, a header starts in the next
      stream.flush();
      void'(stream.push_frame(data_frame(WORD_SYMBOLS * (reset_lengths[i] + 1))));
      channel.randomize_mixing(0.0);
      frame = build_frame(reference, channel, 0, 160, 1, HEADER_LENGTH, 8);
      void'(send(frame, EXPECT_DETECT, 0, 2, 1));
      next_rst_n = 0;
      run_cycles(reset_lengths[i]);
      next_rst_n = 1;
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);

      // Header that straddles the reset
      channel.randomize_mixing(0.0);
      frame     = build_frame(reference, channel, 64, 200);
      first     = send(frame, EXPECT_NONE);
      run_until_word((first + frame.header_start + 40) / WORD_SYMBOLS);
      next_rst_n = 0;
      run_cycles(reset_lengths[i]);
      next_rst_n = 1;
      run_until_word(stream.symbols_queued / WORD_SYMBOLS);
    end

    // Ordinary frames after all that
    for (int n = 0; n < 3; n++) begin
      channel.randomize_mixing(1.0);
      frame = build_frame(reference, channel, aligned_lead(72, 160, 4 * (n % 2)), 100, 1, HEADER_LENGTH, 8);
      void'(send(frame, EXPECT_DETECT, 0, 2, 1));
    end
    run_until_empty();
  endtask

  // Thresholds 200 to 250 at low noise, header at both alignments
  task automatic test_highthresh();
    acq_frame frame;
    int       thresholds[4] = '{200, 220, 240, 250};

    strays_allowed = 0;
    stream_on      = 1;
    next_thresh    = 200;
    next_enable    = 0;
    reset_sequence();
    foreach (thresholds[i]) begin
      enable_cycle(2, thresholds[i]);
      for (int n = 0; n < 6; n++) begin
        channel.randomize_mixing(thresholds[i] >= 250 ? 0.0 : 0.5);
        frame = build_frame(reference, channel, aligned_lead(72, 200, 4 * (n % 2)), random_range(80, 120), 1,
                            HEADER_LENGTH, 8);
        void'(send(frame, EXPECT_DETECT, 0, 2, 1));
      end
      run_until_empty(20);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_period;
    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.0;
    #(real'(CYCLE_LIMIT + 1000) * watchdog_period);
    fail("watchdog time-out");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "detect";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed(seed_value);
    verbose = $test$plusargs("verbose");

    errors             = 0;
    cycle              = 0;
    checking           = 0;
    model_lost         = 0;
    latency_max        = 0;
    detections_seen    = 0;
    detections_stray   = 0;
    optional_taken     = 0;
    cap_words          = 0;
    stream_first_cycle = -1;
    stream_last_cycle  = -1;
    strays_allowed     = 0;
    measure_latency    = 0;
    stream_on          = 0;
    next_rst_n         = 0;
    next_enable        = 0;
    next_thresh        = 128;

    rst_n      = 0;
    rx_valid   = 0;
    rx_data    = '0;
    cfg_enable = 0;
    cfg_thresh = 128;
    scan_en    = 0;
    scan_in    = '0;

    stream    = new();
    reference = random_reference(80.0);
    channel   = new();
    for (int i = 0; i < CANDIDATES; i++) begin
      acq_part_model model;
      model = new(DECIDE_CYCLES, 1'b0);
      candidate.push_back(model);
      alive.push_back(1);
      failure.push_back("");
    end

    case (test_name)
      "detect":     test_detect();
      "thresholds": test_thresholds();
      "gaps":       test_gaps();
      "enable":     test_enable();
      "reset":      test_reset();
      "highthresh": test_highthresh();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
