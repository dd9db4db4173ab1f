-- Lichen link protocol, message level, cells flowing one way

-- Only die A sends cells here. Die B's control blocks carry the acknowledgements
-- and credits for A's cells, and B's own cells would use the other direction's
-- tables, which share nothing with these but the control block that carries both.
-- A control block may therefore arrive at any time, which covers every mix of
-- B's cells and idles.

-- A control block is taken at A in the step that B builds it, and a lost one is
-- a step that does not happen, so any stretch of the return path can be lost
-- while B goes on accepting and delivering. Acknowledgements are cumulative and
-- arrive in order on their channel, so their delay adds nothing. With
-- HOLD_CONTROL one control block can be held on its channel while the other
-- channel's blocks pass, so that a credit report can reach A after a newer one
-- of its class. Its acknowledgement is dropped, which is the same as a lost one.

-- A control block's credit report is one slot of B's rotation. The slot says
-- which class's count B put in it, and A maps the slot back to a class.

-- Every counter is kept as a cell index modulo twice the sequence range. The
-- protocol logic sees only the sequence number (index mod SEQ_MOD), and the
-- extra bit lets the checks see which wrap a cell belongs to.

const
  CHANNELS: 2;
  SEQ_MOD: 8;
  WINDOW: 4;
  INDEX_MOD: 16;
  CLASSES: 2;
  CREDIT_MOD: 8;
  LIMIT_0: 1;
  LIMIT_1: 4;

  -- a credit report is taken 1 to CREDIT_MOD / 2 - 1 ahead, or 1 to outstanding ahead
  RULE_HALF_RANGE: 0;
  RULE_OUTSTANDING: 1;
  CREDIT_RULE: RULE_OUTSTANDING;

  -- Slot s carries class s, or channel c carries class 2c in its even slots and
  -- class 2c + 1 in its odd ones, which stand for the design's classes c and c + 4.
  -- Two slots are one per class when they rotate, and even and odd when paired.
  SLOTS_ROTATE: 0;
  SLOTS_PAIRED: 1;
  REPORT_SLOTS: SLOTS_PAIRED;
  SLOTS: 2;

  -- class k takes the reports of its slots from every channel, or from its report
  -- channel only, or every report of its report channel whatever the slot
  SOURCE_ANY_CHANNEL: 0;
  SOURCE_ONE_CHANNEL: 1;
  SOURCE_ANY_SLOT: 2;
  CREDIT_SOURCE: SOURCE_ONE_CHANNEL;

  HOLD_CONTROL: true;

type
  index_t: 0..INDEX_MOD - 1;
  seq_t: 0..SEQ_MOD - 1;
  slot_t: 0..WINDOW - 1;
  channel_t: 0..CHANNELS - 1;
  class_t: 0..CLASSES - 1;
  report_slot_t: 0..SLOTS - 1;
  slot_class_t: 0..2 * CHANNELS - 1;
  credit_t: 0..CREDIT_MOD - 1;

  cell_t: record
    data: index_t;
    class: class_t;
  end;

  report_t: record
    channel: channel_t;
    slot: report_slot_t;
    credit: credit_t;
  end;

var
  -- segmenter and credit manager, die A
  -- Credit counts are held as their offset from the count taken, which removes
  -- the free rotation of the counters and leaves every modular comparison as it is.
  next_index: index_t;
  returned: array [class_t] of credit_t;

  -- retransmit store and scheduler, die A
  retransmit: array [slot_t] of cell_t;
  oldest: array [channel_t] of index_t;
  next_send: array [channel_t] of index_t;
  sent_end: array [channel_t] of index_t;
  timer_expired: array [channel_t] of boolean;
  replay_armed: array [channel_t] of boolean;

  -- links
  cells: array [channel_t] of cell_t;
  cell_full: array [channel_t] of boolean;
  held: report_t;
  held_full: boolean;

  -- receivers, reorder store and delivery, die B
  expected: array [channel_t] of index_t;
  reorder: array [slot_t] of cell_t;
  deliver_index: index_t;
  delivered: array [class_t] of credit_t;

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

function limit(class: class_t): credit_t;
begin
  if class = 0 then
    return LIMIT_0;
  end;
  return LIMIT_1;
end;

function outstanding(class: class_t): credit_t;
begin
  return (CREDIT_MOD - returned[class]) % CREDIT_MOD;
end;

function undelivered(class: class_t): credit_t;
begin
  return (CREDIT_MOD - delivered[class]) % CREDIT_MOD;
end;

-- class whose count B puts in a slot, and the class that A maps the slot back to
function slot_class(c: channel_t; slot: report_slot_t): slot_class_t;
begin
  if REPORT_SLOTS = SLOTS_ROTATE then
    return slot;
  end;
  return 2 * c + slot % 2;
end;

function report_channel(class: class_t): channel_t;
begin
  if REPORT_SLOTS = SLOTS_ROTATE then
    return class % CHANNELS;
  end;
  return class / 2;
end;

-- A class left out of the model numbers no cell, so its count never moves and
-- its slots are left out like lost blocks.
function reported(c: channel_t; slot: report_slot_t): boolean;
begin
  return slot_class(c, slot) < CLASSES;
end;

function counts_report(c: channel_t; slot: report_slot_t; class: class_t): boolean;
begin
  switch CREDIT_SOURCE
  case SOURCE_ANY_CHANNEL: return slot_class(c, slot) = class;
  case SOURCE_ONE_CHANNEL: return slot_class(c, slot) = class & report_channel(class) = c;
  else return report_channel(class) = c;
  end;
end;

-- A channel with no numbered cell left unacknowledged has its oldest cell up to
-- CHANNELS - 1 ahead of the next number, and that must not close the window.
function window_open(): boolean;
var behind: seq_t;
begin
  for c: channel_t do
    behind := distance(oldest[c], next_index);
    if behind >= WINDOW & behind < SEQ_MOD - (CHANNELS - 1) then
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

-- The sequence space turns freely, so every index is moved back by CHANNELS once
-- the segmenter reaches CHANNELS. The move keeps each cell on its channel and
-- rotates both stores by the same amount.
procedure move_frame();
var saved_retransmit: array [slot_t] of cell_t;
var saved_reorder: array [slot_t] of cell_t;
begin
  saved_retransmit := retransmit;
  saved_reorder := reorder;
  for i: slot_t do
    retransmit[i] := saved_retransmit[(i + CHANNELS) % WINDOW];
    reorder[i] := saved_reorder[(i + CHANNELS) % WINDOW];
    if !isundefined(retransmit[i].data) then
      retransmit[i].data := step(retransmit[i].data, INDEX_MOD - CHANNELS);
    end;
    if !isundefined(reorder[i].data) then
      reorder[i].data := step(reorder[i].data, INDEX_MOD - CHANNELS);
    end;
  end;
  for c: channel_t do
    oldest[c] := step(oldest[c], INDEX_MOD - CHANNELS);
    next_send[c] := step(next_send[c], INDEX_MOD - CHANNELS);
    sent_end[c] := step(sent_end[c], INDEX_MOD - CHANNELS);
    expected[c] := step(expected[c], INDEX_MOD - CHANNELS);
    if cell_full[c] then
      cells[c].data := step(cells[c].data, INDEX_MOD - CHANNELS);
    end;
  end;
  deliver_index := step(deliver_index, INDEX_MOD - CHANNELS);
  next_index := step(next_index, INDEX_MOD - CHANNELS);
end;

-- acknowledgement and credit at die A

procedure take_ack(c: channel_t; ack: seq_t);
var advance: seq_t;
var span: seq_t;
var position: seq_t;
var new_oldest: index_t;
begin
  advance := (ack + SEQ_MOD - seq(oldest[c])) % SEQ_MOD;
  span := distance(oldest[c], sent_end[c]);

  -- repeat
  if advance = 0 then
    return;
  end;

  if advance > span then
    error "acknowledgement beyond the cells sent";
  end;

  -- free the acknowledged slots
  new_oldest := step(oldest[c], advance);
  while oldest[c] != new_oldest do
    undefine retransmit[seq(oldest[c]) % WINDOW];
    oldest[c] := step(oldest[c], CHANNELS);
  end;
  timer_expired[c] := false;

  -- cells acknowledged before their resend are not resent
  position := distance(new_oldest, next_send[c]);
  if position + advance > span then
    next_send[c] := new_oldest;
  end;
end;

-- A report from a held block can lie behind the stored count and then reads as
-- far ahead, so it is checked against the cells taken only where a class has one
-- source channel and no report can overtake it.
procedure take_credit(class: class_t; credit: credit_t; current: boolean);
var ahead: credit_t;
var accept: boolean;
begin
  ahead := (credit + CREDIT_MOD - returned[class]) % CREDIT_MOD;
  if current & ahead > outstanding(class) then
    error "credit report beyond the cells taken";
  end;

  if CREDIT_RULE = RULE_HALF_RANGE then
    accept := ahead >= 1 & ahead < CREDIT_MOD / 2;
  else
    accept := ahead >= 1 & ahead <= outstanding(class);
  end;
  if accept then
    returned[class] := credit;
  end;
end;

-- Counts are offsets from each class's own cells numbered, so a report taken by
-- the wrong class reads as if both classes had numbered alike. That is a real
-- case, because the two classes' counts can start anywhere.
procedure take_report(c: channel_t; slot: report_slot_t; credit: credit_t; current: boolean);
begin
  for k: class_t do
    if counts_report(c, slot, k) then
      take_credit(k, credit, current & k = slot_class(c, slot));
    end;
  end;
end;

-- start

startstate
begin
  next_index := 0;
  for k: class_t do
    returned[k] := 0;
    delivered[k] := 0;
  end;
  for i: slot_t do
    undefine retransmit[i];
    undefine reorder[i];
  end;
  for c: channel_t do
    oldest[c] := c;
    next_send[c] := c;
    sent_end[c] := c;
    timer_expired[c] := false;
    replay_armed[c] := true;
    undefine cells[c];
    cell_full[c] := false;
    expected[c] := c;
  end;
  undefine held;
  held_full := false;
  deliver_index := 0;
end;

-- segmenter numbers a cell

ruleset k: class_t do
  rule "number cell"
    window_open() & outstanding(k) < limit(k)
  ==>
  var slot: slot_t;
  begin
    slot := seq(next_index) % WINDOW;
    assert isundefined(retransmit[slot].data) "retransmit slot reused while unacknowledged";
    retransmit[slot].data := next_index;
    retransmit[slot].class := k;
    returned[k] := (returned[k] + CREDIT_MOD - 1) % CREDIT_MOD;
    delivered[k] := (delivered[k] + CREDIT_MOD - 1) % CREDIT_MOD;
    if held_full & slot_class(held.channel, held.slot) = k then
      held.credit := (held.credit + CREDIT_MOD - 1) % CREDIT_MOD;
    end;
    next_index := step(next_index, 1);
    if next_index = CHANNELS then
      move_frame();
    end;
  end;
endruleset;

ruleset c: channel_t do

  -- send or resend the next cell of the channel
  rule "send cell"
    numbered(next_send[c]) & !cell_full[c]
  ==>
  var slot: slot_t;
  begin
    slot := seq(next_send[c]) % WINDOW;
    assert !isundefined(retransmit[slot].data) & retransmit[slot].data = next_send[c]
      "retransmit slot does not hold the cell sent";

    -- empty window
    if oldest[c] = sent_end[c] then
      timer_expired[c] := false;
    end;

    cells[c] := retransmit[slot];
    cell_full[c] := true;
    if next_send[c] = sent_end[c] then
      sent_end[c] := step(sent_end[c], CHANNELS);
    end;
    next_send[c] := step(next_send[c], CHANNELS);
  end;

  -- replay timer passes the timeout
  rule "replay"
    timer_expired[c] & oldest[c] != sent_end[c]
  ==>
  begin
    assert replay_armed[c] "second replay within one timeout";
    next_send[c] := oldest[c];
    timer_expired[c] := false;
    replay_armed[c] := false;
  end;

  -- cell arrives with good CRC
  rule "receive cell"
    cell_full[c]
  ==>
  var cell: cell_t;
  var slot: slot_t;
  begin
    cell := cells[c];
    undefine cells[c];
    cell_full[c] := false;
    cover "reorder store full" seq(cell.data) = seq(expected[c]) & distance(deliver_index, cell.data) >= WINDOW;
    if seq(cell.data) = seq(expected[c]) & distance(deliver_index, cell.data) < WINDOW then
      assert cell.data = expected[c] "cell from another wrap accepted";
      slot := seq(cell.data) % WINDOW;
      assert isundefined(reorder[slot].data) "reorder slot overwritten before delivery";
      reorder[slot] := cell;
      expected[c] := step(expected[c], CHANNELS);
    end;
  end;

  -- cell arrives with bad CRC
  rule "lose cell"
    cell_full[c]
  ==>
  begin
    undefine cells[c];
    cell_full[c] := false;
  end;

  -- control block from die B arrives with good CRC
  -- The slot reported rotates with the block's seq field and is offset by
  -- channel. Any slot may be chosen here, which covers every rotation.
  -- Blocks behind a held one on its channel wait for it.
  ruleset s: report_slot_t do
    rule "receive control"
      !(held_full & held.channel = c)
    ==>
    begin
      take_ack(c, seq(expected[c]));
      if reported(c, s) then
        take_report(c, s, delivered[slot_class(c, s)], true);
      end;
    end;

    -- A held block whose report no class takes is no different from a run of
    -- lost blocks on its channel, so it is left out.
    rule "hold control"
      HOLD_CONTROL & !held_full & reported(c, s)
      & exists k: class_t do counts_report(c, s, k) endexists
    ==>
    begin
      held.channel := c;
      held.slot := s;
      held.credit := delivered[slot_class(c, s)];
      held_full := true;
    end;
  endruleset;

endruleset;

-- held control block arrives
rule "release control"
  held_full
==>
var report: report_t;
begin
  report := held;
  undefine held;
  held_full := false;
  take_report(report.channel, report.slot, report.credit, CREDIT_SOURCE != SOURCE_ANY_CHANNEL);
end;

-- time passes on the replay timers
rule "timer tick"
  exists c: channel_t do
    (oldest[c] != sent_end[c] & !timer_expired[c]) | !replay_armed[c]
  endexists
==>
begin
  for c: channel_t do
    if oldest[c] != sent_end[c] then
      timer_expired[c] := true;
    end;
    replay_armed[c] := true;
  end;
end;

-- switch core takes the next cell in sequence
rule "deliver"
  !isundefined(reorder[seq(deliver_index) % WINDOW].data)
==>
var slot: slot_t;
var cell: cell_t;
begin
  slot := seq(deliver_index) % WINDOW;
  cell := reorder[slot];
  assert cell.data = deliver_index "delivered data or order wrong";
  delivered[cell.class] := (delivered[cell.class] + 1) % CREDIT_MOD;
  undefine reorder[slot];
  deliver_index := step(deliver_index, 1);
end;

-- checks

invariant "credits within limit"
  forall k: class_t do
    outstanding(k) <= limit(k)
  endforall;

-- The manager may count more credits outstanding than the cells still to be
-- delivered, because reports lag, but never fewer.
invariant "no credit returned before delivery"
  forall k: class_t do
    outstanding(k) >= undelivered(k)
  endforall;

liveness "link drains"
  deliver_index = next_index
  & (forall c: channel_t do oldest[c] = sent_end[c] endforall)
  & (forall k: class_t do returned[k] = 0 endforall);

cover "window full" !window_open();

cover "window delivered unreported"
  exists k: class_t do
    (delivered[k] + CREDIT_MOD - returned[k]) % CREDIT_MOD >= WINDOW
  endexists;
