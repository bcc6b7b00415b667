-- ==========================================================================
-- tdx_msg.m: link replay, message credits and resets
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  SEQ_MOD     : 4;                  -- sequence numbers; duplicates are 1..2 behind
  WINDOW_TX   : 2;                  -- frames the partner may hold unacked
  BEATS       : 2;                  -- receive buffer
  IN_FLIGHT   : 2;                  -- frames between first beat and resolution
  FLOOR       : 1;
  POOL        : 1;
  QDEPTH      : 4 * FLOOR + POOL;   -- two ports, two classes
  CRD_WINDOW  : FLOOR + 1;
  CRD_RECLAIM : 1;

type
  Port      : 0..1;
  Class     : enum { REQ, RSP };
  Mark      : enum { PLAIN, FIRST, SECOND };
  MarkState : enum { UNSENT, OUT, TAKEN, GONE };
  Seq       : 0..SEQ_MOD - 1;
  Offset    : 0..BEATS;             -- beats after the read pointer
  Credit    : 0..CRD_WINDOW;
  Count     : 0..QDEPTH;

  Message : record
    class : Class;
    mark  : Mark;
  end;

  -- sequence numbers count from the partner's oldest unacked frame
  Partner : record
    held  : 0..WINDOW_TX;                   -- unacked frames
    frame : array [0..WINDOW_TX - 1] of Message;
    next  : 0..WINDOW_TX;                   -- next frame to send
    open  : boolean;                        -- frame next-1 ends in the next beat
  end;

  Unresolved : record
    seq    : Seq;
    bad    : boolean;                       -- LCRC failure
    first  : 0..BEATS - 1;                  -- first beat
    shared : boolean;                       -- first beat holds the end of an earlier frame
    ended  : boolean;
  end;

  Beat : record
    has  : boolean;                         -- a frame and its message start here
    msg  : Message;
    good : boolean;                         -- that frame has committed
  end;

  ReplyKind : enum { NONE, ACK, NAK };
  Reply : record
    kind : ReplyKind;
    seq  : Seq;
  end;

  ResetState : enum { IDLE, STOP, FLUSH, WAIT };

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- port 0 link; buffer pointers count from the read pointer
  partner     : Partner;
  expected    : Seq;
  nak_sent    : boolean;
  reply       : Reply;
  pending     : array [0..IN_FLIGHT - 1] of Unresolved;
  npending    : 0..IN_FLIGHT;
  drop_open   : boolean;                    -- rest of the open frame is discarded
  buffer      : array [0..BEATS - 1] of Beat;
  write_ptr   : Offset;
  gray_ptr    : Offset;                     -- crossing commit pointer
  commit_sync : Offset;                     -- commit pointer seen by the core side

  -- core side and queue
  lane        : Message;                    -- port 0 lane buffer, one slot
  lane_full   : boolean;
  queue       : array [0..QDEPTH - 1] of Message;   -- port 0 flits in order
  nqueue      : Count;                             -- port 0 flits

  -- credits
  assigned    : array [Port] of array [Class] of Credit;
  avail       : array [Port] of array [Class] of Credit;    -- given to the partner, unused
  occ         : array [Port] of array [Class] of Count;
  pool_free   : 0..POOL;

  -- link reset of port 0
  link_reset  : boolean;
  reset_state : ResetState;

  -- checking only
  in_flight   : array [Class] of Count;    -- port 0: spent, not in the queue or dropped
  first       : MarkState;
  second      : MarkState;
  resets_on   : boolean;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function SeqAdd(s: Seq; n: 0..SEQ_MOD): Seq;
begin
  return (s + n) % SEQ_MOD;
end;

function LinkUp(): boolean;
begin
  return !link_reset & reset_state = IDLE;
end;

function CommitTarget(): Offset;
begin
  if npending > 0 then
    return pending[0].first;
  end;
  return write_ptr;
end;

function InQueue(m: Mark): boolean;
begin
  for i: 0..QDEPTH - 1 do
    if i < nqueue then
      if queue[i].mark = m then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ClearBeatsFrom(n: Offset);
begin
  for i: 0..BEATS - 1 do
    if i >= n then
      undefine buffer[i];
    end;
  end;
end;

-- move the read pointer on by n beats
procedure Advance(n: Offset);
begin
  for i: 0..BEATS - 1 do
    if i + n < BEATS then
      buffer[i] := buffer[i + n];
    else
      undefine buffer[i];
    end;
  end;
  write_ptr := write_ptr - n;
  gray_ptr := gray_ptr - n;
  commit_sync := commit_sync - n;
  for i: 0..IN_FLIGHT - 1 do
    if i < npending then
      pending[i].first := pending[i].first - n;
    end;
  end;
end;

procedure ClearPartner();
begin
  partner.held := 0;
  undefine partner.frame;
  partner.next := 0;
  partner.open := false;
end;

procedure ClearLink();
begin
  expected := 0;
  nak_sent := false;
  reply.kind := NONE;
  undefine reply.seq;
  undefine pending;
  npending := 0;
  drop_open := false;
end;

procedure Init();
begin
  ClearPartner();
  ClearLink();
  undefine buffer;
  write_ptr := 0;
  gray_ptr := 0;
  commit_sync := 0;
  undefine lane;
  lane_full := false;
  undefine queue;
  nqueue := 0;
  for p: Port do
    for c: Class do
      assigned[p][c] := FLOOR;
      avail[p][c] := FLOOR;
      occ[p][c] := 0;
    end;
  end;
  for c: Class do
    in_flight[c] := 0;
  end;
  pool_free := POOL;
  link_reset := false;
  reset_state := IDLE;
  first := UNSENT;
  second := UNSENT;
end;

-- --------------------------------------------------------------------------
-- Credits and queue
-- --------------------------------------------------------------------------

function CanGrow(p: Port; c: Class): boolean;
begin
  return assigned[p][c] < CRD_WINDOW & pool_free > 0;
end;

procedure Grow(p: Port; c: Class);
begin
  assigned[p][c] := assigned[p][c] + 1;
  pool_free := pool_free - 1;
  avail[p][c] := avail[p][c] + 1;
end;

function Flits(): Count;
begin
  return nqueue + occ[1][REQ] + occ[1][RSP];
end;

procedure QueueWrite(p: Port; c: Class);
begin
  assert Flits() < QDEPTH "queue overflow";
  occ[p][c] := occ[p][c] + 1;
end;

-- back: the take returns its entry to the pool for a reason the model does
-- not track (a quiet port, or the share and reserve), wherever the entry
-- holds more than its floor
procedure Release(p: Port; c: Class; back: boolean);
begin
  occ[p][c] := occ[p][c] - 1;
  if assigned[p][c] > FLOOR & (back | pool_free < CRD_RECLAIM) then
    assigned[p][c] := assigned[p][c] - 1;
    pool_free := pool_free + 1;
  else
    avail[p][c] := avail[p][c] + 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Port 0 link side
-- --------------------------------------------------------------------------

-- a beat arrives: it may end the open frame and may start one frame
procedure ReceiveBeat(ends: boolean; starts: boolean; whole: boolean; m: Message; seq: Seq; bad: boolean);
var keep: boolean;
    shared: boolean;
begin
  keep := true;
  shared := false;

  if ends then
    if drop_open then
      -- the tail of a dropped frame is written only if a frame starts in its beat
      drop_open := false;
      keep := starts;
    else
      assert npending > 0 "end without an open frame";
      assert !pending[npending - 1].ended "end without an open frame";
      pending[npending - 1].ended := true;
      shared := true;
    end;
  end;

  if keep then
    assert write_ptr < BEATS "receive buffer overflow";
    if starts then
      buffer[write_ptr].has := true;
      buffer[write_ptr].msg := m;
      buffer[write_ptr].good := false;
      assert npending < IN_FLIGHT "too many frames in flight";
      pending[npending].seq := seq;
      pending[npending].bad := bad;
      pending[npending].first := write_ptr;
      pending[npending].shared := shared;
      pending[npending].ended := whole;
      npending := npending + 1;
    else
      buffer[write_ptr].has := false;
      undefine buffer[write_ptr].msg;
      undefine buffer[write_ptr].good;
    end;
    write_ptr := write_ptr + 1;
  end;
end;

-- drop the oldest frame and every frame after it
procedure Rollback();
begin
  if pending[0].shared then
    buffer[pending[0].first].has := false;
    undefine buffer[pending[0].first].msg;
    undefine buffer[pending[0].first].good;
    write_ptr := pending[0].first + 1;
  else
    write_ptr := pending[0].first;
  end;
  if !pending[npending - 1].ended then
    drop_open := true;
  end;
  undefine pending;
  npending := 0;
  ClearBeatsFrom(write_ptr);
end;

procedure PopPending();
begin
  for i: 0..IN_FLIGHT - 2 do
    pending[i] := pending[i + 1];
  end;
  undefine pending[IN_FLIGHT - 1];
  npending := npending - 1;
end;

-- partner drops frames up to s; every sequence number moves down by the count
procedure Purge(s: Seq);
var k: 1..SEQ_MOD;
begin
  k := s + 1;
  if k <= partner.held then
    for i: 0..WINDOW_TX - 1 do
      if i + k < partner.held then
        partner.frame[i] := partner.frame[i + k];
      else
        undefine partner.frame[i];
      end;
    end;
    partner.held := partner.held - k;
    if partner.next > k then
      partner.next := partner.next - k;
    else
      partner.next := 0;
    end;
    expected := (expected + SEQ_MOD - k) % SEQ_MOD;
    for i: 0..IN_FLIGHT - 1 do
      if i < npending then
        pending[i].seq := (pending[i].seq + SEQ_MOD - k) % SEQ_MOD;
      end;
    end;
  end;
end;

procedure NewFrame(c: Class; marked: boolean);
var m: Message;
begin
  m.class := c;
  m.mark := PLAIN;
  if marked then
    if first = UNSENT then
      m.mark := FIRST;
      first := OUT;
    else
      m.mark := SECOND;
      second := OUT;
    end;
  end;
  avail[0][c] := avail[0][c] - 1;
  in_flight[c] := in_flight[c] + 1;
  partner.frame[partner.held] := m;
  partner.held := partner.held + 1;
end;

function CanMark(): boolean;
begin
  return first = UNSENT | second = UNSENT;
end;

-- crd_beat minus beats sent is BEATS minus (write pointer minus read pointer)
function BeatCredit(): boolean;
begin
  return write_ptr < BEATS;
end;

-- --------------------------------------------------------------------------
-- Rules: partner of port 0
-- --------------------------------------------------------------------------

-- a new message or a replay, in its own beat or packed after the open frame
-- Only requests are marked for the order checks, which the link cannot tell from responses.
ruleset c: Class; marked: boolean; whole: boolean; bad: boolean do
  rule "partner starts a frame"
    LinkUp() & BeatCredit() & !(partner.open & whole) & npending < IN_FLIGHT
    & (partner.next < partner.held
       ? c = REQ & !marked
       : partner.held < WINDOW_TX & avail[0][c] > 0 & (marked -> c = REQ & CanMark()))
  ==>
  var packed: boolean;
  begin
    packed := partner.open;
    if partner.next = partner.held then
      NewFrame(c, marked);
    end;
    ReceiveBeat(packed, true, whole, partner.frame[partner.next], partner.next, bad);
    partner.next := partner.next + 1;
    partner.open := !whole;
  end;
end;

rule "partner ends a frame"
  LinkUp() & BeatCredit() & partner.open
==>
var none: Message;
begin
  undefine none;
  ReceiveBeat(true, false, false, none, 0, false);
  partner.open := false;
end;

-- the partner acts on acks between frames
rule "partner takes ack or nak"
  LinkUp() & !partner.open & reply.kind != NONE
==>
begin
  Purge(reply.seq);
  if reply.kind = NAK then
    partner.next := 0;
  end;
  reply.kind := NONE;
  undefine reply.seq;
end;

rule "partner replay timer"
  LinkUp() & !partner.open & partner.next > 0
==>
begin
  partner.next := 0;
end;

-- --------------------------------------------------------------------------
-- Rules: port 0 link side
-- --------------------------------------------------------------------------

-- a later ack or nak replaces one the partner has not yet seen
rule "resolve frame"
  npending > 0 & pending[0].ended
==>
var behind: 0..SEQ_MOD - 1;
begin
  behind := (expected + SEQ_MOD - pending[0].seq) % SEQ_MOD;
  if !pending[0].bad & behind = 0 then
    buffer[pending[0].first].good := true;
    reply.kind := ACK;
    reply.seq := pending[0].seq;
    expected := SeqAdd(expected, 1);
    nak_sent := false;
    PopPending();
  elsif !pending[0].bad & behind >= 1 & behind <= SEQ_MOD / 2 then
    reply.kind := ACK;
    reply.seq := SeqAdd(expected, SEQ_MOD - 1);
    Rollback();
  else
    if !nak_sent then
      reply.kind := NAK;
      reply.seq := SeqAdd(expected, SEQ_MOD - 1);
      nak_sent := true;
    end;
    Rollback();
  end;
end;

rule "commit pointer steps"
  gray_ptr != CommitTarget()
==>
begin
  gray_ptr := gray_ptr + 1;
end;

rule "commit pointer crosses"
  commit_sync != gray_ptr
==>
begin
  commit_sync := gray_ptr;
end;

-- --------------------------------------------------------------------------
-- Rules: core sides and agent
-- --------------------------------------------------------------------------

-- a message to a disabled agent is dropped and its credit returned at once
ruleset drop: boolean; grow: boolean do
  rule "port 0 reads a beat"
    commit_sync > 0
    & (buffer[0].has
       ? (drop | !lane_full) & (grow -> !drop & CanGrow(0, buffer[0].msg.class))
       : !drop & !grow)
  ==>
  var m: Message;
  begin
    if buffer[0].has then
      assert buffer[0].good "message of an unresolved or failed frame read";
      assert reset_state != WAIT "message read after the port flush";
      m := buffer[0].msg;
      assert in_flight[m.class] > 0 "message that holds no credit";
      if drop then
        avail[0][m.class] := avail[0][m.class] + 1;
        in_flight[m.class] := in_flight[m.class] - 1;
        if m.mark = FIRST then
          first := GONE;
        elsif m.mark = SECOND then
          second := GONE;
        end;
      else
        lane := m;
        lane_full := true;
        if grow then
          Grow(0, m.class);
        end;
      end;
    end;
    Advance(1);
  end;
end;

rule "port 0 grant and queue write"
  lane_full & (reset_state = IDLE | reset_state = WAIT)
==>
begin
  QueueWrite(0, lane.class);
  queue[nqueue] := lane;
  nqueue := nqueue + 1;
  in_flight[lane.class] := in_flight[lane.class] - 1;
  undefine lane;
  lane_full := false;
end;

-- port 1 sends requests only, straight to the queue
ruleset grow: boolean do
  rule "port 1 message"
    avail[1][REQ] > 0 & (grow -> CanGrow(1, REQ))
  ==>
  begin
    avail[1][REQ] := avail[1][REQ] - 1;
    QueueWrite(1, REQ);
    if grow then
      Grow(1, REQ);
    end;
  end;
end;

-- The agent takes the flit it is offered without waiting for any later one.
-- Port 1 flits are counted, not ordered, so the agent may take them at any time.
ruleset back: boolean do
  rule "agent takes a port 1 flit"
    occ[1][REQ] > 0
  ==>
  begin
    Release(1, REQ, back);
  end;
end;

ruleset back: boolean do
  rule "agent takes a port 0 flit"
    nqueue > 0
  ==>
  var m: Message;
  begin
    m := queue[0];
    for i: 0..QDEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QDEPTH - 1];
    nqueue := nqueue - 1;
    Release(0, m.class, back);

    if m.mark = FIRST then
      assert first = OUT "message delivered twice or after it was dropped";
      assert second != TAKEN "per-port order broken";
      first := TAKEN;
    elsif m.mark = SECOND then
      assert second = OUT "message delivered twice or after it was dropped";
      assert first = TAKEN | first = GONE "message lost or overtaken";
      first := UNSENT;
      second := UNSENT;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Rules: resets
-- --------------------------------------------------------------------------

rule "core reset"
  resets_on
==>
begin
  Init();
end;

-- Liveness is judged from states that can reset no more, so a reset never
-- stands in for progress.
rule "resets stop"
  resets_on
==>
begin
  resets_on := false;
end;

-- The link side returns its write pointer and commit target to the crossing
-- commit pointer, which then stays put. Committed beats it had not yet passed
-- are lost with the rest, so none can appear after the flush.
rule "link reset asserted"
  resets_on & !link_reset
==>
begin
  link_reset := true;
  ClearPartner();
  ClearLink();
  write_ptr := gray_ptr;
  ClearBeatsFrom(write_ptr);
end;

rule "link reset released"
  link_reset & reset_state != IDLE
==>
begin
  link_reset := false;
end;

rule "reset request seen"
  link_reset & reset_state = IDLE
==>
begin
  reset_state := STOP;
end;

-- the wait for queue writes outlasts the commit pointer synchronizer
rule "grants drained"
  reset_state = STOP & commit_sync = gray_ptr
==>
begin
  reset_state := FLUSH;
end;

rule "port flush"
  reset_state = FLUSH
==>
var keep: Credit;
begin
  Advance(commit_sync);
  undefine lane;
  lane_full := false;

  -- credit flush: each entry keeps max(F, occupancy), the partner gets the free floor
  for c: Class do
    keep := (occ[0][c] > FLOOR ? occ[0][c] : FLOOR);
    pool_free := pool_free + assigned[0][c] - keep;
    assigned[0][c] := keep;
    avail[0][c] := keep - occ[0][c];
    in_flight[c] := 0;
    assert avail[0][c] = (occ[0][c] < FLOOR ? FLOOR - occ[0][c] : 0) "more than the free floor advertised";
  end;

  if first = OUT & !InQueue(FIRST) then
    first := GONE;
  end;
  if second = OUT & !InQueue(SECOND) then
    second := GONE;
  end;
  reset_state := WAIT;
end;

rule "link side released"
  reset_state = WAIT & !link_reset
==>
begin
  reset_state := IDLE;
end;

-- --------------------------------------------------------------------------
-- Start and properties
-- --------------------------------------------------------------------------

startstate "core reset"
begin
  Init();
  resets_on := true;
end;

invariant "pool and entries add up to the queue"
  pool_free + assigned[0][REQ] + assigned[0][RSP] + assigned[1][REQ] + assigned[1][RSP] = QDEPTH;

-- so a response never waits for an entry that a request holds
invariant "every class keeps its floor"
  forall p: Port do forall c: Class do
    assigned[p][c] >= FLOOR
  end end;

-- an entry holds a credit, a message on its way or a flit
invariant "credits given never exceed free entries"
  forall c: Class do
    avail[0][c] + in_flight[c] + occ[0][c] = assigned[0][c]
    & avail[1][c] + occ[1][c] = assigned[1][c]
  end
  & avail[0][REQ] + avail[0][RSP] + in_flight[REQ] + in_flight[RSP]
    + avail[1][REQ] + avail[1][RSP] <= QDEPTH - Flits();

invariant "nothing of port 0 in flight after its flush"
  reset_state = WAIT
  -> !lane_full & commit_sync = write_ptr & forall c: Class do in_flight[c] = 0 end;

invariant "pointers in order"
  commit_sync <= gray_ptr & gray_ptr <= CommitTarget() & CommitTarget() <= write_ptr
  & write_ptr <= BEATS;

liveness "port 0 requests progress"   avail[0][REQ] > 0 & LinkUp();
liveness "port 0 responses progress"  avail[0][RSP] > 0 & LinkUp();
liveness "port 1 requests progress"   avail[1][REQ] > 0;
liveness "partner 0 gets every ack"   partner.held = 0 & LinkUp();
liveness "queue drains"               Flits() = 0;
liveness "marked messages arrive"     first != OUT & second != OUT;
