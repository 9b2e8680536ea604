module rbin_regs (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  // registers are decoded by word, and only CONFIG has writable bits
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cfg_send,
  output logic [4:0]  cfg_data,
  input  logic        cfg_idle,
  input  logic        cfg_busy,
  input  logic        cfg_in_reset,

  input  logic        core_in_reset,
  input  logic        snap_valid,
  input  logic [47:0] snap_data
);

  localparam logic [31:0] ID_VALUE = 32'h5242_0100;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_CTU_NUMBER = 10'h003;
  localparam logic [9:0] ADDR_CTU_BINS   = 10'h004;

  logic        access;
  logic        data_read;
  logic        data_write;
  logic [9:0]  data_addr;

  logic        config_rc_en;
  logic [3:0]  config_engine_mask;
  logic        config_pending;
  logic        config_busy;

  logic        ctu_seen;
  logic [15:0] snap_number;
  logic [31:0] snap_bins;
  logic [31:0] ctu_bins;

  logic [31:0] status;
  logic [31:0] read_data;

  // address phase
  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_read  <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= '0;
    end else begin
      data_read  <= access && !ahb_hwrite;
      data_write <= access && ahb_hwrite && (ahb_hsize == 3'b010);
      if (access) begin
        data_addr <= ahb_haddr[11:2];
      end
    end
  end

  // no wait states and no errors
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_rc_en       <= 1'b1;
      config_engine_mask <= 4'hF;
    end else if (data_write && data_addr == ADDR_CONFIG) begin
      config_rc_en       <= ahb_hwdata[0];
      config_engine_mask <= ahb_hwdata[7:4];
    end
  end

  // the value is sent again whenever the crossing comes out of reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else if (cfg_in_reset || (data_write && data_addr == ADDR_CONFIG)) begin
      config_pending <= 1'b1;
    end else if (cfg_idle) begin
      config_pending <= 1'b0;
    end
  end

  assign cfg_send    = config_pending && cfg_idle;
  assign cfg_data    = {config_engine_mask, config_rc_en};
  assign config_busy = config_pending || cfg_busy;

  // snapshot
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctu_seen    <= 1'b0;
      snap_number <= '0;
      snap_bins   <= '0;
    end else if (snap_valid) begin
      ctu_seen    <= 1'b1;
      snap_number <= snap_data[47:32];
      snap_bins   <= snap_data[31:0];
    end
  end

  // copied at the end of a CTU_NUMBER data phase, so that the number read
  // and the counts copied always belong to the same snapshot
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctu_bins <= '0;
    end else if (data_read && data_addr == ADDR_CTU_NUMBER) begin
      ctu_bins <= snap_bins;
    end
  end

  // read mux
  assign status = {29'd0, ctu_seen, config_busy, core_in_reset};

  always_comb begin
    case (data_addr)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_CONFIG:     read_data = {24'd0, config_engine_mask, 3'd0, config_rc_en};
      ADDR_STATUS:     read_data = status;
      ADDR_CTU_NUMBER: read_data = {16'd0, snap_number};
      ADDR_CTU_BINS:   read_data = ctu_bins;
      default:         read_data = '0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_data : '0;

endmodule
