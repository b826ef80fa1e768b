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
    settle();

    // Transfers right after the release
    for (int cycles = 0; cycles < 4; cycles++) begin
      write_read_after_release(cycles);
    end

    // A fall of hresetn in the first and second data-phase cycles of a write
    for (int step = 0; step < 40; step++) begin
      write_cut_in_data_phase(0.01 + 0.1 * step);
    end
    reg_write(REG_CTRL, 32'h1);
    board.nack_k = 4'd0;
    reg_expect(REG_CTRL, 32'h1, "CTRL restored after the transfers at the release");
  endtask

  // A fabric reset of six hclk cycles, released just after a rising edge, and then a write of CTRL
  // followed back to back by a read of it, with the write's address phase in the given cycle
  // after the release. The master drives just after each rising edge, as AHB-Lite allows.
  task automatic write_read_after_release(int cycles);
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] again;
    bit          write_error;
    bit          read_error;
    int          waits;

    written = 32'((cycles + 2) << 4) | 32'h1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (6) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (cycles) begin
      @(posedge hclk);
      #0.1;
    end

    // Write address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (!ahb_hready);
    #0.1;

    // Write data phase and read address phase
    ahb_hwdata = written;
    ahb_hwrite = 1'b0;
    waits = 0;
    @(posedge hclk);
    while (!ahb_hready) begin
      waits++;
      #0.1;
      ahb_hwdata = ~written;
      @(posedge hclk);
    end
    write_error = ahb_hresp;
    #0.1;

    // Read data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = ~written;
    @(posedge hclk);
    while (!ahb_hready) begin
      waits++;
      @(posedge hclk);
    end
    read_error = ahb_hresp;
    value = ahb_hrdata;

    reg_read(REG_CTRL, again);
    $display("fabric_reset: write of 0x%08h in cycle %0d after the release, %0d wait states, then CTRL reads 0x%08h and 0x%08h",
             written, cycles, waits, value, again);
    if (write_error || read_error || value != written || again != written) begin
      fail($sformatf("write of 0x%08h in cycle %0d after the release: write %s, read %s with 0x%08h, then CTRL 0x%08h",
                     written, cycles, write_error ? "ERROR" : "OKAY", read_error ? "ERROR" : "OKAY", value, again));
    end
    board.nack_k = written[7:4];
  endtask

  // A write of CTRL whose data phase meets the fall of hresetn, the given time after the edge
  // that ends its address phase. The master drives just after each rising edge; once in reset
  // it drives HTRANS IDLE and write data of 0, which its own reset clears. CTRL must then hold
  // the old value (the write was abandoned) or the written one, never the master's reset data.
  task automatic write_cut_in_data_phase(real fall_ns);
    localparam logic [31:0] OLD = 32'h00000031;
    localparam logic [31:0] WRITTEN = 32'h00000051;
    logic [31:0] value;

    reg_write(REG_CTRL, OLD);
    @(posedge hclk);
    #0.1;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (!ahb_hready);

    // Data phase, cut by the reset
    if (fall_ns > 0.1) begin
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = WRITTEN;
      #(fall_ns - 0.1);
    end else begin
      #(fall_ns);
    end
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    repeat (6) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);

    reg_read(REG_CTRL, value);
    $display("fabric_reset: hresetn fell %0.2f ns into the data phase of a write of 0x%08h, CTRL reads 0x%08h",
             fall_ns, WRITTEN, value);
    if (value != OLD && value != WRITTEN) begin
      fail($sformatf("hresetn fell %0.2f ns into the data phase of a write of 0x%08h over 0x%08h: CTRL reads 0x%08h",
                     fall_ns, WRITTEN, OLD, value));
    end
    board.nack_k = value[7:4];
  endtask
