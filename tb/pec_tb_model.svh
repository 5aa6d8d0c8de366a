  // RUN STATE
  string test_name;
  int edge_next = 0;                    // index of the coming clk_core rising edge
  int edge_last = -1;                   // index of the edge just passed
  bit failed = 1'b0;
  int resets_applied = 0;
  int first_assert = -1;                // first edge that samples a reset pin low
  int first_reset = -1;                 // first edge at which the core reset acts

  // VECTORS
  string case_name [CASES];
  string case_tag [CASES];
  int case_beats [CASES];
  int case_config_count [CASES];
  logic [2:0] case_lane_enable [CASES];
  logic [63:0] config_store [CASES * MAX_CONFIG];
  logic [63:0] sample_store [CASES * MAX_BEATS];
  logic [74:0] word_store [CASES * MAX_WORDS];
  logic [31:0] image [CASES * TABLE_WORDS];
  bit image_set [CASES * TABLE_WORDS];
  logic [63:0] file_beats [0:MAX_CONFIG];
  logic [75:0] file_words [0:MAX_WORDS];
  logic [63:0] first_beats [0:MAX_CONFIG];
  logic [75:0] first_words [0:MAX_WORDS];

  // MODEL OF THE CONFIGURATION
  logic [2:0] lane_enable = 3'b111;
  bit lane_enable_known = 1'b0;
  logic [31:0] table_model [TABLE_WORDS];
  bit table_known [TABLE_WORDS];
  int tables_version = 0;
  int tables_checked_version = -1;
  int tables_checked_case = -1;

  // HISTORY RINGS, one slot per core edge
  bit ring_tx [RING];
  bit ring_core_low [RING];
  bit ring_dfe_low [RING];
  bit ring_accept [RING];
  bit ring_user [RING];
  logic [63:0] ring_data [RING];
  int ring_case [RING];
  int ring_index [RING];
  int ring_serial [RING];
  byte ring_entry [RING];               // ENTRY_*
  int ring_entry_case [RING];
  int ring_entry_sample [RING];
  int ring_entry_serial [RING];
  logic [2:0] ring_entry_enable [RING];

  byte ring_state [RING];               // STATE_*, after the edge
  int drain_left = 0;
  bit trace_config = 1'b0;              // +trace_config

  localparam byte STATE_OFF = 0;
  localparam byte STATE_ON = 1;
  localparam byte STATE_DRAIN = 2;
  localparam byte ENTRY_INVALID = 0;
  localparam byte ENTRY_VALID = 1;
  localparam byte ENTRY_UNKNOWN = 2;

  // STREAM DRIVER
  byte queue_kind [QUEUE];              // 0 idle beat, 1 beat
  bit queue_user [QUEUE];
  logic [63:0] queue_data [QUEUE];
  int queue_case [QUEUE];
  int queue_index [QUEUE];
  int queue_serial [QUEUE];
  int queue_head = 0;
  int queue_tail = 0;
  bit last_accept = 1'b0;
  int last_accept_edge = -1;
  int offer_case = -1;
  int offer_index = 0;
  int offer_serial = 0;
  int offer_launch = 0;
  int serial_count = 0;
  int accepted_beats = 0;

  // COUNTS
  int words_checked = 0;
  int words_busy = 0;
  int configs_written = 0;
  int configs_discarded = 0;
  int configs_open = 0;

  // WORKLOAD FIGURES
  bit logging = 1'b0;
  int log_base = 0;
  logic [74:0] word_log [LOG_EDGES];
  int launch_case = -1;
  int launch_serial = -1;
  int launch_log [MAX_BEATS];
  longint pulse_count = 0;
  int pulse_first = -1;
  int pulse_last = -1;

  function automatic int ring(int e);
    return e & (RING - 1);
  endfunction

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit core_reset_at(int e);
    if (e - CORE_RESET_DELAY < 0)
      return 1'b0;
    return ring_core_low[ring(e - CORE_RESET_DELAY)];
  endfunction

  function automatic logic [74:0] lane_mask(logic [74:0] word, logic [2:0] enable);
    for (int k = 0; k < 3; k++) begin
      if (!enable[k]) begin
        word[72 + k] = 1'b1;
        word[24 * k +: 24] = 24'd0;
      end
    end
    return word;
  endfunction

  // CONFIGURATION DECODE
  // Returns the table word index (0..639), TABLE_WORDS for LANE_ENABLE, or -1 for no effect.
  function automatic int config_target(logic [63:0] beat);
    int target = int'(beat[63:60]);
    int address = int'(beat[39:32]);
    if (target == 0)
      return (address == 0) ? TABLE_WORDS : -1;
    if (target == 1)
      return address;
    if (target <= 7)
      return 256 + (target - 2) * 64 + (address % 64);
    return -1;
  endfunction

  function automatic logic [31:0] config_value(logic [63:0] beat);
    int index = config_target(beat);
    if (index >= 256 && index < TABLE_WORDS)
      return {4'd0, beat[27:0]};
    return beat[31:0];
  endfunction

  function automatic logic [63:0] config_beat(int target, int address, logic [31:0] data);
    logic [63:0] beat = 64'd0;
    beat[63:60] = target[3:0];
    beat[39:32] = address[7:0];
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic bit tables_hold(int case_id);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (image_set[case_id * TABLE_WORDS + i]) begin
        if (!table_known[i] || table_model[i] !== image[case_id * TABLE_WORDS + i])
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TRANSMIT STATE after each core edge, as the interface gives it: tx_on is registered
  // at the port and the state follows one edge later.
  function automatic void advance_state(int e);
    byte previous = ring_state[ring(e - 1)];
    if (core_reset_at(e)) begin
      ring_state[ring(e)] = STATE_OFF;
      drain_left = 0;
    end else if (ring_tx[ring(e - 1)])
      ring_state[ring(e)] = STATE_ON;
    else if (previous == STATE_ON) begin
      ring_state[ring(e)] = STATE_DRAIN;
      drain_left = DRAIN_CYCLES - 1;
    end else if (previous == STATE_DRAIN && drain_left > 0) begin
      ring_state[ring(e)] = STATE_DRAIN;
      drain_left--;
    end else
      ring_state[ring(e)] = STATE_OFF;
  endfunction

  // A configuration beat accepted at c0 is written when the state is OFF in the cycle
  // after c0 (before its decode edge). It is classified at c0 + 2, when the core reset
  // edges up to c0 + 6 are known; a core reset acting within that time leaves a table
  // write open and LANE_ENABLE at its reset value.
  function automatic void classify_config(int c0);
    int r = ring(c0);
    int index;
    logic [31:0] value;
    bit interfere = 1'b0;
    bit written;
    if (!ring_accept[r] || !ring_user[r])
      return;
    index = config_target(ring_data[r]);
    value = config_value(ring_data[r]);
    for (int x = c0 + 1; x <= c0 + 6; x++)
      if (core_reset_at(x))
        interfere = 1'b1;
    if (first_reset < 0 || c0 <= first_reset + 1)
      interfere = 1'b1;
    written = !interfere && ring_state[r] == STATE_OFF;
    config_log(c0, ring_data[r], interfere ? "open" : written ? "written" : "discarded");
    if (interfere)
      configs_open++;
    else if (written)
      configs_written++;
    else
      configs_discarded++;
    if (index < 0 || (!interfere && !written))
      return;
    if (index == TABLE_WORDS) begin
      if (written) begin
        lane_enable = value[2:0];
        lane_enable_known = 1'b1;
      end else if (first_reset < 0)
        lane_enable_known = 1'b0;
      return;
    end
    if (written) begin
      table_model[index] = value;
      table_known[index] = 1'b1;
      tables_version++;
    end else if (!table_known[index] || table_model[index] !== value) begin
      table_known[index] = 1'b0;
      tables_version++;
    end
  endfunction

  function automatic void config_log(int c0, logic [63:0] beat, string outcome);
    if (trace_config && beat[63:60] == 4'd0)
      $display("cycle %0d: register beat %h %s (state %0d)", c0, beat, outcome, ring_state[ring(c0)]);
  endfunction

  // HISTORY ENTRY
  // The sample taken by the core at edge e is sample 0 of the beat accepted at e - 1 or
  // sample 1 of the beat accepted at e - 2. Its valid bit is certain only when the transmit
  // state is ON (or not ON) over the three cycles before it, so that an off-by-one in the
  // state register cannot change the outcome; scripts keep tx_on steady around samples.
  function automatic void enter_history(int e);
    int source = (e % 2 == 1) ? e - 1 : e - 2;
    int r = ring(e);
    int s = ring(source);
    bit present = (source >= 0) && ring_accept[s] && !ring_user[s];
    bit all_on = 1'b1;
    bit all_off = 1'b1;
    bit reset_near = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      if (ring_tx[ring(e - k)])
        all_off = 1'b0;
      else
        all_on = 1'b0;
    end
    for (int k = 0; k <= 3; k++)
      if (core_reset_at(e - k))
        reset_near = 1'b1;
    ring_entry_case[r] = ring_case[s];
    ring_entry_serial[r] = ring_serial[s];
    ring_entry_sample[r] = 2 * ring_index[s] + ((e % 2 == 1) ? 0 : 1);
    ring_entry_enable[r] = lane_enable;
    if (!present || core_reset_at(e) || all_off)
      ring_entry[r] = ENTRY_INVALID;
    else if (all_on && !reset_near)
      ring_entry[r] = ENTRY_VALID;
    else
      ring_entry[r] = ENTRY_UNKNOWN;
    if (ring_entry[r] == ENTRY_VALID && ring_case[s] >= 0 && first_reset >= 0) begin
      int case_id = ring_case[s];
      if (!lane_enable_known)
        fail($sformatf("bench: sample enters at cycle %0d with LANE_ENABLE unknown", e));
      if ((lane_enable & ~case_lane_enable[case_id]) != 3'b000)
        fail($sformatf("bench: LANE_ENABLE %b enables a lane that case %s disables", lane_enable, case_name[case_id]));
      if (tables_checked_version != tables_version || tables_checked_case != case_id) begin
        if (!tables_hold(case_id))
          fail($sformatf("bench: tables do not hold case %s when its samples enter (cycle %0d)", case_name[case_id], e));
        tables_checked_version = tables_version;
        tables_checked_case = case_id;
      end
    end
  endfunction

  // TREADY
  // The register sampled at dfe edge d was loaded at d - 2 from the reset stages: dfe
  // request and dfe functional reset from the pin samples at d - 6 and d - 8, core
  // request, delay flops and functional reset from the pin samples at d - 7 .. d - 4.
  // It is low exactly while one of them is set, so no transfer completes once a request
  // is synchronized and the stream never stalls outside reset.
  function automatic void check_tready(int d);
    bit low_due = 1'b0;
    if (first_assert < 0 || d < ((first_assert == 0) ? 8 : first_assert + 1))
      return;
    if (ring_dfe_low[ring(d - 6)] || ring_dfe_low[ring(d - 8)])
      low_due = 1'b1;
    for (int x = d - 7; x <= d - 4; x++)
      if (ring_core_low[ring(x)])
        low_due = 1'b1;
    if ($isunknown(s_axis_tready))
      fail($sformatf("R4: s_axis_tready unknown at cycle %0d", d));
    else if (low_due && s_axis_tready)
      fail($sformatf("R4 C4: TREADY high at cycle %0d while a reset request is active, a transfer would complete", d));
    else if (!low_due && !s_axis_tready)
      fail($sformatf("R4: TREADY low at cycle %0d with no reset request active, the stream must not stall", d));
  endfunction

  // EDGE WORD
  // The word of the interval whose x[n] entered the history at edge h is loaded at
  // h + WORD_DELAY, from the entries at h - 1 .. h + 2.
  function automatic void check_word(int o, logic [74:0] seen);
    logic [74:0] expected;
    string reason;
    bit poison = 1'b0;
    bit any_invalid = 1'b0;
    bit any_unknown = 1'b0;
    int h = o - WORD_DELAY;
    int case_id;
    int sample;
    if ($isunknown(seen)) begin
      fail($sformatf("R1: edge word has unknown bits at cycle %0d: %h", o, seen));
      return;
    end
    for (int k = 0; k < 3; k++) begin
      if (!seen[72 + k] && (seen[24 * k + 10 +: 2] == 2'd3 || seen[24 * k + 22 +: 2] == 2'd3))
        fail($sformatf("C6: lane %0d sends slot code 3 at cycle %0d: %h", k, o, seen));
    end
    for (int x = h - 1; x <= o; x++)
      if (core_reset_at(x))
        poison = 1'b1;
    for (int j = -1; j <= 2; j++) begin
      if (ring_entry[ring(h + j)] == ENTRY_INVALID)
        any_invalid = 1'b1;
      else if (ring_entry[ring(h + j)] == ENTRY_UNKNOWN)
        any_unknown = 1'b1;
    end
    if (poison) begin
      expected = IDLE_WORD;
      reason = "R1: edge word during or after the core reset";
    end else if (any_invalid) begin
      expected = IDLE_WORD;
      reason = "C5: edge word of a window with a missing or invalid sample";
    end else begin
      if (any_unknown) begin
        fail($sformatf("bench: transmit state uncertain for the window of cycle %0d", o));
        return;
      end
      case_id = ring_entry_case[ring(h)];
      sample = ring_entry_sample[ring(h)];
      for (int j = -1; j <= 2; j++) begin
        int q = ring(h + j);
        if (ring_entry_case[q] != case_id || ring_entry_serial[q] != ring_entry_serial[ring(h)] ||
            ring_entry_sample[q] != sample + j || case_id < 0) begin
          fail($sformatf("bench: no expected word for the window of cycle %0d (samples do not follow)", o));
          return;
        end
      end
      expected = lane_mask(word_store[case_id * MAX_WORDS + sample], ring_entry_enable[ring(h)]);
      reason = $sformatf("%s: edge word of %s interval %0d", case_tag[case_id], case_name[case_id], sample);
    end
    if (seen !== expected)
      fail($sformatf("%s is wrong at cycle %0d: expected %h, seen %h (LANE_ENABLE %b)", reason, o, expected, seen,
                     ring_entry_enable[ring(h)]));
    words_checked++;
    if (expected != IDLE_WORD)
      words_busy++;
    if (logging && o - log_base >= 0 && o - log_base < LOG_EDGES)
      word_log[o - log_base] = seen;
    for (int k = 0; k < 3; k++) begin
      if (!seen[72 + k]) begin
        pulse_count++;
        if (pulse_first < 0)
          pulse_first = o;
        pulse_last = o;
      end
    end
  endfunction

  // MONITOR, just before edge e
  function automatic void monitor_step();
    int e = edge_next;
    int r = ring(e);
    logic [74:0] seen = {edge_suppress, edge_code};
    ring_tx[r] = (tx_on === 1'b1);
    ring_core_low[r] = (rst_core_n !== 1'b1);
    ring_dfe_low[r] = (rst_dfe_n !== 1'b1);
    if (first_assert < 0 && (ring_core_low[r] || ring_dfe_low[r]))
      first_assert = e;
    if (core_reset_at(e)) begin
      if (first_reset < 0)
        first_reset = e;
      lane_enable = 3'b111;
      lane_enable_known = 1'b1;
    end
    advance_state(e);

    ring_accept[r] = 1'b0;
    ring_user[r] = 1'b0;
    if (e % 2 == 0) begin
      check_tready(e);
      last_accept = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      if (last_accept) begin
        ring_accept[r] = 1'b1;
        ring_user[r] = s_axis_tuser;
        ring_data[r] = s_axis_tdata;
        ring_case[r] = offer_case;
        ring_index[r] = offer_index;
        ring_serial[r] = offer_serial;
        last_accept_edge = e;
        accepted_beats++;
        if (offer_case == launch_case && offer_serial == launch_serial && !s_axis_tuser)
          launch_log[offer_index] = offer_launch;
      end
    end

    enter_history(e);
    if (e % 2 == 0 && e >= 2)
      classify_config(e - 2);
    if (first_reset >= 0 && e - 1 >= first_reset)
      check_word(e - 1, seen);
  endfunction

  // STREAM DRIVER, just after each dfe edge
  function automatic void drive_stream();
    int slot;
    if (edge_last % 2 != 0)
      return;
    if (s_axis_tvalid === 1'b1 && !last_accept)
      return;
    s_axis_tvalid = 1'b0;
    if (queue_head == queue_tail)
      return;
    slot = queue_head % QUEUE;
    queue_head++;
    if (queue_kind[slot] == 0)
      return;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = queue_user[slot];
    s_axis_tdata = queue_data[slot];
    offer_case = queue_case[slot];
    offer_index = queue_index[slot];
    offer_serial = queue_serial[slot];
    offer_launch = edge_last;
  endfunction

  function automatic void push_item(byte kind, bit user, logic [63:0] data, int case_id, int index, int serial);
    int slot = queue_tail % QUEUE;
    if (queue_tail - queue_head >= QUEUE)
      fail("bench: stream queue full");
    queue_kind[slot] = kind;
    queue_user[slot] = user;
    queue_data[slot] = data;
    queue_case[slot] = case_id;
    queue_index[slot] = index;
    queue_serial[slot] = serial;
    queue_tail++;
  endfunction

  function automatic void push_idle(int beats);
    repeat (beats)
      push_item(0, 1'b0, 64'd0, -1, 0, 0);
  endfunction

  function automatic void push_config_beat(logic [63:0] beat);
    push_item(1, 1'b1, beat, -1, 0, 0);
  endfunction

  function automatic void push_case_config(int case_id);
    for (int i = 0; i < case_config_count[case_id]; i++)
      push_config_beat(config_store[case_id * MAX_CONFIG + i]);
  endfunction

  function automatic int new_serial();
    serial_count++;
    return serial_count;
  endfunction

  function automatic void push_samples(int case_id, int first, int last, int serial);
    for (int m = first; m <= last; m++)
      push_item(1, 1'b0, sample_store[case_id * MAX_BEATS + m], case_id, m, serial);
  endfunction

  function automatic bit stream_busy();
    return (queue_head != queue_tail) || (s_axis_tvalid === 1'b1);
  endfunction

  // Drops the beats not yet offered; an offered beat stays until it transfers.
  function automatic void queue_flush();
    queue_tail = queue_head;
  endfunction

  // VECTOR FILES
  // Each file is read twice over different fills, so that a line missing from the file
  // shows as a word that differs between the two reads.
  task automatic read_beats(string file, int limit, int minimum, output int count);
    for (int i = 0; i <= MAX_CONFIG; i++)
      file_beats[i] = '0;
    $readmemh(file, file_beats);
    first_beats = file_beats;
    for (int i = 0; i <= MAX_CONFIG; i++)
      file_beats[i] = '1;
    $readmemh(file, file_beats);
    count = int'(file_beats[0]);
    if (file_beats[0] != first_beats[0] || file_beats[0] > 64'(limit) || count < minimum) begin
      fail($sformatf("bench: %s unreadable, too short or too long", file));
      count = 0;
      return;
    end
    for (int i = 1; i <= count; i++)
      if (file_beats[i] != first_beats[i] || $isunknown(file_beats[i]))
        fail($sformatf("bench: %s holds fewer lines than its count %0d", file, count));
  endtask

  task automatic load_case(int case_id, string name, string tag);
    string base = {"tests/cases/", name};
    string expected_file;
    int count;
    case_name[case_id] = name;
    case_tag[case_id] = tag;
    case_lane_enable[case_id] = 3'b111;
    for (int i = 0; i < TABLE_WORDS; i++)
      image_set[case_id * TABLE_WORDS + i] = 1'b0;

    read_beats({base, "_cfg.hex"}, MAX_CONFIG, 1, count);
    case_config_count[case_id] = count;
    for (int i = 0; i < count; i++) begin
      logic [63:0] beat = file_beats[i + 1];
      int index = config_target(beat);
      config_store[case_id * MAX_CONFIG + i] = beat;
      if (index == TABLE_WORDS)
        case_lane_enable[case_id] = beat[2:0];
      else if (index >= 0) begin
        image[case_id * TABLE_WORDS + index] = config_value(beat);
        image_set[case_id * TABLE_WORDS + index] = 1'b1;
      end
    end

    read_beats({base, "_smp.hex"}, MAX_BEATS, 4, count);
    case_beats[case_id] = count;
    for (int i = 0; i < count; i++)
      sample_store[case_id * MAX_BEATS + i] = file_beats[i + 1];

    expected_file = (ITERATIONS == 2) ? {base, "_exp.hex"} : {base, $sformatf("_exp_iter%0d.hex", ITERATIONS)};
    for (int i = 0; i <= MAX_WORDS; i++)
      file_words[i] = '0;
    $readmemh(expected_file, file_words);
    first_words = file_words;
    for (int i = 0; i <= MAX_WORDS; i++)
      file_words[i] = '1;
    $readmemh(expected_file, file_words);
    if (file_words[0] != first_words[0] || file_words[0] != 2 * count) begin
      fail($sformatf("bench: %s unreadable or not two words per sample beat", expected_file));
      return;
    end
    for (int i = 0; i < 2 * count; i++) begin
      if (file_words[i + 1] != first_words[i + 1] || $isunknown(file_words[i + 1]) || file_words[i + 1][75])
        fail($sformatf("bench: %s line %0d missing or not a 75-bit word", expected_file, i + 1));
      word_store[case_id * MAX_WORDS + i] = file_words[i + 1][74:0];
    end
  endtask
