  // SCRIPT STEPS
  // Scripts act just after a clk_core rising edge, before the stream driver.
  int rise_edge = -1;
  int fall_edge = -1;

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(script_ns);
    end
  endtask

  task automatic step_to(int target);
    while (edge_last < target)
      step(1);
  endtask

  // Moves to just after an edge of the given parity (0 = a clk_dfe edge).
  task automatic align(int parity);
    step(1);
    if (edge_last % 2 != parity)
      step(1);
  endtask

  task automatic wait_stream();
    while (stream_busy())
      step(1);
  endtask

  task automatic start_tx(int parity);
    align(parity);
    tx_on = 1'b1;
    rise_edge = edge_last;
  endtask

  task automatic stop_tx(int parity);
    align(parity);
    tx_on = 1'b0;
    fall_edge = edge_last;
  endtask

  // Ends the transmit period two cycles after the last transfer, so that its last
  // sample still enters while ON and the pipeline drains in DRAIN.
  task automatic stop_tx_hard();
    wait_stream();
    step(1);
    if (last_accept_edge != edge_last - 2)
      fail($sformatf("bench: last transfer at cycle %0d, not two cycles before %0d", last_accept_edge, edge_last));
    tx_on = 1'b0;
    fall_edge = edge_last;
  endtask

  // Offers a configuration beat so that it transfers at the given clk_dfe edge.
  task automatic config_at(int target, logic [63:0] beat);
    if (target % 2 != 0 || edge_last > target - 2)
      fail($sformatf("bench: cycle %0d cannot take a beat", target));
    step_to(target - 2);
    if (stream_busy())
      fail($sformatf("bench: stream busy before cycle %0d", target));
    push_config_beat(beat);
  endtask

  task automatic check_transfer(int target);
    step_to(target + 1);
    if (last_accept_edge != target)
      fail($sformatf("bench: beat meant for cycle %0d transferred at %0d", target, last_accept_edge));
  endtask

  task automatic initial_reset();
    step(16);
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    step(24);
  endtask

  task automatic reset_pulse(bit core, bit dfe, int length);
    resets_applied++;
    if (core)
      rst_core_n = 1'b0;
    if (dfe)
      rst_dfe_n = 1'b0;
    step(length);
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
  endtask

  // Configuration in OFF: LANE_ENABLE back to its reset value, then the case's beats.
  task automatic apply_config(int case_id);
    push_config_beat(config_beat(0, 0, 32'd7));
    push_case_config(case_id);
    wait_stream();
    step(4);
  endtask

  task automatic send_burst(int case_id);
    int serial = new_serial();
    push_samples(case_id, 0, case_beats[case_id] - 1, serial);
    wait_stream();
  endtask

  // The case as the vectors assume it: tx_on 16 cycles ahead, one burst, then drained.
  task automatic run_case(int case_id);
    start_tx(0);
    step(16);
    send_burst(case_id);
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);
  endtask

  task automatic finish_run();
    step(WORD_DELAY + 8);
    if (stream_busy())
      fail("bench: stream still busy at the end of the run");
    if (first_reset < 0)
      fail("bench: the core reset never acted");
    $display("%s: %0d edge words checked, %0d of them with pulses; %0d beats transferred; configuration beats %0d written, %0d discarded, %0d open; %0d resets",
             test_name, words_checked, words_busy, accepted_beats, configs_written, configs_discarded, configs_open, resets_applied);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int serial;
    real window_us;
    real mpulse;
    int latency [2];
    load_case(0, "basic", "R8 workload");
    initial_reset();
    apply_config(0);

    logging = 1'b1;
    log_base = edge_next;
    launch_case = 0;
    start_tx(0);
    step(16);
    serial = new_serial();
    launch_serial = serial;
    push_samples(0, 0, case_beats[0] - 1, serial);
    wait_stream();
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);
    logging = 1'b0;

    if (pulse_count == 0) begin
      fail("R8: no pulse seen in the workload");
      return;
    end
    window_us = (pulse_last - pulse_first + 1) * period_ns / 1000.0;
    mpulse = pulse_count / window_us;
    $display("FIGURE mpulse_per_s %0.3f", mpulse);

    // Latency from the launching clk_dfe edge: the smallest delay at which every word
    // of the even (odd) samples that has a pulse sits at the port.
    for (int parity = 0; parity < 2; parity++) begin
      latency[parity] = -1;
      for (int delay = 1; delay < 64 && latency[parity] < 0; delay++) begin
        bit match = 1'b1;
        int words = 0;
        for (int n = parity; n < 2 * case_beats[0]; n += 2) begin
          logic [74:0] expected = lane_mask(word_store[n], 3'b111);
          int at = launch_log[n / 2] + delay - log_base;
          if (expected[74:72] == 3'b111)
            continue;
          if (at < 0 || at >= LOG_EDGES || word_log[at] !== expected) begin
            match = 1'b0;
            break;
          end
          words++;
        end
        if (match && words > 0)
          latency[parity] = delay;
      end
    end
    if (latency[0] < 0 || latency[1] < 0) begin
      fail($sformatf("R8: no delay puts the expected words at the port (even %0d, odd %0d)", latency[0], latency[1]));
      return;
    end
    $display("FIGURE latency_cycles %0d", (latency[0] > latency[1]) ? latency[0] : latency[1]);
    $display("latency even %0d odd %0d, %0d pulses over %0d cycles", latency[0], latency[1], pulse_count, pulse_last - pulse_first + 1);
    if (mpulse < MPULSE_LIMIT)
      fail($sformatf("workload: %0.3f Mpulse/s below %0.1f", mpulse, MPULSE_LIMIT));
    if (latency[0] != LATENCY_EVEN || latency[1] != LATENCY_ODD)
      fail($sformatf("R8: latency even %0d, odd %0d, the specification gives %0d and %0d at ITERATIONS = %0d",
                     latency[0], latency[1], LATENCY_EVEN, LATENCY_ODD, ITERATIONS));
    if (latency[0] > LATENCY_LIMIT || latency[1] > LATENCY_LIMIT)
      fail($sformatf("R8: latency even %0d, odd %0d above %0d core cycles at ITERATIONS = %0d", latency[0], latency[1],
                     LATENCY_LIMIT, ITERATIONS));
  endtask

  // CONFIGURATION
  task automatic run_config();
    int target;
    load_case(0, "tables", "R7");
    load_case(1, "basic", "R7");
    initial_reset();

    // every table word all ones first, so a model that ORs writes shows
    for (int a = 0; a < 256; a++)
      push_config_beat(config_beat(1, a, 32'hFFFF_FFFF));
    for (int t = 2; t <= 7; t++)
      for (int a = 0; a < 64; a++)
        push_config_beat(config_beat(t, a, 32'hFFFF_FFFF));
    push_config_beat(config_beat(0, 0, 32'd0));
    push_case_config(0);

    // targets 8..15 and other register addresses must not write anything
    for (int a = 0; a < 256; a++)
      push_config_beat(config_beat(9, a, 32'h0000_5A5A));
    for (int t = 10; t <= 15; t++)
      for (int a = 0; a < 64; a++)
        push_config_beat(config_beat(t, a, 32'h0A5A_A5A5));
    for (int a = 1; a < 256; a++)
      push_config_beat(config_beat(0, a, 32'd0));

    // each word once more as garbage, then right with the reserved and unused address bits set
    for (int i = 0; i < TABLE_WORDS; i++) begin
      logic [63:0] beat;
      if (!image_set[i])
        continue;
      target = (i < 256) ? 1 : 2 + (i - 256) / 64;
      beat = config_beat(target, (i < 256) ? i : (i - 256) % 64, ~image[i]);
      push_config_beat(beat);
      beat[31:0] = image[i];
      beat[59:40] = 20'hFFFFF;
      if (target >= 2) begin
        beat[39:38] = 2'b11;
        beat[31:28] = 4'hF;
      end
      push_config_beat(beat);
    end
    push_config_beat(config_beat(0, 0, {29'd0, case_lane_enable[0]}));
    wait_stream();
    step(4);
    run_case(0);

    apply_config(1);
    run_case(1);
    apply_config(0);
    run_case(0);
  endtask

  task automatic run_single(string name, string tag);
    load_case(0, name, tag);
    initial_reset();
    apply_config(0);
    run_case(0);
  endtask

  // TRANSMIT STATES
  // Ends the ON period after an edge of the given parity (L = fall_edge), offers a
  // LANE_ENABLE beat at L + after_fall, raises tx_on so that T = rise_edge + 1 has the
  // given parity, and offers a second beat at T + around_rise. NO_BEAT skips either beat.
  // A short burst then shows which beats were written.
  localparam int NO_BEAT = -100;
  localparam int DRAIN_PARITY = DRAIN_CYCLES % 2;

  task automatic window_period(int fall_parity, int after_fall, logic [2:0] fall_value,
                               int rise_parity, int around_rise, logic [2:0] rise_value, int first);
    int beat_edge;
    int raise_edge;
    step(WORD_DELAY + 6);
    stop_tx(fall_parity);
    if (after_fall != NO_BEAT) begin
      config_at(fall_edge + after_fall, config_beat(0, 0, {29'd0, fall_value}));
      check_transfer(fall_edge + after_fall);
    end

    raise_edge = fall_edge + DRAIN_CYCLES + 16;
    if (raise_edge % 2 == rise_parity)
      raise_edge++;
    beat_edge = raise_edge + 1 + around_rise;
    if (around_rise != NO_BEAT && beat_edge - 2 <= raise_edge)
      config_at(beat_edge, config_beat(0, 0, {29'd0, rise_value}));
    step_to(raise_edge);
    tx_on = 1'b1;
    rise_edge = edge_last;
    if (around_rise != NO_BEAT) begin
      if (beat_edge - 2 > raise_edge)
        config_at(beat_edge, config_beat(0, 0, {29'd0, rise_value}));
      check_transfer(beat_edge);
    end

    step_to(rise_edge + 16);
    push_samples(0, first, first + 31, new_serial());
    wait_stream();
  endtask

  task automatic run_transmit();
    int third = 40;
    int serial;
    load_case(0, "basic", "C3 C5");
    load_case(1, "lanes", "lanes");
    initial_reset();

    // lane enables of the lanes case
    apply_config(1);
    run_case(1);

    // gaps of one and three beats and a configuration beat in the burst, then a hard drain
    apply_config(0);
    start_tx(0);
    step(16);
    serial = new_serial();
    push_samples(0, 0, third - 1, serial);
    push_idle(1);
    push_samples(0, third, 2 * third - 1, serial);
    push_idle(3);
    push_samples(0, 2 * third, 2 * third + 1, serial);
    push_config_beat(config_beat(0, 0, 32'd0));
    push_samples(0, 2 * third + 2, 3 * third, serial);
    stop_tx_hard();

    // samples and a configuration beat in DRAIN are dropped
    step(4);
    push_samples(0, 0, 7, new_serial());
    push_config_beat(config_beat(0, 0, 32'd0));
    wait_stream();
    if (last_accept_edge > fall_edge + DRAIN_CYCLES - 1)
      fail("bench: DRAIN beat came too late");

    // tx_on back in DRAIN returns to ON
    step_to(fall_edge + 26);
    start_tx(0);
    step(16);
    push_samples(0, 200, 231, new_serial());
    wait_stream();

    // edges of the write window, L the last edge sampling tx_on high, T the first, D = DRAIN_CYCLES;
    // beats transfer only at clk_dfe edges, so the parity of L follows that of D
    window_period(DRAIN_PARITY, DRAIN_CYCLES + 2, 3'b010, 0, NO_BEAT, 3'b000, 300);     // written at L + D + 2
    window_period(1 - DRAIN_PARITY, DRAIN_CYCLES + 1, 3'b000, 1, 1, 3'b000, 340);       // dropped at L + D + 1 and T + 1
    window_period(DRAIN_PARITY, DRAIN_CYCLES, 3'b000, 0, 0, 3'b111, 380);               // written at T
    window_period(1 - DRAIN_PARITY, DRAIN_CYCLES + 3, 3'b101, 0, NO_BEAT, 3'b000, 420); // written at L + D + 3
    window_period(DRAIN_PARITY, DRAIN_CYCLES, 3'b000, 0, 2, 3'b000, 460);               // dropped at L + D and T + 2
    window_period(1, NO_BEAT, 3'b000, 1, -1, 3'b111, 500);                              // written at T - 1
    push_config_beat(config_beat(0, 0, 32'd0));                                         // dropped in ON
    wait_stream();
    window_period(0, 2, 3'b000, 0, NO_BEAT, 3'b000, 540);                               // dropped in DRAIN

    // every table word rewritten as garbage while ON, then the same burst again
    step(2);
    for (int a = 0; a < 256; a++)
      push_config_beat(config_beat(1, a, 32'h0000_3FFF));
    for (int t = 2; t <= 7; t++)
      for (int a = 0; a < 64; a++)
        push_config_beat(config_beat(t, a, 32'h07FF_7FFF));
    push_config_beat(config_beat(0, 0, 32'd0));
    wait_stream();
    step(6);
    push_samples(0, 540, 571, new_serial());
    wait_stream();
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);

    // samples in OFF are dropped
    push_samples(0, 0, 15, new_serial());
    wait_stream();
    step(WORD_DELAY + 6);
  endtask

  // SINGLE RESETS
  // Each reset at the minimum length (4 clk_dfe cycles) with TVALID kept high.
  task automatic run_reset_alone(bit core);
    int beats;
    int serial;
    bit flushed;
    string tag = core ? "reset_core" : "reset_dfe";
    load_case(0, "basic", core ? "R4 C4 core reset" : "R4 C4 dfe reset");
    initial_reset();
    beats = case_beats[0];

    // mid-burst, the waiting beats transfer after the reset
    apply_config(0);
    push_config_beat(config_beat(0, 0, 32'd3));
    wait_stream();
    step(4);
    start_tx(0);
    step(16);
    serial = new_serial();
    push_samples(0, 0, beats - 1, serial);
    step(beats);
    align(1);
    reset_pulse(core, !core, 8);
    wait_stream();
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);

    // configuration beats in OFF, the one held by the reset transfers after it
    for (int i = 0; i < 24; i++)
      push_config_beat(config_beat(0, 0, (i % 2 == 1) ? 32'd6 : 32'd5));
    step(7);
    align(0);
    flushed = 1'b0;
    resets_applied++;
    if (core)
      rst_core_n = 1'b0;
    else
      rst_dfe_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      step(1);
      if (!flushed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) begin
        queue_flush();
        flushed = 1'b1;
      end
    end
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    if (!flushed)
      fail($sformatf("R4 C4: %s, TREADY never low within the reset", tag));
    wait_stream();
    step(4);
    run_case(0);

    // TVALID low during the reset, a configuration beat in the first clk_dfe cycle after
    align(0);
    reset_pulse(core, !core, 8);
    push_config_beat(config_beat(0, 0, 32'd6));
    wait_stream();
    step(4);
    run_case(0);

    // a burst whose first beat is offered in the first clk_dfe cycle after the reset
    start_tx(0);
    step(16);
    align(1);
    reset_pulse(core, !core, 8);
    serial = new_serial();
    push_samples(0, 0, beats - 1, serial);
    wait_stream();
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    int beats;
    int serial;
    load_case(0, "basic", "R1 R4 C4");
    beats = case_beats[0];

    // random start: inputs random for a while, then the first reset at minimum length
    for (int i = 0; i < 24; i++) begin
      step(1);
      tx_on = 1'($urandom_range(0, 1));
      if (i % 2 == 0) begin
        if ($urandom_range(0, 2) == 0)
          push_idle(1);
        else
          push_item(1, 1'($urandom_range(0, 1)), {$urandom, $urandom}, -1, 0, 0);
      end
    end
    queue_flush();
    tx_on = 1'b0;
    reset_pulse(1'b1, 1'b1, 8);
    step(24);
    wait_stream();
    step(40);
    apply_config(0);

    // assertion in each core cycle of a transfer: k cycles after the first beat of a burst
    for (int k = 0; k < 4; k++) begin
      int previous;
      int first_transfer;
      start_tx(0);
      step(16);
      previous = last_accept_edge;
      serial = new_serial();
      push_samples(0, 0, beats - 1, serial);
      while (last_accept_edge == previous)
        step(1);
      first_transfer = last_accept_edge;
      step_to(first_transfer + k);
      if (edge_last != first_transfer + k)
        fail("bench: reset instant missed");
      reset_pulse(1'b1, 1'b1, 8);
      wait_stream();
      step(WORD_DELAY + 6);
      send_burst(0);
      step(WORD_DELAY + 6);
      stop_tx(0);
      step(DRAIN_CYCLES + 8);
    end
  endtask

  // RANDOM MIX
  task automatic ensure_off();
    if (tx_on) begin
      wait_stream();
      step(2);
      tx_on = 1'b0;
      fall_edge = edge_last;
    end
    step_to(fall_edge + 40);
  endtask

  task automatic ensure_on();
    if (!tx_on) begin
      wait_stream();
      step(1);
      step_to(fall_edge + 4);
      tx_on = 1'b1;
      rise_edge = edge_last;
    end
    step_to(rise_edge + 4);
  endtask

  task automatic random_burst(int case_id, bit with_reset);
    int first;
    int last;
    int serial;
    int kind;
    if (!tables_hold(case_id) || !lane_enable_known || (lane_enable & ~case_lane_enable[case_id]) != 3'b000) begin
      ensure_off();
      apply_config(case_id);
    end
    ensure_on();
    serial = new_serial();
    first = $urandom_range(0, case_beats[case_id] - 1);
    last = $urandom_range(first, case_beats[case_id] - 1);
    for (int m = first; m <= last; m++) begin
      push_samples(case_id, m, m, serial);
      if ($urandom_range(0, 7) == 0)
        push_idle($urandom_range(1, 3));
      if (!with_reset && $urandom_range(0, 15) == 0)
        push_config_beat({$urandom, $urandom});
    end
    if (with_reset) begin
      step($urandom_range(0, 2 * (last - first + 1)));
      kind = (case_lane_enable[case_id] != 3'b111) ? 1 : $urandom_range(0, 2);
      reset_pulse(kind != 1, kind != 0, $urandom_range(8, 12));
    end
    wait_stream();
    if ($urandom_range(0, 1) == 0) begin
      step(1);
      tx_on = 1'b0;
      fall_edge = edge_last;
    end
  endtask

  task automatic run_random();
    int seed = 1;
    int current = 0;
    int choice;
    int first;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case(0, "basic", "random basic");
    load_case(1, "wrap", "random R3 C1");
    load_case(2, "extreme", "random R2 R6 C6");
    load_case(3, "inl", "random R5 C2 C6");
    load_case(4, "tables", "random R7");
    load_case(5, "lanes", "random lanes");
    initial_reset();
    fall_edge = edge_last;
    apply_config(0);
    for (int op = 0; op < 60; op++) begin
      choice = $urandom_range(0, 9);
      case (choice)
        0, 1, 2: random_burst(current, 1'b0);
        3, 4: random_burst(current, 1'b1);
        5: begin
          current = $urandom_range(0, 5);
          ensure_off();
          push_config_beat(config_beat(0, 0, 32'd7));
          for (int i = 0; i < case_config_count[current]; i++) begin
            push_config_beat(config_store[current * MAX_CONFIG + i]);
            if ($urandom_range(0, 31) == 0)
              push_idle($urandom_range(1, 4));
          end
          wait_stream();
          step(2);
        end
        6: begin
          ensure_off();
          push_config_beat(config_beat(0, 0, $urandom_range(0, 7)));
          wait_stream();
          step(2);
        end
        7: begin
          ensure_on();
          repeat ($urandom_range(1, 8))
            push_config_beat({$urandom, $urandom});
          wait_stream();
          step(2);
        end
        8: begin
          step($urandom_range(1, 60));
          if ($urandom_range(0, 1) == 0) begin
            int kind = $urandom_range(0, 2);
            wait_stream();
            step(2);
            reset_pulse(kind != 1, kind != 0, $urandom_range(8, 12));
            step(2);
          end
        end
        default: begin
          if (tx_on) begin
            wait_stream();
            step(2);
            tx_on = 1'b0;
            fall_edge = edge_last;
          end
          step_to(fall_edge + 4);
          first = $urandom_range(0, case_beats[current] - 1);
          push_samples(current, first, $urandom_range(first, case_beats[current] - 1), new_serial());
          wait_stream();
        end
      endcase
    end
    ensure_off();
  endtask
