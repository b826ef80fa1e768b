// Core reset alone in mid-traffic

  task automatic test_core_reset();
    logic [23:0] conns[$];
    logic [23:0] late;
    logic [31:0] value;
    bit          error;
    int          lent;
    int          refused;
    int          tries;

    pick_conns(conns, 64, 31);
    preload(conns);
    traffic_conns = conns;
    for (int i = 0; i < 24; i++) begin
      rival_conns.push_back(rival_of(conns[i]));
    end
    fill_on_miss = 1'b1;
    rival_pct = 4;
    loss_pct = 5;
    burst_pct = 2;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(800);

    // R2: lent lines, evictions queued behind evict_ready, and credits in the sender's hand
    evict_hold = 1'b1;
    wait_cycles(150);
    generator_on = 1'b0;
    wait_cycles(12);
    lent = 0;
    foreach (owner[conn]) begin
      lent += int'(owner[conn] == LENT);
    end
    $display("core_reset: %0d connections lent, %0d credits held, evict_valid %0d, %0d fills waiting",
             lent, credits, evict_valid, fill_queue.size());
    if (lent == 0 || credits == 0 || !evict_valid) begin
      fail("bench: the reset does not meet lent lines, queued evictions and held credits");
    end
    generator_on = 1'b1;
    wait_cycles(3);

    // The RESET event is held at the port after the sweep, and a fill is offered throughout
    evt_hold = 1'b1;
    assert_core_reset(6);
    generator_on = 1'b1;
    evict_hold = 1'b0;
    late = make_conn(0, 9'h1FF, 60);
    owner[int'(late)] = FILLING;
    stored[int'(late)] = empty_state(24'd77);
    fill_queue.push_back(line_word(late, stored[int'(late)]));

    // Accesses during the sweep get ERROR and change nothing
    wait_cycles(4);
    ahb_transfer(1'b1, REG_CTRL, 32'h31, 3'd2, value, error);
    if (!error) fail("a write during the core reset got OKAY");
    ahb_transfer(1'b1, REG_FLUSH, 32'h1, 3'd2, value, error);
    if (!error) fail("a FLUSH write during the core reset got OKAY");
    refused = 2;
    tries = 0;
    forever begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, value, error);
      tries++;
      if (!error) break;
      refused++;
      if (tries > 200) begin
        fail("accesses still refused long after the core reset");
        break;
      end
    end
    $display("core_reset: %0d accesses refused during the sweep, then STATUS 0x%08h", refused, value);
    if (value != 32'h1) begin
      fail($sformatf("first access after the sweep reads STATUS 0x%08h, expected INIT_DONE alone", value));
    end
    reg_expect(REG_CTRL, 32'h1, "CTRL after a write during the core reset");

    // Nothing moves while the RESET event waits
    wait_cycles(100);
    if (!evt_valid || event_kind(evt_data) != KIND_RESET) begin
      fail("no RESET event waiting at the port after the sweep");
    end
    first_accept_after_reset = -1;
    evt_hold = 1'b0;
    wait_reset_event();
    wait_cycles(40);

    // The first credit is spent at once and the waiting fill is taken
    if (first_accept_after_reset != first_credit_cycle + 1) begin
      fail($sformatf("first arrival after the reset in cycle %0d, first credit in cycle %0d",
                     first_accept_after_reset, first_credit_cycle));
    end
    $display("core_reset: RESET taken in cycle %0d, first credit %0d, first fill %0d, %0d connections taken back",
             reset_event_cycle, first_credit_cycle, first_fill_after_reset, taken_back);
    if (first_fill_after_reset < 0 || first_fill_after_reset > reset_event_cycle + 8) begin
      fail("the fill offered during the sweep was not taken soon after the RESET event");
    end
    if (taken_back < lent) begin
      fail($sformatf("manager took back %0d connections of %0d lent", taken_back, lent));
    end
    wait_cycles(1500);

    // A second reset in the middle of a flush, with the sender idle afterwards to count credits
    generator_on = 1'b0;
    settle();
    generator_on = 1'b1;
    fill_on_miss = 1'b0;
    board.flush_started(cycle);
    reg_write(REG_FLUSH, 32'h1);
    wait_cycles(60);
    generator_on = 1'b0;
    assert_core_reset(3);
    wait_reset_event();
    check_reset_credits();
    reg_expect(REG_STATUS, 32'h1, "STATUS after a reset during a flush");
    check_counters();
    fill_on_miss = 1'b1;
    generator_on = 1'b1;
    wait_cycles(1500);

    // Two orders that the message model found, each ending in a core reset
    generator_on = 1'b0;
    fill_on_miss = 1'b0;
    settle();
    flush_all();
    settle();
    late_ack_after_refill();
    ack_lost_after_eviction();

    // Resets that meet full port spares
    reset_with_full_spares();

    // Resets that meet a register read
    reset_meets_read();
  endtask

  task automatic wait_owned(logic [23:0] conn, int limit = 500);
    longint start;
    start = cycle;
    while (owner_of(int'(conn)) != OWNED) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("conn 0x%06h was not evicted", conn));
        return;
      end
    end
  endtask

  task automatic wait_events(int count, int limit = 500);
    longint start;
    start = cycle;
    while (events_taken < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d events taken, %0d expected", events_taken, count));
        return;
      end
    end
  endtask

  // An ACK of one lending taken after the next fill, as the message model found it. The eviction
  // overtakes the held events, the manager applies the older MISS to its copy and fills again one
  // packet further on, and the ACK then comes. A core reset must restart the connection from the
  // refill's base and not from the late ACK's.
  task automatic late_ack_after_refill();
    logic [23:0] conn;
    logic [23:0] rival;
    int          late_before;
    int          events_before;

    conn = make_conn(2, 9'h1A6, 64);
    rival = rival_of(conn);
    set_stored(conn, empty_state(24'd100));
    set_stored(rival, empty_state(24'd500));
    evt_hold = 1'b1;

    // 101 misses, the fill follows well after it, and 100 hits behind both
    script.push_back(arrival_step(arrival_word(conn, 24'd101)));
    wait_script();
    wait_cycles(40);
    script.push_back(fill_step(conn));
    wait_script();
    wait_fills();
    board.place_fill(conn, 1);
    wait_cycles(10);
    script.push_back(arrival_step(arrival_word(conn, 24'd100)));
    wait_script();
    wait_cycles(40);

    // The rival's fill evicts the connection at 101 while MISS and ACK wait
    script.push_back(fill_step(rival));
    wait_script();
    wait_owned(conn);

    // The MISS alone, applied to the copy, and the refill at 102
    events_before = events_taken;
    evt_allow = 1;
    evt_hold = 1'b0;
    wait_events(events_before + 1);
    if (event_kind(last_event_word) != KIND_MISS || stored_of(int'(conn)).base != 24'd102) begin
      fail($sformatf("late ACK case: first event %s, copy at 0x%06h", describe_event(last_event_word),
                     stored_of(int'(conn)).base));
    end
    script.push_back(fill_step(conn));
    wait_script();
    wait_fills();
    wait_owned(rival);

    // The ACK of the first lending now comes after the second fill
    late_before = late_acks;
    evt_allow = 1;
    wait_events(events_before + 2);
    $display("core_reset: %s taken after the refill at 0x%06h", describe_event(last_event_word), highest_ack[int'(conn)]);
    if (late_acks != late_before + 1 || highest_ack[int'(conn)] != 24'd102) begin
      fail($sformatf("late ACK case: %0d late ACKs, highest ACK base 0x%06h, expected one and 0x000066",
                     late_acks - late_before, highest_ack[int'(conn)]));
    end
    evt_allow = -1;

    assert_core_reset(4);
    wait_reset_event();
    if (stored_of(int'(conn)).base != 24'd102) begin
      fail($sformatf("late ACK case: restarted at 0x%06h, expected 0x000066", stored_of(int'(conn)).base));
    end
  endtask

  // The last ACK of a connection lost in a core reset after its eviction. The sender sends that
  // packet again, and the manager's acknowledgment of its own copy is then the only one.
  task automatic ack_lost_after_eviction();
    logic [23:0] conn;
    logic [23:0] rival;
    logic [23:0] conns[$];
    int          events_before;

    conn = make_conn(5, 9'h1B3, 66);
    rival = rival_of(conn);
    set_stored(conn, empty_state(24'd100));
    set_stored(rival, empty_state(24'd700));
    conns = {conn};
    preload(conns);
    settle();
    wait_credits();

    // ACK 101 and 102 reach the sender, and ACK 103 waits
    events_before = events_taken;
    evt_allow = 2;
    send_in_order(conn, 3);
    wait_script();
    wait_events(events_before + 2);
    wait_cycles(30);
    if (acknowledged[int'(conn)] != 24'd102 || !evt_valid) begin
      fail($sformatf("lost ACK case: sender acknowledged at 0x%06h, evt_valid %0d", acknowledged[int'(conn)], evt_valid));
    end
    script.push_back(fill_step(rival));
    wait_script();
    wait_owned(conn);

    evt_hold = 1'b1;
    evt_allow = -1;
    assert_core_reset(4);
    wait_cycles(10);
    evt_hold = 1'b0;
    wait_reset_event();

    // 102 again misses, and the copy holds 103
    script.push_back(arrival_step(arrival_word(conn, 24'd102)));
    wait_script();
    settle();
    $display("core_reset: lost ACK case, sender acknowledged at 0x%06h", acknowledged[int'(conn)]);
    if (acknowledged[int'(conn)] != 24'd103) begin
      fail($sformatf("lost ACK case: sender acknowledged at 0x%06h after the retransmission, expected 0x000067",
                     acknowledged[int'(conn)]));
    end
  endtask

  // Phase of a time against the rising edges of clk, from 0 to period_ns
  function automatic real clk_phase(real at);
    real since;
    since = at - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  // Wait for a rising edge of hclk such that a transfer started now has its data phase begin in
  // the given slice of the clk period. That data phase begins one hclk period (2 ns) later.
  task automatic align_data_phase(int slice, int slices);
    real phase;
    forever begin
      @(posedge hclk);
      phase = clk_phase($realtime + 2.0) * slices / period_ns;
      if (int'($floor(phase)) == slice) break;
    end
  endtask

  task automatic reset_in_data_phase(real delay_ns, output real phase);
    @(negedge hclk);
    do begin
      @(posedge hclk);
    end while (!ahb_hready);
    phase = clk_phase($realtime);
    #(delay_ns);
    rst_n = 1'b0;
    reset_pin_cycle = cycle;
    awaiting_reset_event = 1'b1;
    #(5.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // A read of CTRL or ID in flight when rst_n falls, from 1.0 to 4.0 ns into its data phase, with
  // the data phase beginning in each third of the clk period. The read may end in ERROR, or in
  // OKAY with a value that the register held: 0x31 as written, 0x1 after the reset, or ID's
  // constant.
  task automatic reset_meets_read();
    logic [11:0] addresses[2];
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    bit          held;
    real         delay_ns;
    real         phase;
    int          refused;
    int          kept;
    int          cleared;
    int          tries;

    addresses = '{REG_CTRL, REG_ID};
    refused = 0;
    kept = 0;
    cleared = 0;
    for (int step = 10; step <= 40; step++) begin
      delay_ns = 0.1 * step;
      foreach (addresses[i]) begin
        for (int slice = 0; slice < 3; slice++) begin
          reg_write(REG_CTRL, 32'h31);
          board.nack_k = 4'd3;
          align_data_phase(slice, 3);
          fork
            ahb_transfer(1'b0, addresses[i], 32'h0, 3'd2, value, error);
            reset_in_data_phase(delay_ns, phase);
          join

          if (addresses[i] == REG_ID) begin
            held = value == 32'h5ACC0001;
          end else begin
            held = value == 32'h31 || value == 32'h1;
          end
          if (error) begin
            refused++;
          end else if (!held) begin
            fail($sformatf("read of 0x%03h met a core reset %.1f ns into its data phase, which began %.2f ns after clk rose: OKAY with 0x%08h",
                           addresses[i], delay_ns, phase, value));
          end else if (addresses[i] == REG_CTRL && value == 32'h1) begin
            cleared++;
          end else begin
            kept++;
          end

          // Sweep done, RESET event taken
          wait_reset_event();
          board.nack_k = 4'd0;
          tries = 0;
          do begin
            ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, status, error);
            tries++;
          end while (error && tries <= 200);
          if (error || status != 32'h1) begin
            fail($sformatf("STATUS 0x%08h, error %0d after a core reset that met a read", status, error));
          end
          reg_expect(REG_CTRL, 32'h1, "CTRL after a core reset that met a read");
        end
      end
    end
    $display("core_reset: %0d reads met a core reset 1.0 to 4.0 ns into their data phase, %0d ERROR, %0d OKAY with the value before the reset, %0d with the reset value",
             refused + kept + cleared, refused, kept, cleared);
  endtask
