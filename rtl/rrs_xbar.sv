// ==========================================================================
// rrs_xbar.sv -- request and response crossbar networks
// ==========================================================================

module rrs_xbar (
  input  logic             request_clk,
  input  logic             response_clk,
  input  logic             rst_n,

  // Requests from each partition's xreq_tx
  input  logic [7:0]       xreq_tx_valid,
  output logic [7:0]       xreq_tx_ready,
  input  logic [7:0][63:0] xreq_tx_data,
  input  logic [7:0][33:0] xreq_tx_side,

  // Requests to each partition's xreq_rx
  output logic [7:0]       xreq_rx_valid,
  input  logic [7:0]       xreq_rx_ready,
  output logic [7:0][63:0] xreq_rx_data,
  output logic [7:0][30:0] xreq_rx_side,

  // Responses from each partition's xrsp_tx
  input  logic [7:0]       xrsp_tx_valid,
  output logic [7:0]       xrsp_tx_ready,
  input  logic [7:0][63:0] xrsp_tx_data,
  input  logic [7:0][8:0]  xrsp_tx_side,

  // Responses to each partition's xrsp_rx
  output logic [7:0]       xrsp_rx_valid,
  input  logic [7:0]       xrsp_rx_ready,
  output logic [7:0][63:0] xrsp_rx_data,
  output logic [7:0][5:0]  xrsp_rx_side,

  output logic             request_busy,
  output logic             response_busy
);

  // Request network: lookups and two-beat updates
  rrs_xbar_network #(
    .PORTS      (8),
    .DATA_WIDTH (64),
    .SIDE_WIDTH (34),
    .MULTI_BEAT (1'b1)
  ) u_request (
    .clk       (request_clk),
    .rst_n     (rst_n),
    .in_valid  (xreq_tx_valid),
    .in_ready  (xreq_tx_ready),
    .in_data   (xreq_tx_data),
    .in_side   (xreq_tx_side),
    .out_valid (xreq_rx_valid),
    .out_ready (xreq_rx_ready),
    .out_data  (xreq_rx_data),
    .out_side  (xreq_rx_side),
    .busy      (request_busy)
  );

  // Response network: single-beat lookup responses
  rrs_xbar_network #(
    .PORTS      (8),
    .DATA_WIDTH (64),
    .SIDE_WIDTH (9),
    .MULTI_BEAT (1'b0)
  ) u_response (
    .clk       (response_clk),
    .rst_n     (rst_n),
    .in_valid  (xrsp_tx_valid),
    .in_ready  (xrsp_tx_ready),
    .in_data   (xrsp_tx_data),
    .in_side   (xrsp_tx_side),
    .out_valid (xrsp_rx_valid),
    .out_ready (xrsp_rx_ready),
    .out_data  (xrsp_rx_data),
    .out_side  (xrsp_rx_side),
    .busy      (response_busy)
  );

endmodule
