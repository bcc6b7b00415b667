-- ==========================================================================
-- tdx_grant.m: grant pipeline, lane buffers and queue gates
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  PORTS        : 2;
  AGENTS       : 2;
  LANES        : 2;
  SLOTS        : 3;                -- lane-buffer slots per port
  QDEPTH       : 2;                -- entries per queue
  STAGES       : 5;                -- grant register (end of 5) to the write (end of 10)
  READ_STAGE   : 2;                -- grant reaches the partition in cycle 7
  STOP_CYCLES  : 6;                -- grant to write, and the write counted
  FLUSH_CYCLES : 2;
  WAIT_CYCLES  : 6;                -- least WAIT before the hold drops
  HOLDOFF_MAX  : 1;

type
  Port    : 0..PORTS - 1;
  Agent   : 0..AGENTS - 1;
  Lanes   : 0..LANES;
  Slots   : 0..SLOTS;
  Tag     : 0..1;                  -- alternates per port and agent
  Stage   : 1..STAGES;
  Choice  : 0..5;

  Grant : record
    valid : boolean;
    port  : Port;
    tag   : Tag;                   -- flit read for this grant, from stage READ_STAGE + 1
  end;

  ResetState : enum { IDLE, STOP, FLUSH, WAIT };

  Inputs : record
    ann   : array [Port] of array [Agent] of Lanes;
    ready : array [Agent] of boolean;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- partitions
  held        : array [Port] of array [Agent] of Slots;   -- slots taken, flit not yet read
  ann_out     : array [Port] of array [Agent] of Lanes;   -- ann_* registers (end of 3)
  read_tag    : array [Port] of array [Agent] of Tag;

  -- allocator
  ann_q       : array [Port] of array [Agent] of Lanes;   -- top-edge register (end of 4)
  count       : array [Port] of array [Agent] of Slots;   -- announced, not granted
  priority    : array [Agent] of Port;
  pipe        : array [Stage] of array [Agent] of Grant;

  -- queues and their gates
  occupied    : array [Agent] of 0..QDEPTH;
  idle        : array [Agent] of boolean;
  idle_count  : array [Agent] of 0..HOLDOFF_MAX;
  closed      : array [Agent] of boolean;
  holdoff     : 0..HOLDOFF_MAX;
  write_tag   : array [Port] of array [Agent] of Tag;

  -- link reset of port 0
  reset_in    : boolean;
  reset_sync  : array [0..1] of boolean;
  reset_state : ResetState;
  reset_count : 0..STOP_CYCLES;

  -- checking only
  denied      : array [Port] of array [Agent] of boolean;  -- asked, not granted last cycle

  -- derived from the state above, kept for fast guards
  room        : array [Agent] of 0..QDEPTH;               -- entries not yet spoken for
  free        : array [Port] of Slots;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function GrantsInFlight(a: Agent): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: Stage do
    if pipe[s][a].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function GrantsFor(p: Port; a: Agent; last: Stage): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for s: Stage do
    if s <= last & pipe[s][a].valid then
      if pipe[s][a].port = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- flits of one queue anywhere between the walk and the agent
function Entries(a: Agent): 0..PORTS * SLOTS + STAGES + QDEPTH;
var n: 0..PORTS * SLOTS + STAGES + QDEPTH;
begin
  n := occupied[a];
  for p: Port do
    n := n + held[p][a];
  end;
  for s: Stage do
    if s > READ_STAGE & pipe[s][a].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function HeldBy(p: Port): 0..AGENTS * SLOTS;
var n: 0..AGENTS * SLOTS;
begin
  n := 0;
  for a: Agent do
    n := n + held[p][a];
  end;
  return n;
end;

-- the stop holds from STOP until the sequence returns to IDLE
function Granting(p: Port): boolean;
begin
  return p != 0 | reset_state = IDLE;
end;

-- after its flush the port has nothing to walk until its link is up again
function Walking(p: Port): boolean;
begin
  return p != 0 | reset_state = IDLE | reset_state = STOP;
end;

-- announcement choice of one port: n0 + n1 <= LANES, numbered 0..5
function ToAgent0(k: Choice): Lanes;
begin
  return (k < 3 ? k : (k < 5 ? k - 3 : 0));
end;

function ToAgent1(k: Choice): Lanes;
begin
  return (k < 3 ? 0 : (k < 5 ? 1 : 2));
end;

-- the walk never announces more flits than there are free slots
function Fits(p: Port; k: Choice): boolean;
begin
  return k = 0 | (Walking(p) & ToAgent0(k) + ToAgent1(k) <= free[p]);
end;

procedure Derive();
begin
  for a: Agent do
    room[a] := QDEPTH - Entries(a);
  end;
  for p: Port do
    free[p] := SLOTS - HeldBy(p);
  end;
end;

function CanTake(a: Agent): boolean;
begin
  return occupied[a] > 0 & (!closed[a] | pipe[1][a].valid);
end;

-- --------------------------------------------------------------------------
-- One core cycle
-- --------------------------------------------------------------------------

-- Each firing is one core cycle. Comments give the cycle of the latency table:
-- walk 3, allocator 5, lane-buffer read 7, queue write at the end of 10.
procedure Cycle(k0: Choice; k1: Choice; r0: boolean; r1: boolean);
var enable   : array [Agent] of boolean;
    next     : array [Stage] of array [Agent] of Grant;
    grant    : array [Agent] of Grant;
    pick     : Port;
    can      : array [Port] of boolean;
    flushing : boolean;
    idle_next: array [Agent] of boolean;
    i        : Inputs;
begin
  i.ann[0][0] := ToAgent0(k0);
  i.ann[0][1] := ToAgent1(k0);
  i.ann[1][0] := ToAgent0(k1);
  i.ann[1][1] := ToAgent1(k1);
  i.ready[0] := r0;
  i.ready[1] := r1;

  -- the stop wait must cover grant to write, so the credit flush sees every write
  flushing := reset_state = FLUSH;
  if flushing then
    assert GrantsFor(0, 0, STAGES) + GrantsFor(0, 1, STAGES) = 0 "flush with a grant of the port in flight";
  end;

  for a: Agent do
    idle_next[a] := occupied[a] = 0 & GrantsInFlight(a) = 0;
  end;

  -- queue gates: one gate level from registers
  for a: Agent do
    enable[a] := !closed[a] | pipe[1][a].valid;
  end;

  -- queue write (end of 10) and agent take
  for a: Agent do
    if pipe[STAGES][a].valid then
      alias g: pipe[STAGES][a] do
        assert enable[a] "write to a queue whose clock is off";
        assert g.tag = write_tag[g.port][a] "per-port order broken";
        write_tag[g.port][a] := 1 - write_tag[g.port][a];
      end;
    end;
    if enable[a] & i.ready[a] & occupied[a] > 0 then
      occupied[a] := occupied[a] - 1;
    end;
    if pipe[STAGES][a].valid then
      assert occupied[a] < QDEPTH "queue overflow";
      occupied[a] := occupied[a] + 1;
    end;
  end;

  -- pipeline advances; the partition reads the oldest flit for the grant (7)
  for s: Stage do
    for a: Agent do
      if s > 1 then
        next[s][a] := pipe[s - 1][a];
      end;
    end;
  end;
  for a: Agent do
    if pipe[READ_STAGE][a].valid then
      alias p: pipe[READ_STAGE][a].port do
        assert !flushing | p != 0 "grant reaches a port under flush";
        assert held[p][a] > 0 "grant meets no flit";
        next[READ_STAGE + 1][a].tag := read_tag[p][a];
        read_tag[p][a] := 1 - read_tag[p][a];
        held[p][a] := held[p][a] - 1;
      end;
    end;
  end;

  -- allocator (5): round robin per queue, counts bypass this cycle's ann_q
  for a: Agent do
    for p: Port do
      can[p] := Granting(p) & count[p][a] + ann_q[p][a] > 0;
    end;
    grant[a].valid := false;
    undefine grant[a].port;
    undefine grant[a].tag;
    if can[priority[a]] | can[1 - priority[a]] then
      pick := (can[priority[a]] ? priority[a] : 1 - priority[a]);
      grant[a].valid := true;
      grant[a].port := pick;
      priority[a] := 1 - pick;
    end;
    next[1][a] := grant[a];

    -- a port that asks is granted within two cycles
    for p: Port do
      if can[p] & !(grant[a].valid & grant[a].port = p) then
        assert !denied[p][a] "port starved at the allocator";
        denied[p][a] := true;
      else
        denied[p][a] := false;
      end;
    end;
  end;
  for p: Port do
    for a: Agent do
      count[p][a] := count[p][a] + ann_q[p][a];
      if grant[a].valid then
        if grant[a].port = p then
          count[p][a] := count[p][a] - 1;
        end;
      end;
    end;
  end;

  -- gate registers: idle, holdoff count, close
  for a: Agent do
    idle_count[a] := (idle[a] ? (idle_count[a] < holdoff ? idle_count[a] + 1 : holdoff) : 0);
    closed[a] := idle[a] & idle_count[a] >= holdoff;
  end;
  idle := idle_next;

  -- announcement registers (3 and 4); a slot is taken with the announcement
  for p: Port do
    for a: Agent do
      ann_q[p][a] := ann_out[p][a];
      ann_out[p][a] := i.ann[p][a];
      held[p][a] := held[p][a] + i.ann[p][a];
      assert held[p][a] <= SLOTS "lane buffer overflow";
    end;
  end;

  pipe := next;

  -- tags restart whenever nothing of a port and agent is between read and write
  for p: Port do
    for a: Agent do
      if GrantsFor(p, a, STAGES) = GrantsFor(p, a, READ_STAGE) then
        assert read_tag[p][a] = write_tag[p][a] "flit lost between read and write";
        read_tag[p][a] := 0;
        write_tag[p][a] := 0;
      end;
    end;
  end;

  -- flush of port 0: partition cleared, allocator counts cleared
  if flushing then
    for a: Agent do
      held[0][a] := 0;
      ann_out[0][a] := 0;
      count[0][a] := 0;
    end;
  end;

  -- link reset sequencing of port 0
  switch reset_state
  case IDLE:
    if reset_sync[1] then
      reset_state := STOP;
      reset_count := 0;
    end;
  case STOP:
    reset_count := reset_count + 1;
    if reset_count = STOP_CYCLES then
      reset_state := FLUSH;
      reset_count := 0;
    end;
  case FLUSH:
    reset_count := reset_count + 1;
    if reset_count = FLUSH_CYCLES then
      reset_state := WAIT;
      reset_count := 0;
    end;
  case WAIT:
    if reset_count < WAIT_CYCLES - 1 then
      reset_count := reset_count + 1;
    elsif !reset_sync[1] then
      reset_state := IDLE;
      reset_count := 0;
    end;
  end;
  reset_sync[1] := reset_sync[0];
  reset_sync[0] := reset_in;
  Derive();
end;

-- --------------------------------------------------------------------------
-- Rules
-- --------------------------------------------------------------------------

ruleset k0: Choice; k1: Choice; r0: boolean; r1: boolean do
  rule "core cycle"
    (r0 -> CanTake(0)) & (r1 -> CanTake(1))
    & Fits(0, k0) & Fits(1, k1)
    & ToAgent0(k0) + ToAgent0(k1) <= room[0]
    & ToAgent1(k0) + ToAgent1(k1) <= room[1]
  ==>
  begin
    Cycle(k0, k1, r0, r1);
  end;
end;

-- the link reset of port 0 is asynchronous to the core clock
rule "link reset asserted"
  !reset_in
==>
begin
  reset_in := true;
end;

-- Released only after the flush here. Releasing it earlier changes nothing,
-- because the top holds the link side in reset until then.
rule "link reset released"
  reset_in & reset_state = WAIT
==>
begin
  reset_in := false;
end;

-- --------------------------------------------------------------------------
-- Start and properties
-- --------------------------------------------------------------------------

ruleset h: 0..HOLDOFF_MAX do
  startstate "core reset"
  begin
    for p: Port do
      for a: Agent do
        held[p][a] := 0;
        ann_out[p][a] := 0;
        ann_q[p][a] := 0;
        count[p][a] := 0;
        read_tag[p][a] := 0;
        write_tag[p][a] := 0;
        denied[p][a] := false;
      end;
    end;
    for a: Agent do
      priority[a] := 0;
      occupied[a] := 0;
      idle[a] := true;
      idle_count[a] := 0;
      closed[a] := false;
      for s: Stage do
        pipe[s][a].valid := false;
        undefine pipe[s][a].port;
        undefine pipe[s][a].tag;
      end;
    end;
    holdoff := h;
    reset_in := false;
    reset_sync[0] := false;
    reset_sync[1] := false;
    reset_state := IDLE;
    reset_count := 0;
    Derive();
  end;
end;

-- every flit in a slot is announced, counted or granted, and will be read
invariant "allocator counts match the lane buffers"
  reset_state = FLUSH
  | forall p: Port do forall a: Agent do
      held[p][a] = ann_out[p][a] + ann_q[p][a] + count[p][a] + GrantsFor(p, a, READ_STAGE)
    end end;

invariant "a queue holding flits is clocked"
  forall a: Agent do occupied[a] > 0 -> !closed[a] | pipe[1][a].valid end;

invariant "slots never overflow"
  forall p: Port do HeldBy(p) <= SLOTS end;
