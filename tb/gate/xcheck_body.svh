  // Samples after reset
  // Every control output is sampled once a cycle from the release of reset
  // to the end of the run. Data outputs are only counted, for the report.
  int checked_cycles;
  int control_unknown [CONTROLS];
  int control_first [CONTROLS];
  int control_high [CONTROLS];
  int data_idle_cycles [DATA];
  int data_unknown_idle [DATA];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (control_unknown[index] == 0) begin
          control_first[index] = checked_cycles;
        end
        control_unknown[index]++;
      end
      if (controls[index] === 1'b1) begin
        control_high[index]++;
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (!data_valid(index)) begin
        data_idle_cycles[index]++;
        if (unknown_bits(index) != 0) begin
          data_unknown_idle[index]++;
        end
      end
    end
    checked_cycles++;
  endtask

  task automatic report();
    bit failed;
    failed = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown[index] != 0) begin
        failed = 1'b1;
        $display("control %s: unknown in %0d of %0d cycles, first in cycle %0d after reset: FAIL",
                 control_names[index], control_unknown[index], checked_cycles, control_first[index]);
      end else begin
        $display("control %s: known in all %0d cycles, high in %0d: PASS", control_names[index],
                 checked_cycles, control_high[index]);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      $display("data %s: %0d of %0d bits unknown at the end, some bit unknown in %0d of %0d cycles with %s",
               data_names[index], unknown_bits(index), data_widths[index], data_unknown_idle[index],
               data_idle_cycles[index], idle_names[index]);
    end
    $display("xcheck: %s, %0d control outputs over %0d cycles after reset", failed ? "FAIL" : "PASS",
             CONTROLS, checked_cycles);
  endtask
