// Fabric reset alone in mid-traffic, in each cycle of a register access

  task automatic fabric_reset_at(int at);
    @(negedge hclk);
    repeat (at) @(negedge hclk);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // A write offered while the slave is held must not be taken
    repeat (3) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hE1;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // R8: the write completes with its own values or not at all
  task automatic test_fabric_reset();
    logic [23:0] conns[$];
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] again;
    bit          error;

    pick_conns(conns, 48, 33);
    preload(conns);
    traffic_conns = conns;
    for (int i = 0; i < 12; i++) begin
      rival_conns.push_back(rival_of(conns[i]));
    end
    spray_on = 1'b0;
    fill_on_miss = 1'b1;
    rival_pct = 2;
    burst_pct = 3;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(300);

    current = 32'h1;
    for (int at = 0; at < 12; at++) begin
      written = 32'(((at % 15) + 1) << 4) | 32'h1;
      fork
        ahb_transfer(1'b1, REG_CTRL, written, 3'd2, value, error);
        fabric_reset_at(at);
      join
      ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd2, value, error);
      if (error) fail("ERROR on the first access after a fabric reset");
      reg_read(REG_CTRL, again);
      if ((value != current && value != written) || again != value) begin
        fail($sformatf("fabric reset in cycle %0d of a write of 0x%08h: CTRL reads 0x%08h then 0x%08h, was 0x%08h",
                       at, written, value, again, current));
      end
      $display("fabric_reset: reset in cycle %0d of the write, CTRL %s", at, value == written ? "written" : "kept");
      current = again;
      board.nack_k = current[7:4];
    end

    // The same during reads
    for (int at = 0; at < 10; at++) begin
      fork
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, error);
        fabric_reset_at(at);
      join
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, error);
      if (error || value != 32'h5ACC0001) begin
        fail($sformatf("first read after a fabric reset in cycle %0d of a read: 0x%08h", at, value));
      end
    end
    reg_write(REG_CTRL, 32'h1);
    board.nack_k = 4'd0;
    reg_expect(REG_CTRL, 32'h1, "CTRL restored");

    // With test_mode high the fabric reset passes its synchronizer and acts at the next hclk edge
    for (int at = 0; at < 4; at++) begin
      test_mode = 1'b1;
      fork
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, error);
        begin
          @(negedge hclk);
          repeat (at + 1) @(negedge hclk);
          hresetn = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          @(posedge hclk);
          #0.1;
          if (!ahb_hreadyout || ahb_hresp) begin
            fail($sformatf("test_mode high: ahb_hreadyout %0d, ahb_hresp %0d one hclk edge after hresetn fell",
                           ahb_hreadyout, ahb_hresp));
          end
          repeat (3) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      repeat (4) @(negedge hclk);
      test_mode = 1'b0;
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, error);
      if (error || value != 32'h5ACC0001) begin
        fail($sformatf("first read after a fabric reset with test_mode high: 0x%08h", value));
      end
    end
    generator_on = 1'b0;
  endtask
