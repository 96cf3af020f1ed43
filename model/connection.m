-- SIZES
const
  PHYS: 4;                              -- phys 0 and 1 in group 0, 2 and 3 in group 1
  GROUPS: 2;
  DEPTH: 1;                             -- tracker entries per group
  WIRE: 2;                              -- OPEN and close pulses not yet taken by the block

type
  Phy: 0..PHYS-1;
  PhyOrNone: 0..PHYS;                   -- PHYS stands for no phy
  Group: 0..GROUPS-1;
  Slot: 0..DEPTH-1;
  Place: 0..WIRE-1;
  Count: 0..WIRE;
  PhySet: array [Phy] of boolean;

  -- pins
  Down: enum { ACCEPT, RETRY, PATHWAY_BLOCKED, REJECT, CONN };
  Up: enum { OPEN, CLOSE };

  -- link layer, as the phy sees itself
  Role: enum { NO_ROLE, SOURCE, DESTINATION };
  Link: record
    opening: boolean;                   -- own OPEN outstanding
    role: Role;
    down: boolean;                      -- phy_ready seen low
  end;

  -- block state
  Stage: enum { NONE, BIDDING, BLOCKED };
  Request: record
    stage: Stage;
    dest: PhySet;                       -- eligible set
    group: Group;
  end;
  Connection: record
    role: Role;
    partner: PhyOrNone;                 -- PHYS once the partner's phy_ready fell
    closed: boolean;
  end;
  Entry: record
    valid: boolean;
    blocked: Phy;
    blocker: Phy;
    expired: boolean;
    recovered: boolean;                 -- won recovery, and its timer has not run out since
  end;

  Wire: record
    count: Count;
    message: array [Place] of Up;
    dest: PhySet;                       -- fields of the one OPEN on the wire
  end;

var
  link: array [Phy] of Link;
  wire: array [Phy] of Wire;
  request: array [Phy] of Request;
  connection: array [Phy] of Connection;
  tracker: array [Group] of array [Slot] of Entry;
  buffer_user: array [Phy] of boolean;  -- phys attached to the group 0 rate-match buffer
  ready: array [Phy] of boolean;
  falls_left: 0..1;
  blocked_by: array [Phy] of PhyOrNone; -- blocker of the phy's OPEN while that OPEN stands, for the properties

-- FIXED PROPERTIES
function group_of(p: Phy): Group;
begin
  return p / 2;
end;

function link_rate(p: Phy): 0..2;
begin
  if p < 2 then return 1; else return 2; end;
end;

-- phys 0 and 1 form a wide port and share one SAS address
function sas_address(p: Phy): 0..2;
begin
  if p < 2 then return 2; else return p - 2; end;
end;

function needs_buffer(s: Phy; d: Phy): boolean;
begin
  return link_rate(s) != link_rate(d);
end;

-- LINK LAYER RECEIVE
-- Status and connection pulses reach the link layer as they are given.
procedure deliver(p: Phy; m: Down);
begin
  switch m
  case CONN:
    assert link[p].role = NO_ROLE "phy opened as destination while connected";
    link[p].role := DESTINATION;
  case ACCEPT:
    assert link[p].opening "status without an OPEN";
    assert link[p].role = NO_ROLE "phy both source and destination";
    link[p].opening := false;
    link[p].role := SOURCE;
  else
    assert link[p].opening "status without an OPEN";
    assert link[p].role = NO_ROLE | m = RETRY "connected phy's own OPEN not answered RETRY";
    link[p].opening := false;
  end;
end;

-- WIRE
procedure send_up(p: Phy; m: Up);
begin
  assert wire[p].count < WIRE "wire overflow";
  wire[p].message[wire[p].count] := m;
  wire[p].count := wire[p].count + 1;
end;

procedure pop_up(p: Phy);
begin
  if wire[p].message[0] = OPEN then
    undefine wire[p].dest;
  end;
  if wire[p].count = 2 then
    wire[p].message[0] := wire[p].message[1];
  end;
  wire[p].count := wire[p].count - 1;
  undefine wire[p].message[wire[p].count];
end;

-- BLOCK HELPERS
procedure clear_request(p: Phy);
begin
  request[p].stage := NONE;
  undefine request[p].dest;
  undefine request[p].group;
  blocked_by[p] := PHYS;
  for q: Phy do
    if blocked_by[q] = p then blocked_by[q] := PHYS; end;
  end;
end;

procedure clear_connection(p: Phy);
begin
  connection[p].role := NO_ROLE;
  undefine connection[p].partner;
  undefine connection[p].closed;
  buffer_user[p] := false;
end;

procedure clear_entry(g: Group; i: Slot);
begin
  tracker[g][i].valid := false;
  undefine tracker[g][i].blocked;
  undefine tracker[g][i].blocker;
  undefine tracker[g][i].expired;
  undefine tracker[g][i].recovered;
end;

function arbitrating(p: Phy): boolean;
begin
  return request[p].stage != NONE;
end;

function idle(p: Phy): boolean;
begin
  return ready[p] & connection[p].role = NO_ROLE & !arbitrating(p);
end;

function eligible(s: Phy; dest: PhySet): PhySet;
var e: PhySet;
begin
  for d: Phy do
    e[d] := dest[d] & d != s & ready[d];
  end;
  return e;
end;

function empty(e: PhySet): boolean;
begin
  for d: Phy do
    if e[d] then return false; end;
  end;
  return true;
end;

function choose_group(e: PhySet): Group;
begin
  for g: Group do
    for d: Phy do
      if e[d] & group_of(d) = g & idle(d) then return g; end;
    end;
  end;
  for g: Group do
    for d: Phy do
      if e[d] & group_of(d) = g then return g; end;
    end;
  end;
  error "empty eligible set";
end;

-- larger SAS address wins, then the lower phy
function outranks(a: Phy; b: Phy): boolean;
begin
  if sas_address(a) != sas_address(b) then
    return sas_address(a) > sas_address(b);
  end;
  return a < b;
end;

procedure answer(p: Phy; m: Down);
begin
  clear_request(p);
  deliver(p, m);
end;

-- The buffer stays attached to the remaining phy until it closes.
procedure end_if_done(p: Phy);
var q: PhyOrNone;
begin
  q := connection[p].partner;
  if q = PHYS then
    clear_connection(p);
  elsif connection[q].closed then
    clear_connection(p);
    clear_connection(q);
  end;
end;

-- Entries naming a phy whose OPEN is no longer arbitrating are dropped.
procedure release_entries();
begin
  for g: Group do
    for i: Slot do
      if tracker[g][i].valid then
        if !arbitrating(tracker[g][i].blocked) then
          clear_entry(g, i);
        elsif !arbitrating(tracker[g][i].blocker) then
          request[tracker[g][i].blocked].stage := BIDDING;
          clear_entry(g, i);
        end;
      end;
    end;
  end;
end;

-- LINK LAYER SEND
-- The route lookup gives one other phy, or all three others (wide).
ruleset p: Phy; target: Phy; wide: boolean do
  rule "phy raises OPEN"
    !link[p].down & !link[p].opening & link[p].role = NO_ROLE
    & target != p & (!wide | target = (p + 1) % PHYS)
  ==>
  begin
    link[p].opening := true;
    send_up(p, OPEN);
    for d: Phy do
      wire[p].dest[d] := d != p & (wide | d = target);
    end;
  end;
end;

ruleset p: Phy do
  rule "phy closes"
    !link[p].down & link[p].role != NO_ROLE
  ==>
  begin
    link[p].role := NO_ROLE;
    send_up(p, CLOSE);
  end;
end;

-- INGRESS
-- A connected source gets RETRY ahead of REJECT, because a phy accepted as
-- destination must see RETRY for its own OPEN.
ruleset p: Phy do
  rule "block takes a pulse"
    wire[p].count > 0
  ==>
  var e: PhySet;
  begin
    if wire[p].message[0] = CLOSE then
      assert connection[p].role != NO_ROLE "close without a connection";
      connection[p].closed := true;
      end_if_done(p);
    else
      assert request[p].stage = NONE "OPEN while one is outstanding";
      e := eligible(p, wire[p].dest);
      if connection[p].role != NO_ROLE then
        deliver(p, RETRY);
      elsif empty(e) then
        deliver(p, REJECT);
      else
        request[p].stage := BIDDING;
        request[p].dest := e;
        request[p].group := choose_group(e);
      end;
    end;
    pop_up(p);
  end;
end;

-- DECISION ROUND
-- Any bidder may win its token, because the model does not order wait times.
ruleset w0: PhyOrNone; w1: PhyOrNone do
  rule "decision round"
    (w0 = PHYS | (request[w0].stage = BIDDING & request[w0].group = 0))
    & (w1 = PHYS | (request[w1].stage = BIDDING & request[w1].group = 1))
    & (w0 != PHYS | !exists p: Phy do request[p].stage = BIDDING & request[p].group = 0 end)
    & (w1 != PHYS | !exists p: Phy do request[p].stage = BIDDING & request[p].group = 1 end)
    & (w0 != PHYS | w1 != PHYS
       | exists g: Group do exists i: Slot do tracker[g][i].valid & tracker[g][i].expired end end)
  ==>
  var s: PhyOrNone;
      d: PhyOrNone;
      b: PhyOrNone;
      free: PhyOrNone;
      claimed: boolean;
      destination: PhySet;
      was_idle: PhySet;
      was_arbitrating: PhySet;
      loses: array [Group] of array [Slot] of boolean;
  begin
    -- all homes read the state at the start of the round
    claimed := exists p: Phy do buffer_user[p] end;
    for p: Phy do
      destination[p] := false;
      was_idle[p] := idle(p);
      was_arbitrating[p] := arbitrating(p);
    end;
    for g: Group do
      for i: Slot do
        loses[g][i] := tracker[g][i].valid & tracker[g][i].expired
                       & outranks(tracker[g][i].blocker, tracker[g][i].blocked);
      end;
    end;

    -- homes, lowest first
    for g: Group do
      if g = 0 then s := w0; else s := w1; end;
      if s != PHYS & !destination[s] then
        d := PHYS;
        b := PHYS;
        for p: Phy do
          if request[s].dest[p] & group_of(p) = g then
            if d = PHYS & was_idle[p] & !destination[p] then d := p; end;
            if b = PHYS & was_arbitrating[p] then b := p; end;
          end;
        end;

        if d != PHYS then
          if needs_buffer(s, d) & claimed then
            answer(s, RETRY);
          else
            assert connection[s].role = NO_ROLE & connection[d].role = NO_ROLE "phy in two connections";
            if needs_buffer(s, d) then
              claimed := true;
              buffer_user[s] := true;
              buffer_user[d] := true;
            end;
            connection[s].role := SOURCE;
            connection[s].partner := d;
            connection[s].closed := false;
            connection[d].role := DESTINATION;
            connection[d].partner := s;
            connection[d].closed := false;
            destination[d] := true;
            answer(s, ACCEPT);
            deliver(d, CONN);
          end;
        elsif b != PHYS then
          free := PHYS;
          for i: Slot do
            if free = PHYS & !tracker[g][i].valid then free := i; end;
          end;
          if free = PHYS then
            answer(s, RETRY);
          else
            request[s].stage := BLOCKED;
            tracker[g][free].valid := true;
            tracker[g][free].blocked := s;
            tracker[g][free].blocker := b;
            tracker[g][free].expired := false;
            tracker[g][free].recovered := false;
            -- a blocker answered at a lower home of this round holds nothing
            if arbitrating(b) then blocked_by[s] := b; end;
          end;
        else
          answer(s, RETRY);
        end;
      end;
    end;

    -- pathway recovery
    -- A winner keeps its entry and its timer starts again, so it cannot take
    -- its token from the blocker. A blocker answered in this round still
    -- releases it below.
    for g: Group do
      for i: Slot do
        if tracker[g][i].valid & tracker[g][i].expired then
          assert !tracker[g][i].recovered "entry recovered twice on one timeout";
          if loses[g][i] then
            answer(tracker[g][i].blocked, PATHWAY_BLOCKED);
            clear_entry(g, i);
          else
            tracker[g][i].expired := false;
            tracker[g][i].recovered := true;
          end;
        end;
      end;
    end;

    release_entries();
  end;
end;

ruleset g: Group; i: Slot do
  rule "partial pathway timer expires"
    tracker[g][i].valid & !tracker[g][i].expired
  ==>
  begin
    tracker[g][i].expired := true;
    tracker[g][i].recovered := false;
  end;
end;

-- READY AND DISABLE
ruleset p: Phy do
  rule "phy_ready falls"
    ready[p] & falls_left > 0
  ==>
  var q: PhyOrNone;
  begin
    falls_left := falls_left - 1;
    ready[p] := false;
    link[p].down := true;
    link[p].opening := false;
    link[p].role := NO_ROLE;
    while wire[p].count > 0 do pop_up(p); end;

    clear_request(p);
    release_entries();

    if connection[p].role != NO_ROLE then
      q := connection[p].partner;
      if q != PHYS then
        connection[q].partner := PHYS;
        if connection[q].closed then clear_connection(q); end;
      end;
      clear_connection(p);
    end;
  end;

  rule "phy_ready rises"
    !ready[p]
  ==>
  begin
    ready[p] := true;
    link[p].down := false;
  end;
end;

-- START
-- Runs that start with no fall left check that every OPEN is answered without
-- the help of a void.
ruleset falls: 0..1 do
  startstate
  begin
    for p: Phy do
      blocked_by[p] := PHYS;
    end;
    for p: Phy do
      link[p].opening := false;
      link[p].role := NO_ROLE;
      link[p].down := false;
      wire[p].count := 0;
      undefine wire[p].message;
      undefine wire[p].dest;
      clear_request(p);
      clear_connection(p);
      ready[p] := true;
    end;
    for g: Group do
      for i: Slot do clear_entry(g, i); end;
    end;
    falls_left := falls;
  end;
end;

-- PROPERTIES
invariant "connections are pairs"
  forall p: Phy do
    connection[p].role != NO_ROLE & connection[p].partner != PHYS
    ->
    connection[connection[p].partner].partner = p
    & connection[connection[p].partner].role != connection[p].role
  end;

invariant "a buffer serves one connection"
  forall p: Phy do forall q: Phy do
    buffer_user[p] & buffer_user[q] & p != q -> connection[p].partner = q
  end end;

invariant "buffer held only by a connection"
  forall p: Phy do
    buffer_user[p] -> connection[p].role != NO_ROLE
  end;

invariant "blocked requests have one entry"
  forall p: Phy do
    request[p].stage = BLOCKED
    ->
    (exists g: Group do exists i: Slot do tracker[g][i].valid & tracker[g][i].blocked = p end end)
  end;

invariant "entries name arbitrating phys"
  forall g: Group do forall i: Slot do
    tracker[g][i].valid -> request[tracker[g][i].blocked].stage = BLOCKED & arbitrating(tracker[g][i].blocker)
  end end;

invariant "a blocked request bids again only once its blocker's OPEN has ended"
  forall p: Phy do
    blocked_by[p] != PHYS -> request[p].stage = BLOCKED
  end;

invariant "block and link layer agree on OPENs"
  forall p: Phy do
    arbitrating(p) -> link[p].opening
  end;

liveness "every OPEN can be answered"
  forall p: Phy do !link[p].opening & wire[p].count = 0 end;

-- REACHED CASES
cover "destination with its own OPEN outstanding"
  exists p: Phy do link[p].opening & link[p].role = DESTINATION end;

cover "two phys blocking each other"
  exists p: Phy do exists q: Phy do
    request[p].stage = BLOCKED & request[q].stage = BLOCKED
    & (exists g: Group do exists i: Slot do tracker[g][i].valid & tracker[g][i].blocked = p & tracker[g][i].blocker = q end end)
    & (exists g: Group do exists i: Slot do tracker[g][i].valid & tracker[g][i].blocked = q & tracker[g][i].blocker = p end end)
  end end;

cover "partner left connected to nothing"
  exists p: Phy do connection[p].role != NO_ROLE & connection[p].partner = PHYS end;

cover "buffer in use"
  exists p: Phy do buffer_user[p] end;
