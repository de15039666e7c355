-- One firing of the cycle rule is one core_clk cycle.  The link side runs as
-- separate rules, so it interleaves with core cycles in any way.
const
  STORE_ENTRIES: 4;
  POSITIONS: 8;
  FLUSH_INTERVAL: 3;
  DESCRIPTORS: 3;
  IDS: 2;
  SEQUENCES: 4;
  ITEMS: 8;
  WRITES: 3;
  TAG_INDICES: 2;
  EPOCHS: 2;
  MAX_DROPS: 2;
  DATA_DEPTH: 2;
  HEADER_DEPTH: 2;
  COMPLETION_SLOTS: 2;
  NONE: 2;
  CLASSES: 2;
  -- true takes a write's class where C4 builds its header, a cycle before its
  -- last beat enters C5. That rule is unsafe, and the checked model keeps false.
  STAMP_CLASS_IN_C4: false;
  -- true leaves the candidate taken in a cycle out of the next search.  false
  -- searches the valid vector alone, which still shows that candidate free.
  CANDIDATE_EXCLUDES_TAKEN: true;
  -- true lets K2 act only on a read that the tail has not passed.  false trusts
  -- the superseded bit read in K1, which lags the marking by two cycles.
  K2_CHECKS_TAIL: true;

type
  position_t: 0..POSITIONS - 1;
  count_t: 0..POSITIONS;
  slot_t: 0..STORE_ENTRIES - 1;
  ordinal_t: 0..DESCRIPTORS - 1;
  record_value_t: 0..DESCRIPTORS;
  id_t: 0..IDS - 1;
  sequence_t: 0..SEQUENCES - 1;
  write_t: 0..WRITES - 1;
  beat_t: 0..1;
  index_t: 0..TAG_INDICES - 1;
  epoch_t: 0..EPOCHS - 1;
  class_t: 0..CLASSES - 1;
  item_kind_t: enum { PAYLOAD, HEADER, DESC_END };
  entry_kind_t: enum { DATA, RESERVED, WRITE_HEADER, FLUSH };

  item_t: record
    kind: item_kind_t;
    write: write_t;
    beat: beat_t;
    first: boolean;
    beats: 1..2;
    ends: boolean;
    ordinal: ordinal_t;
  end;

  entry_t: record
    kind: entry_kind_t;
    write: write_t;
    beat: beat_t;
    beats: 1..2;
    covered: sequence_t;
    class: class_t;
  end;

  side_t: record
    valid: boolean;
    position: position_t;
    entry: entry_t;
  end;

  score_t: record
    valid: boolean;
    superseded: boolean;
    position: position_t;
    covered: sequence_t;
  end;

  tag_t: record
    epoch: epoch_t;
    index: index_t;
  end;

  header_t: record
    is_read: boolean;
    write: write_t;
    beats: 1..2;
    tag: tag_t;
    class: class_t;
  end;

  beat_record_t: record
    write: write_t;
    beat: beat_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- a completion in K1 with its scoreboard entry as read in that cycle
  lookup_t: record
    valid: boolean;
    tag: tag_t;
    known: boolean;
    superseded: boolean;
    position: position_t;
  end;

  prove_t: record
    valid: boolean;
    covered: sequence_t;
  end;

var
  -- splitter output
  item: 0..ITEMS;

  -- replay store
  store: array [slot_t] of entry_t;
  head: position_t;
  tail: position_t;
  send: position_t;
  side: side_t;
  reserved_at: position_t;
  since_flush: 0..FLUSH_INTERVAL;
  final_due: boolean;
  last_ended: sequence_t;

  -- traffic class
  ctrl_tc: class_t;
  tc_in_use: class_t;
  tc_previous: class_t;
  open_class: class_t;

  -- scoreboard and epochs
  score: array [index_t] of score_t;
  marks: array [index_t] of boolean;
  candidate: index_t;
  candidate_ready: boolean;
  epoch: epoch_t;
  epoch_current: boolean;
  retiring: array [epoch_t] of boolean;
  replaying: boolean;
  drops: 0..MAX_DROPS;

  -- completion pipeline
  k1: lookup_t;
  prove: prove_t;

  -- reorder buffer
  records: array [id_t] of record_value_t;
  done: array [id_t] of boolean;
  proven: sequence_t;
  retire_head: sequence_t;
  retire_q: boolean;
  record_out: record_value_t;
  record_written: boolean;
  reported: 0..DESCRIPTORS;

  -- outbound FIFOs and link
  data_fifo: array [0..DATA_DEPTH - 1] of beat_record_t;
  data_count: 0..DATA_DEPTH;
  header_fifo: array [0..HEADER_DEPTH - 1] of header_t;
  header_count: 0..HEADER_DEPTH;
  link_up: boolean;
  link_down_seen: boolean;
  completions: array [0..COMPLETION_SLOTS - 1] of completion_t;

  -- partner: a posted write waits there until it lands
  posted: array [write_t] of boolean;
  posted_class: array [write_t] of class_t;
  landed: array [write_t] of boolean;

-- descriptor 0 (ID 0): write 0 of two beats, write 1 of one beat
-- descriptor 1 (ID 1): every line missed its window, so only its end
-- descriptor 2 (ID 0 again): write 2 of one beat
function item_at(n: 0..ITEMS - 1): item_t;
var
  i: item_t;
begin
  i.kind := PAYLOAD;
  i.write := 0;
  i.beat := 0;
  i.first := false;
  i.beats := 1;
  i.ends := false;
  i.ordinal := 0;
  switch n
  case 0: i.first := true;
  case 1: i.beat := 1;
  case 2: i.kind := HEADER; i.beats := 2;
  case 3: i.write := 1; i.first := true;
  case 4: i.kind := HEADER; i.write := 1; i.ends := true;
  case 5: i.kind := DESC_END; i.ordinal := 1; i.ends := true;
  case 6: i.write := 2; i.first := true; i.ordinal := 2;
  case 7: i.kind := HEADER; i.write := 2; i.ends := true; i.ordinal := 2;
  endswitch;
  return i;
end;

function closes_write(n: 0..ITEMS - 1): boolean;
var
  next: item_t;
begin
  if n + 1 = ITEMS then
    return false;
  endif;
  next := item_at(n + 1);
  return next.kind = HEADER;
end;

function writes_of(d: ordinal_t; w: write_t): boolean;
begin
  return (d = 0 & w <= 1) | (d = 2 & w = 2);
end;

function distance(first: position_t; last: position_t): count_t;
begin
  return (last + POSITIONS - first) % POSITIONS;
end;

function sequence_distance(first: sequence_t; last: sequence_t): 0..SEQUENCES - 1;
begin
  return (last + SEQUENCES - first) % SEQUENCES;
end;

function slot(p: position_t): slot_t;
begin
  return p % STORE_ENTRIES;
end;

function occupancy(): count_t;
begin
  return distance(tail, head);
end;

function in_range(p: position_t): boolean;
begin
  return distance(tail, p) < distance(tail, head);
end;

-- A read always lies before the head, so K2 compares it with the tail alone.
-- A read up to one store length behind the tail is behind it.
function behind_tail(p: position_t): boolean;
begin
  return distance(tail, p) >= STORE_ENTRIES;
end;

function free_index(): boolean;
begin
  return candidate_ready;
end;

procedure release(i: index_t);
begin
  undefine score[i];
  score[i].valid := false;
end;

procedure push_data(w: write_t; b: beat_t);
begin
  assert data_count < DATA_DEPTH "data FIFO overflow";
  data_fifo[data_count].write := w;
  data_fifo[data_count].beat := b;
  data_count := data_count + 1;
end;

procedure push_header(h: header_t);
begin
  assert header_count < HEADER_DEPTH "header FIFO overflow";
  header_fifo[header_count] := h;
  header_count := header_count + 1;
end;

procedure pop_data();
begin
  for i: 0..DATA_DEPTH - 2 do
    data_fifo[i] := data_fifo[i + 1];
  endfor;
  undefine data_fifo[DATA_DEPTH - 1];
  data_count := data_count - 1;
end;

procedure pop_header();
begin
  for i: 0..HEADER_DEPTH - 2 do
    header_fifo[i] := header_fifo[i + 1];
  endfor;
  undefine header_fifo[HEADER_DEPTH - 1];
  header_count := header_count - 1;
end;

procedure clear_fifos();
begin
  for i: 0..DATA_DEPTH - 1 do
    undefine data_fifo[i];
  endfor;
  data_count := 0;
  for i: 0..HEADER_DEPTH - 1 do
    undefine header_fifo[i];
  endfor;
  header_count := 0;
end;

procedure send_write_header(w: write_t; n: 1..2; c: class_t);
var
  h: header_t;
begin
  h.is_read := false;
  h.write := w;
  h.beats := n;
  undefine h.tag;
  h.class := c;
  push_header(h);
end;

-- tag allocation and read at store position p
procedure send_flush(p: position_t; c: sequence_t; k: class_t; var taken: boolean);
var
  h: header_t;
  i: index_t;
begin
  assert candidate_ready "flush read without a tag";
  i := candidate;
  assert !score[i].valid "tag index allocated while outstanding";
  taken := true;
  score[i].valid := true;
  score[i].superseded := false;
  score[i].position := p;
  score[i].covered := c;
  h.is_read := true;
  undefine h.write;
  h.beats := 1;
  h.tag.epoch := epoch;
  h.tag.index := i;
  h.class := k;
  push_header(h);
end;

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

procedure land(w: write_t);
begin
  landed[w] := true;
  posted[w] := false;
  undefine posted_class[w];
end;

procedure drop_link();
begin
  for i: index_t do
    release(i);
  endfor;
  clear_fifos();
  if epoch_current then
    retiring[epoch] := true;
  endif;
  epoch_current := false;
  send := tail;
  replaying := true;
  drops := drops + 1;
end;

function traffic_open(): boolean;
begin
  return link_up & epoch_current & !replaying;
end;

procedure insert_flush();
begin
  side.valid := true;
  side.position := head;
  side.entry.kind := FLUSH;
  undefine side.entry.write;
  undefine side.entry.beat;
  side.entry.beats := 1;
  side.entry.covered := last_ended;
  side.entry.class := tc_in_use;
  head := (head + 1) % POSITIONS;
  since_flush := 0;
end;

-- one core_clk cycle
ruleset offer: boolean; pick: 0..NONE; timeout: 0..NONE do
  rule "cycle"
    (pick = NONE | completions[pick].valid) &
    (timeout = NONE | (drops < MAX_DROPS & !link_down_seen & epoch_current & score[timeout].valid & !score[timeout].superseded))
  ==>
  var
    i: item_t;
    record_write: boolean;
    record_id: id_t;
    record_data: ordinal_t;
    retire: boolean;
    e: entry_t;
    t: tag_t;
    p: position_t;
    old_tail: position_t;
    acted_index: 0..NONE;
    payload_parity: 0..2;
    store_empty: boolean;
    taken: boolean;
    start: array [index_t] of score_t;
    new_marks: array [index_t] of boolean;
    allocated: boolean;
    released: 0..NONE;
    found: boolean;
  begin
    -- registers as they stand at the start of the cycle
    start := score;
    allocated := false;
    released := NONE;
    for j: index_t do
      new_marks[j] := false;
    endfor;
    record_write := false;
    acted_index := NONE;
    payload_parity := 2;
    store_empty := head = tail & !side.valid;
    taken := false;

    -- C5: replay read or new entries
    if replaying then
      if link_up & epoch_current & !side.valid then
        if send = head then
          replaying := false;
          undefine send;
        else
          e := store[slot(send)];
          if e.kind = RESERVED then
            -- the open write's header is not built yet and follows after the replay
            send := (send + 1) % POSITIONS;
          elsif e.kind = DATA then
            if data_count < DATA_DEPTH then
              push_data(e.write, e.beat);
              send := (send + 1) % POSITIONS;
            endif;
          elsif e.kind = WRITE_HEADER then
            if header_count < HEADER_DEPTH then
              send_write_header(e.write, e.beats, e.class);
              send := (send + 1) % POSITIONS;
            endif;
          else
            if header_count < HEADER_DEPTH & free_index() then
              cover "flush re-issued by a replay" true;
              send_flush(send, e.covered, e.class, allocated);
              send := (send + 1) % POSITIONS;
            endif;
          endif;
        endif;
      endif;
    elsif traffic_open() & (item < ITEMS | final_due) then
      if item < ITEMS then
        i := item_at(item);
      endif;
      if final_due then
        if !side.valid & occupancy() < STORE_ENTRIES & free_index() & header_count < HEADER_DEPTH then
          insert_flush();
          taken := true;
          final_due := false;
        endif;
      elsif i.kind = PAYLOAD & i.first & since_flush = FLUSH_INTERVAL then
        if !side.valid & occupancy() < STORE_ENTRIES & free_index() & header_count < HEADER_DEPTH then
          cover "intermediate flush" true;
          insert_flush();
          taken := true;
        endif;
      elsif offer & i.ordinal < reported + IDS then
        -- the fabric reuses an ID only after its done report
        if i.kind = PAYLOAD then
          if i.first then
            if occupancy() + 2 <= STORE_ENTRIES & data_count < DATA_DEPTH then
              reserved_at := head;
              store[slot(head)].kind := RESERVED;
              store[slot(head)].write := i.write;
              undefine store[slot(head)].beat;
              undefine store[slot(head)].beats;
              undefine store[slot(head)].covered;
              undefine store[slot(head)].class;
              head := (head + 1) % POSITIONS;
              store[slot(head)].kind := DATA;
              store[slot(head)].write := i.write;
              store[slot(head)].beat := i.beat;
              undefine store[slot(head)].beats;
              undefine store[slot(head)].covered;
              undefine store[slot(head)].class;
              payload_parity := head % 2;
              push_data(i.write, i.beat);
              head := (head + 1) % POSITIONS;
              cover "one-beat write taken in the first cycle of a new class" closes_write(item) & tc_previous != tc_in_use;
              if STAMP_CLASS_IN_C4 & closes_write(item) then
                open_class := tc_previous;
              endif;
              taken := true;
              if since_flush + 2 <= FLUSH_INTERVAL then
                since_flush := since_flush + 2;
              else
                since_flush := FLUSH_INTERVAL;
              endif;
              item := item + 1;
            endif;
          else
            if occupancy() < STORE_ENTRIES & data_count < DATA_DEPTH then
              store[slot(head)].kind := DATA;
              store[slot(head)].write := i.write;
              store[slot(head)].beat := i.beat;
              undefine store[slot(head)].beats;
              undefine store[slot(head)].covered;
              undefine store[slot(head)].class;
              payload_parity := head % 2;
              push_data(i.write, i.beat);
              head := (head + 1) % POSITIONS;
              if since_flush < FLUSH_INTERVAL then
                since_flush := since_flush + 1;
              endif;
              if STAMP_CLASS_IN_C4 & closes_write(item) then
                open_class := tc_previous;
              endif;
              taken := true;
              item := item + 1;
            endif;
          endif;
        elsif i.kind = HEADER then
          if !side.valid & header_count < HEADER_DEPTH then
            side.valid := true;
            side.position := reserved_at;
            undefine reserved_at;
            side.entry.kind := WRITE_HEADER;
            side.entry.write := i.write;
            undefine side.entry.beat;
            side.entry.beats := i.beats;
            undefine side.entry.covered;
            side.entry.class := STAMP_CLASS_IN_C4 ? open_class : tc_in_use;
            undefine open_class;
            send_write_header(i.write, i.beats, side.entry.class);
            taken := true;
            if i.ends then
              record_write := true;
              record_id := i.ordinal % IDS;
              record_data := i.ordinal;
              last_ended := i.ordinal % SEQUENCES;
              final_due := true;
            endif;
            item := item + 1;
          endif;
        else
          record_write := true;
          record_id := i.ordinal % IDS;
          record_data := i.ordinal;
          last_ended := i.ordinal % SEQUENCES;
          final_due := true;
          item := item + 1;
        endif;
      endif;
    endif;

    -- side buffer into the store pair that this cycle's payload beat does not use
    -- A flush read is sent as it is written into the store.  After a drop the
    -- replay sends it instead.
    if side.valid & side.position % 2 != payload_parity then
      store[slot(side.position)] := side.entry;
      if side.entry.kind = FLUSH & !replaying then
        send_flush(side.position, side.entry.covered, side.entry.class, allocated);
      endif;
      undefine side;
      side.valid := false;
    endif;

    -- done report from the record read in the retire cycle before
    -- The SRAM holds its read data through idle cycles, but nothing takes it
    -- then, so the model leaves it undefined.
    if retire_q then
      assert record_out = reported "reported record is not the descriptor's own";
      reported := reported + 1;
      retire_q := false;
      undefine record_out;
    endif;

    -- retire loop: a record write takes the single port and holds the head
    retire := done[retire_head % IDS] & !record_write;
    if retire then
      cover "a descriptor retires in the cycle after a record write" record_written;
      for w: write_t do
        if writes_of(reported, w) then
          assert landed[w] "descriptor reported before its writes landed";
        endif;
      endfor;
      done[retire_head % IDS] := false;
      record_out := records[retire_head % IDS];
      retire_q := true;
      retire_head := (retire_head + 1) % SEQUENCES;
    endif;

    -- reorder SRAM: the read data of a write cycle is undefined
    if record_write then
      records[record_id] := record_data;
      undefine record_out;
    endif;
    record_written := record_write;

    -- K3: done bits from the proven frontier up to the covered descriptor
    if prove.valid then
      assert sequence_distance(proven, prove.covered) <= IDS "covered descriptor moves back";
      for d: sequence_t do
        if sequence_distance(proven, d) >= 1 & sequence_distance(proven, d) <= sequence_distance(proven, prove.covered) then
          done[d % IDS] := true;
        endif;
      endfor;
      proven := prove.covered;
    endif;
    undefine prove;
    prove.valid := false;

    -- K2: scoreboard action on the entry as K1 read it
    if k1.valid then
      t := k1.tag;
      if !epoch_current | t.epoch != epoch then
        cover "stale completion dropped" true;
      else
        assert k1.known "completion for a tag that is not outstanding";
        acted_index := t.index;
        released := t.index;
        if k1.superseded then
          cover "superseded completion" true;
          release(t.index);
        elsif !K2_CHECKS_TAIL | !behind_tail(k1.position) then
          assert !K2_CHECKS_TAIL | in_range(k1.position) "a read not behind the tail lies at or past the head";
          p := k1.position;
          old_tail := tail;
          tail := (p + 1) % POSITIONS;
          -- marks reach the superseded bits at the end of the next cycle
          for j: index_t do
            if j != t.index & start[j].valid then
              if distance(old_tail, start[j].position) < distance(old_tail, tail) then
                new_marks[j] := true;
              endif;
            endif;
          endfor;
          for q: position_t do
            if distance(old_tail, q) < distance(old_tail, tail) then
              if isundefined(store[slot(q)].kind) then
                error "tail passed an entry that was never written";
              elsif store[slot(q)].kind = RESERVED then
                error "tail passed a header that was never written";
              elsif store[slot(q)].kind = DATA then
                assert landed[store[slot(q)].write] "entry freed before its write landed";
              endif;
              undefine store[slot(q)];
            endif;
          endfor;
          prove.valid := true;
          prove.covered := score[t.index].covered;
          release(t.index);
        else
          cover "read behind the tail before its mark lands" !score[t.index].superseded;
          assert score[t.index].superseded | marks[t.index] "outstanding tag outside tail..head that is neither superseded nor marked";
          release(t.index);
        endif;
      endif;
    endif;
    undefine k1;
    k1.valid := false;

    -- a time-out in the cycle of the tag's own completion loses
    if timeout != NONE & timeout != acted_index then
      if score[timeout].valid & !score[timeout].superseded then
        cover "flush time-out" true;
        drop_link();
      endif;
    elsif link_down_seen then
      link_down_seen := false;
      drop_link();
    endif;

    -- epoch entry after a drop
    if link_up & !epoch_current & !retiring[(epoch + 1) % EPOCHS] then
      epoch := (epoch + 1) % EPOCHS;
      epoch_current := true;
    endif;

    -- K1: completion FIFO head and its entry as it stands at the start of the
    -- cycle, less a release by K2 in this cycle
    if pick != NONE then
      k1.valid := true;
      k1.tag := completions[pick].tag;
      k1.known := start[k1.tag.index].valid & released != k1.tag.index;
      if k1.known then
        k1.superseded := start[k1.tag.index].superseded;
        k1.position := start[k1.tag.index].position;
      else
        undefine k1.superseded;
        undefine k1.position;
      endif;
      remove_completion(pick);
    endif;

    -- superseded bits from the marks of the cycle before, unless the entry was
    -- released or allocated since
    for j: index_t do
      if marks[j] & start[j].valid & score[j].valid then
        score[j].superseded := true;
      endif;
    endfor;
    marks := new_marks;

    -- next candidate: lowest free index of the valid vector at the start of the
    -- cycle, without the candidate if it was taken
    found := false;
    for j: index_t do
      if !found & !start[j].valid & !(CANDIDATE_EXCLUDES_TAKEN & allocated & j = candidate) then
        found := true;
        candidate := j;
      endif;
    endfor;
    candidate_ready := found;
    if !found then
      undefine candidate;
    endif;

    -- TC in use load on an empty store
    tc_previous := tc_in_use;
    if store_empty & !taken then
      cover "TC in use takes a new class" tc_in_use != ctrl_tc;
      tc_in_use := ctrl_tc;
    endif;
  end;
endruleset;

-- link side

rule "link sends a TLP"
  link_up & header_count > 0 &
  (header_fifo[0].is_read | data_count >= header_fifo[0].beats) &
  !(header_fifo[0].is_read & completions[COMPLETION_SLOTS - 1].valid)
==>
var
  h: header_t;
begin
  h := header_fifo[0];
  pop_header();
  if h.is_read then
    -- a read waits only for the posted writes of its own class
    for w: write_t do
      if posted[w] & posted_class[w] = h.class then
        land(w);
      endif;
    endfor;
    add_completion(h.tag);
  else
    for b: beat_t do
      if b < h.beats then
        assert data_fifo[0].write = h.write & data_fifo[0].beat = b "payload beat paired with the wrong header";
        pop_data();
      endif;
    endfor;
    if !landed[h.write] then
      posted[h.write] := true;
      posted_class[h.write] := h.class;
    endif;
  endif;
end;

ruleset w: write_t do
  rule "partner lands a posted write"
    posted[w]
  ==>
  begin
    land(w);
  end;
endruleset;

ruleset c: class_t do
  rule "software writes CTRL.TC"
    ctrl_tc != c
  ==>
  begin
    ctrl_tc := c;
  end;
endruleset;

rule "link down"
  link_up & drops < MAX_DROPS & !link_down_seen
==>
begin
  link_up := false;
  link_down_seen := true;
end;

rule "link up"
  !link_up & !link_down_seen
==>
begin
  link_up := true;
end;

ruleset e: epoch_t do
  rule "epoch retired"
    retiring[e]
  ==>
  var
    k: 0..COMPLETION_SLOTS;
  begin
    retiring[e] := false;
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
endruleset;

rule "finished"
  reported = DESCRIPTORS
==>
begin
end;

startstate
begin
  item := 0;
  for q: slot_t do
    undefine store[q];
  endfor;
  head := 0;
  tail := 0;
  undefine send;
  undefine side;
  side.valid := false;
  undefine reserved_at;
  since_flush := 0;
  final_due := false;
  last_ended := SEQUENCES - 1;
  ctrl_tc := 0;
  tc_in_use := 0;
  tc_previous := 0;
  undefine open_class;
  for i: index_t do
    release(i);
    marks[i] := false;
  endfor;
  candidate := 0;
  candidate_ready := true;
  epoch := 0;
  epoch_current := true;
  for e: epoch_t do
    retiring[e] := false;
  endfor;
  replaying := false;
  drops := 0;
  undefine k1;
  k1.valid := false;
  undefine prove;
  prove.valid := false;
  for d: id_t do
    -- no record written yet
    records[d] := DESCRIPTORS;
    done[d] := false;
  endfor;
  proven := SEQUENCES - 1;
  retire_head := 0;
  retire_q := false;
  undefine record_out;
  record_written := false;
  reported := 0;
  clear_fifos();
  link_up := true;
  link_down_seen := false;
  for k: 0..COMPLETION_SLOTS - 1 do
    undefine completions[k];
    completions[k].valid := false;
  endfor;
  for w: write_t do
    posted[w] := false;
    undefine posted_class[w];
    landed[w] := false;
  endfor;
end;

invariant "store holds at most its entries"
  occupancy() <= STORE_ENTRIES;

invariant "replay read lies between tail and head"
  replaying -> distance(tail, send) <= distance(tail, head);

invariant "side buffer entry lies between tail and head"
  side.valid -> in_range(side.position);

invariant "an outstanding tag that is neither superseded nor marked lies between tail and head"
  forall i: index_t do
    score[i].valid & !score[i].superseded & !marks[i] -> in_range(score[i].position)
  endforall;

invariant "the candidate is free"
  candidate_ready -> !score[candidate].valid;

invariant "two outstanding tags never hold one position"
  forall i: index_t do forall j: index_t do
    i != j & score[i].valid & score[j].valid -> score[i].position != score[j].position
  endforall endforall;

liveness "every descriptor is reported"
  reported = DESCRIPTORS;
