module rbin_engine_packer
  import rbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_count,
  input  logic [31:0]  in_rec0,
  input  logic [31:0]  in_rec1,
  input  logic         in_trail,
  input  logic         in_ctu_end,
  input  logic [5:0]   in_ctx_bins,
  input  logic [5:0]   in_byp_bins,
  output logic         go,

  output logic         bb_wr_en,
  output logic [255:0] bb_wr_data,
  output logic         bb_wr_last,
  input  logic         bb_wr_space
);

  logic [7:0][31:0] word;
  logic [3:0]       fill;
  logic             full;
  logic             last;
  logic             wrote;
  logic             spill;
  logic [31:0]      spill_rec;
  logic [10:0]      ctx_count;
  logic [15:0]      byp_count;

  logic             write;
  logic             take;
  logic [3:0]       base;
  logic [3:0]       fill_next;
  logic [31:0]      trail_rec;

  // a full word leaves when the bin buffer has room, never in two cycles running
  assign write = full && bb_wr_space && !wrote && rst_n;
  assign go = !full || write;
  assign take = go && in_valid;
  assign base = write ? {3'd0, spill} : fill;
  assign fill_next = base + 4'(in_count);
  assign trail_rec = {REC_TRAIL, in_ctu_end, ctx_count, byp_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      full <= 1'b0;
      last <= 1'b0;
      wrote <= 1'b0;
      spill <= 1'b0;
      ctx_count <= '0;
      byp_count <= '0;
    end else begin
      wrote <= write;
      if (take) begin
        fill <= fill_next;
        full <= in_trail || fill_next >= 4'd8;
        last <= in_trail;
        spill <= fill_next == 4'd9;
        if (in_trail) begin
          ctx_count <= '0;
          byp_count <= '0;
        end else begin
          ctx_count <= ctx_count + 11'(in_ctx_bins);
          byp_count <= byp_count + 16'(in_byp_bins);
        end
      end else if (write) begin
        fill <= base;
        full <= 1'b0;
        last <= 1'b0;
        spill <= 1'b0;
      end
    end
  end

  // the second of two records arriving for the last free slot opens the next word
  always_ff @(posedge clk) begin
    if (take && fill_next == 4'd9)
      spill_rec <= in_rec1;
  end

  // slot selects are formed from registers first, so that the bin buffer's space flag arrives last
  logic [7:0] at_fill;
  logic [7:0] at_restart;
  logic [7:0] put0;
  logic [7:0] put1;
  logic [7:0] put_trail;
  logic [7:0] slot_load;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      at_fill[s] = !full && fill == 4'(s);
      at_restart[s] = full && (spill ? s == 1 : s == 0);
    end
    for (int s = 0; s < 8; s++) begin
      put0[s] = in_valid && in_count != 2'd0 && (at_fill[s] || (write && at_restart[s]));
      put1[s] = in_valid && in_count == 2'd2 && s > 0 && (at_fill[s-1] || (write && at_restart[s-1]));
      put_trail[s] = in_valid && in_trail && s == 7 && go;
      slot_load[s] = put0[s] || put1[s] || put_trail[s] || write;
    end
  end

  // slots not refilled in the cycle of a write become NULL
  for (genvar s = 0; s < 8; s++) begin : gen_slot
    logic gclk_slot;

    rbin_clock_gate u_gate_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (slot_load[s]),
      .scan_en (scan_en),
      .gclk    (gclk_slot)
    );

    logic [31:0] slot;

    always_ff @(posedge gclk_slot) begin
      if (s == 0 && write && spill)
        slot <= spill_rec;
      else if (put0[s])
        slot <= in_rec0;
      else if (put1[s])
        slot <= in_rec1;
      else if (put_trail[s])
        slot <= trail_rec;
      else
        slot <= 32'd0;
    end

    assign word[s] = slot;
  end

  assign bb_wr_en = write;
  assign bb_wr_data = word;
  assign bb_wr_last = last;

endmodule
