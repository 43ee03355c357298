-- SIZES

const
  SLOTS         : 2;   -- ring slots, also the accept window
  SEQ_MOD       : 8;
  HALF          : 4;
  QUEUE_DEPTH   : 2;
  HEAD_LEAD     : 2;   -- sequence sent never more than this ahead of R
  NEW_LEAD      : 1;   -- datagrams of a new stream sent before the merge switches to it
  LINK_LAG      : 1;   -- head never more than this past the oldest queued sequence
  RING_CYCLES   : 1;   -- shortest ring write, so the ring interlock hides no tag hazard
  FORWARD_DEPTH : 3;   -- tag writes forwarded to the decide stage
  STREAMS       : 3;   -- the first stream and two head restarts
  BOUNDARY_DEPTH : 2;  -- 4 in the design, two restarts need two entries
  TOKEN_HOLD    : 1;   -- 1 lets the parser hold a token, 0 takes each on the next edge

  -- scenario switches, set per run by the make fragment
  HEAD_RESTART  : true;
  PROGRESS      : true;   -- the liveness proof

type
  seq_t   : 0..SEQ_MOD-1;
  dist_t  : 0..SEQ_MOD-1;
  slot_t  : 0..SLOTS-1;
  port_t  : 0..1;
  lap_t   : 0..1;
  count_t : 0..QUEUE_DEPTH;
  index_t : 0..QUEUE_DEPTH-1;
  stage_t : 1..3;
  stream_t : 0..STREAMS-1;   -- the head restarts with the next number
  boundary_count_t : 0..BOUNDARY_DEPTH;
  boundary_index_t : 0..BOUNDARY_DEPTH-1;

  header_t : record
    stream : stream_t;
    seq    : seq_t;
    lap    : lap_t;   -- ghost
  end;

  queue_t : record
    count : count_t;
    entry : array [index_t] of header_t;
  end;

  tag_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  -- stage 1 issues the tag read, stage 2 is the RAM output register, stage 3 decides and writes
  stage_entry_t : record
    valid  : boolean;
    port   : port_t;
    stream : stream_t;
    seq    : seq_t;
    ring   : seq_t;   -- seq + delta when selected, the tag read address
    lap    : lap_t;
    tag    : tag_t;   -- RAM read data, from stage 2 on
  end;

  -- stream is a ghost
  boundary_t : record
    b      : seq_t;
    delta  : seq_t;
    stream : stream_t;
  end;

  write_t : record
    valid : boolean;
    slot  : slot_t;
    seq   : seq_t;
  end;

  lossless_t : enum { NO_LOSSLESS, LOSSLESS_A };

var
  -- HEAD AND FIFOS
  head_stream : stream_t;
  head_seq    : seq_t;
  head_lap    : lap_t;
  head_early  : 0..NEW_LEAD;   -- new-stream datagrams sent before the switch
  queue    : array [port_t] of queue_t;
  lossless : lossless_t;

  -- FRONT END
  stage     : array [stage_t] of stage_entry_t;
  last_port : port_t;
  tag_ram   : array [slot_t] of tag_t;
  tag_write : write_t;   -- accept or clear, reaches the tag RAM on the next edge
  tag_clear : boolean;   -- tag_write is a clear, its seq a ghost
  write_1   : write_t;   -- accept that reached the tag RAM on the last edge
  write_2   : write_t;   -- accept that reached the tag RAM two edges ago
  clear_pending : boolean;
  clear_seq     : seq_t;   -- handed sequence, a ghost but for its slot

  -- RING WRITER
  busy        : boolean;
  busy_seq    : seq_t;   -- ring numbers from here on
  busy_lap    : lap_t;
  busy_stream : stream_t;
  busy_count  : 0..RING_CYCLES;

  -- READER
  ready       : array [slot_t] of boolean;    -- flops, set by the ring writer
  ring_seq    : array [slot_t] of seq_t;      -- ghost payload
  ring_lap    : array [slot_t] of lap_t;      -- ghost payload
  ring_stream : array [slot_t] of stream_t;   -- ghost payload
  R         : seq_t;
  R_lap     : lap_t;
  R_stream  : stream_t;   -- ghost, stream of the slot at R
  R_delta   : seq_t;
  F         : seq_t;
  K         : seq_t;
  link_next : array [port_t] of seq_t;
  held      : array [slot_t] of boolean;   -- ghost, handed and not yet released by the decoders
  token     : boolean;   -- token register, not yet taken by the parser

  -- HEAD RESTART
  S              : stream_t;
  delta          : seq_t;   -- ring sequence less transport sequence in S
  delta_lap      : lap_t;   -- ghost
  pending        : boolean;
  pending_stream : stream_t;
  boundary_count : boundary_count_t;
  boundary       : array [boundary_index_t] of boundary_t;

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

-- FUNCTIONS

procedure pop(p : port_t);
begin
  for i : index_t do
    if i + 1 < queue[p].count then
      queue[p].entry[i] := queue[p].entry[i + 1];
    endif;
  endfor;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];
end;

function in_flight(p : port_t) : boolean;
begin
  for s : stage_t do
    if stage[s].valid then
      if stage[s].port = p then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Any stage whose ring number is q, whatever its stream, so that a header dropped later still holds R
function in_pipe(q : seq_t) : boolean;
begin
  for s : stage_t do
    if stage[s].valid then
      if stage[s].ring = q then return true; endif;
    endif;
  endfor;
  return false;
end;

function ring_stream_known(t : stream_t) : boolean;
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

function queued(q : seq_t) : boolean;
begin
  for p : port_t do
    for i : index_t do
      if i < queue[p].count then
        if ring_stream_known(queue[p].entry[i].stream) then
          if (queue[p].entry[i].seq + stream_delta(queue[p].entry[i].stream)) % SEQ_MOD = q then return true; endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function link_past_reader(p : port_t) : boolean;
begin
  if queue[p].count > 0 then
    if queue[p].entry[0].stream > S then return true; endif;
    if queue[p].entry[0].stream = S & ahead((queue[p].entry[0].seq + delta) % SEQ_MOD, R) then return true; endif;
  endif;
  return ahead(link_next[p], R);
end;

function below_boundary(q : seq_t) : boolean;
begin
  if boundary_count = 0 then return false; endif;
  return ahead(boundary[boundary_count - 1].b, q);
end;

-- Every port shows a newer stream at its head, or is empty once the 1 ms timer has run out
function switched(timer : boolean) : boolean;
begin
  for p : port_t do
    if queue[p].count = 0 then
      if !timer then return false; endif;
    elsif queue[p].entry[0].stream <= S then
      return false;
    endif;
  endfor;
  return true;
end;

function lowest_new_head() : header_t;
var h : header_t;
var found : boolean;
begin
  found := false;
  undefine h;
  for p : port_t do
    if queue[p].count > 0 then
      if queue[p].entry[0].stream = pending_stream then
        if !found then
          h := queue[p].entry[0];
        elsif ahead(h.seq, queue[p].entry[0].seq) then
          h := queue[p].entry[0];
        endif;
        found := true;
      endif;
    endif;
  endfor;
  assert found "stream switch without a new-stream head";
  return h;
end;

procedure note_horizon(p : port_t; known : seq_t; h : seq_t);
begin
  K := serial_max(K, known);
  link_next[p] := serial_max(link_next[p], h);
end;

function forwarded(t : tag_t; w : write_t; s : slot_t) : tag_t;
var u : tag_t;
begin
  u := t;
  if w.valid then
    if w.slot = s then
      u.valid := true;
      u.seq := w.seq;
    endif;
  endif;
  return u;
end;

-- Tag RAM output with the accepts it could not see: the one landing on its
-- read edge, the one landing after it and the one in the write register. The
-- newest wins. Clears are not forwarded.
function effective_tag(e : stage_entry_t) : tag_t;
var t : tag_t;
begin
  t := e.tag;
  if FORWARD_DEPTH >= 3 then t := forwarded(t, write_2, e.ring % SLOTS); endif;
  if FORWARD_DEPTH >= 2 then t := forwarded(t, write_1, e.ring % SLOTS); endif;
  if FORWARD_DEPTH >= 1 & !tag_clear then t := forwarded(t, tag_write, e.ring % SLOTS); endif;
  return t;
end;

-- Below the newest boundary the slot belongs to a stream the front end has left.
function loss_allowed(timer : boolean) : boolean;
begin
  if !ahead(K, R) | ready[R % SLOTS] | in_pipe(R) then return false; endif;
  if busy then
    if busy_seq = R then return false; endif;
  endif;
  if below_boundary(R) | forall p : port_t do link_past_reader(p) endforall then return true; endif;
  return timer & !queued(R);
end;

-- HEAD

ruleset drop_a : boolean; drop_b : boolean do
  rule "head sends datagram"
    (head_stream = S -> dist((head_seq + delta) % SEQ_MOD, R) <= HEAD_LEAD) &
    (head_stream != S -> head_early < NEW_LEAD) &
    !(lossless = LOSSLESS_A & (drop_a | queue[0].count = QUEUE_DEPTH))
  ==>
  var h : header_t;
  var ok : boolean;
  begin
    ok := true;
    for p : port_t do
      for i : index_t do
        if i < queue[p].count then
          if queue[p].entry[i].stream = head_stream &
             dist(head_seq, next_seq(queue[p].entry[i].seq)) > LINK_LAG then ok := false; endif;
        endif;
      endfor;
    endfor;

    if ok then
      h.stream := head_stream;
      h.seq := head_seq;
      h.lap := head_lap;
      if head_stream != S then head_early := head_early + 1; endif;
      if !drop_a & queue[0].count < QUEUE_DEPTH then
        queue[0].entry[queue[0].count] := h;
        queue[0].count := queue[0].count + 1;
      endif;
      if !drop_b & queue[1].count < QUEUE_DEPTH then
        queue[1].entry[queue[1].count] := h;
        queue[1].count := queue[1].count + 1;
      endif;
      if head_seq = SEQ_MOD - 1 then head_lap := 1 - head_lap; endif;
      head_seq := next_seq(head_seq);
    endif;
  endrule;
endruleset;

-- The head restarts twice, each time at sequence 0 or just below the wrap.
ruleset wrap : boolean do
  rule "head restarts"
    HEAD_RESTART & head_stream < STREAMS - 1
  ==>
  begin
    head_stream := head_stream + 1;
    if wrap then head_seq := SEQ_MOD - 1; else head_seq := 0; endif;
    head_lap := 0;
    head_early := 0;
  end;
endruleset;

-- CLOCK EDGE

-- Every register moves at once. Release and timer stand for what the decoders and the 200 us timer do this cycle,
-- and hold for a parser that leaves the token where it is.
ruleset release : boolean; timer : boolean; hold : 0..TOKEN_HOLD do
  rule "mem_clk edge"
    true
  ==>
  var x : stage_entry_t;
  var t : tag_t;
  var q : seq_t;
  var d : dist_t;
  var s : slot_t;
  var write_0 : write_t;
  var hand : boolean;
  var popped : boolean;
  var token_was : boolean;
  var read_data : tag_t;
  var next_R : seq_t;
  var next_R_lap : lap_t;
  var ring_done : boolean;
  var grant_valid : boolean;
  var grant : port_t;
  var h : header_t;
  var b : seq_t;
  var offset : 0..2*SEQ_MOD-1;
  begin
    undefine write_0;
    write_0.valid := false;
    hand := false;
    popped := false;
    next_R := R;
    next_R_lap := R_lap;

    -- decide
    x := stage[3];
    if x.valid & x.stream != S then
      -- a newer stream sets pending and stalls, an older one is dropped
      if x.stream > S then
        if !pending then
          pending := true;
          pending_stream := x.stream;
        endif;
      else
        pop(x.port);
        popped := true;
      endif;
    elsif x.valid & x.ring != (x.seq + delta) % SEQ_MOD then
      -- a switch since the header was selected voids the tests, retry
    elsif x.valid then
      t := effective_tag(x);
      q := x.ring;
      d := dist(q, R);
      s := q % SLOTS;
      if d >= HALF | below_boundary(q) then
        -- late
        pop(x.port);
        popped := true;
      elsif d >= SLOTS | dist(q, F) >= SLOTS then
        -- beyond the window or slot not released, retry
        note_horizon(x.port, next_seq(q), q);
      elsif t.valid & t.seq = q then
        -- duplicate
        note_horizon(x.port, next_seq(q), next_seq(q));
        pop(x.port);
        popped := true;
      elsif busy then
        -- ring writer busy, retry
        note_horizon(x.port, next_seq(q), q);
      else
        assert !ready[s] "write into a slot the reader has not passed";
        assert !held[s] "write into a slot the decoders still hold";
        for u : slot_t do
          if ready[u] then
            assert ring_seq[u] != q "second copy written";
          endif;
        endfor;
        note_horizon(x.port, next_seq(q), next_seq(q));
        pop(x.port);
        popped := true;
        write_0.valid := true;
        write_0.slot := s;
        write_0.seq := q;
        busy := true;
        busy_seq := q;
        busy_lap := ((x.lap + delta_lap) * SEQ_MOD + x.seq + delta) % (2 * SEQ_MOD) / SEQ_MOD;
        busy_stream := x.stream;
        busy_count := RING_CYCLES;
      endif;
    endif;

    -- reader, the stream boundary first
    token_was := token;
    if clear_pending | token then
      -- held by its last clear or token
    elsif boundary_count > 0 & boundary[0].b = R then
      -- stream_end token to the parser here
      for u : slot_t do
        if ready[u] then
          assert ring_stream[u] != R_stream "old-stream slot left at the boundary";
        endif;
      endfor;
      if busy then
        assert busy_stream != R_stream "old-stream write in flight at the boundary";
      endif;
      R_stream := boundary[0].stream;
      R_delta := boundary[0].delta;
      for i : boundary_index_t do
        if i + 1 < boundary_count then boundary[i] := boundary[i + 1]; endif;
      endfor;
      boundary_count := boundary_count - 1;
      undefine boundary[boundary_count];
      token := true;
    elsif ready[R % SLOTS] then
      assert ring_seq[R % SLOTS] = R & ring_lap[R % SLOTS] = R_lap & ring_stream[R % SLOTS] = R_stream
        "stale or foreign data handed";
      ready[R % SLOTS] := false;
      held[R % SLOTS] := true;
      undefine ring_seq[R % SLOTS];
      undefine ring_lap[R % SLOTS];
      undefine ring_stream[R % SLOTS];
      hand := true;
      token := true;
      if R = SEQ_MOD - 1 then next_R_lap := 1 - R_lap; endif;
      next_R := next_seq(R);
    elsif loss_allowed(timer) then
      assert lossless = NO_LOSSLESS "datagram lost with a lossless link";
      token := true;
      if R = SEQ_MOD - 1 then next_R_lap := 1 - R_lap; endif;
      next_R := next_seq(R);
    endif;

    -- parser
    if hold = 0 & token_was then token := false; endif;

    -- ring writer
    ring_done := false;
    if busy & write_0.valid = false then
      if busy_count > 0 then busy_count := busy_count - 1; endif;
      if busy_count = 0 then ring_done := true; endif;
    endif;
    if ring_done then
      s := busy_seq % SLOTS;
      assert !ready[s] "ring write over data not yet handed";
      ready[s] := true;
      ring_seq[s] := busy_seq;
      ring_lap[s] := busy_lap;
      ring_stream[s] := busy_stream;
      busy := false;
      undefine busy_seq;
      undefine busy_lap;
      undefine busy_stream;
      undefine busy_count;
    endif;

    -- tag RAM, read before write on the same edge
    if stage[1].valid then
      read_data := tag_ram[stage[1].ring % SLOTS];
    endif;
    write_2 := write_1;
    undefine write_1;
    write_1.valid := false;
    if tag_write.valid & tag_clear then
      s := tag_write.slot;
      if tag_ram[s].valid then
        assert tag_ram[s].seq = tag_write.seq "clear of another sequence's tag";
      endif;
      tag_ram[s].valid := false;
      undefine tag_ram[s].seq;
    elsif tag_write.valid then
      tag_ram[tag_write.slot].valid := true;
      tag_ram[tag_write.slot].seq := tag_write.seq;
      write_1 := tag_write;
    endif;

    -- Tag write register. The accept owns it, and a clear goes only on an
    -- edge without a header deciding, because the RAM address never waits
    -- for the decision. An accept into the slot of a pending clear drops it.
    undefine tag_write;
    tag_write.valid := false;
    tag_clear := false;
    if write_0.valid then
      tag_write := write_0;
      if clear_pending then
        if clear_seq % SLOTS = write_0.slot then
          clear_pending := false;
          undefine clear_seq;
        endif;
      endif;
    elsif clear_pending & !x.valid then
      tag_write.valid := true;
      tag_write.slot := clear_seq % SLOTS;
      tag_write.seq := clear_seq;
      tag_clear := true;
      clear_pending := false;
      undefine clear_seq;
    endif;
    if hand then
      clear_pending := true;
      clear_seq := R;
    endif;

    -- pipeline advance
    stage[3] := stage[2];
    stage[2] := stage[1];
    if stage[2].valid then
      stage[2].tag := read_data;
    endif;

    -- Arbitrate, alternating when both ports have a head. A port popped on
    -- this edge waits an edge more, until the pop has reached its FIFO.
    grant_valid := false;
    undefine grant;
    for p : port_t do
      if queue[p].count > 0 & !in_flight(p) & !(popped & x.port = p) then
        if !grant_valid | p != last_port then
          grant_valid := true;
          grant := p;
        endif;
      endif;
    endfor;
    undefine stage[1];
    stage[1].valid := false;
    if grant_valid then
      stage[1].valid := true;
      stage[1].port := grant;
      stage[1].stream := queue[grant].entry[0].stream;
      stage[1].seq := queue[grant].entry[0].seq;
      stage[1].ring := (queue[grant].entry[0].seq + delta) % SEQ_MOD;
      stage[1].lap := queue[grant].entry[0].lap;
      last_port := grant;
    endif;

    -- reader registers
    for p : port_t do
      if link_next[p] = R & next_R != R then
        link_next[p] := next_R;
      endif;
    endfor;
    R := next_R;
    R_lap := next_R_lap;

    -- Switch commit. The new stream is numbered on from b, the end of what
    -- the old stream can still hold, and R goes on where it is.
    if pending & switched(timer) & boundary_count < BOUNDARY_DEPTH then
      h := lowest_new_head();
      if dist(K, R) > SLOTS then b := (R + SLOTS) % SEQ_MOD; else b := K; endif;
      offset := (R_lap * SEQ_MOD + R + dist(b, R) + 2 * SEQ_MOD - h.lap * SEQ_MOD - h.seq) % (2 * SEQ_MOD);
      boundary[boundary_count].b := b;
      boundary[boundary_count].delta := offset % SEQ_MOD;
      boundary[boundary_count].stream := pending_stream;
      boundary_count := boundary_count + 1;
      S := pending_stream;
      delta := offset % SEQ_MOD;
      delta_lap := offset / SEQ_MOD;
      K := b;
      pending := false;
      undefine pending_stream;
      for p : port_t do link_next[p] := R; endfor;
      if head_stream = S then head_early := 0; endif;
    endif;

    -- Erased sequences hold no decoder, so F is not left more than a window behind.
    if (release | dist(R, F) > SLOTS) & F != R then
      held[F % SLOTS] := false;
      F := next_seq(F);
    endif;
  endrule;
endruleset;

-- START

ruleset l : lossless_t do
  startstate "mem_clk reset"
  begin
    head_stream := 0;
    head_seq := 0;
    head_lap := 0;
    head_early := 0;
    for p : port_t do
      queue[p].count := 0;
      undefine queue[p].entry;
      link_next[p] := 0;
    endfor;
    lossless := l;

    for s : stage_t do
      undefine stage[s];
      stage[s].valid := false;
    endfor;
    last_port := 1;
    for s : slot_t do
      undefine tag_ram[s];
      tag_ram[s].valid := false;
      ready[s] := false;
      held[s] := false;
      undefine ring_seq[s];
      undefine ring_lap[s];
      undefine ring_stream[s];
    endfor;
    undefine tag_write;
    tag_write.valid := false;
    tag_clear := false;
    undefine write_1;
    write_1.valid := false;
    undefine write_2;
    write_2.valid := false;
    clear_pending := false;
    undefine clear_seq;
    token := false;

    busy := false;
    undefine busy_seq;
    undefine busy_lap;
    undefine busy_stream;
    undefine busy_count;

    R := 0;
    R_lap := 0;
    R_stream := 0;
    R_delta := 0;
    F := 0;
    K := 0;
    S := 0;
    delta := 0;
    delta_lap := 0;
    pending := false;
    undefine pending_stream;
    boundary_count := 0;
    undefine boundary;
  end;
endruleset;

-- PROPERTIES

function one_copy() : boolean;
begin
  for s : slot_t do
    if ready[s] & busy then
      if ring_seq[s] = busy_seq then return false; endif;
    endif;
  endfor;
  return true;
end;

invariant "one copy of a sequence in the ring"
  one_copy();

function ready_in_window(s : slot_t) : boolean;
begin
  if !ready[s] then return true; endif;
  return dist(ring_seq[s], R) < SLOTS & dist(ring_seq[s], F) < SLOTS;
end;

invariant "ring data lies in the window and in released slots"
  forall s : slot_t do ready_in_window(s) endforall;

invariant "released sequence never passes the reader"
  dist(R, F) < HALF;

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
  boundaries_in_order();

invariant "reader within known-sent horizon"
  dist(K, R) < HALF;

liveness "merge drains and catches up"
  !PROGRESS | (queue[0].count = 0 & queue[1].count = 0 & !busy & !pending & boundary_count = 0 &
  !stage[1].valid & !stage[2].valid & !stage[3].valid & R = K);
