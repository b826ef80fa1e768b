// Sprayed order over eight planes against the one-at-a-time rule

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
    traffic_conns = conns;
    loss_pct = 20;
    duplicate_pct = 5;
    generator_on = 1'b1;
    wait_cycles(3000);
    generator_on = 1'b0;
  endtask
