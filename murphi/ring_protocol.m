-- ============================================================================
-- ring_protocol.m
-- HyperRAM ring write, read and pointer protocol
-- ============================================================================

-- One ring word stands for one 16-byte unit and one link FIFO word. Resets
-- are atomic, and both sides of a FIFO react to its reset in the same step,
-- because the FIFO holds its up flags low for longer than either side takes
-- to see them. LOSS_RULE selects who counts a packet lost to a coder FIFO
-- reset: 0 is the contract text (the coder counts its open packet, the ring
-- counts every packet whose start it has read), 1 hands the packet to the
-- ring when the ring reads its start and leaves everything before that to
-- the coder.

const
  NHEAD     : 2;
  NSEQ      : 2;
  RING      : 3;
  MAXLEN    : 2;
  INCAP     : 2;
  LINKCAP   : 2;
  BURST     : 2;
  MAXRESET  : 2;
  LOSS_RULE : 1;

type
  head_t  : 0..NHEAD-1;
  seq_t   : 0..NSEQ-1;
  unit_t  : 0..RING-1;
  len_t   : 1..MAXLEN;
  idx_t   : 0..MAXLEN-1;
  count_t : 0..RING;

  word_t : record
    head : head_t;
    seq  : seq_t;
    idx  : idx_t;
    len  : len_t;
  end;

  status_t : enum { P_NONE, P_INFIFO, P_RING, P_PUSHED, P_SENT,
                    P_LOST_CODER, P_LOST_RING, P_LOST_LINK, P_LOST_CORE,
                    P_UNCOUNTED };

  slot_state_t : enum { S_EMPTY, S_FILL, S_READY };
  slot_t : record
    st   : slot_state_t;
    head : head_t;
    seq  : seq_t;
    len  : len_t;
    got  : 0..MAXLEN;
  end;

  ctrl_state_t : enum { C_IDLE, C_LAT, C_DATA, C_END };
  dev_state_t  : enum { D_IDLE, D_LAT, D_WDATA, D_RDATA };
  msg_t        : enum { M_NONE, M_CA, M_W, M_CS };

var
  -- coder side
  p_seq   : array [head_t] of 0..NSEQ;
  p_open  : array [head_t] of boolean;
  p_len   : array [head_t] of len_t;
  p_idx   : array [head_t] of 0..MAXLEN;

  in_q    : array [head_t] of array [0..INCAP-1] of word_t;
  in_n    : array [head_t] of 0..INCAP;

  -- ring input and staging
  slot    : array [0..1] of slot_t;
  fslot   : 0..1;
  wslot   : 0..1;
  rr      : head_t;
  w_done  : 0..MAXLEN;

  -- pointers
  wr      : unit_t;
  rd      : unit_t;
  fetch   : unit_t;
  level   : count_t;
  ahead   : count_t;

  -- burst engine
  c_state : ctrl_state_t;
  c_read  : boolean;
  c_addr  : unit_t;
  c_count : 0..BURST;
  c_done  : 0..BURST;
  discard : boolean;

  -- HyperRAM
  bus     : msg_t;
  bus_w   : word_t;
  d_state : dev_state_t;
  d_addr  : unit_t;
  mem     : array [unit_t] of word_t;
  live    : array [unit_t] of boolean;

  -- read unpacker
  u_in    : boolean;
  u_word  : word_t;

  -- ring to link FIFO and consumer
  link_q  : array [0..LINKCAP-1] of word_t;
  link_n  : 0..LINKCAP;
  k_in    : boolean;
  k_word  : word_t;
  k_last  : array [head_t] of -1..NSEQ-1;

  -- board-reset-only counters (packets stand for events)
  held    : array [head_t] of 0..NSEQ;
  lost    : array [head_t] of 0..NSEQ;
  pushed  : array [head_t] of 0..NSEQ;

  -- ghost accounting
  status  : array [head_t] of array [seq_t] of status_t;
  acct    : array [head_t] of array [seq_t] of 0..3;
  resets  : 0..MAXRESET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function next_unit(u : unit_t; n : count_t) : unit_t;
begin
  return (u + n) % RING;
end;

function other(h : head_t) : head_t;
begin
  return (h + 1) % NHEAD;
end;

procedure count(h : head_t; s : seq_t; st : status_t);
begin
  status[h][s] := st;
  if acct[h][s] < 3 then acct[h][s] := acct[h][s] + 1; endif;
end;

procedure in_pop(h : head_t);
begin
  for i : 0..INCAP-2 do
    in_q[h][i] := in_q[h][i+1];
  endfor;
  undefine in_q[h][INCAP-1];
  in_n[h] := in_n[h] - 1;
end;

procedure link_pop();
begin
  for i : 0..LINKCAP-2 do
    link_q[i] := link_q[i+1];
  endfor;
  undefine link_q[LINKCAP-1];
  link_n := link_n - 1;
end;

procedure clear_slot(s : 0..1);
begin
  slot[s].st := S_EMPTY;
  undefine slot[s].head;
  undefine slot[s].seq;
  undefine slot[s].len;
  undefine slot[s].got;
end;

procedure ring_discard(h : head_t; s : seq_t);
begin
  assert held[h] > 0 "held count underflow";
  held[h] := held[h] - 1;
  lost[h] := lost[h] + 1;
  count(h, s, P_LOST_RING);
end;

procedure start_fill(w : word_t);
begin
  slot[fslot].st   := S_FILL;
  slot[fslot].head := w.head;
  slot[fslot].seq  := w.seq;
  slot[fslot].len  := w.len;
  slot[fslot].got  := 1;
  status[w.head][w.seq] := P_RING;
  held[w.head] := held[w.head] + 1;
end;

procedure end_fill();
begin
  if slot[fslot].got = slot[fslot].len then
    rr := other(slot[fslot].head);
    slot[fslot].st := S_READY;
    fslot := 1 - fslot;
  endif;
end;

procedure clear_fifo(h : head_t);
begin
  for i : 0..INCAP-1 do undefine in_q[h][i]; endfor;
  in_n[h] := 0;
end;

procedure clear_link();
begin
  for i : 0..LINKCAP-1 do undefine link_q[i]; endfor;
  link_n := 0;
  k_in := false;
  undefine k_word;
  for h : head_t do
    for s : seq_t do
      if status[h][s] = P_PUSHED then count(h, s, P_LOST_LINK); endif;
    endfor;
  endfor;
end;

procedure rewind();
begin
  fetch := rd;
  ahead := 0;
  u_in  := false;
  undefine u_word;
  if c_state != C_IDLE & c_read then discard := true; endif;
end;

procedure ctrl_idle();
begin
  c_state := C_IDLE;
  undefine c_read;
  undefine c_addr;
  undefine c_count;
  undefine c_done;
  discard := false;
end;

-- Coder FIFO reset seen from the coder side
procedure coder_fifo_reset(h : head_t; lost_status : status_t);
begin
  for s : seq_t do
    if status[h][s] = P_INFIFO then
      if LOSS_RULE = 1 | lost_status = P_LOST_CORE then
        count(h, s, lost_status);
      elsif p_open[h] & p_seq[h] = s then
        count(h, s, lost_status);
      else
        status[h][s] := P_UNCOUNTED;
      endif;
    elsif status[h][s] = P_RING & p_open[h] & p_seq[h] = s
          & LOSS_RULE = 0 & lost_status != P_LOST_CORE then
      -- the coder also counts a packet it was still writing
      if acct[h][s] < 3 then acct[h][s] := acct[h][s] + 1; endif;
    endif;
  endfor;
  if p_open[h] then
    p_open[h] := false;
    p_seq[h]  := p_seq[h] + 1;
    undefine p_len[h];
    undefine p_idx[h];
  endif;
  clear_fifo(h);
end;

-- ----------------------------------------------------------------------------
-- Coder
-- ----------------------------------------------------------------------------
ruleset h : head_t; l : len_t do
  rule "coder writes packet start"
    !p_open[h] & p_seq[h] < NSEQ & in_n[h] < INCAP
  ==>
  var w : word_t;
  begin
    w.head := h; w.seq := p_seq[h]; w.idx := 0; w.len := l;
    in_q[h][in_n[h]] := w;
    in_n[h] := in_n[h] + 1;
    status[h][p_seq[h]] := P_INFIFO;
    if l = 1 then
      p_seq[h] := p_seq[h] + 1;
    else
      p_open[h] := true;
      p_len[h]  := l;
      p_idx[h]  := 1;
    endif;
  endrule;
endruleset;

ruleset h : head_t do
  rule "coder writes packet word"
    p_open[h] & in_n[h] < INCAP
  ==>
  var w : word_t;
  begin
    w.head := h; w.seq := p_seq[h]; w.idx := p_idx[h]; w.len := p_len[h];
    in_q[h][in_n[h]] := w;
    in_n[h] := in_n[h] + 1;
    if p_idx[h] + 1 = p_len[h] then
      p_open[h] := false;
      p_seq[h]  := p_seq[h] + 1;
      undefine p_len[h];
      undefine p_idx[h];
    else
      p_idx[h] := p_idx[h] + 1;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Ring input: round robin at packet boundaries
-- ----------------------------------------------------------------------------
ruleset h : head_t do
  rule "ring takes packet start"
    slot[fslot].st = S_EMPTY & in_n[h] > 0 & (h = rr | in_n[rr] = 0)
  ==>
  var w : word_t;
  begin
    w := in_q[h][0];
    if w.idx != 0 then error "word without packet start at ring input"; endif;
    in_pop(h);
    start_fill(w);
    end_fill();
  endrule;
endruleset;

rule "ring takes packet word"
  slot[fslot].st = S_FILL & in_n[slot[fslot].head] > 0
==>
var w : word_t;
begin
  w := in_q[slot[fslot].head][0];
  in_pop(w.head);
  if w.idx = 0 then
    ring_discard(slot[fslot].head, slot[fslot].seq);
    start_fill(w);
  elsif w.seq = slot[fslot].seq & w.idx = slot[fslot].got then
    slot[fslot].got := slot[fslot].got + 1;
  else
    error "unexpected word at ring input";
  endif;
  end_fill();
endrule;

-- ----------------------------------------------------------------------------
-- Burst engine
-- ----------------------------------------------------------------------------
-- A packet start waits for room for the longest packet, as the RTL does, so
-- the room test never depends on the staged length.
rule "write burst command"
  c_state = C_IDLE & bus = M_NONE & slot[wslot].st = S_READY
  & (w_done > 0 | RING - level >= MAXLEN)
==>
var a : unit_t; n : count_t;
begin
  if d_state != D_IDLE then error "command while HyperRAM busy"; endif;
  a := next_unit(wr, w_done);
  n := slot[wslot].len - w_done;
  if n > RING - a then n := RING - a; endif;
  c_state := C_LAT; c_read := false; c_addr := a; c_count := n; c_done := 0;
  bus := M_CA;
end;

function read_count() : count_t;
var n : count_t;
begin
  n := level - ahead;
  if n > BURST then n := BURST; endif;
  if n > RING - fetch then n := RING - fetch; endif;
  return n;
end;

rule "read burst command"
  c_state = C_IDLE & bus = M_NONE & level > ahead & LINKCAP - link_n >= read_count()
==>
var n : count_t;
begin
  if d_state != D_IDLE then error "command while HyperRAM busy"; endif;
  n := read_count();
  c_state := C_LAT; c_read := true; c_addr := fetch; c_count := n; c_done := 0;
  fetch := next_unit(fetch, n);
  ahead := ahead + n;
  bus := M_CA;
end;

rule "HyperRAM takes command"
  bus = M_CA
==>
begin
  if d_state != D_IDLE then error "command in a transaction"; endif;
  d_state := D_LAT;
  d_addr  := c_addr;
  bus := M_NONE;
end;

rule "initial latency elapses"
  c_state = C_LAT & d_state = D_LAT
==>
begin
  c_state := C_DATA;
  if c_read then d_state := D_RDATA; else d_state := D_WDATA; endif;
end;

rule "write data word"
  c_state = C_DATA & !c_read & bus = M_NONE
==>
var w : word_t;
begin
  w.head := slot[wslot].head;
  w.seq  := slot[wslot].seq;
  w.idx  := w_done + c_done;
  w.len  := slot[wslot].len;
  bus_w  := w;
  bus    := M_W;
  c_done := c_done + 1;
  if c_done = c_count then c_state := C_END; endif;
end;

rule "HyperRAM stores word"
  bus = M_W
==>
begin
  if d_state != D_WDATA then error "write data outside a write burst"; endif;
  if live[d_addr] then error "write into a live unit"; endif;
  mem[d_addr] := bus_w;
  undefine bus_w;
  bus := M_NONE;
  if d_addr + 1 < RING then d_addr := d_addr + 1; else undefine d_addr; endif;
end;

rule "write burst ends"
  c_state = C_END & !c_read & bus = M_NONE
==>
var a : unit_t;
begin
  bus := M_CS;
  w_done := w_done + c_count;
  if w_done = slot[wslot].len then
    a := wr;
    for i : 0..MAXLEN-1 do
      if i < w_done then live[a] := true; a := next_unit(a, 1); endif;
    endfor;
    wr := next_unit(wr, w_done);
    level := level + w_done;
    w_done := 0;
    clear_slot(wslot);
    wslot := 1 - wslot;
  endif;
  ctrl_idle();
end;

rule "HyperRAM returns word"
  d_state = D_RDATA & bus = M_NONE
==>
var w : word_t; a : unit_t; h : head_t; drop : boolean;
begin
  drop := discard;
  if isundefined(d_addr) then error "read burst past the ring end"; endif;
  if !live[d_addr] then error "read of a free unit"; endif;
  if c_state != C_DATA | !c_read | c_done >= c_count then
    error "read word not expected";
  endif;
  w := mem[d_addr];
  if d_addr + 1 < RING then d_addr := d_addr + 1; else undefine d_addr; endif;
  c_done := c_done + 1;
  if c_done = c_count then
    bus := M_CS;
    ctrl_idle();
  endif;

  if !drop then
    if link_n >= LINKCAP then error "link FIFO overflow"; endif;
    if u_in then
      if w.idx != u_word.idx + 1 | w.seq != u_word.seq | w.head != u_word.head then
        error "ring framing lost";
      endif;
    elsif w.idx != 0 then
      error "ring framing lost";
    endif;
    link_q[link_n] := w;
    link_n := link_n + 1;
    u_in := true;
    u_word := w;
    if w.idx + 1 = w.len then
      h := w.head;
      assert held[h] > 0 "held count underflow";
      held[h]   := held[h] - 1;
      pushed[h] := pushed[h] + 1;
      status[h][w.seq] := P_PUSHED;
      a := rd;
      for i : 0..MAXLEN-1 do
        if i < w.len then live[a] := false; undefine mem[a]; a := next_unit(a, 1); endif;
      endfor;
      rd := next_unit(rd, w.len);
      level := level - w.len;
      ahead := ahead - w.len;
      u_in := false;
      undefine u_word;
    endif;
  endif;
end;

rule "HyperRAM sees chip select high"
  bus = M_CS
==>
begin
  if d_state != D_WDATA & d_state != D_RDATA then
    error "chip select high outside a burst";
  endif;
  d_state := D_IDLE;
  undefine d_addr;
  bus := M_NONE;
end;

-- ----------------------------------------------------------------------------
-- Link consumer
-- ----------------------------------------------------------------------------
rule "link takes word"
  link_n > 0
==>
var w : word_t;
begin
  w := link_q[0];
  link_pop();
  if k_in then
    if w.idx = 0 then error "partial packet at the link"; endif;
    if w.head != k_word.head | w.seq != k_word.seq | w.idx != k_word.idx + 1 then
      error "foreign word inside a link packet";
    endif;
  elsif w.idx != 0 then
    error "link packet without start";
  endif;
  k_in := true;
  k_word := w;
  if w.idx + 1 = w.len then
    if k_last[w.head] >= w.seq then error "packet out of order or repeated"; endif;
    if status[w.head][w.seq] != P_PUSHED then error "packet sent twice"; endif;
    k_last[w.head] := w.seq;
    count(w.head, w.seq, P_SENT);
    k_in := false;
    undefine k_word;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One-sided resets
-- ----------------------------------------------------------------------------
rule "core reset"
  resets < MAXRESET
==>
begin
  resets := resets + 1;
  for h : head_t do
    coder_fifo_reset(h, P_LOST_CORE);
  endfor;
  if slot[fslot].st = S_FILL then
    -- outside the count identity, which restarts at a core reset
    held[slot[fslot].head] := held[slot[fslot].head] - 1;
    lost[slot[fslot].head] := lost[slot[fslot].head] + 1;
    status[slot[fslot].head][slot[fslot].seq] := P_LOST_CORE;
    acct[slot[fslot].head][slot[fslot].seq] := 1;
    clear_slot(fslot);
  endif;
end;

rule "hram reset"
  resets < MAXRESET
==>
begin
  resets := resets + 1;
  for h : head_t do
    coder_fifo_reset(h, P_LOST_CODER);
  endfor;
  for h : head_t do
    for s : seq_t do
      if status[h][s] = P_RING then count(h, s, P_LOST_RING); endif;
    endfor;
    lost[h] := lost[h] + held[h];
    held[h] := 0;
  endfor;
  clear_link();
  for s : 0..1 do clear_slot(s); endfor;
  fslot := 0; wslot := 0; rr := 0; w_done := 0;
  wr := 0; rd := 0; fetch := 0; level := 0; ahead := 0;
  ctrl_idle();
  bus := M_NONE;
  undefine bus_w;
  d_state := D_IDLE;
  undefine d_addr;
  for u : unit_t do live[u] := false; undefine mem[u]; endfor;
  u_in := false;
  undefine u_word;
end;

rule "link reset"
  resets < MAXRESET
==>
begin
  resets := resets + 1;
  clear_link();
  rewind();
end;

-- ----------------------------------------------------------------------------
-- Quiescence
-- ----------------------------------------------------------------------------
function all_done() : boolean;
begin
  for h : head_t do
    if p_seq[h] < NSEQ then return false; endif;
    for s : seq_t do
      if status[h][s] = P_INFIFO | status[h][s] = P_RING | status[h][s] = P_PUSHED then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function in_ring(h : head_t) : 0..NSEQ;
var n : 0..NSEQ;
begin
  n := 0;
  for s : seq_t do
    if status[h][s] = P_RING then n := n + 1; endif;
  endfor;
  return n;
end;

function live_units() : count_t;
var n : count_t;
begin
  n := 0;
  for u : unit_t do
    if live[u] then n := n + 1; endif;
  endfor;
  return n;
end;

rule "idle"
  all_done()
==>
begin
end;

startstate
begin
  for h : head_t do
    p_seq[h] := 0; p_open[h] := false; undefine p_len[h]; undefine p_idx[h];
    clear_fifo(h);
    k_last[h] := -1;
    held[h] := 0; lost[h] := 0; pushed[h] := 0;
    for s : seq_t do status[h][s] := P_NONE; acct[h][s] := 0; endfor;
  endfor;
  for s : 0..1 do clear_slot(s); endfor;
  fslot := 0; wslot := 0; rr := 0; w_done := 0;
  wr := 0; rd := 0; fetch := 0; level := 0; ahead := 0;
  ctrl_idle();
  bus := M_NONE;
  undefine bus_w;
  d_state := D_IDLE;
  undefine d_addr;
  for u : unit_t do live[u] := false; undefine mem[u]; endfor;
  u_in := false;
  undefine u_word;
  for i : 0..LINKCAP-1 do undefine link_q[i]; endfor;
  link_n := 0;
  k_in := false;
  undefine k_word;
  resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "every packet is counted at most once"
  forall h : head_t do forall s : seq_t do acct[h][s] <= 1 endforall endforall;

invariant "no packet is lost uncounted"
  forall h : head_t do forall s : seq_t do status[h][s] != P_UNCOUNTED endforall endforall;

invariant "held count matches packets in the ring"
  forall h : head_t do held[h] = in_ring(h) endforall;

invariant "level matches live units"
  level = live_units();

invariant "fetch stays inside the live region"
  ahead <= level & fetch = next_unit(rd, ahead);

liveness "every packet is eventually sent or counted"
  all_done();
