module rbin_coeff_buffer
  import rbin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic [7:0]              cb_space,
  output logic                    cb_release,
  output logic [WORK_W-1:0]       cb_release_work,
  input  logic                    cb_hdr_en,
  input  tu_header_t              cb_hdr,
  input  logic                    cb_wr_en,
  input  logic [COEFF_ADDR_W-1:0] cb_wr_addr,
  input  logic [COEFF_DATA_W-1:0] cb_wr_data,
  input  logic                    cb_commit,
  input  logic [WORK_W-1:0]       cb_work,

  output logic                    tu_valid,
  output tu_header_t              tu_hdr,
  output logic [5:0]              tu_base,
  output logic [63:0]             tu_cg_nz,
  input  logic                    rd_en,
  input  logic [COEFF_ADDR_W-1:0] rd_addr,
  output logic                    rd_grant,
  output logic [COEFF_DATA_W-1:0] rd_data,
  input  logic                    tu_release
);

  localparam int COUNT_W = $clog2(COEFF_QUEUE_DEPTH + 1);

  // fill side
  logic                         fill_sel;
  logic [6:0]                   fill_ptr;
  logic [6:0]                   fill_ptr_next;
  logic                         writing;
  logic                         writing_next;
  logic                         write_sel;
  logic [5:0]                   write_base;
  logic [1:0]                   write_shift;
  tu_header_t                   write_hdr;

  logic [6:0]                   aligned_base [7];
  logic [6:0]                   aligned_end [7];
  logic [2:0]                   new_size;
  logic [1:0]                   new_shift;
  logic [6:0]                   new_base;
  logic [6:0]                   new_end;
  logic                         new_sel;

  logic                         cur_sel;
  logic [5:0]                   cur_base;
  logic [1:0]                   cur_shift;
  logic [4:0]                   cur_row;
  logic [2:0]                   cur_column;
  logic [7:0]                   cur_addr;
  logic [5:0]                   cur_group;

  // queue of written TUs
  coeff_entry_t                 head;
  coeff_entry_t                 push_entry;
  logic                         push;
  logic [COUNT_W-1:0]           count;
  logic                         front_in_fill;
  logic                         swap;

  logic [1:0][63:0]             cg_flags;
  logic                         read_sel_q;
  logic [1:0]                   ram_write;
  logic [1:0]                   ram_read;
  logic [1:0]                   ram_ce;
  logic [1:0][COEFF_ADDR_W-1:0] ram_addr;
  logic [1:0][COEFF_DATA_W-1:0] ram_rdata;

  // placement of a starting TU, aligned to its own size in coefficient groups;
  // every size's place is formed from the registered pointer, ahead of the header
  always_comb begin
    for (int size = 0; size < 7; size++) begin
      aligned_base[size] = (fill_ptr + 7'((1 << size) - 1)) & ~7'((1 << size) - 1);
      aligned_end[size]  = aligned_base[size] + 7'(1 << size);
    end
  end

  assign new_shift = grid_log2(cb_hdr.log2zw);
  assign new_size  = {1'b0, new_shift} + {1'b0, grid_log2(cb_hdr.log2zh)};
  assign new_sel   = swap ? !fill_sel : fill_sel;
  assign new_base  = swap ? 7'd0 : aligned_base[new_size];
  assign new_end   = swap ? 7'(1 << new_size) : aligned_end[new_size];

  // the buffers swap once the front TU lies in the filling buffer, at a TU
  // boundary of the fill side
  always_comb begin
    if (count != '0) begin
      front_in_fill = !head.hdr.empty && head.sel == fill_sel;
    end else begin
      front_in_fill = cb_commit && writing;
    end
  end

  assign swap = front_in_fill && (!writing || cb_commit);

  // fill side state
  always_comb begin
    fill_ptr_next = fill_ptr;
    writing_next  = writing;
    if (swap) begin
      fill_ptr_next = '0;
    end
    if (cb_hdr_en && !cb_hdr.empty) begin
      fill_ptr_next = new_end;
      writing_next  = 1'b1;
    end else if (cb_commit) begin
      writing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      fill_ptr <= '0;
      writing  <= 1'b0;
    end else begin
      fill_ptr <= fill_ptr_next;
      writing  <= writing_next;
      if (swap) begin
        fill_sel <= !fill_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cb_hdr_en) begin
      write_hdr   <= cb_hdr;
      write_sel   <= new_sel;
      write_base  <= new_base[5:0];
      write_shift <= new_shift;
    end
  end

  // write address, rows of the coded region one after another
  assign cur_sel    = cb_hdr_en ? new_sel : write_sel;
  assign cur_base   = cb_hdr_en ? new_base[5:0] : write_base;
  assign cur_shift  = cb_hdr_en ? new_shift : write_shift;
  assign cur_row    = cb_wr_addr[7:3];
  assign cur_column = cb_wr_addr[2:0];
  assign cur_addr   = {cur_base, 2'b00} | 8'({cur_row, 3'b000} >> (2'd3 - cur_shift)) | {5'd0, cur_column};
  assign cur_group  = cur_base | 6'({cur_row[4:2], 3'b000} >> (2'd3 - cur_shift)) | {3'd0, cur_column};

  // nonzero flags, one per coefficient group of each buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cg_flags <= '0;
    end else begin
      if (swap) begin
        cg_flags[!fill_sel] <= '0;
      end
      if (cb_wr_en && cb_wr_data != '0) begin
        cg_flags[cur_sel][cur_group] <= 1'b1;
      end
    end
  end

  // queue
  assign push = cb_commit;

  always_comb begin
    push_entry.hdr  = cb_hdr_en ? cb_hdr : write_hdr;
    push_entry.sel  = cur_sel;
    push_entry.base = cur_base;
    push_entry.work = push_entry.hdr.empty ? '0 : cb_work;
  end

  rbin_engine_fifo #(
    .WIDTH ($bits(coeff_entry_t)),
    .DEPTH (COEFF_QUEUE_DEPTH),
    .GATED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_entry),
    .pop       (tu_release),
    .head      (head),
    .count     (count)
  );

  // room for the next TU, by its size in coefficient groups; bit 7 is an
  // empty TU, which needs a queue entry only. A starting TU clears every bit
  // for a cycle, so that the bits can follow the registered state, because a
  // start is the only event that takes room away.
  logic entry_free;

  assign entry_free = {1'b0, count} + COUNT_W'(writing) < (COUNT_W + 1)'(COEFF_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_space        <= '0;
      cb_release      <= 1'b0;
      cb_release_work <= '0;
    end else begin
      for (int size = 0; size < 7; size++) begin
        cb_space[size] <= !cb_hdr_en && entry_free && fill_ptr <= 7'(64 - (1 << size));
      end
      cb_space[7]     <= !cb_hdr_en && entry_free;
      cb_release      <= tu_release;
      cb_release_work <= head.work;
    end
  end

  // macros, a write wins over a read
  for (genvar b = 0; b < 2; b++) begin : gen_port
    assign ram_write[b] = cb_wr_en && cur_sel == b[0];
    assign ram_read[b]  = rd_en && rd_grant && head.sel == b[0] && !ram_write[b];
    assign ram_ce[b]    = ram_write[b] || ram_read[b];
    assign ram_addr[b]  = ram_write[b] ? cur_addr : rd_addr;
  end

  rbin_sram_256x64 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_write[0]),
    .addr  (ram_addr[0]),
    .wdata (cb_wr_data),
    .rdata (ram_rdata[0])
  );

  rbin_sram_256x64 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_write[1]),
    .addr  (ram_addr[1]),
    .wdata (cb_wr_data),
    .rdata (ram_rdata[1])
  );

  // queued TUs in the read buffer, a prefix of the queue; the front TU lies in
  // the filling buffer once there are none. Kept as a register so that the
  // grant does not wait on the queue's head.
  logic [COUNT_W-1:0] read_count;
  logic [COUNT_W-1:0] read_count_next;
  logic [COUNT_W-1:0] count_next;
  logic               head_in_fill;

  assign count_next = count + COUNT_W'(push) - COUNT_W'(tu_release);

  always_comb begin
    if (swap) begin
      read_count_next = count - COUNT_W'(tu_release) + COUNT_W'(push && push_entry.sel == fill_sel);
    end else if (tu_release && read_count != '0) begin
      read_count_next = read_count - 1'b1;
    end else begin
      read_count_next = read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count   <= '0;
      head_in_fill <= 1'b0;
    end else begin
      read_count   <= read_count_next;
      head_in_fill <= read_count_next == '0 && count_next != '0;
    end
  end

  // a read is refused while a beat after the first is written into the front
  // TU's macro; a start swaps away from a front TU in the filling buffer
  assign rd_grant = !(cb_wr_en && !cb_hdr_en && head_in_fill);

  // engine side; every queued TU is complete, also one in the filling buffer
  assign tu_valid = count != '0;
  assign tu_hdr   = head.hdr;
  assign tu_base  = head.base;
  assign tu_cg_nz = cg_flags[head.sel];

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_sel_q <= head.sel;
    end
  end

  assign rd_data = ram_rdata[read_sel_q];

endmodule
