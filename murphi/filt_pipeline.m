-- ============================================================================
-- filt_pipeline.m
-- Filter pipeline with forwarding table and merged writes
-- ============================================================================

-- A row of NPIX pixels stands in for the frame. Two pixels share a word, and
-- words alternate between two banks, so the three pixels of a neighbourhood
-- touch at most two words in two banks. Ticks are absolute and small, with
-- STALE for a never-written or uncorrectable entry.

const
  NPIX    : 6;
  NWORD   : 3;
  NBANK   : 2;
  NADDR   : 2;
  NTICK   : 2;
  STALE   : NTICK;

  -- pipeline shape, stage indices from the read stage
  READ    : 0;
  MERGE   : 1;
  WRITE   : 3;
  DEPTH   : WRITE - READ - 1;
  LAST    : MERGE + DEPTH;

  -- design switches, each false setting must give a counterexample
  BYPASS      : true;
  FORWARD     : true;
  YOUNG_WINS  : true;
  SUPPRESS    : true;
  FLIGHT      : DEPTH;

  -- scenario switches, one run for each combination the record lists
  UPSETS      : false;
  UPSET_LO    : 0;
  UPSET_HI    : NWORD - 1;
  JOINS       : true;

type
  pix_t   : 0..NPIX-1;
  word_t  : 0..NWORD-1;
  entry_t : 0..1;
  tick_t  : 0..NTICK-1;
  val_t   : 0..NTICK;
  stage_t : 0..LAST;

  kind_t  : enum { BUBBLE, EVENT, SWEEP, JOIN };
  err_t   : enum { CLEAN, SEC, DED, UNDEF };

  value_t : array [entry_t] of val_t;

  rword_t : record
    v   : value_t;
    err : err_t;
  end;

  slot_t : record
    kind  : kind_t;
    pix   : pix_t;
    tick  : tick_t;
    sw    : word_t;
    inj   : boolean;
    injw  : word_t;
    rd    : array [word_t] of rword_t;
    saw   : array [word_t] of err_t;
    wr    : array [word_t] of boolean;
    wdata : array [word_t] of value_t;
  end;

var
  ram        : array [word_t] of rword_t;
  ref        : array [pix_t] of val_t;
  reports    : array [word_t] of 0..2;
  pipe       : array [stage_t] of slot_t;
  now        : tick_t;
  join_busy  : boolean;
  clearing   : boolean;
  clear_addr : 0..NADDR-1;
  inj_next   : boolean;
  inj_word   : word_t;

-- ----------------------------------------------------------------------------
-- Geometry
-- ----------------------------------------------------------------------------
function WordOf(p: pix_t): word_t;
begin
  return p / 2;
end;

function EntryOf(p: pix_t): entry_t;
begin
  return p % 2;
end;

function BankOf(w: word_t): 0..NBANK-1;
begin
  return w % 2;
end;

function AddrOf(w: word_t): 0..NADDR-1;
begin
  return w / 2;
end;

function Reads(s: slot_t; w: word_t): boolean;
begin
  if s.kind = EVENT then
    return WordOf(s.pix) = w
         | (s.pix > 0 & WordOf(s.pix - 1) = w)
         | (s.pix < NPIX - 1 & WordOf(s.pix + 1) = w);
  elsif s.kind = SWEEP then
    return s.sw = w;
  else
    return false;
  endif;
end;

-- A slot that has read w and has not yet written it
function WillWrite(s: slot_t; stage: stage_t; w: word_t): boolean;
begin
  if stage > WRITE | s.kind = BUBBLE | s.kind = JOIN then
    return false;
  elsif stage > MERGE then
    return s.wr[w];
  elsif stage > READ then
    return (s.kind = EVENT & WordOf(s.pix) = w)
         | (s.kind = SWEEP & s.sw = w)
         | (Reads(s, w) & s.rd[w].err = DED);
  else
    return false;
  endif;
end;

-- An upset of w is outstanding until the array word is clean and no slot
-- that read the bad word is still to write or report
function Pending(w: word_t): boolean;
begin
  if ram[w].err != CLEAN then
    return true;
  endif;
  for i := READ + 1 to WRITE do
    if pipe[i].kind = EVENT | pipe[i].kind = SWEEP then
      if i <= MERGE then
        if Reads(pipe[i], w) & pipe[i].rd[w].err != CLEAN then
          return true;
        endif;
      elsif pipe[i].saw[w] != CLEAN then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Read port with the same-address bypass
-- ----------------------------------------------------------------------------
function ReadWord(w: word_t): rword_t;
var r: rword_t;
begin
  if clearing & AddrOf(w) = clear_addr then
    if BYPASS then
      r.v[0] := STALE;
      r.v[1] := STALE;
      r.err  := CLEAN;
    else
      r.v[0] := STALE;
      r.v[1] := STALE;
      r.err  := UNDEF;
    endif;
  elsif pipe[WRITE].kind = EVENT | pipe[WRITE].kind = SWEEP then
    if pipe[WRITE].wr[w] then
      r.v   := pipe[WRITE].wdata[w];
      r.err := BYPASS ? CLEAN : UNDEF;
    else
      r := ram[w];
    endif;
  else
    r := ram[w];
  endif;
  return r;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle with slot ns entering the read stage
-- ----------------------------------------------------------------------------
procedure Cycle(ns: slot_t);
var
  view   : value_t;
  own    : word_t;
  older  : boolean;
  banks  : array [0..NBANK-1] of boolean;
begin
  -- issue
  pipe[READ] := ns;
  pipe[READ].inj := inj_next;
  if inj_next then
    pipe[READ].injw := inj_word;
    inj_next := false;
    undefine inj_word;
  endif;

  -- read
  for w: word_t do
    if Reads(pipe[READ], w) then
      pipe[READ].rd[w] := ReadWord(w);
    endif;
  endfor;

  -- merge
  alias m: pipe[MERGE] do
    if m.inj then
      ref[2 * m.injw] := STALE;
      ref[2 * m.injw + 1] := STALE;
    endif;

    if m.kind = EVENT | m.kind = SWEEP then
      for w: word_t do
        m.wr[w] := false;
        m.saw[w] := CLEAN;
        if Reads(m, w) then
          assert m.rd[w].err != UNDEF "read of a colliding address";
          if m.rd[w].err = DED then
            view[0] := STALE;
            view[1] := STALE;
          else
            view := m.rd[w].v;
          endif;

          -- forwarding table, youngest older slot last so it wins
          if FORWARD then
            for k := 1 to FLIGHT do
              alias f: pipe[YOUNG_WINS ? MERGE + FLIGHT + 1 - k : MERGE + k] do
                if f.kind = EVENT & WordOf(f.pix) = w then
                  view[EntryOf(f.pix)] := f.tick;
                endif;
              endalias;
            endfor;
          endif;

          assert view[0] = ref[2 * w] & view[1] = ref[2 * w + 1] "stale view";

          m.saw[w] := m.rd[w].err;
          if (m.kind = EVENT & WordOf(m.pix) = w) | m.kind = SWEEP | m.rd[w].err = DED then
            m.wr[w] := true;
            m.wdata[w] := view;
            if m.kind = EVENT & WordOf(m.pix) = w then
              m.wdata[w][EntryOf(m.pix)] := m.tick;
            endif;

            -- report unless an older write of this word is in flight
            if m.rd[w].err != CLEAN then
              older := false;
              for k := 1 to FLIGHT do
                alias f: pipe[MERGE + k] do
                  if (f.kind = EVENT | f.kind = SWEEP) & f.wr[w] then
                    older := true;
                  endif;
                endalias;
              endfor;
              if !older | !SUPPRESS then
                assert reports[w] < 1 "error reported twice";
                reports[w] := reports[w] + 1;
              endif;
            endif;
          endif;
        endif;
      endfor;

      if m.kind = EVENT then
        ref[m.pix] := m.tick;
      endif;
    elsif m.kind = JOIN then
      for p: pix_t do
        ref[p] := STALE;
      endfor;
    endif;
    undefine m.rd;
  endalias;

  -- write
  for b := 0 to NBANK - 1 do
    banks[b] := false;
  endfor;
  alias s: pipe[WRITE] do
    if s.kind = EVENT | s.kind = SWEEP then
      for w: word_t do
        if s.wr[w] then
          assert !banks[BankOf(w)] "two writes to one bank";
          banks[BankOf(w)] := true;
          if ram[w].err != CLEAN then
            assert reports[w] = 1 "error cleaned without its report";
          endif;
          ram[w].v := s.wdata[w];
          ram[w].err := CLEAN;
        endif;
      endfor;
    endif;
    undefine s.wdata;
    undefine s.saw;
  endalias;

  -- join clear, one address of every bank per cycle
  if clearing then
    for w: word_t do
      if AddrOf(w) = clear_addr then
        assert !banks[BankOf(w)] "clear meets a pipeline write";
        ram[w].v[0] := STALE;
        ram[w].v[1] := STALE;
        ram[w].err  := CLEAN;
      endif;
    endfor;
    if clear_addr = NADDR - 1 then
      clearing := false;
      join_busy := false;
      undefine clear_addr;
    else
      clear_addr := clear_addr + 1;
    endif;
  endif;
  if pipe[WRITE].kind = JOIN then
    clearing := true;
    clear_addr := 0;
  endif;

  -- advance
  for i := LAST to 1 by -1 do
    pipe[i] := pipe[i - 1];
  endfor;
  undefine pipe[READ];
  pipe[READ].kind := BUBBLE;

  -- forget a handled upset so the state merges with the clean one
  for w: word_t do
    if reports[w] != 0 & !Pending(w) then
      reports[w] := 0;
    endif;
  endfor;
end;

function Bubble(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.kind := BUBBLE;
  return s;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
  undefine pipe;
  for i: stage_t do
    pipe[i].kind := BUBBLE;
    pipe[i].inj  := false;
  endfor;
  -- store content is don't-care until the first JOIN
  for w: word_t do
    ram[w].v[0] := STALE;
    ram[w].v[1] := STALE;
    ram[w].err  := CLEAN;
    reports[w]  := 0;
  endfor;
  for p: pix_t do
    ref[p] := STALE;
  endfor;
  now        := 0;
  join_busy  := false;
  clearing   := false;
  undefine clear_addr;
  inj_next   := false;
  undefine inj_word;
endstartstate;

-- ----------------------------------------------------------------------------
-- Slot sources
-- ----------------------------------------------------------------------------
rule "idle"
  true
==>
  Cycle(Bubble());
endrule;

-- an event may carry a later tick than the slot before it
ruleset p: pix_t; later: boolean do
  rule "event"
    !join_busy & (!later | now < NTICK - 1)
  ==>
  var s: slot_t;
  begin
    if later then
      now := now + 1;
    endif;
    s := Bubble();
    s.kind := EVENT;
    s.pix  := p;
    s.tick := now;
    Cycle(s);
  endrule;
endruleset;

ruleset w: word_t do
  rule "sweep"
    !join_busy
  ==>
  var s: slot_t;
  begin
    s := Bubble();
    s.kind := SWEEP;
    s.sw   := w;
    Cycle(s);
  endrule;
endruleset;

rule "join"
  JOINS & !join_busy
==>
var s: slot_t;
begin
  now := 0;
  join_busy := true;
  s := Bubble();
  s.kind := JOIN;
  Cycle(s);
endrule;

-- ----------------------------------------------------------------------------
-- Upsets, applied to the array before the next read edge
-- ----------------------------------------------------------------------------
ruleset w: UPSET_LO..UPSET_HI; double: boolean do
  rule "upset"
    UPSETS & !inj_next & !clearing
    & forall v: word_t do !Pending(v) endforall
    & forall i: stage_t do !WillWrite(pipe[i], i, w) endforall
  ==>
    ram[w].err := double ? DED : SEC;
    reports[w] := 0;
    if double then
      inj_next := true;
      inj_word := w;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
liveness "input accepted again" !join_busy;
