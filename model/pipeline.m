-- SIZES
const
  PHYS: 4;                              -- phys 0 and 1 in group 0, phy 2 in group 1, phy 3 in group 2
  GROUPS: 4;                            -- group 3 has no phy, so its arbiter only passes tokens on
  DEPTH: 1;                             -- tracker entries per group
  BUDGET: 12;                           -- uncontended OPEN, edges from capture to status

type
  Phy: 0..PHYS-1;
  PhyOrNone: 0..PHYS;                   -- PHYS stands for no phy
  Group: 0..GROUPS-1;
  Phase: 0..GROUPS-1;
  Slot: 0..DEPTH-1;
  PhySet: array [Phy] of boolean;

  -- per phy input in one cycle
  Action: enum { QUIET, CLOSE, OPEN_FIRST, OPEN_SECOND };

  Status: enum { NO_STATUS, ACCEPT, RETRY, PATHWAY_BLOCKED, REJECT };
  Role: enum { NO_ROLE, SOURCE, DESTINATION };

  -- link layer, as the phy sees itself, with the bench's counters
  Link: record
    opening: boolean;
    role: Role;
    down: boolean;
    uncontended: boolean;
    age: 0..BUDGET+1;                   -- edges since capture, kept while uncontended
    since_conn: 0..5;                   -- edges since phy_conn_valid with own OPEN out
  end;

  Stage: enum { NONE, BIDDING, BLOCKED };
  Request: record
    stage: Stage;
    dest: PhySet;                       -- eligible set
    group: Group;
  end;
  Ingress: record
    valid: boolean;
    dest: PhySet;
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
    gone: boolean;                      -- blocker's OPEN ended since the entry was made
  end;

  Kind: enum { NO_DECISION, GRANT, REFUSE, BLOCK };
  Decision: record
    kind: Kind;
    source: Phy;
    other: Phy;                         -- destination of a grant, blocker of a block
  end;

  Statuses: array [Phy] of Status;
  Requests: array [Phy] of Request;
  Connections: array [Phy] of Connection;
  Trackers: array [Group] of array [Slot] of Entry;

var
  phase: Phase;                         -- ring phase of the cycle in progress
  ingress: array [Phy] of Ingress;
  request: array [Phy] of Request;
  connection: array [Phy] of Connection;
  best: array [Group] of PhyOrNone;     -- group best at each arbiter for the token there now
  token: array [Group] of PhyOrNone;    -- bid carried by each group's token into this cycle
  decision: array [Group] of Decision;  -- broadcast, valid in the cycle after ring phase 0
  own: array [Group] of PhySet;         -- bids for the own token, registered before the decision edge
  pathway: PhySet;                      -- pathway recovery lost at the last edge
  tracker: array [Group] of array [Slot] of Entry;
  buffer_user: array [Phy] of boolean;  -- phys attached to the group 0 rate-match buffer
  out_status: array [Phy] of Status;
  out_conn: array [Phy] of boolean;
  ready: array [Phy] of boolean;
  voided: PhySet;                       -- phy_ready fell at the last edge
  falling: PhyOrNone;                   -- PHY_ENABLE cleared, phy_ready falls at the next edge
  falls_left: 0..1;
  link: array [Phy] of Link;

  -- release round check
  released: PhySet;                     -- released at the last decision edge, due in the next round
  spoiled: array [Group] of boolean;    -- a bid carried in this circle was voided

-- FIXED PROPERTIES
function group_of(p: Phy): Group;
begin
  if p < 2 then return 0; else return p - 1; end;
end;

function link_rate(p: Phy): 0..2;
begin
  if p < 2 then return 1; else return 2; end;
end;

-- Wait times are equal, so the SAS address orders bids. Phys 0 and 1 form a
-- wide port and share one address.
function key(p: Phy): 0..2;
begin
  if p < 2 then return 1; elsif p = 2 then return 2; else return 0; end;
end;

function needs_buffer(s: Phy; d: Phy): boolean;
begin
  return link_rate(s) != link_rate(d);
end;

-- RING
-- Ring order is A0, A1, A3, A2, so positions 2 and 3 swap arbiters 2 and 3.
function position(a: Group): Group;
begin
  if a = 2 then return 3; elsif a = 3 then return 2; else return a; end;
end;

function holder(g: Group; f: Phase): Group;
begin
  return position((position(g) + f) % GROUPS);
end;

function visitor(a: Group; f: Phase): Group;
begin
  return position((position(a) + GROUPS - f) % GROUPS);
end;

function better(x: PhyOrNone; y: PhyOrNone): PhyOrNone;
begin
  if x = PHYS then return y; end;
  if y = PHYS then return x; end;
  if key(x) != key(y) then
    if key(x) > key(y) then return x; else return y; end;
  end;
  if x < y then return x; else return y; end;
end;

-- pathway blocked counts are equal, so the bid order decides recovery
function outranks(a: Phy; b: Phy): boolean;
begin
  return better(a, b) = a;
end;

-- HELPERS
function granted_destination(p: Phy): boolean;
begin
  return exists h: Group do decision[h].kind = GRANT & decision[h].other = p end;
end;

-- An OPEN is pending from its capture up to and including its status cycle.
function pending(p: Phy): boolean;
begin
  return ingress[p].valid | request[p].stage != NONE | out_status[p] != NO_STATUS;
end;

function idle(p: Phy): boolean;
begin
  return ready[p] & connection[p].role = NO_ROLE & !pending(p) & !granted_destination(p);
end;

function outstanding(p: Phy): boolean;
begin
  return ready[p] & pending(p);
end;

-- The pending flag of a phy stays up for one cycle after its phy_ready falls.
function blocker_done(p: Phy): boolean;
begin
  return out_status[p] != NO_STATUS | (!pending(p) & !voided[p]);
end;

function decided(p: Phy): boolean;
begin
  return exists h: Group do decision[h].kind != NO_DECISION & decision[h].source = p end;
end;

-- a bid that an arbiter may still carry or offer
function live(p: PhyOrNone): boolean;
begin
  if p = PHYS then return false; end;
  return ready[p] & request[p].stage = BIDDING & !decided(p);
end;

function returning(p: Phy): boolean;
begin
  return exists g: Group do token[g] = p end;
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

-- an ingress OPEN that will arbitrate from the next cycle
function passes(p: Phy): boolean;
begin
  return ingress[p].valid & !granted_destination(p) & connection[p].role = NO_ROLE
         & !empty(eligible(p, ingress[p].dest));
end;

-- bids of arbiter a's phys for token g, less a phy whose phy_ready falls
function bids_for(a: Group; g: Group): PhySet;
var c: PhySet;
begin
  for p: Phy do
    c[p] := false;
    if group_of(p) = a & falling != p then
      if live(p) then
        c[p] := request[p].group = g;
      elsif passes(p) then
        c[p] := choose_group(eligible(p, ingress[p].dest)) = g;
      end;
    end;
  end;
  return c;
end;

function best_of(c: PhySet): PhyOrNone;
var v: PhyOrNone;
begin
  v := PHYS;
  for p: Phy do
    if c[p] then v := better(v, p); end;
  end;
  return v;
end;

-- The home starts a circle from its own bids of the cycle before, less every
-- bid leaving on the edge.
function circle_start(g: Group): PhyOrNone;
var c: PhySet;
begin
  c := own[g];
  for p: Phy do
    if returning(p) | falling = p then c[p] := false; end;
  end;
  return best_of(c);
end;

function valid_action(p: Phy; a: Action): boolean;
begin
  switch a
  case QUIET: return true;
  case CLOSE: return !link[p].down & link[p].role != NO_ROLE & falling != p;
  else
    return !link[p].down & !link[p].opening & link[p].role != SOURCE & falling != p;
  end;
end;

-- Each phy has two routes: phy 0 to phy 2 or to all others, phy 1 to phy 2 or
-- 0, phy 2 to phy 0 or 3, phy 3 to phy 0 or 2.
function open_dest(p: Phy; a: Action): PhySet;
var e: PhySet;
begin
  for d: Phy do e[d] := false; end;
  switch p
  case 0:
    if a = OPEN_FIRST then e[2] := true; else e[1] := true; e[2] := true; e[3] := true; end;
  case 1:
    if a = OPEN_FIRST then e[2] := true; else e[0] := true; end;
  case 2:
    if a = OPEN_FIRST then e[0] := true; else e[3] := true; end;
  else
    if a = OPEN_FIRST then e[0] := true; else e[2] := true; end;
  end;
  return e;
end;

procedure link_sees(p: Phy; s: Status; c: boolean; raising: boolean);
begin
  if c then
    assert link[p].role = NO_ROLE "phy opened as destination while connected";
    link[p].role := DESTINATION;
    if link[p].opening | raising then link[p].since_conn := 0; end;
  end;
  if s = NO_STATUS then return; end;

  assert link[p].opening "status without an OPEN";
  if s = ACCEPT then
    assert link[p].role = NO_ROLE "phy both source and destination";
    link[p].role := SOURCE;
  else
    assert link[p].role = NO_ROLE | s = RETRY "connected phy's own OPEN not answered RETRY";
  end;
  if !isundefined(link[p].since_conn) then
    assert link[p].since_conn <= 4 "destination's own OPEN answered late";
  end;
  if link[p].uncontended then
    assert link[p].age <= BUDGET "uncontended OPEN answered late";
  end;
  link[p].opening := false;
  link[p].uncontended := false;
  undefine link[p].age;
  undefine link[p].since_conn;
end;

-- NEXT-STATE HELPERS
procedure give(var status: Statuses; var next: Requests; p: Phy; x: Status);
begin
  assert status[p] = NO_STATUS "two statuses in one cycle";
  status[p] := x;
  next[p].stage := NONE;
  undefine next[p].dest;
  undefine next[p].group;
end;

procedure drop_connection(var next: Connections; var users: PhySet; p: Phy);
begin
  next[p].role := NO_ROLE;
  undefine next[p].partner;
  undefine next[p].closed;
  users[p] := false;
end;

procedure drop_entry(var next: Trackers; h: Group; i: Slot);
begin
  next[h][i].valid := false;
  undefine next[h][i].blocked;
  undefine next[h][i].blocker;
  undefine next[h][i].expired;
  undefine next[h][i].gone;
end;

function is_open(a: Action): boolean;
begin
  return a = OPEN_FIRST | a = OPEN_SECOND;
end;

-- CLOCK EDGE
ruleset a0: Action; a1: Action; a2: Action; a3: Action do
  rule "clock edge"
    valid_action(0, a0) & valid_action(1, a1) & valid_action(2, a2) & valid_action(3, a3)
  ==>
  var act: array [Phy] of Action;
      n_ingress: array [Phy] of Ingress;
      n_request: Requests;
      n_connection: Connections;
      n_best: array [Group] of PhyOrNone;
      n_own: array [Group] of PhySet;
      n_token: array [Group] of PhyOrNone;
      n_decision: array [Group] of Decision;
      n_pathway: PhySet;
      n_tracker: Trackers;
      n_buffer: PhySet;
      n_status: Statuses;
      n_conn: array [Phy] of boolean;
      n_ready: PhySet;
      n_voided: PhySet;
      n_released: PhySet;
      n_spoiled: array [Group] of boolean;
      chosen: PhySet;
      claimed: boolean;
      exempt: boolean;
      s: PhyOrNone;
      d: PhyOrNone;
      b: PhyOrNone;
      q: PhyOrNone;
      t: PhyOrNone;
      v: PhyOrNone;
      g2: Group;
      e: PhySet;
      c: PhySet;

  begin
    act[0] := a0;
    act[1] := a1;
    act[2] := a2;
    act[3] := a3;

    -- LINK LAYER SAMPLES THE PINS
    for p: Phy do
      if !link[p].down then
        if !isundefined(link[p].age) then
          if link[p].age < BUDGET + 1 then link[p].age := link[p].age + 1; end;
        end;
        if !isundefined(link[p].since_conn) then
          if link[p].since_conn < 5 then link[p].since_conn := link[p].since_conn + 1; end;
        end;
        link_sees(p, out_status[p], out_conn[p], is_open(act[p]));
      end;
    end;

    -- REGISTERS HOLD
    n_request := request;
    n_connection := connection;
    n_tracker := tracker;
    n_buffer := buffer_user;
    n_ready := ready;
    n_spoiled := spoiled;
    for p: Phy do
      n_ingress[p].valid := false;
      undefine n_ingress[p].dest;
      n_status[p] := NO_STATUS;
      n_conn[p] := false;
      n_voided[p] := false;
      n_pathway[p] := false;
      n_released[p] := released[p] & phase != 0;
    end;
    for h: Group do
      n_decision[h].kind := NO_DECISION;
      undefine n_decision[h].source;
      undefine n_decision[h].other;
    end;

    -- DECISION BROADCAST
    -- A decision made on the edge at which its source's phy_ready fell is
    -- dropped, and a grant to a destination that fell then becomes RETRY.
    for h: Group do
      if decision[h].kind != NO_DECISION then
        s := decision[h].source;
        if !voided[s] then
          switch decision[h].kind
          case GRANT:
            d := decision[h].other;
            if voided[d] then
              give(n_status, n_request, s, RETRY);
            else
              assert connection[s].role = NO_ROLE & connection[d].role = NO_ROLE "phy in two connections";
              assert request[d].stage = NONE "destination with an OPEN arbitrating";
              give(n_status, n_request, s, ACCEPT);
              n_conn[d] := true;
              n_connection[s].role := SOURCE;
              n_connection[s].partner := d;
              n_connection[s].closed := false;
              n_connection[d].role := DESTINATION;
              n_connection[d].partner := s;
              n_connection[d].closed := false;
              if needs_buffer(s, d) then
                assert !exists p: Phy do buffer_user[p] end "rate-match buffer claimed twice";
                n_buffer[s] := true;
                n_buffer[d] := true;
              end;
            end;
          case REFUSE:
            give(n_status, n_request, s, RETRY);
          case BLOCK:
            assert !n_tracker[h][0].valid "tracker overflow";
            n_request[s].stage := BLOCKED;
            n_tracker[h][0].valid := true;
            n_tracker[h][0].blocked := s;
            n_tracker[h][0].blocker := decision[h].other;
            n_tracker[h][0].expired := false;
            n_tracker[h][0].gone := blocker_done(decision[h].other);
          end;
        end;
      end;
    end;
    for p: Phy do
      if pathway[p] then
        give(n_status, n_request, p, PATHWAY_BLOCKED);
      end;
    end;

    -- INGRESS CHECKS
    -- A connected source gets RETRY ahead of REJECT, because a phy accepted as
    -- destination must see RETRY for its own OPEN.
    for p: Phy do
      if ingress[p].valid then
        e := eligible(p, ingress[p].dest);
        assert request[p].stage = NONE "OPEN while one is outstanding";
        if granted_destination(p) | connection[p].role != NO_ROLE then
          give(n_status, n_request, p, RETRY);
        elsif empty(e) then
          give(n_status, n_request, p, REJECT);
        else
          n_request[p].stage := BIDDING;
          n_request[p].dest := e;
          n_request[p].group := choose_group(e);
          link[p].uncontended :=
            !(exists r: Phy do r != p
                & ((request[r].stage != NONE & request[r].group = n_request[p].group)
                   | (passes(r) & choose_group(eligible(r, ingress[r].dest)) = n_request[p].group)) end)
            & (exists r: Phy do e[r] & group_of(r) = n_request[p].group & idle(r) end);
          if !link[p].uncontended then undefine link[p].age; end;
        end;
      end;
    end;

    -- TRACKERS
    -- Entries end only at a decision edge. A released request is not in the
    -- group bests registered on that edge, so a token that reaches its
    -- arbiter in phase 0 or 1 takes it only in the round after next.
    for h: Group do
      for i: Slot do
        if tracker[h][i].valid then
          n_tracker[h][i].gone := tracker[h][i].gone | blocker_done(tracker[h][i].blocker);
          if phase = 0 then
            s := tracker[h][i].blocked;
            if n_tracker[h][i].gone then
              n_request[s].stage := BIDDING;
              n_released[s] := (position(group_of(s)) + GROUPS - position(request[s].group)) % GROUPS >= 2;
              drop_entry(n_tracker, h, i);
            elsif tracker[h][i].expired then
              if outranks(tracker[h][i].blocker, s) then
                n_pathway[s] := true;
                drop_entry(n_tracker, h, i);
              else
                n_tracker[h][i].expired := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- PHY INPUTS
    for p: Phy do
      switch act[p]
      case CLOSE:
        assert n_connection[p].role != NO_ROLE "close without a connection";
        n_connection[p].closed := true;
        q := n_connection[p].partner;
        if q = PHYS then
          drop_connection(n_connection, n_buffer, p);
        elsif n_connection[q].closed then
          drop_connection(n_connection, n_buffer, p);
          drop_connection(n_connection, n_buffer, q);
        end;
        link[p].role := NO_ROLE;
      case QUIET:
      else
        n_ingress[p].valid := true;
        n_ingress[p].dest := open_dest(p, act[p]);
        link[p].opening := true;
        link[p].age := 0;
      end;
    end;

    -- PHY_READY FALLS
    -- An entry that names the phy as blocker is released at a decision edge
    -- once the phy's OPEN has ended.
    for p: Phy do
      if falling = p then
        n_ready[p] := false;
        n_voided[p] := true;
        n_ingress[p].valid := false;
        undefine n_ingress[p].dest;
        n_request[p].stage := NONE;
        undefine n_request[p].dest;
        undefine n_request[p].group;
        n_pathway[p] := false;
        for h: Group do
          for i: Slot do
            if n_tracker[h][i].valid then
              if n_tracker[h][i].blocked = p then
                drop_entry(n_tracker, h, i);
              end;
            end;
          end;
        end;
        if n_connection[p].role != NO_ROLE then
          q := n_connection[p].partner;
          if q != PHYS then
            n_connection[q].partner := PHYS;
            if n_connection[q].closed then drop_connection(n_connection, n_buffer, q); end;
          end;
          drop_connection(n_connection, n_buffer, p);
        end;
        link[p].down := true;
        link[p].opening := false;
        link[p].role := NO_ROLE;
        link[p].uncontended := false;
        undefine link[p].age;
        undefine link[p].since_conn;
      end;
    end;

    -- RING
    -- At ring phase 0 every token is at home, where its bid is decided and a
    -- new circle starts.
    for h: Group do
      chosen[h] := false;
    end;
    claimed := exists p: Phy do buffer_user[p] end;
    for g: Group do
      -- Only a phy_ready fall may take a bid out of a token once it is in.
      -- Bids that leave on an edge never reach the tokens or group bests
      -- registered on it.
      t := token[g];
      exempt := false;
      if t != PHYS then
        if !live(t) then
          assert !ready[t] "token carries a bid that left on an earlier edge";
          exempt := true;
          t := PHYS;
        end;
      end;

      if phase != 0 then
        v := best[holder(g, phase)];
        if v != PHYS then
          assert live(v) "group best holds a bid that left on an earlier edge";
        end;
        n_token[g] := better(t, v);
        n_spoiled[g] := spoiled[g] | exempt;
      else
        n_token[g] := circle_start(g);
        for p: Phy do
          if live(p) & group_of(p) = g & request[p].group = g & !returning(p) & falling != p then
            assert n_token[g] != PHYS & better(n_token[g], p) = n_token[g]
              "circle start passes over a bid of the home's group";
          end;
        end;
        s := t;
        if s != PHYS then
          assert request[s].stage = BIDDING & request[s].group = g "decided bid has no live request";
          d := PHYS;
          b := PHYS;
          for p: Phy do
            if request[s].dest[p] & group_of(p) = g then
              if d = PHYS & idle(p) & !chosen[p] then d := p; end;
              if b = PHYS & outstanding(p) then b := p; end;
            end;
          end;
          n_decision[g].source := s;
          if chosen[s] | connection[s].role != NO_ROLE then
            n_decision[g].kind := REFUSE;
          elsif d != PHYS then
            if needs_buffer(s, d) & claimed then
              n_decision[g].kind := REFUSE;
            else
              if needs_buffer(s, d) then claimed := true; end;
              chosen[d] := true;
              n_decision[g].kind := GRANT;
              n_decision[g].other := d;
            end;
          elsif b != PHYS & !tracker[g][0].valid then
            n_decision[g].kind := BLOCK;
            n_decision[g].other := b;
          else
            n_decision[g].kind := REFUSE;
          end;
        end;

        -- A bid voided in the circle may have carried the token past a
        -- released request, so that round is not checked.
        exempt := exempt | spoiled[g];
        for p: Phy do
          if live(p) & request[p].group = g & released[p] & !exempt then
            assert s != PHYS & better(s, p) = s "released request missed its round";
          end;
        end;
        n_spoiled[g] := false;
      end;
    end;

    -- GROUP BEST FOR THE NEXT TOKEN
    -- Bids leaving on the edge are left out: a phy whose phy_ready falls, and
    -- on the decision edge every bid coming home.
    for a: Group do
      g2 := visitor(a, (phase + 1) % GROUPS);
      c := bids_for(a, g2);
      if phase = 0 then
        for p: Phy do
          if returning(p) then c[p] := false; end;
        end;
      end;
      n_best[a] := best_of(c);
      if phase = GROUPS - 1 then
        n_own[a] := c;
      else
        undefine n_own[a];
      end;
    end;

    -- BENCH COUNTERS
    -- An OPEN stays uncontended while no other OPEN bids for its group and no
    -- phy it may reach there raises one of its own.
    for p: Phy do
      if link[p].uncontended & n_request[p].stage != NONE then
        g2 := n_request[p].group;
        if exists r: Phy do r != p
             & ((n_request[r].stage != NONE
                 & (n_request[r].group = g2 | (n_request[p].dest[r] & group_of(r) = g2)))
                | (ingress[r].valid & n_request[p].dest[r] & group_of(r) = g2)
                | (passes(r) & choose_group(eligible(r, ingress[r].dest)) = g2)) end then
          link[p].uncontended := false;
          undefine link[p].age;
        end;
      end;
    end;

    -- PINS ARE QUIET WHILE READY IS LOW
    for p: Phy do
      if !n_ready[p] then
        n_status[p] := NO_STATUS;
        n_conn[p] := false;
      end;
    end;

    for p: Phy do
      if n_request[p].stage != BIDDING then n_released[p] := false; end;
    end;

    falling := PHYS;
    ingress := n_ingress;
    request := n_request;
    connection := n_connection;
    best := n_best;
    own := n_own;
    token := n_token;
    decision := n_decision;
    pathway := n_pathway;
    tracker := n_tracker;
    buffer_user := n_buffer;
    out_status := n_status;
    out_conn := n_conn;
    ready := n_ready;
    voided := n_voided;
    released := n_released;
    spoiled := n_spoiled;
    phase := (phase + 1) % GROUPS;
  end;
end;

ruleset g: Group; i: Slot do
  rule "partial pathway timer expires"
    tracker[g][i].valid & !tracker[g][i].expired
  ==>
  begin
    tracker[g][i].expired := true;
  end;
end;

-- READY AND DISABLE
-- One phy_ready fall per run keeps the state space small.
ruleset p: Phy do
  rule "PHY_ENABLE bit cleared"
    ready[p] & falls_left > 0 & falling = PHYS
  ==>
  begin
    falls_left := 0;
    falling := p;
  end;

  -- PHY_ENABLE is written from the half-rate register clock, so phy_ready
  -- stays low for two cycles at least.
  rule "phy_ready rises"
    !ready[p] & !voided[p]
  ==>
  begin
    ready[p] := true;
    link[p].down := false;
  end;
end;

-- START
-- The first cycle after reset has ring phase 0.
startstate
  begin
    phase := 0;
    for p: Phy do
      ingress[p].valid := false;
      undefine ingress[p].dest;
      request[p].stage := NONE;
      undefine request[p].dest;
      undefine request[p].group;
      connection[p].role := NO_ROLE;
      undefine connection[p].partner;
      undefine connection[p].closed;
      buffer_user[p] := false;
      out_status[p] := NO_STATUS;
      out_conn[p] := false;
      ready[p] := true;
      voided[p] := false;
      pathway[p] := false;
      released[p] := false;
      link[p].opening := false;
      link[p].role := NO_ROLE;
      link[p].down := false;
      link[p].uncontended := false;
      undefine link[p].age;
      undefine link[p].since_conn;
    end;
    for g: Group do
      best[g] := PHYS;
      token[g] := PHYS;
      spoiled[g] := false;
      for p: Phy do own[g][p] := false; end;
      decision[g].kind := NO_DECISION;
      undefine decision[g].source;
      undefine decision[g].other;
      for i: Slot do
        tracker[g][i].valid := false;
        undefine tracker[g][i].blocked;
        undefine tracker[g][i].blocker;
        undefine tracker[g][i].expired;
        undefine tracker[g][i].gone;
      end;
    end;
    falls_left := 1;
    falling := PHYS;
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

invariant "never source and destination"
  forall p: Phy do
    !(link[p].role = SOURCE & connection[p].role = DESTINATION)
    & !(link[p].role = DESTINATION & connection[p].role = SOURCE)
  end;

-- REACHED CASES
cover "destination raises its own OPEN"
  exists p: Phy do link[p].opening & link[p].role = DESTINATION end;

cover "two phys blocking each other"
  tracker[0][0].valid & tracker[1][0].valid
  & tracker[0][0].blocked = tracker[1][0].blocker & tracker[1][0].blocked = tracker[0][0].blocker;

cover "four homes decide on one edge"
  decision[0].kind != NO_DECISION & decision[1].kind != NO_DECISION & decision[2].kind != NO_DECISION;

cover "circle starts with the home's next bid"
  phase = 0 & exists g: Group do circle_start(g) != PHYS & circle_start(g) != best[g] end;

cover "released request due in the next round"
  exists p: Phy do released[p] end;
