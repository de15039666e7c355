-- The first descriptor needs six entries, more than the store holds, so it
-- progresses only through intermediate flushes.  Positions carry a wrap bit
-- as in the RTL, so a late completion can alias a newer position.
const
  STORE_ENTRIES: 4;
  POSITIONS: 8;
  FLUSH_INTERVAL: 1;
  DESCRIPTORS: 3;
  MAX_WRITES: 3;
  TAG_INDICES: 2;
  EPOCHS: 2;
  MAX_DROPS: 3;
  MAX_RESETS: 1;
  CHANNEL_DEPTH: 8;
  COMPLETION_SLOTS: 4;
  CLASSES: 2;

type
  position_t: 0..POSITIONS - 1;
  slot_t: 0..STORE_ENTRIES - 1;
  count_t: 0..POSITIONS;
  descriptor_t: 0..DESCRIPTORS - 1;
  covered_t: -1..DESCRIPTORS - 1;
  sequence_t: 0..MAX_WRITES - 1;
  index_t: 0..TAG_INDICES - 1;
  epoch_t: 0..EPOCHS - 1;
  class_t: 0..CLASSES - 1;
  kind_t: enum { WRITE, FLUSH };

  entry_t: record
    kind: kind_t;
    descriptor: descriptor_t;
    sequence: sequence_t;
    covered: covered_t;
  end;

  tag_t: record
    epoch: epoch_t;
    index: index_t;
  end;

  tlp_t: record
    kind: kind_t;
    descriptor: descriptor_t;
    sequence: sequence_t;
    tag: tag_t;
    class: class_t;
    previous_run: boolean;
  end;

  score_t: record
    valid: boolean;
    superseded: boolean;
    position: position_t;
    covered: covered_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- replay store
  store: array [slot_t] of entry_t;
  head: position_t;
  tail: position_t;
  send: position_t;

  -- ingress and flush insertion
  next_descriptor: 0..DESCRIPTORS;
  next_sequence: 0..MAX_WRITES;
  since_flush: 0..FLUSH_INTERVAL;
  final_due: boolean;
  last_ended: covered_t;

  -- scoreboard and epochs
  score: array [index_t] of score_t;
  epoch: epoch_t;
  epoch_current: boolean;
  retiring: array [epoch_t] of boolean;

  -- link state
  link_up: boolean;
  replaying: boolean;
  drops: 0..MAX_DROPS;
  resets: 0..MAX_RESETS;
  quiet: boolean;
  tc_in_use: class_t;

  -- messages in flight
  channel: array [0..CHANNEL_DEPTH - 1] of tlp_t;
  channel_count: 0..CHANNEL_DEPTH;
  completions: array [0..COMPLETION_SLOTS - 1] of completion_t;

  -- partner memory and reports
  landed: array [descriptor_t] of array [sequence_t] of boolean;
  done: array [descriptor_t] of boolean;
  proven: covered_t;
  reported: 0..DESCRIPTORS;

function writes_of(d: descriptor_t): 1..MAX_WRITES;
begin
  if d = 0 then return 3; elsif d = 1 then return 2; else return 1; endif;
end;

function distance(first: position_t; last: position_t): count_t;
begin
  return (last + POSITIONS - first) % POSITIONS;
end;

function occupancy(): count_t;
begin
  return distance(tail, head);
end;

function in_range(p: position_t): boolean;
begin
  return distance(tail, p) < distance(tail, head);
end;

function free_index(): boolean;
begin
  return exists i: index_t do !score[i].valid endexists;
end;

function slot(p: position_t): slot_t;
begin
  return p % STORE_ENTRIES;
end;

procedure push_channel(t: tlp_t);
begin
  assert channel_count < CHANNEL_DEPTH "channel overflow";
  channel[channel_count] := t;
  channel[channel_count].class := tc_in_use;
  channel[channel_count].previous_run := false;
  channel_count := channel_count + 1;
end;

procedure remove_channel(k: 0..CHANNEL_DEPTH - 1);
begin
  for i: 0..CHANNEL_DEPTH - 2 do
    if i >= k then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;
end;

-- reads of the previous run are answered within the quiet time
procedure keep_posted_writes();
var
  k: 0..CHANNEL_DEPTH;
begin
  k := 0;
  while k < channel_count do
    if channel[k].kind = FLUSH then
      remove_channel(k);
    else
      channel[k].previous_run := true;
      k := k + 1;
    endif;
  endwhile;
end;

procedure clear_channel();
begin
  for i: 0..CHANNEL_DEPTH - 1 do
    undefine channel[i];
  endfor;
  channel_count := 0;
end;

-- completions are kept sorted so that their order in the array carries no state
procedure add_completion(t: tag_t);
var
  c: completion_t;
  n: completion_t;
  placed: boolean;
begin
  assert !completions[COMPLETION_SLOTS - 1].valid "completion slots overflow";
  c.valid := true;
  c.tag := t;
  placed := false;
  for i: 0..COMPLETION_SLOTS - 1 do
    if !placed then
      if !completions[i].valid then
        completions[i] := c;
        placed := true;
      elsif completions[i].tag.epoch * TAG_INDICES + completions[i].tag.index > t.epoch * TAG_INDICES + t.index then
        n := completions[i];
        completions[i] := c;
        c := n;
      endif;
    endif;
  endfor;
end;

procedure remove_completion(k: 0..COMPLETION_SLOTS - 1);
begin
  for i: 0..COMPLETION_SLOTS - 2 do
    if i >= k then
      completions[i] := completions[i + 1];
    endif;
  endfor;
  undefine completions[COMPLETION_SLOTS - 1];
  completions[COMPLETION_SLOTS - 1].valid := false;
end;

procedure remove_epoch(e: epoch_t);
var
  k: 0..COMPLETION_SLOTS;
begin
  k := 0;
  while k < COMPLETION_SLOTS do
    if !completions[k].valid then
      k := k + 1;
    elsif completions[k].tag.epoch = e then
      remove_completion(k);
    else
      k := k + 1;
    endif;
  endwhile;
end;

procedure remove_all_completions();
begin
  for i: 0..COMPLETION_SLOTS - 1 do
    undefine completions[i];
    completions[i].valid := false;
  endfor;
end;

procedure release(i: index_t);
begin
  undefine score[i];
  score[i].valid := false;
end;

procedure issue_flush(p: position_t);
var
  t: tlp_t;
  i: index_t;
begin
  i := 0;
  while score[i].valid do
    i := i + 1;
  endwhile;
  score[i].valid := true;
  score[i].superseded := false;
  score[i].position := p;
  score[i].covered := store[slot(p)].covered;
  t.kind := FLUSH;
  t.descriptor := 0;
  t.sequence := 0;
  t.tag.epoch := epoch;
  t.tag.index := i;
  push_channel(t);
end;

procedure send_write(p: position_t);
var
  t: tlp_t;
begin
  t.kind := WRITE;
  t.descriptor := store[slot(p)].descriptor;
  t.sequence := store[slot(p)].sequence;
  t.tag.epoch := 0;
  t.tag.index := 0;
  push_channel(t);
end;

-- link drop and flush time-out share this sequence
procedure drop_link();
begin
  for i: index_t do
    release(i);
  endfor;
  clear_channel();
  if epoch_current then
    retiring[epoch] := true;
  endif;
  epoch_current := false;
  send := tail;
  replaying := send != head;
  drops := drops + 1;
end;

-- done bits are set from the proven frontier up to the covered descriptor
procedure mark_done(c: covered_t);
begin
  assert c >= proven "covered descriptor moves back";
  for d: descriptor_t do
    if d > proven & d <= c then
      done[d] := true;
    endif;
  endfor;
  proven := c;
end;

function open_for_traffic(): boolean;
begin
  return link_up & epoch_current & !replaying & !quiet;
end;

-- ingress

rule "write"
  open_for_traffic() &
  next_descriptor < DESCRIPTORS &
  !final_due &
  since_flush < FLUSH_INTERVAL &
  occupancy() < STORE_ENTRIES
==>
begin
  store[slot(head)].kind := WRITE;
  store[slot(head)].descriptor := next_descriptor;
  store[slot(head)].sequence := next_sequence;
  undefine store[slot(head)].covered;
  send_write(head);
  head := (head + 1) % POSITIONS;
  send := head;
  since_flush := since_flush + 1;
  next_sequence := next_sequence + 1;
  if next_sequence = writes_of(next_descriptor) then
    final_due := true;
  endif;
end;

rule "flush"
  open_for_traffic() &
  next_descriptor < DESCRIPTORS &
  (final_due | since_flush = FLUSH_INTERVAL) &
  occupancy() < STORE_ENTRIES &
  free_index()
==>
begin
  store[slot(head)].kind := FLUSH;
  undefine store[slot(head)].descriptor;
  undefine store[slot(head)].sequence;
  if final_due then
    last_ended := next_descriptor;
  endif;
  store[slot(head)].covered := last_ended;
  issue_flush(head);
  head := (head + 1) % POSITIONS;
  send := head;
  since_flush := 0;
  if final_due then
    final_due := false;
    next_descriptor := next_descriptor + 1;
    next_sequence := 0;
  endif;
end;

-- partner

-- TLPs of one class stay in order, and a TLP may pass those of another class
ruleset k: 0..CHANNEL_DEPTH - 1 do
  rule "partner takes a TLP"
    link_up & k < channel_count &
    !exists j: 0..CHANNEL_DEPTH - 1 do j < k & channel[j].class = channel[k].class endexists
  ==>
  var
    t: tlp_t;
  begin
    t := channel[k];
    remove_channel(k);
    if t.kind = FLUSH then
      add_completion(t.tag);
    elsif t.previous_run then
      cover "a write of the previous run lands after the reset" true;
      -- the new run may write the same lines again
      assert !exists d: descriptor_t do exists s: sequence_t do landed[d][s] endexists endexists
        "a write of the previous run lands after a write of the new run";
    else
      landed[t.descriptor][t.sequence] := true;
    endif;
  end;
endruleset;

ruleset k: 0..COMPLETION_SLOTS - 1 do
  rule "completion"
    completions[k].valid
  ==>
  var
    t: tag_t;
    p: position_t;
    old_tail: position_t;
  begin
    t := completions[k].tag;
    remove_completion(k);
    if quiet | !epoch_current | t.epoch != epoch then
      cover "stale completion dropped" true;
      cover "completion dropped in the quiet time" quiet;
    else
      assert score[t.index].valid "completion for a tag that is not outstanding";
      if score[t.index].superseded then
        cover "superseded completion" true;
        cover "superseded completion aliases a live position" in_range(score[t.index].position);
        release(t.index);
      elsif in_range(score[t.index].position) then
        p := score[t.index].position;
        old_tail := tail;
        tail := (p + 1) % POSITIONS;
        for i: index_t do
          if i != t.index & score[i].valid then
            if distance(old_tail, score[i].position) < distance(old_tail, tail) then
              score[i].superseded := true;
            endif;
          endif;
        endfor;
        for q: position_t do
          if distance(old_tail, q) < distance(old_tail, tail) then
            if isundefined(store[slot(q)].kind) then
              error "tail moved back over free entries";
            elsif store[slot(q)].kind = WRITE then
              assert landed[store[slot(q)].descriptor][store[slot(q)].sequence] "entry freed before its write landed";
            endif;
            undefine store[slot(q)];
          endif;
        endfor;
        mark_done(score[t.index].covered);
        release(t.index);
      else
        error "outstanding tag outside tail..head that is not superseded";
      endif;
    endif;
  end;
endruleset;

-- reorder buffer

rule "report"
  reported < DESCRIPTORS & done[reported]
==>
begin
  for s: sequence_t do
    if s < writes_of(reported) then
      assert landed[reported][s] "descriptor reported before its writes landed";
    endif;
  endfor;
  done[reported] := false;
  reported := reported + 1;
end;

-- link events

ruleset i: index_t do
  rule "flush time-out"
    epoch_current & score[i].valid & !score[i].superseded & drops < MAX_DROPS
  ==>
  begin
    drop_link();
  end;
endruleset;

-- software changes CTRL.TC only with the store empty, and after a core reset
-- only once the new run has reported a descriptor
rule "class change"
  occupancy() = 0 & (resets = 0 | reported > 0)
==>
begin
  cover "class change after a core reset" resets > 0;
  tc_in_use := (tc_in_use + 1) % CLASSES;
end;

rule "link down"
  link_up & drops < MAX_DROPS
==>
begin
  link_up := false;
  drop_link();
end;

rule "link up"
  !link_up
==>
begin
  link_up := true;
end;

rule "enter epoch"
  link_up & !epoch_current & !retiring[(epoch + 1) % EPOCHS]
==>
begin
  cover "epoch value used again" drops = MAX_DROPS;
  epoch := (epoch + 1) % EPOCHS;
  epoch_current := true;
end;

rule "replay"
  link_up & epoch_current & replaying &
  (store[slot(send)].kind = WRITE | free_index())
==>
begin
  if store[slot(send)].kind = WRITE then
    send_write(send);
  else
    cover "flush re-issued by a replay" true;
    issue_flush(send);
  endif;
  send := (send + 1) % POSITIONS;
  replaying := send != head;
end;

-- Every completion of a left epoch arrives within CPL_TIMEOUT of its read, so
-- when the epoch's retirement timer expires none of them is still in flight.
ruleset e: epoch_t do
  rule "epoch retired"
    retiring[e]
  ==>
  begin
    retiring[e] := false;
    remove_epoch(e);
  end;
endruleset;

-- core reset

rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  for q: slot_t do
    undefine store[q];
  endfor;
  head := 0;
  tail := 0;
  send := 0;
  next_descriptor := 0;
  next_sequence := 0;
  since_flush := 0;
  final_due := false;
  last_ended := -1;
  for i: index_t do
    release(i);
  endfor;
  epoch := 0;
  epoch_current := true;
  for e: epoch_t do
    retiring[e] := false;
  endfor;
  replaying := false;
  quiet := true;

  -- posted writes stay in the controller, and software writes the previous
  -- run's class to CTRL.TC before CTRL.ENABLE, so tc_in_use is kept
  keep_posted_writes();

  for d: descriptor_t do
    for s: sequence_t do
      landed[d][s] := false;
    endfor;
    done[d] := false;
  endfor;
  proven := -1;
  reported := 0;
end;

-- The quiet time ends one programmed CPL_TIMEOUT after the block is enabled
-- again, and CPL_TIMEOUT covers the partner's answer time, so every completion
-- of a read issued before the reset has arrived and been dropped when it ends.
rule "quiet time ends"
  quiet
==>
begin
  quiet := false;
  remove_all_completions();
end;

rule "finished"
  reported = DESCRIPTORS
==>
begin
end;

startstate
begin
  for q: slot_t do
    undefine store[q];
  endfor;
  head := 0;
  tail := 0;
  send := 0;
  next_descriptor := 0;
  next_sequence := 0;
  since_flush := 0;
  final_due := false;
  last_ended := -1;
  for i: index_t do
    release(i);
  endfor;
  epoch := 0;
  epoch_current := true;
  for e: epoch_t do
    retiring[e] := false;
  endfor;
  link_up := true;
  replaying := false;
  drops := 0;
  resets := 0;
  quiet := false;
  tc_in_use := 0;
  clear_channel();
  remove_all_completions();
  for d: descriptor_t do
    for s: sequence_t do
      landed[d][s] := false;
    endfor;
    done[d] := false;
  endfor;
  proven := -1;
  reported := 0;
end;

-- ownership and order

invariant "store holds at most its entries"
  occupancy() <= STORE_ENTRIES;

invariant "send pointer lies between tail and head"
  distance(tail, send) <= distance(tail, head);

invariant "an outstanding tag that is not superseded lies between tail and head"
  forall i: index_t do
    score[i].valid & !score[i].superseded -> in_range(score[i].position)
  endforall;

invariant "two live tags never hold one position"
  forall i: index_t do forall j: index_t do
    i != j & score[i].valid & score[j].valid & !score[i].superseded & !score[j].superseded ->
      score[i].position != score[j].position
  endforall endforall;

invariant "a done descriptor has all its writes landed"
  forall d: descriptor_t do
    done[d] -> forall s: sequence_t do s < writes_of(d) -> landed[d][s] endforall
  endforall;

invariant "only an ended descriptor is done"
  forall d: descriptor_t do
    done[d] -> d < next_descriptor
  endforall;

liveness "every descriptor is reported"
  reported = DESCRIPTORS;
