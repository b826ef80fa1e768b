// One-at-a-time line update and word packing, used as the bench's reference
package sack_bench_reference_pkg;

  // Line word below its connection field
  typedef struct packed {
    logic [23:0]  base;
    logic [7:0]   length;
    logic [6:0]   count;
    logic         nack;
    logic [127:0] window;
  } line_state_t;

  typedef enum logic [2:0] {
    KIND_NONE      = 3'd0,
    KIND_ACK       = 3'd1,
    KIND_NACK      = 3'd2,
    KIND_ACK_NACK  = 3'd3,
    KIND_DUPLICATE = 3'd4,
    KIND_BEYOND    = 3'd5,
    KIND_MISS      = 3'd6,
    KIND_RESET     = 3'd7
  } kind_t;

  typedef struct packed {
    line_state_t state;
    kind_t       kind;
  } update_t;

  localparam logic [23:0] HALF_RANGE = 24'h800000;

  // Field access
  function automatic logic [23:0] arrival_conn(logic [63:0] arrival);
    return arrival[47:24];
  endfunction

  function automatic logic [23:0] arrival_psn(logic [63:0] arrival);
    return arrival[23:0];
  endfunction

  function automatic int bank_of(logic [23:0] conn);
    return int'(conn[2:0] ^ conn[11:9]);
  endfunction

  function automatic int line_key(logic [23:0] conn);
    return bank_of(conn) * 512 + int'(conn[8:0]);
  endfunction

  function automatic logic [191:0] line_word(logic [23:0] conn, line_state_t state);
    return {conn, state};
  endfunction

  function automatic line_state_t empty_state(logic [23:0] base);
    line_state_t state;
    state = '0;
    state.base = base;
    return state;
  endfunction

  // Realigned state of a window whose bit 0 is clear
  function automatic line_state_t window_state(logic [23:0] base, logic [127:0] window, bit nack);
    line_state_t state;
    state = empty_state(base);
    state.window = window;
    for (int i = 1; i < 128; i++) begin
      if (window[i]) begin
        state.length = 8'(i + 1);
        state.count = state.count + 7'd1;
      end
    end
    state.nack = nack && state.length != 8'(state.count);
    return state;
  endfunction

  function automatic kind_t event_kind(logic [95:0] word);
    return kind_t'(word[95:93]);
  endfunction

  function automatic logic [23:0] event_base(logic [95:0] word);
    return word[77:54];
  endfunction

  function automatic logic [6:0] event_holes(logic [95:0] word);
    return word[92:86];
  endfunction

  function automatic logic [23:0] event_conn(logic [95:0] word);
    return word[47:24];
  endfunction

  function automatic logic [95:0] event_word(kind_t kind, line_state_t state, logic [63:0] arrival);
    logic [6:0] holes;
    if (kind == KIND_MISS) begin
      return {KIND_MISS, 7'd0, 8'd0, 24'd0, arrival[53:0]};
    end
    holes = 7'(int'(state.length) - int'(state.count));
    return {kind, holes, state.length, state.base, arrival[53:0]};
  endfunction

  function automatic logic [95:0] miss_word(logic [63:0] arrival);
    return event_word(KIND_MISS, '0, arrival);
  endfunction

  // True when later is at or after earlier in serial-number order
  function automatic bit serial_not_before(logic [23:0] later, logic [23:0] earlier);
    logic [23:0] difference;
    difference = later - earlier;
    return difference < HALF_RANGE;
  endfunction

  function automatic bit serial_after(logic [23:0] later, logic [23:0] earlier);
    return later != earlier && serial_not_before(later, earlier);
  endfunction

  function automatic int popcount(logic [127:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 128; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

  function automatic bit realigned(line_state_t state);
    int highest;
    highest = 0;
    for (int i = 0; i < 128; i++) begin
      if (state.window[i]) begin
        highest = i + 1;
      end
    end
    return !state.window[0] && popcount(state.window) == int'(state.count) && highest == int'(state.length);
  endfunction

  // Update rule, with the NACK threshold only when threshold_rule is set
  function automatic update_t apply_arrival(line_state_t state, logic [23:0] psn,
                                            logic [3:0] nack_k, bit threshold_rule);
    update_t     result;
    logic [23:0] offset;
    int          length;
    int          count;
    int          shift;
    int          holes;
    bit          report;

    result.state = state;
    result.kind = KIND_NONE;
    offset = psn - state.base;

    // Classify
    if (offset >= HALF_RANGE) begin
      result.kind = KIND_DUPLICATE;
      return result;
    end
    if (offset >= 24'd128) begin
      result.kind = KIND_BEYOND;
      return result;
    end
    if (state.window[offset[6:0]]) begin
      result.kind = KIND_DUPLICATE;
      return result;
    end

    // Set the bit
    result.state.window[offset[6:0]] = 1'b1;
    count = int'(state.count) + 1;
    length = int'(state.length);
    if (int'(offset) + 1 > length) begin
      length = int'(offset) + 1;
    end

    // Realign at the first zero
    shift = 128;
    for (int i = 127; i >= 0; i--) begin
      if (!result.state.window[i]) begin
        shift = i;
      end
    end
    if (shift > 0) begin
      result.state.window = (shift == 128) ? '0 : (result.state.window >> shift);
      result.state.base = state.base + 24'(shift);
      length -= shift;
      count -= shift;
      result.state.nack = 1'b0;
    end

    // NACK report
    holes = length - count;
    report = holes > 0 && !result.state.nack && (!threshold_rule || count >= int'(nack_k));
    if (report) begin
      result.state.nack = 1'b1;
    end
    if (holes == 0) begin
      result.state.nack = 1'b0;
    end
    result.state.length = 8'(length);
    result.state.count = 7'(count);

    if (shift > 0) begin
      result.kind = report ? KIND_ACK_NACK : KIND_ACK;
    end else if (report) begin
      result.kind = KIND_NACK;
    end
    return result;
  endfunction

  // Self-test on the worked examples of the update rule
  function automatic int self_test();
    int          errors;
    line_state_t state;
    update_t     result;
    logic [63:0] arrival;

    errors = 0;
    arrival = '0;

    // Base 100 and psn 100 give ACK 101
    result = apply_arrival(empty_state(24'd100), 24'd100, 4'd0, 1'b0);
    if (result.kind != KIND_ACK || result.state.base != 24'd101 || result.state.length != 0
        || result.state.window != '0) errors++;

    // 102 gives NACK base 100, holes 2
    result = apply_arrival(empty_state(24'd100), 24'd102, 4'd0, 1'b0);
    if (result.kind != KIND_NACK || result.state.base != 24'd100 || result.state.length != 3
        || result.state.count != 1 || !result.state.nack
        || event_holes(event_word(result.kind, result.state, arrival)) != 7'd2) errors++;

    // 103 after 102 gives nothing
    state = result.state;
    result = apply_arrival(state, 24'd103, 4'd0, 1'b0);
    if (result.kind != KIND_NONE || result.state.length != 4 || result.state.count != 2) errors++;

    // 100 after 102, 103 gives ACK_NACK base 101, holes 1
    state = result.state;
    result = apply_arrival(state, 24'd100, 4'd0, 1'b0);
    if (result.kind != KIND_ACK_NACK || result.state.base != 24'd101 || result.state.length != 3
        || result.state.count != 2 || event_holes(event_word(result.kind, result.state, arrival)) != 7'd1
        || !realigned(result.state)) errors++;

    // 99 is a duplicate, 227 sets bit 127, 228 is beyond
    result = apply_arrival(empty_state(24'd100), 24'd99, 4'd0, 1'b0);
    if (result.kind != KIND_DUPLICATE || result.state != empty_state(24'd100)) errors++;
    result = apply_arrival(empty_state(24'd100), 24'd227, 4'd0, 1'b0);
    if (result.kind != KIND_NACK || result.state.length != 128 || result.state.count != 1
        || event_holes(event_word(result.kind, result.state, arrival)) != 7'd127) errors++;
    result = apply_arrival(empty_state(24'd100), 24'd228, 4'd0, 1'b0);
    if (result.kind != KIND_BEYOND) errors++;

    // From base 0xFFFFF0, psn 5 is offset 21
    result = apply_arrival(empty_state(24'hFFFFF0), 24'd5, 4'd0, 1'b0);
    if (result.kind != KIND_NACK || result.state.length != 22 || !result.state.window[21]) errors++;

    // Base 0 with bits 1 to 127 moves by 128 on psn 0
    state = empty_state(24'd0);
    state.window = {{127{1'b1}}, 1'b0};
    state.length = 8'd128;
    state.count = 7'd127;
    state.nack = 1'b1;
    result = apply_arrival(state, 24'd0, 4'd0, 1'b0);
    if (result.kind != KIND_ACK || result.state != empty_state(24'd128)) errors++;

    // With K at 2 the first hole waits for a second packet
    result = apply_arrival(empty_state(24'd100), 24'd102, 4'd2, 1'b1);
    if (result.kind != KIND_NONE || result.state.nack) errors++;
    result = apply_arrival(result.state, 24'd104, 4'd2, 1'b1);
    if (result.kind != KIND_NACK || event_holes(event_word(result.kind, result.state, arrival)) != 7'd3) errors++;

    return errors;
  endfunction

endpackage
