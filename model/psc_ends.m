-- PSC coordination between the two ends of one linear group

const
  LOSSY: 0;
  CHANNEL_DEPTH: 2;
  EVENT_BUDGET: 5;

  -- requests by rank
  R_NR: 0;
  R_DNR: 1;
  R_WTR: 2;
  R_MS: 3;
  R_SF: 4;
  R_FS: 5;
  R_SFP: 6;
  R_LO: 7;

  -- group states
  S_NORMAL: 0;
  S_UNAVAILABLE: 1;
  S_PROTECT_FAIL: 2;
  S_PROTECT_ADMIN: 3;
  S_WTR: 4;
  S_DNR: 5;

  -- operator commands
  ADMIN_NONE: 0;
  ADMIN_MS: 1;
  ADMIN_FS: 2;
  ADMIN_LO: 3;

type
  end_t: 0..1;
  request_t: 0..7;
  state_t: 0..5;
  admin_t: 0..3;
  path_t: 0..1;

  message_t: record
    request: request_t;
    path: path_t;
  end;

  -- the group word of one end; wtr stands for a count that is not zero
  end_rec: record
    state: state_t;
    sf_work: boolean;
    sf_prot: boolean;
    admin: admin_t;
    remote: request_t;
    wtr: boolean;
    owed: boolean;
    failed_in_protect: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

var
  ends: array [end_t] of end_rec;
  channel: array [end_t] of channel_t;
  revertive: boolean;
  budget: 0..EVENT_BUDGET;

-- local request of a word; entry is set when sf_work has just cleared in Protect (failure)
function local_request(e: end_rec; entry: boolean): request_t;
begin
  if e.admin = ADMIN_LO then return R_LO; endif;
  if e.sf_prot then return R_SFP; endif;
  if e.admin = ADMIN_FS then return R_FS; endif;
  if e.sf_work then return R_SF; endif;
  if e.admin = ADMIN_MS then return R_MS; endif;
  if entry then
    if revertive then return R_WTR; else return R_DNR; endif;
  endif;
  if e.state = S_WTR & e.wtr then return R_WTR; endif;
  if e.state = S_DNR then return R_DNR; endif;
  return R_NR;
end;

function selected(e: end_rec): path_t;
begin
  if e.state = S_NORMAL | e.state = S_UNAVAILABLE then return 0; endif;
  return 1;
end;

function state_of(d: request_t): state_t;
begin
  switch d
    case R_LO, R_SFP: return S_UNAVAILABLE;
    case R_FS, R_MS: return S_PROTECT_ADMIN;
    case R_SF: return S_PROTECT_FAIL;
    case R_WTR: return S_WTR;
    case R_DNR: return S_DNR;
  else
    return S_NORMAL;
  endswitch;
end;

-- message that a stored word sends
function message_of(e: end_rec): message_t;
var
  m: message_t;
  l: request_t;
begin
  l := local_request(e, false);
  if l >= e.remote then
    m.request := l;
  else
    m.request := R_NR;
  endif;
  m.path := selected(e);
  return m;
end;

-- Leave Protect (failure) through wait-to-restore, or DNR, both when the working path recovers and
-- when the far end's request falls to NR or DNR, so that a failure of both directions that clears at
-- both ends at once still waits.
procedure evaluate(var e: end_rec; sf_cleared: boolean);
var
  entry: boolean;
  l: request_t;
  d: request_t;
  next: state_t;
begin
  entry := e.state = S_PROTECT_FAIL & (sf_cleared | e.remote <= R_DNR);
  l := local_request(e, entry);
  if l >= e.remote then
    d := l;
  else
    d := e.remote;
  endif;
  next := state_of(d);
  if next = S_WTR & l = R_WTR & d = l then
    if entry then
      e.wtr := true;
    endif;
  else
    e.wtr := false;
  endif;
  e.state := next;
end;

procedure send(i: end_t);
var
  c: 0..CHANNEL_DEPTH;
begin
  c := channel[i].count;
  if c < CHANNEL_DEPTH then
    channel[i].slot[c] := message_of(ends[i]);
    channel[i].count := c + 1;
    ends[i].owed := false;
  else
    ends[i].owed := true;
  endif;
end;

procedure pop(i: end_t);
begin
  for k: 0..CHANNEL_DEPTH-2 do
    channel[i].slot[k] := channel[i].slot[k+1];
  endfor;
  channel[i].count := channel[i].count - 1;
  undefine channel[i].slot[channel[i].count];
end;

-- evaluate after an input and send the message when its content changed
procedure step(i: end_t; before: message_t; sf_cleared: boolean);
var
  again: end_rec;
  old: state_t;
begin
  old := ends[i].state;
  evaluate(ends[i], sf_cleared);
  again := ends[i];
  evaluate(again, false);
  assert again = ends[i] "evaluation of a stored word changes it";
  assert !(revertive & old = S_PROTECT_FAIL & ends[i].state = S_NORMAL & ends[i].failed_in_protect)
    "revertive end returns to working without wait-to-restore";
  ends[i].failed_in_protect := ends[i].state = S_PROTECT_FAIL
    & (ends[i].failed_in_protect | ends[i].sf_work);
  if message_of(ends[i]) != before then
    send(i);
  endif;
end;

function quiescent(): boolean;
var
  from0: message_t;
  from1: message_t;
begin
  from0 := message_of(ends[0]);
  from1 := message_of(ends[1]);
  return channel[0].count = 0 & channel[1].count = 0 & !ends[0].owed & !ends[1].owed
         & ends[0].remote = from1.request & ends[1].remote = from0.request;
end;

procedure reset_end(i: end_t);
begin
  ends[i].state := S_NORMAL;
  ends[i].sf_work := false;
  ends[i].sf_prot := false;
  ends[i].admin := ADMIN_NONE;
  ends[i].remote := R_NR;
  ends[i].wtr := false;
  ends[i].owed := false;
  ends[i].failed_in_protect := false;
end;

ruleset r: boolean do
  startstate "both ends provisioned"
  begin
    revertive := r;
    budget := EVENT_BUDGET;
    for i: end_t do
      reset_end(i);
      channel[i].count := 0;
      undefine channel[i].slot;
    endfor;
  end;
endruleset;

ruleset i: end_t do

  rule "working path fails"
    budget > 0 & !ends[i].sf_work
  ==>
  var before: message_t;
  begin
    before := message_of(ends[i]);
    budget := budget - 1;
    ends[i].sf_work := true;
    step(i, before, false);
  end;

  rule "working path recovers"
    budget > 0 & ends[i].sf_work
  ==>
  var before: message_t;
  begin
    before := message_of(ends[i]);
    budget := budget - 1;
    ends[i].sf_work := false;
    step(i, before, true);
  end;

  rule "protection path fails or recovers"
    budget > 0
  ==>
  var before: message_t;
  begin
    before := message_of(ends[i]);
    budget := budget - 1;
    ends[i].sf_prot := !ends[i].sf_prot;
    step(i, before, false);
  end;

  ruleset c: admin_t do
    rule "operator command"
      budget > 0 & ends[i].admin != c
    ==>
    var before: message_t;
    begin
      before := message_of(ends[i]);
      budget := budget - 1;
      ends[i].admin := c;
      step(i, before, false);
    end;
  endruleset;

  rule "wait-to-restore count reaches zero"
    ends[i].state = S_WTR & ends[i].wtr
  ==>
  var before: message_t;
  begin
    before := message_of(ends[i]);
    ends[i].wtr := false;
    step(i, before, false);
  end;

  rule "message arrives"
    channel[1-i].count > 0
  ==>
  var before: message_t;
  var m: message_t;
  begin
    m := channel[1-i].slot[0];
    pop(1-i);
    -- Path must follow the request: protection for FS, SF, MS, WTR and DNR, working for LO and SF-P.
    if m.request = R_LO | m.request = R_SFP then
      assert m.path = 0 "unexpected message: LO or SF-P with Path 1";
    elsif m.request != R_NR then
      assert m.path = 1 "unexpected message: request on protection with Path 0";
    endif;
    before := message_of(ends[i]);
    ends[i].remote := m.request;
    step(i, before, false);
  end;

  rule "owed message leaves"
    ends[i].owed & channel[i].count < CHANNEL_DEPTH
  ==>
  begin
    send(i);
  end;

  rule "message is lost"
    LOSSY = 1 & channel[i].count > 0
  ==>
  begin
    pop(i);
  end;

  rule "refresh pass"
    LOSSY = 1 & channel[i].count = 0
  ==>
  begin
    send(i);
  end;

  rule "software writes the group"
    LOSSY = 1 & budget > 0
  ==>
  begin
    budget := budget - 1;
    reset_end(i);
    send(i);
  end;

endruleset;

rule "nothing left to do"
  budget = 0 & quiescent()
==>
begin
end;

invariant "selections agree when both ends know the other's request"
  quiescent() -> selected(ends[0]) = selected(ends[1]);

invariant "every change reaches the far end without loss"
  LOSSY = 1 | !(channel[0].count = 0 & channel[1].count = 0 & !ends[0].owed & !ends[1].owed)
  | quiescent();

liveness "both ends can settle"
  quiescent();
