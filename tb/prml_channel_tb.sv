`timescale 1ns/100fs

module prml_channel_tb;

  // FORMATS
  localparam int FRAME_BITS = 1932;
  localparam int FRAME_BEATS = 61;
  localparam int MAX_SAMPLES = 1 << 21;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_TRANSFERS = 8;
  localparam int NINE_T = 576;               // a 9T run in 1/64 bit
  localparam int WINDOW_STROBES = 3864;      // frequency detector window
  localparam int SQUARE_HALF = 18;           // 9T at half a channel bit per sample

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_NCO_FREQ = 12'h014;
  localparam logic [11:0] REG_NCO_RECIP = 12'h018;
  localparam logic [11:0] REG_LOOP_GAINS = 12'h01C;
  localparam logic [11:0] REG_FRONT_END = 12'h020;
  localparam logic [11:0] REG_SEQ_TIMEOUT = 12'h024;
  localparam logic [11:0] REG_SEQ_PHASE_TIME = 12'h028;
  localparam logic [11:0] REG_SNAPSHOT = 12'h030;
  localparam logic [11:0] REG_FRAMES = 12'h034;
  localparam logic [11:0] REG_SYNC_MISSES = 12'h038;
  localparam logic [11:0] REG_NCO_INTEGRATOR = 12'h03C;
  localparam logic [11:0] REG_GAIN_RUN = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5052_4D4C;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_LMS_EN = 32'h2;
  localparam logic [31:0] CTRL_STREAM_EN = 32'h4;
  localparam logic [31:0] CTRL_RESTART = 32'h8;
  localparam logic [31:0] CTRL_RUN = CTRL_START | CTRL_LMS_EN | CTRL_STREAM_EN;

  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h001;
  localparam logic [31:0] STATUS_FRAME_LOCK = 32'h002;
  localparam logic [31:0] STATUS_TIMING_LOCK = 32'h004;
  localparam logic [31:0] STATUS_FD_SETTLED = 32'h008;
  localparam logic [31:0] STATUS_SEQ_STATE = 32'h070;
  localparam logic [31:0] STATUS_CFG_BUSY = 32'h100;
  localparam logic [31:0] STATUS_SNAP_BUSY = 32'h200;
  localparam logic [31:0] STATUS_RELOAD = 32'h400;
  localparam logic [31:0] STATUS_CMD_BUSY = 32'h800;

  localparam logic [31:0] IRQ_SYNC_LOST = 32'h1;
  localparam logic [31:0] IRQ_FIFO_OVERFLOW = 32'h2;
  localparam logic [31:0] IRQ_FRAME_LOCKED = 32'h4;
  localparam logic [31:0] IRQ_SEQ_TIMEOUT = 32'h8;
  localparam logic [31:0] IRQ_ALL = 32'hF;

  localparam logic [31:0] SEQ_IDLE = 32'h00;
  localparam logic [31:0] SEQ_FREQ_ACQ = 32'h10;
  localparam logic [31:0] SEQ_PHASE_ACQ = 32'h20;
  localparam logic [31:0] SEQ_TRACK = 32'h30;
  localparam logic [31:0] SEQ_LOCKED = 32'h40;

  // reset values of the read-write registers
  localparam logic [31:0] RESET_NCO_FREQ = 32'h00E4_E4E5;
  localparam logic [31:0] RESET_NCO_RECIP = 32'h001F_23CA;
  localparam logic [31:0] RESET_LOOP_GAINS = 32'h0002_C583;
  localparam logic [31:0] RESET_FRONT_END = 32'h0056_1C4A;
  localparam logic [31:0] RESET_SEQ_PHASE_TIME = 32'h0000_000E;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [7:0]  adc_data;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        sts_frame_lock;
  logic        sts_timing_lock;
  logic        sts_sync_hit;
  logic        sts_overflow;
  logic        clk_fabric = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  prml_channel dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .adc_data       (adc_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .sts_frame_lock (sts_frame_lock),
    .sts_timing_lock(sts_timing_lock),
    .sts_sync_hit   (sts_sync_hit),
    .sts_overflow   (sts_overflow),
    .clk_fabric     (clk_fabric),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  string  kit;
  real    core_period;
  real    fabric_period;
  int     figure_limit;
  int     errors;
  longint core_cycle;
  longint fabric_cycle;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
  endtask

  task automatic note(input string message);
    $display("%s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
  endtask

  bit stop_run;                            // ends the run at the next falling edge of clk_core

  task automatic abort_run();
    stop_run = 1'b1;
    forever @(negedge clk_core);
  endtask

  task automatic finish_run();
    $display("%s: %0d frames matched, %0d with sync ID 7, %0d not compared, %0d closing beats, %0d lock losses",
             test_name, frames_matched, frames_id7, frames_tolerated, closing_beats, lock_losses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // TEST CASE
  string       case_name;
  logic [8:0]  adc_memory [MAX_SAMPLES];   // bit 8 marks an unused entry
  logic [32:0] frame_memory [MAX_FRAMES * FRAME_BEATS];
  logic [4:0]  id_memory [MAX_FRAMES];
  int          adc_count;
  int          frame_count;
  logic [31:0] case_nco_freq;
  logic [31:0] case_nco_recip;
  logic [31:0] case_loop_gains;
  logic [31:0] case_front_end;
  logic [31:0] case_seq_timeout;
  logic [31:0] case_seq_phase_time;
  int          frame_cycles;               // core cycles per frame at the case rate
  int          min_frames;                 // frames that the case must deliver
  real         bits_per_sample;            // channel bits per ADC sample, frequency error included
  int          idle_start;                 // the idle check plays the case from this rising edge
  int          idle_longest [$];           // and the model's longest run of each window
  string       case_suffixes [4] = '{"_adc.hex", "_frames.hex", "_ids.hex", "_registers.txt"};

  function automatic string case_file(input string suffix);
    return {"tests/cases/", case_name, suffix};
  endfunction

  task automatic load_case(input string name);
    int          file;
    string       line;
    string       field;
    string       value_text;
    logic [31:0] value;
    real         rate;
    real         frequency_error;

    case_name = name;
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      adc_memory[i] = 9'h100;
    end
    for (int i = 0; i < MAX_FRAMES * FRAME_BEATS; i++) begin
      frame_memory[i] = 33'h1_0000_0000;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      id_memory[i] = 5'h10;
    end

    // A missing file must fail the run, and $readmemh alone would only warn.
    foreach (case_suffixes[i]) begin
      file = $fopen(case_file(case_suffixes[i]), "r");
      if (file == 0) begin
        fail({"cannot open ", case_file(case_suffixes[i])});
        abort_run();
      end
      $fclose(file);
    end
    $readmemh(case_file("_adc.hex"), adc_memory);
    $readmemh(case_file("_frames.hex"), frame_memory);
    $readmemh(case_file("_ids.hex"), id_memory);

    adc_count = 0;
    while (adc_count < MAX_SAMPLES && !adc_memory[adc_count][8]) begin
      adc_count++;
    end
    frame_count = 0;
    while (frame_count < MAX_FRAMES && !id_memory[frame_count][4]) begin
      frame_count++;
    end
    if (adc_count == 0 || frame_count == 0) begin
      fail({"empty test case ", case_name});
      abort_run();
    end
    for (int i = 0; i < frame_count * FRAME_BEATS; i++) begin
      if (frame_memory[i][32]) begin
        fail($sformatf("%s holds fewer than %0d words", case_file("_frames.hex"), frame_count * FRAME_BEATS));
        abort_run();
      end
    end

    // register settings
    case_nco_freq = RESET_NCO_FREQ;
    case_nco_recip = RESET_NCO_RECIP;
    case_loop_gains = RESET_LOOP_GAINS;
    case_front_end = RESET_FRONT_END;
    case_seq_timeout = '0;
    case_seq_phase_time = RESET_SEQ_PHASE_TIME;
    min_frames = 3;
    bits_per_sample = 0.0;
    idle_start = 0;
    idle_longest.delete();
    file = $fopen(case_file("_registers.txt"), "r");
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "# rate %f channel bits per sample, frequency error %f", rate, frequency_error) == 2) begin
        bits_per_sample = rate * (1.0 + frequency_error);
        continue;
      end
      if ($sscanf(line, "%s %s", field, value_text) != 2 || field.substr(0, 0) == "#") begin
        continue;
      end
      if (value_text.len() > 2 && (value_text.substr(0, 1) == "0x" || value_text.substr(0, 1) == "0X")) begin
        value_text = value_text.substr(2, value_text.len() - 1);
      end
      if (field == "MIN_FRAMES") begin
        void'($sscanf(value_text, "%d", min_frames));
        continue;
      end
      if (field == "IDLE_START") begin
        void'($sscanf(value_text, "%d", idle_start));
        continue;
      end
      if (field == "IDLE_LONGEST") begin
        void'($sscanf(value_text, "%d", value));
        idle_longest.push_back(int'(value));
        continue;
      end
      void'($sscanf(value_text, "%h", value));
      case (field)
        "NCO_FREQ": case_nco_freq = value;
        "NCO_RECIP": case_nco_recip = value;
        "LOOP_GAINS": case_loop_gains = value;
        "FRONT_END": case_front_end = value;
        "SEQ_TIMEOUT": case_seq_timeout = value;
        "SEQ_PHASE_TIME": case_seq_phase_time = value;
        default: ;
      endcase
    end
    $fclose(file);
    frame_cycles = int'(real'(FRAME_BITS) * 16777216.0 / real'(case_nco_freq[23:0]));
    if (bits_per_sample <= 0.0) begin
      fail({"no rate line in ", case_file("_registers.txt")});
      abort_run();
    end
    note($sformatf("case %s: %0d samples, %0d frames, %0d core cycles per frame",
                   case_name, adc_count, frame_count, frame_cycles));
  endtask

  // CLOCKS
  // The fabric clock starts half a picosecond off the core grid, so that no two edges of the two
  // clocks ever coincide and the crossing latencies are exact.
  realtime core_high;
  realtime core_low;
  realtime fabric_high;
  realtime fabric_low;
  realtime fabric_start;

  task automatic set_clocks();
    int core_ps;
    int fabric_ps;

    core_ps = int'(core_period * 1000.0);
    fabric_ps = int'(fabric_period * 1000.0);
    core_period = real'(core_ps) / 1000.0;
    fabric_period = real'(fabric_ps) / 1000.0;
    core_high = real'(core_ps / 2) / 1000.0;
    core_low = real'(core_ps - core_ps / 2) / 1000.0;
    fabric_high = real'(fabric_ps / 2) / 1000.0;
    fabric_low = real'(fabric_ps - fabric_ps / 2) / 1000.0;
    fabric_start = real'(fabric_ps * 37 / 100) / 1000.0 + 0.0005;
  endtask

  function automatic realtime next_core_rise(input realtime after);
    realtime first;
    longint  count;

    first = core_low;
    count = longint'($floor((after - first) / core_period)) + 1;
    if (first + (count - 1) * core_period > after) begin
      count--;
    end
    return first + count * core_period;
  endfunction

  function automatic realtime next_fabric_rise(input realtime after);
    realtime first;
    longint  count;

    first = fabric_start + fabric_low;
    count = longint'($floor((after - first) / fabric_period)) + 1;
    if (first + (count - 1) * fabric_period > after) begin
      count--;
    end
    return first + count * fabric_period;
  endfunction

  // ADC DRIVER
  bit adc_running;
  int mute_from [3];                       // samples mute_from to mute_to-1 are replaced by 0
  int mute_to [3];
  int adc_index;
  bit adc_ran_out;
  longint adc_start_cycle;
  int square_amplitude;                    // square wave instead of the case when not 0
  int square_position;
  int pattern_samples [256];               // repeated instead of the case when pattern_length is not 0
  int pattern_length;
  int pattern_shift;                       // sample pattern_shift is taken at R1
  int core_rises;                          // rising edges of clk_core since rst_core_n rose
  int core_reset_edges;                    // rising edges of clk_core since rst_core_n fell
  int adc_start_rise;                      // the case starts after this rising edge when not 0

  // STREAM STATE
  typedef enum {READY_HIGH, READY_STOP_AT_BEAT, READY_THROTTLE} ready_mode_t;

  ready_mode_t ready_mode;
  int          stop_beat;                  // beat index at which READY_STOP_AT_BEAT drops tready
  bit          stop_engaged;
  logic [15:0] throttle_state;

  bit          stream_checks;
  bit          beats_forbidden;            // any beat is an error
  bit          expect_closing;             // the next new beat must be a closing beat
  bit          closing_after_reset;        // that closing beat follows a core reset (ID 7)
  longint      closing_armed_cycle;
  int          closing_grace;              // cycles after arming in which a presented beat may still pass
  int          data_beats_before_closing;
  longint      beat_presented_cycle;       // when the beat now on the port appeared
  logic        previous_valid;
  logic        previous_ready;
  logic [31:0] previous_data;
  logic [3:0]  previous_keep;
  logic [3:0]  previous_user;
  logic        previous_last;
  logic        previous_sync_hit;
  logic        previous_overflow;
  logic        previous_lock;
  int          core_reset_age;             // falling edges seen with rst_core_n low
  bit          core_held;                  // the last rising edge found the core in reset
  bit          core_reset_applied;         // a rising edge since arming found the core in reset
  bit          beat_after_reset;           // the beat now on the port appeared at or after such an edge

  int          frame_beat;
  logic [2:0]  frame_id;
  logic [31:0] frame_words [FRAME_BEATS];
  int          closing_beats;
  int          frames_complete;
  int          frames_matched;
  int          frames_id7;                 // complete frames with sync ID 7, compared or not
  int          frames_tolerated;
  int          overflow_pulses;
  int          sync_hits;
  int          sync_hits_at_lock;
  int          lock_losses;

  bit          aligned;                    // next_frame is the expected index of the next frame
  int          next_frame;
  int          last_matched_frame;
  int          skipped_frames;             // expected frames passed over when realigning
  bit          content_tolerant;           // frames may differ from the expected ones (muted input)
  int          flywheel_frames [8];        // indices of tolerated frames with ID 7
  int          flywheel_count;

  int          mark_beat;                  // beat index reported through mark_seen
  bit          mark_seen;
  longint      closing_cycle;              // when the last closing beat was presented
  int          closing_frame_beats;        // beats of the frame that it ended
  longint      last_beat_cycles [8];       // when the last beats of the latest aligned frames were presented
  int          last_beat_frames [8];       // and their frames
  int          last_beat_count;

  bit          measuring;
  longint      first_tlast_cycle;
  longint      last_tlast_cycle;
  int          measured_tlasts;

  function automatic bit frame_matches(input int index);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      if (frame_memory[index * FRAME_BEATS + i][31:0] !== frame_words[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(input int index);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      if (frame_memory[index * FRAME_BEATS + i][31:0] !== frame_words[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Words 2 to 58 of a frame whose sync was muted: the mute and the detector's memory reach at most
  // into the first two and the last two words.
  function automatic bit frame_body_matches(input int index);
    for (int i = 2; i < FRAME_BEATS - 2; i++) begin
      if (frame_memory[index * FRAME_BEATS + i][31:0] !== frame_words[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_frame(input int from);
    for (int j = from; j < frame_count; j++) begin
      if (frame_matches(j)) begin
        return j;
      end
    end
    return -1;
  endfunction

  task automatic check_frame_id(input int index);
    if (frame_id == 3'd7) begin
      fail($sformatf("frame %0d arrived intact, sync ID %0d included, but with ID 7 as if the flywheel had supplied its sync",
                     index, id_memory[index][2:0]));
    end else if (frame_id != id_memory[index][2:0]) begin
      fail($sformatf("frame %0d carries sync ID %0d, expected %0d or 7", index, frame_id, id_memory[index][2:0]));
    end
  endtask

  // Compares a complete frame with the expected frames: the first one is found by content, every
  // later one must be the next in the list until the stream is cut, muted or loses lock.
  task automatic frame_done();
    int found;
    int word;

    frames_complete++;
    if (frame_id == 3'd7) begin
      frames_id7++;
      note("frame with sync ID 7");
    end
    if (measuring) begin
      if (measured_tlasts == 0) begin
        first_tlast_cycle = core_cycle;
      end
      last_tlast_cycle = core_cycle;
      measured_tlasts++;
    end

    if (aligned && next_frame < frame_count && frame_matches(next_frame)) begin
      frames_matched++;
      check_frame_id(next_frame);
      last_matched_frame = next_frame;
      next_frame++;
      return;
    end

    if (aligned && content_tolerant && next_frame < frame_count) begin
      frames_tolerated++;
      if (frame_id != 3'd7 && frame_id != id_memory[next_frame][2:0]) begin
        fail($sformatf("frame %0d carries sync ID %0d, expected %0d or 7", next_frame, frame_id,
                       id_memory[next_frame][2:0]));
      end
      if (!frame_body_matches(next_frame)) begin
        fail($sformatf("frame %0d around a muted sync differs from the expected frame in words 2 to 58", next_frame));
      end
      if (frame_id == 3'd7) begin
        flywheel_frames[flywheel_count % 8] = next_frame;
        flywheel_count++;
      end
      last_matched_frame = next_frame;
      next_frame++;
      return;
    end

    if (aligned) begin
      if (next_frame >= frame_count) begin
        fail("more frames received than the test case holds");
      end else begin
        word = first_difference(next_frame);
        fail($sformatf("frame %0d differs from the expected frame at beat %0d (%08h, expected %08h)",
                       next_frame, word, frame_words[word], frame_memory[next_frame * FRAME_BEATS + word][31:0]));
      end
      aligned = 1'b0;
      return;
    end

    found = find_frame(last_matched_frame + 1);
    if (found >= 0) begin
      note($sformatf("stream aligned at expected frame %0d", found));
      skipped_frames += (last_matched_frame >= 0) ? found - last_matched_frame - 1 : 0;
      aligned = 1'b1;
      frames_matched++;
      check_frame_id(found);
      last_matched_frame = found;
      next_frame = found + 1;
    end else if (content_tolerant) begin
      frames_tolerated++;
    end else begin
      fail($sformatf("received frame (sync ID %0d, first word %08h) matches no expected frame after frame %0d",
                     frame_id, frame_words[0], last_matched_frame));
    end
  endtask

  task automatic take_beat();
    if (beats_forbidden) begin
      fail($sformatf("beat sent while the channel is stopped (tuser %h, tlast %b)", m_axis_tuser, m_axis_tlast));
    end

    // closing beat
    if (m_axis_tuser[0]) begin
      assert (m_axis_tkeep == 4'b0001 && m_axis_tlast && m_axis_tdata == '0) else begin
        fail($sformatf("closing beat with tkeep %b, tlast %b, tdata %08h", m_axis_tkeep, m_axis_tlast, m_axis_tdata));
      end
      if (closing_after_reset) begin
        assert (m_axis_tuser[3:1] == 3'd7) else begin
          fail($sformatf("closing beat after a core reset with sync ID %0d, expected 7", m_axis_tuser[3:1]));
        end
      end else if (frame_beat > 0) begin
        assert (m_axis_tuser[3:1] == frame_id) else begin
          fail($sformatf("closing beat with sync ID %0d ends a frame with ID %0d", m_axis_tuser[3:1], frame_id));
        end
      end else if (!expect_closing) begin
        fail("closing beat with no frame open");
      end
      note($sformatf("closing beat after %0d beats of the frame", frame_beat));
      closing_frame_beats = frame_beat;
      closing_cycle = beat_presented_cycle;
      closing_beats++;
      expect_closing = 1'b0;
      closing_after_reset = 1'b0;
      core_reset_applied = 1'b0;
      frame_beat = 0;
      aligned = 1'b0;
      return;
    end

    if (expect_closing) begin
      data_beats_before_closing++;
      if (closing_after_reset && beat_after_reset) begin
        fail($sformatf("beat %0d of the open frame was presented after the core reset was applied", frame_beat));
      end else if (!closing_after_reset && beat_presented_cycle > closing_armed_cycle + closing_grace) begin
        fail($sformatf("beat %0d of the open frame was presented after a closing beat became due", frame_beat));
      end
    end

    // frame beat
    if (frame_beat == 0) begin
      frame_id = m_axis_tuser[3:1];
    end else if (m_axis_tuser[3:1] != frame_id) begin
      fail($sformatf("sync ID changed from %0d to %0d at beat %0d", frame_id, m_axis_tuser[3:1], frame_beat));
    end
    if (frame_beat == FRAME_BEATS - 1) begin
      assert (m_axis_tlast && m_axis_tkeep == 4'b0011 && m_axis_tdata[31:12] == '0) else begin
        fail($sformatf("beat 60 with tlast %b, tkeep %b, tdata %08h", m_axis_tlast, m_axis_tkeep, m_axis_tdata));
      end
      if (aligned) begin
        last_beat_cycles[last_beat_count % 8] = beat_presented_cycle;
        last_beat_frames[last_beat_count % 8] = next_frame;
        last_beat_count++;
      end
    end else begin
      assert (!m_axis_tlast && m_axis_tkeep == 4'b1111) else begin
        fail($sformatf("beat %0d with tlast %b and tkeep %b", frame_beat, m_axis_tlast, m_axis_tkeep));
      end
    end
    if (frame_beat == mark_beat) begin
      mark_seen = 1'b1;
    end
    frame_words[frame_beat] = m_axis_tdata;
    frame_beat++;
    if (m_axis_tlast || frame_beat == FRAME_BEATS) begin
      if (frame_beat == FRAME_BEATS) begin
        frame_done();
      end
      frame_beat = 0;
    end
  endtask

  // CORE SIDE DRIVER AND MONITOR
  // Inputs change and outputs are sampled at the falling edge, half a cycle away from every edge
  // of the design. The values seen here are those that the next rising edge will use.
  longint watchdog_cycles;

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle - adc_start_cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      stop_run = 1'b1;
    end
    if (errors >= MAX_ERRORS) begin
      stop_run = 1'b1;
    end
    if (stop_run) begin
      finish_run();
    end

    // adc
    if (adc_start_rise != 0 && core_rises == adc_start_rise) begin
      adc_index = 0;
      adc_running = 1'b1;
      adc_start_cycle = core_cycle;
      adc_start_rise = 0;
    end
    if (square_amplitude != 0) begin
      adc_data = (square_position < SQUARE_HALF) ? 8'(square_amplitude) : 8'(-square_amplitude);
      square_position = (square_position + 1) % (2 * SQUARE_HALF);
    end else if (pattern_length != 0) begin
      adc_data = 8'(pattern_samples[(core_rises + pattern_shift) % pattern_length]);
    end else if (adc_running) begin
      if (adc_index < adc_count) begin
        adc_data = adc_memory[adc_index][7:0];
        for (int i = 0; i < 3; i++) begin
          if (adc_index >= mute_from[i] && adc_index < mute_to[i]) begin
            adc_data = 8'h00;
          end
        end
        adc_index++;
      end else begin
        adc_data = 8'h00;
        if (!adc_ran_out) begin
          adc_ran_out = 1'b1;
          fail("the ADC samples of the test case ran out before the run ended");
        end
      end
    end else begin
      adc_data = 8'h00;
    end

    // ready
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_STOP_AT_BEAT: begin
        if (m_axis_tvalid && !m_axis_tuser[0] && frame_beat == stop_beat) begin
          stop_engaged = 1'b1;
        end
        m_axis_tready = !stop_engaged;
      end
      READY_THROTTLE: begin
        throttle_state = {throttle_state[14:0],
                          throttle_state[15] ^ throttle_state[13] ^ throttle_state[12] ^ throttle_state[10]};
        m_axis_tready = throttle_state[0] | throttle_state[1];
      end
      default: m_axis_tready = 1'b1;
    endcase

    // core reset timeline
    if (!rst_core_n) begin
      core_reset_age++;
    end else begin
      core_reset_age = 0;
    end

    if (stream_checks) begin
      // handshake
      if (previous_valid && !previous_ready) begin
        assert (m_axis_tvalid) else fail("tvalid dropped before the beat was accepted");
        assert (m_axis_tdata == previous_data && m_axis_tkeep == previous_keep && m_axis_tuser == previous_user
                && m_axis_tlast == previous_last) else begin
          fail("beat changed while tvalid was high and tready low");
        end
      end
      if (m_axis_tvalid) begin
        assert (m_axis_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}) else begin
          fail($sformatf("tkeep %b not contiguous from byte 0", m_axis_tkeep));
        end
        assert (m_axis_tlast || m_axis_tkeep == 4'b1111) else fail("tkeep not all ones in a beat without TLAST");
        assert (!m_axis_tuser[0] || m_axis_tlast) else fail("tuser[0] set in a beat without TLAST");
        if (!previous_valid || previous_ready) begin
          beat_presented_cycle = core_cycle;
          beat_after_reset = core_reset_applied;
          if (core_held) begin
            fail("new beat presented while the core is in reset");
          end
        end
        if (m_axis_tready) begin
          take_beat();
        end
      end

      // status
      if (core_held) begin
        assert (!sts_frame_lock && !sts_timing_lock && !sts_sync_hit && !sts_overflow) else begin
          fail("status output high in core reset");
        end
      end
      assert (!(sts_sync_hit && previous_sync_hit)) else fail("sts_sync_hit high for two cycles");
      assert (!(sts_overflow && previous_overflow)) else fail("sts_overflow high for two cycles");
      if (sts_sync_hit) begin
        sync_hits++;
      end
      if (sts_overflow) begin
        overflow_pulses++;
      end
      if (!previous_lock && sts_frame_lock) begin
        sync_hits_at_lock = sync_hits;
        note("sts_frame_lock rose");
      end
      if (previous_lock && !sts_frame_lock) begin
        note("sts_frame_lock fell");
        lock_losses++;
        aligned = 1'b0;
      end
    end

    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_keep = m_axis_tkeep;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
    previous_sync_hit = sts_sync_hit;
    previous_overflow = sts_overflow;
    previous_lock = sts_frame_lock;
  end

  // The core's own reset is applied at E2, so E3 is the first edge in reset and R4 the last
  // (interface specification, Core reset alone). These counts are taken at the rising edge,
  // because a task that moves rst_core_n at a falling edge races the monitor there.
  always @(posedge clk_core) begin
    core_rises = rst_core_n ? core_rises + 1 : 0;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_held = core_reset_edges >= 3 || (rst_core_n && core_rises <= 4);
    if (core_held) begin
      core_reset_applied = 1'b1;
    end
  end

  // FABRIC SIDE MONITOR
  bit     fabric_checks;
  bit     irq_forbidden;
  int     fabric_reset_age;

  always @(negedge clk_fabric) begin
    fabric_cycle++;
    if (!hresetn) begin
      fabric_reset_age++;
    end else begin
      fabric_reset_age = 0;
    end
    if (fabric_checks) begin
      assert (hresp == 1'b0) else fail("hresp not OKAY");
      if (fabric_reset_age >= 2) begin
        assert (hreadyout && hrdata == '0 && !irq) else begin
          fail($sformatf("in hresetn: hreadyout %b, hrdata %08h, irq %b", hreadyout, hrdata, irq));
        end
      end
      if (irq_forbidden) begin
        assert (!irq) else fail("irq raised with no event");
      end
    end
  end

  // AHB MASTER
  // One process drives the bus. The tasks below only post a request to it, because Verilator
  // inlines every task call and the bus code would otherwise be copied at each call site.
  typedef enum {AHB_BATCH, AHB_WRITE, AHB_READ, AHB_EXPECT, AHB_WAIT} ahb_operation_t;

  bit          transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_address [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0]  transfer_size [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  realtime     transfer_end [MAX_TRANSFERS];   // rising edge that ends the data phase

  bit             ahb_request;
  ahb_operation_t ahb_operation;
  int             ahb_count;
  bit             ahb_release_reset;           // hresetn rises with the first address phase
  bit             ahb_narrow;                  // a batch uses transfer_size as set
  logic [11:0]    ahb_address;
  logic [31:0]    ahb_data;
  logic [31:0]    ahb_mask;
  longint         ahb_limit;
  string          ahb_what;

  function automatic bit is_config(input logic [11:0] address);
    return address inside {REG_NCO_FREQ, REG_NCO_RECIP, REG_LOOP_GAINS, REG_FRONT_END};
  endfunction

  task automatic ahb_call(input ahb_operation_t operation, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input longint limit, input string what);
    ahb_operation = operation;
    ahb_address = address;
    ahb_data = data;
    ahb_mask = mask;
    ahb_limit = limit;
    ahb_what = what;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  // Runs transfers 0 to count-1 back to back.
  task automatic ahb_run(input int count, input bit release_reset);
    ahb_count = count;
    ahb_release_reset = release_reset;
    ahb_call(AHB_BATCH, '0, '0, '0, 0, "");
    ahb_narrow = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_call(AHB_WRITE, address, data, '0, 0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_call(AHB_READ, address, '0, '0, 0, "");
    data = transfer_rdata[0];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    ahb_call(AHB_EXPECT, address, value, mask, 0, what);
  endtask

  // Polls a register until the masked value appears.
  task automatic reg_wait(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input longint fabric_cycles, input string what);
    ahb_call(AHB_WAIT, address, value, mask, fabric_cycles, what);
  endtask

  initial begin : ahb_master
    int     address_index;
    int     data_index;
    int     issued;
    int     stall;
    int     count;
    bit     ready;
    bit     release_reset;
    longint limit;

    forever begin
      wait (ahb_request);
      limit = fabric_cycle + ahb_limit;
      release_reset = ahb_release_reset && ahb_operation == AHB_BATCH;
      ahb_release_reset = 1'b0;
      forever begin
        count = ahb_count;
        if (ahb_operation != AHB_BATCH) begin
          count = 1;
          transfer_write[0] = ahb_operation == AHB_WRITE;
          transfer_address[0] = ahb_address;
          transfer_wdata[0] = ahb_data;
        end
        if (ahb_operation != AHB_BATCH || !ahb_narrow) begin
          for (int i = 0; i < count; i++) begin
            transfer_size[i] = 3'b010;
          end
        end
        for (int i = 0; i < count; i++) begin
          transfer_waits[i] = 0;
        end

        // transfers
        @(negedge clk_fabric);
        if (release_reset) begin
          hresetn = 1'b1;
        end
        address_index = 0;
        data_index = -1;
        issued = 1;
        stall = 0;
        forever begin
          if (address_index >= 0) begin
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = transfer_address[address_index];
            hwrite = transfer_write[address_index];
            hsize = transfer_size[address_index];
          end else begin
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
          end
          if (data_index >= 0 && transfer_write[data_index]) begin
            hwdata = transfer_wdata[data_index];
          end

          ready = hreadyout;
          if (data_index < 0 || transfer_write[data_index]) begin
            assert (hrdata == '0) else fail($sformatf("hrdata %08h outside the data phase of a read", hrdata));
          end
          if (data_index < 0) begin
            assert (ready) else fail("hreadyout low with no transfer in its data phase");
          end else begin
            if (!transfer_write[data_index] || !is_config(transfer_address[data_index])) begin
              assert (ready) else begin
                fail($sformatf("wait state on a %s of address %03h", transfer_write[data_index] ? "write" : "read",
                               transfer_address[data_index]));
              end
            end
            if (ready) begin
              transfer_rdata[data_index] = hrdata;
              transfer_end[data_index] = $realtime + fabric_low;
              stall = 0;
            end else begin
              transfer_waits[data_index]++;
              stall++;
              if (stall > 20000) begin
                fail($sformatf("hreadyout held low for %0d cycles on address %03h", stall, transfer_address[data_index]));
                stop_run = 1'b1;
              end
            end
          end
          if (ready) begin
            data_index = address_index;
            address_index = (issued < count) ? issued : -1;
            if (issued < count) begin
              issued++;
            end
          end
          if (address_index < 0 && data_index < 0) begin
            break;
          end
          @(negedge clk_fabric);
        end

        // checks on the value read
        if (ahb_operation != AHB_WAIT || (transfer_rdata[0] & ahb_mask) == (ahb_data & ahb_mask)) begin
          break;
        end
        if (fabric_cycle > limit) begin
          fail($sformatf("%s: register %03h still reads %08h, expected %08h under mask %08h",
                         ahb_what, ahb_address, transfer_rdata[0], ahb_data, ahb_mask));
          break;
        end
      end
      if (ahb_operation == AHB_EXPECT && (transfer_rdata[0] & ahb_mask) !== (ahb_data & ahb_mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                       ahb_what, ahb_address, transfer_rdata[0], ahb_data, ahb_mask));
      end
      ahb_request = 1'b0;
    end
  end

  task automatic read_snapshot(output logic [31:0] frames, output logic [31:0] misses,
                               output logic [31:0] integrator, output logic [31:0] gain_run);
    reg_write(REG_SNAPSHOT, 32'h1);
    reg_wait(REG_SNAPSHOT, 32'h1, 32'h0, 64, "snapshot");
    reg_read(REG_FRAMES, frames);
    reg_read(REG_SYNC_MISSES, misses);
    reg_read(REG_NCO_INTEGRATOR, integrator);
    reg_read(REG_GAIN_RUN, gain_run);
  endtask

  // A snapshot taken in lock, against the case. The integrator holds the frequency error in NCO
  // steps, the gain brings the mean AGC output to AGC_TARGET, and the longest run of a window is
  // one of the two 9T runs of a sync.
  localparam int GAIN_WINDOW = 8192;        // samples before the snapshot
  localparam real INTEGRATOR_TOLERANCE = 0.0005 * 16777216.0;
  localparam real GAIN_TOLERANCE = 0.10;
  localparam int LONGEST_TOLERANCE = 16;

  task automatic check_measurements(input logic [31:0] integrator, input logic [31:0] gain_run,
                                    input string what);
    int  first;
    real mean;
    real magnitude;
    real expected_integrator;
    real expected_gain;
    real measured_integrator;
    int  longest;

    expected_integrator = bits_per_sample * 16777216.0 - real'(case_nco_freq[23:0]);
    measured_integrator = real'($signed(integrator[23:0]));
    first = adc_index > GAIN_WINDOW ? adc_index - GAIN_WINDOW : 0;
    mean = 0.0;
    for (int i = first; i < adc_index; i++) begin
      mean += real'($signed(adc_memory[i][7:0]));
    end
    mean /= real'(adc_index - first);
    magnitude = 0.0;
    for (int i = first; i < adc_index; i++) begin
      magnitude += (real'($signed(adc_memory[i][7:0])) > mean) ? real'($signed(adc_memory[i][7:0])) - mean
                                                              : mean - real'($signed(adc_memory[i][7:0]));
    end
    magnitude /= real'(adc_index - first);
    expected_gain = 256.0 * real'(case_front_end[14:8]) / magnitude;
    longest = int'(gain_run[26:16]);
    note($sformatf("%s: integrator %0d, expected %0.0f; gain %0d, expected %0.1f; longest run %0d",
                   what, $signed(integrator[23:0]), expected_integrator, gain_run[11:0], expected_gain, longest));

    if (measured_integrator - expected_integrator > INTEGRATOR_TOLERANCE
        || expected_integrator - measured_integrator > INTEGRATOR_TOLERANCE) begin
      fail($sformatf("%s: NCO_INTEGRATOR %0d, the frequency error of the case gives %0.0f",
                     what, $signed(integrator[23:0]), expected_integrator));
    end
    if (real'(gain_run[11:0]) > expected_gain * (1.0 + GAIN_TOLERANCE)
        || real'(gain_run[11:0]) < expected_gain * (1.0 - GAIN_TOLERANCE)) begin
      fail($sformatf("%s: AGC gain %0d, the amplitude of the samples gives %0.1f", what, gain_run[11:0], expected_gain));
    end
    if (longest > NINE_T + LONGEST_TOLERANCE || longest < NINE_T - LONGEST_TOLERANCE) begin
      fail($sformatf("%s: longest run %0d, a 9T run is %0d", what, longest, NINE_T));
    end
  endtask

  task automatic check_reset_registers(input string what);
    reg_expect(REG_ID, '1, ID_VALUE, what);
    reg_expect(REG_CTRL, '1, 32'h0, what);
    reg_expect(REG_IRQ_STATUS, '1, 32'h0, what);
    reg_expect(REG_IRQ_ENABLE, '1, 32'h0, what);
    reg_expect(REG_NCO_FREQ, '1, RESET_NCO_FREQ, what);
    reg_expect(REG_NCO_RECIP, '1, RESET_NCO_RECIP, what);
    reg_expect(REG_LOOP_GAINS, '1, RESET_LOOP_GAINS, what);
    reg_expect(REG_FRONT_END, '1, RESET_FRONT_END, what);
    reg_expect(REG_SEQ_TIMEOUT, '1, 32'h0, what);
    reg_expect(REG_SEQ_PHASE_TIME, '1, RESET_SEQ_PHASE_TIME, what);
    reg_expect(REG_FRAMES, '1, 32'h0, what);
    reg_expect(REG_SYNC_MISSES, '1, 32'h0, what);
    reg_expect(REG_NCO_INTEGRATOR, '1, 32'h0, what);
    reg_expect(REG_GAIN_RUN, '1, 32'h0, what);
    reg_expect(REG_STATUS, STATUS_SEQ_STATE | STATUS_FRAME_LOCK | STATUS_TIMING_LOCK | STATUS_SNAP_BUSY,
               SEQ_IDLE, what);
  endtask

  // WAITS
  task automatic core_cycles(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(input longint count);
    repeat (count) @(negedge clk_fabric);
  endtask

  task automatic wait_frame_lock(input int frames, input string what);
    longint limit;

    limit = core_cycle + longint'(frames) * frame_cycles;
    while (!sts_frame_lock && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (!sts_frame_lock) begin
      fail($sformatf("%s: no frame lock within %0d frames", what, frames));
      abort_run();
    end
    note($sformatf("%s: frame lock", what));
  endtask

  task automatic wait_matched(input int count, input string what);
    int     target;
    longint limit;

    target = frames_matched + count;
    limit = core_cycle + longint'(count + 3) * frame_cycles;
    while (frames_matched < target && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (frames_matched < target) begin
      fail($sformatf("%s: %0d of %0d frames matched in time", what, count - (target - frames_matched), count));
      abort_run();
    end
  endtask

  // Waits for the closing beat that arm_closing asked for.
  task automatic wait_closing(input longint cycles, input string what);
    longint limit;

    limit = core_cycle + cycles;
    while (expect_closing && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (expect_closing) begin
      fail($sformatf("%s: no closing beat within %0d cycles", what, cycles));
    end
  endtask

  task automatic wait_mark(input int beat, input string what);
    longint limit;

    mark_beat = beat;
    mark_seen = 1'b0;
    limit = core_cycle + 2 * frame_cycles;
    while (!mark_seen && core_cycle < limit) begin
      @(negedge clk_core);
    end
    mark_beat = -1;
    if (!mark_seen) begin
      fail($sformatf("%s: beat %0d never came", what, beat));
      abort_run();
    end
  endtask

  // Follows the stream until the case has about two frames of samples left.
  task automatic wait_case_end(input string what);
    int matched;

    matched = frames_matched;
    while (adc_index < adc_count - 2 * frame_cycles) begin
      @(negedge clk_core);
    end
    note($sformatf("%s: %0d frames matched", what, frames_matched - matched));
  endtask

  // After a core reset the grace is not used: a data beat may pass if it was presented before E3.
  task automatic arm_closing(input int grace, input bit after_reset);
    expect_closing = 1'b1;
    closing_after_reset = after_reset;
    closing_armed_cycle = core_cycle;
    closing_grace = grace;
    data_beats_before_closing = 0;
    core_reset_applied = 1'b0;
  endtask

  // CHANNEL CONTROL
  task automatic program_case();
    reg_write(REG_NCO_FREQ, case_nco_freq);
    reg_write(REG_NCO_RECIP, case_nco_recip);
    reg_write(REG_LOOP_GAINS, case_loop_gains);
    reg_write(REG_FRONT_END, case_front_end);
    reg_write(REG_SEQ_TIMEOUT, case_seq_timeout);
    reg_write(REG_SEQ_PHASE_TIME, case_seq_phase_time);
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
  endtask

  // Plays the case from its first sample, which also lets the matcher find earlier frames of the
  // list again. A run restarts the samples only while the channel is in reset or stopped.
  task automatic start_adc();
    @(negedge clk_core);
    adc_index = 0;
    adc_running = 1'b1;
    adc_start_cycle = core_cycle;
    last_matched_frame = -1;
    aligned = 1'b0;
  endtask

  // Waits for frame lock and checks what software sees of it.
  task automatic acquire(input string what);
    wait_frame_lock(40, what);
    reg_wait(REG_STATUS, STATUS_SEQ_STATE | STATUS_FRAME_LOCK | STATUS_TIMING_LOCK,
             SEQ_LOCKED | STATUS_FRAME_LOCK | STATUS_TIMING_LOCK, 32, what);
    assert (sts_timing_lock) else fail({what, ": sts_timing_lock low while locked"});
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_LOCKED, IRQ_FRAME_LOCKED, what);
    assert (irq) else fail({what, ": irq low with FRAME_LOCKED set and enabled"});
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_LOCKED);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_LOCKED, 32'h0, what);
    fabric_cycles(1);
    assert (!irq) else fail({what, ": irq high after FRAME_LOCKED was cleared"});
  endtask

  task automatic start_channel(input string what);
    program_case();
    start_adc();
    reg_write(REG_CTRL, CTRL_RUN);
    acquire(what);
  endtask

  // rst_core_n changes at a falling edge of clk_core
  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    arm_closing(0, 1'b1);
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Waits until the fabric sees the core out of reset with the reload done.
  task automatic wait_reload(input string what);
    reg_wait(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_RELOAD | STATUS_CFG_BUSY, 32'h0, 200, what);
  endtask

  // POWER-UP
  task automatic power_up();
    fabric_cycles(10);
    core_cycles(40);
    fabric_checks = 1'b1;
    assert (!m_axis_tvalid) else fail("tvalid high in the power-up reset");
    assert (!sts_frame_lock && !sts_timing_lock && !sts_sync_hit && !sts_overflow) else begin
      fail("status output high in the power-up reset");
    end
    stream_checks = 1'b1;

    fabric_cycles(1);
    hresetn = 1'b1;
    core_cycles(3);
    rst_core_n = 1'b1;
    arm_closing(0, 1'b1);
    wait_closing(64, "power-up");
    wait_reload("power-up reload");
  endtask

  // IDLE AFTER POWER-UP
  // With the reset settings and the sequencer idle, the front end passes the samples unchanged,
  // the equalizer has its reset taps and the NCO steps by NCO_FREQ alone, so the longest run
  // that the frequency detector finds in each window must be the reference model's.
  task automatic check_idle_detector();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    real         window;

    if (idle_longest.size() == 0) begin
      fail({"idle check: no IDLE_LONGEST in ", case_file("_registers.txt")});
      return;
    end
    if (core_rises >= idle_start) begin
      fail($sformatf("idle check: rising edge %0d after the core reset is past, the case starts at %0d",
                     core_rises, idle_start));
      return;
    end
    adc_start_rise = idle_start;
    window = real'(WINDOW_STROBES) * 16777216.0 / real'(RESET_NCO_FREQ[23:0]);
    foreach (idle_longest[k]) begin
      while (real'(core_rises) < (real'(k) + 1.5) * window) begin
        @(negedge clk_core);
      end
      read_snapshot(frames, misses, integrator, gain_run);
      if (gain_run[26:16] != idle_longest[k] || gain_run[11:0] != 12'd256 || integrator[23:0] != 0) begin
        fail($sformatf("idle window %0d: longest run %0d, gain %0d, integrator %06h; the model gives %0d, 256 and 0",
                       k, gain_run[26:16], gain_run[11:0], integrator[23:0], idle_longest[k]));
      end
    end
    note($sformatf("idle check: %0d windows as in the model", idle_longest.size()));
    adc_running = 1'b0;
  endtask

  // WORKLOAD
  // Sustained stream at the top channel rate with tready high, and the throughput figure.
  task automatic test_workload();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    longint      bits;
    longint      cycles;
    longint      figure;

    check_reset_registers("after power-up");
    check_idle_detector();
    start_channel("acquisition");
    measuring = 1'b1;
    wait_case_end("sustained stream");
    measuring = 1'b0;
    if (frames_matched < min_frames) begin
      fail($sformatf("%0d frames matched, the case asks for %0d", frames_matched, min_frames));
    end

    bits = longint'(FRAME_BITS) * (measured_tlasts - 1);
    cycles = last_tlast_cycle - first_tlast_cycle;
    figure = cycles > 0 ? bits * 1000 / cycles : 0;
    $display("FIGURE channel_bits_per_kcycle %0d", figure);
    if (figure < figure_limit) begin
      fail($sformatf("%0d channel bits per 1000 cycles, the limit is %0d", figure, figure_limit));
    end
    // The third hit comes with the lock and each frame with its own ID brings one more, and up to
    // two syncs of frames still in flight may have been counted too.
    if (sync_hits - sync_hits_at_lock < frames_complete - frames_id7 - 1
        || sync_hits - sync_hits_at_lock > frames_complete - frames_id7 + 2) begin
      fail($sformatf("%0d sts_sync_hit pulses after lock for %0d frames with their own sync ID",
                     sync_hits - sync_hits_at_lock, frames_complete - frames_id7));
    end
    if (closing_beats != 1 || lock_losses != 0 || overflow_pulses != 0) begin
      fail($sformatf("%0d closing beats, %0d lock losses and %0d overflows in a clean run",
                     closing_beats, lock_losses, overflow_pulses));
    end

    read_snapshot(frames, misses, integrator, gain_run);
    note($sformatf("FRAMES %08h SYNC_MISSES %08h NCO_INTEGRATOR %08h GAIN_RUN %08h",
                   frames, misses, integrator, gain_run));
    check_measurements(integrator, gain_run, "snapshot after the sustained stream");
    if (frames[31:16] != 0 || misses[31:16] != 0) begin
      fail($sformatf("counters after a clean run: FRAMES %08h, SYNC_MISSES %08h", frames, misses));
    end
    if (int'(frames[15:0]) < frames_complete || int'(frames[15:0]) > frames_complete + 1) begin
      fail($sformatf("FRAMES counts %0d frames sent, %0d were received", frames[15:0], frames_complete));
    end
    if (int'(misses[15:0]) < frames_id7 || int'(misses[15:0]) > frames_id7 + 1) begin
      fail($sformatf("SYNC_MISSES counts %0d flywheel syncs, %0d frames came with ID 7", misses[15:0], frames_id7));
    end
  endtask

  // Watches that nothing is sent and the frame sync stays unlocked.
  task automatic quiet_period(input longint cycles, input string what);
    bit locked;

    locked = 1'b0;
    beats_forbidden = 1'b1;
    repeat (cycles) begin
      @(negedge clk_core);
      if (sts_frame_lock && !locked) begin
        locked = 1'b1;
        fail({what, ": sts_frame_lock high"});
      end
    end
    beats_forbidden = 1'b0;
  endtask

  // core cycles that cover a number of fabric cycles
  function automatic int fabric_in_core(input int count);
    return int'($ceil(count * fabric_period / core_period));
  endfunction

  // LOW RATE
  // Acquisition at the lowest channel rate. The core reset then falls where valid is low in about
  // 94% of the cycles on ASAP7, so the gated state must take the reset without a valid sample. The
  // case holds no samples for a second acquisition at this rate.
  task automatic test_lowrate();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;

    start_channel("acquisition at the lowest rate");
    wait_matched(min_frames, "frames at the lowest rate");
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "snapshot at the lowest rate");

    core_reset_assert();
    core_cycles(12);
    core_reset_release();
    wait_closing(64, "core reset at the lowest rate");
    wait_reload("reload after the core reset");
    read_snapshot(frames, misses, integrator, gain_run);
    if (frames != 0 || misses != 0) begin
      fail($sformatf("counters not cleared by the core reset: FRAMES %08h, SYNC_MISSES %08h", frames, misses));
    end
    reg_expect(REG_STATUS, STATUS_FRAME_LOCK | STATUS_TIMING_LOCK, 32'h0, "after the core reset");

    // two frame periods are shorter than the two detector windows that a new acquisition needs
    quiet_period(2 * frame_cycles < adc_count - adc_index - frame_cycles / 2 ? 2 * frame_cycles
                 : adc_count - adc_index - frame_cycles / 2, "after the core reset");
  endtask

  // EQUALIZER ADAPTATION
  // Ends the square_wave run, after the near-tie stream. The case's read signal has a pre-cursor echo
  // that the reset taps do not equalize, and in the reference model they lose bits in the checked
  // frames (the case's registers file). With LMS_EN the taps adapt in tracking, so every frame after
  // lock must arrive bit for bit and lock must hold.
  task automatic test_eq_adapt();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;

    // the near-tie stream stopped, then a core reset
    wait_mark(30, "equalizer adaptation: stop");
    reg_write(REG_CTRL, 32'h0);
    arm_closing(fabric_in_core(3) + 8, 1'b0);
    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 4, "equalizer adaptation: START cleared");
    wait_closing(fabric_in_core(4) + 64, "equalizer adaptation: stop");
    adc_running = 1'b0;
    core_reset_assert();
    core_cycles(12);
    core_reset_release();
    wait_closing(64, "equalizer adaptation: core reset");
    wait_reload("equalizer adaptation: reload after the core reset");

    load_case({kit, "_eq_adapt"});
    watchdog_cycles = longint'(adc_count) + 40 * longint'(frame_cycles);
    start_channel("equalizer adaptation: acquisition");
    wait_matched(min_frames, "equalizer adaptation: frames with the taps adapted");
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "equalizer adaptation: snapshot");
    if (misses[31:16] != 0) begin
      fail($sformatf("equalizer adaptation: lock lost %0d times", misses[31:16]));
    end
  endtask

  // FREQUENCY OFFSET
  // The case turns the frequency detector's loop gain down to nothing, so the phase loop acquires
  // from the residual error itself. A RESTART then stops the stream and acquisition runs again.
  task automatic test_frequency_offset();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;

    start_channel("acquisition from the residual frequency error");
    wait_matched(min_frames, "frames after acquisition");
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "snapshot after acquisition");
    if (misses[31:16] != 0) begin
      fail($sformatf("lock lost %0d times", misses[31:16]));
    end

    wait_mark(30, "RESTART");
    reg_write(REG_CTRL, CTRL_RUN | CTRL_RESTART);
    arm_closing(fabric_in_core(3) + 8, 1'b0);
    reg_expect(REG_CTRL, '1, CTRL_RUN, "RESTART reads 0");
    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_FREQ_ACQ, 4, "state after RESTART");
    wait_closing(fabric_in_core(4) + 64, "RESTART");
    quiet_period(frame_cycles / 4, "after RESTART");
    start_adc();
    acquire("acquisition after RESTART");
    wait_matched(2, "frames after RESTART");
  endtask

  // CORE RESET
  // A core reset at beat 30 with tready low and again with it high (DR-4), each with an AHB
  // access in the first fabric cycle after the release (DR-5) and a reload of the final words.
  // A third reset falls with tready high while the FIFO holds three data beats.
  task automatic test_core_reset();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    longint      limit;
    int          closing_before;

    start_channel("acquisition");
    wait_matched(2, "frames before the reset");
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "snapshot before the reset");

    // tready low at beat 30
    stop_beat = 30;
    stop_engaged = 1'b0;
    ready_mode = READY_STOP_AT_BEAT;
    limit = core_cycle + 2 * frame_cycles;
    while (!stop_engaged && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (!stop_engaged) begin
      fail("beat 30 never presented");
      abort_run();
    end
    core_cycles(8);
    core_reset_assert();
    start_adc();
    reg_wait(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, 8, "CORE_IN_RESET after the assertion");

    // writes in core reset complete at once, counters keep the last snapshot
    transfer_write[0] = 1'b1;
    transfer_address[0] = REG_NCO_FREQ;
    transfer_wdata[0] = 32'h0;
    transfer_write[1] = 1'b1;
    transfer_address[1] = REG_LOOP_GAINS;
    transfer_wdata[1] = case_loop_gains;
    ahb_run(2, 1'b0);
    if (transfer_waits[0] != 0 || transfer_waits[1] != 0) begin
      fail($sformatf("configuration writes in core reset waited %0d and %0d cycles", transfer_waits[0], transfer_waits[1]));
    end
    reg_expect(REG_FRAMES, '1, frames, "FRAMES in core reset");
    reg_write(REG_SNAPSHOT, 32'h1);
    reg_expect(REG_STATUS, STATUS_SNAP_BUSY, 32'h0, "SNAPSHOT write in core reset");
    while (core_reset_age < 40) begin
      @(negedge clk_core);
    end
    assert (m_axis_tvalid) else fail("held beat lost in core reset");

    // the right frequency word in the first fabric cycle after the release
    core_reset_release();
    transfer_write[0] = 1'b1;
    transfer_address[0] = REG_NCO_FREQ;
    transfer_wdata[0] = case_nco_freq;
    transfer_write[1] = 1'b0;
    transfer_address[1] = REG_NCO_FREQ;
    ahb_run(2, 1'b0);
    if (transfer_waits[0] != 0) begin
      fail($sformatf("write in the first cycle after the core reset waited %0d cycles", transfer_waits[0]));
    end
    if (transfer_rdata[1] != case_nco_freq) begin
      fail($sformatf("NCO_FREQ reads %08h after a write in the first cycle, expected %08h", transfer_rdata[1], case_nco_freq));
    end

    core_cycles(20);
    ready_mode = READY_HIGH;
    wait_closing(64, "core reset with tready low");
    if (data_beats_before_closing != 1) begin
      fail($sformatf("%0d beats before the closing beat, only the held beat 30 may pass", data_beats_before_closing));
    end
    quiet_period(frame_cycles, "after the core reset");
    wait_reload("reload after the core reset");
    read_snapshot(frames, misses, integrator, gain_run);
    if (frames != 0 || misses != 0) begin
      fail($sformatf("counters not cleared by the core reset: FRAMES %08h, SYNC_MISSES %08h", frames, misses));
    end
    acquire("reacquisition after the reset with tready low");
    wait_matched(2, "frames after the reset with tready low");

    // tready high at beat 30
    wait_mark(30, "reset with tready high");
    core_reset_assert();
    start_adc();
    core_cycles(20);
    core_reset_release();
    transfer_write[0] = 1'b0;
    transfer_address[0] = REG_STATUS;
    transfer_write[1] = 1'b1;
    transfer_address[1] = REG_FRONT_END;
    transfer_wdata[1] = case_front_end;
    transfer_write[2] = 1'b0;
    transfer_address[2] = REG_FRONT_END;
    ahb_run(3, 1'b0);
    if (!transfer_rdata[0][0]) begin
      fail($sformatf("STATUS %08h in the first cycle after the core reset, CORE_IN_RESET expected", transfer_rdata[0]));
    end
    // this write may meet the reload launch and then waits like any other
    if (transfer_waits[1] > 5 || transfer_rdata[2] != case_front_end) begin
      fail($sformatf("FRONT_END write after the core reset: %0d wait states, reads %08h", transfer_waits[1], transfer_rdata[2]));
    end
    wait_closing(64, "core reset with tready high");
    if (data_beats_before_closing != 0) begin
      fail($sformatf("%0d beats of the cut frame after the core reset", data_beats_before_closing));
    end
    wait_reload("reload after the second core reset");
    acquire("reacquisition after the reset with tready high");
    wait_matched(2, "frames after the reset with tready high");

    // tready held from beat 40 until the FIFO holds three data beats, then high as the reset falls
    stop_beat = 40;
    stop_engaged = 1'b0;
    ready_mode = READY_STOP_AT_BEAT;
    limit = core_cycle + 2 * frame_cycles;
    while (!stop_engaged && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (!stop_engaged) begin
      fail("beat 40 never presented");
      abort_run();
    end
    core_cycles(frame_cycles * 80 / FRAME_BITS);
    closing_before = closing_beats;
    core_reset_assert();
    ready_mode = READY_HIGH;
    start_adc();
    core_cycles(12);
    core_reset_release();
    wait_closing(64, "core reset with the FIFO full");
    if (closing_beats != closing_before + 1 || closing_frame_beats != 43) begin
      fail($sformatf("%0d closing beats after the reset with the FIFO full, the first after %0d beats of the frame; expected one after beat 42",
                     closing_beats - closing_before, closing_frame_beats));
    end
    if (data_beats_before_closing > 3) begin
      fail($sformatf("%0d beats before the closing beat, only the held beat and those presented at E1 and E2 may pass",
                     data_beats_before_closing));
    end
    wait_reload("reload after the third core reset");
    acquire("reacquisition after the reset with the FIFO full");
    wait_matched(2, "frames after the reset with the FIFO full");

    // stream stopped, then a snapshot request that meets the end of a short reset
    wait_mark(30, "stop before the short reset");
    reg_write(REG_CTRL, 32'h0);
    arm_closing(fabric_in_core(3) + 8, 1'b0);
    wait_closing(fabric_in_core(4) + 64, "START cleared");
    reg_wait(REG_STATUS, STATUS_SEQ_STATE | STATUS_CMD_BUSY, SEQ_IDLE, 16, "START cleared");
    snapshot_at_release("snapshot request at the end of a short core reset");
  endtask

  // The SNAPSHOT write is placed at a known fabric edge, and rst_core_n is low for two core
  // cycles timed so that the request toggle reaches the core at R4. The reset starts after the
  // fabric edge two before the launch, so the write still sends the request.
  task automatic snapshot_at_release(input string what);
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    realtime     launch;
    realtime     fourth_rise;
    realtime     fall;

    read_snapshot(frames, misses, integrator, gain_run);
    if (frames[15:0] == 0) begin
      fail({what, ": FRAMES counts no frame, so the check cannot tell a new snapshot"});
    end

    @(negedge clk_fabric);
    launch = next_fabric_rise($realtime + fabric_period) + fabric_period;
    fourth_rise = next_core_rise(launch) + core_period;
    fall = fourth_rise - 5.0 * core_period - core_low;
    fork
      begin
        while ($realtime < fall - 0.001) begin
          @(negedge clk_core);
        end
        rst_core_n = 1'b0;
        arm_closing(0, 1'b1);
        core_cycles(2);
        rst_core_n = 1'b1;
      end
    join_none
    reg_write(REG_SNAPSHOT, 32'h1);
    note($sformatf("%s: SNAPSHOT write ends at %0.3f ns, R4 at %0.3f ns", what, transfer_end[0], fourth_rise));
    if (transfer_end[0] - launch > 0.001 || launch - transfer_end[0] > 0.001) begin
      fail($sformatf("%s: the SNAPSHOT write ended at %0.3f ns, the reset was timed for %0.3f ns",
                     what, transfer_end[0], launch));
    end

    wait_closing(64, what);
    wait_reload(what);
    reg_expect(REG_STATUS, STATUS_SNAP_BUSY, 32'h0, what);
    reg_expect(REG_FRAMES, '1, frames, {what, ": FRAMES after the request was absorbed"});
    reg_expect(REG_GAIN_RUN, '1, gain_run, {what, ": GAIN_RUN after the request was absorbed"});
  endtask

  // FABRIC RESET
  // hresetn alone: a write and a read in the first cycle after it, no interrupt from an event
  // raised before it, and the core stopped until the sequencer starts again.
  longint reset_core_cycle;                // C(A0) of the last fabric reset, as core_cycle counts it

  // core_cycle as it reads at the falling edge after a rising edge of clk_core
  function automatic longint core_cycle_of(input realtime rise);
    return longint'((rise - core_low) / core_period) + 1;
  endfunction

  task automatic fabric_reset_alone(input bit frame_open, input string what);
    int grace;

    @(negedge clk_fabric);
    hresetn = 1'b0;
    reset_core_cycle = core_cycle_of(next_core_rise($realtime + fabric_low));
    grace = fabric_in_core(1) + 5;
    if (frame_open) begin
      arm_closing(grace, 1'b0);
    end
    fabric_cycles(8);

    transfer_write[0] = 1'b1;
    transfer_address[0] = REG_IRQ_ENABLE;
    transfer_wdata[0] = IRQ_ALL;
    transfer_write[1] = 1'b0;
    transfer_address[1] = REG_IRQ_ENABLE;
    transfer_write[2] = 1'b0;
    transfer_address[2] = REG_IRQ_STATUS;
    ahb_run(3, 1'b1);
    irq_forbidden = 1'b1;
    if (transfer_rdata[1] != IRQ_ALL) begin
      fail($sformatf("%s: IRQ_ENABLE reads %08h after a write in the first cycle", what, transfer_rdata[1]));
    end
    if (transfer_rdata[2] != 0) begin
      fail($sformatf("%s: IRQ_STATUS reads %08h after the fabric reset", what, transfer_rdata[2]));
    end

    if (frame_open) begin
      wait_closing(2 * grace + 64, what);
    end
    quiet_period(frame_cycles, what);
    assert (!sts_timing_lock) else fail({what, ": sts_timing_lock high with the commands idle"});
    reg_expect(REG_IRQ_STATUS, '1, 32'h0, what);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_reset_registers(what);
    irq_forbidden = 1'b0;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);

    // a snapshot still completes
    reg_write(REG_SNAPSHOT, 32'h1);
    reg_wait(REG_SNAPSHOT, 32'h1, 32'h0, 64, {what, ": snapshot"});
  endtask

  task automatic test_fabric_reset();
    longint limit;
    int     pulses_before;

    // two CTRL writes, an overflow and a sync-lost event, then the reset with a frame open
    program_case();
    start_adc();
    reg_write(REG_CTRL, CTRL_START | CTRL_LMS_EN);
    reg_write(REG_CTRL, CTRL_RUN);
    acquire("acquisition after two CTRL writes");
    wait_matched(1, "frames before the overflow");

    pulses_before = overflow_pulses;
    stop_beat = 5;
    stop_engaged = 1'b0;
    ready_mode = READY_STOP_AT_BEAT;
    limit = core_cycle + 3 * frame_cycles;
    while (overflow_pulses == pulses_before && core_cycle < limit) begin
      @(negedge clk_core);
    end
    ready_mode = READY_HIGH;
    if (overflow_pulses == pulses_before) begin
      fail("no overflow with tready held low");
    end
    reg_wait(REG_IRQ_STATUS, IRQ_FIFO_OVERFLOW, IRQ_FIFO_OVERFLOW, 16, "FIFO_OVERFLOW event");
    wait_matched(1, "frames after the overflow");

    content_tolerant = 1'b1;
    mute_syncs(frame_ahead(), 3);
    limit = core_cycle + 6 * frame_cycles;
    while (sts_frame_lock && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (sts_frame_lock) begin
      fail("lock held through three muted syncs");
    end
    reg_wait(REG_IRQ_STATUS, IRQ_SYNC_LOST, IRQ_SYNC_LOST, 16, "SYNC_LOST event");
    reg_write(REG_IRQ_STATUS, IRQ_SYNC_LOST | IRQ_FIFO_OVERFLOW);
    core_cycles(frame_cycles / 2);
    content_tolerant = 1'b0;
    clear_mutes();
    acquire("reacquisition after the sync loss");
    wait_matched(1, "frames after the reacquisition");
    wait_mark(30, "fabric reset after two CTRL writes and two events");
    fabric_reset_alone(1'b1, "fabric reset after two CTRL writes and two events");

    // one CTRL write, then the reset with a frame open if the channel locked again
    program_case();
    start_adc();
    reg_write(REG_CTRL, CTRL_RUN);
    limit = core_cycle + 30 * longint'(frame_cycles);
    while (!sts_frame_lock && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (sts_frame_lock) begin
      acquire("acquisition after the fabric reset");
      wait_matched(1, "frames after the fabric reset");
      wait_mark(30, "fabric reset after one CTRL write");
      fabric_reset_alone(1'b1, "fabric reset after one CTRL write");
    end else begin
      fail("no frame lock within 30 frames of START after the fabric reset");
      fabric_reset_alone(1'b0, "fabric reset after one CTRL write");
      abort_run();
    end
    closing_delay = closing_cycle - reset_core_cycle;
    note($sformatf("closing beat presented %0d core cycles after C(A0)", closing_delay));

    // a fabric reset that stops the frame sync just after a frame is complete
    program_case();
    start_adc();
    reg_write(REG_CTRL, CTRL_RUN);
    acquire("acquisition for the reset after a complete frame");
    wait_matched(4, "frames before the reset after a complete frame");
    fabric_reset_after_frame("fabric reset after a complete frame");
  endtask

  // A0 is placed so that the closing beat, closing_delay cycles after C(A0), would come in the
  // cycle after the last beat of a frame. That frame is complete and the next one has no beat
  // yet, so no closing beat may follow. The last beats of eight frames fix the bit clock against
  // the core cycles to a fraction of a cycle, and A0 is taken at the first frame whose last beat
  // this predicts to the cycle, with a fabric edge that lands there.
  longint closing_delay;

  task automatic fabric_reset_after_frame(input string what);
    real     frame_time;
    real     position;
    real     low;
    real     high;
    int      first;
    int      count;
    int      reference;
    longint  last_beat;
    longint  target;
    realtime rise;
    realtime fabric_rise;
    bit      done;

    frame_time = real'(FRAME_BITS) / bits_per_sample;
    first = last_beat_count;
    count = first;
    done = 1'b0;
    while (!done) begin
      wait (last_beat_count > count);
      count = last_beat_count;
      if (count - first < 8) begin
        continue;
      end
      if (count - first > 40) begin
        fail({what, ": no fabric edge lines up with the end of a frame"});
        break;
      end

      // the last beat of frame f comes in the first core cycle at or after phase + f * frame_time
      reference = last_beat_frames[(count - 1) % 8];
      low = -1.0e9;
      high = 1.0e9;
      for (int j = 0; j < 8; j++) begin
        position = real'(last_beat_frames[j] - reference) * frame_time;
        if (real'(last_beat_cycles[j]) - 1.0 - position > low) begin
          low = real'(last_beat_cycles[j]) - 1.0 - position;
        end
        if (real'(last_beat_cycles[j]) - position < high) begin
          high = real'(last_beat_cycles[j]) - position;
        end
      end
      if (low >= high) begin
        continue;
      end

      for (int ahead = 2; ahead < 6 && !done; ahead++) begin
        if ($floor(low + ahead * frame_time) != $ceil(high + ahead * frame_time) - 1.0) begin
          continue;
        end
        last_beat = longint'($ceil(high + ahead * frame_time));
        target = last_beat + 1 - closing_delay;
        rise = core_low + real'(target - 1) * core_period;
        fabric_rise = fabric_start + fabric_low
                      + $ceil((rise - core_period - fabric_start - fabric_low) / fabric_period) * fabric_period;
        if (fabric_rise >= rise) begin
          continue;
        end

        done = 1'b1;
        note($sformatf("%s: last beat of frame %0d due in core cycle %0d, A0 at %0.3f ns",
                       what, reference + ahead, last_beat, fabric_rise));
        while ($realtime < fabric_rise - fabric_low - fabric_period) begin
          @(negedge clk_core);
        end
        fabric_reset_alone(1'b0, what);
        if (reset_core_cycle + closing_delay != last_beat_cycles[(last_beat_count - 1) % 8] + 1) begin
          fail($sformatf("%s: the reset missed the end of the frame, C(A0) in core cycle %0d, last beat in %0d",
                         what, reset_core_cycle, last_beat_cycles[(last_beat_count - 1) % 8]));
        end
      end
    end
  endtask

  // CONFIGURATION WRITES
  // Register map, back-to-back configuration writes with their exact wait states (DR-3), writes in
  // core reset (DR-9), the sequencer timeout, and an acquisition on the last words written.
  task automatic config_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                             input logic [11:0] second_address, input logic [31:0] second_data,
                             input bit core_in_reset, inout int waits_seen [8]);
    realtime launch;
    realtime third_core_edge;
    realtime fabric_after;
    int      expected;

    transfer_write[0] = 1'b1;
    transfer_address[0] = first_address;
    transfer_wdata[0] = first_data;
    transfer_write[1] = 1'b1;
    transfer_address[1] = second_address;
    transfer_wdata[1] = second_data;
    transfer_write[2] = 1'b0;
    transfer_address[2] = first_address;
    transfer_write[3] = 1'b0;
    transfer_address[3] = second_address;
    ahb_run(4, 1'b0);

    launch = transfer_end[0];
    third_core_edge = next_core_rise(launch) + 2.0 * core_period;
    fabric_after = next_fabric_rise(third_core_edge);
    expected = core_in_reset ? 0 : 2 + int'((fabric_after - launch) / fabric_period);
    if (transfer_waits[0] != 0 || transfer_waits[1] != expected) begin
      fail($sformatf("back-to-back writes to %03h and %03h waited %0d and %0d cycles, expected 0 and %0d",
                     first_address, second_address, transfer_waits[0], transfer_waits[1], expected));
    end
    if (transfer_waits[1] < 8) begin
      waits_seen[transfer_waits[1]]++;
    end
    if (first_address != second_address && transfer_rdata[2] != first_data) begin
      fail($sformatf("register %03h reads %08h, expected %08h", first_address, transfer_rdata[2], first_data));
    end
    if (transfer_rdata[3] != second_data) begin
      fail($sformatf("register %03h reads %08h, expected %08h", second_address, transfer_rdata[3], second_data));
    end
  endtask

  task automatic test_config_writes();
    int          waits_seen [8];
    int          waited;

    foreach (waits_seen[i]) begin
      waits_seen[i] = 0;
    end

    // register map
    check_reset_registers("after power-up");
    reg_write(12'h02C, '1);
    reg_expect(12'h02C, '1, 32'h0, "unmapped address");
    reg_write(12'h044, '1);
    reg_expect(12'h044, '1, 32'h0, "unmapped address");
    reg_write(12'hFFC, '1);
    reg_expect(12'hFFC, '1, 32'h0, "unmapped address");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFF0);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL unused bits");
    reg_write(REG_CTRL, CTRL_RESTART);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL RESTART without START");
    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 4, "RESTART without START");
    reg_write(REG_IRQ_STATUS, '1);
    reg_expect(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after writing ones");
    reg_write(REG_IRQ_ENABLE, '1);
    reg_expect(REG_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE fields");
    reg_write(REG_SEQ_TIMEOUT, '1);
    reg_expect(REG_SEQ_TIMEOUT, '1, 32'h0000_FFFF, "SEQ_TIMEOUT fields");
    reg_write(REG_SEQ_PHASE_TIME, '1);
    reg_expect(REG_SEQ_PHASE_TIME, '1, 32'h0000_FFFF, "SEQ_PHASE_TIME fields");
    reg_write(REG_FRAMES, '1);
    reg_expect(REG_FRAMES, '1, 32'h0, "FRAMES after a write");
    reg_write(REG_NCO_FREQ, '1);
    reg_expect(REG_NCO_FREQ, '1, 32'h00FF_FFFF, "NCO_FREQ fields");
    reg_write(REG_NCO_RECIP, '1);
    reg_expect(REG_NCO_RECIP, '1, 32'h001F_FFFF, "NCO_RECIP fields");
    reg_write(REG_LOOP_GAINS, '1);
    reg_expect(REG_LOOP_GAINS, '1, 32'h000F_FFFF, "LOOP_GAINS fields");
    reg_write(REG_FRONT_END, '1);
    reg_expect(REG_FRONT_END, '1, 32'h00FF_7FFF, "FRONT_END fields");
    reg_write(REG_SEQ_TIMEOUT, 32'h0);

    // byte and halfword writes change only their lanes
    reg_write(REG_SEQ_PHASE_TIME, 32'h0000_0010);
    transfer_write[0] = 1'b1;
    transfer_address[0] = REG_SEQ_PHASE_TIME + 12'd1;
    transfer_size[0] = 3'b000;
    transfer_wdata[0] = 32'h1234_5678;
    transfer_write[1] = 1'b0;
    transfer_address[1] = REG_SEQ_PHASE_TIME;
    transfer_size[1] = 3'b010;
    transfer_write[2] = 1'b1;
    transfer_address[2] = REG_CTRL + 12'd2;
    transfer_size[2] = 3'b001;
    transfer_wdata[2] = 32'hFFFF_FFFF;
    transfer_write[3] = 1'b0;
    transfer_address[3] = REG_CTRL;
    transfer_size[3] = 3'b010;
    transfer_write[4] = 1'b1;
    transfer_address[4] = REG_NCO_FREQ + 12'd2;
    transfer_size[4] = 3'b000;
    transfer_wdata[4] = 32'h00A5_0000;
    transfer_write[5] = 1'b0;
    transfer_address[5] = REG_NCO_FREQ;
    transfer_size[5] = 3'b010;
    ahb_narrow = 1'b1;
    ahb_run(6, 1'b0);
    if (transfer_rdata[1] != 32'h0000_5610) begin
      fail($sformatf("SEQ_PHASE_TIME reads %08h after a byte write to lane 1, expected 00005610", transfer_rdata[1]));
    end
    if (transfer_rdata[3] != 32'h0) begin
      fail($sformatf("CTRL reads %08h after a halfword write to lanes 2 and 3, expected 0", transfer_rdata[3]));
    end
    if (transfer_rdata[5] != 32'h00A5_FFFF) begin
      fail($sformatf("NCO_FREQ reads %08h after a byte write to lane 2, expected 00a5ffff", transfer_rdata[5]));
    end
    reg_write(REG_SEQ_PHASE_TIME, case_seq_phase_time);

    // a configuration write makes the crossing busy
    reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, "crossing idle");
    transfer_write[0] = 1'b1;
    transfer_address[0] = REG_NCO_RECIP;
    transfer_wdata[0] = case_nco_recip;
    transfer_write[1] = 1'b1;
    transfer_address[1] = REG_IRQ_ENABLE;
    transfer_wdata[1] = IRQ_ALL;
    transfer_write[2] = 1'b0;
    transfer_address[2] = REG_STATUS;
    ahb_run(3, 1'b0);
    if (!transfer_rdata[2][8]) begin
      fail($sformatf("STATUS %08h in the cycle after a configuration write, CFG_BUSY expected", transfer_rdata[2]));
    end

    // back-to-back writes at several phases of the two clocks
    for (int i = 0; i < 8; i++) begin
      reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, "crossing idle");
      fabric_cycles(i);
      core_cycles(i % 3);
      case (i % 4)
        0: config_pair(REG_NCO_FREQ, 32'h0, REG_NCO_FREQ, case_nco_freq, 1'b0, waits_seen);
        1: config_pair(REG_LOOP_GAINS, RESET_LOOP_GAINS, REG_LOOP_GAINS, case_loop_gains, 1'b0, waits_seen);
        2: config_pair(REG_NCO_FREQ, 32'h0, REG_FRONT_END, case_front_end, 1'b0, waits_seen);
        default: config_pair(REG_FRONT_END, RESET_FRONT_END, REG_NCO_FREQ, case_nco_freq, 1'b0, waits_seen);
      endcase
    end
    note($sformatf("second write of a pair waited 3 cycles %0d times, 4 cycles %0d times", waits_seen[3], waits_seen[4]));

    // writes in core reset do not wait, and the reload carries the last ones
    core_reset_assert();
    reg_wait(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, 8, "CORE_IN_RESET");
    config_pair(REG_NCO_FREQ, case_nco_freq, REG_NCO_FREQ, 32'h0, 1'b1, waits_seen);
    config_pair(REG_FRONT_END, RESET_FRONT_END, REG_NCO_RECIP, case_nco_recip, 1'b1, waits_seen);
    config_pair(REG_NCO_FREQ, 32'h0, REG_NCO_FREQ, case_nco_freq, 1'b1, waits_seen);
    reg_write(REG_FRONT_END, case_front_end);
    reg_write(REG_SNAPSHOT, 32'h1);
    reg_expect(REG_STATUS, STATUS_SNAP_BUSY, 32'h0, "SNAPSHOT write in core reset");
    core_cycles(8);
    core_reset_release();
    wait_closing(64, "core reset");
    wait_reload("reload");

    // sequencer timeout: streaming off, so the sequencer cannot lock
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_SEQ_TIMEOUT, 32'h1);
    reg_write(REG_CTRL, CTRL_START | CTRL_LMS_EN);
    waited = 0;
    while (!irq && waited < 1200) begin
      @(negedge clk_fabric);
      waited++;
    end
    if (!irq) begin
      fail("no SEQ_TIMEOUT interrupt within 1200 fabric cycles of START");
    end else if (waited < 1025 || waited > 1028) begin
      fail($sformatf("SEQ_TIMEOUT interrupt seen %0d fabric cycles after the CTRL write, expected 1025 to 1028", waited));
    end else begin
      note($sformatf("SEQ_TIMEOUT interrupt seen %0d fabric cycles after the CTRL write", waited));
    end
    reg_expect(REG_IRQ_STATUS, '1, IRQ_SEQ_TIMEOUT, "after the timeout");
    reg_expect(REG_STATUS, STATUS_SEQ_STATE, SEQ_FREQ_ACQ, "after the timeout");
    reg_write(REG_SEQ_TIMEOUT, 32'h0);
    reg_write(REG_IRQ_STATUS, IRQ_SEQ_TIMEOUT);
    reg_write(REG_CTRL, 32'h0);
    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 4, "START cleared");

    // acquisition on the second word of a pair
    reg_wait(REG_STATUS, STATUS_CFG_BUSY | STATUS_CMD_BUSY, 32'h0, 64, "crossings idle");
    config_pair(REG_NCO_FREQ, 32'h0, REG_NCO_FREQ, case_nco_freq, 1'b0, waits_seen);
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    start_adc();
    reg_write(REG_CTRL, CTRL_RUN);
    acquire("acquisition on the last words written");
    wait_matched(2, "frames after acquisition");
  endtask

  // BACKPRESSURE
  // tready held low past the FIFO (DR-8), then a throttled tready that the stream can keep up with.
  task automatic test_backpressure();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          cut_before;
    int          pulses_before;
    int          skipped_before;
    int          closing_before;
    longint      limit;

    start_channel("acquisition");
    wait_matched(2, "frames before the stall");
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "snapshot before the stall");
    cut_before = frames[31:16];
    pulses_before = overflow_pulses;
    skipped_before = skipped_frames;

    stop_beat = 10;
    stop_engaged = 1'b0;
    ready_mode = READY_STOP_AT_BEAT;
    limit = core_cycle + 2 * frame_cycles;
    while (!stop_engaged && core_cycle < limit) begin
      @(negedge clk_core);
    end
    core_cycles(2 * frame_cycles);
    if (overflow_pulses == pulses_before) begin
      fail("no sts_overflow pulse with tready held low for two frames");
    end
    reg_wait(REG_IRQ_STATUS, IRQ_FIFO_OVERFLOW, IRQ_FIFO_OVERFLOW, 16, "FIFO_OVERFLOW");
    assert (irq) else fail("irq low with FIFO_OVERFLOW set and enabled");

    ready_mode = READY_HIGH;
    arm_closing(8, 1'b0);
    wait_closing(64, "release of tready");
    if (data_beats_before_closing > 3) begin
      fail($sformatf("%0d data beats before the closing beat, at most 3 fit the FIFO", data_beats_before_closing));
    end
    wait_matched(2, "frames after the stall");
    read_snapshot(frames, misses, integrator, gain_run);
    if (int'(frames[31:16]) - cut_before != skipped_frames - skipped_before
        || overflow_pulses - pulses_before != skipped_frames - skipped_before) begin
      fail($sformatf("%0d frames lost, FRAMES counts %0d cut or dropped, %0d sts_overflow pulses",
                     skipped_frames - skipped_before, int'(frames[31:16]) - cut_before, overflow_pulses - pulses_before));
    end
    reg_write(REG_IRQ_STATUS, IRQ_FIFO_OVERFLOW);

    pulses_before = overflow_pulses;
    closing_before = closing_beats;
    ready_mode = READY_THROTTLE;
    wait_matched(3, "frames with a throttled tready");
    ready_mode = READY_HIGH;
    if (overflow_pulses != pulses_before || closing_beats != closing_before) begin
      fail("frames cut with a throttled tready");
    end
  endtask

  // SYNC LOSS
  // The samples of one sync are muted and the flywheel supplies it, then three syncs in a row are
  // muted and lock is lost at the third. Only the sync samples are muted, so that the loops see
  // no more than a short gap.
  function automatic int sync_sample(input int frame, input int bit_offset);
    return int'($floor((real'(frame) * FRAME_BITS + bit_offset) / bits_per_sample));
  endfunction

  // Returns the first frame at least two ahead of the stream whose sync samples are still to come.
  function automatic int frame_ahead();
    int frame;

    frame = next_frame + 2;
    while (sync_sample(frame, 0) - 2 < adc_index + 16) begin
      frame++;
    end
    return frame;
  endfunction

  task automatic mute_syncs(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      mute_from[i] = sync_sample(first + i, 0) - 2;
      mute_to[i] = sync_sample(first + i, 30) + 3;
    end
    note($sformatf("muting the syncs of frames %0d to %0d from sample %0d", first, first + count - 1, mute_from[0]));
  endtask

  task automatic clear_mutes();
    foreach (mute_from[i]) begin
      mute_from[i] = 0;
      mute_to[i] = 0;
    end
  endtask

  task automatic test_sync_loss();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          muted;
    int          losses_before;
    int          flywheel_before;
    int          sample_at_loss;
    logic [31:0] status;
    longint      limit;

    start_channel("acquisition");
    wait_matched(2, "frames before the mute");

    // one sync
    muted = frame_ahead();
    losses_before = lock_losses;
    flywheel_before = flywheel_count;
    content_tolerant = 1'b1;
    mute_syncs(muted, 1);
    limit = core_cycle + 4 * frame_cycles;
    while (last_matched_frame < muted && core_cycle < limit) begin
      @(negedge clk_core);
    end
    content_tolerant = 1'b0;
    clear_mutes();
    if (flywheel_count != flywheel_before + 1 || flywheel_frames[flywheel_before % 8] != muted) begin
      fail($sformatf("frame %0d with a muted sync did not arrive with ID 7 from the flywheel", muted));
    end
    wait_matched(2, "frames after one muted sync");
    if (lock_losses != losses_before) begin
      fail("lock lost over one muted sync");
    end
    read_snapshot(frames, misses, integrator, gain_run);
    if (misses[15:0] == 0 || misses[31:16] != 0) begin
      fail($sformatf("SYNC_MISSES %08h after one muted sync", misses));
    end

    // three syncs
    muted = frame_ahead();
    flywheel_before = flywheel_count;
    content_tolerant = 1'b1;
    mute_syncs(muted, 3);
    limit = core_cycle + 6 * frame_cycles;
    while (sts_frame_lock && core_cycle < limit) begin
      @(negedge clk_core);
    end
    sample_at_loss = adc_index;
    if (sts_frame_lock) begin
      fail("lock held through three muted syncs");
      abort_run();
    end
    if (sample_at_loss < mute_to[2] || sample_at_loss > mute_to[2] + frame_cycles / 4) begin
      fail($sformatf("lock lost at sample %0d, the third muted sync ends at sample %0d", sample_at_loss, mute_to[2]));
    end

    // the frame of the third sync is not sent
    limit = core_cycle + frame_cycles / 2;
    while (last_matched_frame < muted + 1 && core_cycle < limit) begin
      @(negedge clk_core);
    end
    content_tolerant = 1'b0;
    clear_mutes();
    if (flywheel_count != flywheel_before + 2 || flywheel_frames[flywheel_before % 8] != muted
        || flywheel_frames[(flywheel_before + 1) % 8] != muted + 1) begin
      fail($sformatf("frames %0d and %0d did not arrive with ID 7 before the loss of lock", muted, muted + 1));
    end
    beats_forbidden = 1'b1;
    reg_wait(REG_IRQ_STATUS, IRQ_SYNC_LOST, IRQ_SYNC_LOST, 16, "SYNC_LOST");
    assert (irq) else fail("irq low with SYNC_LOST set and enabled");
    reg_read(REG_STATUS, status);
    if (!((status & STATUS_SEQ_STATE) inside {SEQ_FREQ_ACQ, SEQ_PHASE_ACQ})) begin
      fail($sformatf("STATUS %08h after the loss of lock, FREQ_ACQ or PHASE_ACQ expected", status));
    end
    reg_write(REG_IRQ_STATUS, IRQ_SYNC_LOST);
    wait_frame_lock(40, "reacquisition after the sync loss");
    beats_forbidden = 1'b0;
    acquire("reacquisition after the sync loss");
    wait_matched(2, "frames after reacquisition");
    read_snapshot(frames, misses, integrator, gain_run);
    if (misses[31:16] != 1) begin
      fail($sformatf("SYNC_MISSES %08h after one loss of lock", misses));
    end
  endtask

  // FRONT-END STEPS
  // DC, asymmetry and gain changes of the test case, as steps or as ramps, with every frame
  // decoded, then START cleared.
  task automatic test_front_end_steps();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          lock_losses_before;
    int          closing_before;

    start_channel("acquisition");
    lock_losses_before = lock_losses;
    closing_before = closing_beats;
    while (adc_index < adc_count - 2 * frame_cycles) begin
      @(negedge clk_core);
    end
    if (lock_losses != lock_losses_before || closing_beats != closing_before) begin
      fail("lock lost or frame cut across the front-end changes");
    end
    note($sformatf("%0d frames decoded across the changes", frames_matched));
    read_snapshot(frames, misses, integrator, gain_run);
    check_measurements(integrator, gain_run, "snapshot after the changes");

    wait_mark(30, "stop");
    reg_write(REG_CTRL, 32'h0);
    arm_closing(fabric_in_core(3) + 8, 1'b0);
    wait_closing(fabric_in_core(4) + 64, "START cleared");
    quiet_period(frame_cycles / 2, "START cleared");
    reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 4, "START cleared");
  endtask

  // SQUARE WAVE
  // A square wave of 9T runs, with NCO_FREQ at half a channel bit per sample, makes every other
  // sample a strobe. NCO_RECIP is 0, so the fraction is 0 at whatever phase the NCO runs. With
  // the DC and asymmetry loops frozen by their shifts and LMS off, every crossing then lies
  // between two samples of equal size and opposite sign, so each run reads exactly 9T, the phase
  // and frequency errors are 0 and the integrator must stay at exactly 0. The amplitude only
  // rises, and only in idle, so that the AGC comes down to its target from above and no run
  // reads longer than 9T on the way.
  localparam logic [31:0] SQUARE_NCO_FREQ = 32'h0080_0000;
  localparam logic [31:0] SQUARE_NCO_STEP = 32'h0000_2000;    // moves the NCO phase in idle
  localparam logic [31:0] SQUARE_FRONT_END = 32'h0056_1CFF;   // DC_SHIFT and ASYM_SHIFT 15
  localparam int          SQUARE_TARGET = 28;

  task automatic check_square_wave(input int amplitude, input string what);
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          output_level;

    read_snapshot(frames, misses, integrator, gain_run);
    output_level = (amplitude * int'(gain_run[11:0]) + 128) >> 8;
    note($sformatf("%s: gain %0d, AGC output %0d, longest run %0d, integrator %0d",
                   what, gain_run[11:0], output_level, gain_run[26:16], $signed(integrator[23:0])));
    if (integrator[23:0] != 0) begin
      fail($sformatf("%s: NCO_INTEGRATOR %06h with no phase or frequency error", what, integrator[23:0]));
    end
    if (gain_run[26:16] != NINE_T) begin
      fail($sformatf("%s: longest run %0d, every run is %0d", what, gain_run[26:16], NINE_T));
    end
    if (output_level != SQUARE_TARGET) begin
      fail($sformatf("%s: gain %0d gives an AGC output of %0d, the target is %0d",
                     what, gain_run[11:0], output_level, SQUARE_TARGET));
    end
  endtask

  task automatic test_square_wave();
    int          amplitudes [8] = '{34, 38, 42, 46, 50, 54, 58, 62};
    int          track_limit;
    string       what;
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    logic [31:0] held_gain;

    reg_write(REG_NCO_FREQ, SQUARE_NCO_FREQ);
    reg_write(REG_NCO_RECIP, 32'h0);
    reg_write(REG_FRONT_END, SQUARE_FRONT_END);
    reg_write(REG_SEQ_PHASE_TIME, 32'h2);
    track_limit = int'(4.0 * 2.0 * WINDOW_STROBES * core_period / fabric_period) + 2 * 64 + 200;
    @(negedge clk_core);
    square_position = 0;

    foreach (amplitudes[i]) begin
      what = $sformatf("amplitude %0d", amplitudes[i]);
      if (i > 0) begin
        reg_write(REG_NCO_FREQ, SQUARE_NCO_FREQ + SQUARE_NCO_STEP);
        reg_write(REG_NCO_FREQ, SQUARE_NCO_FREQ);
      end
      reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, what);
      square_amplitude = amplitudes[i];
      reg_write(REG_CTRL, CTRL_START);
      reg_wait(REG_STATUS, STATUS_SEQ_STATE | STATUS_TIMING_LOCK, SEQ_TRACK | STATUS_TIMING_LOCK, track_limit,
               {what, ": tracking"});
      core_cycles(WINDOW_STROBES / 4);
      check_square_wave(amplitudes[i], what);
      reg_write(REG_CTRL, 32'h0);
      reg_wait(REG_STATUS, STATUS_SEQ_STATE, SEQ_IDLE, 8, {what, ": START cleared"});
      while (sts_timing_lock) begin
        @(negedge clk_core);
      end
    end

    // the gain holds in idle whatever the input
    read_snapshot(frames, misses, integrator, held_gain);
    square_amplitude = 20;
    core_cycles(2 * WINDOW_STROBES);
    read_snapshot(frames, misses, integrator, gain_run);
    if (gain_run[11:0] != held_gain[11:0] || integrator[23:0] != 0) begin
      fail($sformatf("in idle: gain %0d after %0d, integrator %06h", gain_run[11:0], held_gain[11:0], integrator[23:0]));
    end
  endtask

  // PATTERNS IN IDLE
  // With NCO_FREQ at its top every cycle is a strobe. A reciprocal of 0 holds the fraction at 0,
  // and one that saturates the aligned reciprocal holds it at 63 while the phase stays above
  // 127 x 2^12, which misses about 3% of the NCO phases at which the word can arrive. With the
  // reset taps the equalizer passes the interpolated samples, so a repeated pattern gives a
  // longest run that follows from the formulas of the plan alone, at any window phase.
  localparam logic [31:0] PATTERN_NCO_FREQ = 32'h00FF_FFFF;
  localparam logic [31:0] PATTERN_RECIP_TOP = 32'h0000_FFFF;   // shift 0
  localparam int          INTERP_PATTERN [20] = '{3, 36, 40, 40, 40, 40, 40, 40, 8, -37,
                                                  -9, -40, -40, -40, -40, -40, -40, -40, -40, 58};

  function automatic int saturate(input int value, input int bits);
    int high;

    high = (1 << (bits - 1)) - 1;
    return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
  endfunction

  function automatic int round_half_away(input longint value, input int shift);
    longint magnitude;

    magnitude = ((value < 0 ? -value : value) + (longint'(1) << (shift - 1))) >> shift;
    return int'(value < 0 ? -magnitude : magnitude);
  endfunction

  function automatic int interpolate(input int p0, input int p1, input int p2, input int p3, input int fraction);
    int c1;
    int c2;
    int c3;
    int h1;
    int h2;

    c1 = -2 * p3 - 3 * p2 + 6 * p1 - p0;
    c2 = 3 * p3 - 6 * p2 + 3 * p1;
    c3 = -p3 + 3 * p2 - 3 * p1 + p0;
    h1 = c2 + ((c3 * fraction) >>> 6);
    h2 = c1 + ((h1 * fraction) >>> 6);
    return saturate(p2 + round_half_away(longint'(h2) * fraction * 683, 18), 8);
  endfunction

  function automatic int asymmetry_output(input int sample, input int coefficient);
    return saturate(sample - ((coefficient * sample * sample) >>> 12), 8);
  endfunction

  // Longest pair of runs in the repeated pattern, leaving out the first two periods.
  function automatic int pattern_longest(input int coefficient, input int fraction);
    int history [4];
    int y;
    int previous_y;
    int strobes;
    int crossing;
    int previous_crossing;
    int run;
    int previous_run;
    int pair;
    int longest;
    bit level;
    bit previous_level;
    bit have_crossing;

    history = '{0, 0, 0, 0};
    previous_y = 0;
    previous_level = 1'b1;
    strobes = 0;
    previous_crossing = 0;
    previous_run = 0;
    longest = 0;
    have_crossing = 1'b0;
    for (int i = 0; i < 8 * pattern_length; i++) begin
      for (int j = 0; j < 3; j++) begin
        history[j] = history[j + 1];
      end
      history[3] = asymmetry_output(pattern_samples[i % pattern_length], coefficient);
      y = saturate(interpolate(history[0], history[1], history[2], history[3], fraction), 7);
      level = y >= 0;
      strobes++;
      if (level != previous_level) begin
        crossing = 64 * (previous_y < 0 ? -previous_y : previous_y)
                   / ((previous_y < 0 ? -previous_y : previous_y) + (y < 0 ? -y : y));
        if (have_crossing) begin
          run = 64 * (strobes - 1) + crossing - previous_crossing;
          run = (run > 2047) ? 2047 : run;
          pair = (run < previous_run) ? run : previous_run;
          if (i >= 2 * pattern_length && pair > longest) begin
            longest = pair;
          end
          previous_run = run;
        end
        have_crossing = 1'b1;
        previous_crossing = crossing;
        strobes = 1;
      end
      strobes = (strobes > 33) ? 33 : strobes;
      previous_y = y;
      previous_level = level;
    end
    return longest;
  endfunction

  // INTERPOLATOR
  // At fraction 63 the samples next to the crossings of this pattern round within 2^-15 of half an
  // LSB, so a scale (fraction x 683) that is off by 8 moves one of them.
  task automatic test_interpolator_pattern();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          expected;

    square_amplitude = 0;
    core_reset_assert();
    core_cycles(12);
    core_reset_release();
    wait_closing(64, "interpolator: core reset");
    wait_reload("interpolator: reload after the core reset");

    reg_write(REG_NCO_FREQ, PATTERN_NCO_FREQ);
    reg_write(REG_NCO_RECIP, PATTERN_RECIP_TOP);
    reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, "interpolator");
    foreach (INTERP_PATTERN[i]) begin
      pattern_samples[i] = INTERP_PATTERN[i];
    end
    pattern_length = $size(INTERP_PATTERN);
    core_cycles(2 * WINDOW_STROBES + 256);
    read_snapshot(frames, misses, integrator, gain_run);
    expected = pattern_longest(0, 63);
    note($sformatf("interpolator at fraction 63: longest run %0d, the formula gives %0d", gain_run[26:16], expected));
    if (int'(gain_run[26:16]) != expected) begin
      fail("interpolator at fraction 63: longest run differs from the formula");
    end
  endtask

  // ASYMMETRY LOOP SCHEDULE
  // Spikes of +48 and -48 half a period apart repeat every 256 samples. The positive one is the
  // last sample that the step at R4 + 256k takes, so that step always sees positive peaks and
  // raises the coefficient, while a step taken two cycles earlier would see negative ones. The
  // DC and AGC loops stay still at a shift of 15 while the output stays within +-63. Back in
  // idle the coefficient is read from a square wave with shorter positive runs, whose
  // crossings it moves.
  localparam logic [31:0] ASYM_FRONT_END = 32'h005F_1C0F;      // ASYM_SHIFT 0, DC and AGC shifts 15
  localparam logic [31:0] ASYM_LOOP_GAINS = 32'h000F_FFFF;
  localparam int          ASYM_SPIKE = 48;
  localparam int          ASYM_LAST_SAMPLE = 250;             // taken at R4 + 256k - 6
  localparam int          ASYM_STEPS = 32;
  localparam int          ASYM_LOW = 8;                       // coefficient after ASYM_STEPS
  localparam int          ASYM_HIGH = 30;

  task automatic test_asymmetry_schedule();
    logic [31:0] frames;
    logic [31:0] misses;
    logic [31:0] integrator;
    logic [31:0] gain_run;
    int          first;
    int          last;

    reg_write(REG_NCO_RECIP, 32'h0);
    reg_write(REG_LOOP_GAINS, ASYM_LOOP_GAINS);
    reg_write(REG_FRONT_END, ASYM_FRONT_END);
    reg_wait(REG_STATUS, STATUS_CFG_BUSY, 32'h0, 32, "asymmetry loop");

    // spikes with the loops running
    foreach (pattern_samples[i]) begin
      pattern_samples[i] = 0;
    end
    pattern_samples[ASYM_LAST_SAMPLE] = ASYM_SPIKE;
    pattern_samples[ASYM_LAST_SAMPLE - 128] = -ASYM_SPIKE;
    pattern_shift = 256 - 3;                               // sample k at R4 + k
    pattern_length = 256;
    reg_write(REG_CTRL, CTRL_START);
    reg_wait(REG_STATUS, STATUS_SEQ_STATE | STATUS_CMD_BUSY, SEQ_FREQ_ACQ, 16, "asymmetry loop: FREQ_ACQ");
    core_cycles(ASYM_STEPS * 256);
    reg_write(REG_CTRL, 32'h0);
    reg_wait(REG_STATUS, STATUS_SEQ_STATE | STATUS_CMD_BUSY, SEQ_IDLE, 16, "asymmetry loop: START cleared");

    // square wave in idle
    for (int i = 0; i < 17; i++) begin
      pattern_samples[i] = (i < 7) ? ASYM_SPIKE : -ASYM_SPIKE;
    end
    pattern_shift = 0;
    pattern_length = 17;
    core_cycles(2 * WINDOW_STROBES + 256);
    read_snapshot(frames, misses, integrator, gain_run);
    first = 1000;
    last = -1000;
    for (int c = -64; c < 64; c++) begin
      if (pattern_longest(c, 0) == int'(gain_run[26:16])) begin
        first = (c < first) ? c : first;
        last = (c > last) ? c : last;
      end
    end
    pattern_length = 0;
    note($sformatf("asymmetry loop: longest run %0d, coefficient %0d to %0d", gain_run[26:16], first, last));
    if (first > last || first < ASYM_LOW || last > ASYM_HIGH) begin
      fail($sformatf("asymmetry loop: longest run %0d gives a coefficient of %0d to %0d after %0d steps, expected %0d to %0d",
                     gain_run[26:16], first, last, ASYM_STEPS, ASYM_LOW, ASYM_HIGH));
    end
  endtask

  // NEAR TIES
  // With the front-end loops and LMS still, NCO_RECIP at 0 and NCO_FREQ at half a channel bit per
  // sample, noise-free PR(1,2,2,2,1) levels sent twice each reach the detector unchanged, and the
  // runs, all 3T or longer outside the syncs, leave the timing and frequency errors at 0. Each
  // frame then holds runs of 16T in which six strobes sit halfway between the level of the run
  // and that of a 2T dip inside it, one of them moved by TIE_TILTS. The path through the dip and
  // the flat path into state 0000 (in a run of ones, 1111) then differ by 0, 2 or 4 in metric,
  // and the frame is written with the path that the compare picks, a tie keeping b1 = 0.
  localparam int          TIE_FRAMES = 18;
  localparam int          TIE_BITS = TIE_FRAMES * FRAME_BITS;
  localparam int          TIE_BUMPS = 8;               // per frame, every fourth in a run of ones
  localparam int          TIE_SPACING = 200;           // channel bits between bumps
  localparam int          TIE_IDS = 5;                 // FS5 and FS6 end the second 9T with a 2T
  localparam int          NO_OVERRIDE = 1000;
  localparam logic [23:0] SYNC_BODY = 24'h40_2014;     // channel bit n in bit n, bit 0 sent as 0
  localparam logic [5:0]  SYNC_CODES [TIE_IDS] = '{6'b000101, 6'b001001, 6'b001010, 6'b010001, 6'b010010};
  localparam int          TIE_MIDDLES [6] = '{49, 35, 28, 28, 35, 49};
  localparam int          TIE_DIP [6] = '{42, 14, 0, 0, 14, 42};
  localparam int          TIE_TILTS [5] = '{0, -1, 1, -2, 2};
  localparam logic [31:0] TIE_NCO_FREQ = 32'h0080_0000;
  localparam logic [31:0] TIE_LOOP_GAINS = 32'h000F_FFFF;   // every loop shift 15
  localparam logic [31:0] TIE_FRONT_END = 32'h005F_1CFF;    // DC, asymmetry and AGC shifts 15

  bit tie_channel [TIE_BITS];
  int tie_override [TIE_BITS];                         // level sent in place of the PR level
  int tie_count [2][2];                                // bumps by run level and by path written

  // Places a transition and returns the NRZ level after it.
  function automatic bit tie_transition(input int position, input bit level);
    tie_channel[position] = 1'b1;
    return !level;
  endfunction

  task automatic make_tie_stream();
    logic [15:0] random;
    bit          level;                                // NRZ level after the last transition
    bit          nrz [5];
    int          origin;
    int          last;
    int          remaining;
    int          length;
    int          bumps;
    int          bump_index;
    int          start;
    int          sign;
    int          value;
    int          flat_metric;
    int          dip_metric;
    bit          dip_wins;
    int          sum;
    logic [31:0] word;

    for (int i = 0; i < TIE_BITS; i++) begin
      tie_channel[i] = 1'b0;
      tie_override[i] = NO_OVERRIDE;
    end
    foreach (tie_count[i, j]) begin
      tie_count[i][j] = 0;
    end
    random = 16'hACE1;
    level = 1'b0;
    bump_index = 0;

    for (int frame = 0; frame < TIE_FRAMES; frame++) begin
      origin = frame * FRAME_BITS;

      // sync
      for (int i = 0; i < 24; i++) begin
        if (SYNC_BODY[i]) begin
          level = tie_transition(origin + i, level);
          last = origin + i;
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (SYNC_CODES[frame % TIE_IDS][5 - i]) begin
          level = tie_transition(origin + 24 + i, level);
          last = origin + 24 + i;
        end
      end
      id_memory[frame] = 5'(frame % TIE_IDS);

      // data, up to the first transition of the next sync
      bumps = 0;
      forever begin
        remaining = origin + FRAME_BITS + 2 - last;
        if (remaining <= 8) begin
          break;
        end
        if (bumps < TIE_BUMPS && last - origin > 60 + bumps * TIE_SPACING && remaining > 40
            && level == ((bumps % 4 == 3) ? 1'b0 : 1'b1)) begin
          start = last + 3 + int'(random[1:0]);
          random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
          level = tie_transition(start, level);
          sign = level ? 1 : -1;
          flat_metric = 0;
          dip_metric = 0;
          for (int j = 0; j < 6; j++) begin
            value = sign * ((j == 2) ? TIE_MIDDLES[j] - TIE_TILTS[bump_index % 5] : TIE_MIDDLES[j]);
            tie_override[start + 5 + j] = value;
            flat_metric += (value > sign * 56) ? value - sign * 56 : sign * 56 - value;
            dip_metric += (value > sign * TIE_DIP[j]) ? value - sign * TIE_DIP[j] : sign * TIE_DIP[j] - value;
          end
          // the dip is the high candidate into 0000 and the low one into 1111
          dip_wins = level ? dip_metric <= flat_metric : dip_metric < flat_metric;
          if (dip_wins) begin
            tie_channel[start + 5] = 1'b1;
            tie_channel[start + 7] = 1'b1;
          end
          tie_count[level][dip_wins]++;
          last = start + 16;
          level = tie_transition(last, level);
          bumps++;
          bump_index++;
          continue;
        end
        length = 3 + int'(random[15:0] % 6);
        random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
        if (remaining - length < 3) begin
          length = remaining - 3;
        end
        last += length;
        level = tie_transition(last, level);
      end
      for (int i = 0; i < FRAME_BEATS; i++) begin
        word = '0;
        for (int j = 0; j < 32 && 32 * i + j < FRAME_BITS; j++) begin
          word[j] = tie_channel[origin + 32 * i + j];
        end
        frame_memory[frame * FRAME_BEATS + i] = {1'b0, word};
      end
    end

    // PR levels, each sent twice
    foreach (nrz[i]) begin
      nrz[i] = 1'b0;
    end
    for (int i = 0; i < TIE_BITS; i++) begin
      for (int j = 0; j < 4; j++) begin
        nrz[j] = nrz[j + 1];
      end
      nrz[4] = nrz[3] ^ tie_channel[i];
      sum = 0;
      for (int j = 0; j < 5; j++) begin
        sum += ((j == 0 || j == 4) ? 7 : 14) * (nrz[j] ? 1 : -1);
      end
      if (tie_override[i] != NO_OVERRIDE) begin
        sum = tie_override[i];
      end
      adc_memory[2 * i] = {1'b0, 8'(sum)};
      adc_memory[2 * i + 1] = {1'b0, 8'(sum)};
    end

    adc_count = 2 * TIE_BITS;
    frame_count = TIE_FRAMES;
    case_nco_freq = TIE_NCO_FREQ;
    case_nco_recip = 32'h0;
    case_loop_gains = TIE_LOOP_GAINS;
    case_front_end = TIE_FRONT_END;
    case_seq_timeout = 32'h0;
    case_seq_phase_time = 32'h1;
    bits_per_sample = 0.5;
    frame_cycles = 2 * FRAME_BITS;
    watchdog_cycles = longint'(adc_count) + 40 * longint'(frame_cycles);
    note($sformatf("near-tie stream: %0d frames, bumps in runs of zeros %0d flat and %0d with the dip, in runs of ones %0d and %0d",
                   TIE_FRAMES, tie_count[0][0], tie_count[0][1], tie_count[1][0], tie_count[1][1]));
  endtask

  // A core reset brings the AGC gain back to 1.0, and the shift of 15 then keeps it there.
  task automatic test_near_ties();
    int matched;

    square_amplitude = 0;
    core_reset_assert();
    core_cycles(12);
    core_reset_release();
    wait_closing(64, "near ties: core reset");
    wait_reload("near ties: reload after the core reset");
    make_tie_stream();
    program_case();
    start_adc();

    // every window that ends in FREQ_ACQ must hold whole syncs
    core_cycles(2 * frame_cycles);
    reg_write(REG_CTRL, CTRL_START | CTRL_STREAM_EN);
    acquire("near ties: acquisition");
    matched = frames_matched;
    wait_case_end("near ties");
    if (frames_matched - matched < 3) begin
      fail($sformatf("near ties: %0d frames matched after lock, at least 3 expected", frames_matched - matched));
    end
  endtask

  // RUNS
  // Each run is its own process, which keeps the generated code of each one small.
  bit test_started;
  bit test_done;

  initial begin : unknown_run
    wait (test_started);
    if (!(test_name inside {"workload", "lowrate", "fd_plus", "fd_minus", "core_reset", "fabric_reset",
                            "config_writes", "backpressure", "sync_loss", "front_end_steps",
                            "front_end_ramps", "square_wave"})) begin
      fail({"unknown test ", test_name});
      test_done = 1'b1;
    end
  end

  initial begin : workload_run
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : lowrate_run
    wait (test_started);
    if (test_name == "lowrate") begin
      test_lowrate();
      test_done = 1'b1;
    end
  end

  initial begin : frequency_offset_run
    wait (test_started);
    if (test_name == "fd_plus" || test_name == "fd_minus") begin
      test_frequency_offset();
      test_done = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin : fabric_reset_run
    wait (test_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1'b1;
    end
  end

  initial begin : config_writes_run
    wait (test_started);
    if (test_name == "config_writes") begin
      test_config_writes();
      test_done = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin : sync_loss_run
    wait (test_started);
    if (test_name == "sync_loss") begin
      test_sync_loss();
      test_done = 1'b1;
    end
  end

  initial begin : front_end_steps_run
    wait (test_started);
    if (test_name == "front_end_steps" || test_name == "front_end_ramps") begin
      test_front_end_steps();
      test_done = 1'b1;
    end
  end

  initial begin : square_wave_run
    wait (test_started);
    if (test_name == "square_wave") begin
      test_square_wave();
      test_interpolator_pattern();
      test_asymmetry_schedule();
      test_near_ties();
      test_eq_adapt();
      test_done = 1'b1;
    end
  end

  // MAIN
  initial begin
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    adc_data = '0;
    m_axis_tready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    adc_running = 1'b0;
    foreach (mute_from[i]) begin
      mute_from[i] = 0;
      mute_to[i] = 0;
    end
    adc_index = 0;
    adc_ran_out = 1'b0;
    adc_start_cycle = 0;
    square_amplitude = 0;
    square_position = 0;
    pattern_length = 0;
    pattern_shift = 0;
    core_rises = 0;
    core_reset_edges = 0;
    adc_start_rise = 0;
    ready_mode = READY_HIGH;
    stop_beat = -1;
    stop_engaged = 1'b0;
    throttle_state = 16'hACE1;
    stream_checks = 1'b0;
    beats_forbidden = 1'b0;
    expect_closing = 1'b0;
    closing_after_reset = 1'b0;
    closing_armed_cycle = 0;
    closing_grace = 0;
    data_beats_before_closing = 0;
    beat_presented_cycle = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_keep = '0;
    previous_user = '0;
    previous_last = 1'b0;
    previous_sync_hit = 1'b0;
    previous_overflow = 1'b0;
    previous_lock = 1'b0;
    core_reset_age = 0;
    core_held = 1'b0;
    core_reset_applied = 1'b0;
    beat_after_reset = 1'b0;
    frame_beat = 0;
    frame_id = '0;
    closing_beats = 0;
    frames_complete = 0;
    frames_matched = 0;
    frames_id7 = 0;
    frames_tolerated = 0;
    overflow_pulses = 0;
    sync_hits = 0;
    sync_hits_at_lock = 0;
    lock_losses = 0;
    aligned = 1'b0;
    next_frame = 0;
    last_matched_frame = -1;
    skipped_frames = 0;
    content_tolerant = 1'b0;
    flywheel_count = 0;
    foreach (flywheel_frames[i]) begin
      flywheel_frames[i] = -1;
    end
    mark_beat = -1;
    mark_seen = 1'b0;
    closing_cycle = 0;
    closing_frame_beats = 0;
    foreach (last_beat_cycles[i]) begin
      last_beat_cycles[i] = 0;
      last_beat_frames[i] = 0;
    end
    last_beat_count = 0;
    measuring = 1'b0;
    first_tlast_cycle = 0;
    last_tlast_cycle = 0;
    measured_tlasts = 0;
    fabric_checks = 1'b0;
    stop_run = 1'b0;
    test_started = 1'b0;
    test_done = 1'b0;
    ahb_request = 1'b0;
    ahb_count = 0;
    ahb_release_reset = 1'b0;
    ahb_narrow = 1'b0;
    ahb_operation = AHB_BATCH;
    ahb_address = '0;
    ahb_data = '0;
    ahb_mask = '0;
    ahb_limit = 0;
    irq_forbidden = 1'b0;
    fabric_reset_age = 0;
    watchdog_cycles = 64'd4_000_000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("kit=%s", kit)) kit = "asap7";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    if (!$value$plusargs("fabric_ns=%f", fabric_period)) fabric_period = 2.5;
    figure_limit = (kit == "asap7") ? 886 : 906;
    set_clocks();
    note($sformatf("kit %s, core period %0.3f ns, fabric period %0.3f ns", kit, core_period, fabric_period));

    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #(fabric_start);
        forever begin
          #(fabric_low) clk_fabric = 1'b1;
          #(fabric_high) clk_fabric = 1'b0;
        end
      end
    join_none

    watchdog_cycles = 64'd4_000_000;
    case (test_name)
      "lowrate": load_case({kit, "_lowrate"});
      "fd_plus": load_case({kit, "_fd_plus"});
      "fd_minus": load_case({kit, "_fd_minus"});
      "front_end_steps": load_case({kit, "_dc_asym_gain"});
      "front_end_ramps": load_case({kit, "_front_end_ramps"});
      default: load_case({kit, "_workload"});
    endcase
    watchdog_cycles = longint'(adc_count) + 40 * longint'(frame_cycles);

    power_up();
    test_started = 1'b1;
    wait (test_done);
    finish_run();
  end

endmodule
