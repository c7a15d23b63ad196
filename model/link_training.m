-- Link training: two lanes against each other

-- Word counts are scaled down from 8, 16 and 128 to keep the state space small.
const
  TS1_WORDS : 2;
  TS2_WORDS : 3;
  TS2_LIMIT : 6;
  MUTANT    : 0;

-- Mutants
--   1  receive code cleared by every control word other than TS1 and TS2
--   2  no TS2 limit

type
  end_t   : 0..1;
  count_t : 0..TS2_LIMIT-1;
  code_t  : 0..3;
  train_t : enum { TRAIN1, TRAIN2, UP };
  type_t  : enum { TYPE_TS1, TYPE_TS2, TYPE_IDLE };
  fate_t  : enum { DELIVERED, AS_CONTROL, LOST };
  lone_t  : enum { NO_LONE, LONE_ARRIVED, LONE_SAMPLED, LONE_IDLE };
  lane_t  : record
    state         : train_t;
    count         : count_t;
    seen_training : boolean;
    seen_ts2      : boolean;
    code_meta     : code_t;
    code_sync     : code_t;
    code_prev     : code_t;
  end;

const
  TRAIN_NONE : 0;
  TRAIN_TS1  : 1;
  TRAIN_TS2  : 3;

var
  -- transmit side training registers and receive side code of each end
  lane       : array [end_t] of lane_t;
  train_code : array [end_t] of code_t;
  tx_reset   : array [end_t] of boolean;
  rx_reset   : array [end_t] of boolean;

  -- line from each end to the other
  noisy      : array [end_t] of boolean;

  -- observers
  settled    : boolean;
  lone       : array [end_t] of lone_t;

function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function word_of(s : train_t) : type_t;
begin
  if s = TRAIN1 then
    return TYPE_TS1;
  elsif s = TRAIN2 then
    return TYPE_TS2;
  else
    return TYPE_IDLE;
  end;
end;

function reset_lane() : lane_t;
var l : lane_t;
begin
  l.state := TRAIN1;
  l.count := 0;
  l.seen_training := false;
  l.seen_ts2 := false;
  l.code_meta := TRAIN_NONE;
  l.code_sync := TRAIN_NONE;
  l.code_prev := TRAIN_NONE;
  return l;
end;

-- A corrupted word that still decodes as a control word is never TS1 or TS2.
-- A word dropped or corrupted into a non-control word leaves the code alone.
function received(code : code_t; word : type_t; fate : fate_t) : code_t;
begin
  if fate = LOST then
    return code;
  elsif fate = DELIVERED & word = TYPE_TS1 then
    return TRAIN_TS1;
  elsif fate = DELIVERED & word = TYPE_TS2 then
    return TRAIN_TS2;
  elsif MUTANT = 1 then
    return TRAIN_NONE;
  else
    return code;
  end;
end;

function both_bits_change(a : code_t; b : code_t) : boolean;
begin
  return a % 2 != b % 2 & a / 2 != b / 2;
end;

-- When both bits of the code change at a sampling edge, either bit may
-- resolve one cycle late.
function sampled(old : code_t; code : code_t; late : 0..2) : code_t;
begin
  if late = 1 then
    return (code / 2) * 2 + old % 2;
  elsif late = 2 then
    return (old / 2) * 2 + code % 2;
  else
    return code;
  end;
end;

-- Send TS1 again, keeping the synchronizer and the second sample
function restarted(l : lane_t) : lane_t;
var n : lane_t;
begin
  n := l;
  n.state := TRAIN1;
  n.count := 0;
  n.seen_training := false;
  n.seen_ts2 := false;
  return n;
end;

-- One tx_clk edge of the training registers, as in lc_tx_path
function after(l : lane_t; sample : code_t) : lane_t;
var n : lane_t;
    stable : boolean;
begin
  n := l;
  stable := l.code_sync = l.code_prev;

  -- shift the synchronizer and the second sample
  n.code_meta := sample;
  n.code_sync := l.code_meta;
  n.code_prev := l.code_sync;

  if l.state = UP then
    if stable & l.code_sync = TRAIN_TS1 then
      return restarted(n);
    end;
    return n;
  end;

  -- record what the far end sends
  if stable & l.code_sync != TRAIN_NONE then
    n.seen_training := true;
  end;
  if stable & l.code_sync = TRAIN_TS2 then
    n.seen_ts2 := true;
  end;

  -- count words sent, saturating where the count no longer matters
  if l.state = TRAIN1 & l.count < TS1_WORDS - 1 | l.state = TRAIN2 & l.count < TS2_LIMIT - 1 then
    n.count := l.count + 1;
  end;

  if l.state = TRAIN1 then
    if l.count >= TS1_WORDS - 1 & l.seen_training then
      n.state := TRAIN2;
      n.count := 0;
    end;
  elsif l.count >= TS2_WORDS - 1 & l.seen_ts2 then
    n.state := UP;
    n.count := 0;
    n.seen_training := false;
    n.seen_ts2 := false;
  elsif l.count = TS2_LIMIT - 1 & MUTANT != 2 then
    return restarted(n);
  end;
  return n;
end;

function link_up() : boolean;
begin
  return lane[0].state = UP & lane[1].state = UP;
end;

procedure note_settled();
begin
  if link_up() & !noisy[0] & !noisy[1] then
    settled := true;
  end;
end;

startstate "both ends in reset"
begin
  for e : end_t do
    lane[e] := reset_lane();
    train_code[e] := TRAIN_NONE;
    tx_reset[e] := true;
    rx_reset[e] := true;
    noisy[e] := true;
    lone[e] := NO_LONE;
  end;
  settled := false;
end;

-- Transmit step of one end: send a word, sample the receive code

ruleset e : end_t; fate : fate_t; late : 0..2 do
  rule "transmit step"
    !tx_reset[e]
    & (fate = DELIVERED | noisy[e] & !rx_reset[other(e)])
    & (late = 0 | both_bits_change(lane[e].code_meta, train_code[e]))
  ==>
  var f : end_t;
      word : type_t;
      old : lane_t;
  begin
    f := other(e);
    word := word_of(lane[e].state);

    -- deliver the word to the far receive side
    if !rx_reset[f] then
      -- A lone TS2 reaches a lane whose code and filter hold no TS2, is sampled
      -- at most once and is followed by another control word. With equal
      -- clocks this is the one-cycle code pulse that the filter used to miss.
      if fate = DELIVERED & word = TYPE_TS2 then
        if train_code[f] != TRAIN_TS2 & lane[f].code_meta != TRAIN_TS2
           & lane[f].code_sync != TRAIN_TS2 & lane[f].code_prev != TRAIN_TS2 then
          lone[f] := LONE_ARRIVED;
        else
          lone[f] := NO_LONE;
        end;
      elsif fate = DELIVERED & word = TYPE_TS1 then
        lone[f] := NO_LONE;
      elsif fate != LOST & (lone[f] = LONE_ARRIVED | lone[f] = LONE_SAMPLED) then
        lone[f] := LONE_IDLE;
      elsif fate = LOST & lone[f] != LONE_IDLE then
        lone[f] := NO_LONE;
      end;
      train_code[f] := received(train_code[f], word, fate);
    end;

    -- clock the training registers
    old := lane[e];
    cover "synchronizer takes a mixed code" late != 0;
    lane[e] := after(old, sampled(old.code_meta, train_code[e], late));
    cover "lone TS2 followed by IDLE is taken as TS2"
      lone[e] = LONE_IDLE & !old.seen_ts2 & lane[e].seen_ts2;
    cover "lane returns to TS1 at the TS2 limit" old.state = TRAIN2 & lane[e].state = TRAIN1;
    cover "lane that is up retrains on TS1" old.state = UP & lane[e].state = TRAIN1;

    -- follow the lone TS2 only until the lane has taken a TS2
    if lane[e].state = UP | lane[e].seen_ts2 then
      lone[e] := NO_LONE;
    elsif lone[e] = LONE_ARRIVED then
      lone[e] := LONE_SAMPLED;
    elsif lone[e] = LONE_SAMPLED then
      lone[e] := NO_LONE;
    end;
    note_settled();
  end;
end;

-- Resets and noise

-- Reset an end only while a line is noisy or once the link is up. Noise that
-- delivers every word covers a reset during training on clean lines, and a
-- reset there would rescue a lane that is stuck.
ruleset e : end_t do
  rule "reset"
    (noisy[0] | noisy[1] | link_up()) & (!tx_reset[e] | !rx_reset[e])
  ==>
  begin
    lane[e] := reset_lane();
    train_code[e] := TRAIN_NONE;
    tx_reset[e] := true;
    rx_reset[e] := true;
    lone[e] := NO_LONE;
    settled := false;
  end;

  rule "transmit side leaves reset"
    tx_reset[e]
  ==>
  begin
    tx_reset[e] := false;
  end;

  rule "receive side leaves reset"
    rx_reset[e]
  ==>
  begin
    rx_reset[e] := false;
  end;

  rule "line noise ends"
    noisy[e]
  ==>
  begin
    noisy[e] := false;
    note_settled();
  end;
end;

-- Properties

invariant "no retrain once the link has settled"
  settled -> link_up();

liveness "both ends come up"
  link_up();
