// Arrival to event and fill to eviction without contention

  // R11: the longest idle path, port to port, in every bank
  task automatic probe(logic [63:0] word, inout int longest);
    longint sent;
    longint seen;
    int     latency;
    quiesce(32);
    script.push_back(arrival_step(word));
    wait_script();
    @(negedge clk);
    sent = last_accept_cycle;
    wait_event(seen);
    latency = int'(seen - sent);
    if (latency > longest) begin
      longest = latency;
    end
    $display("latency: %s after %0d cycles", event_kind(last_event_word).name(), latency);
  endtask

  // From the edge that takes a fill to the edge that takes its occupant's eviction
  task automatic probe_eviction(logic [23:0] occupant, output int latency);
    longint taken;
    quiesce(32);
    fill_taken_cycles.delete();
    fill_queue.push_back(fill_step(rival_of(occupant)).fill);
    wait_fills();
    taken = fill_taken_cycles[0];
    latency = -1;
    while (!evicted_cycle.exists(int'(occupant)) || evicted_cycle[int'(occupant)] < taken) begin
      @(negedge clk);
      if (cycle - taken > 200) begin
        fail($sformatf("no eviction of conn 0x%06h within 200 cycles of its rival's fill", occupant));
        return;
      end
    end
    latency = int'(evicted_cycle[int'(occupant)] - taken);
    $display("latency: eviction from bank %0d after %0d cycles", bank_of(occupant), latency);
  endtask

  task automatic test_latency();
    logic [23:0] conns[$];
    logic [23:0] psn;
    int          longest;
    int          eviction[8];

    pick_conns(conns, 8, 3);
    preload(conns);
    wait_credits();
    longest = 0;
    foreach (conns[i]) begin
      psn = take_next(int'(conns[i]));
      probe(arrival_word(conns[i], psn), longest);
      psn = take_next(int'(conns[i])) + 24'd1;
      probe(arrival_word(conns[i], psn), longest);
      probe(arrival_word(conns[i], psn), longest);
      probe(arrival_word(conns[i], psn + 24'd200), longest);
      probe(arrival_word(rival_of(conns[i]), 24'd5), longest);
    end
    $display("FIGURE idle_latency_cycles %0d", longest);
    if (longest > 13) begin
      fail($sformatf("idle latency %0d cycles, over 13", longest));
    end

    // Every bank's evictions pass a column merge and the centre merge's stage, so all banks take the same time
    longest = 0;
    foreach (conns[i]) begin
      probe_eviction(conns[i], eviction[bank_of(conns[i])]);
      if (eviction[bank_of(conns[i])] > longest) begin
        longest = eviction[bank_of(conns[i])];
      end
    end
    $display("FIGURE idle_eviction_cycles %0d", longest);
    foreach (eviction[bank]) begin
      if (eviction[bank] != eviction[0]) begin
        fail($sformatf("eviction from bank %0d after %0d cycles, from bank 0 after %0d", bank, eviction[bank],
                       eviction[0]));
      end
    end
  endtask
