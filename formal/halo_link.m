const
  DEPTH: 2;            -- receive FIFO words, smallest size at which credits and words cross
  FACE_DATA_MAX: 2;    -- data words a face at most
  BLOCKS: 8;           -- block numbers modulo this, over twice RESETS, the widest gap compared
  WIRE: 4;             -- items in flight one way, the sender waits when full
  RESETS: 3;           -- resets over both sides in one run

  -- Rule breaks that the make target expects the checker to reject
  --   1 release while an answer to an init from before the reset can arrive
  --   2 no credit returned for a dropped word
  --   3 no drop up to a face start after own reset
  --   4 an acknowledge grants again after a grant
  --   5 credits returned ahead of the acknowledge
  --   6 a received init keeps the transmit credits
  --   7 a received init keeps the receive FIFO
  --   8 an acknowledge carries the face start before its last one
  --   9 an acknowledge carries the next face start
  VARIANT: 0;

type
  side_id: 0 .. 1;
  depth_t: 0 .. DEPTH;
  block_t: 0 .. BLOCKS - 1;
  index_t: 0 .. FACE_DATA_MAX + 1;
  wire_count_t: 0 .. WIRE;

  kind_t: enum { CREDIT, FACE_START, FACE_DATA, FACE_END, LINK_INIT, LINK_ACK };

  -- A word carries its block number and its index within the face, so the
  -- consumer can tell a complete face from a spliced or shortened one.
  item_t: record
    kind: kind_t;
    block: block_t;
    index: index_t;
    has_block: boolean;      -- acknowledge: block is the last face start sent
  end;

  wire_t: record
    count: wire_count_t;
    slot: array [0 .. WIRE - 1] of item_t;
  end;

  side_t: record
    -- link state
    in_reset: boolean;
    up: boolean;             -- init or acknowledge seen since own reset
    granted: boolean;        -- full depth returned since own reset
    send_init: boolean;
    send_ack: boolean;
    drop_to_start: boolean;  -- drop received words up to the next face start
    credits: depth_t;        -- transmit credits
    pending: depth_t;        -- credits still to return
    -- receive FIFO
    fifo_count: depth_t;
    fifo: array [0 .. DEPTH - 1] of item_t;
    -- face sender
    send_block: block_t;
    send_index: index_t;     -- words of the current face sent so far
    started: boolean;        -- face start sent since own reset
    sent_word: boolean;      -- a credited word left since the last quiet point
    -- lost-face bound
    bound_set: boolean;
    bound: block_t;          -- awaited faces at or older than this are lost
    -- face consumer
    face_open: boolean;
    open_block: block_t;
    open_index: index_t;
    -- record of lost face starts, for the checks only
    tracking: boolean;       -- own reset alone so far
    lost_set: boolean;
    lost: block_t;           -- newest face start lost since own reset
  end;

var
  side: array [side_id] of side_t;
  wire: array [side_id] of wire_t;   -- wire[s] runs from side s to the other side
  resets_left: 0 .. RESETS;

-- HELPERS

function other(s: side_id): side_id;
begin
  return 1 - s;
end;

function is_face_word(kind: kind_t): boolean;
begin
  return kind = FACE_START | kind = FACE_DATA | kind = FACE_END;
end;

function count_kind(var w: wire_t; face_words: boolean; kind: kind_t): wire_count_t;
var
  n: wire_count_t;
begin
  n := 0;
  for i: 0 .. WIRE - 1 do
    if i < w.count then
      if (face_words & is_face_word(w.slot[i].kind)) | (!face_words & w.slot[i].kind = kind) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function wire_has(var w: wire_t; kind: kind_t): boolean;
begin
  return count_kind(w, false, kind) > 0;
end;

-- Block numbers compare as a signed difference, as the receiver compares
-- them modulo 2^16.
function newer(block: block_t; reference: block_t): boolean;
var
  difference: block_t;
begin
  difference := (block + BLOCKS - reference) % BLOCKS;
  return difference > 0 & difference < BLOCKS / 2;
end;

function last_start(var me: side_t): block_t;
begin
  if me.send_index != 0 then
    return me.send_block;
  else
    return (me.send_block + BLOCKS - 1) % BLOCKS;
  end;
end;

function next_start(var me: side_t): block_t;
begin
  if me.send_index != 0 then
    return (me.send_block + 1) % BLOCKS;
  else
    return me.send_block;
  end;
end;

procedure wire_put(var w: wire_t; kind: kind_t; block: block_t; index: index_t);
begin
  w.slot[w.count].kind := kind;
  w.slot[w.count].block := block;
  w.slot[w.count].index := index;
  w.count := w.count + 1;
end;

procedure wire_put_ack(var w: wire_t; var me: side_t);
begin
  w.slot[w.count].kind := LINK_ACK;
  w.slot[w.count].has_block := me.started;
  if me.started then
    if VARIANT = 8 then
      w.slot[w.count].block := (last_start(me) + BLOCKS - 1) % BLOCKS;
    elsif VARIANT = 9 then
      w.slot[w.count].block := next_start(me);
    else
      w.slot[w.count].block := last_start(me);
    end;
  end;
  w.count := w.count + 1;
end;

procedure wire_take(var w: wire_t);
begin
  for i: 0 .. WIRE - 2 do
    if i + 1 < w.count then
      w.slot[i] := w.slot[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.slot[w.count];
end;

procedure wire_keep(var w: wire_t; keep: wire_count_t);
begin
  for i: 0 .. WIRE - 1 do
    if i >= keep then
      undefine w.slot[i];
    end;
  end;
  w.count := keep;
end;

procedure fifo_push(var me: side_t; word: item_t);
begin
  assert !me.in_reset "word accepted in reset";
  assert me.fifo_count < DEPTH "receive FIFO overflow";
  me.fifo[me.fifo_count] := word;
  me.fifo_count := me.fifo_count + 1;
end;

procedure fifo_pop(var me: side_t);
begin
  for i: 0 .. DEPTH - 2 do
    if i + 1 < me.fifo_count then
      me.fifo[i] := me.fifo[i + 1];
    end;
  end;
  me.fifo_count := me.fifo_count - 1;
  undefine me.fifo[me.fifo_count];
end;

procedure fifo_flush(var me: side_t);
begin
  me.fifo_count := 0;
  undefine me.fifo;
end;

procedure give_back(var me: side_t);
begin
  assert me.pending < DEPTH "more credits owed than the FIFO holds";
  me.pending := me.pending + 1;
end;

-- While tracking, words are lost in the order they were sent, so the last
-- face start lost is the newest.
procedure note_lost(var me: side_t; word: item_t);
begin
  if me.tracking & word.kind = FACE_START then
    me.lost_set := true;
    me.lost := word.block;
  end;
end;

procedure note_fifo_lost(var me: side_t);
begin
  for i: 0 .. DEPTH - 1 do
    if i < me.fifo_count then
      note_lost(me, me.fifo[i]);
    end;
  end;
end;

procedure note_wire_lost(var me: side_t; var w: wire_t);
begin
  for i: 0 .. WIRE - 1 do
    if i < w.count then
      note_lost(me, w.slot[i]);
    end;
  end;
end;

procedure stop_tracking(var me: side_t);
begin
  me.tracking := false;
  me.lost_set := false;
  undefine me.lost;
end;

procedure shift_block(var block: block_t; offset: block_t);
begin
  block := (block + BLOCKS - offset) % BLOCKS;
end;

-- Numbers from one sender are kept relative to its send_block, so states
-- that differ only by an offset are one state. Only differences are compared.
procedure rebase(s: side_id);
var
  offset: block_t;
begin
  offset := side[s].send_block;
  side[s].send_block := 0;
  for i: 0 .. WIRE - 1 do
    if i < wire[s].count then
      if is_face_word(wire[s].slot[i].kind) | (wire[s].slot[i].kind = LINK_ACK & wire[s].slot[i].has_block) then
        shift_block(wire[s].slot[i].block, offset);
      end;
    end;
  end;
  alias receiver: side[other(s)] do
    for i: 0 .. DEPTH - 1 do
      if i < receiver.fifo_count then
        shift_block(receiver.fifo[i].block, offset);
      end;
    end;
    if receiver.face_open then
      shift_block(receiver.open_block, offset);
    end;
    if receiver.bound_set then
      shift_block(receiver.bound, offset);
    end;
    if receiver.lost_set then
      shift_block(receiver.lost, offset);
    end;
  end;
end;

procedure close_face(var me: side_t);
begin
  me.face_open := false;
  undefine me.open_block;
  undefine me.open_index;
end;

-- Reset values. The sender starts a new face on the next block number, as
-- the chip sends a cut block again from its header.
procedure reset_side(var me: side_t);
begin
  me.up := false;
  me.granted := false;
  me.send_init := true;
  me.send_ack := false;
  me.drop_to_start := (VARIANT != 3);
  me.credits := 0;
  me.pending := 0;
  fifo_flush(me);
  if me.send_index != 0 then
    me.send_block := (me.send_block + 1) % BLOCKS;
  end;
  me.send_index := 0;
  me.started := false;
  me.bound_set := false;
  undefine me.bound;
  close_face(me);
end;

-- START

startstate "both sides leave reset"
begin
  for s: side_id do
    side[s].in_reset := false;
    side[s].send_block := 0;
    side[s].send_index := 0;
    side[s].sent_word := false;
    reset_side(side[s]);
    stop_tracking(side[s]);
    wire[s].count := 0;
    undefine wire[s].slot;
  end;
  resets_left := RESETS;
end;

ruleset s: side_id do

  -- RESET
  -- Words in flight toward a side that enters reset arrive while it lasts and
  -- are lost. The word in the side's own output register is lost too; any
  -- tail of its outgoing wire may be cut, which covers that and more.
  -- A side tracks the face starts it loses from its reset up to the
  -- acknowledge, unless the neighbor resets meanwhile or its last init is
  -- still to arrive. Words sent before the neighbor's own reset can wait in
  -- the FIFO until that init empties it.

  ruleset keep: wire_count_t do
    rule "reset"
      resets_left > 0 & !side[s].in_reset & keep <= wire[s].count
    ==>
    begin
      cover "reset while the neighbor is in reset" side[other(s)].in_reset;
      cover "reset while a face is open" side[other(s)].face_open;
      resets_left := resets_left - 1;
      alias me: side[s]; neighbor: side[other(s)] do
        stop_tracking(neighbor);
        stop_tracking(me);
        me.tracking := !neighbor.in_reset & !neighbor.send_init & !wire_has(wire[other(s)], LINK_INIT);
        note_fifo_lost(me);
        note_wire_lost(me, wire[other(s)]);
        me.in_reset := true;
        reset_side(me);
      end;
      wire_keep(wire[s], keep);
      wire_keep(wire[other(s)], 0);
      rebase(s);
    end;
  end;

  -- A reset lasts longer than a word takes to cross and the neighbor takes
  -- to answer it, so every word sent before the reset has arrived and an
  -- acknowledge that answers an init from before the reset is lost in it.
  rule "release"
    side[s].in_reset
    & (VARIANT = 1
       | (wire[s].count = 0 & wire[other(s)].count = 0 & !side[other(s)].send_ack))
  ==>
  begin
    side[s].in_reset := false;
  end;

  rule "drop word in reset"
    side[s].in_reset & wire[other(s)].count > 0
  ==>
  begin
    note_lost(side[s], wire[other(s)].slot[0]);
    wire_take(wire[other(s)]);
  end;

  -- SEND

  rule "send init"
    !side[s].in_reset & side[s].send_init & wire[s].count < WIRE
  ==>
  begin
    wire_put(wire[s], LINK_INIT, 0, 0);
    side[s].send_init := false;
  end;

  rule "send acknowledge"
    !side[s].in_reset & !side[s].send_init & side[s].send_ack & wire[s].count < WIRE
  ==>
  begin
    wire_put_ack(wire[s], side[s]);
    side[s].send_ack := false;
  end;

  ruleset last: boolean do
    rule "send face word"
      !side[s].in_reset & !side[s].send_init & !side[s].send_ack & side[s].credits > 0
      & wire[s].count < WIRE
      & (side[s].send_index = 0 -> !last)
      & (side[s].send_index = FACE_DATA_MAX + 1 -> last)
    ==>
    var
      kind: kind_t;
    begin
      alias me: side[s] do
        if me.send_index = 0 then
          kind := FACE_START;
        elsif last then
          kind := FACE_END;
        else
          kind := FACE_DATA;
        end;
        wire_put(wire[s], kind, me.send_block, me.send_index);
        me.credits := me.credits - 1;
        me.sent_word := true;
        if kind = FACE_START then
          me.started := true;
        end;
        if kind = FACE_END then
          me.send_block := (me.send_block + 1) % BLOCKS;
          me.send_index := 0;
        else
          me.send_index := me.send_index + 1;
        end;
      end;
      rebase(s);
    end;
  end;

  rule "return credit"
    !side[s].in_reset & side[s].pending > 0 & wire[s].count < WIRE
    & (VARIANT = 5 | (!side[s].send_init & !side[s].send_ack))
  ==>
  begin
    wire_put(wire[s], CREDIT, 0, 0);
    side[s].pending := side[s].pending - 1;
  end;

  -- RECEIVE

  rule "receive"
    !side[s].in_reset & wire[other(s)].count > 0
  ==>
  var
    word: item_t;
  begin
    word := wire[other(s)].slot[0];
    wire_take(wire[other(s)]);
    alias me: side[s] do
      switch word.kind
      case CREDIT:
        if me.up then
          assert me.credits < DEPTH "transmit credits above the FIFO depth";
          me.credits := me.credits + 1;
        end;

      case LINK_INIT:
        cover "init empties a FIFO that holds words" me.fifo_count > 0;
        cover "init cuts an open face" me.face_open;
        cover "init while a bound is held" me.bound_set;
        if VARIANT != 7 then
          note_fifo_lost(me);
          fifo_flush(me);
        end;
        if VARIANT != 6 then
          me.credits := 0;
        end;
        me.send_ack := true;
        me.pending := DEPTH;
        me.granted := true;
        me.up := true;
        me.drop_to_start := true;
        close_face(me);

      case LINK_ACK:
        assert !me.send_init "acknowledge before own init has left";
        cover "acknowledge after the grant" me.granted;
        me.up := true;
        if !me.granted | VARIANT = 4 then
          me.pending := DEPTH;
          me.granted := true;
        end;

        -- lost face starts covered by the bound
        if me.tracking then
          cover "acknowledge after a lost face start" me.lost_set;
          assert !me.lost_set | (word.has_block & !newer(me.lost, word.block)) "face start lost before the acknowledge newer than its bound";
        end;
        stop_tracking(me);

        if word.has_block then
          me.bound_set := true;
          me.bound := word.block;
        end;

      else
        if !me.up then
          note_lost(me, word);
        elsif me.drop_to_start & word.kind != FACE_START then
          cover "tail of a cut face dropped" true;
          if VARIANT != 2 then
            give_back(me);
          end;
        else
          if word.kind = FACE_START & me.bound_set then
            cover "face start kept after a bound" true;
            if newer(word.block, me.bound) then
              me.bound_set := false;
              undefine me.bound;
            end;
          end;
          me.drop_to_start := false;
          fifo_push(me, word);
        end;
      end;
    end;
  end;

  -- CONSUME
  -- The face store takes words in any rhythm and checks that each face it
  -- completes is one whole face of the sender, in order.

  rule "pop"
    !side[s].in_reset & side[s].fifo_count > 0
  ==>
  var
    word: item_t;
  begin
    alias me: side[s] do
      word := me.fifo[0];
      fifo_pop(me);
      give_back(me);
      switch word.kind
      case FACE_START:
        assert !me.face_open "face start inside an open face";
        assert word.index = 0 "face start out of place";
        me.face_open := true;
        me.open_block := word.block;
        me.open_index := 1;
      case FACE_DATA:
        assert me.face_open "data word outside a face";
        assert word.block = me.open_block & word.index = me.open_index "data word of another face or out of order";
        me.open_index := me.open_index + 1;
      case FACE_END:
        assert me.face_open "face end outside a face";
        assert word.block = me.open_block & word.index = me.open_index "face end of another face or after a gap";
        cover "face with two data words completed" word.index = FACE_DATA_MAX + 1;
        close_face(me);
      else
        error "link word stored in the receive FIFO";
      end;
    end;
  end;

end;

-- QUIET POINT
-- From here on no side resets, and both sides must be able to send again.
-- The liveness property below is then a check for deadlock without resets.

rule "stop resets"
  resets_left > 0 | side[0].sent_word | side[1].sent_word
==>
begin
  resets_left := 0;
  side[0].sent_word := false;
  side[1].sent_word := false;
end;

liveness "both sides can send again after the last reset"
  resets_left = 0 & side[0].sent_word & side[1].sent_word;

-- PROPERTIES

function settled(): boolean;
begin
  return forall s: side_id do
           !side[s].in_reset & side[s].up & !side[s].send_init & !side[s].send_ack
           & !wire_has(wire[s], LINK_INIT) & !wire_has(wire[s], LINK_ACK)
         end;
end;

function first_start(var sender: side_t; var w: wire_t): block_t;
begin
  for i: 0 .. WIRE - 1 do
    if i < w.count then
      if w.slot[i].kind = FACE_START then
        return w.slot[i].block;
      end;
    end;
  end;
  return next_start(sender);
end;

cover "settled with words in flight both ways"
  settled() & count_kind(wire[0], true, CREDIT) > 0 & count_kind(wire[1], true, CREDIT) > 0;

-- Every slot of a receive FIFO is owned exactly once: by the sender as a
-- credit, as a word on the wire, as a stored word, as a credit to return or
-- as a credit on the wire back.
ruleset s: side_id do
  invariant "credits conserved"
    settled() ->
      side[s].credits + count_kind(wire[s], true, CREDIT) + side[other(s)].fifo_count
      + side[other(s)].pending + count_kind(wire[other(s)], false, CREDIT) = DEPTH;

  invariant "nothing held in reset"
    side[s].in_reset -> (side[s].fifo_count = 0 & side[s].pending = 0 & side[s].credits = 0 & !side[s].up);

  invariant "no credit owed beyond the FIFO"
    side[s].fifo_count + side[s].pending <= DEPTH;

  -- Face starts come in increasing order, so only the first to come is held
  -- against the bound, which ends when that one is kept. The bound's effect
  -- on the blocks that await faces is left out with block matching. A
  -- sender's numbers run on across its own reset, so a bound kept too long
  -- is not seen here.
  invariant "bound older than the next face start to come"
    side[s].bound_set -> newer(first_start(side[other(s)], wire[other(s)]), side[s].bound);
end;
