-- Lichen top transmit scheduler and retransmit ring, cycle by cycle

-- One rule is one core cycle of the segmenter, the scheduler tables and the read
-- crossbar. Every table is read at the start of the cycle and written at its end.
-- The far die, the link and the partitions are rules between cycles, so they can
-- be as fast or as slow as they like.

-- The rotating crossbar reads one bank pair of a cell per cycle, so with two
-- channels a cell takes two cycles, one cycle after the send decision registers
-- the address. The decision for the next cell may be taken in the last read cycle.

const
  CHANNELS: 2;
  SEQ_MOD: 8;
  WINDOW: 4;
  INDEX_MOD: 8;
  TIMEOUT: 2;
  CREDIT_LIMIT: 2;
  CELL_SLOTS: 1;

type
  index_t: 0..INDEX_MOD - 1;
  seq_t: 0..SEQ_MOD - 1;
  slot_t: 0..WINDOW - 1;
  channel_t: 0..CHANNELS - 1;
  timer_t: 0..TIMEOUT;
  credit_t: 0..CREDIT_LIMIT;
  cell_slot_t: 0..CELL_SLOTS;
  beat_t: enum { IDLE, PAIR_0, PAIR_1 };

var
  -- segmenter and credits
  next_index: index_t;
  outstanding: credit_t;

  -- retransmit ring, the unacknowledged cell each slot holds
  owner: array [slot_t] of index_t;

  -- scheduler tables
  next_send: array [channel_t] of index_t;
  sent_end: array [channel_t] of index_t;
  oldest: array [channel_t] of index_t;
  timer: array [channel_t] of timer_t;
  cell_slots: array [channel_t] of cell_slot_t;

  -- read crossbar
  beat: array [channel_t] of beat_t;
  read_index: array [channel_t] of index_t;

  -- replays, cycles since the last one
  since_replay: array [channel_t] of timer_t;

  -- far die and partitions
  handed_end: array [channel_t] of index_t;
  far_expected: array [channel_t] of index_t;
  far_deliver: index_t;
  far_delivered: credit_t;

-- modular helpers

function seq(index: index_t): seq_t;
begin
  return index % SEQ_MOD;
end;

function distance(first: index_t; second: index_t): seq_t;
begin
  return (seq(second) + SEQ_MOD - seq(first)) % SEQ_MOD;
end;

function step(index: index_t; count: 0..INDEX_MOD): index_t;
begin
  return (index + count) % INDEX_MOD;
end;

-- An acknowledgement can free a cell that its channel has just started to read
-- for a replay, so the cell being read holds its slot until the read ends.
function window_open(): boolean;
var behind: seq_t;
begin
  for c: channel_t do
    behind := distance(oldest[c], next_index);
    if behind >= WINDOW & behind < SEQ_MOD - (CHANNELS - 1) then
      return false;
    end;
    if beat[c] != IDLE & distance(read_index[c], next_index) >= WINDOW then
      return false;
    end;
  end;
  return true;
end;

function numbered(index: index_t): boolean;
var behind: seq_t;
begin
  behind := distance(index, next_index);
  return behind >= 1 & behind <= WINDOW;
end;

function in_flight(c: channel_t): boolean;
begin
  return oldest[c] != sent_end[c];
end;

-- start

startstate
begin
  next_index := 0;
  outstanding := 0;
  for i: slot_t do
    undefine owner[i];
  end;
  for c: channel_t do
    next_send[c] := c;
    sent_end[c] := c;
    oldest[c] := c;
    timer[c] := 0;
    cell_slots[c] := CELL_SLOTS;
    beat[c] := IDLE;
    undefine read_index[c];
    since_replay[c] := TIMEOUT;
    handed_end[c] := c;
    far_expected[c] := c;
  end;
  far_deliver := 0;
  far_delivered := 0;
end;

-- one core cycle

ruleset offer: boolean; ack_0: boolean; ack_1: boolean do
  rule "core cycle"
    true
  ==>
  var write_slot: slot_t;
  var writing: boolean;
  var ack_valid: boolean;
  var ack: seq_t;
  var advance: seq_t;
  var span: seq_t;
  var new_oldest: array [channel_t] of index_t;
  var replay: boolean;
  var restart: boolean;
  var index: index_t;
  var slot: slot_t;
  begin

    -- segmenter
    writing := offer & window_open() & outstanding < CREDIT_LIMIT;
    if writing then
      write_slot := seq(next_index) % WINDOW;
      assert isundefined(owner[write_slot]) "retransmit slot reused while unacknowledged";
    end;

    for c: channel_t do

      -- acknowledgement from the partition
      ack_valid := (c = 0 & ack_0) | (c = 1 & ack_1);
      ack := seq(far_expected[c]);
      advance := (ack + SEQ_MOD - seq(oldest[c])) % SEQ_MOD;
      span := distance(oldest[c], sent_end[c]);
      new_oldest[c] := oldest[c];
      if ack_valid & advance != 0 then
        assert advance <= span "acknowledgement beyond the cells sent";
        new_oldest[c] := step(oldest[c], advance);
      end;

      -- read crossbar, one bank pair a cycle
      if beat[c] != IDLE then
        slot := seq(read_index[c]) % WINDOW;
        assert isundefined(owner[slot]) | owner[slot] = read_index[c]
          "slot read while it holds another cell";
        assert !(writing & write_slot = slot) "slot read in the cycle it is written";
        if beat[c] = PAIR_0 then
          beat[c] := PAIR_1;
        else
          beat[c] := IDLE;
          if read_index[c] = handed_end[c] then
            handed_end[c] := step(handed_end[c], CHANNELS);
          end;
        end;
      end;

      -- replay timer
      replay := timer[c] = TIMEOUT & in_flight(c);
      restart := replay | new_oldest[c] != oldest[c];
      if replay then
        assert since_replay[c] = TIMEOUT "second replay within one timeout";
        since_replay[c] := 0;
        next_send[c] := oldest[c];
      elsif beat[c] = IDLE & cell_slots[c] > 0 & numbered(next_send[c]) then

        -- send decision, address registered for the next cycle
        if !in_flight(c) then
          restart := true;
        end;
        read_index[c] := next_send[c];
        beat[c] := PAIR_0;
        if next_send[c] = sent_end[c] then
          sent_end[c] := step(sent_end[c], CHANNELS);
        end;
        next_send[c] := step(next_send[c], CHANNELS);
        cell_slots[c] := cell_slots[c] - 1;
      end;

      if restart then
        timer[c] := 0;
      elsif in_flight(c) & timer[c] < TIMEOUT then
        timer[c] := timer[c] + 1;
      end;
      if since_replay[c] < TIMEOUT & !replay then
        since_replay[c] := since_replay[c] + 1;
      end;

      -- acknowledged slots freed at the end of the cycle
      if new_oldest[c] != oldest[c] then
        if distance(oldest[c], next_send[c]) < distance(oldest[c], new_oldest[c]) then
          next_send[c] := new_oldest[c];
        end;
        index := oldest[c];
        while index != new_oldest[c] do
          undefine owner[seq(index) % WINDOW];
          index := step(index, CHANNELS);
        end;
        oldest[c] := new_oldest[c];
      end;
    end;

    -- cell and descriptor written
    if writing then
      owner[write_slot] := next_index;
      next_index := step(next_index, 1);
      outstanding := outstanding + 1;
    end;
  end;
endruleset;

-- far die and partitions, between cycles

ruleset c: channel_t do

  -- the partition sends a cell and frees its slot
  rule "cell slot freed"
    cell_slots[c] < CELL_SLOTS
  ==>
  begin
    cell_slots[c] := cell_slots[c] + 1;
  end;

  -- far receiver accepts the next cell of the channel
  rule "far accept"
    far_expected[c] != handed_end[c] & distance(far_deliver, far_expected[c]) < WINDOW
  ==>
  begin
    far_expected[c] := step(far_expected[c], CHANNELS);
  end;

endruleset;

-- far die delivers in sequence order
rule "far deliver"
  far_expected[far_deliver % CHANNELS] != far_deliver
==>
begin
  far_deliver := step(far_deliver, 1);
  far_delivered := far_delivered + 1;
end;

-- credits come back in a control block
rule "credit return"
  far_delivered > 0
==>
begin
  outstanding := outstanding - far_delivered;
  far_delivered := 0;
end;

-- checks

liveness "ring drains"
  far_deliver = next_index
  & outstanding = 0
  & far_delivered = 0
  & (forall c: channel_t do oldest[c] = sent_end[c] & beat[c] = IDLE endforall);

cover "window full" !window_open() & exists c: channel_t do beat[c] = IDLE endexists;
cover "replay of a cell being acknowledged" exists c: channel_t do beat[c] != IDLE & distance(oldest[c], read_index[c]) >= WINDOW endexists;
