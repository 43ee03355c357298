-- SIZES

const
  SLOTS       : 2;   -- ring slots, also the accept window
  SEQ_MOD     : 8;   -- sequence numbers wrap here
  HALF        : 4;   -- serial distances at or above this are behind
  QUEUE_DEPTH : 1;   -- committed datagrams per receive FIFO
  HEAD_LEAD   : 2;   -- sequence sent never more than this ahead of R
  NEW_LEAD    : 1;   -- datagrams of a new stream sent before the merge switches to it
  LINK_LAG    : 1;   -- head never more than this past the oldest queued horizon
  STREAM_MOD  : 8;   -- 256 in the design, newer when less than half ahead
  FRAME_MOD   : 8;
  FRAME_LEAD  : 3;   -- frames open at once ahead of the last ended frame
  FRAME_LEN   : 1;   -- datagrams per frame at most
  RESTARTS    : 2;   -- head restarts in one run
  BOUNDARY_DEPTH : 2;   -- 4 in the design, two restarts need two entries

  -- scenario switches, set per run by the make fragment
  HEAD_RESTART : true;
  PORT_RESET   : true;
  PROGRESS     : true;   -- the liveness proof is too slow with a head restart

type
  seq_t    : 0..SEQ_MOD-1;
  dist_t   : 0..SEQ_MOD-1;
  slot_t   : 0..SLOTS-1;
  link_t   : 0..1;
  stream_t : 0..STREAM_MOD-1;
  frame_t  : 0..FRAME_MOD-1;
  lap_t    : 0..1;
  count_t  : 0..QUEUE_DEPTH;
  index_t  : 0..QUEUE_DEPTH-1;
  boundary_count_t : 0..BOUNDARY_DEPTH;
  boundary_index_t : 0..BOUNDARY_DEPTH-1;

  kind_t : enum { DATA, EOFM };

  message_t : record
    kind   : kind_t;
    stream : stream_t;
    seq    : seq_t;     -- datagram sequence, or N of an EOFM
    frame  : frame_t;
    first  : boolean;   -- undefined on an EOFM
    last   : boolean;   -- undefined on an EOFM
    lap    : lap_t;     -- ghost, wraps of seq at the head
  end;

  queue_t : record
    count : count_t;
    entry : array [index_t] of message_t;
  end;

  port_state_t : enum { UP, DRAIN, ACKED };

  slot_state_t : enum { FREE, WRITING, FULL, HELD };

  -- stream is a ghost, the rest are design fields
  boundary_t : record
    b      : seq_t;      -- first ring sequence of the new stream
    E_new  : frame_t;
    delta  : seq_t;
    stream : stream_t;
  end;

  -- stream and lap are ghost payload, the rest are design fields
  tag_t : record
    state  : slot_state_t;
    seq    : seq_t;
    frame  : frame_t;
    last   : boolean;
    stream : stream_t;
    lap    : lap_t;
  end;

  -- links are symmetric, so only link A is ever the lossless one
  lossless_t : enum { NO_LOSSLESS, LOSSLESS_A };

var
  -- HEAD
  head_stream   : stream_t;
  head_seq      : seq_t;
  head_lap      : lap_t;
  head_frame    : frame_t;   -- frame in progress, or the next one when idle
  head_position : 0..FRAME_LEN;
  head_in_frame : boolean;
  head_owes_eofm : boolean;
  head_restarts : 0..RESTARTS;

  -- LINKS AND PORTS
  queue      : array [link_t] of queue_t;
  port_state : array [link_t] of port_state_t;
  lossless   : lossless_t;

  -- MERGE
  synced     : boolean;
  S          : stream_t;
  delta      : seq_t;               -- ring sequence less transport sequence in S
  delta_lap  : lap_t;               -- ghost, carry of delta into the lap
  R          : seq_t;               -- ring numbers from here on
  R_lap      : lap_t;               -- ghost
  R_stream   : stream_t;            -- ghost, stream of the slot at R
  R_delta    : seq_t;               -- delta of the reader's stream
  K          : seq_t;               -- known-sent horizon
  link_next  : array [link_t] of seq_t;
  E          : frame_t;             -- last frame ended to the parser
  eofm_valid : boolean;
  eofm_frame : frame_t;
  eofm_N     : seq_t;
  pending        : boolean;
  pending_stream : stream_t;
  boundary_count : boundary_count_t;
  boundary       : array [boundary_index_t] of boundary_t;
  busy       : boolean;
  busy_port  : link_t;
  busy_slot  : slot_t;
  tag        : array [slot_t] of tag_t;

-- SERIAL ARITHMETIC

function dist(a : seq_t; b : seq_t) : dist_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function ahead(a : seq_t; b : seq_t) : boolean;
begin
  return dist(a, b) != 0 & dist(a, b) < HALF;
end;

function serial_max(a : seq_t; b : seq_t) : seq_t;
begin
  if ahead(b, a) then return b; else return a; endif;
end;

function next_seq(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function next_frame(f : frame_t) : frame_t;
begin
  return (f + 1) % FRAME_MOD;
end;

function newer_frame(f : frame_t; g : frame_t) : boolean;
begin
  return (f + FRAME_MOD - g) % FRAME_MOD != 0 & (f + FRAME_MOD - g) % FRAME_MOD <= FRAME_LEAD;
end;

function newer_stream(s : stream_t; t : stream_t) : boolean;
begin
  return (s + STREAM_MOD - t) % STREAM_MOD != 0 & (s + STREAM_MOD - t) % STREAM_MOD < STREAM_MOD / 2;
end;

function horizon(m : message_t) : seq_t;
begin
  if m.kind = DATA then return next_seq(m.seq); else return m.seq; endif;
end;

function is_lossless(l : link_t) : boolean;
begin
  return lossless = LOSSLESS_A & l = 0;
end;

function live(l : link_t) : boolean;
begin
  return port_state[l] = UP;
end;

-- A port in reset is still waited for while its FIFO holds committed datagrams.
function waited_for(l : link_t) : boolean;
begin
  return port_state[l] = UP | queue[l].count > 0;
end;

-- FUNCTIONS

procedure pop(l : link_t);
begin
  for i : index_t do
    if i + 1 < queue[l].count then
      queue[l].entry[i] := queue[l].entry[i + 1];
    endif;
  endfor;
  queue[l].count := queue[l].count - 1;
  undefine queue[l].entry[queue[l].count];
end;

procedure push(l : link_t; m : message_t);
begin
  queue[l].entry[queue[l].count] := m;
  queue[l].count := queue[l].count + 1;
end;

procedure clear_tag(s : slot_t; state : slot_state_t);
begin
  undefine tag[s];
  tag[s].state := state;
end;

-- A link horizon left at the old R is dragged along, so an idle or always-second link never wraps to look ahead.
procedure advance_reader();
begin
  for l : link_t do
    if !isundefined(link_next[l]) then
      if link_next[l] = R then link_next[l] := next_seq(R); endif;
    endif;
  endfor;
  if R = SEQ_MOD - 1 then R_lap := 1 - R_lap; endif;
  R := next_seq(R);
end;

-- An EOFM is kept only while its frame is still open, so a later end by flag retires it.
-- A recorded EOFM is of the front end's stream, so it is compared with E only once no boundary is queued.
procedure retire_eofm();
begin
  if eofm_valid & boundary_count = 0 then
    if !newer_frame(eofm_frame, E) then
      eofm_valid := false;
      undefine eofm_frame;
      undefine eofm_N;
    endif;
  endif;
end;

procedure end_frame();
begin
  E := next_frame(E);
  retire_eofm();
end;

procedure note_horizon(l : link_t; known : seq_t; h : seq_t);
begin
  K := serial_max(K, known);
  if !live(l) then
    return;
  elsif isundefined(link_next[l]) then
    link_next[l] := h;
  else
    link_next[l] := serial_max(link_next[l], h);
  endif;
end;

-- RING NUMBERS

function ring(m : message_t) : seq_t;
begin
  return (m.seq + delta) % SEQ_MOD;
end;

-- Ghost lap of a current-stream message in ring numbers
function ring_lap(m : message_t) : lap_t;
begin
  return ((m.lap + delta_lap) * SEQ_MOD + m.seq + delta) % (2 * SEQ_MOD) / SEQ_MOD;
end;

function below_boundary(q : seq_t) : boolean;
begin
  if boundary_count = 0 then return false; endif;
  return ahead(boundary[boundary_count - 1].b, q);
end;

function boundary_due() : boolean;
begin
  if boundary_count = 0 then return false; endif;
  return boundary[0].b = R;
end;

-- E of the newest stream, which the front end compares EOFMs and the head's lead with
function front_E() : frame_t;
begin
  if boundary_count = 0 then return E; endif;
  return boundary[boundary_count - 1].E_new;
end;

-- Streams that still have ring numbers between R and the front end
function ring_stream(t : stream_t) : boolean;
begin
  if t = S | t = R_stream then return true; endif;
  for i : boundary_index_t do
    if i < boundary_count then
      if boundary[i].stream = t then return true; endif;
    endif;
  endfor;
  return false;
end;

function stream_delta(t : stream_t) : seq_t;
begin
  if t = S then return delta; endif;
  for i : boundary_index_t do
    if i < boundary_count then
      if boundary[i].stream = t then return boundary[i].delta; endif;
    endif;
  endfor;
  return R_delta;
end;

function copy_of(m : message_t; q : seq_t) : boolean;
begin
  if m.kind != DATA | !ring_stream(m.stream) then return false; endif;
  return (m.seq + stream_delta(m.stream)) % SEQ_MOD = q;
end;

-- The head commits a datagram to both FIFOs at once, so one that both links deliver is in both
-- FIFOs until its first copy is taken, and no ghost flag is needed to tell.
function queued_at(l : link_t; m : message_t) : boolean;
begin
  for i : index_t do
    if i < queue[l].count then
      if queue[l].entry[i].kind = DATA & queue[l].entry[i].stream = m.stream &
         queue[l].entry[i].seq = m.seq & queue[l].entry[i].lap = m.lap then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The first copy of a datagram that both links deliver is dropped while its ring sequence is
-- ahead of R and not in the ring.
function both_copy_dropped(l : link_t; m : message_t) : boolean;
var q : seq_t;
begin
  if m.kind != DATA then return false; endif;
  if !ring_stream(m.stream) | !queued_at(1 - l, m) then return false; endif;
  q := (m.seq + stream_delta(m.stream)) % SEQ_MOD;
  if dist(q, R) >= HALF then return false; endif;
  if tag[q % SLOTS].state = WRITING | tag[q % SLOTS].state = FULL then
    if tag[q % SLOTS].seq = q then return false; endif;
  endif;
  return true;
end;

function both_copies_queued(q : seq_t) : boolean;
begin
  for i : index_t do
    if i < queue[0].count then
      if copy_of(queue[0].entry[i], q) & queued_at(1, queue[0].entry[i]) then return true; endif;
    endif;
  endfor;
  return false;
end;

function link_past_reader(l : link_t) : boolean;
begin
  if queue[l].count > 0 then
    if newer_stream(queue[l].entry[0].stream, S) then return true; endif;
    if queue[l].entry[0].stream = S & ahead(ring(queue[l].entry[0]), R) then return true; endif;
  endif;
  if isundefined(link_next[l]) then return false; endif;
  return ahead(link_next[l], R);
end;

function frame_end_due() : boolean;
begin
  if !eofm_valid | boundary_count > 0 then return false; endif;
  return eofm_N = R & newer_frame(eofm_frame, E);
end;

-- Stands for the 200 us timer: every port waited for has delivered what was sent before R.
function live_links_quiet_at(q : seq_t) : boolean;
begin
  for l : link_t do
    if waited_for(l) then
      for i : index_t do
        if i < queue[l].count then
          if copy_of(queue[l].entry[i], q) then return false; endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function lowest_new_head() : message_t;
var best : message_t;
var found : boolean;
begin
  found := false;
  undefine best;
  for l : link_t do
    if queue[l].count > 0 then
      if queue[l].entry[0].stream = pending_stream then
        if !found then
          best := queue[l].entry[0];
        elsif ahead(best.seq, queue[l].entry[0].seq) then
          best := queue[l].entry[0];
        endif;
        found := true;
      endif;
    endif;
  endfor;
  assert found "stream switch without a new-stream head";
  return best;
end;

-- HEAD

ruleset drop_a : boolean; drop_b : boolean; last : boolean do
  rule "head sends datagram"
    !head_owes_eofm &
    (last | head_position + 1 < FRAME_LEN)
  ==>
  var m : message_t;
  var ok : boolean;
  begin
    ok := true;

    -- head lead and link lag
    if synced & head_stream = S & !pending then
      if dist((head_seq + delta) % SEQ_MOD, R) > HEAD_LEAD then ok := false; endif;
      if (head_frame + FRAME_MOD - front_E()) % FRAME_MOD > FRAME_LEAD then ok := false; endif;
    endif;

    -- A new stream is numbered on from as far as R + SLOTS, so its datagrams before the switch
    -- are limited to keep every ring number within half the range.
    if head_restarts > 0 & (!synced | head_stream != S) & head_seq >= NEW_LEAD then ok := false; endif;
    for l : link_t do
      for i : index_t do
        if i < queue[l].count then
          if queue[l].entry[i].stream = head_stream &
             dist(head_seq, horizon(queue[l].entry[i])) > LINK_LAG then
            ok := false;
          endif;
        endif;
      endfor;
    endfor;

    -- lossless link never drops and the head waits for it
    if lossless = LOSSLESS_A & (drop_a | queue[0].count = QUEUE_DEPTH) then ok := false; endif;

    if ok then
      m.kind := DATA;
      m.stream := head_stream;
      m.seq := head_seq;
      m.frame := head_frame;
      m.first := !head_in_frame;
      m.last := last;
      m.lap := head_lap;

      if !drop_a & live(0) & queue[0].count < QUEUE_DEPTH then push(0, m); endif;
      if !drop_b & live(1) & queue[1].count < QUEUE_DEPTH then push(1, m); endif;

      if head_seq = SEQ_MOD - 1 then head_lap := 1 - head_lap; endif;
      head_seq := next_seq(head_seq);
      if last then
        head_in_frame := false;
        head_position := 0;
        head_frame := next_frame(head_frame);
        head_owes_eofm := true;
      else
        head_in_frame := true;
        head_position := head_position + 1;
      endif;
    endif;
  endrule;
endruleset;

function eofm_queued() : boolean;
begin
  for l : link_t do
    for i : index_t do
      if i < queue[l].count then
        if queue[l].entry[i].kind = EOFM & queue[l].entry[i].stream = head_stream &
           queue[l].entry[i].seq = head_seq then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Repeats are sent only while no copy of the last one is queued, since that is all 1 ms of idle can add.
ruleset drop_a : boolean; drop_b : boolean do
  rule "head sends EOFM"
    !head_in_frame & (head_owes_eofm | !eofm_queued())
  ==>
  var m : message_t;
  var ok : boolean;
  begin
    ok := true;

    -- link lag
    for l : link_t do
      for i : index_t do
        if i < queue[l].count then
          if queue[l].entry[i].stream = head_stream &
             dist(head_seq, horizon(queue[l].entry[i])) > LINK_LAG then
            ok := false;
          endif;
        endif;
      endfor;
    endfor;

    if lossless = LOSSLESS_A & (drop_a | queue[0].count = QUEUE_DEPTH) then ok := false; endif;

    if ok then
      undefine m;
      m.kind := EOFM;
      m.stream := head_stream;
      m.seq := head_seq;
      m.frame := (head_frame + FRAME_MOD - 1) % FRAME_MOD;
      m.lap := head_lap;

      if !drop_a & live(0) & queue[0].count < QUEUE_DEPTH then push(0, m); endif;
      if !drop_b & live(1) & queue[1].count < QUEUE_DEPTH then push(1, m); endif;

      head_owes_eofm := false;
    endif;
  endrule;
endruleset;

-- A second restart comes only while the switch to the first is pending, which is the case
-- of two streams on two links. Its datagrams still reach the ring between the two boundaries.
rule "head restarts"
  HEAD_RESTART & head_restarts < RESTARTS & (head_restarts = 0 | pending)
==>
begin
  head_restarts := head_restarts + 1;
  head_stream := (head_stream + 1) % STREAM_MOD;
  head_seq := 0;
  head_lap := 0;
  head_frame := 0;
  head_position := 0;
  head_in_frame := false;
  head_owes_eofm := false;
end;

-- PORTS

ruleset l : link_t do
  rule "port reset"
    PORT_RESET & port_state[l] = UP & !is_lossless(l)
  ==>
  begin
    port_state[l] := DRAIN;
    undefine link_next[l];
  end;

  rule "port leaves reset"
    port_state[l] = ACKED
  ==>
  begin
    assert queue[l].count = 0 "port leaves reset with data in its FIFO";
    port_state[l] := UP;
  end;
endruleset;

-- MERGE FRONT END

ruleset l : link_t do
  rule "merge acknowledges port reset"
    port_state[l] = DRAIN & queue[l].count = 0 & !(busy & busy_port = l)
  ==>
  begin
    port_state[l] := ACKED;
  end;

  rule "merge takes FIFO head"
    queue[l].count > 0 & !busy
  ==>
  var m : message_t;
  var q : seq_t;
  var d : dist_t;
  var s : slot_t;
  begin
    m := queue[l].entry[0];
    assert port_state[l] != ACKED "FIFO of an acknowledged port holds data";

    if !synced then
      -- sync on an EOFM or a first-of-frame datagram, drop the rest
      if m.kind = EOFM then
        synced := true;
        S := m.stream;
        R := m.seq;
        R_lap := m.lap;
        K := m.seq;
        E := m.frame;
      elsif m.first then
        synced := true;
        S := m.stream;
        R := m.seq;
        R_lap := m.lap;
        K := m.seq;
        E := (m.frame + FRAME_MOD - 1) % FRAME_MOD;
      else
        pop(l);
      endif;
      if synced then
        delta := 0;
        delta_lap := 0;
        R_stream := S;
        R_delta := 0;
      endif;

    elsif m.stream != S then
      -- a newer stream stalls and an older one is dropped, and a port in reset cannot start a switch
      if !newer_stream(m.stream, S) then
        if both_copy_dropped(l, m) then error "datagram both links deliver is lost"; endif;
        pop(l);
      elsif pending then
        -- a second newer stream waits behind the pending switch
      elsif live(l) then
        assert m.stream = head_stream | newer_stream(head_stream, m.stream) "unknown stream on a live port";
        pending := true;
        pending_stream := m.stream;
      else
        pop(l);
      endif;

    elsif m.kind = EOFM then
      q := ring(m);
      d := dist(q, R);
      if d < HALF & !below_boundary(q) then
        note_horizon(l, q, q);
        if newer_frame(m.frame, front_E()) then
          if !eofm_valid then
            eofm_valid := true;
            eofm_frame := m.frame;
            eofm_N := q;
          elsif !ahead(eofm_N, q) then
            eofm_frame := m.frame;
            eofm_N := q;
          endif;
        endif;
      endif;
      pop(l);

    else
      q := ring(m);
      d := dist(q, R);
      s := q % SLOTS;
      if d >= HALF | below_boundary(q) then
        -- late
        if both_copy_dropped(l, m) then error "datagram both links deliver is lost"; endif;
        pop(l);
      else
        -- a stalled head proves q was sent, but its link is not past q
        note_horizon(l, next_seq(q), q);
        if d >= SLOTS then
          -- beyond the window, stall
        elsif (tag[s].state = WRITING | tag[s].state = FULL) then
          if tag[s].seq = q then
            -- duplicate
            assert tag[s].lap = ring_lap(m) & tag[s].stream = m.stream "duplicate differs from the first copy";
            note_horizon(l, next_seq(q), next_seq(q));
            pop(l);
          else
            error "window slot holds another sequence";
          endif;
        elsif tag[s].state = HELD then
          -- not yet released, stall
        else
          assert tag[s].state = FREE "slot state";
          for t : slot_t do
            if tag[t].state = WRITING | tag[t].state = FULL then
              assert tag[t].seq != q "second copy written";
            endif;
          endfor;
          tag[s].state := WRITING;
          tag[s].seq := q;
          tag[s].frame := m.frame;
          tag[s].last := m.last;
          tag[s].stream := m.stream;
          tag[s].lap := ring_lap(m);
          busy := true;
          busy_port := l;
          busy_slot := s;
          note_horizon(l, next_seq(q), next_seq(q));
          pop(l);
        endif;
      endif;
    endif;
  endrule;
endruleset;

rule "merge finishes ring write"
  busy
==>
begin
  assert tag[busy_slot].state = WRITING "write to a slot not being written";
  tag[busy_slot].state := FULL;
  busy := false;
  undefine busy_port;
  undefine busy_slot;
end;

-- STREAM SWITCH

-- A live port with an empty FIFO counts as switched once the 1 ms timer has run out.
function switched(l : link_t) : boolean;
begin
  if !live(l) | queue[l].count = 0 then return true; endif;
  return newer_stream(queue[l].entry[0].stream, S);
end;

-- The new stream is numbered on from b, the end of what the old stream can still hold.
rule "merge commits stream switch"
  synced & pending & boundary_count < BOUNDARY_DEPTH &
  forall l : link_t do switched(l) endforall
==>
var h : message_t;
var b : seq_t;
var offset : 0..2*SEQ_MOD-1;
begin
  h := lowest_new_head();
  if dist(K, R) > SLOTS then b := (R + SLOTS) % SEQ_MOD; else b := K; endif;
  offset := (R_lap * SEQ_MOD + R + dist(b, R) + 2 * SEQ_MOD - h.lap * SEQ_MOD - h.seq) % (2 * SEQ_MOD);

  boundary[boundary_count].b := b;
  if h.kind = EOFM then
    boundary[boundary_count].E_new := h.frame;
  else
    boundary[boundary_count].E_new := (h.frame + FRAME_MOD - 1) % FRAME_MOD;
  endif;
  boundary[boundary_count].delta := offset % SEQ_MOD;
  boundary[boundary_count].stream := pending_stream;
  boundary_count := boundary_count + 1;

  S := pending_stream;
  delta := offset % SEQ_MOD;
  delta_lap := offset / SEQ_MOD;
  K := b;
  undefine link_next;
  eofm_valid := false;
  undefine eofm_frame;
  undefine eofm_N;
  pending := false;
  undefine pending_stream;
end;

-- READER

rule "reader passes stream boundary"
  synced & boundary_due()
==>
begin
  -- stream_end token to the parser here
  for s : slot_t do
    if tag[s].state = WRITING | tag[s].state = FULL then
      assert tag[s].stream != R_stream "old-stream slot left at the boundary";
    endif;
  endfor;
  E := boundary[0].E_new;
  R_stream := boundary[0].stream;
  R_delta := boundary[0].delta;
  for i : boundary_index_t do
    if i + 1 < boundary_count then boundary[i] := boundary[i + 1]; endif;
  endfor;
  boundary_count := boundary_count - 1;
  undefine boundary[boundary_count];
  retire_eofm();
end;

rule "reader ends frame at EOFM"
  synced & frame_end_due()
==>
begin
  E := eofm_frame;
  retire_eofm();
end;

function slot_holds_reader(full_only : boolean) : boolean;
begin
  if tag[R % SLOTS].state = FULL | (!full_only & tag[R % SLOTS].state = WRITING) then
    return tag[R % SLOTS].seq = R;
  endif;
  return false;
end;

rule "reader hands datagram"
  synced & !boundary_due() & !frame_end_due() & slot_holds_reader(true)
==>
var s : slot_t;
begin
  s := R % SLOTS;

  if newer_frame(tag[s].frame, next_frame(E)) then
    -- frame g seen before g-1 ended, one token ends every frame up to g-1
    E := (tag[s].frame + FRAME_MOD - 1) % FRAME_MOD;
    retire_eofm();
  else
    assert tag[s].frame = next_frame(E) "data of an ended frame";
    assert tag[s].stream = R_stream & tag[s].lap = R_lap "stale or foreign data handed";
    if tag[s].last then
      end_frame();
    endif;
    clear_tag(s, HELD);
    advance_reader();
  endif;
end;

-- Below the newest boundary the slot belongs to a stream the front end has left.
rule "reader declares loss"
  synced & !boundary_due() & !frame_end_due() & ahead(K, R) &
  !slot_holds_reader(false) &
  (below_boundary(R) |
   (forall l : link_t do !waited_for(l) | link_past_reader(l) endforall) |
   (tag[R % SLOTS].state = FREE & live_links_quiet_at(R)))
==>
begin
  assert lossless = NO_LOSSLESS "datagram lost with a lossless link";
  if both_copies_queued(R) then error "datagram both links deliver is lost"; endif;
  advance_reader();
end;

-- DECODERS

ruleset s : slot_t do
  rule "decoders release slot"
    tag[s].state = HELD
  ==>
  begin
    clear_tag(s, FREE);
  end;
endruleset;

-- START

ruleset l : lossless_t do
  startstate "mem_clk reset"
  begin
    head_stream := 0;
    head_seq := 0;
    head_lap := 0;
    head_frame := 0;
    head_in_frame := false;
    head_position := 0;
    head_owes_eofm := false;
    head_restarts := 0;

    for i : link_t do
      queue[i].count := 0;
      undefine queue[i].entry;
      port_state[i] := UP;
    endfor;
    lossless := l;

    synced := false;
    undefine S;
    undefine delta;
    undefine delta_lap;
    undefine R;
    undefine R_lap;
    undefine R_stream;
    undefine R_delta;
    undefine K;
    undefine link_next;
    undefine E;
    eofm_valid := false;
    undefine eofm_frame;
    undefine eofm_N;
    pending := false;
    undefine pending_stream;
    boundary_count := 0;
    undefine boundary;
    busy := false;
    undefine busy_port;
    undefine busy_slot;
    for s : slot_t do clear_tag(s, FREE); endfor;
  end;
endruleset;

-- PROPERTIES

invariant "reader within known-sent horizon"
  synced -> dist(K, R) < HALF;

function slot_in_window(s : slot_t) : boolean;
begin
  if tag[s].state = WRITING | tag[s].state = FULL then
    return dist(tag[s].seq, R) < SLOTS;
  endif;
  return true;
end;

invariant "written slot lies in the window"
  forall s : slot_t do slot_in_window(s) endforall;

function link_in_range(l : link_t) : boolean;
begin
  if isundefined(link_next[l]) then return true; endif;
  return dist(link_next[l], R) <= dist(K, R);
end;

invariant "link horizon between reader and known-sent horizon"
  synced -> forall l : link_t do link_in_range(l) endforall;

invariant "recorded EOFM not behind the reader"
  eofm_valid -> dist(eofm_N, R) < HALF;

function boundaries_in_order() : boolean;
begin
  for i : boundary_index_t do
    if i < boundary_count then
      if dist(boundary[i].b, R) > dist(K, R) then return false; endif;
      if i + 1 < boundary_count then
        if dist(boundary[i + 1].b, R) < dist(boundary[i].b, R) then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "boundaries in order between reader and known-sent horizon"
  synced -> boundaries_in_order();

liveness "merge drains and catches up"
  !PROGRESS | (!busy & !pending & boundary_count = 0 & queue[0].count = 0 & queue[1].count = 0 &
  (synced -> (R = K & !frame_end_due())));
