// Event and eviction port registers with their spares, against held, alternating and pulsed readies

  // The port must take a word at every edge at which its ready is high while words wait, so the
  // first words after a release are one cycle apart with ready held high and two apart with ready
  // alternating.
  function automatic void check_spacing(longint cycles[$], int words, int spacing, string what);
    if (cycles.size() < words) begin
      fail($sformatf("bench: %s, only %0d words after the release", what, cycles.size()));
      return;
    end
    for (int i = 1; i < words; i++) begin
      if (cycles[i] - cycles[i-1] != longint'(spacing)) begin
        fail($sformatf("%s: word %0d left %0d cycles after word %0d, expected %0d", what, i,
                       cycles[i] - cycles[i-1], i - 1, spacing));
        return;
      end
    end
  endfunction

  function automatic string pattern_name(bit alternate);
    if (alternate) begin
      return "alternating";
    end
    return "held high";
  endfunction

  // Keeps the release's ready pattern until enough words have left
  task automatic wait_logged(ref longint cycles[$], input int words, input int limit = 1000);
    longint start;
    start = cycle;
    while (cycles.size() < words && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  // Ten in-order arrivals for one lent connection in every bank wait behind evt_ready, then leave
  // with ready alternating or held high. Each connection's events are checked in order by the
  // scoreboard, whichever bank's word stood in the spare.
  task automatic spare_events(logic [23:0] conns[$], bit alternate);
    int taken;

    settle();
    wait_credits();
    evt_hold = 1'b1;
    for (int i = 0; i < 10; i++) begin
      foreach (conns[bank]) begin
        script.push_back(arrival_step(arrival_word(conns[bank], take_next(int'(conns[bank])))));
      end
    end
    wait_cycles(400);
    if (!evt_valid) begin
      fail("bench: no event waits at the port while evt_ready is held low");
    end

    start_log();
    taken = events_taken;
    evt_alternate = alternate;
    evt_hold = 1'b0;
    wait_logged(event_log_cycle, 40);
    wait_script();
    settle();
    port_log_on = 1'b0;
    $display("port spare: %0d events after a release with evt_ready %s", events_taken - taken,
             pattern_name(alternate));
    check_spacing(event_log_cycle, 32, alternate ? 2 : 1, "event port");
  endtask

  // Ten evicting fills in each given bank wait behind evict_ready, then leave with ready alternating
  // or held high, and the first words of the release must be evenly spaced. The two banks of one
  // column alone also leave at one word per cycle, through the centre merge's stage. Evictions of
  // one bank must leave in the order of their fills.
  task automatic spare_evictions(int upper, bit alternate, int banks[$], int spaced);
    logic [23:0] group[$];
    logic [23:0] expected_order[8][$];
    logic [23:0] conn;
    int          bank;

    for (int i = 0; i < 10; i++) begin
      foreach (banks[j]) begin
        group.push_back(make_conn(banks[j], 11 * i + 20, upper));
      end
    end
    preload(group);
    settle();

    evict_hold = 1'b1;
    foreach (group[i]) begin
      fill_queue.push_back(fill_step(rival_of(group[i], 6)).fill);
      expected_order[bank_of(group[i])].push_back(group[i]);
    end
    wait_cycles(300);
    if (!evict_valid) begin
      fail("bench: no eviction waits at the port while evict_ready is held low");
    end

    start_log();
    evict_alternate = alternate;
    evict_hold = 1'b0;
    wait_logged(evict_log_cycle, group.size());
    wait_fills();
    settle();
    port_log_on = 1'b0;
    $display("port spare: %0d evictions of %0d banks after a release with evict_ready %s",
             evict_log.size(), banks.size(), pattern_name(alternate));
    check_spacing(evict_log_cycle, spaced, alternate ? 2 : 1, "eviction port");

    foreach (evict_log[i]) begin
      conn = evict_log[i][191:168];
      bank = bank_of(conn);
      if (expected_order[bank].size() == 0 || expected_order[bank][0] != conn) begin
        fail($sformatf("eviction of conn 0x%06h from bank %0d out of its fill order", conn, bank));
        return;
      end
      void'(expected_order[bank].pop_front());
    end
    foreach (expected_order[i]) begin
      if (expected_order[i].size() != 0) begin
        fail($sformatf("%0d evictions of bank %0d missing after the release", expected_order[i].size(), i));
      end
    end
  endtask

  // One-edge pulses of evt_ready between holds (evt_allow 1 lowers ready again after one event):
  // at each pulse the port takes one word and reloads from its spare, and the spare fills again.
  task automatic spare_pulses(logic [23:0] conns[$]);
    int count_then;

    settle();
    wait_credits();
    evt_allow = 0;
    for (int i = 0; i < 6; i++) begin
      foreach (conns[bank]) begin
        script.push_back(arrival_step(arrival_word(conns[bank], take_next(int'(conns[bank])))));
      end
    end
    wait_cycles(200);
    for (int pulse = 0; pulse < 12; pulse++) begin
      count_then = events_taken;
      evt_allow = 1;
      wait_cycles(6);
      if (events_taken != count_then + 1 || !evt_valid) begin
        fail($sformatf("a one-edge pulse of evt_ready took %0d events, evt_valid %0d after it",
                       events_taken - count_then, evt_valid));
      end
    end
    evt_allow = -1;
    wait_script();
    settle();
  endtask

  task automatic check_port_spares();
    logic [23:0] conns[$];

    generator_on = 1'b0;
    fill_on_miss = 1'b0;
    settle();
    for (int bank = 0; bank < 8; bank++) begin
      conns.push_back(make_conn(bank, 9'h0E5 + 2 * bank, 140));
    end
    preload(conns);
    spare_events(conns, 1'b1);
    spare_events(conns, 1'b0);
    spare_pulses(conns);
    spare_evictions(150, 1'b1, '{0, 1, 2, 3, 4, 5, 6, 7}, 32);
    spare_evictions(151, 1'b0, '{0, 1, 2, 3, 4, 5, 6, 7}, 32);
    spare_evictions(152, 1'b0, '{2, 6}, 16);
  endtask

  // Core resets that meet both ports held low with their spares full, and then with both readies
  // alternating in mid-traffic. The RESET event must be the first event, leave exactly once and
  // open the links only when taken, whether evt_ready is held low, alternates or pulses for one
  // edge.
  task automatic reset_with_full_spares();
    logic [23:0] conns[$];
    logic [23:0] group[$];
    int          count_then;

    generator_on = 1'b0;
    fill_on_miss = 1'b0;
    settle();
    pick_conns(conns, 16, 160);
    preload(conns);
    for (int bank = 0; bank < 8; bank++) begin
      group.push_back(make_conn(bank, 9'h17A, 170));
      group.push_back(make_conn(bank, 9'h17B, 170));
    end
    preload(group);
    settle();
    wait_credits();

    // Both ports held, with events and evictions queued behind them
    evt_hold = 1'b1;
    evict_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      foreach (conns[j]) begin
        script.push_back(arrival_step(arrival_word(conns[j], take_next(int'(conns[j])))));
      end
    end
    foreach (group[i]) begin
      fill_queue.push_back(fill_step(rival_of(group[i], 3)).fill);
    end
    wait_script();
    wait_cycles(300);
    if (!evt_valid || !evict_valid) begin
      fail("bench: the reset does not meet both ports full");
    end
    evt_allow = 0;
    evt_hold = 1'b0;
    assert_core_reset(5);
    wait_cycles(400);
    if (!evt_valid || event_kind(evt_data) != KIND_RESET || !awaiting_reset_event) begin
      fail("no RESET event waiting at the held event port after the sweep");
    end
    if (fill_ready || arr_credit) begin
      fail("links open before the RESET event was taken");
    end

    // One edge of evt_ready takes it, and nothing follows it
    count_then = events_taken;
    evt_allow = 1;
    wait_cycles(30);
    if (awaiting_reset_event || events_taken != count_then + 1 || evt_valid) begin
      fail($sformatf("one edge of evt_ready after the sweep took %0d events, evt_valid %0d after it",
                     events_taken - count_then, evt_valid));
    end
    evt_allow = -1;
    evict_hold = 1'b0;
    check_reset_credits();

    // Mid-traffic with both readies alternating, through the reset and the sweep
    traffic_conns = conns;
    fill_on_miss = 1'b1;
    rival_pct = 5;
    for (int i = 0; i < 16; i++) begin
      rival_conns.push_back(rival_of(conns[i], 4));
    end
    generator_on = 1'b1;
    evt_alternate = 1'b1;
    evict_alternate = 1'b1;
    wait_cycles(400);
    assert_core_reset(4);
    wait_reset_event();
    count_then = events_taken;
    wait_cycles(2);
    evt_alternate = 1'b0;
    evict_alternate = 1'b0;
    generator_on = 1'b0;
    wait_cycles(300);
    $display("port spare: RESET taken in cycle %0d with evt_ready alternating, %0d events in the next 300 cycles",
             reset_event_cycle, events_taken - count_then);
    settle();
  endtask
