// Arrival to event without contention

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

  task automatic test_latency();
    logic [23:0] conns[$];
    logic [23:0] psn;
    int          longest;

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
  endtask
