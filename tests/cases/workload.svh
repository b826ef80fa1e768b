// Sustained mixed workload and the arrival rate

  task automatic test_workload();
    logic [23:0] conns[$];
    longint      start;
    int          accepted_start;
    real         rate;

    pick_conns(conns, 96, 1);
    preload(conns);
    traffic_conns = conns;
    for (int i = 0; i < 16; i++) begin
      rival_conns.push_back(rival_of(conns[i * 6]));
    end

    // Every bank, sprayed blocks, bursts, losses, duplicates and a few misses
    fill_on_miss = 1'b1;
    rival_pct = 1;
    burst_pct = 2;
    burst_length = 24;
    duplicate_pct = 2;
    beyond_pct = 1;
    loss_pct = 5;
    wait_credits();
    generator_on = 1'b1;
    wait_cycles(1000);

    start = cycle;
    accepted_start = accepted_total;
    wait_cycles(12000);
    rate = 100.0 * real'(accepted_total - accepted_start) / real'(cycle - start);
    $display("FIGURE arrival_rate_pct %.2f", rate);
    if (rate < 98.0) begin
      fail($sformatf("arrival rate %.2f per 100 cycles, below 98", rate));
    end
    $display("workload: %0d fills, %0d evictions, %0d resend drops", epoch_fills, epoch_evictions, resend_drops);
  endtask
