-- Bank protocol at message level: in-band weight writes, retunes and commits
-- through one ordered queue, management loads of the filter banks, and the switch
-- at the commit's frame boundary.

const
  SLOTS_PER_FRAME : 2;   -- message slots per frame
  SWITCH_DELAY    : 4;   -- slots from a link frame boundary to its switch in the core
  FRAMES          : 4;   -- frames the sender runs for
  QUEUE_DEPTH     : 7;   -- 2 * SLOTS_PER_FRAME + SWITCH_DELAY - 1
  VALUES          : 2;   -- weight values 0..VALUES
  END_TIME        : 16;  -- FRAMES * SLOTS_PER_FRAME + 2 * SLOTS_PER_FRAME + SWITCH_DELAY

type
  time_t   : 0..END_TIME;
  frame_t  : 0..FRAMES + 3;
  value_t  : 0..VALUES;
  bank_t   : 0..1;
  index_t  : 0..QUEUE_DEPTH - 1;
  count_t  : 0..QUEUE_DEPTH;
  kind_t   : enum { WEIGHT, RETUNE, COMMIT };

  message_t : record
    kind    : kind_t;
    value   : value_t;   -- WEIGHT
    bank    : bank_t;    -- RETUNE
    arrival : frame_t;   -- COMMIT
    target  : frame_t;   -- COMMIT
  end;

  expect_t : record
    valid  : boolean;
    target : frame_t;
    value  : value_t;
    bank   : bank_t;
  end;

var
  now            : time_t;
  queue          : array [index_t] of message_t;
  queue_count    : count_t;

  shadow_value   : value_t;
  active_value   : value_t;
  shadow_bank    : bank_t;
  active_bank    : bank_t;
  armed          : boolean;
  armed_target   : frame_t;
  last_switch    : frame_t;
  switched_once  : boolean;

  complete       : array [bank_t] of boolean;
  version        : array [bank_t] of 0..3;
  armed_version  : 0..3;

  -- what the sender means by its commits, in order
  sent_value     : value_t;
  sent_bank      : bank_t;
  last_target    : frame_t;
  expect         : array [index_t] of expect_t;

function frame_of(t : time_t) : frame_t;
begin
  return t / SLOTS_PER_FRAME;
end;

function switch_time(f : frame_t) : 0..(FRAMES + 3) * SLOTS_PER_FRAME + SWITCH_DELAY;
begin
  return f * SLOTS_PER_FRAME + SWITCH_DELAY;
end;

procedure push(m : message_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i : index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_expect(f : frame_t; v : value_t; b : bank_t);
var placed : boolean;
begin
  placed := false;
  for i : index_t do
    if !placed & !expect[i].valid then
      expect[i].valid := true;
      expect[i].target := f;
      expect[i].value := v;
      expect[i].bank := b;
      placed := true;
    end;
  end;
  assert placed "expectation table full";
end;

procedure drop_expect(f : frame_t);
begin
  for i : index_t do
    if expect[i].valid & expect[i].target = f then
      undefine expect[i];
      expect[i].valid := false;
    end;
  end;
end;

-- The core drains the queue between two message slots unless a commit is armed,
-- so time only advances when the head is blocked or the queue is empty.
function head_blocked() : boolean;
begin
  return (queue_count = 0 | armed) & !(armed & now = switch_time(armed_target));
end;

-- sender
ruleset v : value_t do
  rule "send weight"
    now < FRAMES * SLOTS_PER_FRAME & head_blocked()
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := WEIGHT;
    m.value := v;
    push(m);
    sent_value := v;
    now := now + 1;
  end;
end;

ruleset b : bank_t do
  rule "send retune"
    now < FRAMES * SLOTS_PER_FRAME & head_blocked()
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := RETUNE;
    m.bank := b;
    push(m);
    sent_bank := b;
    now := now + 1;
  end;
end;

ruleset ahead : 1..2 do
  rule "send commit"
    now < FRAMES * SLOTS_PER_FRAME & head_blocked()
    & frame_of(now) + ahead > last_target
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := COMMIT;
    m.arrival := frame_of(now);
    m.target := frame_of(now) + ahead;
    push(m);
    last_target := m.target;
    push_expect(m.target, sent_value, sent_bank);
    now := now + 1;
  end;
end;

rule "slot without message"
  now < END_TIME & head_blocked()
==>
begin
  now := now + 1;
end;

-- queue head
rule "apply weight"
  queue_count > 0 & !armed & queue[0].kind = WEIGHT
==>
begin
  shadow_value := queue[0].value;
  pop();
end;

rule "apply retune"
  queue_count > 0 & !armed & queue[0].kind = RETUNE
==>
begin
  shadow_bank := queue[0].bank;
  pop();
end;

rule "take commit"
  queue_count > 0 & !armed & queue[0].kind = COMMIT
==>
var target : frame_t;
begin
  target := queue[0].target;
  if target <= queue[0].arrival | target > queue[0].arrival + 2
     | switch_time(target) <= now | !complete[shadow_bank] then
    drop_expect(target);
  else
    armed := true;
    armed_target := target;
    armed_version := version[shadow_bank];
  end;
  pop();
end;

-- switch at the boundary, inside the core's own time
rule "switch"
  armed & now = switch_time(armed_target)
==>
begin
  assert complete[shadow_bank] "switch to an incomplete bank";
  assert version[shadow_bank] = armed_version "pending bank changed";
  assert !switched_once | armed_target > last_switch "switches out of order";
  for i : index_t do
    if expect[i].valid & expect[i].target = armed_target then
      assert expect[i].value = shadow_value "weight set differs from the sender's";
      assert expect[i].bank = shadow_bank "bank select differs from the sender's";
    end;
  end;
  drop_expect(armed_target);
  active_value := shadow_value;
  active_bank := shadow_bank;
  last_switch := armed_target;
  switched_once := true;
  armed := false;
  undefine armed_target;
end;

-- management host
ruleset b : bank_t do
  rule "host writes coefficient"
    version[b] < 3
  ==>
  begin
    if b = active_bank | (armed & b = shadow_bank) then
      -- answered busy, nothing written
    else
      version[b] := version[b] + 1;
      complete[b] := false;
    end;
  end;

  rule "host sets complete"
    !complete[b]
  ==>
  begin
    complete[b] := true;
  end;
end;

startstate
begin
  now := 0;
  for i : index_t do
    undefine queue[i];
    expect[i].valid := false;
    undefine expect[i].target;
    undefine expect[i].value;
    undefine expect[i].bank;
  end;
  queue_count := 0;
  shadow_value := 0;
  active_value := 0;
  shadow_bank := 0;
  active_bank := 0;
  armed := false;
  undefine armed_target;
  last_switch := 0;
  switched_once := false;
  complete[0] := true;
  complete[1] := false;
  version[0] := 0;
  version[1] := 0;
  armed_version := 0;
  sent_value := 0;
  sent_bank := 0;
  last_target := 0;
end;

invariant "armed switch never missed"
  !armed | now <= switch_time(armed_target);

invariant "active bank stays complete"
  complete[active_bank] | (armed & active_bank != shadow_bank) | !switched_once;

-- the run ends with the queue drained and nothing armed
rule "end of run"
  now = END_TIME & queue_count = 0 & !armed
==>
begin
end;
