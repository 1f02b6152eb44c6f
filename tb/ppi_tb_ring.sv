// Register ring master for the testbench

module ppi_tb_ring
  import ppi_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_rx_valid,
  output logic [7:0] ring_rx_data,
  input  logic       ring_tx_valid,
  input  logic [7:0] ring_tx_data
);

  localparam int RESPONSE_START = 12;
  localparam int RESPONSE_TIMEOUT = 200;

  int errors;
  int responses;
  int forwarded_bytes;
  bit waiting;
  longint edges;
  longint request_edge;
  longint response_edge;
  logic [7:0] response [0:RING_FRAME_BYTES-1];

  // receive side of the node, as sampled at the last rising edge
  logic sampled_valid;
  logic [7:0] sampled_data;
  int rx_index;
  bit rx_forward;

  // transmit side of the node
  int tx_index;
  longint tx_start_edge;
  logic [7:0] tx_frame [0:RING_FRAME_BYTES-1];

  // the node's output is not judged while quiet, as in shift mode
  bit quiet = 1'b0;

  initial begin
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'd0;
    errors = 0;
    responses = 0;
    forwarded_bytes = 0;
    waiting = 1'b0;
    edges = 0;
    request_edge = 0;
    response_edge = 0;
    sampled_valid = 1'b0;
    sampled_data = 8'd0;
    rx_index = 0;
    rx_forward = 1'b0;
    tx_index = 0;
    tx_start_edge = 0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f us: ring: %s", $realtime / 1000.0, text);
  endfunction

  // Sample the bytes the node takes; the bench drives them at falling edges
  always @(posedge ring_clk) begin
    edges++;
    sampled_valid = ring_rx_valid && ring_rst_n;
    sampled_data = ring_rx_data;
  end

  // Check the node's output half a cycle after each rising edge
  always @(negedge ring_clk) begin
    if (quiet) begin
      rx_index = 0;
      tx_index = 0;
      sampled_valid = 1'b0;
    end else if (!ring_rst_n) begin
      if (ring_tx_valid)
        report("ring_tx_valid high while ring_rst_n is asserted");
      rx_index = 0;
      tx_index = 0;
      sampled_valid = 1'b0;
    end else begin

      // a byte for another node leaves one cycle after it came in
      if (sampled_valid && rx_forward_byte()) begin
        if (!ring_tx_valid || ring_tx_data !== sampled_data)
          report($sformatf("byte %02h not forwarded (tx valid %b data %02h)", sampled_data, ring_tx_valid,
                           ring_tx_data));
        else
          forwarded_bytes++;
      end else if (ring_tx_valid) begin
        take_response_byte();
      end else if (tx_index != 0) begin
        report($sformatf("response frame broken after %0d bytes", tx_index));
        tx_index = 0;
      end
      if (!sampled_valid)
        rx_index = 0;
    end
  end

  // Follow the framing of the incoming bytes, and tell whether this one is forwarded
  function automatic bit rx_forward_byte();
    if (rx_index == 0)
      rx_forward = sampled_data != RING_NODE;
    rx_index = (rx_index + 1) % RING_FRAME_BYTES;
    return rx_forward;
  endfunction

  function automatic void take_response_byte();
    if (tx_index == 0) begin
      tx_start_edge = edges;
      if (ring_tx_data !== (RING_NODE | RING_RESPONSE)) begin
        report($sformatf("unexpected byte %02h from the node", ring_tx_data));
        return;
      end
    end
    tx_frame[tx_index] = ring_tx_data;
    if (tx_index < RING_FRAME_BYTES - 1) begin
      tx_index++;
      return;
    end
    tx_index = 0;
    if (!waiting)
      report($sformatf("response %02h %02h with no request outstanding", tx_frame[1], tx_frame[2]));
    for (int i = 0; i < RING_FRAME_BYTES; i++)
      response[i] = tx_frame[i];
    response_edge = tx_start_edge;
    responses++;
  endfunction

  // Drive one frame at falling edges; at_once starts at the current falling edge
  task automatic send_frame(input logic [8*RING_FRAME_BYTES-1:0] frame, input bit at_once = 1'b0);
    if (!at_once)
      @(negedge ring_clk);
    for (int i = 0; i < RING_FRAME_BYTES; i++) begin
      ring_rx_valid = 1'b1;
      ring_rx_data = frame[8*(RING_FRAME_BYTES-1-i) +: 8];
      @(negedge ring_clk);
    end
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'd0;
  endtask

  // Send a request to the node and wait for its response
  task automatic access(input bit write, input logic [6:0] register, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value, input bit at_once = 1'b0);
    int previous_count;
    int waited;
    previous_count = responses;
    waiting = 1'b1;
    send_frame({RING_NODE, write, register, RING_STATUS_REQUEST, data}, at_once);
    request_edge = edges;
    waited = 0;
    while (responses == previous_count && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    waiting = 1'b0;
    if (responses == previous_count) begin
      report($sformatf("no response to register %02h", register));
      status = 8'hFF;
      value = 32'd0;
    end else begin
      if (response_edge - request_edge > RESPONSE_START)
        report($sformatf("response to register %02h starts %0d cycles after the request", register,
                         response_edge - request_edge));
      if (response[1] !== {write, register})
        report($sformatf("response byte 1 is %02h, request had %02h", response[1], {write, register}));
      status = response[2];
      value = {response[3], response[4], response[5], response[6]};
    end
  endtask

  // Send a frame for another node and check that it passes through unchanged
  task automatic pass_through(input logic [7:0] node, input logic [31:0] data);
    int previous_count;
    previous_count = forwarded_bytes;
    send_frame({node, 8'h81, RING_STATUS_REQUEST, data});
    repeat (2)
      @(negedge ring_clk);
    if (forwarded_bytes != previous_count + RING_FRAME_BYTES)
      report($sformatf("frame for node %02h: %0d of 7 bytes forwarded", node, forwarded_bytes - previous_count));
  endtask

endmodule
