// Back-to-back arrivals to one connection

  task automatic test_burst();
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    logic [23:0] conns[$];
    logic [23:0] stream[$];
    logic [23:0] pick;
    logic [23:0] psn;
    int          nacks;

    first = make_conn(2, 9'h012, 5);
    second = make_conn(2, 9'h01A, 5);
    third = make_conn(6, 9'h012, 5);
    conns = {first, second, third};
    preload(conns);
    settle();
    wait_credits();

    // R1: 256 in-order arrivals to one connection at full rate
    // R3: in-order arrivals never give a NACK
    nacks = kind_count[KIND_NACK] + kind_count[KIND_ACK_NACK];
    credit_run = 0;
    credit_run_best = 0;
    send_in_order(first, 256);
    wait_script();
    if (credit_run_best < 256) begin
      fail($sformatf("burst of 256 ran only %0d cycles back to back: credits ran dry", credit_run_best));
    end
    settle();
    if (kind_count[KIND_NACK] + kind_count[KIND_ACK_NACK] != nacks) begin
      fail("in-order burst gave a NACK");
    end

    // Sprayed burst of 240 in blocks of eight
    wait_credits();
    credit_run_best = 0;
    for (int i = 0; i < 240; i++) begin
      script.push_back(arrival_step(arrival_word(second, sprayed_psn(int'(second)))));
    end
    wait_script();
    if (credit_run_best < 240) begin
      fail($sformatf("sprayed burst ran only %0d cycles back to back", credit_run_best));
    end

    // Two connections of one bank, alternating every cycle, then with a lost first packet
    wait_credits();
    for (int i = 0; i < 64; i++) begin
      script.push_back(arrival_step(arrival_word(first, take_next(int'(first)))));
      script.push_back(arrival_step(arrival_word(second, take_next(int'(second)))));
    end
    psn = take_next(int'(third));
    for (int i = 1; i < 128; i++) begin
      script.push_back(arrival_step(arrival_word(third, psn + 24'(i))));
    end
    script.push_back(arrival_step(arrival_word(third, psn)));
    for (int i = 128; i < 160; i++) begin
      script.push_back(arrival_step(arrival_word(third, psn + 24'(i))));
    end
    next_psn[int'(third)] = psn + 24'd160;
    wait_script();
    settle();

    // Streams into one bank over a dozen lines of both pairs, each line met again a few cycles on
    for (int bank = 0; bank < 8; bank++) begin
      stream.delete();
      for (int i = 0; i < 12; i++) begin
        stream.push_back(make_conn(bank, 16 * i + 8 * (i % 2) + 5, 50));
      end
      preload(stream);
      settle();
      wait_credits();
      for (int i = 0; i < 160; i++) begin
        pick = stream[$urandom_range(11)];
        script.push_back(arrival_step(arrival_word(pick, sprayed_psn(int'(pick)))));
      end
      wait_script();
    end
    settle();

    // R3: the eviction of an empty window has length 0
    script.push_back(fill_step(rival_of(first)));
    wait_script();
    settle();
    if (evictions_taken == 0 || last_evict_word[191:168] != first || last_evict_word[143:129] != '0
        || last_evict_word[127:0] != '0) begin
      fail($sformatf("eviction after an in-order burst: %s", describe_line(last_evict_word)));
    end
  endtask
