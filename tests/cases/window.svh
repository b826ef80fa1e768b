// Sequence-number wrap, window edges, duplicates and the full-window replay

  task automatic window_fill(logic [23:0] conn, line_state_t state);
    set_stored(conn, state);
    next_psn[int'(conn)] = state.base;
    script.push_back(fill_step(conn));
    wait_script();
    wait_fills();
  endtask

  task automatic send_psns(logic [23:0] conn, logic [23:0] psns[$], int gap = 0);
    foreach (psns[i]) begin
      script.push_back(arrival_step(arrival_word(conn, psns[i])));
      for (int j = 0; j < gap; j++) script.push_back(idle_step());
    end
    wait_script();
  endtask

  function automatic line_state_t full_window(logic [23:0] base, bit nack);
    line_state_t state;
    state = empty_state(base);
    state.window = {{127{1'b1}}, 1'b0};
    state.length = 8'd128;
    state.count = 7'd127;
    state.nack = nack;
    return state;
  endfunction

  // The wrap, both window edges, forwarding at length 128 and the full-window replay, in one bank
  task automatic window_edges(int bank);
    logic [23:0] conn;
    logic [23:0] psns[$];
    logic [23:0] base;
    int          gap;
    int          nacks;

    // Wrap from base 0xFFFFF0 with offsets -1, 0, 127, 128 and duplicates, then the rest in order
    gap = bank % 3;
    conn = make_conn(bank, 9'h055, 21);
    base = 24'hFFFFF0;
    window_fill(conn, empty_state(base));
    psns = {base - 24'd1, base, base + 24'd128, base + 24'd129, base + 24'd128, base, base + 24'd64,
            base + 24'd65, base + 24'd64};
    send_psns(conn, psns, gap);
    psns.delete();
    for (int i = 1; i < 128; i++) begin
      if (i != 64 && i != 65) psns.push_back(base + 24'(i));
    end
    psns.push_back(base + 24'd129);
    psns.push_back(base + 24'd130);
    send_psns(conn, psns, gap);
    settle();

    // Offset 127 sets the top bit of the length, and arrivals follow it 1, 2 and 3 cycles later
    for (int behind = 0; behind < 3; behind++) begin
      conn = make_conn(bank, 9'h060 + behind, 21);
      window_fill(conn, empty_state(24'd1000));
      psns = {24'd1127, 24'd1003, 24'd1000, 24'd1001, 24'd1126};
      send_psns(conn, psns, behind);
      settle();
    end

    // Full-window replay from base 0 with bits 1 to 127, then 0, 128, 129 in consecutive cycles
    for (int variant = 0; variant < 2; variant++) begin
      conn = make_conn(bank, 9'h0A0 + variant, 22);
      window_fill(conn, full_window(24'd0, variant[0] ^ bank[0]));
      nacks = kind_count[KIND_NACK] + kind_count[KIND_ACK_NACK];
      psns = {24'd0, 24'd128, 24'd129};
      send_psns(conn, psns, variant);
      settle();
      if (kind_count[KIND_NACK] + kind_count[KIND_ACK_NACK] != nacks) begin
        fail($sformatf("full-window replay in bank %0d reported a NACK", bank));
      end
      if (event_kind(last_event_word) != KIND_ACK || event_base(last_event_word) != 24'd130) begin
        fail($sformatf("full-window replay in bank %0d ended with %s, expected ACK at base 130", bank,
                       describe_event(last_event_word)));
      end
    end

    // Half the sequence space ahead of a base that is about to move: one at a
    // time, 100 + 2^23 lies beyond the new base 101, not below the old one
    conn = make_conn(bank, 9'h0B8, 22);
    window_fill(conn, empty_state(24'd100));
    psns = {24'd100, 24'd100 + 24'h800000, 24'd100 + 24'h80007F, 24'd101, 24'd100 + 24'h800080};
    send_psns(conn, psns, 0);
    settle();
    if (event_kind(last_event_word) != KIND_DUPLICATE || event_base(last_event_word) != 24'd102) begin
      fail($sformatf("half-space case in bank %0d ended with %s, expected DUPLICATE at base 102", bank,
                     describe_event(last_event_word)));
    end

    // The second arrival merges into the first one's unaligned state, and the
    // shift that B3 finds includes the first one's advance: ACK 101, then NACK 101
    conn = make_conn(bank, 9'h0B9, 22);
    window_fill(conn, empty_state(24'd100));
    psns = {24'd100, 24'd102};
    send_psns(conn, psns, 0);
    settle();
    if (event_kind(last_event_word) != KIND_NACK || event_base(last_event_word) != 24'd101) begin
      fail($sformatf("advance after a merge in bank %0d ended with %s, expected NACK at base 101", bank,
                     describe_event(last_event_word)));
    end

    // Offset 128 ahead of the base move
    conn = make_conn(bank, 9'h0B5, 22);
    window_fill(conn, full_window(24'd500, 1'b1));
    psns = {24'd628, 24'd500, 24'd628, 24'd629, 24'd627};
    send_psns(conn, psns, bank % 2);
    settle();
  endtask

  task automatic test_window();
    logic [23:0] conn;
    logic [23:0] psns[$];
    logic [127:0] bits;
    step_t       step;
    int          hole;

    wait_credits();
    for (int bank = 0; bank < 8; bank++) begin
      window_edges(bank);
    end

    // First zero at every offset of the window, the banks taking turns
    for (int index = 0; index < 8 * 127 + 16; index++) begin
      step = idle_step();
      if (index < 8 * 127) begin
        hole = index / 8 + 1;
        conn = make_conn(index % 8, hole + 383, 23);
        bits = '0;
        for (int i = 1; i < 128; i++) begin
          bits[i] = i < hole || (i > hole && i < hole + 4);
        end
        set_stored(conn, window_state(24'd7000, bits, hole[0]));
        step = fill_step(conn);
      end
      if (index >= 16) begin
        hole = (index - 16) / 8 + 1;
        step.has_arrival = 1'b1;
        step.arrival = arrival_word(make_conn((index - 16) % 8, hole + 383, 23), 24'd7000);
      end
      script.push_back(step);
    end
    wait_script();
    settle();

    // Offset 2^23 - 1 lies beyond the window and 2^23 below it
    conn = make_conn(4, 9'h155, 21);
    window_fill(conn, empty_state(24'h123456));
    psns = {24'h123456 + 24'h7FFFFF, 24'h123456 + 24'h800000, 24'h123456 + 24'h800001,
            24'h123455, 24'h123456 + 24'd127, 24'h123456 + 24'd128};
    send_psns(conn, psns);
    settle();

    // The top bit arriving last closes the whole window at once
    conn = make_conn(6, 9'h0B6, 22);
    window_fill(conn, empty_state(24'd900));
    psns.delete();
    for (int i = 1; i < 128; i++) psns.push_back(24'd900 + 24'(i));
    psns.push_back(24'd900);
    psns.push_back(24'd1028);
    psns.push_back(24'd1027);
    psns.push_back(24'd1029);
    send_psns(conn, psns);
    settle();

    // Duplicates of every kind against a window with holes
    conn = make_conn(7, 9'h0B7, 22);
    window_fill(conn, empty_state(24'd2000));
    psns = {24'd2003, 24'd2003, 24'd2001, 24'd2001, 24'd1999, 24'd2000, 24'd2000, 24'd2002,
            24'd2004, 24'd2003, 24'd2010, 24'd2137, 24'd2138, 24'd2137};
    send_psns(conn, psns);
    settle();
  endtask
