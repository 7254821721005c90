-- Stop handshake and FIFO pointers

const
  DEPTH: 2;
  SETTLE_TOGGLES: 8;
  DEAD_CYCLES: 4;
  RESET_EDGES: 4;

  -- STOP and RESTART with drstn_n pulses run past five minutes, so each
  -- run takes one of them.
  STOP_COMMANDS: true;
  DRSTN_PULSES: false;

  -- Resolutions of the findings in README.rst.  The earlier text is
  -- COUNT_REALIGNS false, RESET_PULSES 0, EMPTY_STOP_POINT false,
  -- NO_DEAD_ON_TOGGLE false, DEAD_QUIET_CYCLES 0, TOGGLE_WITHDRAWS_DEAD
  -- false, RAN_FROM_RING false and POINT_WITHDRAWS false.
  COUNT_REALIGNS: true;
  RESET_PULSES: 3;
  EMPTY_STOP_POINT: true;
  NO_DEAD_ON_TOGGLE: true;
  DEAD_QUIET_CYCLES: 4;
  TOGGLE_WITHDRAWS_DEAD: true;
  RAN_FROM_RING: true;
  POINT_WITHDRAWS: true;

type
  ahead_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  edges_t: 0..RESET_EDGES;
  cmd_t: enum { cmd_none, cmd_stop, cmd_restart };
  phase_t: enum { capture, settle, dump };
  entry_t: record
    last: boolean;
    current: boolean;
  end;

var
  -- clocks and pins
  dclk_on: boolean;
  fresh: boolean;
  late_taken: boolean;
  core_low: boolean;
  drst_low: boolean;
  core_low_edges: edges_t;
  dclk_low_edges: edges_t;
  drst_low_edges: edges_t;

  -- domain side, free branch
  req_s: array [1..2] of boolean;
  drst_s: array [1..2] of boolean;
  crst_s: array [1..2] of boolean;
  rst_s: array [1..2] of boolean;
  stop: boolean;
  count_odd: boolean;
  rd_s_behind: array [1..2] of ahead_t;
  released: boolean;

  -- domain side, gated branch
  wr_ahead: ahead_t;
  fifo: array [slot_t] of entry_t;

  -- values before the last dclk edge, for a late first stage
  toggle_moved: boolean;
  count_prev: boolean;
  wr_moved: boolean;

  -- core side
  core_held: boolean;
  req: boolean;
  pending: cmd_t;
  phase: phase_t;
  -- The toggle's phase carries no information, so each stage is kept as
  -- whether it differs from the stage before it.
  toggle_differs: array [1..3] of boolean;
  count_s: array [1..2] of boolean;
  wr_s: array [1..2] of ahead_t;
  drain_valid: boolean;
  drain: entry_t;
  ring_has_stop: boolean;
  ring_stop_current: boolean;
  settle_count: 0..SETTLE_TOGGLES;
  dead_timer: 0..DEAD_CYCLES;
  dead: boolean;
  dead_quiet: 0..DEAD_QUIET_CYCLES;
  just_restarted: boolean;
  ran: boolean;
  dumped_dead: boolean;

  -- observer
  beats_written: boolean;
  beat_recorded: boolean;
  stop_recorded: boolean;
  gated_in_reset: 0..4;
  dropped: boolean;
  restart_cancelled: boolean;
  dead_returned: boolean;
  dump_with_drst: boolean;

procedure reset_core();
begin
  core_held := true;
  req := false;
  pending := cmd_none;
  phase := capture;
  for i: 1..3 do toggle_differs[i] := false; endfor;
  for i: 1..2 do count_s[i] := false; wr_s[i] := 0; endfor;
  drain_valid := false;
  undefine drain;
  ring_has_stop := false;
  undefine ring_stop_current;
  settle_count := 0;
  dead_timer := 0;
  dead := false;
  dead_quiet := 0;
  just_restarted := false;
  ran := false;
  dumped_dead := false;
end;

procedure reset_domain();
begin
  for i: 1..2 do
    rst_s[i] := true;
    rd_s_behind[i] := 0;
  endfor;
  wr_ahead := 0;
  count_odd := false;
  released := false;
  undefine toggle_moved;
  undefine count_prev;
  undefine wr_moved;
  undefine fifo;
end;

procedure reset_observer();
begin
  stop_recorded := false;
  beats_written := false;
  beat_recorded := false;
  gated_in_reset := 0;
end;

-- A core reset clears every register but the request and drstn_n
-- synchronizers and the stop register, so starting in reset from each of
-- their values covers a core reset at any time.
ruleset clock_running: boolean; old_stop: boolean; old_req: boolean;
        drst_pin: boolean; old_drst: boolean do
startstate "core reset asserted"
begin
  dclk_on := clock_running;
  fresh := false;
  late_taken := false;
  core_low := true;
  core_low_edges := 0;
  dclk_low_edges := 0;
  drst_low := drst_pin;
  if drst_pin then drst_low_edges := 0; else undefine drst_low_edges; endif;
  for i: 1..2 do
    req_s[i] := old_req;
    drst_s[i] := old_drst;
    crst_s[i] := false;
  endfor;
  stop := old_stop;
  reset_domain();
  reset_core();
  reset_observer();
  dropped := false;
  restart_cancelled := false;
  dead_returned := false;
  dump_with_drst := false;
end;
endruleset;

-- Pins and clocks

rule "dclk stops"
  dclk_on
==>
begin
  dclk_on := false;
end;

rule "dclk returns"
  !dclk_on
==>
begin
  dclk_on := true;
end;

rule "core_rst_n rises"
  core_low & core_low_edges = RESET_EDGES & (dclk_low_edges = RESET_EDGES | !dclk_on)
==>
begin
  core_low := false;
  undefine core_low_edges;
  undefine dclk_low_edges;
end;

rule "drstn_n falls"
  DRSTN_PULSES & !drst_low
==>
begin
  drst_low := true;
  drst_low_edges := 0;
end;

rule "drstn_n rises"
  drst_low & drst_low_edges = RESET_EDGES
==>
begin
  drst_low := false;
  undefine drst_low_edges;
end;

-- Domain clock edge

-- At most one dclk edge falls between two core_clk edges, because the
-- fastest dclk period (20 ns) is longer than the core period (12 ns).
-- For the same reason a core edge that sampled near a dclk edge is followed
-- by another core edge before the next dclk edge.
ruleset beat: boolean do
rule "dclk edge"
  dclk_on & !fresh & !late_taken
==>
var
  in_reset: boolean;
  gated: boolean;
  next_stop: boolean;
  last: boolean;
begin
  in_reset := rst_s[2];
  gated := !stop;
  next_stop := req_s[2] | drst_s[2] | crst_s[2];
  last := gated & next_stop;
  toggle_moved := !in_reset;
  count_prev := count_odd;
  wr_moved := false;
  fresh := true;
  restart_cancelled := false;
  if dead & phase != capture then dead_returned := true; endif;

  -- count gated edges in reset and number the stop
  if gated then
    if in_reset & gated_in_reset < 4 then gated_in_reset := gated_in_reset + 1; endif;
  endif;
  if last then
    for i: slot_t do
      if !isundefined(fifo[i].current) then fifo[i].current := false; endif;
    endfor;
    if drain_valid & drain.last then drain.current := false; endif;
    if ring_has_stop then ring_stop_current := false; endif;
    stop_recorded := !in_reset;
  endif;

  -- write the tap entry
  if gated & !in_reset & (beat | last) then
    if wr_ahead + rd_s_behind[2] = DEPTH then
      assert phase != dump | dumped_dead "overflow while the dump holds a live domain";
      dropped := true;
    else
      assert isundefined(fifo[wr_ahead].last) "overwrite of an unread entry";
      fifo[wr_ahead].last := last;
      if last then fifo[wr_ahead].current := true; endif;
      if beat then beat_recorded := true; endif;
      if beat & !stop_recorded then beats_written := true; endif;
      wr_ahead := wr_ahead + 1;
      wr_moved := true;
    endif;
  endif;

  -- drop the beat record once a stop point exists
  if stop_recorded then undefine beats_written; endif;

  -- step the free-branch registers
  released := false;
  if in_reset then
    count_odd := false;
    rd_s_behind[1] := 0;
    rd_s_behind[2] := 0;
  else
    if COUNT_REALIGNS then
      if count_odd = next_stop then count_odd := !count_odd; endif;
    elsif next_stop != stop then
      count_odd := !count_odd;
    endif;
    toggle_differs[1] := !toggle_differs[1];
    rd_s_behind[2] := rd_s_behind[1];
    rd_s_behind[1] := 0;
  endif;
  stop := next_stop;

  -- shift the synchronizers
  req_s[2] := req_s[1];
  req_s[1] := req;
  drst_s[2] := drst_s[1];
  drst_s[1] := drst_low;
  crst_s[2] := crst_s[1];
  crst_s[1] := core_low;
  if !core_low then
    released := rst_s[2] & !rst_s[1];
    rst_s[2] := rst_s[1];
    rst_s[1] := false;
  endif;

  -- count edges for the reset lengths
  if core_low & dclk_low_edges < RESET_EDGES then dclk_low_edges := dclk_low_edges + 1; endif;
  if drst_low & drst_low_edges < RESET_EDGES then drst_low_edges := drst_low_edges + 1; endif;
end;
endruleset;

-- Core clock edge

-- A first synchronizer stage that samples near a dclk edge may resolve to
-- the old value.  Each crossing resolves on its own, so the toggle, the
-- count and the write pointer can arrive one cycle apart.
ruleset trig: boolean; cmd: cmd_t; late_toggle: boolean; late_count: boolean; late_wr: boolean do
rule "core_clk edge"
  fresh | !(late_toggle | late_count | late_wr)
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
  old_dead: boolean;
  confirmed: boolean;
  held_back: boolean;
  has_run: boolean;
begin
  toggle_seen := toggle_differs[3];
  old_dead := dead;
  confirmed := dead & dead_quiet = DEAD_QUIET_CYCLES;
  settled := settle_count = SETTLE_TOGGLES | confirmed;
  held_back := POINT_WITHDRAWS & confirmed & settle_count < SETTLE_TOGGLES & toggle_seen;
  fifo_empty := wr_s[2] = 0;
  read := false;
  drain_empty := !drain_valid;
  restart_cancelled := false;
  dead_returned := false;

  if core_held then
    if core_low then
      if core_low_edges < RESET_EDGES then core_low_edges := core_low_edges + 1; endif;
    else
      core_held := false;
    endif;
  else

    -- write the drained entry into the ring
    if drain_valid then
      if drain.last then
        ring_has_stop := true;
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
    if STOP_COMMANDS & cmd != cmd_none & pending = cmd_none & phase = capture & !trig & settled then
      pending := cmd;
    endif;

    -- settle and dead-domain logic
    if changed then
      settle_count := 0;
      dead := false;
    elsif TOGGLE_WITHDRAWS_DEAD & dead & toggle_seen then
      if settle_count < SETTLE_TOGGLES then settle_count := settle_count + 1; endif;
      dead := false;
    else
      if toggle_seen & settle_count < SETTLE_TOGGLES then settle_count := settle_count + 1; endif;
      if settle_count < SETTLE_TOGGLES & dead_timer = DEAD_CYCLES &
         !(NO_DEAD_ON_TOGGLE & toggle_seen) then
        dead := true;
      endif;
    endif;
    if toggle_seen then
      dead_timer := 0;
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

    -- step the sequencer
    -- The stop point is taken at the dump's edge, so a toggle that would
    -- withdraw a point taken by declaration only holds the dump back.
    if phase = settle & !trigger_now then
      if settled & fifo_empty & drain_empty & !held_back then
        dump_with_drst := drst_low;
        has_run := RAN_FROM_RING ? ring_has_stop : ran;
        dumped_dead := confirmed;
        if !confirmed then
          assert !count_s[2] "domain settled as running without being declared dead";
          assert stop "count reads stopped while the domain runs";
          assert count_s[2] = count_odd "change count has not crossed after eight toggles";
          assert wr_ahead = 0 "entries left in the FIFO at the dump";
          if EMPTY_STOP_POINT & !has_run then
            assert !beat_recorded "domain that has not run has recorded beats";
            assert !stop_recorded "domain that has not run has a stop point";
          elsif stop_recorded then
            assert ring_has_stop & ring_stop_current "ring stop point is not the last gated edge";
          else
            assert !beats_written "ring has beats but no stop point";
            error "domain has no stop point since core reset";
          endif;
        endif;
        phase := dump;
      endif;
    elsif phase = dump then
      dump_with_drst := false;
      phase := capture;
    endif;
    if count_s[2] then ran := true; endif;
  endif;

  -- shift the synchronizers
  if !core_held then
    toggle_differs[3] := toggle_differs[2];
    toggle_differs[2] := toggle_differs[1] != (late_toggle & toggle_moved);
    toggle_differs[1] := late_toggle & toggle_moved;
    count_s[2] := count_s[1];
    count_s[1] := late_count ? count_prev : count_odd;
    wr_s[2] := wr_s[1];
    wr_s[1] := (late_wr & wr_moved) ? wr_ahead - 1 : wr_ahead;
  endif;

  -- keep the pointers relative to the read pointer
  if read then
    wr_ahead := wr_ahead - 1;
    for i: 1..2 do
      wr_s[i] := wr_s[i] - 1;
      rd_s_behind[i] := rd_s_behind[i] + 1;
    endfor;
  endif;
  late_taken := fresh & ((late_toggle & toggle_moved) | (late_count & count_prev != count_odd) |
                         (late_wr & wr_moved));
  fresh := false;
  undefine toggle_moved;
  undefine count_prev;
  undefine wr_moved;
end;
endruleset;

-- Properties

-- The count realigns at the first edge after the domain reset releases.
invariant "count parity follows the stop register"
  (!rst_s[2] & !released) -> (count_odd = !stop);

invariant "gclk pulses while the tap is in reset"
  gated_in_reset <= RESET_PULSES;

-- Pointers are kept as distances from the read pointer, so a writer that
-- sees fewer entries than are held is a range error.
invariant "core never sees more entries than were written"
  wr_s[2] <= wr_s[1] & wr_s[1] <= wr_ahead;

invariant "writer never sees more room than there is"
  wr_ahead + rd_s_behind[2] <= DEPTH & rd_s_behind[1] <= rd_s_behind[2];

invariant "pointers start from zero together"
  (rst_s[2] -> (wr_ahead = 0 & rd_s_behind[1] = 0 & rd_s_behind[2] = 0)) &
  (core_held -> (wr_ahead = 0 & wr_s[1] = 0 & wr_s[2] = 0));

-- A FIFO of two entries fills in normal capture, because the pointer round
-- trip is longer than two dclk cycles, and when a dead domain returns in a
-- dump.  FIFO_DEPTH is at least 10, so runs that overflow are dropped.
assume "FIFO deep enough"
  !dropped;

cover "restart cancelled one cycle later by a trigger" !STOP_COMMANDS | restart_cancelled;
cover "dead domain clock returns during a snapshot" dead_returned;
cover "dump with drstn_n held low" dump_with_drst;
