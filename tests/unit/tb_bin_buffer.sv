module tb_bin_buffer;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_en;
  logic [255:0] wr_data;
  logic         wr_last;
  logic         wr_space;
  logic         avail;
  logic         head_last;
  logic         rd_req;
  logic         rd_grant;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_last;

  int           errors = 0;
  int           written = 0;
  int           granted = 0;
  int           received = 0;
  int           collisions = 0;
  int           full_seen = 0;
  logic [256:0] expected [$];
  logic [256:0] granted_words [$];
  int           grant_cycle [$];
  int           cycle = 0;
  logic         wrote_last_cycle = 1'b0;
  logic         req_pending = 1'b0;
  logic         denied_by_write = 1'b0;
  int           write_percent = 50;
  int           read_percent = 50;

  rbin_bin_buffer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bb_wr_en     (wr_en),
    .bb_wr_data   (wr_data),
    .bb_wr_last   (wr_last),
    .bb_wr_space  (wr_space),
    .bb_avail     (avail),
    .bb_head_last (head_last),
    .bb_rd_req    (rd_req),
    .bb_rd_grant  (rd_grant),
    .bb_rd_valid  (rd_valid),
    .bb_rd_data   (rd_data),
    .bb_rd_last   (rd_last)
  );

  always #5 clk = !clk;

  function automatic logic [255:0] word_of(int n);
    return {8{n[31:0] ^ 32'h9e37_79b9}};
  endfunction

  // writer: never two writes in a row, only with space
  always @(negedge clk) begin
    wr_en   <= 1'b0;
    wr_data <= 'x;
    wr_last <= 1'bx;
    if (rst_n && wr_space && !wrote_last_cycle && $urandom_range(99) < write_percent) begin
      wr_en   <= 1'b1;
      wr_data <= word_of(written);
      wr_last <= ($urandom_range(3) == 0);
    end
  end

  // reader holds its request until granted
  always @(negedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (!req_pending) begin
      rd_req <= $urandom_range(99) < read_percent;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wrote_last_cycle <= wr_en;
    if (rst_n) begin
      req_pending <= rd_req && !rd_grant;
      denied_by_write <= rd_req && avail && wr_en;
      if (denied_by_write && !rd_grant) begin
        $display("FAIL a read that lost to a write was not granted in the next cycle");
        errors++;
      end
      if (rd_grant !== (rd_req && avail && !wr_en)) begin
        $display("FAIL grant %b with req %b avail %b write %b", rd_grant, rd_req, avail, wr_en);
        errors++;
      end
      if (avail !== (expected.size() != 0)) begin
        $display("FAIL avail %b with %0d words stored", avail, expected.size());
        errors++;
      end
      if (wr_space !== (expected.size() < 64)) begin
        $display("FAIL space %b with %0d words stored", wr_space, expected.size());
        errors++;
      end
      if (expected.size() == 64) begin
        full_seen <= full_seen + 1;
      end
      if (rd_grant) begin
        logic [256:0] head;
        head = expected.pop_front();
        if (head_last !== head[256]) begin
          $display("FAIL head_last %b, word says %b", head_last, head[256]);
          errors++;
        end
        granted_words.push_back(head);
        grant_cycle.push_back(cycle);
        granted <= granted + 1;
      end
      if (rd_valid) begin
        logic [256:0] want;
        int           at;
        want = granted_words.pop_front();
        at   = grant_cycle.pop_front();
        if ({rd_last, rd_data} !== want || cycle != at + 2) begin
          $display("FAIL read %h/%b at cycle %0d, expected %h/%b from grant at %0d",
                   rd_data[31:0], rd_last, cycle, want[31:0], want[256], at);
          errors++;
        end
        received <= received + 1;
      end
      if (wr_en) begin
        expected.push_back({wr_last, wr_data});
        written <= written + 1;
        if (rd_req && avail) begin
          collisions <= collisions + 1;
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3000) @(posedge clk);
    // fill up, then drain
    write_percent = 100;
    read_percent  = 0;
    repeat (300) @(posedge clk);
    write_percent = 0;
    read_percent  = 100;
    repeat (300) @(posedge clk);
    write_percent = 50;
    read_percent  = 90;
    repeat (2000) @(posedge clk);
    if (collisions == 0 || full_seen == 0 || received < 500) begin
      $display("FAIL coverage: %0d collisions, %0d cycles full, %0d words read", collisions, full_seen, received);
      errors++;
    end
    $display("bin buffer: %0d words written, %0d read, %0d collisions", written, received, collisions);
    if (errors == 0) begin
      $display("PASS tb_bin_buffer");
    end else begin
      $display("FAIL tb_bin_buffer with %0d errors", errors);
    end
    $finish;
  end

endmodule
