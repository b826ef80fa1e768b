// Arrival generator of the bench's sender

  logic [23:0] traffic_conns[$];
  logic [23:0] rival_conns[$];
  int          rival_pct = 0;
  int          burst_pct = 0;
  int          burst_length = 32;
  int          duplicate_pct = 0;
  int          beyond_pct = 0;
  int          loss_pct = 0;
  bit          spray_on = 1'b1;
  int          burst_left = 0;
  logic [23:0] burst_conn;
  logic [23:0] next_psn[int];
  logic [23:0] acknowledged[int];
  logic [23:0] spray_block[int][$];
  logic [23:0] retransmit[int][$];
  int          sent_since_loss[int];

  // Connection of a given bank, line and upper part
  function automatic logic [23:0] make_conn(int bank, int line, int upper);
    logic [8:0] line_bits;
    line_bits = 9'(line);
    return {12'(upper), 3'(bank) ^ line_bits[2:0], line_bits};
  endfunction

  function automatic logic [63:0] arrival_word(logic [23:0] conn, logic [23:0] psn);
    return {10'($urandom), 3'($urandom), psn[2:0], conn, psn};
  endfunction

  // The sender starts a connection at the manager's base
  function automatic void sender_open(int conn);
    if (!next_psn.exists(conn)) begin
      next_psn[conn] = stored_of(conn).base;
    end
    if (!acknowledged.exists(conn)) begin
      acknowledged[conn] = stored_of(conn).base;
    end
  endfunction

  // Cumulative acknowledgment, which never moves back. Verilator may evaluate both sides of ||,
  // and reading a missing key adds it, so the key is tested on its own first.
  function automatic void sender_acknowledge(int conn, logic [23:0] base);
    if (!acknowledged.exists(conn)) begin
      acknowledged[conn] = base;
    end else if (serial_after(base, acknowledged[conn])) begin
      acknowledged[conn] = base;
    end
  endfunction

  function automatic logic [23:0] take_next(int conn);
    logic [23:0] psn;
    sender_open(conn);
    psn = next_psn[conn];
    next_psn[conn] = psn + 24'd1;
    return psn;
  endfunction

  function automatic logic [23:0] peek_next(int conn);
    sender_open(conn);
    return next_psn[conn];
  endfunction

  // Blocks of eight packets in shuffled order, now and then one held back for later
  function automatic logic [23:0] sprayed_psn(int conn);
    logic [23:0] first;
    logic [23:0] swap;
    int          other;
    if (!sent_since_loss.exists(conn)) begin
      sent_since_loss[conn] = 0;
    end
    sent_since_loss[conn]++;
    if (retransmit.exists(conn) && retransmit[conn].size() > 0 && sent_since_loss[conn] > 12) begin
      sent_since_loss[conn] = 0;
      return retransmit[conn].pop_front();
    end
    if (!spray_block.exists(conn) || spray_block[conn].size() == 0) begin
      first = peek_next(conn);
      for (int i = 0; i < 8; i++) begin
        spray_block[conn].push_back(first + 24'(i));
      end
      next_psn[conn] = first + 24'd8;
      if (spray_on) begin
        for (int i = 7; i > 0; i--) begin
          other = $urandom_range(i);
          swap = spray_block[conn][i];
          spray_block[conn][i] = spray_block[conn][other];
          spray_block[conn][other] = swap;
        end
      end
      if ($urandom_range(99) < loss_pct) begin
        other = $urandom_range(7);
        retransmit[conn].push_back(spray_block[conn][other]);
        spray_block[conn].delete(other);
        sent_since_loss[conn] = 0;
      end
    end
    return spray_block[conn].pop_front();
  endfunction

  function automatic logic [63:0] generate_arrival();
    int          conn;
    int          roll;
    logic [23:0] psn;
    if (burst_left > 0) begin
      burst_left--;
      return arrival_word(burst_conn, take_next(int'(burst_conn)));
    end
    if (rival_conns.size() > 0 && $urandom_range(99) < rival_pct) begin
      conn = int'(rival_conns[$urandom_range(rival_conns.size() - 1)]);
    end else begin
      conn = int'(traffic_conns[$urandom_range(traffic_conns.size() - 1)]);
    end
    roll = $urandom_range(99);
    if (roll < burst_pct) begin
      burst_conn = 24'(conn);
      burst_left = burst_length - 1;
      return arrival_word(24'(conn), take_next(conn));
    end
    roll = $urandom_range(99);
    if (roll < duplicate_pct) begin
      psn = peek_next(conn) - 24'd1 - 24'($urandom_range(40));
      return arrival_word(24'(conn), psn);
    end
    if (roll < duplicate_pct + beyond_pct) begin
      psn = peek_next(conn) + 24'd130 + 24'($urandom_range(4000));
      return arrival_word(24'(conn), psn);
    end
    return arrival_word(24'(conn), sprayed_psn(conn));
  endfunction

  // A stuck base is sent again
  function automatic void sender_feedback(logic [95:0] word);
    int          conn;
    logic [23:0] waiting[$];
    conn = int'(event_conn(word));
    if (event_kind(word) != KIND_BEYOND || !next_psn.exists(conn)) begin
      return;
    end
    if (retransmit.exists(conn)) begin
      waiting = retransmit[conn];
      foreach (waiting[i]) begin
        if (waiting[i] == event_base(word)) begin
          return;
        end
      end
    end
    retransmit[conn].push_back(event_base(word));
  endfunction

  function automatic void sender_lost(logic [63:0] arrival);
    int conn;
    conn = int'(arrival_conn(arrival));
    if (next_psn.exists(conn)) begin
      retransmit[conn].push_back(arrival_psn(arrival));
    end
  endfunction

  // After a core reset every connection goes back to its stored base
  function automatic void sender_restart();
    burst_left = 0;
    foreach (next_psn[conn]) begin
      next_psn[conn] = stored_of(conn).base;
      spray_block.delete(conn);
      retransmit.delete(conn);
      sent_since_loss[conn] = 0;
    end
  endfunction

  // Connections spread over every bank, lines picked without repeats
  function automatic void pick_conns(output logic [23:0] conns[$], input int count, input int upper,
                                     input int line_offset = 0);
    bit used[4096];
    int bank;
    int line;
    conns.delete();
    for (int key = 0; key < 4096; key++) begin
      used[key] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      bank = i % 8;
      do begin
        line = (line_offset + 37 * i + $urandom_range(511)) % 512;
      end while (used[bank * 512 + line]);
      used[bank * 512 + line] = 1'b1;
      conns.push_back(make_conn(bank, line, upper + i / 8));
    end
  endfunction

  // Conflicting connections: same bank and line, another tag
  function automatic logic [23:0] rival_of(logic [23:0] conn, int which = 1);
    return conn + 24'(which << 16);
  endfunction

  // Scripted steps
  function automatic step_t arrival_step(logic [63:0] word, bit force_send = 1'b0, bit droppable = 1'b0);
    step_t step;
    step = '{default: '0};
    step.has_arrival = 1'b1;
    step.arrival = word;
    step.force_send = force_send;
    step.droppable = droppable;
    return step;
  endfunction

  function automatic step_t idle_step();
    step_t step;
    step = '{default: '0};
    return step;
  endfunction

  // The manager lends the connection with its stored state
  function automatic step_t fill_step(logic [23:0] conn);
    step_t step;
    step = '{default: '0};
    step.has_fill = 1'b1;
    stored[int'(conn)] = stored_of(int'(conn));
    owner[int'(conn)] = FILLING;
    step.fill = line_word(conn, stored[int'(conn)]);
    return step;
  endfunction

  function automatic void send_in_order(logic [23:0] conn, int count, int gap = 0);
    for (int i = 0; i < count; i++) begin
      script.push_back(arrival_step(arrival_word(conn, take_next(int'(conn)))));
      for (int j = 0; j < gap; j++) begin
        script.push_back(idle_step());
      end
    end
  endfunction

  task automatic wait_script(int limit = 20000);
    longint start;
    start = cycle;
    while (script.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("script stuck with %0d steps left", script.size()));
        script.delete();
        return;
      end
    end
  endtask

  task automatic wait_credits(int limit = 2000);
    longint start;
    start = cycle;
    while (credits < CREDITS) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d credits held after %0d cycles", credits, limit));
        return;
      end
    end
  endtask

  task automatic wait_fills(int limit = 5000);
    longint start;
    start = cycle;
    while (fill_queue.size() > 0 || fill_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d fills not taken", fill_queue.size()));
        return;
      end
    end
  endtask

  // Lend each connection to the cache
  task automatic preload(logic [23:0] conns[$]);
    foreach (conns[i]) begin
      if (fill_allowed(conns[i])) begin
        queue_fill(conns[i]);
      end
    end
    wait_fills();
  endtask

  task automatic wait_event(output longint when, input int limit = 200);
    int     count_then;
    longint start;
    count_then = events_taken;
    start = cycle;
    while (events_taken == count_then) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("no event came");
        when = -1;
        return;
      end
    end
    when = last_event_cycle;
  endtask

  // In the end every packet sent is acknowledged. Like a remote sender on its timer, we send again
  // whatever lies between the acknowledged base and the next new packet, for a few rounds.
  task automatic complete_connections(int rounds = 4);
    int          waiting;
    int          first;
    int          resent;
    logic [23:0] gap;
    for (int round = 0; round <= rounds; round++) begin
      waiting = 0;
      first = -1;
      resent = 0;
      foreach (next_psn[conn]) begin
        if (!serial_after(next_psn[conn], acknowledged[conn])) begin
          continue;
        end
        waiting++;
        if (first < 0) first = conn;
        gap = next_psn[conn] - acknowledged[conn];
        if (round == rounds) begin
          continue;
        end
        if (gap > 24'd1024) begin
          fail($sformatf("bench: conn 0x%06h has %0d packets unacknowledged", conn, gap));
          acknowledged[conn] = next_psn[conn];
          continue;
        end
        for (logic [23:0] psn = acknowledged[conn]; psn != next_psn[conn]; psn++) begin
          script.push_back(arrival_step(arrival_word(24'(conn), psn)));
          resent++;
        end
      end
      if (waiting == 0) begin
        $display("completion: every connection acknowledged after %0d rounds", round);
        return;
      end
      if (round == rounds) begin
        break;
      end
      $display("completion: round %0d sends %0d packets again for %0d connections", round, resent, waiting);
      wait_script();
      settle();
    end
    fail($sformatf("%0d connections still unacknowledged after %0d rounds of retransmission, first conn 0x%06h at 0x%06h of 0x%06h",
                   waiting, rounds, first, acknowledged[first], next_psn[first]));
  endtask
