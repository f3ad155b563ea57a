-- SIZES
const
  LANES        : 2;
  SLOTS        : 2;     -- barrel turn in cycles (10 in the engine)
  LATENCY      : 1;     -- cycles from arbitration to the depth at the slot
  BANKS        : 2;
  WORDS        : 3;     -- words a probe may read in each bank
  STEP         : 1;     -- pointer advance each cycle when it rotates by cycle

  -- ROTATION 1 moves the priority pointer by one port every turn, as the
  -- design does. ROTATION 0 moves it by STEP ports every cycle, which can
  -- starve a probe.
  ROTATION     : 1;

  -- ACCESS_RULE 1 gives a window access its bank in a cycle with no probe on
  -- it, or ahead of every probe once it has waited FORCE cycles, as the
  -- design does. ACCESS_RULE 0 keeps only the first rule, which can starve
  -- the access.
  ACCESS_RULE  : 1;
  FORCE        : SLOTS;
  ACCESSES     : 0;     -- window accesses in one run

  TRACK        : true;  -- count lost arbitrations of lane 0 slot 0
  PROBE_BOUND  : 4;     -- lost arbitrations allowed for one node test
  ACCESS_BOUND : 2;     -- cycles a window access may wait

  -- 0 is the design. The others break one rule on purpose: 1 loads a depth
  -- without a grant, 2 keeps no served depth, 3 takes the bank register a
  -- cycle late, 4 gives re-issued probes no priority.
  MUTATION     : 0;

  PORTS        : 2 * LANES;

type
  LaneId  : 0..LANES - 1;
  SlotId  : 0..SLOTS - 1;
  PortId  : 0..PORTS - 1;
  BankId  : scalarset(BANKS);
  WordId  : scalarset(WORDS);
  ProbeId : 0..1;
  Stage   : 0..LATENCY;

  Address : record
    bank : BankId;
    word : WordId;
  end;

  -- NEW and RETRY request at the slot's turn, SENT waits for the grant and
  -- the depth, HAVE holds the served depth until the test completes.
  Status : enum { NEW, RETRY, SENT, HAVE };

  Probe : record
    addr   : Address;
    status : Status;
  end;

  Slot : record
    busy  : boolean;
    probe : array [ProbeId] of Probe;
  end;

  Grant : record
    sent    : boolean;
    granted : boolean;
    bank    : BankId;
    slot    : SlotId;     -- for the checks only
  end;

  Access : record
    pending : boolean;
    bank    : BankId;
    wait    : 0..ACCESS_BOUND;
  end;

var
  phase     : SlotId;
  pointer   : PortId;
  slot      : array [LaneId] of array [SlotId] of Slot;
  pipe      : array [Stage] of array [PortId] of Grant;
  bank_read : array [Stage] of array [BankId] of WordId;   -- word in the bank output register
  access    : Access;
  accesses  : 0..ACCESSES;
  lost      : 0..PROBE_BOUND;

-- HELPERS
function Requests(l : LaneId; i : ProbeId) : boolean;
begin
  return slot[l][phase].busy
       & (slot[l][phase].probe[i].status = NEW | slot[l][phase].probe[i].status = RETRY);
end;

function Rank(port : PortId) : PortId;
begin
  return (port + PORTS - pointer) % PORTS;
end;

-- RESET
-- Every start value of the pointer is taken, so following lane 0 slot 0
-- alone covers every port and slot.
ruleset start : PortId do
  startstate "reset"
  begin
    phase := 0;
    pointer := start;
    for l : LaneId do
      for s : SlotId do
        slot[l][s].busy := false;
      endfor;
    endfor;
    for k : Stage do
      for port : PortId do
        pipe[k][port].sent := false;
      endfor;
    endfor;
    access.pending := false;
    accesses := 0;
    lost := 0;
  endstartstate;
endruleset;

-- NODE READ
-- Lanes pick in lane order, so the order of picks adds no states.
ruleset l : LaneId; bank_u : BankId; word_u : WordId; bank_v : BankId; word_v : WordId do
  rule "lane starts a node test"
    !slot[l][phase].busy
    & forall k : LaneId do k >= l | slot[k][phase].busy endforall
  ==>
  begin
    slot[l][phase].busy := true;
    slot[l][phase].probe[0].addr.bank := bank_u;
    slot[l][phase].probe[0].addr.word := word_u;
    slot[l][phase].probe[0].status := NEW;
    slot[l][phase].probe[1].addr.bank := bank_v;
    slot[l][phase].probe[1].addr.word := word_v;
    slot[l][phase].probe[1].status := NEW;
  endrule;
endruleset;

ruleset l : LaneId do
  rule "lane has no pixel in the slot"
    !slot[l][phase].busy
    & forall k : LaneId do k >= l | slot[k][phase].busy endforall
  ==>
  begin
    slot[l][phase].busy := true;
    slot[l][phase].probe[0].status := HAVE;
    slot[l][phase].probe[1].status := HAVE;
  endrule;
endruleset;

-- WINDOW ACCESS
-- A window write, or a centre read of the dispatcher, takes one bank for one
-- cycle.
ruleset b : BankId do
  rule "window access arrives"
    !access.pending & accesses < ACCESSES
  ==>
  begin
    access.pending := true;
    access.bank := b;
    access.wait := 0;
    accesses := accesses + 1;
  endrule;
endruleset;

-- CYCLE
rule "clock"
  forall l : LaneId do slot[l][phase].busy endforall
==>
var winner   : array [BankId] of 0..PORTS;   -- PORTS when none
    retried  : array [BankId] of boolean;
    forced   : boolean;
    granted  : boolean;
    port     : PortId;
    target   : SlotId;
    complete : boolean;
    loss     : boolean;
    k        : Stage;
begin

  -- The slot keeps no served depth and sends the whole test again.
  if MUTATION = 2 then
    for l : LaneId do
      if slot[l][phase].probe[0].status = RETRY | slot[l][phase].probe[1].status = RETRY then
        for i : ProbeId do
          slot[l][phase].probe[i].status := RETRY;
        endfor;
      endif;
    endfor;
  endif;

  -- ARBITRATION
  forced := ACCESS_RULE = 1 & access.pending & access.wait >= FORCE;
  for b : BankId do
    retried[b] := false;
    winner[b] := PORTS;
  endfor;
  for l : LaneId do
    for i : ProbeId do
      if Requests(l, i) & slot[l][phase].probe[i].status = RETRY & MUTATION != 4 then
        retried[slot[l][phase].probe[i].addr.bank] := true;
      endif;
    endfor;
  endfor;
  for l : LaneId do
    for i : ProbeId do
      if Requests(l, i) then
        alias b : slot[l][phase].probe[i].addr.bank do
          port := 2 * l + i;
          if !(forced & access.bank = b)
             & (!retried[b] | slot[l][phase].probe[i].status = RETRY) then
            if winner[b] = PORTS then
              winner[b] := port;
            elsif Rank(port) < Rank(winner[b]) then
              winner[b] := port;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  granted := false;
  if access.pending then
    if forced then
      granted := true;
    elsif !exists l : LaneId do exists i : ProbeId do
            Requests(l, i) & slot[l][phase].probe[i].addr.bank = access.bank
          endexists endexists then
      granted := true;
    endif;
  endif;

  -- RETURN PIPELINE
  k := LATENCY;
  while k > 0 do
    pipe[k] := pipe[k - 1];
    bank_read[k] := bank_read[k - 1];
    k := k - 1;
  endwhile;
  for b : BankId do
    undefine bank_read[0][b];
    if winner[b] < PORTS then
      bank_read[0][b] := slot[winner[b] / 2][phase].probe[winner[b] % 2].addr.word;
    endif;
  endfor;

  -- Every request to the winner's word shares its read.
  for l : LaneId do
    for i : ProbeId do
      port := 2 * l + i;
      if Requests(l, i) then
        alias p : slot[l][phase].probe[i] do
          pipe[0][port].sent := true;
          pipe[0][port].bank := p.addr.bank;
          pipe[0][port].slot := phase;
          pipe[0][port].granted := !isundefined(bank_read[0][p.addr.bank])
                                 & bank_read[0][p.addr.bank] = p.addr.word;
          p.status := SENT;
        endalias;
      else
        pipe[0][port].sent := false;
        undefine pipe[0][port].granted;
        undefine pipe[0][port].bank;
        undefine pipe[0][port].slot;
      endif;
    endfor;
  endfor;

  -- DEPTHS BACK AT THE SLOTS
  target := (phase + SLOTS - LATENCY) % SLOTS;
  for l : LaneId do
    loss := false;
    for i : ProbeId do
      port := 2 * l + i;
      alias r : pipe[LATENCY][port] do
        if r.sent then
          if r.slot != target then
            error "depth returned to another slot";
          endif;
          alias p : slot[l][target].probe[i] do
            if p.status != SENT then
              error "depth returned to a probe that did not ask for it";
            endif;
            if r.granted | MUTATION = 1 then
              k := LATENCY;
              if MUTATION = 3 & LATENCY > 0 then
                k := LATENCY - 1;
              endif;
              if isundefined(bank_read[k][r.bank]) then
                error "depth taken from a bank that did no read";
              endif;
              if bank_read[k][r.bank] != p.addr.word then
                error "slot loaded a depth that is not its own probe's";
              endif;
              p.status := HAVE;

              -- The address is dropped once the depth is held, since
              -- nothing reads it again.
              if MUTATION != 2 then
                undefine p.addr;
              endif;
            else
              p.status := RETRY;
              loss := true;
            endif;
          endalias;
        endif;
      endalias;
    endfor;

    complete := slot[l][target].busy
              & slot[l][target].probe[0].status = HAVE
              & slot[l][target].probe[1].status = HAVE;
    if complete then
      slot[l][target].busy := false;
      undefine slot[l][target].probe;
    endif;

    if TRACK & l = 0 & target = 0 then
      if complete then
        lost := 0;
      elsif loss then
        if lost = PROBE_BOUND then
          error "probe not served within the bound";
        endif;
        lost := lost + 1;
      endif;
    endif;
  endfor;
  for port : PortId do
    pipe[LATENCY][port].sent := false;
    undefine pipe[LATENCY][port].granted;
    undefine pipe[LATENCY][port].bank;
    undefine pipe[LATENCY][port].slot;
  endfor;
  for b : BankId do
    undefine bank_read[LATENCY][b];
  endfor;

  -- WINDOW ACCESS WAIT
  if access.pending then
    if granted then
      access.pending := false;
      undefine access.bank;
      undefine access.wait;
    else
      if access.wait = ACCESS_BOUND then
        error "window access not served within the bound";
      endif;
      access.wait := access.wait + 1;
    endif;
  endif;

  -- PRIORITY POINTER
  if ROTATION = 0 then
    pointer := (pointer + STEP) % PORTS;
  elsif phase = SLOTS - 1 then
    pointer := (pointer + 1) % PORTS;
  endif;
  phase := (phase + 1) % SLOTS;
endrule;

-- COVERAGE
cover "a slot holds one depth while its other probe waits"
  exists l : LaneId do exists s : SlotId do
    slot[l][s].busy
    & ((slot[l][s].probe[0].status = HAVE & slot[l][s].probe[1].status = RETRY)
       | (slot[l][s].probe[1].status = HAVE & slot[l][s].probe[0].status = RETRY))
  endexists endexists;

cover "two ports share one read"
  LATENCY = 0
  | exists p : PortId do exists q : PortId do
      p < q & pipe[0][p].sent & pipe[0][q].sent
      & pipe[0][p].granted & pipe[0][q].granted
      & pipe[0][p].bank = pipe[0][q].bank
    endexists endexists;

cover "a node test loses twice"
  !TRACK | PROBE_BOUND < 2 | lost >= 2;

cover "a window access waits for a probe"
  ACCESSES = 0 | (access.pending & access.wait > 0);
