module tb_regs;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        cfg_send;
  logic [4:0]  cfg_data;
  logic        cfg_idle = 1'b0;
  logic        cfg_busy = 1'b1;
  logic        cfg_in_reset = 1'b1;
  logic        core_in_reset = 1'b0;
  logic        snap_valid = 1'b0;
  logic [47:0] snap_data = '0;

  int          errors = 0;
  int          sends = 0;
  logic [4:0]  last_send;

  rbin_regs dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .cfg_send      (cfg_send),
    .cfg_data      (cfg_data),
    .cfg_idle      (cfg_idle),
    .cfg_busy      (cfg_busy),
    .cfg_in_reset  (cfg_in_reset),
    .core_in_reset (core_in_reset),
    .snap_valid    (snap_valid),
    .snap_data     (snap_data)
  );

  always #5 hclk = !hclk;

  logic        reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      $display("FAIL hreadyout %b hresp %b", hreadyout, hresp);
      errors++;
    end
    if (cfg_send && cfg_idle) begin
      sends     <= sends + 1;
      last_send <= cfg_data;
    end
  end

  // stimulus changes at the falling edge, read data is taken in the middle
  // of the data phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    rdata  = hrdata;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b1, address, 3'b010, value, unused);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    transfer(1'b0, address, 3'b010, '0, value);
    if (value !== expected) begin
      $display("FAIL %s: read %h at %h, expected %h", what, value, address, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    // a transfer during reset is not taken
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = 12'h004;
    repeat (2) @(negedge hclk);
    hwdata = 32'h0000_0020;
    hsel   = 1'b0;
    htrans = 2'b00;
    repeat (2) @(negedge hclk);
    cfg_in_reset = 1'b0;

    // the first edge after the reset ends carries a write
    hresetn = 1'b1;
    hsel    = 1'b1;
    htrans  = 2'b10;
    hwrite  = 1'b1;
    haddr   = 12'h004;
    hsize   = 3'b010;
    @(negedge hclk);
    hsel    = 1'b0;
    htrans  = 2'b00;
    hwdata  = 32'h0000_0030;
    check_read(12'h004, 32'h0000_0030, "write in the first cycle after reset");

    // reset values
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    check_read(12'h000, 32'h5242_0100, "ID");
    check_read(12'h004, 32'h0000_00F1, "CONFIG reset value");
    check_read(12'h008, 32'h0000_0002, "STATUS with the reset value still to send");
    check_read(12'h00C, 32'h0000_0000, "CTU_NUMBER reset value");
    check_read(12'h010, 32'h0000_0000, "CTU_BINS reset value");

    // configuration reaches the crossing
    cfg_idle = 1'b1;
    cfg_busy = 1'b0;
    repeat (2) @(negedge hclk);
    if (sends != 1 || last_send !== 5'b1111_1) begin
      $display("FAIL reset value sent %0d times as %b", sends, last_send);
      errors++;
    end
    check_read(12'h008, 32'h0000_0000, "STATUS idle");
    write_word(12'h004, 32'hFFFF_FF5A);
    check_read(12'h004, 32'h0000_0050, "CONFIG writable bits");
    cfg_idle = 1'b0;
    cfg_busy = 1'b1;
    write_word(12'h004, 32'h0000_0050);
    check_read(12'h008, 32'h0000_0002, "STATUS in the read right after a CONFIG write");
    cfg_idle = 1'b1;
    cfg_busy = 1'b0;
    repeat (2) @(negedge hclk);
    if (sends != 3 || last_send !== 5'b0101_0) begin
      $display("FAIL written value sent %0d times as %b", sends, last_send);
      errors++;
    end

    // sizes and unmapped addresses
    transfer(1'b1, 12'h004, 3'b001, 32'h0000_0031, value);
    check_read(12'h004, 32'h0000_0050, "halfword write ignored");
    transfer(1'b0, 12'h004, 3'b000, '0, value);
    if (value !== 32'h0000_0050) begin
      $display("FAIL byte read returned %h", value);
      errors++;
    end
    write_word(12'h000, 32'h1234_5678);
    write_word(12'h014, 32'h1234_5678);
    check_read(12'h000, 32'h5242_0100, "ID after a write");
    check_read(12'h014, 32'h0000_0000, "unmapped");
    check_read(12'hFFC, 32'h0000_0000, "unmapped top");

    // a write while the crossing is busy is sent once it is idle
    cfg_idle = 1'b0;
    cfg_busy = 1'b1;
    write_word(12'h004, 32'h0000_0081);
    check_read(12'h008, 32'h0000_0002, "STATUS busy");
    cfg_idle = 1'b1;
    cfg_busy = 1'b0;
    repeat (2) @(negedge hclk);
    if (sends != 4 || last_send !== 5'b1000_1) begin
      $display("FAIL delayed value sent %0d times as %b", sends, last_send);
      errors++;
    end

    // crossing reset asks for the value again
    cfg_in_reset = 1'b1;
    cfg_idle     = 1'b0;
    cfg_busy     = 1'b1;
    repeat (3) @(negedge hclk);
    cfg_in_reset = 1'b0;
    cfg_idle     = 1'b1;
    cfg_busy     = 1'b0;
    repeat (2) @(negedge hclk);
    if (sends != 5 || last_send !== 5'b1000_1) begin
      $display("FAIL value not sent again after a crossing reset (%0d sends)", sends);
      errors++;
    end

    // status bits
    core_in_reset = 1'b1;
    check_read(12'h008, 32'h0000_0001, "CORE_RESET");
    core_in_reset = 1'b0;
    snap_data  = {16'd7, 32'h0102_0304};
    snap_valid = 1'b1;
    @(negedge hclk);
    snap_valid = 1'b0;
    check_read(12'h008, 32'h0000_0004, "CTU_SEEN");
    check_read(12'h010, 32'h0000_0000, "CTU_BINS before a CTU_NUMBER read");
    check_read(12'h00C, 32'h0000_0007, "CTU_NUMBER");
    check_read(12'h010, 32'h0102_0304, "CTU_BINS copied");

    // a snapshot that lands at the end of a CTU_NUMBER read
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = 12'h00C;
    @(negedge hclk);
    hsel       = 1'b0;
    htrans     = 2'b00;
    snap_data  = {16'd9, 32'h0A0B_0C0D};
    snap_valid = 1'b1;
    value      = hrdata;
    @(negedge hclk);
    snap_valid = 1'b0;
    if (value !== 32'h0000_0007) begin
      $display("FAIL colliding CTU_NUMBER read returned %h", value);
      errors++;
    end
    check_read(12'h010, 32'h0102_0304, "CTU_BINS after the colliding read");
    check_read(12'h00C, 32'h0000_0009, "CTU_NUMBER after the update");
    check_read(12'h010, 32'h0A0B_0C0D, "CTU_BINS after the next read");

    // back-to-back write then read of CONFIG
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = 12'h004;
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = 32'h0000_0011;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    value  = hrdata;
    if (value !== 32'h0000_0011) begin
      $display("FAIL read right after a write returned %h", value);
      errors++;
    end

    // fabric reset clears the snapshot
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    value   = sends;
    @(negedge hclk);
    if (sends != value + 1 || last_send !== 5'b1111_1) begin
      $display("FAIL reset value not sent after a fabric reset");
      errors++;
    end
    check_read(12'h008, 32'h0000_0000, "STATUS after a fabric reset");
    check_read(12'h00C, 32'h0000_0000, "CTU_NUMBER after a fabric reset");
    check_read(12'h004, 32'h0000_00F1, "CONFIG after a fabric reset");

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs with %0d errors", errors);
    end
    $finish;
  end

endmodule
