-- Combining buffer messages
--
-- Cut down to finish in five minutes: the buffer takes each operation in the
-- step that sends it, so the input FIFOs, the credits and a sweep operation
-- waiting at the head are not states here (the pipeline model has them), and
-- a readout read is checked in the step that reads the macro.

const
  WORDS: 2;
  ENTRIES: 2;
  NIBBLES: 2;
  MAX_VALUE: 2;

  -- Set false to let an operation proceed on a word whose zero write is
  -- still waiting for the macro port.
  ZERO_WRITE_BLOCKS_WORD: true;

type
  word_t: scalarset(WORDS);
  entry_id_t: scalarset(ENTRIES);
  nibble_t: 0..NIBBLES-1;
  value_t: 0..MAX_VALUE;
  step_t: 1..MAX_VALUE;
  pixels_t: array [nibble_t] of value_t;
  mask_t: array [nibble_t] of boolean;

  entry_state_t: enum { FREE, FILL, OPEN };

  -- A read in flight on an OPEN entry is a fill whose data will be dropped.
  read_state_t: enum { READ_NONE, READ_WAIT, READ_FLIGHT };

  entry_t: record
    state: entry_state_t;
    tag: word_t;
    data: pixels_t;
    pending: pixels_t;
    dirty: boolean;
    read: read_state_t;
  end;

  sweep_op_t: enum { DECAY, CLEAR_NIBBLES, CLEAR_WORDS };

  sweep_t: record
    op: sweep_op_t;
    word: word_t;
    step: step_t;
    mask: mask_t;
  end;

  data_message_t: record
    valid: boolean;
    data: pixels_t;
  end;

var
  memory: array [word_t] of pixels_t;
  image: array [word_t] of pixels_t;
  entry: array [entry_id_t] of entry_t;

  zero_write: record
    valid: boolean;
    word: word_t;
  end;
  fill_data: array [entry_id_t] of data_message_t;

-- helpers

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
  return ZERO_WRITE_BLOCKS_WORD & zero_write.valid & zero_write.word = w;
end;

function has_free(): boolean;
begin
  return exists e: entry_id_t do entry[e].state = FREE endexists;
end;

function max_value(a: value_t; b: value_t): value_t;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

function view_nibble(w: word_t; n: nibble_t): value_t;
begin
  if zero_write.valid & zero_write.word = w then
    return 0;
  endif;
  return memory[w][n];
end;

function memory_holds_image(w: word_t): boolean;
begin
  return forall n: nibble_t do view_nibble(w, n) = image[w][n] endforall;
end;

procedure free_entry(e: entry_id_t);
begin
  entry[e].state := FREE;
  undefine entry[e].tag;
  undefine entry[e].data;
  undefine entry[e].pending;
  undefine entry[e].dirty;
  undefine entry[e].read;
end;

procedure allocate(e: entry_id_t; w: word_t);
begin
  entry[e].state := FILL;
  entry[e].tag := w;
  undefine entry[e].data;
  for n: nibble_t do
    entry[e].pending[n] := 0;
  endfor;
  entry[e].dirty := false;
  entry[e].read := READ_WAIT;
end;

procedure zero_open(e: entry_id_t);
begin
  entry[e].state := OPEN;
  for n: nibble_t do
    entry[e].data[n] := 0;
  endfor;
  undefine entry[e].pending;
  entry[e].dirty := true;
end;

procedure apply_sweep(var pixels: pixels_t; s: sweep_t);
begin
  for n: nibble_t do
    switch s.op
      case DECAY:
        if pixels[n] > s.step then
          pixels[n] := pixels[n] - s.step;
        else
          pixels[n] := 0;
        endif;
      case CLEAR_NIBBLES:
        if s.mask[n] then
          pixels[n] := 0;
        endif;
      case CLEAR_WORDS:
        pixels[n] := 0;
    endswitch;
  endfor;
end;

-- reset state after the full clear

startstate "cleared"
begin
  for w: word_t do
    for n: nibble_t do
      memory[w][n] := 0;
      image[w][n] := 0;
    endfor;
  endfor;
  for e: entry_id_t do
    free_entry(e);
    fill_data[e].valid := false;
    undefine fill_data[e].data;
  endfor;
  zero_write.valid := false;
  undefine zero_write.word;
end;

-- buffer accepts an update

ruleset w: word_t; n: nibble_t; v: step_t do
  rule "update arrives"
    !blocked(w) & (cached(w) | has_free())
  ==>
  var
    done: boolean;
  begin
    done := false;

    -- merge into the owner
    for e: entry_id_t do
      if holds(e, w) then
        switch entry[e].state
          case OPEN:
            entry[e].data[n] := max_value(entry[e].data[n], v);
            entry[e].dirty := true;
          case FILL:
            entry[e].pending[n] := max_value(entry[e].pending[n], v);
            entry[e].dirty := true;
          else
            Error "update meets an entry in an unknown state";
        endswitch;
        done := true;
      endif;
    endfor;

    -- allocate on a miss
    if !done then
      for e: entry_id_t do
        if !done & entry[e].state = FREE then
          allocate(e, w);
          entry[e].pending[n] := v;
          entry[e].dirty := true;
          done := true;
        endif;
      endfor;
    endif;

    image[w][n] := max_value(image[w][n], v);
  end;
end;

-- buffer accepts a sweep operation

procedure apply_on_hit(s: sweep_t);
begin
  for e: entry_id_t do
    if holds(e, s.word) then
      switch entry[e].state
        case OPEN:
          apply_sweep(entry[e].data, s);
          entry[e].dirty := true;
        else
          Error "decay or nibble clear meets an entry that is not open";
      endswitch;
    endif;
  endfor;
  apply_sweep(image[s.word], s);
end;

procedure open_for_sweep(w: word_t);
var
  done: boolean;
begin
  done := false;
  for e: entry_id_t do
    if !done & entry[e].state = FREE then
      allocate(e, w);
      done := true;
    endif;
  endfor;
end;

function sweep_ready(w: word_t): boolean;
begin
  return !blocked(w)
    & exists e: entry_id_t do holds(e, w) & entry[e].state = OPEN endexists;
end;

function sweep_opens(w: word_t): boolean;
begin
  return !blocked(w) & !cached(w) & has_free();
end;

-- A decay or nibble clear that misses opens the word and waits for the fill.
-- Its later arrival is the retry, so the waiting head is not a state of its
-- own here.
ruleset w: word_t do
  rule "decay or nibble clear opens word"
    sweep_opens(w)
  ==>
  begin
    open_for_sweep(w);
  end;
end;

ruleset w: word_t; t: step_t do
  rule "decay arrives"
    sweep_ready(w)
  ==>
  var
    s: sweep_t;
  begin
    s.op := DECAY;
    s.word := w;
    s.step := t;
    undefine s.mask;
    apply_on_hit(s);
  end;
end;

ruleset w: word_t; m: 1..(1 << NIBBLES) - 1 do
  rule "nibble clear arrives"
    sweep_ready(w)
  ==>
  var
    s: sweep_t;
  begin
    s.op := CLEAR_NIBBLES;
    s.word := w;
    undefine s.step;
    for n: nibble_t do
      s.mask[n] := ((m >> n) & 1) = 1;
    endfor;
    apply_on_hit(s);
  end;
end;

ruleset w: word_t do
  rule "word clear arrives on a hit"
    !blocked(w) & cached(w)
  ==>
  begin
    for e: entry_id_t do
      if holds(e, w) then
        switch entry[e].state
          case FILL:
            -- Cancel a read not yet granted, and drop one already in flight.
            if entry[e].read = READ_WAIT then
              entry[e].read := READ_NONE;
            endif;
            zero_open(e);
          case OPEN:
            zero_open(e);
          else
            Error "word clear meets an entry in an unknown state";
        endswitch;
      endif;
    endfor;
    for n: nibble_t do
      image[w][n] := 0;
    endfor;
  end;

  rule "word clear arrives on a miss"
    !cached(w) & !zero_write.valid
  ==>
  begin
    zero_write.valid := true;
    zero_write.word := w;
    for n: nibble_t do
      image[w][n] := 0;
    endfor;
  end;
end;

-- reclaimer

ruleset e: entry_id_t do
  rule "reclaimer frees clean entry"
    entry[e].state = OPEN & !entry[e].dirty & entry[e].read = READ_NONE
  ==>
  begin
    free_entry(e);
  end;
end;

-- macro port grants, in any order

ruleset e: entry_id_t do
  rule "macro writes back entry"
    entry[e].state = OPEN & entry[e].dirty
  ==>
  var
    w: word_t;
  begin
    w := entry[e].tag;
    assert entry[e].data = image[w] "write-back carries an old image";
    memory[w] := entry[e].data;
    entry[e].dirty := false;
  end;
end;

ruleset e: entry_id_t do
  rule "macro reads fill"
    entry[e].state = FILL & entry[e].read = READ_WAIT
  ==>
  begin
    if fill_data[e].valid then
      Error "second fill read for one entry";
    endif;
    fill_data[e].valid := true;
    fill_data[e].data := memory[entry[e].tag];
    entry[e].read := READ_FLIGHT;
  end;
end;

rule "macro writes zeros"
  zero_write.valid
==>
begin
  for n: nibble_t do
    memory[zero_write.word][n] := 0;
  endfor;
  zero_write.valid := false;
  undefine zero_write.word;
end;

-- The readout sees memory only, so a word that no entry holds must read back
-- as the image.
ruleset w: word_t do
  rule "macro reads for readout"
    !blocked(w) & !cached(w)
  ==>
  begin
    assert memory_holds_image(w) "readout misses a written-back operation";
  end;
end;

-- fill data arrives

ruleset e: entry_id_t do
  rule "buffer receives fill data"
    fill_data[e].valid
  ==>
  var
    merged: pixels_t;
  begin
    switch entry[e].state
      case FILL:
        if entry[e].read != READ_FLIGHT then
          Error "fill data for an entry that has not read";
        endif;
        for n: nibble_t do
          merged[n] := max_value(fill_data[e].data[n], entry[e].pending[n]);
        endfor;
        entry[e].state := OPEN;
        entry[e].data := merged;
        undefine entry[e].pending;
        entry[e].read := READ_NONE;
      case OPEN:
        if entry[e].read != READ_FLIGHT then
          Error "fill data for an open entry";
        endif;
        entry[e].read := READ_NONE;
      else
        Error "fill data for a free entry";
    endswitch;
    fill_data[e].valid := false;
    undefine fill_data[e].data;
  end;
end;

-- ownership

invariant "one entry per word"
  forall e1: entry_id_t do
    forall e2: entry_id_t do
      e1 = e2 | entry[e1].state = FREE | entry[e2].state = FREE
      | entry[e1].tag != entry[e2].tag
    endforall
  endforall;

invariant "fill data only for a reading entry"
  forall e: entry_id_t do
    !fill_data[e].valid
    | (entry[e].state != FREE & entry[e].read = READ_FLIGHT)
  endforall;

-- data

invariant "open entry holds the image"
  forall e: entry_id_t do
    entry[e].state != OPEN | entry[e].data = image[entry[e].tag]
  endforall;

invariant "clean entry matches memory"
  forall e: entry_id_t do
    entry[e].state != OPEN | entry[e].dirty
    | memory_holds_image(entry[e].tag)
  endforall;

invariant "fill completes to the image"
  forall e: entry_id_t do
    entry[e].state != FILL
    | (entry[e].read = READ_WAIT
       & forall n: nibble_t do
           max_value(view_nibble(entry[e].tag, n), entry[e].pending[n])
           = image[entry[e].tag][n]
         endforall)
    | (entry[e].read = READ_FLIGHT
       & forall n: nibble_t do
           max_value(fill_data[e].data[n], entry[e].pending[n])
           = image[entry[e].tag][n]
         endforall)
  endforall;

invariant "uncached word matches memory"
  forall w: word_t do
    cached(w) | memory_holds_image(w)
  endforall;

-- order

invariant "zero write precedes every later access"
  !zero_write.valid | !cached(zero_write.word);

liveness "every accepted operation reaches memory"
  forall w: word_t do
    memory[w] = image[w]
  endforall;

-- deadlock

liveness "every fill completes"
  forall e: entry_id_t do
    entry[e].state != FILL
  endforall;
