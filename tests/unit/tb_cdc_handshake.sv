`timescale 1ps / 1ps
module tb_cdc_handshake;

  logic        src_clk = 1'b0;
  logic        dst_clk = 1'b0;
  logic        src_rst_n = 1'b0;
  logic        dst_rst_n = 1'b0;
  logic        src_send;
  logic [15:0] src_data;
  logic        src_idle;
  logic        src_busy;
  logic        src_in_reset;
  logic        dst_valid;
  logic [15:0] dst_data;

  int          src_half = 1250;
  int          dst_half = 625;
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          src_resets = 0;
  int          dst_resets = 0;
  int          send_percent = 50;

  logic [15:0] next_value = 16'd1;
  logic [15:0] last_sent = 16'd0;
  logic [15:0] last_received = 16'd0;
  logic        in_flight = 1'b0;
  logic        clean = 1'b0;

  rbin_cdc_handshake #(
    .WIDTH (16)
  ) dut (
    .src_clk      (src_clk),
    .src_rst_n    (src_rst_n),
    .src_send     (src_send),
    .src_data     (src_data),
    .src_idle     (src_idle),
    .src_busy     (src_busy),
    .src_in_reset (src_in_reset),
    .dst_clk      (dst_clk),
    .dst_rst_n    (dst_rst_n),
    .dst_valid    (dst_valid),
    .dst_data     (dst_data)
  );

  always #(src_half) src_clk = !src_clk;
  always #(dst_half) dst_clk = !dst_clk;


  always @(negedge src_clk) begin
    src_send <= $urandom_range(99) < send_percent;
    src_data <= next_value;
  end

  // source side bookkeeping
  always @(posedge src_clk) begin
    // a value may be dropped only where the source goes through reset
    if (src_in_reset) begin
      clean <= 1'b0;
    end
    if (src_rst_n && src_busy == src_idle) begin
      $display("FAIL busy %b and idle %b out of reset", src_busy, src_idle);
      errors++;
    end
    if (src_send && src_idle) begin
      if (src_in_reset) begin
        $display("FAIL idle while in reset");
        errors++;
      end
      last_sent  <= src_data;
      next_value <= next_value + 16'd1;
      sent       <= sent + 1;
      in_flight  <= 1'b1;
      clean      <= 1'b1;
    end else if (in_flight && src_idle) begin
      in_flight <= 1'b0;
      if (clean && last_received != last_sent) begin
        $display("FAIL value %0d acknowledged but not received (last received %0d)", last_sent, last_received);
        errors++;
      end
    end
  end

  // destination side: every value once, in order, and only values sent
  always @(posedge dst_clk) begin
    if (dst_valid) begin
      if (!dst_rst_n) begin
        $display("FAIL delivery during destination reset");
        errors++;
      end
      if (dst_data <= last_received || dst_data > next_value) begin
        $display("FAIL received %0d after %0d, next to send %0d", dst_data, last_received, next_value);
        errors++;
      end
      last_received <= dst_data;
      received      <= received + 1;
    end
  end

  task automatic reset_source(int cycles);
    @(negedge src_clk);
    src_rst_n <= 1'b0;
    repeat (cycles) @(negedge src_clk);
    src_rst_n <= 1'b1;
    src_resets++;
  endtask

  task automatic reset_destination(int cycles);
    @(negedge dst_clk);
    dst_rst_n <= 1'b0;
    repeat (cycles) @(negedge dst_clk);
    dst_rst_n <= 1'b1;
    dst_resets++;
  endtask

  // after any reset the crossing must come back and carry values again
  task automatic expect_recovery();
    int waited;
    int received_before;
    waited = 0;
    while (!src_idle && waited < 200) begin
      @(posedge src_clk);
      waited++;
    end
    if (!src_idle) begin
      $display("FAIL crossing did not return to idle");
      errors++;
    end
    received_before = received;
    repeat (60) @(posedge src_clk);
    if (send_percent != 0 && received == received_before) begin
      $display("FAIL nothing received after the reset");
      errors++;
    end
  endtask

  task automatic phase(int src_period, int dst_period, int rounds);
    src_half = src_period / 2;
    dst_half = dst_period / 2;
    repeat (rounds) begin
      int kind;
      int wait_cycles;
      wait_cycles = $urandom_range(40, 1);
      repeat (wait_cycles) @(posedge src_clk);
      kind = $urandom_range(8);
      case (kind)
        0, 1: reset_source($urandom_range(3, 1));
        2, 3: reset_destination($urandom_range(3, 1));
        4: reset_source($urandom_range(40, 4));
        6: begin
          reset_source($urandom_range(2, 1));
          repeat ($urandom_range(6)) @(posedge src_clk);
          reset_source($urandom_range(2, 1));
        end
        7: begin
          reset_destination($urandom_range(2, 1));
          repeat ($urandom_range(6)) @(posedge dst_clk);
          reset_destination($urandom_range(2, 1));
        end
        8: begin
          reset_destination($urandom_range(2, 1));
          repeat ($urandom_range(6)) @(posedge src_clk);
          reset_source($urandom_range(2, 1));
        end
        default: begin
          fork
            reset_source($urandom_range(6, 1));
            begin
              repeat ($urandom_range(4)) @(posedge dst_clk);
              reset_destination($urandom_range(6, 1));
            end
          join
        end
      endcase
      expect_recovery();
    end
  endtask

  initial begin
    repeat (4) @(posedge src_clk);
    src_rst_n <= 1'b1;
    dst_rst_n <= 1'b1;
    expect_recovery();
    phase(2500, 1250, 300);
    phase(1250, 2500, 300);
    phase(1000, 1030, 300);
    phase(3700, 1100, 300);
    phase(1100, 3700, 300);
    phase(10000, 10000, 100);
    $display("cdc handshake: %0d sent, %0d received, %0d source resets, %0d destination resets",
             sent, received, src_resets, dst_resets);
    if (errors == 0) begin
      $display("PASS tb_cdc_handshake");
    end else begin
      $display("FAIL tb_cdc_handshake with %0d errors", errors);
    end
    $finish;
  end

endmodule
