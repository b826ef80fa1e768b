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
  endtask
