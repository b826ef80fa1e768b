// Register map: reset values, access rules, RW1C and the counters

  task automatic bad_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    logic [31:0] value;
    bit          error;
    ahb_transfer(write, address, data, size, value, error);
    if (!error) begin
      fail($sformatf("%s of 0x%03h with size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  // Arrivals held in every bank by ENABLE 0 start together, so that counters take several pulses a cycle
  task automatic counter_batch(kind_t kind, int with_kind, int round);
    logic [23:0] batch[$];
    logic [23:0] target;
    logic [23:0] base;
    logic [23:0] psn;

    for (int bank = 0; bank < 8; bank++) begin
      batch.push_back(make_conn(bank, 400 + round, 62));
    end
    preload(batch);
    settle();
    wait_credits();
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(20);
    for (int wave = 0; wave < 2; wave++) begin
      foreach (batch[bank]) begin
        target = batch[bank];
        base = stored_of(int'(target)).base;
        if (wave == 1) begin
          psn = base - 24'd1;
        end else if (bank >= with_kind || kind == KIND_ACK) begin
          psn = base;
        end else if (kind == KIND_NACK) begin
          psn = base + 24'd2;
        end else if (kind == KIND_DUPLICATE) begin
          psn = base - 24'd5;
        end else if (kind == KIND_BEYOND) begin
          psn = base + 24'd300;
        end else begin
          target = rival_of(target, 5);
          psn = 24'd1;
        end
        script.push_back(arrival_step(arrival_word(target, psn)));
      end
    end
    wait_script();
    wait_cycles(30);
    reg_write(REG_CTRL, 32'h1);
    settle();
  endtask

  task automatic test_registers();
    logic [23:0] conns[$];
    logic [31:0] value;
    logic [11:0] unmapped[$];
    logic [11:0] counters[$];
    kind_t       kinds[5];

    // Reset values
    reg_expect(REG_ID, 32'h5ACC0001, "ID");
    reg_expect(REG_CTRL, 32'h1, "CTRL at reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS at reset");
    reg_expect(REG_FLUSH, 32'h0, "FLUSH");
    reg_expect(REG_ERROR, 32'h0, "ERROR at reset");
    counters = {REG_ARRIVALS, REG_ACKS, REG_NACKS, REG_MISSES, REG_DUPLICATES, REG_BEYOND, REG_FILLS, REG_EVICTIONS};
    foreach (counters[i]) begin
      reg_expect(counters[i], 32'h0, "counter at reset");
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = {12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5ACC0001, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    foreach (counters[i]) begin
      reg_write(counters[i], 32'h12345678);
      reg_expect(counters[i], 32'h0, "counter after a write");
    end

    // CTRL fields
    reg_write(REG_CTRL, 32'hF1);
    reg_expect(REG_CTRL, 32'hF1, "CTRL");
    reg_write(REG_CTRL, 32'h50);
    reg_expect(REG_CTRL, 32'h50, "CTRL");
    reg_write(REG_CTRL, 32'hFFFFFF0F);
    reg_read(REG_CTRL, value);
    if ((value & 32'hF1) != 32'h01) begin
      fail($sformatf("CTRL reads 0x%08h after writing 0xFFFFFF0F", value));
    end
    reg_write(REG_CTRL, 32'h1);

    // Bad size or alignment gets ERROR and has no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bad_access(1'b1, REG_CTRL, 3'(size), 32'h30);
      bad_access(1'b0, REG_CTRL, 3'(size), 32'h0);
      bad_access(1'b1, REG_FLUSH, 3'(size), 32'h1);
    end
    for (int offset = 1; offset < 4; offset++) begin
      bad_access(1'b1, REG_CTRL + 12'(offset), 3'd2, 32'h30);
      bad_access(1'b0, REG_CTRL + 12'(offset), 3'd2, 32'h0);
      bad_access(1'b1, REG_ERROR + 12'(offset), 3'd2, 32'hFFFFFFFF);
      bad_access(1'b1, REG_FLUSH + 12'(offset), 3'd2, 32'h1);
      bad_access(1'b1, 12'h014 + 12'(offset), 3'd2, 32'h1);
    end
    bad_access(1'b1, REG_CTRL + 12'd2, 3'd1, 32'h30);
    reg_expect(REG_CTRL, 32'h1, "CTRL after bad accesses");
    reg_expect(REG_STATUS, 32'h1, "STATUS after bad accesses");

    // Traffic, then the counters against the ports
    pick_conns(conns, 32, 27);
    preload(conns);
    traffic_conns = conns;
    loss_pct = 10;
    duplicate_pct = 5;
    beyond_pct = 3;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(1500);
    generator_on = 1'b0;
    settle();
    check_counters();

    // FLUSH starts nothing unless bit 0 is written as 1
    reg_write(REG_FLUSH, 32'h0);
    reg_write(REG_FLUSH, 32'hFFFFFFFE);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing FLUSH without bit 0");
    settle();

    // Duplicate fills set one RW1C bit per bank
    fill_queue.push_back(line_word(conns[2], stored_of(int'(conns[2]))));
    fill_queue.push_back(line_word(conns[5], stored_of(int'(conns[5]))));
    wait_fills();
    wait_cycles(40);
    if (expected_error[7:0] != (8'h1 << bank_of(conns[2]) | 8'h1 << bank_of(conns[5]))) begin
      fail("bench: duplicate fills were not seen as such");
    end
    reg_expect(REG_ERROR, expected_error, "ERROR after duplicate fills");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, expected_error, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'(8'h1 << bank_of(conns[2])));
    expected_error[bank_of(conns[2])] = 1'b0;
    reg_expect(REG_ERROR, expected_error, "ERROR after clearing one bit");
    reg_write(REG_ERROR, 32'hFFFFFFFF);
    expected_error = '0;
    reg_expect(REG_ERROR, expected_error, "ERROR after clearing all");
    for (int bank = 0; bank < 8; bank++) begin
      fill_queue.push_back(line_word(conns[bank], stored_of(int'(conns[bank]))));
    end
    wait_fills();
    wait_cycles(40);
    reg_expect(REG_ERROR, 32'hFF, "ERROR after a duplicate fill in every bank");
    reg_write(REG_ERROR, 32'h5A);
    reg_expect(REG_ERROR, 32'hA5, "ERROR after clearing four bits");
    reg_write(REG_ERROR, 32'hA5);
    expected_error = '0;
    reg_expect(REG_ERROR, expected_error, "ERROR after clearing the rest");
    check_counters();

    // Counters taking pulses from several banks at once
    kinds = '{KIND_ACK, KIND_NACK, KIND_DUPLICATE, KIND_BEYOND, KIND_MISS};
    for (int round = 0; round < 10; round++) begin
      counter_batch(kinds[round / 2], 4 + 3 * (round % 2), round);
    end
    check_counters();

    // NACK_K is stored and wired; the frozen rule ignores it
    reg_write(REG_CTRL, 32'h51);
    board.nack_k = 4'd5;
    generator_on = 1'b1;
    wait_cycles(1000);
    generator_on = 1'b0;
    settle();
    reg_write(REG_CTRL, 32'h1);
    board.nack_k = 4'd0;
    check_counters();
  endtask
