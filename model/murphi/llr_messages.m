-- Balonne-LLR message model: port A sends numbered codewords to port B over a lossy line

const
  DEPTH: 2;
  WIDTH: 2;                 -- data positions per group (8 in the design)
  SETLEN: 6;                -- (WIDTH + 1) * DEPTH
  DATALEN: 4;               -- WIDTH * DEPTH
  SLOTS: 10;                -- at least SETLEN + DATALEN, as 51 >= 27 + 24
  MODULUS: 30;              -- multiple of SETLEN and SLOTS
  HALF: 15;
  NAKMOD: 2;                -- the NAK count wraps (16 in the design)
  LINE: 1;                  -- codewords in flight from A to B
  BACK: 1;                  -- control codewords in flight from B to A
  RESETS_A: 0;
  FIRST_SETS: 1;            -- first sets that a reset may choose
  NEW_BASES: false;         -- a second reset of a port chooses another first set
  RESETS_B: 0;
  QUIET_FROM: 0;            -- resets of a port from this one on find both lines empty (0: none)
  ERRMAX: 15;
  LOSSES: 2;                -- codewords the line may erase in one run
  FILLERS: false;           -- the MAC may stop inside a set
  RULE_BELOW: true;         -- control request after a drop below R
  RULE_SPAN: true;          -- no control codeword inside the parity span
  RULE_ACK: true;           -- acknowledge the earlier of R and g + 1, not R alone
  RULE_ADMIT: true;         -- A admits set index 2 only when the set's last parity fits
  RULE_LAPPED: true;        -- F moves on during a wait that found R on its slot
  ANSWER_ANY: 0;            -- restart_ack taken as it comes
  ANSWER_ANNOUNCED: 1;      -- taken only after our own announcement has gone
  ANSWER_BASE: 2;           -- taken only when its ack is our own base
  ANSWER_EPOCH: 3;          -- taken only when its peer_epoch is our own epoch
  RULE_ANSWER: ANSWER_EPOCH;
  RULE_CONFIRM: true;       -- the epoch flips after a completed handshake and is confirmed by an answer
  RULE_FLIP: true;          -- without RULE_CONFIRM: a reset flips the epoch only if the epoch has announced
  CLEAR_UNCONFIRMED: true;  -- a reset of both domains leaves the epoch unconfirmed
  RULE_QUIET: true;         -- after a reset of both domains no answer counts until the lines hold nothing from before it
  CLEARS_A: 0;              -- resets of A that are resets of both domains, which clear the epoch
  CLEARS_B: 0;

type
  seq_t: 0..MODULUS-1;
  num_t: -60..60;
  slot_t: 0..SLOTS-1;
  nak_t: 0..NAKMOD-1;
  epoch_t: 0..RESETS_A;
  bit_t: 0..1;
  mask_t: 0..3;
  kind_t: enum { DATA, FILLER, PARITY, CONTROL };

  word_t: record
    kind: kind_t;
    seq: seq_t;
    tag: seq_t;             -- sequence field of the tag, which only a parity can carry damaged
    epoch: epoch_t;         -- payload tag: resets of A before the codeword was framed
    mask: mask_t;           -- parity: members that are fillers
    ack: seq_t;
    nak: nak_t;
    req: boolean;
    rack: boolean;
    restart_epoch: bit_t;
    peer_epoch: bit_t;
    base: seq_t;
    old_a: boolean;         -- sent before A's latest reset of both domains, or by B while such a codeword was on its way to B
    old_b: boolean;         -- the same for B
  end;

  line_t: record
    count: 0..LINE;
    word: array [0..LINE-1] of word_t;
  end;

  back_t: record
    count: 0..BACK;
    word: array [0..BACK-1] of word_t;
  end;

  txslot_t: record
    held: boolean;
    seq: seq_t;
    filler: boolean;
    epoch: epoch_t;
  end;

  rxslot_t: record
    good: boolean;
    seq: seq_t;
    kind: kind_t;
    epoch: epoch_t;
    mask: mask_t;
    closed: boolean;        -- parity slot: group closed
    foreign: boolean;       -- parity slot: written from a damaged tag, holds another set's XOR
  end;

  sender_t: record
    next: seq_t;
    ack: seq_t;
    slot: array [slot_t] of txslot_t;
    replaying: boolean;
    point: seq_t;
    retry: boolean;         -- replay requested, not yet started
    nakref: nak_t;
    restarting: boolean;
    announced: boolean;     -- announcement sent since the reset
    peer_restarting: boolean;
    request: boolean;
    control_sent: boolean;
    filling: boolean;
    epoch: epoch_t;
    first: array [epoch_t] of seq_t;
    resets: 0..RESETS_A;
    -- B sends no numbered codewords, so A's receive state is only the base that
    -- it took from B, which its answer returns as ack
    taken: seq_t;
    restart_epoch: bit_t;
    unconfirmed: boolean;   -- the peer may still answer an announcement of the epoch from before the reset
    clears: 0..CLEARS_A;
    quiet: boolean;         -- since a reset of both domains, until the lines hold nothing from before it
    peer_epoch: bit_t;
  end;

  receiver_t: record
    resolve: seq_t;
    free: seq_t;            -- F, the oldest slot still held
    judged: seq_t;          -- the next parity still to be judged
    good: seq_t;
    errors: 0..ERRMAX;
    waiting: boolean;
    awaited: seq_t;
    lapped: boolean;        -- this wait found R on the slot that F holds
    nak: nak_t;
    slot: array [slot_t] of rxslot_t;
    queue: array [0..DEPTH-1] of seq_t;
    queued: 0..DEPTH;
    restarting: boolean;
    announced: boolean;
    peer_restarting: boolean;
    request: boolean;
    below: boolean;
    resets: 0..RESETS_B;
    base: seq_t;            -- chosen at each reset, so two resets can announce different bases
    restart_epoch: bit_t;
    unconfirmed: boolean;
    clears: 0..CLEARS_B;
    quiet: boolean;
    peer_epoch: bit_t;
  end;

  -- what B has passed with R, for the order check
  record_t: record
    epoch: epoch_t;
    next: seq_t;
    rewound: boolean;       -- B restarted since its last pass
  end;

var
  A: sender_t;
  B: receiver_t;
  AB: line_t;
  BA: back_t;
  Seen: record_t;
  Losses: 0..LOSSES;
  Fresh: boolean;           -- a loss or a reset since the last NAK

-- sequence arithmetic

function md(x: num_t): seq_t;
begin
  return (x + 2 * MODULUS) % MODULUS;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return md(a - b);
end;

function after(a: seq_t; b: seq_t): boolean;
begin
  return dist(a, b) >= 1 & dist(a, b) < HALF;
end;

function start(s: seq_t): seq_t;
begin
  return s - s % SETLEN;
end;

function index(s: seq_t): 0..SETLEN-1;
begin
  return s % SETLEN;
end;

function parity(s: seq_t): boolean;
begin
  return index(s) >= DATALEN;
end;

function member(p: seq_t; position: 0..WIDTH-1): seq_t;
begin
  return start(p) + (index(p) - DATALEN) + DEPTH * position;
end;

function last_parity(s: seq_t): boolean;
begin
  return index(s) = SETLEN - 1;
end;

-- line

-- A sends w: it is from before B's reset of both domains if it may tell of a codeword still on
-- its way from before that reset
procedure push(var line: line_t; sent: word_t);
var i: 0..BACK;
    w: word_t;
begin
  assert line.count < LINE "line full";
  w := sent;
  w.old_a := false;
  w.old_b := false;
  for i := 0 to BACK - 1 do
    if i < BA.count then
      if BA.word[i].old_b then
        w.old_b := true;
      endif;
    endif;
  endfor;
  line.word[line.count] := w;
  line.count := line.count + 1;
end;

procedure send_back(sent: word_t);
var i: 0..LINE;
    w: word_t;
begin
  assert BA.count < BACK "line full";
  w := sent;
  w.old_a := false;
  w.old_b := false;
  for i := 0 to LINE - 1 do
    if i < AB.count then
      if AB.word[i].old_a then
        w.old_a := true;
      endif;
    endif;
  endfor;
  BA.word[BA.count] := w;
  BA.count := BA.count + 1;
end;

procedure pop_back();
var i: 0..BACK;
begin
  i := 1;
  while i < BA.count do
    BA.word[i - 1] := BA.word[i];
    i := i + 1;
  endwhile;
  undefine BA.word[BA.count - 1];
  BA.count := BA.count - 1;
end;

procedure pop(var line: line_t);
var i: 0..LINE;
begin
  i := 1;
  while i < line.count do
    line.word[i - 1] := line.word[i];
    i := i + 1;
  endwhile;
  undefine line.word[line.count - 1];
  line.count := line.count - 1;
end;

-- whether a restarting port takes this restart_ack = 1
function answers(w: word_t; announced: boolean; base: seq_t; epoch: bit_t): boolean;
begin
  if RULE_ANSWER = ANSWER_ANY then
    return true;
  elsif RULE_ANSWER = ANSWER_ANNOUNCED then
    return announced;
  elsif RULE_ANSWER = ANSWER_BASE then
    return w.ack = base;
  else
    return w.peer_epoch = epoch;
  endif;
end;

-- sender A

function a_linkup(): boolean;
begin
  return !A.restarting & !A.peer_restarting;
end;

function a_base(): seq_t;
begin
  return start(A.ack);
end;

function a_last(): seq_t;
begin
  if A.replaying then
    return md(A.point - 1);
  else
    return md(A.next - 1);
  endif;
end;

function a_in_span(): boolean;
begin
  return index(a_last()) >= (WIDTH - 1) * DEPTH & index(a_last()) <= SETLEN - 2;
end;

function control_allowed(): boolean;
begin
  if A.control_sent & a_linkup() & (A.replaying | A.retry | parity(A.next)) then
    return false;
  endif;
  -- the span rule holds only while the link is up, or a peer restart inside a span deadlocks
  return !RULE_SPAN | !a_linkup() | !a_in_span();
end;

function a_repeat(): boolean;
begin
  return A.ack != A.next | A.restarting | A.peer_restarting;
end;

-- numbered codeword s as the replay buffer gives it
function frame(s: seq_t): word_t;
var w: word_t;
    m: seq_t;
begin
  undefine w;
  w.seq := s;
  w.tag := s;
  if parity(s) then
    w.kind := PARITY;
    w.mask := 0;
    for p := 0 to WIDTH - 1 do
      m := member(s, p);
      assert A.slot[m % SLOTS].held & A.slot[m % SLOTS].seq = m "ownership: parity built from a slot not held";
      if A.slot[m % SLOTS].filler then
        w.mask := w.mask + (1 << p);
      endif;
      w.epoch := A.slot[m % SLOTS].epoch;
    endfor;
  else
    assert A.slot[s % SLOTS].held & A.slot[s % SLOTS].seq = s "ownership: replay read from a slot not held";
    if A.slot[s % SLOTS].filler then
      w.kind := FILLER;
    else
      w.kind := DATA;
    endif;
    w.epoch := A.slot[s % SLOTS].epoch;
  endif;
  return w;
end;

procedure free_slots();
begin
  for i: slot_t do
    if A.slot[i].held then
      if dist(A.slot[i].seq, a_base()) >= dist(A.next, a_base()) then
        undefine A.slot[i];
        A.slot[i].held := false;
      endif;
    endif;
  endfor;
end;

procedure start_replay(from: seq_t);
begin
  if from != A.next then
    A.replaying := true;
    A.point := from;
  else
    A.replaying := false;
    undefine A.point;
  endif;
end;

procedure a_control(w: word_t);
var base: seq_t;
begin
  if A.restarting then
    if w.req then
      A.peer_restarting := true;
      A.request := true;
      A.nakref := w.nak;
      A.taken := w.base;
      A.peer_epoch := w.restart_epoch;
    endif;
    -- An answer to an announcement from before the reset, or one repeated after
    -- our latest announcement was lost, leaves the peer on an older base.
    if w.rack & !A.quiet & answers(w, A.announced, a_base(), A.restart_epoch) then
      if RULE_CONFIRM & A.unconfirmed then
        -- the peer may have sent it for an older announcement of this epoch
        A.unconfirmed := false;
        A.restart_epoch := 1 - A.restart_epoch;
        A.request := true;
      else
        A.restarting := false;
        A.request := true;
        A.nakref := w.nak;
        A.taken := w.base;
      endif;
    endif;
    return;
  endif;

  -- peer restart
  if w.req then
    if !A.peer_restarting then
      A.peer_restarting := true;
      A.request := true;
      A.replaying := false;
      undefine A.point;
      A.retry := false;
    endif;
    A.nakref := w.nak;
    A.taken := w.base;
    A.peer_epoch := w.restart_epoch;
    return;
  endif;
  -- the restarted peer resolves from our base, so that is our acknowledge point again
  if A.peer_restarting then
    A.peer_restarting := false;
    A.request := true;
    A.ack := a_base();
    start_replay(a_base());
  endif;

  -- acknowledge
  if dist(w.ack, A.ack) <= dist(A.next, A.ack) then
    A.ack := w.ack;
    free_slots();
    -- the replay skips what the peer has acknowledged, because those slots are free now
    if A.replaying then
      if dist(A.ack, A.point) < HALF & A.ack != A.point then
        start_replay(A.ack);
      endif;
    endif;
  else
    assert !after(w.ack, A.next) "unexpected: acknowledge of a sequence never sent";
  endif;

  -- NAK count
  if w.rack then
    A.nakref := w.nak;
    A.request := true;
  elsif w.nak != A.nakref then
    A.nakref := w.nak;
    A.retry := A.ack != A.next;
  endif;
end;

-- receiver B

function b_linkup(): boolean;
begin
  return !B.restarting & !B.peer_restarting;
end;

-- the first parity at or after s
function parity_from(s: seq_t): seq_t;
begin
  if parity(s) then
    return s;
  else
    return start(s) + DATALEN;
  endif;
end;

procedure raise_nak();
begin
  if !B.waiting then
    assert Fresh "NAK without a new loss";
    Fresh := false;
    B.nak := (B.nak + 1) % NAKMOD;
    B.request := true;
    B.waiting := true;
    B.awaited := B.resolve;
    B.lapped := false;
    B.judged := parity_from(B.resolve);
    undefine B.queue;
    B.queued := 0;
  endif;
end;

function rebuilding(m: seq_t): boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < B.queued then
      if B.queue[i] = m then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function repairing(p: seq_t): boolean;
begin
  for i := 0 to DEPTH - 1 do
    if i < B.queued then
      if start(B.queue[i]) = start(p) then
        if index(B.queue[i]) % DEPTH = index(p) - DATALEN then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure judge(p: seq_t; exact: boolean);
var missing: 0..WIDTH + 1;
    lost: seq_t;
    m: seq_t;
begin
  -- Each parity is judged once, in turn. A parity that R has passed was judged before.
  assert !after(p, B.judged) "order: a parity passed without its judgement";
  if p != B.judged then
    return;
  endif;
  if last_parity(p) then
    B.judged := md(p + 1 + DATALEN);
  else
    B.judged := md(p + 1);
  endif;

  -- A parity past the window shares its slot with a live codeword, so its
  -- group is not judged from the good bits but taken as an overflow.
  if dist(p, B.free) >= SLOTS then
    raise_nak();
    return;
  endif;
  if B.slot[p % SLOTS].good & B.slot[p % SLOTS].closed then
    return;
  endif;
  if repairing(p) then
    return;
  endif;
  if !exact then
    raise_nak();
    return;
  endif;

  missing := 0;
  for q := 0 to WIDTH - 1 do
    m := member(p, q);
    if !B.slot[m % SLOTS].good then
      missing := missing + 1;
      lost := m;
    endif;
  endfor;

  if missing = 0 then
    if !B.slot[p % SLOTS].good then
      undefine B.slot[p % SLOTS];
      B.slot[p % SLOTS].good := true;
      B.slot[p % SLOTS].seq := p;
      B.slot[p % SLOTS].kind := PARITY;
      B.slot[p % SLOTS].foreign := false;
    endif;
    B.slot[p % SLOTS].closed := true;
  elsif missing = 1 & B.slot[p % SLOTS].good then
    B.queue[B.queued] := lost;
    B.queued := B.queued + 1;
  else
    raise_nak();
  endif;
end;

function in_span(g: seq_t; p: seq_t): boolean;
begin
  return start(g) = start(p) & index(g) >= (WIDTH - 1) * DEPTH & index(g) <= SETLEN - 2;
end;

procedure erasure();
var position: seq_t;
begin
  -- nothing is counted while the link is down or the receiver waits
  if !b_linkup() | B.waiting then
    return;
  endif;
  assert B.errors < ERRMAX "erasure count out of range";
  B.errors := B.errors + 1;
  position := md(B.good + B.errors);
  if parity(position) then
    judge(position, in_span(B.good, position));
  endif;
end;

procedure drop_duplicate(c: seq_t);
begin
  if after(B.resolve, c) & RULE_BELOW then
    B.below := true;
  endif;
end;

procedure numbered(w: word_t);
var c: seq_t;
begin
  c := w.tag;
  if !b_linkup() then
    return;
  endif;
  -- X is claimed only inside the window, as any other arrival
  if B.waiting then
    if c != B.awaited | dist(c, B.free) >= SLOTS then
      drop_duplicate(c);
      return;
    endif;
    B.waiting := false;
    undefine B.awaited;
    B.lapped := false;
    B.good := md(c - 1);
    B.errors := 0;
  endif;

  if !after(c, B.good) then
    drop_duplicate(c);
    return;
  endif;
  -- A parity's sequence field is not covered by a CRC, so a parity beyond
  -- g + e + 1 proves no gap. It counts as not good instead of a sequence error.
  if dist(c, B.good) - 1 > B.errors & !parity(c) then
    raise_nak();
    return;
  endif;
  if dist(c, B.free) >= SLOTS then
    raise_nak();
    return;
  endif;
  if dist(c, B.good) - 1 > B.errors then
    erasure();
    return;
  endif;
  -- a copy of a codeword that waits for its rebuild is not written
  if rebuilding(c) then
    erasure();
    return;
  endif;

  -- A copy of a held codeword is not written again, but it places the stream
  -- as any good arrival does.
  if B.slot[c % SLOTS].good then
    assert B.slot[c % SLOTS].seq = c "ownership: good slot of another sequence";
  else
    undefine B.slot[c % SLOTS];
    B.slot[c % SLOTS].good := true;
    B.slot[c % SLOTS].seq := c;
    B.slot[c % SLOTS].kind := w.kind;
    B.slot[c % SLOTS].epoch := w.epoch;
    B.slot[c % SLOTS].closed := false;
    if w.kind = PARITY then
      B.slot[c % SLOTS].mask := w.mask;
      B.slot[c % SLOTS].foreign := w.seq != c;
    endif;
  endif;
  B.good := c;
  B.errors := 0;
  if parity(c) then
    judge(c, true);
  endif;
end;

procedure clear_receive(base: seq_t);
begin
  B.resolve := base;
  B.free := base;
  B.judged := md(base + DATALEN);
  B.good := md(base - 1);
  B.errors := 0;
  B.waiting := false;
  undefine B.awaited;
  B.lapped := false;
  for i: slot_t do
    undefine B.slot[i];
    B.slot[i].good := false;
  endfor;
  undefine B.queue;
  B.queued := 0;
end;

procedure b_control(w: word_t);
begin
  if w.req then
    if !B.peer_restarting then
      B.peer_restarting := true;
      B.request := true;
    endif;
    clear_receive(w.base);
    B.peer_epoch := w.restart_epoch;
  elsif B.peer_restarting & !B.restarting then
    B.peer_restarting := false;
    B.request := true;
  endif;
  if w.rack & B.restarting then
    if !B.quiet & answers(w, B.announced, B.base, B.restart_epoch) then
      if RULE_CONFIRM & B.unconfirmed then
        B.unconfirmed := false;
        B.restart_epoch := 1 - B.restart_epoch;
        B.request := true;
      else
        B.restarting := false;
        B.request := true;
        clear_receive(w.base);
        Seen.rewound := true;
      endif;
    endif;
  elsif w.rack then
    -- the peer has not seen our restart_req = 0 yet, so it gets another control
    B.request := true;
  endif;
end;

-- order and data of what R passes
procedure pass(s: seq_t);
var k: kind_t;
    e: epoch_t;
begin
  assert B.slot[s % SLOTS].seq = s "data: slot holds another sequence";
  k := B.slot[s % SLOTS].kind;
  if k = PARITY then
    if Seen.rewound then
      Seen.next := s;
    endif;
    assert Seen.next = s "order: parity passed out of order";
  else
    e := B.slot[s % SLOTS].epoch;
    if e = Seen.epoch then
      if Seen.rewound then
        assert !after(s, Seen.next) "order: codewords lost across a restart";
        -- the sender replays all it holds, from the set start of its acknowledge point
        assert dist(Seen.next, s) <= SLOTS + DEPTH "order: duplicates beyond the held window";
      else
        assert s = Seen.next "order: delivery out of sequence";
      endif;
    else
      assert e > Seen.epoch "data: codeword of an older epoch";
      assert s = A.first[e] "order: new epoch does not start at its first sequence";
    endif;
    if e = A.epoch & A.slot[s % SLOTS].held & A.slot[s % SLOTS].seq = s then
      assert A.slot[s % SLOTS].filler = (k = FILLER) "data: filler and data confused";
    endif;
    Seen.epoch := e;
  endif;
  Seen.next := md(s + 1);
  Seen.rewound := false;
end;

-- R moves over every good slot at once; the pipeline model has the reader's timing
procedure resolve();
var limit: seq_t;
    moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;

    -- F follows R up to the set of the next parity to judge, so that a group is
    -- always judged and rebuilt from its own slots. A wait holds F, unless it
    -- found R on F's slot, where X lies beyond the window until F moves on.
    if B.waiting & dist(B.resolve, B.free) = SLOTS then
      B.lapped := true;
    endif;
    if B.queued = 0 & (!B.waiting | (RULE_LAPPED & B.lapped)) then
      limit := start(B.judged);
      if after(limit, B.resolve) then
        limit := B.resolve;
      endif;
      while after(limit, B.free) do
        undefine B.slot[B.free % SLOTS];
        B.slot[B.free % SLOTS].good := false;
        B.free := md(B.free + 1);
      endwhile;
    endif;

    -- R waits on the slot that F holds, whose good bit still belongs to F
    if b_linkup() & B.slot[B.resolve % SLOTS].good & dist(B.resolve, B.free) < SLOTS then
      pass(B.resolve);
      B.resolve := md(B.resolve + 1);
      B.request := true;
      moved := true;
    endif;
  endwhile;
end;

-- start

startstate "link up"
begin
  undefine A;
  A.next := 0;
  A.ack := 0;
  for i: slot_t do
    A.slot[i].held := false;
  endfor;
  A.replaying := false;
  A.retry := false;
  A.nakref := 0;
  A.restarting := false;
  A.announced := true;       -- by the restart after power-up
  A.peer_restarting := false;
  A.request := false;
  A.control_sent := false;
  A.filling := false;
  A.epoch := 0;
  A.first[0] := 0;
  A.resets := 0;
  A.taken := 0;
  A.restart_epoch := 0;
  A.unconfirmed := false;
  A.clears := 0;
  A.quiet := false;
  A.peer_epoch := 0;

  undefine B;
  clear_receive(0);
  B.nak := 0;
  B.restarting := false;
  B.announced := true;       -- by the restart after power-up
  B.peer_restarting := false;
  B.request := false;
  B.below := false;
  B.resets := 0;
  B.base := 0;
  B.restart_epoch := 0;
  B.unconfirmed := false;
  B.clears := 0;
  B.quiet := false;
  B.peer_epoch := 0;

  undefine AB;
  AB.count := 0;
  undefine BA;
  BA.count := 0;

  Seen.epoch := 0;
  Seen.next := 0;
  Seen.rewound := false;
  Losses := 0;
  Fresh := false;
end;

-- A transmit

rule "A sends control"
  AB.count < LINE & control_allowed() & (A.request | a_repeat())
==>
var w: word_t;
begin
  undefine w;
  w.kind := CONTROL;
  w.ack := A.taken;
  w.req := A.restarting;
  w.rack := A.peer_restarting;
  w.restart_epoch := A.restart_epoch;
  w.peer_epoch := A.peer_epoch;
  w.base := a_base();
  push(AB, w);
  if A.restarting then
    A.announced := true;
  endif;
  A.request := false;
  A.control_sent := true;
end;

rule "A sends numbered"
  AB.count < LINE & a_linkup() & !(A.request & control_allowed())
  & (A.replaying | A.retry | parity(A.next))
==>
var s: slot_t;
begin
  -- A replay asked for inside the parity span waits for the set's last parity,
  -- so that the receiver can still place erasures there by counting.
  if A.retry & (!RULE_SPAN | !a_in_span()) then
    A.retry := false;
    start_replay(A.ack);
  endif;

  if A.replaying then
    push(AB, frame(A.point));
    A.point := md(A.point + 1);
    if A.point = A.next then
      A.replaying := false;
      undefine A.point;
    endif;
    A.control_sent := false;
  elsif parity(A.next) | A.retry then
    if !parity(A.next) then
      s := A.next % SLOTS;
      assert !A.slot[s].held "ownership: sender overwrites a held slot";
      A.slot[s].held := true;
      A.slot[s].seq := A.next;
      A.slot[s].filler := true;
      A.slot[s].epoch := A.epoch;
      A.filling := true;
    endif;
    push(AB, frame(A.next));
    if last_parity(A.next) then
      A.filling := false;
    endif;
    A.next := md(A.next + 1);
    A.control_sent := false;
  endif;
end;

ruleset filler: boolean do
  rule "A sends new codeword"
    AB.count < LINE & a_linkup() & !(A.request & control_allowed())
    & !A.replaying & !A.retry & !parity(A.next) & (filler | !A.filling) & (!filler | FILLERS | A.filling)
    & dist(A.next, a_base()) < SLOTS
    -- the set's last parity must fit as well when the span opens
    & (RULE_ADMIT & index(A.next) = (WIDTH - 1) * DEPTH -> dist(A.next, a_base()) < SLOTS + 1 - 2 * DEPTH)
  ==>
  var s: slot_t;
  begin
    s := A.next % SLOTS;
    assert !A.slot[s].held "ownership: sender overwrites a held slot";
    A.slot[s].held := true;
    A.slot[s].seq := A.next;
    A.slot[s].filler := filler;
    A.slot[s].epoch := A.epoch;
    A.filling := filler;
    push(AB, frame(A.next));
    A.next := md(A.next + 1);
    A.control_sent := false;
  end;
endruleset;

-- REPLAY_TIMEOUT is many round trips long, so the timer fires with both lines empty
rule "A replay timer"
  a_linkup() & A.ack != A.next & !A.retry & AB.count = 0 & BA.count = 0
==>
begin
  A.retry := true;
end;

ruleset chosen: 0..FIRST_SETS - 1; both: boolean do
  rule "A clk_port reset"
    A.resets < RESETS_A & (!both | A.clears < CLEARS_A)
    & (!NEW_BASES | A.resets = 0 | chosen * SETLEN != A.first[A.epoch])
    & (QUIET_FROM = 0 | A.resets + 1 < QUIET_FROM | (AB.count = 0 & BA.count = 0))
  ==>
  begin
    A.resets := A.resets + 1;
    Fresh := true;
    A.epoch := A.epoch + 1;
    A.first[A.epoch] := chosen * SETLEN;
    A.next := chosen * SETLEN;
    A.ack := chosen * SETLEN;
    for i: slot_t do
      undefine A.slot[i];
      A.slot[i].held := false;
    endfor;
    A.replaying := false;
    undefine A.point;
    A.retry := false;
    undefine A.nakref;
    if both then
      -- reset of both domains: epoch cleared, quiet time from here
      A.clears := A.clears + 1;
      A.restart_epoch := 0;
      A.unconfirmed := RULE_CONFIRM & CLEAR_UNCONFIRMED;
      A.quiet := RULE_QUIET;
      for i: 0..LINE - 1 do
        if i < AB.count then
          AB.word[i].old_a := true;
        endif;
      endfor;
      for i: 0..BACK - 1 do
        if i < BA.count then
          BA.word[i].old_a := true;
        endif;
      endfor;
    elsif RULE_CONFIRM then
      if !A.restarting then
        A.restart_epoch := 1 - A.restart_epoch;
        A.unconfirmed := false;
      elsif A.announced then
        A.unconfirmed := true;
      endif;
    elsif A.announced | !RULE_FLIP then
      A.restart_epoch := 1 - A.restart_epoch;
    endif;
    A.restarting := true;
    A.announced := false;
    A.peer_restarting := false;
    A.taken := 0;
    A.peer_epoch := 0;
    A.request := true;
    A.control_sent := false;
    A.filling := false;
  end;
endruleset;

-- The quiet time after a reset of both domains is longer than a round trip of the line
function old_on_line(a: boolean): boolean;
var i: 0..LINE;
    j: 0..BACK;
begin
  for i := 0 to LINE - 1 do
    if i < AB.count then
      if (a & AB.word[i].old_a) | (!a & AB.word[i].old_b) then
        return true;
      endif;
    endif;
  endfor;
  for j := 0 to BACK - 1 do
    if j < BA.count then
      if (a & BA.word[j].old_a) | (!a & BA.word[j].old_b) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

rule "A quiet time ends"
  A.quiet & !old_on_line(true)
==>
begin
  A.quiet := false;
end;

rule "B quiet time ends"
  B.quiet & !old_on_line(false)
==>
begin
  B.quiet := false;
end;

-- A receive

rule "A receives control"
  BA.count > 0
==>
var w: word_t;
begin
  w := BA.word[0];
  pop_back();
  a_control(w);
end;

rule "line erases a control to A"
  BA.count > 0 & Losses < LOSSES
==>
begin
  Losses := Losses + 1;
  Fresh := true;
  pop_back();
end;

-- B receive

rule "B receives codeword"
  AB.count > 0
==>
var w: word_t;
begin
  w := AB.word[0];
  pop(AB);
  if w.kind = CONTROL then
    b_control(w);
  else
    numbered(w);
  endif;
  resolve();
end;

rule "line erases a codeword to B"
  AB.count > 0 & Losses < LOSSES
==>
begin
  Losses := Losses + 1;
  Fresh := true;
  pop(AB);
  erasure();
  resolve();
end;

-- A parity has no CRC, so a damaged sequence field that still names a parity
-- of the same group reaches the claim check as a good parity.
ruleset sets: 1..MODULUS / SETLEN - 1 do
  rule "line damages the sequence field of a parity"
    AB.count > 0 & Losses < LOSSES & AB.word[0].kind = PARITY
  ==>
  begin
    Losses := Losses + 1;
    Fresh := true;
    AB.word[0].tag := md(AB.word[0].seq + sets * SETLEN);
  end;
endruleset;


rule "B repairs"
  B.queued > 0 & !B.waiting & b_linkup()
==>
var m: seq_t;
    p: seq_t;
    position: 0..WIDTH-1;
    survivors: boolean;
begin
  m := B.queue[0];
  position := (m - start(m)) / DEPTH;
  p := start(m) + DATALEN + (m - start(m)) % DEPTH;
  survivors := B.slot[p % SLOTS].good & B.slot[p % SLOTS].seq = p & B.slot[p % SLOTS].kind = PARITY
               & !B.slot[p % SLOTS].closed & !B.slot[p % SLOTS].foreign;
  for q := 0 to WIDTH - 1 do
    if q != position then
      survivors := survivors & B.slot[member(p, q) % SLOTS].good
                   & B.slot[member(p, q) % SLOTS].seq = member(p, q)
                   & B.slot[member(p, q) % SLOTS].epoch = B.slot[p % SLOTS].epoch;
    endif;
  endfor;

  for i := 0 to DEPTH - 2 do
    if i + 1 < B.queued then
      B.queue[i] := B.queue[i + 1];
    else
      undefine B.queue[i];
    endif;
  endfor;
  undefine B.queue[DEPTH - 1];
  B.queued := B.queued - 1;

  if survivors then
    assert !B.slot[m % SLOTS].good "ownership: rebuild overwrites a good slot";
    undefine B.slot[m % SLOTS];
    B.slot[m % SLOTS].good := true;
    B.slot[m % SLOTS].seq := m;
    if (B.slot[p % SLOTS].mask / (1 << position)) % 2 = 1 then
      B.slot[m % SLOTS].kind := FILLER;
    else
      B.slot[m % SLOTS].kind := DATA;
    endif;
    B.slot[m % SLOTS].epoch := B.slot[p % SLOTS].epoch;
    B.slot[m % SLOTS].closed := false;
  else
    raise_nak();
  endif;
  resolve();
end;

-- B transmit

rule "B sends control"
  BA.count < BACK
  & (B.request | B.below | B.waiting | B.restarting | B.peer_restarting)
==>
var w: word_t;
begin
  undefine w;
  w.kind := CONTROL;
  if B.waiting then
    w.ack := B.awaited;
  elsif RULE_ACK & after(B.resolve, md(B.good + 1)) then
    w.ack := md(B.good + 1);
  else
    w.ack := B.resolve;
  endif;
  w.nak := B.nak;
  w.req := B.restarting;
  w.rack := B.peer_restarting;
  w.restart_epoch := B.restart_epoch;
  w.peer_epoch := B.peer_epoch;
  w.base := B.base;
  send_back(w);
  if B.restarting then
    B.announced := true;
  endif;
  B.request := false;
  B.below := false;
end;

ruleset chosen: 0..FIRST_SETS - 1; both: boolean do
  rule "B clk_port reset"
    B.resets < RESETS_B & (!both | B.clears < CLEARS_B)
    & (!NEW_BASES | B.resets = 0 | chosen * SETLEN != B.base)
    & (QUIET_FROM = 0 | B.resets + 1 < QUIET_FROM | (AB.count = 0 & BA.count = 0))
  ==>
  begin
    B.resets := B.resets + 1;
    Fresh := true;
    clear_receive(0);
    B.nak := 0;
    if both then
      B.clears := B.clears + 1;
      B.restart_epoch := 0;
      B.unconfirmed := RULE_CONFIRM & CLEAR_UNCONFIRMED;
      B.quiet := RULE_QUIET;
      for i: 0..LINE - 1 do
        if i < AB.count then
          AB.word[i].old_b := true;
        endif;
      endfor;
      for i: 0..BACK - 1 do
        if i < BA.count then
          BA.word[i].old_b := true;
        endif;
      endfor;
    elsif RULE_CONFIRM then
      if !B.restarting then
        B.restart_epoch := 1 - B.restart_epoch;
        B.unconfirmed := false;
      elsif B.announced then
        B.unconfirmed := true;
      endif;
    elsif B.announced | !RULE_FLIP then
      B.restart_epoch := 1 - B.restart_epoch;
    endif;
    B.restarting := true;
    B.announced := false;
    B.peer_restarting := false;
    B.request := true;
    B.below := false;
    B.base := chosen * SETLEN;
    B.peer_epoch := 0;
  end;
endruleset;

-- properties

-- parities take no replay slot, so the last set may run D past the held slots
invariant "window: sender runs at most SLOTS + DEPTH ahead of its base"
  dist(A.next, a_base()) <= SLOTS + DEPTH;

invariant "window: receiver resolves only what was sent"
  (a_linkup() & b_linkup() & A.epoch = Seen.epoch) -> dist(B.resolve, a_base()) <= dist(A.next, a_base());

-- B's stream, had it one, would start at its base
invariant "restart: A resolves from the latest base of B"
  (a_linkup() & b_linkup()) -> A.taken = B.base;

-- Only a peer that breaks the admission rule brings R to the slot that F holds,
-- and such a run must then reach a wait there.
invariant "window: R reaches the slot that F holds only with a faulty peer"
  RULE_ADMIT -> dist(B.resolve, B.free) < SLOTS;

cover "peer fault: a wait finds R on the slot that F holds"
  RULE_ADMIT | (B.waiting & B.lapped);

liveness "progress: everything sent is acknowledged"
  a_linkup() & b_linkup() & A.ack = A.next & !A.replaying;
