module rbin_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  output logic             src_busy,
  output logic             src_in_reset,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // A reset on either side reaches the other as a four-phase request, and
  // each half holds from its own request until the peer drops its
  // acknowledge. Either toggle is cleared only while the peer is known to be
  // holding, so that the peer never takes the cleared value for an event.

  logic             src_request;
  logic             src_release;
  logic             src_sees_dst_request;
  logic             src_sees_dst_ack;
  logic             src_hold;
  logic             src_clear;
  logic             src_toggle;
  logic             src_toggle_ack;
  logic [WIDTH-1:0] src_data_q;

  logic             dst_request;
  logic             dst_release;
  logic             dst_sees_src_request;
  logic             dst_sees_src_ack;
  logic             dst_hold;
  logic             dst_clear;
  logic             dst_toggle;
  logic             dst_toggle_in;

  // source reset link
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_request <= 1'b1;
      src_release <= 1'b0;
    end else if (src_request && src_sees_dst_ack) begin
      src_request <= 1'b0;
      src_release <= 1'b1;
    end else if (src_release && !src_sees_dst_ack) begin
      src_release <= 1'b0;
    end
  end

  rbin_cdc_sync u_dst_request_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_request),
    .q     (src_sees_dst_request)
  );

  rbin_cdc_sync u_dst_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_sees_src_request),
    .q     (src_sees_dst_ack)
  );

  assign src_hold     = !src_rst_n || src_request || src_release || src_sees_dst_request;
  assign src_clear    = (src_request && src_sees_dst_ack) || src_sees_dst_request;
  assign src_idle     = !src_hold && (src_toggle == src_toggle_ack);
  assign src_in_reset = src_hold;

  // from flops only, for status reads
  assign src_busy = src_request || src_release || src_sees_dst_request || (src_toggle != src_toggle_ack);

  // source toggle and held data
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      src_toggle <= 1'b0;
    end else if (src_send && src_idle) begin
      src_toggle <= !src_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_send && src_idle) begin
      src_data_q <= src_data;
    end
  end

  rbin_cdc_sync u_toggle_ack_sync (
    .clk   (src_clk),
    .rst_n (!src_hold),
    .d     (dst_toggle),
    .q     (src_toggle_ack)
  );

  // destination reset link
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_request <= 1'b1;
      dst_release <= 1'b0;
    end else if (dst_request && dst_sees_src_ack) begin
      dst_request <= 1'b0;
      dst_release <= 1'b1;
    end else if (dst_release && !dst_sees_src_ack) begin
      dst_release <= 1'b0;
    end
  end

  rbin_cdc_sync u_src_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (dst_sees_src_request)
  );

  rbin_cdc_sync u_src_ack_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_sees_dst_request),
    .q     (dst_sees_src_ack)
  );

  assign dst_hold  = !dst_rst_n || dst_request || dst_release || dst_sees_src_request;
  assign dst_clear = (dst_request && dst_sees_src_ack) || dst_sees_src_request;

  // destination toggle
  rbin_cdc_sync u_toggle_sync (
    .clk   (dst_clk),
    .rst_n (!dst_hold),
    .d     (src_toggle),
    .q     (dst_toggle_in)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      dst_toggle <= 1'b0;
    end else if (!dst_hold) begin
      dst_toggle <= dst_toggle_in;
    end
  end

  assign dst_valid = !dst_hold && (dst_toggle_in != dst_toggle);
  assign dst_data  = src_data_q;

endmodule
