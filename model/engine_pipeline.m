-- Group engine pipeline, cycle by cycle

const
  GROUPS: 2;
  EVENT_BUDGET: 4;
  FIFO_RECORDS: 1;
  CAPACITY: FIFO_RECORDS + 1;
  RESTART_ON_KEEP: 1;
  FORWARD_OPEN: 1;
  EGRESS_OPEN: 1;

  K_NONE: 0;
  K_SET: 1;
  K_READ: 2;
  K_OWED: 3;

type
  group_t: 0..GROUPS-1;
  version_t: 0..EVENT_BUDGET;
  kind_t: 0..3;
  count_t: 0..CAPACITY;

  -- state fields: selection, message content and a version that every state change advances
  word_t: record
    sel: boolean;
    msg: boolean;
    ver: version_t;
  end;

  -- fields resolved in cycle 6: update and message owed
  owed_t: record
    update: boolean;
    message: boolean;
  end;

  event_t: record
    kind: kind_t;
    group: group_t;
    sel: boolean;
    msg: boolean;
  end;

  record_t: record
    group: group_t;
    ver: version_t;
    value: boolean;
  end;

  fifo_t: record
    count: count_t;
    slot: array [0..CAPACITY-1] of record_t;
  end;

  memory_t: record
    valid: boolean;
    group: group_t;
  end;

  write_t: record
    valid: boolean;
    group: group_t;
    word: word_t;
    owed: owed_t;
  end;

var
  -- group table and switchover table, one entry per group
  table_word: array [group_t] of word_t;
  table_owed: array [group_t] of owed_t;

  -- read port: address at the macro (t+1), latched for the falling edge (t+2), data register (t+3)
  read_at_macro: memory_t;
  read_latched: memory_t;
  read_word: word_t;
  read_owed: owed_t;
  read_undefined: boolean;

  -- write port: address at the macro (t+1), latched for the falling edge (t+2)
  write_at_macro: write_t;
  write_latched: write_t;

  -- events by stage (2 is the arbiter's register)
  ev: array [2..9] of event_t;

  -- forwarding selects compared in cycle 4
  hit1: array [5..6] of boolean;
  hit2: boolean;
  hit3: boolean;
  hit4: boolean;
  forward_word: word_t;
  forward_hit: boolean;

  -- results: state fields from cycle 5, owed bits from cycle 6
  result_word: array [6..8] of word_t;
  old_word: word_t;
  result_owed: array [7..9] of owed_t;
  base_owed: owed_t;

  -- update unit
  update_fifo: fifo_t;
  message_fifo: fifo_t;
  message_beat: 0..1;
  update_room: boolean;
  message_room: boolean;
  owed_set: boolean;

  -- owed-update scan
  scan_left: 0..GROUPS;
  scan_group: group_t;

  -- reference: state after every event evaluated so far, and what the links last carried
  reference_word: array [group_t] of word_t;
  reference_owed: array [group_t] of owed_t;
  read_expected: word_t;
  sent_update: array [group_t] of record_t;
  sent_message: array [group_t] of record_t;
  budget: 0..EVENT_BUDGET;

procedure clear_event(var e: event_t);
begin
  e.kind := K_NONE;
  undefine e.group;
  undefine e.sel;
  undefine e.msg;
end;

function live(e: event_t): boolean;
begin
  return e.kind != K_NONE;
end;

function same_group(a: event_t; b: event_t): boolean;
begin
  return live(a) & live(b) & a.group = b.group;
end;

procedure push(var f: fifo_t; r: record_t);
begin
  f.slot[f.count] := r;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for k: 0..CAPACITY-2 do
    f.slot[k] := f.slot[k+1];
  endfor;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

function updates_sent(): boolean;
begin
  for g: group_t do
    if reference_owed[g].update | sent_update[g].value != reference_word[g].sel then return false; endif;
  endfor;
  return update_fifo.count = 0;
end;

function messages_sent(): boolean;
begin
  for g: group_t do
    if reference_owed[g].message | sent_message[g].value != reference_word[g].msg then return false; endif;
  endfor;
  return message_fifo.count = 0;
end;

function quiescent(): boolean;
begin
  for s: 2..9 do
    if live(ev[s]) then return false; endif;
  endfor;
  for g: group_t do
    if reference_owed[g].update | reference_owed[g].message then return false; endif;
  endfor;
  return update_fifo.count = 0 & message_fifo.count = 0 & scan_left = 0 & !owed_set
         & !write_at_macro.valid & !write_latched.valid;
end;

-- one clock cycle: the arbiter's choice, and the readiness of the two links
ruleset choice: 0..10; fwd_ready: boolean; egr_ready: boolean do
  rule "clock"
    choice = 0 | budget > 0
  ==>
  var
    next_event: event_t;
    base: word_t;
    word: word_t;
    owed_in: owed_t;
    owed_out: owed_t;
    want_update: boolean;
    want_message: boolean;
    pushed_update: boolean;
    pushed_message: boolean;
    popped_update: boolean;
    popped_message: boolean;
    r: record_t;
    next_write: write_t;
    next_read: memory_t;
    next_read_word: word_t;
    next_read_owed: owed_t;
    next_read_undefined: boolean;
    next_hit1: boolean;
    next_hit2: boolean;
    next_hit3: boolean;
    next_hit4: boolean;
    next_forward_word: word_t;
    next_forward_hit: boolean;
    next_base_owed: owed_t;
    next_result_word: word_t;
    next_old_word: word_t;
    next_owed_set: boolean;
    update_start: count_t;
    message_start: count_t;
  begin
    -- arbiter: external event, else the owed scan while either FIFO has room
    clear_event(next_event);
    if choice >= 1 & choice <= 8 then
      next_event.kind := K_SET;
      next_event.group := (choice - 1) / 4;
      next_event.sel := ((choice - 1) / 2) % 2 = 1;
      next_event.msg := (choice - 1) % 2 = 1;
      budget := budget - 1;
    elsif choice >= 9 then
      next_event.kind := K_READ;
      next_event.group := choice - 9;
      budget := budget - 1;
    elsif scan_left > 0 & (update_room | message_room) then
      next_event.kind := K_OWED;
      next_event.group := scan_group;
      scan_group := (scan_group + 1) % GROUPS;
      scan_left := scan_left - 1;
    endif;
    if owed_set then
      scan_left := GROUPS;
    endif;

    update_start := update_fifo.count;
    message_start := message_fifo.count;

    -- links: the head of each FIFO sits in the output register, and a record pushed now leaves next cycle
    popped_update := false;
    if fwd_ready & FORWARD_OPEN = 1 & update_fifo.count > 0 then
      r := update_fifo.slot[0];
      assert r.ver > sent_update[r.group].ver "older selection sent after a newer one";
      sent_update[r.group] := r;
      pop(update_fifo);
      popped_update := true;
    endif;
    popped_message := false;
    if egr_ready & EGRESS_OPEN = 1 & message_fifo.count > 0 then
      if message_beat = 0 then
        message_beat := 1;
      else
        r := message_fifo.slot[0];
        assert r.ver > sent_message[r.group].ver "older message sent after a newer one";
        sent_message[r.group] := r;
        pop(message_fifo);
        popped_message := true;
        message_beat := 0;
      endif;
    endif;

    -- cycle 6: resolve the owed bits, push records, write back
    next_owed_set := false;
    next_write.valid := false;
    undefine next_write.group;
    undefine next_write.word;
    undefine next_write.owed;
    pushed_update := false;
    pushed_message := false;
    if live(ev[6]) then
      if hit1[6] then
        owed_in := result_owed[7];
      else
        owed_in := base_owed;
      endif;
      assert owed_in = reference_owed[ev[6].group] "owed bits of an older event used";
      word := result_word[6];
      want_update := false;
      want_message := false;
      if ev[6].kind = K_SET then
        want_update := word.sel != old_word.sel;
        want_message := word.msg != old_word.msg;
      elsif ev[6].kind = K_OWED then
        want_update := owed_in.update;
        want_message := owed_in.message;
      elsif ev[6].kind = K_READ then
        assert word = read_expected "read returns another word";
      endif;
      owed_out := owed_in;
      if want_update then
        owed_out.update := !update_room;
        if update_room then
          assert update_start < CAPACITY "update pushed into a full FIFO";
          r.group := ev[6].group;
          r.ver := word.ver;
          r.value := word.sel;
          push(update_fifo, r);
          pushed_update := true;
        else
          next_owed_set := true;
        endif;
      endif;
      if want_message then
        owed_out.message := !message_room;
        if message_room then
          assert message_start < CAPACITY "message pushed into a full FIFO";
          r.group := ev[6].group;
          r.ver := word.ver;
          r.value := word.msg;
          push(message_fifo, r);
          pushed_message := true;
        else
          next_owed_set := true;
        endif;
      endif;
      -- a kept bit restarts the scan, which has already passed this group
      if RESTART_ON_KEEP = 0 & ev[6].kind = K_OWED then
        next_owed_set := (want_update & !update_room & !owed_in.update)
                         | (want_message & !message_room & !owed_in.message);
      endif;
      reference_owed[ev[6].group] := owed_out;
      next_write.valid := true;
      next_write.group := ev[6].group;
      next_write.word := word;
      next_write.owed := owed_out;
    else
      undefine owed_out;
    endif;

    -- cycle 5: forward, evaluate, and pre-select the owed bits for cycle 6
    undefine next_result_word;
    undefine next_old_word;
    undefine next_base_owed;
    if live(ev[5]) then
      if hit1[5] then
        base := result_word[6];
      elsif forward_hit then
        base := forward_word;
      else
        assert !read_undefined "undefined read used";
        base := read_word;
      endif;
      assert base = reference_word[ev[5].group] "word of an older event used";
      word := base;
      if ev[5].kind = K_SET then
        word.sel := ev[5].sel;
        word.msg := ev[5].msg;
        word.ver := word.ver + 1;
      elsif ev[5].kind = K_READ then
        read_expected := base;
      endif;
      reference_word[ev[5].group] := word;
      next_result_word := word;
      next_old_word := base;
      if hit2 then
        next_base_owed := result_owed[7];
      elsif hit3 then
        next_base_owed := result_owed[8];
      elsif hit4 then
        next_base_owed := result_owed[9];
      else
        assert !read_undefined "undefined read used";
        next_base_owed := read_owed;
      endif;
    endif;

    -- cycle 4: compare the groups ahead and pre-select the older results
    next_hit1 := same_group(ev[4], ev[5]);
    next_hit2 := same_group(ev[4], ev[6]);
    next_hit3 := same_group(ev[4], ev[7]);
    next_hit4 := same_group(ev[4], ev[8]);
    next_forward_hit := next_hit2 | next_hit3 | next_hit4;
    if next_hit2 then
      next_forward_word := result_word[6];
    elsif next_hit3 then
      next_forward_word := result_word[7];
    elsif next_hit4 then
      next_forward_word := result_word[8];
    else
      undefine next_forward_word;
    endif;

    -- macros: write and read after the falling edge
    undefine next_read_word;
    undefine next_read_owed;
    next_read_undefined := false;
    if read_latched.valid then
      if write_latched.valid & write_latched.group = read_latched.group then
        next_read_undefined := true;
      else
        next_read_word := table_word[read_latched.group];
        next_read_owed := table_owed[read_latched.group];
      endif;
    endif;
    if write_latched.valid then
      table_word[write_latched.group] := write_latched.word;
      table_owed[write_latched.group] := write_latched.owed;
    endif;

    -- cycle 2: read address to the wrappers
    next_read.valid := live(ev[2]);
    if live(ev[2]) then
      next_read.group := ev[2].group;
    else
      undefine next_read.group;
    endif;

    -- room for the record decided next cycle, after this cycle's transfers
    update_room := update_fifo.count < CAPACITY;
    message_room := message_fifo.count < CAPACITY;

    -- advance the registers
    owed_set := next_owed_set;
    result_owed[9] := result_owed[8];
    result_owed[8] := result_owed[7];
    result_owed[7] := owed_out;
    result_word[8] := result_word[7];
    result_word[7] := result_word[6];
    result_word[6] := next_result_word;
    old_word := next_old_word;
    base_owed := next_base_owed;
    hit1[6] := hit1[5];
    hit1[5] := next_hit1;
    hit2 := next_hit2;
    hit3 := next_hit3;
    hit4 := next_hit4;
    forward_hit := next_forward_hit;
    forward_word := next_forward_word;
    for s: 3..9 do
      ev[12 - s] := ev[11 - s];
    endfor;
    ev[2] := next_event;
    read_word := next_read_word;
    read_owed := next_read_owed;
    read_undefined := next_read_undefined;
    read_latched := read_at_macro;
    read_at_macro := next_read;
    write_latched := write_at_macro;
    write_at_macro := next_write;

    -- drop what no live stage will read
    if !live(ev[9]) then undefine result_owed[9]; endif;
    if !live(ev[8]) then undefine result_owed[8]; undefine result_word[8]; endif;
    if !live(ev[7]) then undefine result_owed[7]; undefine result_word[7]; endif;
    if !live(ev[6]) then undefine result_word[6]; undefine old_word; undefine base_owed; endif;
    if !live(ev[5]) then
      hit1[5] := false;
      hit2 := false;
      hit3 := false;
      hit4 := false;
      forward_hit := false;
      undefine forward_word;
      undefine read_word;
      undefine read_owed;
      read_undefined := false;
    endif;
    if !live(ev[6]) then hit1[6] := false; endif;
    if !(live(ev[6]) & ev[6].kind = K_READ) then undefine read_expected; endif;
    if !write_latched.valid then undefine write_latched.group; undefine write_latched.word; undefine write_latched.owed; endif;
    if !write_at_macro.valid then undefine write_at_macro.group; undefine write_at_macro.word; undefine write_at_macro.owed; endif;
    if !read_latched.valid then undefine read_latched.group; endif;
    if !read_at_macro.valid then undefine read_at_macro.group; endif;
    if scan_left = 0 then scan_group := 0; endif;
  end;
endruleset;

startstate "after initialization"
begin
  for g: group_t do
    table_word[g].sel := false;
    table_word[g].msg := false;
    table_word[g].ver := 0;
    table_owed[g].update := false;
    table_owed[g].message := false;
    reference_word[g] := table_word[g];
    reference_owed[g] := table_owed[g];
    sent_update[g].group := g;
    sent_update[g].ver := 0;
    sent_update[g].value := false;
    sent_message[g] := sent_update[g];
  endfor;
  read_at_macro.valid := false;
  undefine read_at_macro.group;
  read_latched := read_at_macro;
  undefine read_word;
  undefine read_owed;
  read_undefined := false;
  write_at_macro.valid := false;
  undefine write_at_macro.group;
  undefine write_at_macro.word;
  undefine write_at_macro.owed;
  write_latched := write_at_macro;
  for s: 2..9 do
    clear_event(ev[s]);
  endfor;
  hit1[5] := false;
  hit1[6] := false;
  hit2 := false;
  hit3 := false;
  hit4 := false;
  forward_hit := false;
  undefine forward_word;
  undefine result_word;
  undefine old_word;
  undefine result_owed;
  undefine base_owed;
  undefine read_expected;
  update_fifo.count := 0;
  undefine update_fifo.slot;
  message_fifo.count := 0;
  undefine message_fifo.slot;
  message_beat := 0;
  update_room := true;
  message_room := true;
  owed_set := false;
  scan_left := 0;
  scan_group := 0;
  budget := EVENT_BUDGET;
end;

invariant "the last update and message carry the group's latest state"
  quiescent() ->
  forall g: group_t do
    sent_update[g].value = reference_word[g].sel & sent_message[g].value = reference_word[g].msg
  endforall;

invariant "the tables hold the latest state when the pipeline is empty"
  quiescent() ->
  forall g: group_t do
    table_word[g] = reference_word[g] & table_owed[g] = reference_owed[g]
  endforall;

invariant "every owed bit has a scan or an event still to visit it"
  forall g: group_t do
    (reference_owed[g].update | reference_owed[g].message)
    -> (owed_set | scan_left > (g + GROUPS - scan_group) % GROUPS
        | exists s: 2..6 do live(ev[s]) & ev[s].group = g & ev[s].kind != K_READ endexists)
  endforall;

liveness "every owed record is sent once the links take data"
  quiescent();

liveness "every owed update is sent once the forwarding link takes data, whatever the egress link does"
  updates_sent();

liveness "every owed message is sent once the egress link takes data, whatever the forwarding link does"
  messages_sent();
