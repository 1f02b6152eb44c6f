-- Combining buffer pipeline
--
-- Cut down to finish in five minutes: one macro port and three words for two
-- entries, pixel values 0 and 1 with updates of 1 (the message model checks
-- max-hold and decay on more values), one sweep operation in flight, and the
-- readout only as urgent reads that take the macro port at most once in three
-- cycles. Left out are the rd_ credit loop and read FIFO, readout reads at low
-- priority, the switch queue and the second walker lane. The lowest clean
-- entry is reclaimed in place of the least recently used one, and deadlock is
-- checked by bounds on write-back age and stage stalls instead of liveness.

const
  WORDS: 3;
  ENTRIES: 2;
  MAX_VALUE: 1;
  CREDITS: 4;
  WRITE_BACK_LIMIT: 8;
  WRITE_BACK_URGENT: 6;
  READ_URGENT: 2;
  STALL_LIMIT: 16;
  SWEEP_LIMIT: 1;

  -- Set true to send clears without holding the walker or waiting for the
  -- update credits to come home.
  EARLY_CLEAR: false;

  -- Set false to check the partition alone against any order of updates and
  -- clears, without the order that the walker meant.
  CHECK_INTENT: true;

type
  word_t: scalarset(WORDS);
  entry_id_t: 0..ENTRIES-1;
  value_t: 0..MAX_VALUE;
  update_value_t: MAX_VALUE..MAX_VALUE;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  age_t: 0..WRITE_BACK_LIMIT+1;
  wait_t: 0..READ_URGENT;
  stall_t: 0..STALL_LIMIT+1;

  sweep_op_t: enum { DECAY, CLEAR_NIBBLES, CLEAR_WORDS };
  entry_state_t: enum { FREE, FILL, OPEN };
  read_state_t: enum { READ_NONE, READ_WAIT, READ_FLIGHT };
  grant_t: enum { GRANT_NONE, GRANT_READOUT, GRANT_WRITE_BACK, GRANT_ZERO, GRANT_FILL };
  sweep_state_t: enum { SWEEP_IDLE, SWEEP_HOLD, SWEEP_CLEAR, SWEEP_DRAIN, SWEEP_FINISH };

  update_t: record
    valid: boolean;
    word: word_t;
    value: update_value_t;
  end;

  -- ahead counts the updates sent before a clear and not yet accepted
  sweep_t: record
    valid: boolean;
    op: sweep_op_t;
    word: word_t;
    ahead: credit_t;
  end;

  entry_t: record
    state: entry_state_t;
    tag: word_t;
    data: value_t;
    pending: value_t;
    dirty: boolean;
    age: age_t;
    read: read_state_t;
  end;

var
  -- top: update switch side
  update_credits: credit_t;
  update_out: update_t;
  update_credit_in: boolean;

  -- top: sweep control side
  sweep_state: sweep_state_t;
  sweep_credits: credit_t;
  sweep_out: sweep_t;
  sweep_credit_in: boolean;
  idle_in: boolean;

  -- partition ports
  update_in: update_t;
  update_fifo: array [slot_t] of update_t;
  update_credit_out: boolean;
  sweep_in: sweep_t;
  sweep_fifo: array [slot_t] of sweep_t;
  sweep_credit_out: boolean;
  idle_out: boolean;
  stage_stall: stall_t;

  -- combining buffer
  entry: array [entry_id_t] of entry_t;
  zero_write: record
    valid: boolean;
    word: word_t;
  end;
  fill_return: record
    valid: boolean;
    entry: entry_id_t;
    data: value_t;
  end;

  -- cycles since the last urgent readout read
  read_gap: wait_t;

  memory: array [word_t] of value_t;
  image: array [word_t] of value_t;

-- helpers

function max_value(a: value_t; b: value_t): value_t;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

function holds(e: entry_id_t; w: word_t): boolean;
begin
  return entry[e].state != FREE & entry[e].tag = w;
end;

function cached(w: word_t): boolean;
begin
  return exists e: entry_id_t do holds(e, w) endexists;
end;

function blocked(w: word_t): boolean;
begin
  return zero_write.valid & zero_write.word = w;
end;

function view(w: word_t): value_t;
begin
  if blocked(w) then
    return 0;
  endif;
  return memory[w];
end;

function update_count(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for s: slot_t do
    if update_fifo[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function sweep_count(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for s: slot_t do
    if sweep_fifo[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function bank_idle(): boolean;
begin
  return !update_fifo[0].valid & !sweep_fifo[0].valid & !zero_write.valid
    & forall e: entry_id_t do
        entry[e].state != FILL & (entry[e].state = FREE | !entry[e].dirty)
      endforall;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.word;
  undefine u.value;
end;

procedure clear_sweep(var s: sweep_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.word;
  undefine s.ahead;
end;

procedure free_entry(e: entry_id_t);
begin
  entry[e].state := FREE;
  undefine entry[e].tag;
  undefine entry[e].data;
  undefine entry[e].pending;
  undefine entry[e].dirty;
  undefine entry[e].age;
  undefine entry[e].read;
end;

procedure allocate(e: entry_id_t; w: word_t);
begin
  entry[e].state := FILL;
  entry[e].tag := w;
  undefine entry[e].data;
  entry[e].pending := 0;
  entry[e].dirty := false;
  undefine entry[e].age;
  entry[e].read := READ_WAIT;
end;

function decayed(v: value_t): value_t;
begin
  if v > 0 then
    return v - 1;
  endif;
  return 0;
end;

-- one core_clk cycle

procedure clock(walker: update_t; sweep: sweep_t; band: boolean; readout: boolean);
var
  was: array [entry_id_t] of entry_t;
  was_fill_return: boolean;
  returning: entry_id_t;
  returned_data: value_t;
  grant: grant_t;
  granted: entry_id_t;
  oldest: age_t;
  hit: boolean;
  target: entry_id_t;
  touched: array [entry_id_t] of boolean;
  contended: boolean;
  update_taken: boolean;
  sweep_taken: boolean;
  head: update_t;
  job: sweep_t;
  word: word_t;
  idle_now: boolean;
  have_free: boolean;
  victim_found: boolean;
  victim: entry_id_t;
  push: boolean;
  old_update_in: update_t;
  old_sweep_in: sweep_t;
  old_update_credit_out: boolean;
  old_sweep_credit_out: boolean;
  old_update_credit_in: boolean;
  old_sweep_credit_in: boolean;
  old_idle_out: boolean;
  old_update_credits: credit_t;
  old_sweep_credits: credit_t;
  sent: credit_t;
begin
  -- sample registers
  was := entry;
  was_fill_return := fill_return.valid;
  if was_fill_return then
    returning := fill_return.entry;
    returned_data := fill_return.data;
  endif;
  idle_now := bank_idle();
  for e: entry_id_t do
    touched[e] := false;
  endfor;

  -- arbitrate the macro port
  -- Urgent readout read first, then the oldest write-back at the urgent age,
  -- the zero write, the lowest waiting fill and the oldest other write-back.
  grant := GRANT_NONE;
  if readout then
    grant := GRANT_READOUT;
  endif;
  if grant = GRANT_NONE then
    oldest := 0;
    for e: entry_id_t do
      if was[e].state = OPEN & was[e].dirty & was[e].age >= WRITE_BACK_URGENT
         & was[e].age > oldest then
        grant := GRANT_WRITE_BACK;
        granted := e;
        oldest := was[e].age;
      endif;
    endfor;
  endif;
  if grant = GRANT_NONE & zero_write.valid then
    grant := GRANT_ZERO;
  endif;
  if grant = GRANT_NONE then
    for e: entry_id_t do
      if grant = GRANT_NONE & was[e].state = FILL & was[e].read = READ_WAIT then
        grant := GRANT_FILL;
        granted := e;
      endif;
    endfor;
  endif;
  if grant = GRANT_NONE then
    oldest := 0;
    for e: entry_id_t do
      if was[e].state = OPEN & was[e].dirty & was[e].age > oldest then
        grant := GRANT_WRITE_BACK;
        granted := e;
        oldest := was[e].age;
      endif;
    endfor;
  endif;

  -- check that a zero write keeps its place
  if (grant = GRANT_WRITE_BACK | grant = GRANT_FILL) & blocked(was[granted].tag) then
    Error "a macro access overtakes the zero write of its word";
  endif;

  -- perform the macro access
  switch grant
    case GRANT_WRITE_BACK:
      memory[was[granted].tag] := was[granted].data;
      entry[granted].dirty := false;
    case GRANT_ZERO:
      memory[zero_write.word] := 0;
      zero_write.valid := false;
      undefine zero_write.word;
    case GRANT_FILL:
      entry[granted].read := READ_FLIGHT;
  endswitch;
  fill_return.valid := grant = GRANT_FILL;
  if grant = GRANT_FILL then
    fill_return.entry := granted;
    fill_return.data := memory[was[granted].tag];
  else
    undefine fill_return.entry;
    undefine fill_return.data;
  endif;

  -- look up the head operation
  update_taken := false;
  sweep_taken := false;
  head := update_fifo[0];
  job := sweep_fifo[0];
  have_free := exists e: entry_id_t do was[e].state = FREE endexists;

  if head.valid then
    -- updates own the stage whenever one is waiting
    word := head.word;
    hit := false;
    for e: entry_id_t do
      if was[e].state != FREE & was[e].tag = word then
        hit := true;
        target := e;
      endif;
    endfor;
    if hit then
      switch was[target].state
        case OPEN:
          entry[target].data := max_value(entry[target].data, head.value);
          entry[target].dirty := true;
        case FILL:
          entry[target].pending := max_value(entry[target].pending, head.value);
          entry[target].dirty := true;
        else
          Error "update meets an entry in an unknown state";
      endswitch;
      update_taken := true;
    elsif have_free then
      target := 0;
      for e: entry_id_t do
        if was[e].state = FREE then
          target := e;
        endif;
      endfor;
      allocate(target, word);
      entry[target].pending := head.value;
      entry[target].dirty := true;
      update_taken := true;
    endif;
    if update_taken then
      touched[target] := true;
      image[word] := max_value(image[word], head.value);
    endif;

  elsif job.valid then
    word := job.word;
    hit := false;
    for e: entry_id_t do
      if was[e].state != FREE & was[e].tag = word then
        hit := true;
        target := e;
      endif;
    endfor;
    switch job.op
      case DECAY, CLEAR_NIBBLES:
        if hit then
          touched[target] := true;
          -- apply to an open word, or wait for the fill
          if was[target].state = OPEN then
            if job.op = DECAY then
              entry[target].data := decayed(entry[target].data);
            else
              entry[target].data := 0;
            endif;
            entry[target].dirty := true;
            sweep_taken := true;
          endif;
        elsif have_free then
          target := 0;
          for e: entry_id_t do
            if was[e].state = FREE then
              target := e;
            endif;
          endfor;
          allocate(target, word);
          touched[target] := true;
        endif;
        if sweep_taken then
          if job.op = DECAY then
            image[word] := decayed(image[word]);
          else
            image[word] := 0;
          endif;
        endif;
      case CLEAR_WORDS:
        if hit then
          -- A read granted this cycle or earlier returns into an open
          -- entry and is dropped there.
          if was[target].state = FILL & was[target].read = READ_WAIT
             & !(grant = GRANT_FILL & granted = target) then
            entry[target].read := READ_NONE;
          endif;
          entry[target].state := OPEN;
          entry[target].data := 0;
          undefine entry[target].pending;
          entry[target].dirty := true;
          touched[target] := true;
          sweep_taken := true;
        elsif !zero_write.valid | grant = GRANT_ZERO then
          zero_write.valid := true;
          zero_write.word := word;
          sweep_taken := true;
        endif;
        if sweep_taken then
          image[word] := 0;
        endif;
    endswitch;
    if CHECK_INTENT & sweep_taken & job.op != DECAY & job.ahead > 0 then
      Error "a clear is accepted before an update sent ahead of it";
    endif;
  endif;

  -- count cycles that the stage refuses its operation
  if (head.valid & !update_taken) | (!head.valid & job.valid & !sweep_taken) then
    if stage_stall <= STALL_LIMIT then
      stage_stall := stage_stall + 1;
    endif;
  else
    stage_stall := 0;
  endif;

  -- complete a returning fill
  if was_fill_return then
    switch entry[returning].state
      case FILL:
        if entry[returning].read != READ_FLIGHT then
          Error "fill data for an entry that has not read";
        endif;
        entry[returning].state := OPEN;
        entry[returning].data := max_value(returned_data, entry[returning].pending);
        undefine entry[returning].pending;
        entry[returning].read := READ_NONE;
      case OPEN:
        if entry[returning].read != READ_FLIGHT then
          Error "fill data for an open entry";
        endif;
        entry[returning].read := READ_NONE;
      else
        Error "fill data for a free entry";
    endswitch;
  endif;

  -- age entries that owe a write
  -- A cycle in which the macro port serves another request does not count,
  -- because the limit holds apart from contention.
  for e: entry_id_t do
    if entry[e].state != FREE & entry[e].dirty then
      if was[e].state != FREE & was[e].dirty
         & !(grant = GRANT_WRITE_BACK & granted = e) then
        contended := grant = GRANT_READOUT | grant = GRANT_ZERO
                     | ((grant = GRANT_FILL | grant = GRANT_WRITE_BACK) & granted != e);
        if !contended & was[e].age <= WRITE_BACK_LIMIT then
          entry[e].age := was[e].age + 1;
        endif;
      else
        entry[e].age := 1;
      endif;
    elsif entry[e].state != FREE then
      undefine entry[e].age;
    endif;
  endfor;

  -- reclaim a clean entry
  -- The lowest clean entry stands in for the least recently used one. The
  -- message model frees any clean entry in any order.
  if !have_free then
    victim_found := false;
    for e: entry_id_t do
      if !victim_found & was[e].state = OPEN & !was[e].dirty
         & was[e].read = READ_NONE & !touched[e] then
        victim_found := true;
        victim := e;
      endif;
    endfor;
    if victim_found then
      free_entry(victim);
    endif;
  endif;

  -- space urgent readout reads
  if readout then
    read_gap := 0;
  elsif read_gap < READ_URGENT then
    read_gap := read_gap + 1;
  endif;

  -- advance the update port
  old_update_in := update_in;
  old_update_credit_out := update_credit_out;
  old_update_credit_in := update_credit_in;
  old_update_credits := update_credits;
  if update_taken then
    for s: slot_t do
      if s < CREDITS - 1 then
        update_fifo[s] := update_fifo[s + 1];
      endif;
    endfor;
    clear_update(update_fifo[CREDITS - 1]);

    -- check clears that the update passes
    if CHECK_INTENT then
      if sweep_out.valid & sweep_out.op != DECAY then
        if sweep_out.ahead = 0 then
          Error "an update sent after a clear is accepted before it";
        endif;
        sweep_out.ahead := sweep_out.ahead - 1;
      endif;
      if sweep_in.valid & sweep_in.op != DECAY then
        if sweep_in.ahead = 0 then
          Error "an update sent after a clear is accepted before it";
        endif;
        sweep_in.ahead := sweep_in.ahead - 1;
      endif;
      for s: slot_t do
        if sweep_fifo[s].valid & sweep_fifo[s].op != DECAY then
          if sweep_fifo[s].ahead = 0 then
            Error "an update sent after a clear is accepted before it";
          endif;
          sweep_fifo[s].ahead := sweep_fifo[s].ahead - 1;
        endif;
      endfor;
    endif;
  endif;
  if old_update_in.valid then
    push := false;
    for s: slot_t do
      if !push & !update_fifo[s].valid then
        update_fifo[s] := old_update_in;
        push := true;
      endif;
    endfor;
    if !push then
      Error "update FIFO overflows";
    endif;
  endif;
  update_in := update_out;
  update_out := walker;
  update_credit_out := update_taken;
  update_credit_in := old_update_credit_out;
  sent := 0;
  if walker.valid then
    sent := 1;
  endif;
  if old_update_credits < sent then
    Error "update sent without a credit";
  endif;
  update_credits := old_update_credits - sent;
  if old_update_credit_in then
    if update_credits = CREDITS then
      Error "update credits exceed the FIFO";
    endif;
    update_credits := update_credits + 1;
  endif;

  -- advance the sweep port
  old_sweep_in := sweep_in;
  old_sweep_credit_out := sweep_credit_out;
  old_sweep_credit_in := sweep_credit_in;
  old_sweep_credits := sweep_credits;
  if sweep_taken then
    for s: slot_t do
      if s < CREDITS - 1 then
        sweep_fifo[s] := sweep_fifo[s + 1];
      endif;
    endfor;
    clear_sweep(sweep_fifo[CREDITS - 1]);
  endif;
  if old_sweep_in.valid then
    push := false;
    for s: slot_t do
      if !push & !sweep_fifo[s].valid then
        sweep_fifo[s] := old_sweep_in;
        push := true;
      endif;
    endfor;
    if !push then
      Error "sweep FIFO overflows";
    endif;
  endif;
  sweep_in := sweep_out;
  sweep_out := sweep;
  if CHECK_INTENT & sweep.valid & sweep.op != DECAY then
    -- count the updates still ahead of the new clear
    sweep_out.ahead := update_count();
    if update_in.valid then
      sweep_out.ahead := sweep_out.ahead + 1;
    endif;
    if update_out.valid then
      sweep_out.ahead := sweep_out.ahead + 1;
    endif;
  endif;
  sweep_credit_out := sweep_taken;
  sweep_credit_in := old_sweep_credit_out;
  sent := 0;
  if sweep.valid then
    sent := 1;
  endif;
  if old_sweep_credits < sent then
    Error "sweep operation sent without a credit";
  endif;
  sweep_credits := old_sweep_credits - sent;
  if old_sweep_credit_in then
    if sweep_credits = CREDITS then
      Error "sweep credits exceed the FIFO";
    endif;
    sweep_credits := sweep_credits + 1;
  endif;

  -- return bank_idle through both boundary registers
  -- Only the sweep control reads it, during a clear band, so the model keeps
  -- it low outside a band to keep its history out of the other states.
  old_idle_out := idle_out;
  idle_out := idle_now & sweep_state != SWEEP_IDLE & sweep_state != SWEEP_HOLD;

  -- step the sweep control
  switch sweep_state
    case SWEEP_IDLE:
      if band then
        sweep_state := SWEEP_HOLD;
      endif;
    case SWEEP_HOLD:
      if old_update_credits = CREDITS then
        sweep_state := SWEEP_CLEAR;
      endif;
    case SWEEP_CLEAR:
      if band then
        sweep_state := SWEEP_DRAIN;
      endif;
    case SWEEP_DRAIN:
      if old_sweep_credits = CREDITS then
        sweep_state := SWEEP_FINISH;
      endif;
    case SWEEP_FINISH:
      if idle_in then
        for w: word_t do
          if memory[w] != image[w] then
            Error "a finished clear leaves memory behind the image";
          endif;
        endfor;
        sweep_state := SWEEP_IDLE;
      endif;
  endswitch;
  idle_in := old_idle_out;
end;

-- inputs of one cycle

function walker_may_send(): boolean;
begin
  return update_credits > 0 & sweep_state = SWEEP_IDLE;
end;

function sweep_may_send(op: sweep_op_t): boolean;
begin
  if sweep_credits + SWEEP_LIMIT <= CREDITS then
    return false;
  endif;
  if op = DECAY then
    return sweep_state = SWEEP_IDLE;
  endif;
  return sweep_state = SWEEP_CLEAR | (EARLY_CLEAR & sweep_state = SWEEP_IDLE);
end;

function readout_may_read(readout: boolean): boolean;
begin
  return !readout | read_gap = READ_URGENT;
end;

function band_may_step(): boolean;
begin
  return sweep_state = SWEEP_CLEAR | (!EARLY_CLEAR & sweep_state = SWEEP_IDLE);
end;

ruleset band: boolean; readout: boolean do
  rule "cycle"
    (!band | band_may_step()) & readout_may_read(readout)
  ==>
  var
    walker: update_t;
    sweep: sweep_t;
  begin
    clear_update(walker);
    clear_sweep(sweep);
    clock(walker, sweep, band, readout);
  end;
end;

ruleset w: word_t; v: update_value_t; band: boolean; readout: boolean do
  rule "cycle, walker sends"
    walker_may_send() & (!band | band_may_step()) & readout_may_read(readout)
  ==>
  var
    walker: update_t;
    sweep: sweep_t;
  begin
    walker.valid := true;
    walker.word := w;
    walker.value := v;
    clear_sweep(sweep);
    clock(walker, sweep, band, readout);
  end;
end;

ruleset w: word_t; op: sweep_op_t; readout: boolean do
  rule "cycle, sweep sends"
    sweep_may_send(op) & readout_may_read(readout)
  ==>
  var
    walker: update_t;
    sweep: sweep_t;
  begin
    clear_update(walker);
    sweep.valid := true;
    sweep.op := op;
    sweep.word := w;
    undefine sweep.ahead;
    clock(walker, sweep, false, readout);
  end;
end;

ruleset uw: word_t; v: update_value_t; sw: word_t; op: sweep_op_t; readout: boolean do
  rule "cycle, walker and sweep send"
    walker_may_send() & sweep_may_send(op) & readout_may_read(readout)
  ==>
  var
    walker: update_t;
    sweep: sweep_t;
  begin
    walker.valid := true;
    walker.word := uw;
    walker.value := v;
    sweep.valid := true;
    sweep.op := op;
    sweep.word := sw;
    undefine sweep.ahead;
    clock(walker, sweep, false, readout);
  end;
end;

-- reset state after the full clear

startstate "reset"
begin
  update_credits := CREDITS;
  clear_update(update_out);
  update_credit_in := false;
  sweep_state := SWEEP_IDLE;
  sweep_credits := CREDITS;
  clear_sweep(sweep_out);
  sweep_credit_in := false;
  idle_in := false;
  clear_update(update_in);
  for s: slot_t do
    clear_update(update_fifo[s]);
    clear_sweep(sweep_fifo[s]);
  endfor;
  update_credit_out := false;
  clear_sweep(sweep_in);
  sweep_credit_out := false;
  idle_out := false;
  stage_stall := 0;
  for e: entry_id_t do
    free_entry(e);
  endfor;
  zero_write.valid := false;
  undefine zero_write.word;
  fill_return.valid := false;
  undefine fill_return.entry;
  undefine fill_return.data;
  read_gap := READ_URGENT;
  for w: word_t do
    memory[w] := 0;
    image[w] := 0;
  endfor;
end;

-- no operation lost or duplicated

invariant "update credits are conserved"
  update_credits + update_count()
  + (update_out.valid ? 1 : 0) + (update_in.valid ? 1 : 0)
  + (update_credit_out ? 1 : 0) + (update_credit_in ? 1 : 0)
  = CREDITS;

invariant "sweep credits are conserved"
  sweep_credits + sweep_count()
  + (sweep_out.valid ? 1 : 0) + (sweep_in.valid ? 1 : 0)
  + (sweep_credit_out ? 1 : 0) + (sweep_credit_in ? 1 : 0)
  = CREDITS;

-- ownership

invariant "one entry per word"
  forall e1: entry_id_t do
    forall e2: entry_id_t do
      e1 = e2 | entry[e1].state = FREE | entry[e2].state = FREE
      | entry[e1].tag != entry[e2].tag
    endforall
  endforall;

invariant "fill data only for a reading entry"
  !fill_return.valid
  | (entry[fill_return.entry].state != FREE
     & entry[fill_return.entry].read = READ_FLIGHT);

-- data

invariant "open entry holds the image"
  forall e: entry_id_t do
    entry[e].state != OPEN | entry[e].data = image[entry[e].tag]
  endforall;

invariant "clean entry matches memory"
  forall e: entry_id_t do
    entry[e].state != OPEN | entry[e].dirty
    | view(entry[e].tag) = image[entry[e].tag]
  endforall;

invariant "fill completes to the image"
  forall e: entry_id_t do
    entry[e].state != FILL
    | (entry[e].read = READ_WAIT
       & max_value(view(entry[e].tag), entry[e].pending) = image[entry[e].tag])
    | (entry[e].read = READ_FLIGHT & fill_return.valid & fill_return.entry = e
       & max_value(fill_return.data, entry[e].pending) = image[entry[e].tag])
  endforall;

invariant "uncached word matches memory"
  forall w: word_t do
    cached(w) | view(w) = image[w]
  endforall;

-- deadlock

invariant "write-back within the limit"
  forall e: entry_id_t do
    entry[e].state = FREE | !entry[e].dirty | entry[e].age <= WRITE_BACK_LIMIT
  endforall;

-- An update can stall a waiting sweep operation for as long as updates keep
-- coming, so the count restarts whenever the stage takes one.
invariant "stage waits a bounded time"
  stage_stall <= STALL_LIMIT;

cover "sender waits on credits while the FIFO is empty"
  update_credits = 0 & !update_fifo[0].valid;
