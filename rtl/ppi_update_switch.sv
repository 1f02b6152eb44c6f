// Update switch

module ppi_update_switch
  import ppi_pkg::*;
(
  // clock and reset
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // update lanes from the walker
  input  logic [1:0]                          lane_valid,
  input  logic [1:0][1:0]                     lane_partition,
  input  logic [1:0][TAG_BITS-1:0]            lane_tag,
  input  logic [1:0][3:0]                     lane_nibble,
  input  logic [1:0][PIXEL_BITS-1:0]          lane_value,
  output logic [1:0]                          lane_ready,

  // update ports of the partitions
  output logic [BANKS-1:0]                    upd_valid,
  output logic [BANKS-1:0][TAG_BITS-1:0]      upd_word,
  output logic [BANKS-1:0][3:0]               upd_nibble,
  output logic [BANKS-1:0][PIXEL_BITS-1:0]    upd_value,
  input  logic [BANKS-1:0]                    upd_credit,
  output logic [BANKS-1:0]                    upd_valid_next,

  // drained state to sweep control
  output logic                                switch_empty
);

  localparam int ENTRY_BITS = TAG_BITS + 4 + PIXEL_BITS;
  localparam int CREDIT_BITS = $clog2(UPDATE_CREDITS + 1);

  logic [1:0][ENTRY_BITS-1:0] lane_entry;
  logic [BANKS-1:0][1:0]      room;
  logic [BANKS-1:0]           partition_empty;
  logic                       lanes_share;

  assign lane_entry[0] = {lane_tag[0], lane_nibble[0], lane_value[0]};
  assign lane_entry[1] = {lane_tag[1], lane_nibble[1], lane_value[1]};

  // Lane 1 gets a place beside lane 0 only if the queue has room for both, so lane 0 goes first on a conflict.
  assign lanes_share = lane_valid[0] && (lane_partition[0] == lane_partition[1]);
  assign lane_ready[0] = (room[lane_partition[0]] != 2'd0);
  assign lane_ready[1] = lanes_share ? (room[lane_partition[1]] == 2'd2) : (room[lane_partition[1]] != 2'd0);

  for (genvar p = 0; p < BANKS; p++) begin : g_partition
    logic [ENTRY_BITS-1:0] head;
    logic [ENTRY_BITS-1:0] tail;
    logic [1:0]            count;
    logic [1:0]            count_next;
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic [1:0]            free;
    logic                  credit_returned;
    logic                  send;
    logic                  push_first;
    logic                  push_second;
    logic                  valid;
    logic [ENTRY_BITS-1:0] entry;

    // send the head wherever a credit is left
    assign send = (count != 2'd0) && (credits != '0);
    assign count_next = count - 2'(send) + 2'(push_first) + 2'(push_second);
    assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_returned);

    // Register the room a cycle ahead, counting the entry that the next cycle sends, so lane_ready is a mux of registers.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        free <= 2'd2;
      end else begin
        free <= 2'd2 - count_next + 2'((count_next != 2'd0) && (credits_next != '0));
      end
    end

    assign room[p] = free;
    assign push_first = lane_valid[0] && lane_ready[0] && (lane_partition[0] == 2'(p));
    assign push_second = lane_valid[1] && lane_ready[1] && (lane_partition[1] == 2'(p));

    // shift out the head and append the lanes in order
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if ((count - 2'(send)) == 2'd0) begin
        if (push_first || push_second) begin
          head <= push_first ? lane_entry[0] : lane_entry[1];
        end
        if (push_first && push_second) begin
          tail <= lane_entry[1];
        end
      end else begin
        if (send) begin
          head <= tail;
        end
        if (push_first || push_second) begin
          tail <= push_first ? lane_entry[0] : lane_entry[1];
        end
      end
    end

    // count credits against the partition FIFO
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        credit_returned <= 1'b0;
        credits <= CREDIT_BITS'(UPDATE_CREDITS);
      end else begin
        credit_returned <= upd_credit[p];
        credits <= credits_next;
      end
    end

    // register the partition port
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= send;
      end
    end

    always_ff @(posedge core_clk) begin
      if (send) begin
        entry <= head;
      end
    end

    assign upd_valid[p] = valid;
    assign upd_valid_next[p] = send;
    assign {upd_word[p], upd_nibble[p], upd_value[p]} = entry;
    assign partition_empty[p] = !valid && (count == 2'd0) && (credits == CREDIT_BITS'(UPDATE_CREDITS));
  end

  // report drained when nothing is queued, in flight or owed
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      switch_empty <= 1'b0;
    end else begin
      switch_empty <= (lane_valid == '0) && (partition_empty == '1);
    end
  end

endmodule
