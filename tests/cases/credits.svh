// The arrival credit link at its limit, CTRL.ENABLE, and a credit overrun

  task automatic test_credits();
    logic [23:0] conns[$];
    longint      start;
    int          accepted_start;
    int          first_forced;
    int          forced;
    int          events_before;
    bit          moved;
    real         rate;

    pick_conns(conns, 64, 17);
    preload(conns);
    traffic_conns = conns;
    settle();

    // Spread traffic keeps all sixteen credits turning
    wait_credits();
    credit_run_best = 0;
    generator_on = 1'b1;
    start = cycle;
    accepted_start = accepted_total;
    wait_cycles(3000);
    generator_on = 1'b0;
    rate = 100.0 * real'(accepted_total - accepted_start) / real'(cycle - start);
    $display("credits: %.2f arrivals per 100 cycles, longest back-to-back run %0d", rate, credit_run_best);
    if (rate < 98.0) begin
      fail($sformatf("credit link ran at %.2f per 100 cycles with spread traffic", rate));
    end
    settle();

    // With ENABLE at 0 the arrivals wait, and neither credits nor events come back
    wait_credits();
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL with ENABLE 0");
    wait_cycles(20);
    events_before = events_taken;
    for (int i = 0; i < CREDITS; i++) begin
      script.push_back(arrival_step(arrival_word(make_conn(i % 8, 280 + i, 39), 24'd1)));
    end
    wait_script();
    moved = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      moved |= arr_credit || evt_valid;
    end
    if (moved || events_taken != events_before || credits != 0) begin
      fail("a credit or an event came back while CTRL.ENABLE was 0");
    end
    reg_write(REG_CTRL, 32'h1);
    wait_credits();
    settle();
    if (events_taken - events_before != CREDITS) begin
      fail($sformatf("%0d events after ENABLE was set again, expected %0d", events_taken - events_before, CREDITS));
    end

    // Sixteen arrivals to one bank while ENABLE is 0, which is more than the bank itself holds
    for (int bank = 0; bank < 8; bank++) begin
      wait_credits();
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(10);
      for (int i = 0; i < CREDITS; i++) begin
        script.push_back(arrival_step(arrival_word(make_conn(bank, 200 + 7 * i, 42), 24'(i))));
      end
      wait_script();
      wait_cycles(40);
      reg_write(REG_CTRL, 32'h1);
      settle();
    end

    // Sixteen arrivals to one bank on credits, then more without, while nothing drains
    wait_credits();
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    for (int i = 0; i < CREDITS; i++) begin
      script.push_back(arrival_step(arrival_word(make_conn(0, 300 + i, 40), 24'd1)));
    end
    first_forced = accepted_total + CREDITS;
    forced = 48;
    for (int i = 0; i < forced; i++) begin
      script.push_back(arrival_step(arrival_word(make_conn(0, 320 + i, 41), 24'd1), 1'b1, 1'b1));
    end
    wait_script();
    wait_cycles(50);
    reg_write(REG_CTRL, 32'h1);
    settle();
    $display("credits: %0d of %0d arrivals sent without a credit were dropped, %0d credits came back for the rest",
             board.dropped.size(), forced, credits + forced);
    if (board.dropped.size() == 0) begin
      fail("no arrival was dropped on a credit overrun");
    end
    board.dropped.sort();
    foreach (board.dropped[i]) begin
      if (board.dropped[i] != first_forced + forced - board.dropped.size() + i) begin
        fail($sformatf("arrival %0d dropped out of turn on the overrun", board.dropped[i]));
        break;
      end
    end
    if (credits + board.dropped.size() != CREDITS) begin
      fail($sformatf("%0d credits came back for %0d arrivals taken", credits + forced,
                     CREDITS + forced - board.dropped.size()));
    end
    expected_error[8] = 1'b1;
    reg_expect(REG_ERROR, expected_error, "ERROR after a credit overrun");
    check_counters();
    reg_write(REG_ERROR, 32'h100);
    expected_error[8] = 1'b0;
    reg_expect(REG_ERROR, expected_error, "ERROR after clearing CREDIT_OVERRUN");

    // A core reset after the overrun, with the sender holding every credit
    assert_core_reset(4);
    wait_reset_event();
    check_reset_credits();
    generator_on = 1'b1;
    wait_cycles(1000);
    generator_on = 1'b0;
  endtask
