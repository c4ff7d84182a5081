-- Bank protocol in the core pipeline, cycle by cycle: the retune write into the
-- beam, the queue head's commit check against the complete flags, the arm pulse
-- into the beam's pending flag, the management coefficient write with its busy
-- check, and the two switches.
-- One beam with two filter banks is enough for a write and a commit to meet.

const
  SETTLE_CYCLES : 2;
  -- The guard clears the complete flag when a write is accepted, answers busy
  -- while a commit for that bank is being taken or is armed, and is what keeps
  -- a write from landing in a bank that has just passed the commit check.
  RACE_GUARD    : true;
  -- The retune write reaches the beam a cycle after the head takes it, and the
  -- beam is busy from the cycle after that. The guard holds a commit at the head
  -- while the write is out, so it is checked against the retune's settings.
  -- Retunes leave the head one a cycle.
  RETUNE_GUARD  : true;

type
  bank_t   : 0..1;
  state_t  : enum { IDLE, ARMED, SETTLE };
  head_t   : enum { NONE, RETUNE0, RETUNE1, COMMIT };
  host_t   : enum { QUIET, COEF0, COEF1, SET0, SET1 };
  access_t : enum { READY, WRITING };

var
  -- queue head and switch control
  state         : state_t;
  settle        : 0..SETTLE_CYCLES;
  arm_pulse     : boolean;
  retune_write  : boolean;
  retune_bank   : bank_t;
  beam_busy     : boolean;

  -- beam settings
  pending       : boolean;
  shadow_bank   : bank_t;
  active_bank   : bank_t;

  -- management side
  complete      : array [bank_t] of boolean;
  access        : access_t;
  held_bank     : bank_t;

  -- observers
  watching      : boolean;
  watched_bank  : bank_t;
  watched_dirty : boolean;
  queued_bank   : bank_t;

ruleset head : head_t; host : host_t; weight_switch : boolean; beam_switch : boolean; ready : boolean do
  rule "cycle"
    (host = QUIET | access = READY)
    & (!weight_switch | state = ARMED)
    & (!beam_switch | pending)
  ==>
  var
    next_state    : state_t;
    next_settle   : 0..SETTLE_CYCLES;
    next_arm      : boolean;
    next_write    : boolean;
    next_bank     : bank_t;
    next_busy     : boolean;
    next_pending  : boolean;
    next_shadow   : bank_t;
    next_active   : bank_t;
    next_complete : array [bank_t] of boolean;
    next_access   : access_t;
    next_held     : bank_t;
    pop           : boolean;
    in_use        : boolean;
  begin
    next_state := state;
    next_settle := settle;
    next_arm := false;
    next_write := false;
    next_bank := retune_bank;
    next_busy := false;
    next_pending := pending;
    next_shadow := shadow_bank;
    next_active := active_bank;
    next_complete := complete;
    next_access := access;
    next_held := held_bank;

    -- retune write into the beam
    if retune_write then
      next_shadow := retune_bank;
      next_busy := true;
    end;

    -- queue head
    pop := state = IDLE & head != NONE
           & (head != COMMIT | (!beam_busy & (!RETUNE_GUARD | !retune_write)));
    if pop then
      switch head
        case RETUNE0:
          next_write := true;
          next_bank := 0;
          queued_bank := 0;
        case RETUNE1:
          next_write := true;
          next_bank := 1;
          queued_bank := 1;
        case COMMIT:
          assert shadow_bank = queued_bank "commit checked against the settings before its retune";
          if complete[shadow_bank] then
            next_arm := true;
            next_state := ARMED;
            watching := true;
            watched_bank := shadow_bank;
            watched_dirty := false;
          end;
      else
      end;
    end;

    -- switches
    if arm_pulse then
      next_pending := true;
    end;
    if beam_switch then
      assert !watching | !watched_dirty "pending bank written before its switch";
      next_active := shadow_bank;
      next_pending := false;
      watching := false;
    end;
    switch state
      case ARMED:
        if weight_switch then
          next_state := SETTLE;
          next_settle := SETTLE_CYCLES;
        end;
      case SETTLE:
        if settle > 0 then
          next_settle := settle - 1;
        elsif !pending then
          next_state := IDLE;
        end;
    else
    end;

    -- management register access
    if access = READY then
      switch host
        case COEF0, COEF1:
          next_held := (host = COEF0) ? 0 : 1;
          if RACE_GUARD then
            in_use := next_held = active_bank
                      | ((pending | arm_pulse | state != IDLE | (pop & head = COMMIT))
                         & next_held = shadow_bank);
          else
            in_use := next_held = active_bank | (pending & next_held = shadow_bank);
          end;
          if !in_use then
            next_access := WRITING;
            if RACE_GUARD then
              next_complete[next_held] := false;
            end;
          end;
        case SET0:
          next_complete[0] := true;
        case SET1:
          next_complete[1] := true;
      else
      end;
    elsif ready then
      assert held_bank != active_bank "coefficient written into the active bank";
      next_complete[held_bank] := false;
      if watching & held_bank = watched_bank then
        watched_dirty := true;
      end;
      next_access := READY;
    end;

    state := next_state;
    settle := next_settle;
    arm_pulse := next_arm;
    retune_write := next_write;
    retune_bank := next_bank;
    beam_busy := next_busy;
    pending := next_pending;
    shadow_bank := next_shadow;
    active_bank := next_active;
    complete := next_complete;
    access := next_access;
    held_bank := next_held;
  end;
end;

startstate
begin
  state := IDLE;
  settle := 0;
  arm_pulse := false;
  retune_write := false;
  retune_bank := 0;
  beam_busy := false;
  pending := false;
  shadow_bank := 0;
  active_bank := 0;
  complete[0] := true;
  complete[1] := false;
  access := READY;
  held_bank := 0;
  watching := false;
  watched_bank := 0;
  watched_dirty := false;
  queued_bank := 0;
end;
