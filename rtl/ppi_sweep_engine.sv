// Sweep engine for one partition

module ppi_sweep_engine
  import ppi_pkg::*;
#(
  parameter int PARTITION = 0
) (
  // clock and reset
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // jobs from sweep control
  input  logic                    decay_start,
  input  logic [3:0]              decay_step,
  input  logic                    decay_hold,
  input  logic                    clear_start,
  input  logic                    clear_full,
  input  logic [IMAGE_BITS-1:0]   column_first,
  input  logic [IMAGE_BITS-1:0]   column_count,
  input  logic [IMAGE_BITS-1:0]   row_first,
  input  logic [IMAGE_BITS-1:0]   row_count,

  // progress
  output logic                    decay_running,
  output logic                    clear_running,
  output logic                    credits_home,

  // sweep port of the partition
  output logic                    swp_valid,
  output logic [1:0]              swp_op,
  output logic [TAG_BITS-1:0]     swp_word,
  output logic [15:0]             swp_arg,
  input  logic                    swp_credit,
  output logic                    swp_valid_next
);

  localparam logic COLUMN_PHASE = 1'(PARTITION % 2);
  localparam logic ROW_PHASE = 1'(PARTITION / 2);
  localparam logic [15:0] ALL_MACROS = 16'h000F;

  typedef enum logic [1:0] {
    CLEAR_NONE,
    CLEAR_FULL,
    CLEAR_COLUMNS,
    CLEAR_ROWS
  } clear_phase_t;

  clear_phase_t          clear_phase;
  logic [9:0]            position;
  logic [4:0]            column_word;
  logic [4:0]            column_word_first;
  logic [4:0]            column_word_last;
  logic [3:0]            column_low;
  logic [3:0]            column_high;
  logic [7:0]            row_first_local;
  logic [7:0]            row_last_offset;
  logic                  rows_pending;
  logic [TAG_BITS-1:0]   decay_tag;
  logic [2:0]            credits;
  logic                  credit_returned;

  // this partition's share of the band
  logic [7:0]            start_column;
  logic [7:0]            start_row;
  logic [7:0]            columns_here;
  logic [7:0]            rows_here;
  logic [8:0]            column_local_last;
  logic [7:0]            row_local;
  logic [15:0]           column_mask;
  logic                  op_valid;
  logic [1:0]            op_code;
  logic [TAG_BITS-1:0]   op_word;
  logic [15:0]           op_arg;
  logic                  send;

  // first local column and row of this phase at or after the band start
  assign start_column = column_first[8:1] + 8'(column_first[0] && !COLUMN_PHASE);
  assign start_row = row_first[8:1] + 8'(row_first[0] && !ROW_PHASE);
  assign columns_here = (column_first[0] == COLUMN_PHASE) ? 8'((column_count + 9'd1) >> 1) : 8'(column_count >> 1);
  assign rows_here = (row_first[0] == ROW_PHASE) ? 8'((row_count + 9'd1) >> 1) : 8'(row_count >> 1);
  assign column_local_last = {1'b0, start_column} + {1'b0, columns_here} - 9'd1;

  // start jobs and step through them as operations leave
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_phase <= CLEAR_NONE;
      position <= '0;
      column_word <= '0;
      rows_pending <= 1'b0;
      decay_running <= 1'b0;
      decay_tag <= '0;
    end else begin
      if (clear_start) begin
        position <= '0;
        column_word <= {1'b0, start_column[7:4]};
        rows_pending <= (rows_here != '0);
        if (clear_full) begin
          clear_phase <= CLEAR_FULL;
        end else if (columns_here != '0) begin
          clear_phase <= CLEAR_COLUMNS;
        end else if (rows_here != '0) begin
          clear_phase <= CLEAR_ROWS;
        end else begin
          clear_phase <= CLEAR_NONE;
        end
      end else if (send && (clear_phase != CLEAR_NONE)) begin
        position <= position + 10'd1;
        case (clear_phase)
          CLEAR_FULL: begin
            if (position == 10'h3FF) begin
              clear_phase <= CLEAR_NONE;
            end
          end
          CLEAR_COLUMNS: begin
            if (position[7:0] == 8'hFF) begin
              position <= '0;
              column_word <= column_word + 5'd1;
              if (column_word == column_word_last && rows_pending) begin
                clear_phase <= CLEAR_ROWS;
              end else if (column_word == column_word_last) begin
                clear_phase <= CLEAR_NONE;
              end
            end
          end
          default: begin
            if (position == {row_last_offset, 2'b11}) begin
              clear_phase <= CLEAR_NONE;
            end
          end
        endcase
      end
      if (decay_start) begin
        decay_running <= 1'b1;
        decay_tag <= '0;
      end else if (send && (clear_phase == CLEAR_NONE)) begin
        decay_tag <= decay_tag + TAG_BITS'(1);
        if (decay_tag == '1) begin
          decay_running <= 1'b0;
        end
      end
    end
  end

  // keep the band limits for the whole job
  always_ff @(posedge core_clk) begin
    if (clear_start) begin
      column_word_first <= {1'b0, start_column[7:4]};
      column_word_last <= column_local_last[8:4];
      column_low <= start_column[3:0];
      column_high <= column_local_last[3:0];
      row_first_local <= start_row;
      row_last_offset <= rows_here - 8'd1;
    end
  end

  // build the next operation
  always_comb begin
    column_mask = 16'hFFFF;
    if (column_word == column_word_first) begin
      column_mask = column_mask & (16'hFFFF << column_low);
    end
    if (column_word == column_word_last) begin
      column_mask = column_mask & (16'hFFFF >> (4'd15 - column_high));
    end
  end

  assign row_local = row_first_local + position[9:2];

  always_comb begin
    op_valid = 1'b1;
    case (clear_phase)
      CLEAR_FULL: begin
        op_code = SWP_CLEAR_WORDS;
        op_word = {2'b00, position};
        op_arg = ALL_MACROS;
      end
      CLEAR_COLUMNS: begin
        op_code = SWP_CLEAR_NIBBLES;
        op_word = {column_word[1:0] + position[1:0], position[7:0], column_word[3:2]};
        op_arg = column_mask;
      end
      CLEAR_ROWS: begin
        op_code = SWP_CLEAR_WORDS;
        op_word = {2'b00, row_local, position[1:0]};
        op_arg = ALL_MACROS;
      end
      default: begin
        op_valid = decay_running && !decay_hold;
        op_code = SWP_DECAY;
        op_word = decay_tag;
        op_arg = {12'h000, decay_step};
      end
    endcase
  end

  // send against credits
  assign send = op_valid && (credits != 3'd0);
  assign swp_valid_next = send;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credits <= 3'(PORT_CREDITS);
      credit_returned <= 1'b0;
      swp_valid <= 1'b0;
    end else begin
      credit_returned <= swp_credit;
      credits <= credits - 3'(send) + 3'(credit_returned);
      swp_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      swp_op <= op_code;
      swp_word <= op_word;
      swp_arg <= op_arg;
    end
  end

  assign clear_running = (clear_phase != CLEAR_NONE);
  assign credits_home = (credits == 3'(PORT_CREDITS));

endmodule
