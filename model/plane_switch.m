-- Plane monitor and switch rule of sar_slice, with one port's cells through both deskew stores

const
  -- 0 is the level rule of the design. 1 is the rejected event rule, which
  -- switches only when the selected plane's fail latch sets and the other plane
  -- is not failed. make model checks that 1 fails.
  SWITCH_RULE: 0;

  -- Whether the marker that takes a plane from SYNC to ALIGNED has its own cell
  -- written. make model checks that false loses a cell after a switch.
  MARKER_WRITTEN: true;

  LOSS_FRAMES: 1;
  ERR_LIMIT: 2;

  -- A plane writes each cell SKEW slots ahead of its read. POSITIONS must
  -- exceed both skews, and CELL_COUNT must be a multiple of POSITIONS and of
  -- CELLS_PER_FRAME so that positions and markers repeat with the numbering.
  CELLS_PER_FRAME: 2;
  POSITIONS: 3;
  CELL_COUNT: 6;
  SKEW_A: 1;
  SKEW_B: 2;

type
  plane_t: enum { PLANE_A, PLANE_B };
  align_t: enum { HUNT, SYNC, ALIGNED };
  phase_t: enum { LOCAL_BOUNDARY, READ_BOUNDARY, SLOT };
  plane_event_t: enum { LINK_DOWN, LINK_UP, MARKER, HEADER_ERROR };
  cell_t: 0..CELL_COUNT - 1;
  position_t: 0..POSITIONS - 1;
  loss_t: 0..LOSS_FRAMES + 1;
  count_t: 0..ERR_LIMIT;

  -- directed sequences of the switch rule
  recovery_t: enum { RECOVERY_IDLE, B_FAILED, BOTH_FAILED, B_CLEARED };
  realign_t: enum { REALIGN_IDLE, HOLDING };

  entry_t: record
    occupied: boolean;
    cell: cell_t;
  end;

  plane_state_t: record
    link: boolean;
    state: align_t;
    failed: boolean;
    loss: loss_t;
    errors_now: count_t;
    errors_last: count_t;
    clear_pending: boolean;
    newly_failed: boolean;
    store: array [position_t] of entry_t;
  end;

var
  plane: array [plane_t] of plane_state_t;
  phase: phase_t;
  cell_index: cell_t;
  selected: plane_t;
  force_enable: boolean;
  forced_plane: plane_t;
  frame_intact: boolean;
  recovery: recovery_t;
  realign: realign_t;

function other(p: plane_t): plane_t;
begin
  return p = PLANE_A ? PLANE_B : PLANE_A;
end;

function skew(p: plane_t): cell_t;
begin
  return p = PLANE_A ? SKEW_A : SKEW_B;
end;

function aligned(p: plane_t): boolean;
begin
  return plane[p].state = ALIGNED;
end;

function healthy(p: plane_t): boolean;
begin
  return plane[p].state = ALIGNED & !plane[p].failed;
end;

procedure empty_history(p: plane_t);
begin
  plane[p].loss := 0;
  plane[p].errors_now := 0;
  plane[p].errors_last := 0;
end;

-- A host clear pulse outside the local frame boundary
procedure apply_clear(p: plane_t);
begin
  if plane[p].clear_pending then
    plane[p].failed := false;
    empty_history(p);
    plane[p].clear_pending := false;
    if p = PLANE_B & recovery = BOTH_FAILED & plane[PLANE_A].failed then
      recovery := B_CLEARED;
    endif;
  endif;
end;

-- Aligner and header check
procedure plane_event(p: plane_t; event: plane_event_t);
begin
  switch plane[p].state
  case HUNT:
    switch event
    case LINK_DOWN:
      plane[p].link := false;
    case LINK_UP:
      plane[p].link := true;
    case MARKER:
      if plane[p].link then
        plane[p].state := SYNC;
      endif;
    else
      error "header error reported while hunting";
    endswitch;

  case SYNC:
    switch event
    case LINK_DOWN:
      plane[p].link := false;
      plane[p].state := HUNT;
    case MARKER:
      plane[p].state := ALIGNED;
    else
      error "unexpected plane event in SYNC";
    endswitch;

  case ALIGNED:
    switch event
    case LINK_DOWN:
      plane[p].link := false;
      plane[p].state := HUNT;
      if p = selected & phase = SLOT then
        frame_intact := false;
      endif;
    case MARKER:
    case HEADER_ERROR:
      if plane[p].errors_now < ERR_LIMIT then
        plane[p].errors_now := plane[p].errors_now + 1;
      endif;
    else
      error "unexpected plane event in ALIGNED";
    endswitch;
  endswitch;
end;

-- Fail detection at the local frame boundary
procedure monitor(p: plane_t);
var
  loss_next: loss_t;
  set: boolean;
  was_failed: boolean;
begin
  was_failed := plane[p].failed;

  if aligned(p) then
    loss_next := 0;
  elsif plane[p].loss <= LOSS_FRAMES then
    loss_next := plane[p].loss + 1;
  else
    loss_next := plane[p].loss;
  endif;
  set := loss_next > LOSS_FRAMES
       | (ERR_LIMIT != 0 & plane[p].errors_now + plane[p].errors_last >= ERR_LIMIT);

  -- The fail is taken from the history before a clear in the same cycle, and
  -- the clear still empties the history.
  if set & plane[p].clear_pending then
    plane[p].failed := true;
    empty_history(p);
    cover "set and clear at one boundary" true;
  elsif set then
    plane[p].failed := true;
    plane[p].loss := loss_next;
    plane[p].errors_last := plane[p].errors_now;
    plane[p].errors_now := 0;
  elsif plane[p].clear_pending then
    plane[p].failed := false;
    empty_history(p);
  else
    plane[p].loss := loss_next;
    plane[p].errors_last := plane[p].errors_now;
    plane[p].errors_now := 0;
  endif;
  plane[p].clear_pending := false;

  if SWITCH_RULE = 1 then
    plane[p].newly_failed := !was_failed & plane[p].failed;
  endif;
end;

-- Switch rule at the read-side frame boundary
procedure switch_rule();
var
  previous: plane_t;
begin
  previous := selected;

  if force_enable then
    selected := forced_plane;
  elsif SWITCH_RULE = 0 then
    if !healthy(selected) & healthy(other(selected)) then
      selected := other(selected);
    endif;
  else
    if plane[selected].newly_failed & !plane[other(selected)].failed then
      selected := other(selected);
    endif;
  endif;

  if SWITCH_RULE = 1 then
    for p: plane_t do
      plane[p].newly_failed := false;
    endfor;
  endif;

  if selected != previous then
    cover "plane switched" true;
  endif;
end;

-- B fails, A fails, B is cleared
procedure track_recovery();
begin
  switch recovery
  case RECOVERY_IDLE:
    if selected = PLANE_A & plane[PLANE_B].failed & !plane[PLANE_A].failed & !force_enable then
      recovery := B_FAILED;
    endif;
  case B_FAILED:
    if !plane[PLANE_B].failed | force_enable then
      recovery := RECOVERY_IDLE;
    elsif plane[PLANE_A].failed then
      recovery := BOTH_FAILED;
    endif;
  case BOTH_FAILED:
    if !plane[PLANE_A].failed | force_enable then
      recovery := RECOVERY_IDLE;
    elsif !plane[PLANE_B].failed then
      recovery := B_CLEARED;
    endif;
  case B_CLEARED:
    if !plane[PLANE_A].failed | plane[PLANE_B].failed | force_enable then
      recovery := RECOVERY_IDLE;
    endif;
  endswitch;
end;

-- A fails while B is unaligned
procedure track_realign();
begin
  switch realign
  case REALIGN_IDLE:
    if selected = PLANE_A & plane[PLANE_A].failed & !aligned(PLANE_B)
       & !plane[PLANE_B].failed & !force_enable then
      realign := HOLDING;
    endif;
  case HOLDING:
    if !plane[PLANE_A].failed | plane[PLANE_B].failed | force_enable then
      realign := REALIGN_IDLE;
    endif;
  endswitch;
end;

procedure write_cell(p: plane_t);
var
  cell: cell_t;
  position: position_t;
  was_aligned: boolean;
begin
  cell := (cell_index + skew(p)) % CELL_COUNT;
  position := cell % POSITIONS;
  was_aligned := aligned(p);

  if cell % CELLS_PER_FRAME = 0 then
    plane_event(p, MARKER);
  endif;

  if aligned(p) & (was_aligned | MARKER_WRITTEN) then
    assert !plane[p].store[position].occupied "deskew position rewritten before its read";
    plane[p].store[position].occupied := true;
    plane[p].store[position].cell := cell;
  endif;
end;

procedure read_cell();
var
  position: position_t;
begin
  position := cell_index % POSITIONS;

  if plane[selected].store[position].occupied then
    assert plane[selected].store[position].cell = cell_index "delivered cell out of order or repeated";
  else
    assert !frame_intact "cell lost while the selected plane stayed aligned";
    cover "cell lost" true;
  endif;

  for p: plane_t do
    plane[p].store[position].occupied := false;
    undefine plane[p].store[position].cell;
  endfor;
end;

startstate "after core reset"
begin
  for p: plane_t do
    plane[p].link := true;
    plane[p].state := HUNT;
    plane[p].failed := false;
    empty_history(p);
    plane[p].clear_pending := false;
    if SWITCH_RULE = 1 then
      plane[p].newly_failed := false;
    else
      undefine plane[p].newly_failed;
    endif;
    for position: position_t do
      plane[p].store[position].occupied := false;
      undefine plane[p].store[position].cell;
    endfor;
  endfor;
  phase := LOCAL_BOUNDARY;
  cell_index := 0;
  selected := PLANE_A;
  force_enable := false;
  undefine forced_plane;
  undefine frame_intact;
  recovery := RECOVERY_IDLE;
  realign := REALIGN_IDLE;
end;

-- Grid
rule "local frame boundary"
  phase = LOCAL_BOUNDARY
==>
begin
  for p: plane_t do
    monitor(p);
  endfor;
  track_recovery();
  track_realign();
  phase := READ_BOUNDARY;
end;

rule "read-side frame boundary"
  phase = READ_BOUNDARY
==>
begin
  switch_rule();

  if recovery = B_CLEARED & aligned(PLANE_B) & plane[PLANE_A].failed
     & !plane[PLANE_B].failed & !force_enable then
    assert selected = PLANE_B "no switch to the cleared plane B while A is failed";
    cover "B taken after clear while A failed" true;
    recovery := RECOVERY_IDLE;
  endif;

  if realign = HOLDING & plane[PLANE_A].failed & !plane[PLANE_B].failed
     & !force_enable then
    if aligned(PLANE_B) then
      assert selected = PLANE_B "no switch to plane B once aligned";
      cover "B taken once realigned" true;
      realign := REALIGN_IDLE;
    else
      assert selected = PLANE_A "switch to plane B while unaligned";
      cover "held on failed A while B unaligned" true;
    endif;
  endif;

  if force_enable then
    assert selected = forced_plane "forced plane not taken";
  else
    assert !(healthy(PLANE_A) | healthy(PLANE_B)) | healthy(selected)
      "selected plane unhealthy while the other is healthy";
  endif;

  frame_intact := aligned(selected);

  for p: plane_t do
    apply_clear(p);
  endfor;
  phase := SLOT;
end;

rule "cell slot"
  phase = SLOT
==>
begin
  for p: plane_t do
    write_cell(p);
  endfor;
  read_cell();

  for p: plane_t do
    apply_clear(p);
  endfor;

  cell_index := (cell_index + 1) % CELL_COUNT;
  if cell_index % CELLS_PER_FRAME = 0 then
    phase := LOCAL_BOUNDARY;
    undefine frame_intact;
  endif;
end;

-- Plane events
ruleset p: plane_t do
  rule "link down"
    plane[p].link
  ==>
  begin
    plane_event(p, LINK_DOWN);
  end;

  rule "link up"
    !plane[p].link
  ==>
  begin
    plane_event(p, LINK_UP);
  end;

  rule "header error"
    aligned(p) & plane[p].errors_now < ERR_LIMIT
  ==>
  begin
    plane_event(p, HEADER_ERROR);
  end;
endruleset;

-- Host writes to MON_CONTROL
ruleset p: plane_t do
  rule "host clears fail"
    !plane[p].clear_pending
  ==>
  begin
    plane[p].clear_pending := true;
  end;

  rule "host forces plane"
    !force_enable | forced_plane != p
  ==>
  begin
    force_enable := true;
    forced_plane := p;
    recovery := RECOVERY_IDLE;
    realign := REALIGN_IDLE;
  end;
endruleset;

rule "host releases force"
  force_enable
==>
begin
  force_enable := false;
  undefine forced_plane;
end;

-- A cell can always be delivered again
liveness "selected plane delivers"
  phase = SLOT & plane[selected].store[cell_index % POSITIONS].occupied;
