// AHB-Lite master of the bench, one transfer at a time

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    bit first_error;
    rdata = '0;
    error = 1'b0;
    first_error = 1'b0;

    // Address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
    end while (!ahb_hready && hresetn);

    // Data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      first_error = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB-Lite transfer to 0x%03h hangs", address));
        return;
      end

      // Write data is taken in the first data-phase cycle, so it is spoilt from then on
      @(negedge hclk);
      if (write) begin
        ahb_hwdata = ~wdata;
      end
    end

    // An ERROR response takes two cycles
    if (error && !first_error) begin
      fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
    end
    if (!error && first_error) begin
      fail($sformatf("ERROR first cycle to 0x%03h not followed by its second", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, value, error);
    if (error) begin
      fail($sformatf("ERROR response to a read of 0x%03h", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit          error;
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, value, 3'd2, ignored, error);
    if (error) begin
      fail($sformatf("ERROR response to a write of 0x%03h", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != wanted) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, wanted));
    end
  endtask
