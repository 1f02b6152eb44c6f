// Bank combining buffer

module ppi_bank_combine
  import ppi_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        update_valid,
  input  logic [TAG_BITS-1:0]                         update_word,
  input  logic [3:0]                                  update_nibble,
  input  logic [PIXEL_BITS-1:0]                       update_value,
  output logic                                        update_pop,

  input  logic                                        sweep_valid,
  input  logic [1:0]                                  sweep_op,
  input  logic [TAG_BITS-1:0]                         sweep_word,
  input  logic [15:0]                                 sweep_arg,
  output logic                                        sweep_pop,

  output logic [BANK_MACROS-1:0]                      fill_request,
  output logic [MACRO_ADDR_BITS-1:0]                  fill_address,
  output logic [BANK_MACROS-1:0]                      write_request,
  output logic [MACRO_ADDR_BITS-1:0]                  write_address,
  output logic [WORD_BITS-1:0]                        write_data,
  output logic [BANK_MACROS-1:0]                      zero_request,
  output logic [BANK_MACROS-1:0][MACRO_ADDR_BITS-1:0] zero_address,
  input  logic [BANK_MACROS-1:0]                      zero_grant,
  input  logic [BANK_MACROS-1:0]                      read_block,
  input  logic [BANK_MACROS-1:0][WORD_BITS-1:0]       capture_data,

  output logic                                        busy,
  output logic                                        macro_work,
  output logic                                        settled
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int MACRO_BITS = $clog2(BANK_MACROS);
  localparam int FILL_STAGES = 3;
  localparam logic [3:0] SWEEP_PATIENCE = 4'd15;

  typedef logic [ENTRIES-1:0] entry_set_t;

  function automatic entry_set_t first_set(input entry_set_t bits);
    entry_set_t below;
    below[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] index_of(input entry_set_t onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  // entries
  logic [TAG_BITS-1:0]  entry_tag [ENTRIES];
  logic [WORD_BITS-1:0] entry_data [ENTRIES];
  entry_set_t           entry_allocated;
  entry_set_t           entry_open;
  entry_set_t           entry_dirty;
  entry_set_t           entry_used;

  // operation register
  logic                    op_valid;
  logic                    op_update;
  logic                    op_decay;
  logic                    op_clear_nibbles;
  logic                    op_clear_words;
  logic [TAG_BITS-1:0]     op_tag;
  logic [WORD_NIBBLES-1:0] op_mask;
  logic [PIXEL_BITS-1:0]   op_value;

  // fill request and fill pipeline
  logic                       request_valid;
  logic [MACRO_BITS-1:0]      request_macro;
  logic [MACRO_ADDR_BITS-1:0] request_address;
  logic [ENTRY_BITS-1:0]      request_entry;
  logic [PIXEL_BITS-1:0]      request_step;
  logic [WORD_NIBBLES-1:0]    request_clear;
  logic [FILL_STAGES-1:0]     stage_valid;
  logic [MACRO_BITS-1:0]      stage_macro [FILL_STAGES];
  logic [ENTRY_BITS-1:0]      stage_entry [FILL_STAGES];
  logic [PIXEL_BITS-1:0]      stage_step [FILL_STAGES];
  logic [WORD_NIBBLES-1:0]    stage_clear [FILL_STAGES];

  // zero-write slots, write-back pointer, sweep patience
  logic [BANK_MACROS-1:0]     zero_valid;
  logic [ENTRY_BITS-1:0]      write_pointer;
  logic [3:0]                 sweep_wait;

  // choose the next operation
  logic                    choose_sweep;
  logic                    choose_update;
  logic                    op_load;
  logic                    op_done;
  logic                    next_valid;
  logic                    next_update;
  logic                    next_decay;
  logic                    next_clear_nibbles;
  logic                    next_clear_words;
  logic [TAG_BITS-1:0]     next_tag;
  logic [WORD_NIBBLES-1:0] next_mask;
  logic [PIXEL_BITS-1:0]   next_value;

  // Updates go first, but a waiting sweep operation is taken after 15 updates
  // have passed it, so a decay sweep cannot starve behind a dense spoke.
  assign choose_sweep = sweep_valid & (~update_valid | (sweep_wait == SWEEP_PATIENCE));
  assign choose_update = update_valid & ~choose_sweep;
  assign op_load = ~op_valid | op_done;
  assign update_pop = op_load & choose_update;
  assign sweep_pop = op_load & choose_sweep;

  always_comb begin
    next_valid = 1'b0;
    next_update = 1'b0;
    next_decay = 1'b0;
    next_clear_nibbles = 1'b0;
    next_clear_words = 1'b0;
    next_tag = sweep_word;
    next_mask = sweep_arg;
    next_value = sweep_arg[PIXEL_BITS-1:0];
    if (choose_update) begin
      next_valid = 1'b1;
      next_update = 1'b1;
      next_tag = update_word;
      next_mask = WORD_NIBBLES'(1) << update_nibble;
      next_value = update_value;
    end else if (choose_sweep) begin
      next_decay = sweep_op == SWP_DECAY;
      next_clear_nibbles = sweep_op == SWP_CLEAR_NIBBLES;
      next_clear_words = sweep_op == SWP_CLEAR_WORDS;
      next_valid = next_decay | next_clear_nibbles | next_clear_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wait <= '0;
    end else if (sweep_pop) begin
      sweep_wait <= '0;
    end else if (update_pop && sweep_valid) begin
      sweep_wait <= sweep_wait + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_update <= 1'b0;
      op_decay <= 1'b0;
      op_clear_nibbles <= 1'b0;
      op_clear_words <= 1'b0;
    end else if (op_load) begin
      op_valid <= next_valid;
      op_update <= next_update;
      op_decay <= next_decay;
      op_clear_nibbles <= next_clear_nibbles;
      op_clear_words <= next_clear_words;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_tag <= next_tag;
      op_mask <= next_mask;
      op_value <= next_value;
    end
  end

  // match the tag in every entry
  logic [BANK_MACROS-1:0] clear_macros;
  entry_set_t             address_match;
  entry_set_t             tag_match;
  entry_set_t             word_clear_hit;
  logic [BANK_MACROS-1:0] word_clear_miss;
  logic [WORD_BITS-1:0]   hit_data;
  logic                   hit;

  assign clear_macros = op_mask[BANK_MACROS-1:0];

  always_comb begin
    word_clear_miss = '1;
    for (int i = 0; i < ENTRIES; i++) begin
      address_match[i] = entry_allocated[i] & (entry_tag[i][MACRO_ADDR_BITS-1:0] == op_tag[MACRO_ADDR_BITS-1:0]);
      tag_match[i] = address_match[i] & (entry_tag[i][TAG_BITS-1 -: MACRO_BITS] == op_tag[TAG_BITS-1 -: MACRO_BITS]);
      word_clear_hit[i] = address_match[i] & clear_macros[entry_tag[i][TAG_BITS-1 -: MACRO_BITS]];
      for (int m = 0; m < BANK_MACROS; m++) begin
        if (address_match[i] && entry_tag[i][TAG_BITS-1 -: MACRO_BITS] == MACRO_BITS'(m)) begin
          word_clear_miss[m] = 1'b0;
        end
      end
    end
  end

  // select the hit word
  always_comb begin
    hit_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_data = hit_data | (entry_data[i] & {WORD_BITS{tag_match[i]}});
    end
  end

  // merge by operation
  // A miss selects zero, which is the empty pending word of a new entry.
  logic [WORD_BITS-1:0] merged_data;

  always_comb begin
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      logic [PIXEL_BITS-1:0] old_value;
      logic                  keep_old;
      old_value = hit_data[PIXEL_BITS*n +: PIXEL_BITS];
      keep_old = old_value >= op_value;
      if (op_update) begin
        merged_data[PIXEL_BITS*n +: PIXEL_BITS] = (op_mask[n] && !keep_old) ? op_value : old_value;
      end else if (op_decay) begin
        merged_data[PIXEL_BITS*n +: PIXEL_BITS] = keep_old ? old_value - op_value : '0;
      end else begin
        merged_data[PIXEL_BITS*n +: PIXEL_BITS] = op_mask[n] ? '0 : old_value;
      end
    end
  end

  // find a free entry
  entry_set_t free_entries;
  entry_set_t allocate_choice;
  logic       any_free;
  logic       few_free;

  assign free_entries = ~entry_allocated;
  assign allocate_choice = first_set(free_entries);
  assign any_free = |free_entries;
  assign few_free = ~|(free_entries & ~allocate_choice);

  // hold misses on a macro whose readout read is urgent
  // A miss needs no check against queued zero writes. The cycle after a clear
  // carries no fill on any macro, so a zero write waits only for an urgent
  // readout read, and that read blocks allocation on its macro as well.
  logic allocate_blocked;

  assign allocate_blocked = read_block[op_tag[TAG_BITS-1 -: MACRO_BITS]];

  // decide stall and completion
  // The write enables use only each entry's own registered state and its tag
  // match, so the wide miss and stall terms stay off the entry write path.
  entry_set_t             fill_apply;
  entry_set_t             fill_write;
  entry_set_t             entry_blocked;
  logic                   merge_kind;
  logic                   needs_open;
  logic                   hit_blocked;
  logic                   merge_stall;
  logic                   clear_stall;
  logic [BANK_MACROS-1:0] zero_busy;

  assign merge_kind = op_update | op_decay | op_clear_nibbles;
  assign needs_open = op_decay | op_clear_nibbles;
  assign entry_blocked = ({ENTRIES{needs_open}} & ~entry_open) | ({ENTRIES{op_update}} & fill_write);
  assign hit = |tag_match;
  assign hit_blocked = |(tag_match & entry_blocked);
  assign merge_stall = merge_kind & (hit_blocked | (~hit & (~any_free | allocate_blocked)));
  assign zero_busy = zero_valid & ~zero_grant;
  assign clear_stall = op_clear_words & |(clear_macros & word_clear_miss & zero_busy);
  assign op_done = op_valid & ~merge_stall & ~clear_stall;

  // apply the operation
  // A full-word clear zeroes its hits even in a cycle where it stalls for a
  // zero-write slot. Zeroing again on the retry changes nothing.
  entry_set_t             merge_write;
  entry_set_t             allocate;
  entry_set_t             clear_write;
  logic                   allocate_any;
  logic [BANK_MACROS-1:0] zero_load;

  assign merge_write = {ENTRIES{op_valid & merge_kind}} & tag_match & ~entry_blocked;
  assign allocate_any = op_valid & merge_kind & ~hit & ~allocate_blocked & any_free;
  assign allocate = {ENTRIES{op_valid & merge_kind & ~hit & ~allocate_blocked}} & allocate_choice;
  assign clear_write = {ENTRIES{op_valid & op_clear_words}} & word_clear_hit;
  assign zero_load = {BANK_MACROS{op_done & op_clear_words}} & clear_macros & word_clear_miss;

  // reclaim a clean open entry not used lately
  // Each use sets a flag. The victim is the first clean entry without it, and
  // when every clean entry has it the flags are cleared for another pass.
  // Entries on the current operation's address are skipped, so a stalled
  // operation cannot hold the only victim. A word clear can open an entry
  // whose fill is still in flight. That entry is clean three cycles after
  // its allocation at the earliest and can be allocated again only in the
  // cycle its stale fill lands, which the still-set open flag discards. A
  // longer fill pipeline would need a per-entry fill flag here.
  entry_set_t reclaim_eligible;
  entry_set_t reclaim_fresh;
  entry_set_t reclaim;
  logic       used_age;

  assign reclaim_eligible = entry_allocated & entry_open & ~entry_dirty
                            & ~({ENTRIES{op_valid}} & address_match);
  assign reclaim_fresh = reclaim_eligible & ~entry_used;
  assign reclaim = {ENTRIES{few_free}} & first_set(reclaim_fresh);
  assign used_age = few_free & ~|reclaim_fresh & |reclaim_eligible;

  // pick one write-back, round robin over entries
  // Ports with a fill, a zero write or an urgent readout read are skipped, so
  // the pick is always granted.
  logic [BANK_MACROS-1:0] port_blocked;
  entry_set_t             write_candidate;
  entry_set_t             write_upper;
  entry_set_t             write_pick;
  logic                   write_any;
  logic [TAG_BITS-1:0]    write_tag;

  always_comb begin
    port_blocked = read_block | zero_valid;
    if (request_valid) begin
      port_blocked[request_macro] = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      write_candidate[i] = entry_allocated[i] & entry_open[i] & entry_dirty[i]
                           & ~port_blocked[entry_tag[i][TAG_BITS-1 -: MACRO_BITS]];
      write_upper[i] = ENTRY_BITS'(i) >= write_pointer;
    end
  end

  assign write_any = |write_candidate;
  assign write_pick = |(write_candidate & write_upper) ? first_set(write_candidate & write_upper)
                                                       : first_set(write_candidate);

  always_comb begin
    write_tag = '0;
    write_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_tag = write_tag | (entry_tag[i] & {TAG_BITS{write_pick[i]}});
      write_data = write_data | (entry_data[i] & {WORD_BITS{write_pick[i]}});
    end
  end

  always_comb begin
    write_request = '0;
    write_request[write_tag[TAG_BITS-1 -: MACRO_BITS]] = write_any;
  end

  assign write_address = write_tag[MACRO_ADDR_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_any) begin
      if (index_of(write_pick) == ENTRY_BITS'(ENTRIES - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= index_of(write_pick) + 1'b1;
      end
    end
  end

  // issue the fill read on the cycle after allocation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= allocate_any;
    end
  end

  always_ff @(posedge clk) begin
    request_macro <= op_tag[TAG_BITS-1 -: MACRO_BITS];
    request_address <= op_tag[MACRO_ADDR_BITS-1:0];
    request_entry <= index_of(allocate_choice);
    request_step <= op_decay ? op_value : '0;
    request_clear <= op_clear_nibbles ? op_mask : '0;
  end

  always_comb begin
    fill_request = '0;
    fill_request[request_macro] = request_valid;
  end

  assign fill_address = request_address;

  // follow the fill through launch, macro and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[FILL_STAGES-2:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_macro[0] <= request_macro;
    stage_entry[0] <= request_entry;
    stage_step[0] <= request_step;
    stage_clear[0] <= request_clear;
    for (int s = 1; s < FILL_STAGES; s++) begin
      stage_macro[s] <= stage_macro[s-1];
      stage_entry[s] <= stage_entry[s-1];
      stage_step[s] <= stage_step[s-1];
      stage_clear[s] <= stage_clear[s-1];
    end
  end

  // merge the captured word under the pending nibbles
  // A decay or partial clear that missed is applied to the read word here,
  // before the pending updates that were accepted after it.
  logic [WORD_BITS-1:0] fill_read;
  logic [WORD_BITS-1:0] fill_pending;
  logic [WORD_BITS-1:0] fill_data;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_apply[i] = stage_valid[FILL_STAGES-1] & (stage_entry[FILL_STAGES-1] == ENTRY_BITS'(i));
    end
  end

  assign fill_write = fill_apply & ~entry_open;
  assign fill_read = capture_data[stage_macro[FILL_STAGES-1]];

  always_comb begin
    fill_pending = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fill_pending = fill_pending | (entry_data[i] & {WORD_BITS{fill_apply[i]}});
    end
  end

  always_comb begin
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      logic [PIXEL_BITS-1:0] read_value;
      logic [PIXEL_BITS-1:0] swept_value;
      logic [PIXEL_BITS-1:0] pending_value;
      read_value = fill_read[PIXEL_BITS*n +: PIXEL_BITS];
      pending_value = fill_pending[PIXEL_BITS*n +: PIXEL_BITS];
      if (stage_clear[FILL_STAGES-1][n] || read_value < stage_step[FILL_STAGES-1]) begin
        swept_value = '0;
      end else begin
        swept_value = read_value - stage_step[FILL_STAGES-1];
      end
      fill_data[PIXEL_BITS*n +: PIXEL_BITS] = (swept_value > pending_value) ? swept_value : pending_value;
    end
  end

  // queue zero writes of full-word clears that missed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_valid <= '0;
    end else begin
      zero_valid <= zero_load | (zero_valid & ~zero_grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < BANK_MACROS; m++) begin
      if (zero_load[m]) begin
        zero_address[m] <= op_tag[MACRO_ADDR_BITS-1:0];
      end
    end
  end

  assign zero_request = zero_valid;

  // update entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_allocated <= '0;
      entry_open <= '0;
      entry_dirty <= '0;
      entry_used <= '0;
    end else begin
      entry_allocated <= allocate | (entry_allocated & ~reclaim);
      entry_open <= ~allocate & (entry_open | clear_write | fill_apply);
      entry_dirty <= merge_write | allocate | clear_write | (entry_dirty & ~write_pick);
      entry_used <= merge_write | allocate | clear_write | (entry_used & ~{ENTRIES{used_age}});
    end
  end

  // write entry tag and data
  // The merge select is last in the chain because it closes the hit loop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_tag[i] <= op_tag;
      end
      if (merge_write[i] || allocate[i]) begin
        entry_data[i] <= merged_data;
      end else if (clear_write[i]) begin
        entry_data[i] <= '0;
      end else if (fill_write[i]) begin
        entry_data[i] <= fill_data;
      end
    end
  end

`ifndef SYNTHESIS
  // check the write-back bound
  // A dirty period runs from the merge into a clean word to its macro write,
  // one cycle after the pick. Cycles in which the word waits open and dirty
  // while its port serves a fill, a zero write or an urgent readout read, or
  // while another word takes the write-back slot, are not counted.
  localparam int WRITE_BACK_LIMIT = 8;

  logic [BANK_MACROS-1:0] write_port_busy;
  entry_set_t             write_back_start;
  entry_set_t             write_back_excused;
  entry_set_t             write_back_open;
  int unsigned            write_back_cycles [ENTRIES];

  assign write_port_busy = fill_request | zero_request | read_block;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_back_start[i] = merge_write[i] | allocate[i] | clear_write[i];
      write_back_excused[i] = entry_allocated[i] & entry_open[i] & entry_dirty[i] & ~write_pick[i]
                              & (write_port_busy[entry_tag[i][TAG_BITS-1 -: MACRO_BITS]] | write_any);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_open <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        write_back_cycles[i] <= 0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_pick[i] && write_back_open[i]) begin
          assert (write_back_cycles[i] < WRITE_BACK_LIMIT)
            else $error("write-back bound: entry %0d (word %03h) reaches its macro %0d counted cycles after its first merge, limit %0d",
                        i, entry_tag[i], write_back_cycles[i] + 1, WRITE_BACK_LIMIT);
        end
        if (write_back_start[i] && (write_pick[i] || !write_back_open[i])) begin
          write_back_open[i] <= 1'b1;
          write_back_cycles[i] <= 1;
        end else if (write_pick[i]) begin
          write_back_open[i] <= 1'b0;
        end else if (write_back_open[i] && !write_back_excused[i]) begin
          write_back_cycles[i] <= write_back_cycles[i] + 1;
        end
      end
    end
  end
`endif

  // report activity for the clock gates and bank_idle
  // The buffer clock must run until every fill has landed, because a frozen
  // fill stage would resume later against an entry that was reused.
  assign busy = update_valid | sweep_valid | op_valid | |entry_dirty | request_valid | |stage_valid | |zero_valid;
  assign macro_work = request_valid | |entry_dirty | |zero_valid;
  assign settled = ~op_valid & ~|entry_dirty & ~request_valid & ~|stage_valid & ~|zero_valid;

endmodule
