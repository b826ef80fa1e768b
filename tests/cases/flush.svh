// Flush while arrivals and fills keep coming

  // One bank takes an arrival in every other cycle of the flush, so it steps at half the rate of
  // the rest, and an arrival to its line 511 meets the pipeline early on. FLUSH_BUSY must wait for
  // that bank, so every connection resident at the start is evicted in time.
  task automatic flush_slow_bank(int bank);
    logic [23:0] residents[$];
    logic [23:0] resident_before[$];
    logic [23:0] strangers[$];
    logic [23:0] pick;
    logic [31:0] value;
    longint      flush_cycle;
    longint      start;

    for (int i = 0; i < 16; i++) begin
      residents.push_back(make_conn(bank, 300 + 13 * i, 46));
      strangers.push_back(make_conn(bank, 100 + 11 * i, 47));
    end
    preload(residents);
    settle();
    wait_credits();
    for (int key = 0; key < 4096; key++) begin
      flush_blocked[key] = 1'b1;
    end
    resident_conns(resident_before);
    flush_cycle = cycle;
    board.flush_started(cycle);
    reg_write(REG_FLUSH, 32'h1);

    // Strangers hold no line, so every arrival misses and costs the bank a slot
    script.push_back(arrival_step(arrival_word(make_conn(bank, 511, 48), 24'd1)));
    for (int i = 0; i < 1400; i++) begin
      pick = strangers[i % strangers.size()];
      script.push_back(arrival_step(arrival_word(pick, take_next(int'(pick)))));
    end
    start = cycle;
    do begin
      reg_read(REG_STATUS, value);
    end while (value[1] && cycle - start < 5000);
    $display("flush: bank %0d slowed, FLUSH_BUSY fell %0d cycles after FLUSH was written", bank, cycle - flush_cycle);
    if (value[1]) begin
      fail($sformatf("STATUS.FLUSH_BUSY still high 5000 cycles into a flush with bank %0d slowed", bank));
    end
    check_flush_evicted(resident_before, flush_cycle, $sformatf("flush with bank %0d slowed", bank));
    wait_script();
    for (int key = 0; key < 4096; key++) begin
      flush_blocked[key] = 1'b0;
    end
    settle();
  endtask

  task automatic test_flush();
    logic [23:0] conns[$];
    logic [23:0] lone[$];
    logic [23:0] resident_before[$];
    logic [23:0] edge_line;
    logic [31:0] value;
    bit          seen_busy;
    longint      start;
    longint      flush_cycle;
    int          evictions_before;
    int          resident;

    // The first and last line of every bank take arrivals while their bank steps
    pick_conns(conns, 96, 25);
    for (int bank = 0; bank < 8; bank++) begin
      for (int j = 0; j < 2; j++) begin
        edge_line = make_conn(bank, 511 * j, 26);
        if (conns.find_first_index(c) with (line_key(c) == line_key(edge_line)).size() == 0) begin
          conns.push_back(edge_line);
        end
      end
    end
    preload(conns);
    traffic_conns = conns;
    for (int i = 0; i < 16; i++) begin
      rival_conns.push_back(rival_of(conns[i * 5]));
    end
    fill_on_miss = 1'b1;
    rival_pct = 3;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(800);
    settle();

    // Traffic runs on, and fills wait until their line has been stepped
    resident = 0;
    for (int key = 0; key < 4096; key++) begin
      resident += int'(board.resident_valid[key]);
      flush_blocked[key] = !board.resident_valid[key];
    end
    fill_on_miss = 1'b0;
    generator_on = 1'b1;
    wait_cycles(40);
    evictions_before = epoch_evictions;
    resident_conns(resident_before);
    flush_cycle = cycle;
    board.flush_started(cycle);
    fill_on_miss = 1'b1;
    reg_write(REG_FLUSH, 32'h1);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS reads 0x%08h just after FLUSH was written", value));
    end

    // A second FLUSH while one runs changes nothing
    reg_write(REG_FLUSH, 32'h1);
    reg_expect(REG_FLUSH, 32'h0, "FLUSH reads");
    seen_busy = 1'b1;
    start = cycle;
    while (seen_busy) begin
      reg_read(REG_STATUS, value);
      seen_busy = value[1];
      if (cycle - start > 20000) begin
        fail("STATUS.FLUSH_BUSY never fell");
        break;
      end
    end
    $display("flush: %0d lines resident, busy for %0d cycles", resident, cycle - start);
    check_flush_evicted(resident_before, flush_cycle, "flush under traffic");
    for (int key = 0; key < 4096; key++) begin
      flush_blocked[key] = 1'b0;
    end
    wait_cycles(1000);
    generator_on = 1'b0;
    settle();
    if (epoch_evictions - evictions_before < resident) begin
      fail($sformatf("%0d evictions for %0d resident lines", epoch_evictions - evictions_before, resident));
    end

    // A flush with evictions held back, then released
    generator_on = 1'b1;
    fill_on_miss = 1'b0;
    wait_cycles(200);
    generator_on = 1'b0;
    settle();
    preload(conns);
    settle();
    generator_on = 1'b1;
    evict_hold = 1'b1;
    for (int key = 0; key < 4096; key++) begin
      flush_blocked[key] = !board.resident_valid[key];
    end
    resident_conns(resident_before);
    flush_cycle = cycle;
    board.flush_started(cycle);
    reg_write(REG_FLUSH, 32'h1);
    wait_cycles(600);
    evict_hold = 1'b0;
    do begin
      reg_read(REG_STATUS, value);
    end while (value[1]);
    check_flush_evicted(resident_before, flush_cycle, "flush with evictions held");
    for (int key = 0; key < 4096; key++) begin
      flush_blocked[key] = 1'b0;
    end
    generator_on = 1'b0;
    settle();

    // FLUSH_BUSY stays up while one bank alone has evictions waiting
    flush_all();
    settle();
    for (int bank = 0; bank < 8; bank++) begin
      lone.delete();
      for (int i = 0; i < 48; i++) begin
        lone.push_back(make_conn(bank, 10 * i + 3, 45));
      end
      preload(lone);
      settle();
      evict_hold = 1'b1;
      for (int key = 0; key < 4096; key++) begin
        flush_blocked[key] = 1'b1;
      end
      resident_conns(resident_before);
      flush_cycle = cycle;
      board.flush_started(cycle);
      reg_write(REG_FLUSH, 32'h1);
      wait_cycles(900);
      reg_read(REG_STATUS, value);
      if (!value[1]) begin
        fail($sformatf("STATUS.FLUSH_BUSY fell while bank %0d still held lines to evict", bank));
      end
      evict_hold = 1'b0;
      start = cycle;
      do begin
        reg_read(REG_STATUS, value);
      end while (value[1] && cycle - start < 5000);
      if (value[1]) begin
        fail($sformatf("STATUS.FLUSH_BUSY still high 5000 cycles after bank %0d was released", bank));
      end
      check_flush_evicted(resident_before, flush_cycle, $sformatf("flush with bank %0d held", bank));
      for (int key = 0; key < 4096; key++) begin
        flush_blocked[key] = 1'b0;
      end
      settle();
    end

    // Each bank in turn the slowest, with an early arrival to its last line
    fill_on_miss = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      flush_slow_bank(bank);
    end
  endtask
