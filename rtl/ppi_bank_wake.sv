// Partition and readout clock enables

module ppi_bank_wake
  import ppi_pkg::*;
(
  // free core root clock and reset
  input  logic             core_clk,
  input  logic             core_rst_n,

  // update ports
  input  logic [BANKS-1:0] upd_valid,
  input  logic [BANKS-1:0] upd_valid_next,
  input  logic [BANKS-1:0] upd_credit,

  // sweep ports
  input  logic [BANKS-1:0] swp_valid,
  input  logic [BANKS-1:0] swp_valid_next,
  input  logic [BANKS-1:0] swp_credit,

  // read ports
  input  logic [BANKS-1:0] rd_valid,
  input  logic [BANKS-1:0] rd_valid_next,
  input  logic [BANKS-1:0] rd_credit,
  input  logic [BANKS-1:0] rd_resp_valid,
  input  logic [BANKS-1:0] bank_idle,

  // readout core side
  input  logic             readout_activity,

  // gate enables
  output logic [BANKS-1:0] bank_clock_enable,
  output logic             readout_clock_enable
);

  localparam int UPDATE_BITS = $clog2(UPDATE_CREDITS + 1);
  localparam int PORT_BITS = $clog2(PORT_CREDITS + 1);
  localparam int TAIL_BITS = 3;
  localparam logic [TAIL_BITS-1:0] TAIL_CYCLES = 3'd4;

  logic [BANKS-1:0][UPDATE_BITS-1:0] update_owed;
  logic [BANKS-1:0][PORT_BITS-1:0]   sweep_owed;
  logic [BANKS-1:0][PORT_BITS-1:0]   read_owed;
  logic [BANKS-1:0][PORT_BITS-1:0]   response_owed;
  logic [BANKS-1:0]                  bank_activity;
  logic [BANKS-1:0][TAIL_BITS-1:0]   bank_tail;
  logic [BANKS-1:0]                  reads_pending;
  logic                              readout_busy;
  logic [TAIL_BITS-1:0]              readout_tail;

  // count credits and responses owed by each partition
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_owed <= '0;
      sweep_owed <= '0;
      read_owed <= '0;
      response_owed <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        update_owed[b] <= update_owed[b] + UPDATE_BITS'(upd_valid[b]) - UPDATE_BITS'(upd_credit[b]);
        sweep_owed[b] <= sweep_owed[b] + PORT_BITS'(swp_valid[b]) - PORT_BITS'(swp_credit[b]);
        read_owed[b] <= read_owed[b] + PORT_BITS'(rd_valid[b]) - PORT_BITS'(rd_credit[b]);
        response_owed[b] <= response_owed[b] + PORT_BITS'(rd_valid[b]) - PORT_BITS'(rd_resp_valid[b]);
      end
    end
  end

  // collect the partition terms
  // The next-state terms give the edge that captures a valid in the partition's input register, one cycle after
  // the enable register has seen it coming.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_activity[b] = upd_valid[b] | upd_valid_next[b] | swp_valid[b] | swp_valid_next[b] |
                         rd_valid[b] | rd_valid_next[b] |
                         (update_owed[b] != '0) | (sweep_owed[b] != '0) | (read_owed[b] != '0) |
                         (response_owed[b] != '0) | ~bank_idle[b];
      reads_pending[b] = rd_valid[b] | (response_owed[b] != '0);
    end
  end

  assign readout_busy = readout_activity | (|reads_pending);

  // register the enables with a tail of four cycles
  // The core reset sets each enable, so that every register below a gate sees edges while its reset is held.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_clock_enable <= '1;
      bank_tail <= {BANKS{TAIL_CYCLES}};
      readout_clock_enable <= 1'b1;
      readout_tail <= TAIL_CYCLES;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_clock_enable[b] <= bank_activity[b] | (bank_tail[b] != '0);
        if (bank_activity[b]) begin
          bank_tail[b] <= TAIL_CYCLES;
        end else if (bank_tail[b] != '0) begin
          bank_tail[b] <= bank_tail[b] - 1'b1;
        end
      end
      readout_clock_enable <= readout_busy | (readout_tail != '0);
      if (readout_busy) begin
        readout_tail <= TAIL_CYCLES;
      end else if (readout_tail != '0) begin
        readout_tail <= readout_tail - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // check the counts against the port protocol
  // The checks start after the first core reset, since no register holds a defined value before it.
  bit reset_seen = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n && reset_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!upd_credit[b] || (update_owed[b] != '0))
          else $error("partition wake: update credit from partition %0d with none owed", b);
        assert (!swp_credit[b] || (sweep_owed[b] != '0))
          else $error("partition wake: sweep credit from partition %0d with none owed", b);
        assert (!rd_credit[b] || (read_owed[b] != '0))
          else $error("partition wake: read credit from partition %0d with none owed", b);
        assert (!rd_resp_valid[b] || (response_owed[b] != '0))
          else $error("partition wake: read response from partition %0d with none owed", b);
      end
    end
  end
`endif

endmodule
