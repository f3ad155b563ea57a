-- SIZES
const
  REACH       : 1;      -- lines a probe reaches up or down (23 in the engine)
  RING        : 4;      -- lines the window holds, 2 * REACH + 2 (48 in the engine)
  WORDS       : 2;      -- words a line
  MAX_HEIGHT  : 3;      -- lines a frame
  FRAMES      : 2;
  MAX_FLUSHES : 1;
  ENGINES     : 1;
  LANES       : 2;
  SLOTS       : 2;      -- pixel slots a lane (10 in the engine)
  BCAST_DEPTH : 2;      -- broadcast FIFO (8 in the engine)
  QUEUE_DEPTH : 1;      -- released pixels a lane has not taken yet
  TX_DEPTH    : 1;      -- leaf records waiting in the engine's sender
  LEAF_DEPTH  : 1;      -- the top's leaf FIFO for each engine (8 in the top)

  -- 0 is the design. The others break one rule on purpose: 1 writes one
  -- line early, 2 lets words not yet read by the dispatcher be overwritten,
  -- 3 releases one line early, 4 has no last-line release, 5 releases the
  -- next frame before the marker, 6 queues the marker before the lanes'
  -- vote registers drain, 7 keeps a flushed frame's unread words.
  MUTATION    : 0;

  MAX_LINES   : FRAMES * MAX_HEIGHT;
  NO_LINE     : MAX_LINES + REACH + 2;

type
  Engine    : scalarset(ENGINES);
  Lane      : scalarset(LANES);
  Line      : 0..MAX_LINES;
  Index     : 0..7;
  Wide      : -8..NO_LINE;
  FrameId   : 0..FRAMES - 1;
  FrameNext : 0..FRAMES;
  WordPos   : 0..WORDS - 1;
  RingSlot  : 0..RING - 1;

  WordKind  : enum { DATA, FLUSH };
  Ending    : enum { OPEN, COMPLETE, FLUSHED };
  LeafKind  : enum { VOTE, MARKER };

  BcastWord : record
    kind  : WordKind;
    frame : FrameId;            -- for the checks only
    line  : 0..MAX_HEIGHT - 1;  -- line in the frame
    word  : WordPos;
    valid : boolean;
    sof   : boolean;
    eol   : boolean;
    eof   : boolean;
  end;

  Cell : record
    line  : Line;
    valid : boolean;
  end;

  Pixel : record
    line  : Line;
    frame : FrameId;
  end;

  Leaf : record
    kind    : LeafKind;
    frame   : FrameId;
    flushed : boolean;
  end;

var
  -- INGEST
  src_frame    : FrameNext;
  src_line     : 0..MAX_HEIGHT - 1;
  src_word     : WordPos;
  src_flushes  : 0..MAX_FLUSHES;
  src_flushed  : array [FrameId] of boolean;
  bcast_credit : array [Engine] of 0..BCAST_DEPTH;

  -- BROADCAST FIFO AND WRITER
  fifo        : array [Engine] of array [0..BCAST_DEPTH - 1] of BcastWord;
  fifo_count  : array [Engine] of 0..BCAST_DEPTH;
  wr_line     : array [Engine] of Line;
  wr_word     : array [Engine] of WordPos;
  wr_open     : array [Engine] of boolean;
  frames_seen : array [Engine] of FrameNext;
  first       : array [Engine] of array [FrameId] of Line;
  stop        : array [Engine] of array [FrameId] of Line;   -- line after the frame
  ending      : array [Engine] of array [FrameId] of Ending;
  window      : array [Engine] of array [RingSlot] of array [WordPos] of Cell;

  -- DISPATCHER
  rd_frame    : array [Engine] of FrameNext;
  rd_line     : array [Engine] of Line;
  rd_word     : array [Engine] of WordPos;
  queue       : array [Engine] of array [Lane] of array [0..QUEUE_DEPTH - 1] of Pixel;
  queue_count : array [Engine] of array [Lane] of 0..QUEUE_DEPTH;

  -- LANES
  slot        : array [Engine] of array [Lane] of array [0..SLOTS - 1] of Pixel;
  slot_count  : array [Engine] of array [Lane] of 0..SLOTS;
  vote        : array [Engine] of array [Lane] of FrameId;  -- lane's vote register

  -- LEAF SENDER
  tx          : array [Engine] of array [0..TX_DEPTH - 1] of Leaf;
  tx_count    : array [Engine] of 0..TX_DEPTH;
  marked      : array [Engine] of FrameNext;
  leaf_credit : array [Engine] of 0..LEAF_DEPTH;

  -- TOP LEAF MERGE
  top_fifo    : array [Engine] of array [0..LEAF_DEPTH - 1] of Leaf;
  top_count   : array [Engine] of 0..LEAF_DEPTH;
  top_frame   : array [Engine] of FrameNext;
  frames_done : FrameNext;

-- HELPERS
function Written(e : Engine; n : Line; w : WordPos) : boolean;
begin
  return n < wr_line[e] | (n = wr_line[e] & w < wr_word[e]);
end;

-- Words written but not yet read by the dispatcher are pixels waiting for
-- release, so they hold their lines like pixels in flight.
function Unread(e : Engine) : boolean;
begin
  return rd_frame[e] < frames_seen[e]
       & (ending[e][rd_frame[e]] != FLUSHED | MUTATION = 7)
       & Written(e, rd_line[e], rd_word[e]);
end;

function Oldest(e : Engine) : Wide;
var oldest : Wide;
begin
  oldest := NO_LINE;
  if MUTATION != 2 & Unread(e) then
    oldest := rd_line[e];
  endif;
  for l : Lane do
    for i : 0..QUEUE_DEPTH - 1 do
      if i < queue_count[e][l] & queue[e][l][i].line < oldest then
        oldest := queue[e][l][i].line;
      endif;
    endfor;
    for i : 0..SLOTS - 1 do
      if i < slot_count[e][l] & slot[e][l][i].line < oldest then
        oldest := slot[e][l][i].line;
      endif;
    endfor;
  endfor;
  return oldest;
end;

-- Line n + REACH + 1 is written once no pixel of line n - 1 or earlier waits
-- or is in flight.
function WriteAllowed(e : Engine) : boolean;
var margin : Wide;
begin
  margin := REACH + 1;
  if MUTATION = 1 then
    margin := REACH + 2;
  endif;
  return wr_line[e] <= Oldest(e) + margin;
end;

-- A pixel of line n is released once line n + REACH is written, or once the
-- last line of its frame is written.
function Releasable(e : Engine) : boolean;
var lead : Wide;
begin
  lead := REACH;
  if MUTATION = 3 then
    lead := REACH - 1;
  endif;
  return rd_line[e] + lead < wr_line[e]
       | (ending[e][rd_frame[e]] = COMPLETE & MUTATION != 4);
end;

-- No pixel of frame N + 1 is released before frame N's marker is queued.
function FrameRuleAllows(e : Engine) : boolean;
begin
  return rd_frame[e] = 0 | marked[e] >= rd_frame[e] | MUTATION = 5;
end;

function QueuesHaveRoom(e : Engine) : boolean;
begin
  return forall l : Lane do queue_count[e][l] < QUEUE_DEPTH endforall;
end;

function MayProbe(e : Engine; p : Pixel; t : Wide) : boolean;
begin
  return t >= p.line - REACH & t <= p.line + REACH
       & t >= first[e][p.frame]
       & !(ending[e][p.frame] = COMPLETE & t >= stop[e][p.frame]);
end;

function FrameDrained(e : Engine; f : FrameId) : boolean;
begin
  return forall l : Lane do
           (forall i : 0..QUEUE_DEPTH - 1 do
              i >= queue_count[e][l] | queue[e][l][i].frame != f endforall)
         & (forall i : 0..SLOTS - 1 do
              i >= slot_count[e][l] | slot[e][l][i].frame != f endforall)
         & (isundefined(vote[e][l]) | vote[e][l] != f | MUTATION = 6)
         endforall;
end;

function AllCredits() : boolean;
begin
  return forall e : Engine do bcast_credit[e] > 0 endforall;
end;

-- Every line a released pixel may probe holds that line in every word.
function FindsLines(e : Engine; p : Pixel) : boolean;
var t : Wide;
begin
  for d : -REACH..REACH do
    t := p.line + d;
    if MayProbe(e, p, t) then
      for w : WordPos do
        if isundefined(window[e][t % RING][w].line) then
          return false;
        endif;
        if window[e][t % RING][w].line != t then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- The dispatcher moves on to the next frame at the end of a finished frame,
-- and skips what is left of a flushed one.
procedure Settle(e : Engine);
begin
  while rd_frame[e] < frames_seen[e]
      & ending[e][rd_frame[e]] != OPEN
      & ((ending[e][rd_frame[e]] = FLUSHED & MUTATION != 7)
         | rd_line[e] >= stop[e][rd_frame[e]]) do
    rd_line[e] := stop[e][rd_frame[e]];
    rd_word[e] := 0;
    rd_frame[e] := rd_frame[e] + 1;
  endwhile;
end;

procedure CheckOverwrite(e : Engine; c : Cell);
var p : Pixel;
begin
  if isundefined(c.line) then
    return;
  endif;
  if Unread(e) then
    p.line := rd_line[e];
    p.frame := rd_frame[e];
    if c.line >= p.line - REACH & c.line >= first[e][p.frame] then
      error "line overwritten while a pixel that may probe it waits for release";
    endif;
  endif;
  for l : Lane do
    for i : 0..QUEUE_DEPTH - 1 do
      if i < queue_count[e][l] & MayProbe(e, queue[e][l][i], c.line) then
        error "line overwritten while a released pixel that may probe it waits for a lane";
      endif;
    endfor;
    for i : 0..SLOTS - 1 do
      if i < slot_count[e][l] & MayProbe(e, slot[e][l][i], c.line) then
        error "line overwritten while a pixel that may probe it is in flight";
      endif;
    endfor;
  endfor;
end;

procedure PopFifo(e : Engine);
var i : Index;
begin
  i := 0;
  while i < BCAST_DEPTH - 1 do
    fifo[e][i] := fifo[e][i + 1];
    i := i + 1;
  endwhile;
  undefine fifo[e][BCAST_DEPTH - 1];
  fifo_count[e] := fifo_count[e] - 1;
  if bcast_credit[e] = BCAST_DEPTH then
    error "broadcast credit returned to a full counter";
  endif;
  bcast_credit[e] := bcast_credit[e] + 1;
end;

procedure SendWord(w : BcastWord);
begin
  for e : Engine do
    if fifo_count[e] = BCAST_DEPTH then
      error "broadcast word sent to a full FIFO";
    endif;
    fifo[e][fifo_count[e]] := w;
    fifo_count[e] := fifo_count[e] + 1;
    bcast_credit[e] := bcast_credit[e] - 1;
  endfor;
end;

procedure PushTx(e : Engine; r : Leaf);
begin
  tx[e][tx_count[e]] := r;
  tx_count[e] := tx_count[e] + 1;
end;

-- INGEST
ruleset valid : boolean; last : boolean do
  rule "ingest sends a word"
    src_frame < FRAMES
    & AllCredits()
    & (src_word = WORDS - 1 | !last)
    & (src_word < WORDS - 1 | src_line < MAX_HEIGHT - 1 | last)
  ==>
  var w : BcastWord;
  begin
    w.kind := DATA;
    w.frame := src_frame;
    w.line := src_line;
    w.word := src_word;
    w.valid := valid;
    w.sof := src_line = 0 & src_word = 0;
    w.eol := src_word = WORDS - 1;
    w.eof := w.eol & last;
    SendWord(w);

    if w.eof then
      src_frame := src_frame + 1;
      src_line := 0;
      src_word := 0;
    elsif w.eol then
      src_line := src_line + 1;
      src_word := 0;
    else
      src_word := src_word + 1;
    endif;
  endrule;
endruleset;

-- A flush at line 0 word 0 stands for a frame whose first beat was taken
-- but whose first word was never completed, so the engines see a bare flush.
rule "ingest flushes the frame"
  src_frame < FRAMES & src_flushes < MAX_FLUSHES & AllCredits()
==>
var w : BcastWord;
begin
  w.kind := FLUSH;
  w.frame := src_frame;
  SendWord(w);
  src_flushed[src_frame] := true;
  src_flushes := src_flushes + 1;
  src_frame := src_frame + 1;
  src_line := 0;
  src_word := 0;
endrule;

ruleset e : Engine do

  -- WRITER
  rule "writer takes a data word"
    fifo_count[e] > 0 & fifo[e][0].kind = DATA & WriteAllowed(e)
  ==>
  var h : BcastWord;
      f : FrameId;
      s : RingSlot;
  begin
    h := fifo[e][0];
    if h.sof then
      if wr_open[e] then
        error "first word of a frame inside a frame";
      endif;
      f := frames_seen[e];
      first[e][f] := wr_line[e];
      ending[e][f] := OPEN;
      frames_seen[e] := frames_seen[e] + 1;
      wr_open[e] := true;
    else
      if !wr_open[e] then
        error "data word outside a frame";
      endif;
      f := frames_seen[e] - 1;
    endif;
    if h.frame != f then
      error "data word of another frame";
    endif;
    if h.word != wr_word[e] then
      error "word out of place";
    endif;

    s := wr_line[e] % RING;
    CheckOverwrite(e, window[e][s][h.word]);
    window[e][s][h.word].line := wr_line[e];
    window[e][s][h.word].valid := h.valid;

    if h.eol then
      wr_line[e] := wr_line[e] + 1;
      wr_word[e] := 0;
      if h.eof then
        ending[e][f] := COMPLETE;
        stop[e][f] := wr_line[e];
        wr_open[e] := false;
      endif;
    else
      wr_word[e] := wr_word[e] + 1;
    endif;
    PopFifo(e);
    Settle(e);
  endrule;

  -- A flush in mid-line moves the counter past the partial line, so the next
  -- frame starts on a line of its own.
  rule "writer takes a flush word"
    fifo_count[e] > 0 & fifo[e][0].kind = FLUSH
  ==>
  var f : FrameId;
  begin
    if !wr_open[e] then
      f := frames_seen[e];
      first[e][f] := wr_line[e];
      frames_seen[e] := frames_seen[e] + 1;
    else
      f := frames_seen[e] - 1;
    endif;
    if fifo[e][0].frame != f then
      error "flush word of another frame";
    endif;

    if wr_word[e] > 0 then
      wr_line[e] := wr_line[e] + 1;
      wr_word[e] := 0;
    endif;
    ending[e][f] := FLUSHED;
    stop[e][f] := wr_line[e];
    wr_open[e] := false;
    PopFifo(e);
    Settle(e);
  endrule;

  -- DISPATCHER
  rule "dispatcher releases a centre word"
    rd_frame[e] < frames_seen[e]
    & (ending[e][rd_frame[e]] != FLUSHED | MUTATION = 7)
    & Written(e, rd_line[e], rd_word[e])
    & Releasable(e)
    & FrameRuleAllows(e)
    & QueuesHaveRoom(e)
  ==>
  var c : Cell;
      p : Pixel;
  begin
    c := window[e][rd_line[e] % RING][rd_word[e]];
    if isundefined(c.line) then
      error "centre word read from a slot never written";
    endif;
    if c.line != rd_line[e] then
      error "centre word read from another line";
    endif;

    if c.valid then
      p.line := rd_line[e];
      p.frame := rd_frame[e];
      for l : Lane do
        queue[e][l][queue_count[e][l]] := p;
        queue_count[e][l] := queue_count[e][l] + 1;
      endfor;
    endif;

    -- The flag is not read again, so it is dropped to keep states apart only
    -- where they differ.
    undefine window[e][rd_line[e] % RING][rd_word[e]].valid;

    if rd_word[e] = WORDS - 1 then
      rd_line[e] := rd_line[e] + 1;
      rd_word[e] := 0;
    else
      rd_word[e] := rd_word[e] + 1;
    endif;
    Settle(e);
  endrule;

  -- LANES
  ruleset l : Lane do

    rule "lane takes a pixel"
      queue_count[e][l] > 0 & slot_count[e][l] < SLOTS
    ==>
    var p : Pixel;
        i : 0..SLOTS;
        j : Index;
    begin
      p := queue[e][l][0];
      j := 0;
      while j < QUEUE_DEPTH - 1 do
        queue[e][l][j] := queue[e][l][j + 1];
        j := j + 1;
      endwhile;
      undefine queue[e][l][QUEUE_DEPTH - 1];
      queue_count[e][l] := queue_count[e][l] - 1;

      -- Slots are kept sorted, since which slot holds a pixel does not matter.
      i := slot_count[e][l];
      while i > 0
          & (slot[e][l][i - 1].frame > p.frame
             | (slot[e][l][i - 1].frame = p.frame & slot[e][l][i - 1].line > p.line)) do
        slot[e][l][i] := slot[e][l][i - 1];
        i := i - 1;
      endwhile;
      slot[e][l][i] := p;
      slot_count[e][l] := slot_count[e][l] + 1;
    endrule;

    ruleset s : 0..SLOTS - 1; votes : boolean do
      rule "lane finishes a pixel"
        s < slot_count[e][l] & (!votes | isundefined(vote[e][l]))
      ==>
      var j : Index;
      begin
        if votes then
          vote[e][l] := slot[e][l][s].frame;
        endif;
        j := s;
        while j < SLOTS - 1 do
          slot[e][l][j] := slot[e][l][j + 1];
          j := j + 1;
        endwhile;
        undefine slot[e][l][SLOTS - 1];
        slot_count[e][l] := slot_count[e][l] - 1;
      endrule;
    endruleset;

    rule "sender takes a lane's vote"
      !isundefined(vote[e][l]) & tx_count[e] < TX_DEPTH
    ==>
    var r : Leaf;
    begin
      r.kind := VOTE;
      r.frame := vote[e][l];
      PushTx(e, r);
      undefine vote[e][l];
    endrule;

  endruleset;

  -- LEAF SENDER
  rule "sender queues the end-of-frame marker"
    marked[e] < frames_seen[e]
    & ending[e][marked[e]] != OPEN
    & rd_frame[e] > marked[e]
    & FrameDrained(e, marked[e])
    & tx_count[e] < TX_DEPTH
  ==>
  var r : Leaf;
      f : FrameId;
  begin
    f := marked[e];
    r.kind := MARKER;
    r.frame := f;
    r.flushed := ending[e][f] = FLUSHED;
    PushTx(e, r);
    marked[e] := marked[e] + 1;
    undefine first[e][f];
    undefine stop[e][f];
    undefine ending[e][f];
  endrule;

  rule "sender sends a leaf record"
    tx_count[e] > 0 & leaf_credit[e] > 0
  ==>
  var j : Index;
  begin
    if top_count[e] = LEAF_DEPTH then
      error "leaf record sent to a full FIFO";
    endif;
    top_fifo[e][top_count[e]] := tx[e][0];
    top_count[e] := top_count[e] + 1;
    leaf_credit[e] := leaf_credit[e] - 1;
    j := 0;
    while j < TX_DEPTH - 1 do
      tx[e][j] := tx[e][j + 1];
      j := j + 1;
    endwhile;
    undefine tx[e][TX_DEPTH - 1];
    tx_count[e] := tx_count[e] - 1;
  endrule;

  -- TOP LEAF MERGE
  rule "top takes a vote"
    top_count[e] > 0 & top_fifo[e][0].kind = VOTE
  ==>
  var j : Index;
  begin
    if top_fifo[e][0].frame < top_frame[e] then
      error "vote arrived after its frame's marker";
    endif;
    if top_fifo[e][0].frame > top_frame[e] then
      error "vote arrived before the marker of the frame before it";
    endif;
    j := 0;
    while j < LEAF_DEPTH - 1 do
      top_fifo[e][j] := top_fifo[e][j + 1];
      j := j + 1;
    endwhile;
    undefine top_fifo[e][LEAF_DEPTH - 1];
    top_count[e] := top_count[e] - 1;
    if leaf_credit[e] = LEAF_DEPTH then
      error "leaf credit returned to a full counter";
    endif;
    leaf_credit[e] := leaf_credit[e] + 1;
  endrule;

endruleset;

-- An engine's marker holds its FIFO until every engine has delivered its own.
rule "top closes the frame"
  forall e : Engine do top_count[e] > 0 & top_fifo[e][0].kind = MARKER endforall
==>
var j : Index;
begin
  for e : Engine do
    if top_fifo[e][0].frame != top_frame[e] then
      error "marker of another frame";
    endif;
    if top_fifo[e][0].flushed != src_flushed[top_fifo[e][0].frame] then
      error "marker flush bit differs from the ingest";
    endif;
    j := 0;
    while j < LEAF_DEPTH - 1 do
      top_fifo[e][j] := top_fifo[e][j + 1];
      j := j + 1;
    endwhile;
    undefine top_fifo[e][LEAF_DEPTH - 1];
    top_count[e] := top_count[e] - 1;
    leaf_credit[e] := leaf_credit[e] + 1;
    top_frame[e] := top_frame[e] + 1;
  endfor;
  frames_done := frames_done + 1;
endrule;

-- Keeps the finished run from counting as a deadlock.
rule "idle after the last frame"
  frames_done = FRAMES
==>
begin
endrule;

-- RESET
startstate "reset"
begin
  src_frame := 0;
  src_line := 0;
  src_word := 0;
  src_flushes := 0;
  for f : FrameId do
    src_flushed[f] := false;
  endfor;
  frames_done := 0;
  for e : Engine do
    bcast_credit[e] := BCAST_DEPTH;
    fifo_count[e] := 0;
    wr_line[e] := 0;
    wr_word[e] := 0;
    wr_open[e] := false;
    frames_seen[e] := 0;
    rd_frame[e] := 0;
    rd_line[e] := 0;
    rd_word[e] := 0;
    for l : Lane do
      queue_count[e][l] := 0;
      slot_count[e][l] := 0;
    endfor;
    tx_count[e] := 0;
    marked[e] := 0;
    leaf_credit[e] := LEAF_DEPTH;
    top_count[e] := 0;
    top_frame[e] := 0;
  endfor;
endstartstate;

-- PROPERTIES
invariant "released pixels find their lines"
  forall e : Engine do
    forall l : Lane do
      (forall i : 0..QUEUE_DEPTH - 1 do
         i >= queue_count[e][l] | FindsLines(e, queue[e][l][i]) endforall)
    & (forall i : 0..SLOTS - 1 do
         i >= slot_count[e][l] | FindsLines(e, slot[e][l][i]) endforall)
    endforall
  endforall;

invariant "credits match free FIFO slots"
  forall e : Engine do
    bcast_credit[e] + fifo_count[e] = BCAST_DEPTH
  & leaf_credit[e] + top_count[e] = LEAF_DEPTH
  endforall;

invariant "engines idle once every frame is done"
  frames_done = FRAMES ->
  forall e : Engine do
    fifo_count[e] = 0 & tx_count[e] = 0 & top_count[e] = 0
  & marked[e] = FRAMES & rd_frame[e] = FRAMES
  & forall l : Lane do
      queue_count[e][l] = 0 & slot_count[e][l] = 0 & isundefined(vote[e][l])
    endforall
  endforall;

liveness "every frame finishes" frames_done = FRAMES;

-- COVERAGE
cover "a line is written next to the oldest line still probed"
  exists e : Engine do exists l : Lane do exists i : 0..SLOTS - 1 do
    i < slot_count[e][l]
    & slot[e][l][i].line - REACH >= first[e][slot[e][l][i].frame]
    & wr_line[e] = slot[e][l][i].line + REACH + 2
  endexists endexists endexists;

cover "a pixel is released by the last-line rule"
  exists e : Engine do exists l : Lane do exists i : 0..SLOTS - 1 do
    i < slot_count[e][l] & slot[e][l][i].line + REACH >= wr_line[e]
  endexists endexists endexists;

cover "the next frame is written while the last one is classified"
  exists e : Engine do exists l : Lane do exists i : 0..SLOTS - 1 do
    i < slot_count[e][l]
    & ending[e][slot[e][l][i].frame] = COMPLETE
    & wr_line[e] > stop[e][slot[e][l][i].frame]
  endexists endexists endexists;

cover "a pixel of a flushed frame is finished after the flush"
  exists e : Engine do exists l : Lane do exists i : 0..SLOTS - 1 do
    i < slot_count[e][l] & ending[e][slot[e][l][i].frame] = FLUSHED
  endexists endexists endexists;

cover "a lane holds pixels of two lines"
  exists e : Engine do exists l : Lane do
    slot_count[e][l] = 2 & slot[e][l][0].line != slot[e][l][1].line
  endexists endexists
  | SLOTS < 2;

cover "one engine's marker waits for another engine"
  ENGINES = 1
  | exists e : Engine do exists f : Engine do
      top_count[e] > 0 & top_fifo[e][0].kind = MARKER
      & top_frame[f] = top_fifo[e][0].frame & marked[f] = top_frame[f]
    endexists endexists;

cover "every frame done after a flush"
  frames_done = FRAMES & exists f : FrameId do src_flushed[f] endexists;
