// Pixel FIFO between core_clk and pix_clk

module ppi_readout_fifo
  import ppi_pkg::*;
#(
  parameter int WIDTH = 18,
  parameter int DEPTH_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_free_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_restart,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_restart
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int POINTER_BITS = DEPTH_BITS + 1;

  // in-reset flags, held for eight cycles after release
  logic       write_in_reset;
  logic [2:0] write_warmup;
  logic       read_in_reset;
  logic [2:0] read_warmup;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_warmup <= 3'd0;
      write_in_reset <= 1'b1;
    end else if (write_in_reset) begin
      write_warmup <= write_warmup + 3'd1;
      if (write_warmup == 3'd7) begin
        write_in_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_warmup <= 3'd0;
      read_in_reset <= 1'b1;
    end else if (read_in_reset) begin
      read_warmup <= read_warmup + 3'd1;
      if (read_warmup == 3'd7) begin
        read_in_reset <= 1'b0;
      end
    end
  end

  // pass each flag to the other side
  // The write side's stages run on its free clock, so that a pix reset or a freed word is seen while the gated
  // write clock is stopped and can open it again.
  logic read_reset_seen;
  logic write_reset_seen;

  ppi_sync #(.STAGES(2)) u_read_reset_sync (
    .clk   (write_free_clk),
    .rst_n (write_rst_n),
    .d     (read_in_reset),
    .q     (read_reset_seen)
  );

  ppi_sync #(.STAGES(2)) u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_in_reset),
    .q     (write_reset_seen)
  );

  // Pointers take two stages more than the flags, so a reset of either side blocks them first.
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] write_gray_seen;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    ppi_sync #(.STAGES(4)) u_read_pointer_sync (
      .clk   (write_free_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );

    ppi_sync #(.STAGES(4)) u_write_pointer_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  // write side
  logic                    write_hold;
  logic                    full;
  logic                    write_take;
  logic [POINTER_BITS-1:0] write_next;
  logic [WIDTH-1:0]        storage [DEPTH];

  assign write_hold = write_in_reset | read_reset_seen;
  assign full = (write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]});

  // discard writes while the link is down
  assign write_ready = write_hold | ~full;
  assign write_restart = write_hold;
  assign write_take = write_valid & ~write_hold & ~full;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      storage[write_binary[DEPTH_BITS-1:0]] <= write_data;
    end
  end

  // read side
  logic                    read_hold;
  logic                    empty;
  logic [POINTER_BITS-1:0] read_next;

  assign read_hold = read_in_reset | write_reset_seen;
  assign empty = (read_gray == write_gray_seen);
  assign read_valid = ~read_hold & ~empty;
  assign read_data = storage[read_binary[DEPTH_BITS-1:0]];
  assign read_restart = read_hold;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_hold) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid & read_ready) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
