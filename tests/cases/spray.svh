// Sprayed order over eight planes against the one-at-a-time rule

  // A fill whose word carries a NACK state, then an arrival that sets a new bit without moving the
  // base and one that moves it. The arrival trails the fill by `trail` idle steps, so that over the
  // sweep it meets the fill's state in every stage it can be forwarded from.
  task automatic fill_then_arrivals(logic [23:0] conn, bit nack, int trail);
    logic [23:0] base;
    logic [127:0] window;
    base = 24'(int'(conn) * 3 + 1000);
    window = '0;
    window[2] = 1'b1;
    window[5] = 1'b1;
    set_stored(conn, window_state(base, window, nack));
    next_psn[int'(conn)] = base + 24'd6;
    script.push_back(fill_step(conn));
    for (int i = 0; i < trail; i++) begin
      script.push_back(idle_step());
    end
    script.push_back(arrival_step(arrival_word(conn, base + 24'd3)));
    script.push_back(idle_step());
    script.push_back(arrival_step(arrival_word(conn, base + 24'd4)));
    script.push_back(idle_step());
    script.push_back(arrival_step(arrival_word(conn, base + 24'd1)));
    script.push_back(idle_step());
    script.push_back(arrival_step(arrival_word(conn, base)));
    script.push_back(idle_step());
    script.push_back(arrival_step(arrival_word(conn, base + 24'd8)));
  endtask

  // R4: back-to-back and one-gap sprayed arrivals to one connection
  task automatic test_spray();
    logic [23:0] conns[$];
    logic [23:0] first;
    int          patterns[$][$];
    int          pattern[$];
    int          highest;

    pick_conns(conns, 16, 7);
    preload(conns);
    settle();
    wait_credits();

    // Offsets from the connection's next packet, sent with 0, 1 and 2 idle cycles between
    patterns.push_back({2, 3, 0, 1});
    patterns.push_back({1, 0});
    patterns.push_back({3, 1, 2, 0});
    patterns.push_back({5, 4, 3, 2, 1, 0});
    patterns.push_back({0, 2, 1, 4, 3, 6, 5});
    patterns.push_back({7, 6, 5, 4, 3, 2, 1, 0});
    patterns.push_back({2, 2, 0, 1, 1, 3});
    patterns.push_back({1, 3, 5, 7, 0, 2, 4, 6});
    patterns.push_back({4, 0, 4, 1, 2, 3});
    for (int gap = 0; gap < 3; gap++) begin
      foreach (patterns[p]) begin
        pattern = patterns[p];
        highest = 0;
        foreach (pattern[i]) begin
          if (pattern[i] > highest) highest = pattern[i];
        end
        for (int c = 0; c < 6; c++) begin
          first = peek_next(int'(conns[c]));
          foreach (pattern[i]) begin
            script.push_back(arrival_step(arrival_word(conns[c], first + 24'(pattern[i]))));
            for (int j = 0; j < gap; j++) begin
              script.push_back(idle_step());
            end
          end
          next_psn[int'(conns[c])] = first + 24'(highest + 1);
        end
        wait_script();
      end
    end
    settle();

    // Two connections of one bank interleaved, then all sixteen at random gaps
    for (int i = 0; i < 400; i++) begin
      first = conns[(i % 2) * 8];
      script.push_back(arrival_step(arrival_word(first, sprayed_psn(int'(first)))));
      if ($urandom_range(3) == 0) begin
        script.push_back(idle_step());
      end
    end
    wait_script();
    settle();

    // A NACK reported by the arrival two ahead is not reported again, with and without a base move
    patterns.delete();
    patterns.push_back({2, 3});
    patterns.push_back({2, 0, 4});
    patterns.push_back({3, 0, 5, 1, 7});
    patterns.push_back({1, 4, 0, 6, 2, 9});
    foreach (patterns[p]) begin
      pattern = patterns[p];
      highest = 0;
      foreach (pattern[i]) begin
        if (pattern[i] > highest) highest = pattern[i];
      end
      foreach (conns[c]) begin
        first = peek_next(int'(conns[c]));
        foreach (pattern[i]) begin
          script.push_back(arrival_step(arrival_word(conns[c], first + 24'(pattern[i]))));
          script.push_back(idle_step());
        end
        next_psn[int'(conns[c])] = first + 24'(highest + 1);
      end
      wait_script();
    end
    settle();

    // Fills carrying a NACK state and fills without one, each met by arrivals soon after
    for (int trail = 0; trail < 12; trail++) begin
      for (int bank = 0; bank < 8; bank++) begin
        fill_then_arrivals(make_conn(bank, 40 * trail + 17, 110), 1'b1, trail);
        fill_then_arrivals(make_conn(bank, 40 * trail + 29, 110), 1'b0, trail);
      end
      wait_script();
    end
    settle();

    traffic_conns = conns;
    loss_pct = 20;
    duplicate_pct = 5;
    generator_on = 1'b1;
    wait_cycles(3000);
    generator_on = 1'b0;
  endtask
