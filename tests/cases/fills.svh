// Fills against arrivals to their lines, and back-to-back evicting fills

  task automatic fill_race(logic [23:0] occupant, int delay);
    logic [23:0] rival;
    step_t       both;
    rival = rival_of(occupant, 2);

    // Arrival to the occupant at its base, and the rival's fill `delay` cycles later
    if (delay < 0) begin
      script.push_back(fill_step(rival));
      for (int i = 0; i < -delay - 1; i++) script.push_back(idle_step());
      script.push_back(arrival_step(arrival_word(occupant, take_next(int'(occupant)))));
    end else if (delay == 0) begin
      both = fill_step(rival);
      both.has_arrival = 1'b1;
      both.arrival = arrival_word(occupant, take_next(int'(occupant)));
      script.push_back(both);
    end else begin
      script.push_back(arrival_step(arrival_word(occupant, take_next(int'(occupant)))));
      for (int i = 0; i < delay - 1; i++) script.push_back(idle_step());
      script.push_back(fill_step(rival));
    end

    // Arrivals of both right behind
    script.push_back(arrival_step(arrival_word(occupant, take_next(int'(occupant)))));
    script.push_back(arrival_step(arrival_word(rival, peek_next(int'(rival)) + 24'd1)));
    script.push_back(arrival_step(arrival_word(rival, take_next(int'(rival)))));
    wait_script();
    settle();
  endtask

  task automatic test_fills();
    logic [23:0] conns[$];
    logic [23:0] pair[$];
    logic [23:0] occupant;
    step_t       step;
    int          taken;
    int          first_taken;
    longint      start;

    // R5: a fill one cycle behind an arrival to its line, and its neighbours
    pick_conns(conns, 10, 9);
    preload(conns);
    settle();
    wait_credits();
    for (int delay = -3; delay <= 6; delay++) begin
      fill_race(conns[delay + 3], delay);
    end

    // Arrivals at every distance behind the fill of their connection, with its NACK state set and clear
    for (int bank = 0; bank < 8; bank++) begin
      for (int nack = 0; nack < 2; nack++) begin
        for (int distance = 0; distance < 8; distance++) begin
          occupant = make_conn(bank, 64 + nack * 8 + distance, 80);
          set_stored(occupant, window_state(24'd5000, 128'h24, nack[0]));
          step = fill_step(occupant);
          for (int i = 0; i < distance; i++) begin
            script.push_back(step);
            step = idle_step();
          end
          step.has_arrival = 1'b1;
          step.arrival = arrival_word(occupant, 24'd5003);
          script.push_back(step);
          script.push_back(arrival_step(arrival_word(occupant, 24'd5000)));
          script.push_back(arrival_step(arrival_word(occupant, 24'd5001)));
          for (int i = 0; i < 10; i++) script.push_back(idle_step());
        end
      end
      wait_script();
      settle();
    end

    // R12, R1: EVICT_DEPTH back-to-back evicting fills to one pair, where 8 covers the deepest setting
    for (int pass = 0; pass < 2; pass++) begin
      pair.delete();
      for (int i = 0; i < 8; i++) begin
        pair.push_back(make_conn(5, (i % 8) + (i / 8) * 16 + pass * 8 + 32, 11 + pass));
      end
      preload(pair);
      settle();
      fill_taken_cycles.delete();
      start = cycle;
      foreach (pair[i]) begin
        fill_queue.push_back(fill_step(rival_of(pair[i])).fill);
      end
      wait_fills();
      taken = 0;
      first_taken = -1;
      while (fill_taken_cycles.size() > 0) begin
        longint when;
        when = fill_taken_cycles.pop_front();
        if (when < start) continue;
        if (first_taken < 0) first_taken = int'(when);
        if (when == longint'(first_taken + taken)) taken++;
      end
      $display("fills: pair %0d of bank 5 took %0d back-to-back evicting fills before fill_ready fell", pass, taken);
      if (taken < 2) begin
        fail($sformatf("only %0d back-to-back evicting fills taken at full rate", taken));
      end
      settle();
    end

    // R7: fills interleaved with one arrival per cycle to one bank
    conns.delete();
    for (int i = 0; i < 12; i++) begin
      conns.push_back(make_conn(3, 40 * i + 3, 13));
    end
    preload(conns);
    settle();
    traffic_conns = conns;
    rival_conns.delete();
    foreach (conns[i]) rival_conns.push_back(rival_of(conns[i], 3));
    rival_pct = 8;
    fill_on_miss = 1'b1;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(2500);
    generator_on = 1'b0;
    settle();
    fill_on_miss = 1'b0;
    $display("fills: one-bank run gave %0d fills", epoch_fills);
  endtask
