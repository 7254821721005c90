-- Snapshot sequencer

const
  DEPTH: 2;
  SETTLE_TOGGLES: 8;
  DEAD_CYCLES: 4;
  AGE_MAX: 7;
  WAIT_LIMIT: 4;
  RESET_EDGES: 4;

  -- Resolutions of the findings in README.rst.  The earlier text has
  -- NO_DEAD_ON_TOGGLE, EMPTY_STOP_POINT, TOGGLE_WITHDRAWS_DEAD,
  -- RAN_FROM_RING and POINT_WITHDRAWS false, and DEAD_QUIET_CYCLES and
  -- CROSSING_CYCLES 0.
  NO_DEAD_ON_TOGGLE: true;
  EMPTY_STOP_POINT: true;
  DEAD_QUIET_CYCLES: 4;
  TOGGLE_WITHDRAWS_DEAD: true;
  RAN_FROM_RING: true;
  POINT_WITHDRAWS: true;
  CROSSING_CYCLES: 4;

type
  ahead_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  age_t: 0..AGE_MAX;
  edges_t: 0..RESET_EDGES;
  cmd_t: enum { cmd_none, cmd_stop, cmd_restart };
  phase_t: enum { capture, settle, dump };
  start_t: enum { after_reset, held_in_drstn, after_snapshot };
  entry_t: record
    beat: boolean;
    last: boolean;
    current: boolean;
    age: age_t;
  end;

var
  -- clocks and pins
  dclk_on: boolean;
  fresh: boolean;
  late_taken: boolean;
  drst_low: boolean;
  drst_low_edges: edges_t;

  -- domain side
  req_s: array [1..2] of boolean;
  drst_s: array [1..2] of boolean;
  stop: boolean;
  count_odd: boolean;
  rd_s_behind: array [1..2] of ahead_t;
  wr_ahead: ahead_t;
  fifo: array [slot_t] of entry_t;
  wr_moved: boolean;

  -- core side, domain 0
  req: boolean;
  pending: cmd_t;
  -- The toggle's phase carries no information, so each stage is kept as
  -- whether it differs from the stage before it.
  toggle_differs: array [1..3] of boolean;
  count_s: array [1..2] of boolean;
  wr_s: array [1..2] of ahead_t;
  drain_valid: boolean;
  drain: entry_t;
  ring_stop_age: age_t;
  ring_stop_current: boolean;
  last_toggle_age: age_t;
  settle_count: 0..SETTLE_TOGGLES;
  dead_timer: 0..DEAD_CYCLES;
  dead: boolean;
  dead_quiet: 0..DEAD_QUIET_CYCLES;
  just_restarted: boolean;
  command_used: boolean;
  ran: boolean;

  -- core side, sequencer and domain 1
  phase: phase_t;
  drain_wait: 0..WAIT_LIMIT;
  point_taken: boolean;
  point_declared: boolean;
  point_has: boolean;
  point_age: age_t;
  other_settled: boolean;
  finished: boolean;

  -- observer
  ring_beats: boolean;
  stop_recorded: boolean;
  dropped: boolean;
  restart_cancelled: boolean;
  dead_returned: boolean;
  dump_with_drst: boolean;
  dump_dead_running: boolean;
  point_withdrawn: boolean;
  beat_left: boolean;

function older(age: age_t): age_t;
begin
  return age < AGE_MAX ? age + 1 : AGE_MAX;
end;

-- count the cycles after both domains have settled
procedure wait_step();
begin
  if isundefined(drain_wait) then
    drain_wait := 0;
  elsif other_settled then
    assert drain_wait < WAIT_LIMIT "sequencer does not reach the dump";
    drain_wait := drain_wait + 1;
  endif;
end;

ruleset start: start_t; clock_running: boolean do
startstate "snapshot start"
begin
  dclk_on := clock_running;
  fresh := false;
  late_taken := false;
  wr_ahead := 0;
  undefine fifo;
  for i: 1..2 do
    rd_s_behind[i] := 0;
    wr_s[i] := 0;
  endfor;
  undefine wr_moved;
  for i: 1..3 do toggle_differs[i] := false; endfor;
  pending := cmd_none;
  drain_valid := false;
  undefine drain;
  undefine last_toggle_age;
  dead_timer := 0;
  dead := false;
  dead_quiet := 0;
  just_restarted := false;
  command_used := false;
  phase := capture;
  undefine drain_wait;
  point_taken := false;
  point_declared := false;
  undefine point_has;
  undefine point_age;
  other_settled := false;
  finished := false;
  ring_beats := false;
  dropped := false;
  restart_cancelled := false;
  dead_returned := false;
  dump_with_drst := false;
  dump_dead_running := false;
  point_withdrawn := false;
  beat_left := false;

  -- set the domain state left by the start
  switch start
  case after_reset:
    drst_low := false;
    undefine drst_low_edges;
    stop := false;
    req := false;
    settle_count := 0;
    stop_recorded := false;
  case held_in_drstn:
    drst_low := true;
    drst_low_edges := RESET_EDGES;
    stop := true;
    req := false;
    settle_count := 0;
    stop_recorded := false;
  case after_snapshot:
    drst_low := false;
    undefine drst_low_edges;
    stop := true;
    req := true;
    settle_count := SETTLE_TOGGLES;
    stop_recorded := true;
  endswitch;
  count_odd := !stop;
  ran := count_odd | stop_recorded;
  for i: 1..2 do
    req_s[i] := req;
    drst_s[i] := drst_low;
    count_s[i] := count_odd;
  endfor;
  if stop_recorded then
    ring_stop_age := AGE_MAX;
    ring_stop_current := true;
  else
    undefine ring_stop_age;
    undefine ring_stop_current;
  endif;
end;
endruleset;

-- Pins and clocks

rule "dclk stops"
  !finished & dclk_on
==>
begin
  dclk_on := false;
end;

rule "dclk returns"
  !finished & !dclk_on
==>
begin
  dclk_on := true;
end;

rule "drstn_n falls"
  !finished & !drst_low
==>
begin
  drst_low := true;
  drst_low_edges := 0;
end;

rule "drstn_n rises"
  !finished & drst_low & drst_low_edges = RESET_EDGES
==>
begin
  drst_low := false;
  undefine drst_low_edges;
end;

-- The abstract second domain settles at any time, so the dump may start
-- at any edge after domain 0 is ready.  Its stop point is taken as no
-- earlier than domain 0's, or, when domain 0 has none, as CROSSING_CYCLES
-- old at the dump.
rule "domain 1 settles"
  !finished & phase = settle & !other_settled
==>
begin
  other_settled := true;
end;

rule "snapshot taken"
  finished
==>
begin
end;

-- Domain clock edge

-- At most one dclk edge falls between two core_clk edges, and a core edge
-- that sampled near a dclk edge is followed by another before the next one.
ruleset beat: boolean do
rule "dclk edge"
  !finished & dclk_on & !fresh & !late_taken
==>
var
  gated: boolean;
  next_stop: boolean;
  last: boolean;
begin
  gated := !stop;
  next_stop := req_s[2] | drst_s[2];
  last := gated & next_stop;
  wr_moved := false;
  fresh := true;
  restart_cancelled := false;
  if dead & phase != capture then dead_returned := true; endif;

  -- mark older stop points
  if last then
    for i: slot_t do
      if !isundefined(fifo[i].current) then fifo[i].current := false; endif;
    endfor;
    if drain_valid & drain.last then drain.current := false; endif;
    if !isundefined(ring_stop_current) then ring_stop_current := false; endif;
    stop_recorded := true;
  endif;

  -- write the tap entry
  if gated & (beat | last) then
    if wr_ahead + rd_s_behind[2] = DEPTH then
      dropped := true;
    else
      assert isundefined(fifo[wr_ahead].last) "overwrite of an unread entry";
      fifo[wr_ahead].beat := beat;
      fifo[wr_ahead].last := last;
      if last then fifo[wr_ahead].current := true; endif;
      fifo[wr_ahead].age := 0;
      wr_ahead := wr_ahead + 1;
      wr_moved := true;
    endif;
  endif;

  -- step the free-branch registers
  if next_stop != stop then count_odd := !count_odd; endif;
  stop := next_stop;
  toggle_differs[1] := !toggle_differs[1];
  rd_s_behind[2] := rd_s_behind[1];
  rd_s_behind[1] := 0;
  req_s[2] := req_s[1];
  req_s[1] := req;
  drst_s[2] := drst_s[1];
  drst_s[1] := drst_low;
  if drst_low & drst_low_edges < RESET_EDGES then drst_low_edges := drst_low_edges + 1; endif;
end;
endruleset;

-- Core clock edge

ruleset trig: boolean; cmd: cmd_t; late_wr: boolean do
rule "core_clk edge"
  !finished & (fresh | !late_wr)
==>
var
  toggle_seen: boolean;
  settled: boolean;
  fifo_empty: boolean;
  drain_empty: boolean;
  trigger_now: boolean;
  changed: boolean;
  new_req: boolean;
  read: boolean;
  common_age: age_t;
  old_count: 0..SETTLE_TOGGLES;
  old_timer: 0..DEAD_CYCLES;
  old_quiet: 0..DEAD_QUIET_CYCLES;
  old_dead: boolean;
  confirmed: boolean;
  by_declaration: boolean;
  has_run: boolean;
  seen_age: age_t;
begin
  old_count := settle_count;
  old_timer := dead_timer;
  old_quiet := dead_quiet;
  old_dead := dead;
  toggle_seen := toggle_differs[3];
  confirmed := dead & dead_quiet = DEAD_QUIET_CYCLES;
  settled := settle_count = SETTLE_TOGGLES | confirmed;
  by_declaration := confirmed & settle_count < SETTLE_TOGGLES;
  fifo_empty := wr_s[2] = 0;
  drain_empty := !drain_valid;
  read := false;
  restart_cancelled := false;
  dead_returned := false;
  point_withdrawn := false;

  -- age every recorded time
  for i: slot_t do
    if !isundefined(fifo[i].age) then fifo[i].age := older(fifo[i].age); endif;
  endfor;
  if drain_valid then drain.age := older(drain.age); endif;
  if !isundefined(ring_stop_age) then ring_stop_age := older(ring_stop_age); endif;
  if !isundefined(last_toggle_age) then last_toggle_age := older(last_toggle_age); endif;
  if !isundefined(point_age) then point_age := older(point_age); endif;

  -- take the stop-point registers before this edge updates them
  if !isundefined(last_toggle_age) then seen_age := last_toggle_age; endif;

  -- write the drained entry into the ring
  if drain_valid then
    if drain.beat then ring_beats := true; endif;
    if drain.last then
      ring_stop_age := drain.age;
      ring_stop_current := drain.current;
    endif;
    drain_valid := false;
    undefine drain;
  endif;

  -- read the FIFO unless the dump holds the ring
  if phase != dump & !fifo_empty then
    assert !isundefined(fifo[0].last) "read of an unwritten entry";
    drain := fifo[0];
    drain_valid := true;
    for i: 1..DEPTH-1 do fifo[i-1] := fifo[i]; endfor;
    undefine fifo[DEPTH-1];
    read := true;
  endif;

  -- apply the trigger or the pending command
  trigger_now := trig & phase = capture;
  changed := false;
  if trigger_now then
    if just_restarted then restart_cancelled := true; endif;
    req := true;
    changed := true;
    phase := settle;
  elsif pending != cmd_none & phase = capture then
    new_req := pending = cmd_stop;
    if new_req != req then
      req := new_req;
      changed := true;
    endif;
    pending := cmd_none;
  endif;

  -- accept a command word
  if cmd != cmd_none & !command_used & pending = cmd_none & phase = capture & !trig & settled then
    pending := cmd;
    command_used := true;
  endif;

  -- settle and dead-domain logic
  if changed then
    settle_count := 0;
    dead := false;
    undefine last_toggle_age;
  elsif TOGGLE_WITHDRAWS_DEAD & dead & toggle_seen then
    if settle_count < SETTLE_TOGGLES then settle_count := settle_count + 1; endif;
    dead := false;
  else
    if toggle_seen & settle_count < SETTLE_TOGGLES then settle_count := settle_count + 1; endif;
    if settle_count < SETTLE_TOGGLES & !dead & dead_timer = DEAD_CYCLES &
       !(NO_DEAD_ON_TOGGLE & toggle_seen) then
      -- The timer saturates, so take the latest time that the last toggle
      -- can have.  A later stop point makes the data check stricter.
      dead := true;
      last_toggle_age := DEAD_CYCLES + 1;
    endif;
  endif;
  if toggle_seen then
    dead_timer := 0;
    if dead then last_toggle_age := 0; endif;
  elsif dead_timer < DEAD_CYCLES then
    dead_timer := dead_timer + 1;
  endif;

  -- count quiet cycles since the declaration
  if !old_dead | toggle_seen then
    dead_quiet := 0;
  elsif dead_quiet < DEAD_QUIET_CYCLES then
    dead_quiet := dead_quiet + 1;
  endif;
  just_restarted := changed & !req;

  -- withdraw a stop point taken by declaration
  -- The core can't yet see the edges of the last few cycles, so a toggle
  -- seen before the dump discards the point, and the domain settles again.
  if phase = settle & !trigger_now & POINT_WITHDRAWS & point_taken & point_declared & toggle_seen then
    point_taken := false;
    point_declared := false;
    undefine point_has;
    undefine point_age;
    undefine drain_wait;
    point_withdrawn := true;

  -- take the stop point once settled and drained
  elsif phase = settle & !trigger_now & !point_taken & settled & fifo_empty & drain_empty &
        !(POINT_WITHDRAWS & by_declaration & toggle_seen) then
    point_taken := true;
    point_declared := by_declaration;
    point_has := true;
    has_run := RAN_FROM_RING ? !isundefined(ring_stop_age) : ran;
    if EMPTY_STOP_POINT & !RAN_FROM_RING & !has_run then
      point_has := false;
    elsif confirmed & count_s[2] then
      dump_dead_running := true;
      point_age := seen_age;
    elsif count_s[2] then
      error "domain settled as running without being declared dead";
    elsif !isundefined(ring_stop_age) then
      point_age := ring_stop_age;
    elsif EMPTY_STOP_POINT & !has_run then
      point_has := false;
    else
      assert !ring_beats "ring has beats but no stop point";
      error "domain has no stop point since core reset";
    endif;
    if !confirmed then
      assert stop & !count_odd "count reads stopped while the domain runs";
      assert wr_ahead = 0 "entries left in the FIFO at the stop point";
      assert !stop_recorded | ring_stop_current "ring stop point is not the last gated edge";
    endif;
    wait_step();

  -- start the dump
  elsif phase = settle & !trigger_now & point_taken & other_settled & fifo_empty & drain_empty then
    dump_with_drst := drst_low;
    if !point_has then
      assert !ring_beats "domain without a stop point has beats in its ring";
    endif;
    -- Without a point of domain 0, the common stop point is domain 1's,
    -- which is older than the crossing, or all ones.  A beat that the core
    -- can't see yet belongs to the next snapshot in both cases.
    common_age := point_has ? point_age : CROSSING_CYCLES;
    for i: slot_t do
      if !isundefined(fifo[i].beat) then
        assert !fifo[i].beat | fifo[i].age < common_age
          "beat before the common stop point left in the FIFO";
        if fifo[i].beat & !point_has then beat_left := true; endif;
      endif;
    endfor;
    phase := dump;
    finished := true;

  elsif phase = settle & !trigger_now then
    if !settled & !point_taken then
      assert settle_count > old_count | dead_timer > old_timer |
             dead_quiet > old_quiet | (dead & !old_dead) "settle makes no progress";
      undefine drain_wait;
    else
      wait_step();
    endif;
  endif;
  if count_s[2] then ran := true; endif;

  -- shift the synchronizers
  toggle_differs[3] := toggle_differs[2];
  toggle_differs[2] := toggle_differs[1];
  toggle_differs[1] := false;
  count_s[2] := count_s[1];
  count_s[1] := count_odd;
  wr_s[2] := wr_s[1];
  wr_s[1] := (late_wr & wr_moved) ? wr_ahead - 1 : wr_ahead;
  late_taken := fresh & late_wr & wr_moved;
  fresh := false;
  undefine wr_moved;

  -- keep the pointers relative to the read pointer
  if read then
    wr_ahead := wr_ahead - 1;
    for i: 1..2 do
      wr_s[i] := wr_s[i] - 1;
      rd_s_behind[i] := rd_s_behind[i] + 1;
    endfor;
  endif;
end;
endruleset;

-- Properties

invariant "count parity follows the stop register"
  count_odd = !stop;

invariant "core never sees more entries than were written"
  wr_s[2] <= wr_s[1] & wr_s[1] <= wr_ahead;

-- Ages saturate at AGE_MAX, so no FIFO entry may reach it.
invariant "FIFO entries drain before their age saturates"
  forall i: slot_t do isundefined(fifo[i].age) | fifo[i].age < AGE_MAX endforall;

-- FIFO_DEPTH is at least 10, so runs that overflow the model's FIFO are
-- dropped.
assume "FIFO deep enough"
  !dropped;

cover "restart cancelled one cycle later by a trigger" restart_cancelled;
cover "dead domain clock returns during a snapshot" dead_returned;
cover "dump with drstn_n held low" dump_with_drst;
cover "dump of a dead domain that reads running" dump_dead_running;
cover "stop point withdrawn before the dump" point_withdrawn;
cover "beat left in the FIFO for the next snapshot" beat_left;
