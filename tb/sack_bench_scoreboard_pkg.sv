// Line-by-line scoreboard of events and evictions against the one-at-a-time reference
package sack_bench_scoreboard_pkg;
  import sack_bench_reference_pkg::*;

  typedef struct {
    int          index;
    logic [63:0] word;
    longint      cycle;
    bit          droppable;
  } arrival_t;

  typedef struct {
    arrival_t    arrival;
    bit          hit;
    line_state_t prior;
    bit          has_event;
    logic [95:0] event_word;
    int          lending;
  } prediction_t;

  function automatic string describe_event(logic [95:0] word);
    return $sformatf("%s base 0x%06h length %0d holes %0d (conn 0x%06h psn 0x%06h plane %0d class %0d)",
                     event_kind(word).name(), event_base(word), word[85:78], event_holes(word),
                     word[47:24], word[23:0], word[50:48], word[53:51]);
  endfunction

  function automatic string describe_line(logic [191:0] word);
    return $sformatf("conn 0x%06h base 0x%06h length %0d count %0d nack %0d window 0x%032h",
                     word[191:168], word[167:144], word[143:136], word[135:129], word[128], word[127:0]);
  endfunction

  // A fill or flush step whose place among the arrivals to its line is still open. Arrivals of the
  // occupant ahead of it hit the old state and those after it miss. Arrivals of the filled
  // connection miss ahead of it and hit the fill's state after it.
  class sack_zone;
    bit           flush;
    bit           occupant_valid;
    logic [23:0]  occupant;
    line_state_t  occupant_state;
    int           occupant_lending;
    logic [23:0]  fill_conn;
    line_state_t  fill_state;
    int           fill_lending;
    longint       cycle;
    arrival_t     occupant_arrivals[$];
    arrival_t     fill_arrivals[$];
    logic [95:0]  occupant_seen[$];
    logic [95:0]  fill_seen[$];
    bit           eviction_seen;
    logic [191:0] eviction_word;
    int           occupant_bound;
    int           fill_bound;
  endclass

  class sack_scoreboard;
    int           errors;
    longint       now;
    logic [3:0]   nack_k;
    bit           threshold_rule;

    bit           resident_valid[4096];
    logic [23:0]  resident_conn[4096];
    line_state_t  resident_state[4096];
    sack_zone     zones[4096];

    prediction_t  expected[int][$];
    logic [191:0] expected_evictions[int][$];

    int           dropped[$];
    int           zones_opened;

    // Fills taken so far for each connection; a lending is numbered by its fill
    int           lendings[int];

    function new();
      errors = 0;
      zones_opened = 0;
      nack_k = 4'd0;
      threshold_rule = 1'b0;
      forget_all();
    endfunction

    // Errors are printed and counted here, and the bench raises $error when it ends the run
    function void fail(string message);
      errors++;
      $display("ERROR in cycle %0d: %s", now, message);
    endfunction

    // After a core reset every line is invalid and nothing is outstanding
    function void forget_all();
      for (int key = 0; key < 4096; key++) begin
        resident_valid[key] = 1'b0;
        resident_conn[key] = '0;
        resident_state[key] = '0;
        zones[key] = null;
      end
      expected.delete();
      expected_evictions.delete();
    endfunction

    function bit line_busy(int key);
      return zones[key] != null;
    endfunction

    function int lending_of(logic [23:0] conn);
      if (lendings.exists(int'(conn))) begin
        return lendings[int'(conn)];
      end
      return 0;
    endfunction

    // Arrivals
    function void predict(int key, arrival_t arrival);
      prediction_t prediction;
      update_t     result;
      logic [23:0] conn;
      conn = arrival_conn(arrival.word);
      prediction.arrival = arrival;
      prediction.prior = resident_state[key];
      prediction.lending = lending_of(conn);
      if (resident_valid[key] && resident_conn[key] == conn) begin
        result = apply_arrival(resident_state[key], arrival_psn(arrival.word), nack_k, threshold_rule);
        resident_state[key] = result.state;
        prediction.hit = 1'b1;
        prediction.has_event = result.kind != KIND_NONE;
        prediction.event_word = event_word(result.kind, result.state, arrival.word);
      end else begin
        prediction.hit = 1'b0;
        prediction.has_event = 1'b1;
        prediction.event_word = miss_word(arrival.word);
      end
      expected[int'(conn)].push_back(prediction);
    endfunction

    function void arrival_accepted(arrival_t arrival);
      logic [23:0] conn;
      int          key;
      sack_zone    zone;
      conn = arrival_conn(arrival.word);
      key = line_key(conn);
      zone = zones[key];
      if (zone == null) begin
        predict(key, arrival);
        return;
      end
      if (zone.occupant_valid && conn == zone.occupant) begin
        zone.occupant_arrivals.push_back(arrival);
      end else if (!zone.flush && conn == zone.fill_conn) begin
        zone.fill_arrivals.push_back(arrival);
      end else begin
        predict(key, arrival);
      end
    endfunction

    // Fills and flush steps
    function void open_zone(int key, bit flush, logic [191:0] fill_word, longint cycle);
      sack_zone zone;
      int       first;
      int       conn;
      zone = new();
      zone.flush = flush;
      zone.occupant_valid = resident_valid[key];
      zone.occupant = resident_conn[key];
      zone.occupant_state = resident_state[key];
      zone.occupant_lending = lending_of(zone.occupant);
      zone.fill_conn = fill_word[191:168];
      zone.fill_state = fill_word[167:0];
      if (!flush) begin
        lendings[int'(zone.fill_conn)] = lending_of(zone.fill_conn) + 1;
      end
      zone.fill_lending = lending_of(zone.fill_conn);
      zone.cycle = cycle;
      zone.eviction_seen = 1'b0;
      zone.occupant_bound = -1;
      zone.fill_bound = -1;

      // Occupant arrivals whose hits are not yet confirmed may still follow the fill
      if (zone.occupant_valid) begin
        conn = int'(zone.occupant);
        if (expected.exists(conn)) begin
          first = expected[conn].size();
          while (first > 0 && expected[conn][first - 1].hit) begin
            first--;
          end
          if (first < expected[conn].size()) begin
            zone.occupant_state = expected[conn][first].prior;
          end
          while (expected[conn].size() > first) begin
            zone.occupant_arrivals.push_front(expected[conn].pop_back().arrival);
          end
        end
      end

      // Misses of the filled connection not yet seen may come after it
      if (!flush) begin
        conn = int'(zone.fill_conn);
        if (expected.exists(conn)) begin
          while (expected[conn].size() > 0 && !expected[conn][expected[conn].size() - 1].hit) begin
            zone.fill_arrivals.push_front(expected[conn].pop_back().arrival);
          end
        end
      end

      zones[key] = zone;
      zones_opened++;
    endfunction

    // True when the fill duplicates its line's occupant and is dropped
    function bit fill_accepted(logic [191:0] word, longint cycle);
      logic [23:0] conn;
      int          key;
      conn = word[191:168];
      key = line_key(conn);
      if (zones[key] != null) begin
        fail($sformatf("bench: fill of conn 0x%06h to a line whose last fill is not resolved", conn));
        return 1'b0;
      end
      if (resident_valid[key] && resident_conn[key] == conn) begin
        return 1'b1;
      end
      open_zone(key, 1'b0, word, cycle);
      return 1'b0;
    endfunction

    // A directed test that kept a fill to an invalid line well clear of the arrivals to it settles
    // its place at once: the first `fill_before` arrivals of the filled connection came ahead
    function void place_fill(logic [23:0] conn, int fill_before);
      int key;
      key = line_key(conn);
      if (zones[key] == null || zones[key].flush || zones[key].occupant_valid || zones[key].fill_conn != conn
          || zones[key].fill_arrivals.size() < fill_before) begin
        fail($sformatf("bench: no open fill of conn 0x%06h to an invalid line with %0d arrivals ahead", conn, fill_before));
        return;
      end
      close_zone(key, 0, fill_before);
    endfunction

    function void flush_started(longint cycle);
      for (int key = 0; key < 4096; key++) begin
        if (zones[key] != null) begin
          fail($sformatf("bench: flush started with the fill of line %0d unresolved", key));
        end else if (resident_valid[key]) begin
          open_zone(key, 1'b1, '0, cycle);
        end
      end
    endfunction

    // Outputs. An event returns the lending of the arrival that caused it, or -1 when it fits no
    // arrival.
    function int event_seen(logic [95:0] word);
      int          conn;
      int          key;
      sack_zone    zone;
      prediction_t prediction;
      int          lending;
      conn = int'(event_conn(word));
      key = line_key(event_conn(word));

      if (expected.exists(conn)) begin
        while (expected[conn].size() > 0 && !expected[conn][0].has_event) begin
          void'(expected[conn].pop_front());
        end
        if (expected[conn].size() > 0) begin
          prediction = expected[conn].pop_front();
          if (prediction.event_word != word) begin
            fail($sformatf("event mismatch for arrival %0d (accepted in cycle %0d)\n  expected %s\n  seen     %s",
                           prediction.arrival.index, prediction.arrival.cycle,
                           describe_event(prediction.event_word), describe_event(word)));
            return -1;
          end
          return prediction.lending;
        end
      end

      zone = zones[key];
      if (zone != null && zone.occupant_valid && event_conn(word) == zone.occupant) begin
        zone.occupant_seen.push_back(word);
        lending = zone.occupant_lending;
        evaluate(key, 1'b0);
        return lending;
      end
      if (zone != null && !zone.flush && event_conn(word) == zone.fill_conn) begin
        zone.fill_seen.push_back(word);
        lending = zone.fill_lending;
        evaluate(key, 1'b0);
        return lending;
      end
      fail($sformatf("event with no arrival to account for it: %s", describe_event(word)));
      return -1;
    endfunction

    function void eviction_seen(logic [191:0] word);
      int       conn;
      int       key;
      sack_zone zone;
      logic [191:0] wanted;
      conn = int'(word[191:168]);
      key = line_key(word[191:168]);

      if (!realigned(word[167:0]) || (word[143:136] == word[135:129] && word[128])) begin
        fail($sformatf("eviction word is not realigned: %s", describe_line(word)));
      end

      if (expected_evictions.exists(conn) && expected_evictions[conn].size() > 0) begin
        wanted = expected_evictions[conn].pop_front();
        if (wanted != word) begin
          fail($sformatf("eviction mismatch\n  expected %s\n  seen     %s", describe_line(wanted), describe_line(word)));
        end
        return;
      end
      zone = zones[key];
      if (zone != null && zone.occupant_valid && zone.occupant == word[191:168] && !zone.eviction_seen) begin
        zone.eviction_seen = 1'b1;
        zone.eviction_word = word;
        evaluate(key, 1'b0);
        return;
      end
      fail($sformatf("eviction with no fill or flush to account for it: %s", describe_line(word)));
    endfunction

    // Hypothesis checks
    function bit observed_prefix(logic [95:0] predicted[$], logic [95:0] seen[$], bit final_pass);
      if (seen.size() > predicted.size()) begin
        return 1'b0;
      end
      if (final_pass && seen.size() != predicted.size()) begin
        return 1'b0;
      end
      foreach (seen[i]) begin
        if (seen[i] != predicted[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Events of the occupant when the fill comes after its first `ahead` arrivals
    function void occupant_outcome(sack_zone zone, int ahead, output logic [95:0] events[$],
                                   output line_state_t evicted, output prediction_t predictions[$]);
      line_state_t state;
      update_t     result;
      prediction_t prediction;
      events.delete();
      predictions.delete();
      state = zone.occupant_state;
      prediction.lending = zone.occupant_lending;
      foreach (zone.occupant_arrivals[i]) begin
        prediction.arrival = zone.occupant_arrivals[i];
        prediction.prior = state;
        if (i < ahead) begin
          result = apply_arrival(state, arrival_psn(zone.occupant_arrivals[i].word), nack_k, threshold_rule);
          state = result.state;
          prediction.hit = 1'b1;
          prediction.has_event = result.kind != KIND_NONE;
          prediction.event_word = event_word(result.kind, result.state, zone.occupant_arrivals[i].word);
        end else begin
          prediction.hit = 1'b0;
          prediction.has_event = 1'b1;
          prediction.event_word = miss_word(zone.occupant_arrivals[i].word);
        end
        if (prediction.has_event) begin
          events.push_back(prediction.event_word);
        end
        predictions.push_back(prediction);
      end
      evicted = state;
    endfunction

    // Events of the filled connection when its first `ahead` arrivals come ahead of the fill
    function void fill_outcome(sack_zone zone, int ahead, output logic [95:0] events[$],
                               output line_state_t final_state, output prediction_t predictions[$]);
      line_state_t state;
      update_t     result;
      prediction_t prediction;
      events.delete();
      predictions.delete();
      state = zone.fill_state;
      prediction.lending = zone.fill_lending;
      foreach (zone.fill_arrivals[i]) begin
        prediction.arrival = zone.fill_arrivals[i];
        prediction.prior = state;
        if (i >= ahead) begin
          result = apply_arrival(state, arrival_psn(zone.fill_arrivals[i].word), nack_k, threshold_rule);
          state = result.state;
          prediction.hit = 1'b1;
          prediction.has_event = result.kind != KIND_NONE;
          prediction.event_word = event_word(result.kind, result.state, zone.fill_arrivals[i].word);
        end else begin
          prediction.hit = 1'b0;
          prediction.has_event = 1'b1;
          prediction.event_word = miss_word(zone.fill_arrivals[i].word);
        end
        if (prediction.has_event) begin
          events.push_back(prediction.event_word);
        end
        predictions.push_back(prediction);
      end
      final_state = state;
    endfunction

    function bit occupant_fits(sack_zone zone, int ahead, bit final_pass);
      logic [95:0] events[$];
      line_state_t evicted;
      prediction_t predictions[$];
      if (!zone.occupant_valid) begin
        return 1'b1;
      end
      occupant_outcome(zone, ahead, events, evicted, predictions);
      if (!observed_prefix(events, zone.occupant_seen, final_pass)) begin
        return 1'b0;
      end
      if (zone.eviction_seen) begin
        return zone.eviction_word == line_word(zone.occupant, evicted);
      end
      return !final_pass;
    endfunction

    function bit fill_fits(sack_zone zone, int ahead, bit final_pass);
      logic [95:0] events[$];
      line_state_t final_state;
      prediction_t predictions[$];
      fill_outcome(zone, ahead, events, final_state, predictions);
      return observed_prefix(events, zone.fill_seen, final_pass);
    endfunction

    // Predictions not yet matched by an observed event go to the connection's queue
    function void commit(int conn, prediction_t predictions[$], int seen);
      int matched;
      int first;
      matched = 0;
      first = 0;
      while (matched < seen && first < predictions.size()) begin
        matched += int'(predictions[first].has_event);
        first++;
      end
      for (int i = first; i < predictions.size(); i++) begin
        expected[conn].push_back(predictions[i]);
      end
    endfunction

    function void close_zone(int key, int occupant_before, int fill_before);
      sack_zone    zone;
      logic [95:0] events[$];
      line_state_t evicted;
      line_state_t final_state;
      prediction_t predictions[$];
      zone = zones[key];

      if (zone.occupant_valid) begin
        occupant_outcome(zone, occupant_before, events, evicted, predictions);
        commit(int'(zone.occupant), predictions, zone.occupant_seen.size());
        if (!zone.eviction_seen) begin
          expected_evictions[int'(zone.occupant)].push_back(line_word(zone.occupant, evicted));
        end
      end

      if (zone.flush) begin
        resident_valid[key] = 1'b0;
      end else begin
        fill_outcome(zone, fill_before, events, final_state, predictions);
        commit(int'(zone.fill_conn), predictions, zone.fill_seen.size());
        resident_valid[key] = 1'b1;
        resident_conn[key] = zone.fill_conn;
        resident_state[key] = final_state;
      end
      zones[key] = null;
    endfunction

    function void report_zone(int key);
      sack_zone    zone;
      string       text;
      logic [95:0] events[$];
      line_state_t state;
      prediction_t predictions[$];
      int          ahead;
      zone = zones[key];
      text = $sformatf("no order of the %s of cycle %0d among the arrivals to bank %0d line 0x%03h fits what was seen",
                       zone.flush ? "flush step" : "fill", zone.cycle, key / 512, key % 512);
      if (!zone.flush) begin
        text = {text, $sformatf("\n  fill %s", describe_line(line_word(zone.fill_conn, zone.fill_state)))};
      end
      if (zone.occupant_valid) begin
        text = {text, $sformatf("\n  occupant %s", describe_line(line_word(zone.occupant, zone.occupant_state)))};
        ahead = 0;
        foreach (zone.occupant_arrivals[i]) begin
          ahead += int'(zone.occupant_arrivals[i].cycle < zone.cycle);
          text = {text, $sformatf("\n  occupant arrival psn 0x%06h accepted in cycle %0d",
                                  arrival_psn(zone.occupant_arrivals[i].word), zone.occupant_arrivals[i].cycle)};
        end
        occupant_outcome(zone, ahead, events, state, predictions);
        foreach (events[i]) text = {text, "\n  in acceptance order expect ", describe_event(events[i])};
        foreach (zone.occupant_seen[i]) text = {text, "\n  seen ", describe_event(zone.occupant_seen[i])};
        text = {text, "\n  in acceptance order evict ", describe_line(line_word(zone.occupant, state))};
        if (zone.eviction_seen) text = {text, "\n  evicted ", describe_line(zone.eviction_word)};
      end
      if (!zone.flush) begin
        ahead = 0;
        foreach (zone.fill_arrivals[i]) begin
          ahead += int'(zone.fill_arrivals[i].cycle < zone.cycle);
          text = {text, $sformatf("\n  fill arrival psn 0x%06h accepted in cycle %0d",
                                  arrival_psn(zone.fill_arrivals[i].word), zone.fill_arrivals[i].cycle)};
        end
        fill_outcome(zone, ahead, events, state, predictions);
        foreach (events[i]) text = {text, "\n  in acceptance order expect ", describe_event(events[i])};
        foreach (zone.fill_seen[i]) text = {text, "\n  seen ", describe_event(zone.fill_seen[i])};
      end
      fail(text);
    endfunction

    function void evaluate(int key, bit final_pass);
      sack_zone zone;
      int       occupant_ok[$];
      int       fill_ok[$];
      int       occupant_limit;
      int       fill_limit;
      bit       applied;
      zone = zones[key];

      occupant_limit = zone.occupant_valid ? zone.occupant_arrivals.size() : 0;
      if (zone.occupant_bound >= 0 && zone.occupant_bound < occupant_limit) begin
        occupant_limit = zone.occupant_bound;
      end
      fill_limit = zone.flush ? 0 : zone.fill_arrivals.size();
      if (zone.fill_bound >= 0 && zone.fill_bound < fill_limit) begin
        fill_limit = zone.fill_bound;
      end
      for (int ahead = 0; ahead <= occupant_limit; ahead++) begin
        if (occupant_fits(zone, ahead, final_pass)) begin
          occupant_ok.push_back(ahead);
        end
      end
      for (int ahead = 0; ahead <= fill_limit; ahead++) begin
        if (zone.flush || fill_fits(zone, ahead, final_pass)) begin
          fill_ok.push_back(ahead);
        end
      end

      if (occupant_ok.size() == 0 || fill_ok.size() == 0) begin
        report_zone(key);
        zones[key] = null;
        resident_valid[key] = !zone.flush;
        resident_conn[key] = zone.fill_conn;
        resident_state[key] = zone.fill_state;
        return;
      end

      // Any output that only an applied fill explains fixes it in place for later arrivals
      applied = final_pass || zone.eviction_seen
                || occupant_ok[occupant_ok.size() - 1] < occupant_limit
                || fill_ok[fill_ok.size() - 1] < fill_limit;
      if (applied && zone.occupant_bound < 0) begin
        zone.occupant_bound = zone.occupant_valid ? zone.occupant_arrivals.size() : 0;
        zone.fill_bound = zone.flush ? 0 : zone.fill_arrivals.size();
      end

      if (applied && occupant_ok.size() == 1 && fill_ok.size() == 1) begin
        close_zone(key, occupant_ok[0], fill_ok[0]);
      end else if (final_pass) begin
        fail($sformatf("bench: the fill of bank %0d line 0x%03h fits %0d x %0d orders after the drain",
                       key / 512, key % 512, occupant_ok.size(), fill_ok.size()));
        close_zone(key, occupant_ok[0], fill_ok[0]);
      end
    endfunction

    // End of traffic: every open question is settled and every prediction must have been seen
    function void drain();
      for (int key = 0; key < 4096; key++) begin
        if (zones[key] != null) begin
          evaluate(key, 1'b1);
        end
      end
      foreach (expected[conn]) begin
        prediction_t queue[$];
        queue = expected[conn];
        foreach (queue[i]) begin
          if (!queue[i].has_event) begin
            continue;
          end
          if (queue[i].arrival.droppable) begin
            dropped.push_back(queue[i].arrival.index);
          end else begin
            fail($sformatf("no event for arrival %0d (accepted in cycle %0d), expected %s",
                           queue[i].arrival.index, queue[i].arrival.cycle, describe_event(queue[i].event_word)));
          end
        end
      end
      expected.delete();
      foreach (expected_evictions[conn]) begin
        logic [191:0] queue[$];
        queue = expected_evictions[conn];
        foreach (queue[i]) begin
          fail($sformatf("missing eviction: %s", describe_line(queue[i])));
        end
      end
      expected_evictions.delete();
    endfunction

  endclass

endpackage
