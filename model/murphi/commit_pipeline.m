-- Commit pipeline, one rule firing per clk cycle. The splitter is reduced to
-- the broadcast, fault, progress and credit registers that it drives, and
-- chooses one element a cycle. Every register reads its source's value from
-- before the edge, so the stages below are updated from the L2 end back.

const
  SLICES: 2;
  TAGS: 2;
  SLOTS: 3;
  PARK: 1;
  ELEMS: 2;
  LINE_ELEMS: 2;
  L2_CREDITS: 1;
  MAX_LINES: 4;
  CP_STAGES: 4;
  GRANT_TO_L2: 8;
  GRANT_TO_REPORT: 8;
  PROGRESS_BOUND: 48;
  QUEUE: 1;
  LINE_COUNT: 8;

type
  slice_t: 0..SLICES-1;
  tag_t: 0..TAGS-1;
  held_t: 0..TAGS;
  elem_t: 0..ELEMS-1;
  pointer_t: 0..ELEMS;
  piece_t: 0..1;
  lines_t: 0..MAX_LINES;
  slot_count_t: 0..SLOTS;
  park_count_t: 0..PARK;
  credit_t: 0..L2_CREDITS;
  line_elems_t: 0..LINE_ELEMS;
  delay_t: 0..GRANT_TO_L2;
  queue_count_t: 0..QUEUE;
  -- cumulative line counts wrap, and LINE_COUNT is above the six lines that
  -- the slots hold, so a record is never a wrap away from the grant count
  count_t: 0..LINE_COUNT-1;
  status_t: enum {COMPLETE, FAULTED, KILLED};
  bc_kind_t: enum {BC_NONE, BC_HIT, BC_NEW, BC_CLOSE};
  observed_t: enum {ABSENT, SENT, WRITTEN};
  phase_t: enum {IDLE, GENERATE, CLOSE, ENDING};
  decision_t: enum {WAIT, WHOLE, TRIM, DROP};
  action_t: enum {A_IDLE, A_START, A_MASKED, A_ACTIVE, A_CLOSE, A_END};

  line_t: record
    tag: tag_t;
    first: elem_t;
    last: elem_t;
    bytes: array [elem_t] of array [piece_t] of boolean;
  end;

  slot_t: record
    line: line_t;
  end;

  bc_t: record
    kind: bc_kind_t;
    tag: tag_t;
    elem: elem_t;
    piece: piece_t;
  end;

  fault_t: record
    valid: boolean;
    tag: tag_t;
    trim: boolean;
    elem: elem_t;
  end;

  entry_t: record
    tag: tag_t;
    killed: boolean;
  end;

  fault_record_t: record
    valid: boolean;
    tag: tag_t;
    index: pointer_t;
  end;

  cp_t: record
    valid: boolean;
    tag: tag_t;
    passed: pointer_t;
    finished: boolean;
    status: status_t;
    lines: lines_t;
  end;

  grant_t: record
    valid: boolean;
    trim: boolean;
    drop: boolean;
  end;

  slice_state_t: record
    station: bc_t;
    open_valid: boolean;
    open: line_t;
    hd_open_valid: boolean;
    hd_open_tag: tag_t;
    hd_open_first: elem_t;
    park: array [0..PARK-1] of line_t;
    park_count: park_count_t;
    slot: array [0..SLOTS-1] of slot_t;
    slot_count: slot_count_t;
    granted_count: slot_count_t;
    grant: array [slice_t] of grant_t;
    fault: fault_t;
    cr_slot: boolean;
    cr_park: boolean;
    c0_slot: boolean;
    c0_park: boolean;
  end;

var
  -- sequencer and reference image
  sq_restart: boolean;
  sq_ready: boolean;
  ob_piece: array [tag_t] of array [elem_t] of array [piece_t] of observed_t;
  ob_limit: array [tag_t] of pointer_t;
  ob_faulted: array [tag_t] of boolean;
  ob_finished: array [tag_t] of boolean;
  ob_restart: array [tag_t] of boolean;
  ob_must_kill: array [tag_t] of boolean;

  -- splitter
  sp_held: held_t;
  sp_oldest: tag_t;
  sp_queue: array [0..QUEUE-1] of entry_t;
  sp_queue_count: queue_count_t;
  sp_kill_mode: boolean;
  sp_phase: phase_t;
  sp_tag: tag_t;
  sp_elem: pointer_t;
  sp_sent: pointer_t;
  sp_lines: lines_t;
  sp_status: status_t;
  sp_fault_index: pointer_t;
  sp_open: array [slice_t] of boolean;
  sp_open_elems: array [slice_t] of line_elems_t;
  sp_slot_credit: array [slice_t] of slot_count_t;
  sp_park_credit: array [slice_t] of park_count_t;
  bc: array [slice_t] of bc_t;
  sp_fault: fault_t;
  fb: fault_t;
  cp: array [0..CP_STAGES-1] of cp_t;

  -- slices
  sl: array [slice_t] of slice_state_t;

  -- arbiter, drain chain and L2
  ar_oldest: tag_t;
  ar_ended: held_t;
  ar_pointer: pointer_t;
  ar_fault: fault_record_t;
  ar_end_status: array [tag_t] of status_t;
  ar_end_lines: array [tag_t] of count_t;
  ar_line_total: count_t;
  ar_granted: count_t;
  ar_completed: held_t;
  report_stage: array [0..GRANT_TO_REPORT-1] of boolean;
  ar_credit: credit_t;
  drain_valid: boolean;
  drain_line: line_t;
  drain_left: delay_t;
  l2_queue: credit_t;
  stall: 0..PROGRESS_BOUND;

function current_tag(): tag_t;
begin
  return sp_tag;
end;

-- age of a head in the arbiter's compare
function age(t: tag_t): held_t;
begin
  return (t + TAGS - ar_oldest) % TAGS;
end;

-- age in the reference image, from the sequencer's view
function issue_age(t: tag_t): held_t;
begin
  return (t + TAGS - sp_oldest) % TAGS;
end;

function line_elements(line: line_t): pointer_t;
var
  count: pointer_t;
begin
  count := 0;
  for e: elem_t do
    if line.bytes[e][0] | line.bytes[e][1] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- hd_ registers: slot and park state with the same-cycle bypass, the open
-- line one edge after its merge
function head_valid(s: slice_t): boolean;
begin
  return sl[s].slot_count > sl[s].granted_count | sl[s].park_count > 0 | sl[s].hd_open_valid;
end;

function head_ready(s: slice_t): boolean;
begin
  return sl[s].slot_count > sl[s].granted_count;
end;

function head_full(s: slice_t): boolean;
begin
  return sl[s].park_count = PARK;
end;

function head_tag(s: slice_t): tag_t;
begin
  if head_ready(s) then
    return sl[s].slot[sl[s].granted_count].line.tag;
  elsif sl[s].park_count > 0 then
    return sl[s].park[0].tag;
  else
    return sl[s].hd_open_tag;
  end;
end;

function head_first(s: slice_t): elem_t;
begin
  if head_ready(s) then
    return sl[s].slot[sl[s].granted_count].line.first;
  elsif sl[s].park_count > 0 then
    return sl[s].park[0].first;
  else
    return sl[s].hd_open_first;
  end;
end;

function older_head(a: slice_t; b: slice_t): boolean;
begin
  if age(head_tag(a)) != age(head_tag(b)) then
    return age(head_tag(a)) < age(head_tag(b));
  elsif head_first(a) != head_first(b) then
    return head_first(a) < head_first(b);
  else
    return a < b;
  end;
end;

function oldest_head(s: slice_t): boolean;
begin
  return head_valid(s) & forall o: slice_t do o = s | !head_valid(o) | older_head(s, o) end;
end;

function decide(s: slice_t): decision_t;
var
  t: tag_t;
  first: elem_t;
  last: elem_t;
begin
  if !head_ready(s) then
    return WAIT;
  end;
  t := head_tag(s);
  first := sl[s].slot[sl[s].granted_count].line.first;
  last := sl[s].slot[sl[s].granted_count].line.last;
  if ar_fault.valid & ar_fault.tag = t then
    if last < ar_fault.index then
      return WHOLE;
    elsif first < ar_fault.index then
      return TRIM;
    else
      return DROP;
    end;
  elsif age(t) < ar_ended then
    return WHOLE;
  elsif age(t) = ar_ended & last < ar_pointer then
    return WHOLE;
  else
    return WAIT;
  end;
end;

function granted_slice(): 0..SLICES;
begin
  for s: slice_t do
    if oldest_head(s) & head_ready(s) & !head_full(s) & decide(s) != WAIT
       & (decide(s) = DROP | ar_credit > 0) then
      return s;
    end;
  end;
  return SLICES;
end;

procedure bc_send(s: slice_t; kind: bc_kind_t; t: tag_t; e: elem_t; p: piece_t);
begin
  if bc[s].kind != BC_NONE then
    error "two broadcasts to one slice in a cycle";
  end;
  bc[s].kind := kind;
  bc[s].tag := t;
  bc[s].elem := e;
  bc[s].piece := p;
end;

procedure spend_close(s: slice_t);
begin
  if sp_slot_credit[s] = 0 | sp_park_credit[s] = 0 then
    error "line closed without a slot and a park credit";
  end;
  sp_slot_credit[s] := sp_slot_credit[s] - 1;
  sp_park_credit[s] := sp_park_credit[s] - 1;
end;

procedure cp_load(t: tag_t; passed: pointer_t; finished: boolean; status: status_t; lines: lines_t);
begin
  cp[0].valid := true;
  cp[0].tag := t;
  cp[0].passed := passed;
  cp[0].finished := finished;
  if finished then
    cp[0].status := status;
    cp[0].lines := lines;
  end;
end;

procedure free_entry();
begin
  for i: 0..QUEUE-1 do
    if i + 1 < sp_queue_count then
      sp_queue[i] := sp_queue[i + 1];
    end;
  end;
  sp_queue_count := sp_queue_count - 1;
  undefine sp_queue[sp_queue_count];
end;

procedure finish_micro_op(t: tag_t);
begin
  ob_finished[t] := true;
  sp_phase := IDLE;
  undefine sp_tag;
  undefine sp_elem;
  undefine sp_sent;
  undefine sp_lines;
  undefine sp_status;
  undefine sp_fault_index;
  for s: slice_t do
    undefine sp_open_elems[s];
  end;
end;

procedure close_line(s: slice_t);
begin
  if !sl[s].open_valid then
    error "close without an open line";
  end;
  if sl[s].park_count = PARK then
    error "park queue overrun";
  end;
  if sl[s].park_count + sl[s].slot_count = SLOTS then
    error "line closed with every slot taken";
  end;
  sl[s].park[sl[s].park_count] := sl[s].open;
  sl[s].park_count := sl[s].park_count + 1;
  sl[s].open_valid := false;
  undefine sl[s].open;
end;

procedure clear_observer(t: tag_t);
begin
  undefine ob_limit[t];
  undefine ob_faulted[t];
  undefine ob_finished[t];
  undefine ob_restart[t];
  undefine ob_must_kill[t];
  for e: elem_t do
    for p: piece_t do
      undefine ob_piece[t][e][p];
    end;
  end;
end;

procedure write_l2(line: line_t);
var
  t: tag_t;
begin
  t := line.tag;

  -- order across micro-ops
  for i: held_t do
    if i < issue_age(t) then
      alias u: (sp_oldest + i) % TAGS do
        if !ob_finished[u] then
          error "line written before an older micro-op has sent all its lines";
        end;
        for e: elem_t do
          for p: piece_t do
            if e < ob_limit[u] & ob_piece[u][e][p] = SENT then
              error "line written ahead of an older micro-op's line";
            end;
          end;
        end;
      end;
    end;
  end;

  -- order within the micro-op
  for e: elem_t do
    if e < line.first then
      if e >= ob_limit[t] then
        error "line written ahead of an element still in translation";
      end;
      for p: piece_t do
        if ob_piece[t][e][p] = SENT then
          error "line written ahead of an older line of its micro-op";
        end;
      end;
    end;
  end;

  -- data
  for e: elem_t do
    for p: piece_t do
      if line.bytes[e][p] then
        if ob_piece[t][e][p] != SENT then
          error "byte written twice or never sent";
        end;
        if e >= ob_limit[t] then
          error "byte of the faulting element or beyond written";
        end;
        ob_piece[t][e][p] := WRITTEN;
      end;
    end;
  end;
end;

procedure complete(t: tag_t; status: status_t; index: pointer_t);
begin
  if sp_held = 0 | t != sp_oldest | !ob_finished[t] then
    error "completion of a micro-op that is not the oldest held";
  end;
  if ob_must_kill[t] != (status = KILLED) then
    error "micro-op killed or performed against the kill rule";
  end;
  if ob_restart[t] & status = KILLED then
    error "restarted micro-op killed";
  end;
  if ob_faulted[t] != (status = FAULTED) then
    error "fault status differs from the reference";
  end;
  if status = FAULTED & index != ob_limit[t] then
    error "fault index differs from the reference";
  end;
  for e: elem_t do
    for p: piece_t do
      if status = KILLED & ob_piece[t][e][p] != ABSENT then
        error "killed micro-op sent a piece";
      end;
      if status != KILLED & e < ob_limit[t] & ob_piece[t][e][p] = SENT then
        error "reported before every byte was on the L2 port";
      end;
    end;
  end;
  if status = FAULTED then
    sq_restart := true;
    for i: held_t do
      if i > 0 & i < sp_held then
        ob_must_kill[(sp_oldest + i) % TAGS] := true;
      end;
    end;
  end;
  clear_observer(t);
  sp_held := sp_held - 1;
  sp_oldest := (sp_oldest + 1) % TAGS;
end;

function busy_legal(action: action_t; s: slice_t; pieces: 1..2; merge: boolean; fault: 0..2): boolean;
begin
  switch action
  case A_IDLE:
    return false;
  case A_START:
    return s = 0 & pieces = 1 & !merge & fault = 0 & sp_phase = IDLE & sp_queue_count > 0;
  case A_MASKED:
    return s = 0 & pieces = 1 & !merge & fault = 0 & sp_phase = GENERATE;
  case A_CLOSE:
    return s = 0 & pieces = 1 & !merge & fault = 0 & sp_phase = CLOSE
      & forall o: slice_t do sp_open[o] -> (sp_slot_credit[o] > 0 & sp_park_credit[o] > 0) end;
  case A_END:
    return s = 0 & pieces = 1 & !merge & fault = 0 & sp_phase = ENDING;
  case A_ACTIVE:
    return sp_phase = GENERATE
      & !(pieces = 1 & fault = 2)
      & (merge -> (sp_open[s] & sp_open_elems[s] < LINE_ELEMS))
      & (fault = 1 -> !merge)
      & (fault != 1 -> forall o: slice_t do
           (o = s -> ((sp_open[o] & !merge) -> (sp_slot_credit[o] > 0 & sp_park_credit[o] > 0)))
           & (o != s -> (sp_open[o] -> (sp_slot_credit[o] > 0 & sp_park_credit[o] > 0)))
         end);
  end;
  return false;
end;

function open_after_station(s: slice_t): boolean;
begin
  switch sl[s].station.kind
  case BC_NEW, BC_HIT:
    return true;
  case BC_CLOSE:
    return false;
  else
    return sl[s].open_valid;
  end;
end;

function lines_before_read(): 0..SLICES*SLICES;
var
  count: 0..SLICES*SLICES;
begin
  count := 0;
  for k: slice_t do
    for j: slice_t do
      if sl[k].grant[j].valid then
        if !sl[k].grant[j].drop then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- the splitter idles only when it has nothing to send or no credit
function splitter_can_act(): boolean;
begin
  for a: action_t do
    for s: slice_t do
      for pieces: 1..2 do
        for merge: boolean do
          for fault: 0..2 do
            if a != A_IDLE & busy_legal(a, s, pieces, merge, fault) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function action_legal(action: action_t; s: slice_t; pieces: 1..2; merge: boolean; fault: 0..2): boolean;
begin
  if action = A_IDLE then
    return s = 0 & pieces = 1 & !merge & fault = 0 & !splitter_can_act();
  end;
  return busy_legal(action, s, pieces, merge, fault);
end;

startstate
begin
  undefine ob_piece;
  undefine ob_limit;
  undefine ob_faulted;
  undefine ob_finished;
  undefine ob_restart;
  undefine ob_must_kill;
  undefine sp_elem;
  undefine sp_sent;
  undefine sp_lines;
  undefine sp_status;
  undefine sp_fault_index;
  undefine sp_open_elems;
  undefine bc;
  undefine sp_fault;
  undefine fb;
  undefine cp;
  undefine sl;
  undefine sp_queue;
  undefine sp_tag;
  undefine ar_fault;
  undefine ar_end_status;
  undefine ar_end_lines;
  undefine drain_line;
  undefine drain_left;
  sq_restart := false;
  sq_ready := true;
  sp_held := 0;
  sp_oldest := 0;
  sp_queue_count := 0;
  sp_kill_mode := false;
  sp_phase := IDLE;
  sp_fault.valid := false;
  fb.valid := false;
  for i: 0..CP_STAGES-1 do
    cp[i].valid := false;
  end;
  for s: slice_t do
    sp_open[s] := false;
    sp_slot_credit[s] := SLOTS;
    sp_park_credit[s] := PARK;
    bc[s].kind := BC_NONE;
    sl[s].station.kind := BC_NONE;
    sl[s].open_valid := false;
    sl[s].hd_open_valid := false;
    sl[s].park_count := 0;
    sl[s].slot_count := 0;
    sl[s].granted_count := 0;
    for k: slice_t do
      sl[s].grant[k].valid := false;
    end;
    sl[s].fault.valid := false;
    sl[s].cr_slot := false;
    sl[s].cr_park := false;
    sl[s].c0_slot := false;
    sl[s].c0_park := false;
  end;
  ar_oldest := 0;
  ar_ended := 0;
  ar_pointer := 0;
  ar_fault.valid := false;
  ar_line_total := 0;
  ar_granted := 0;
  ar_completed := 0;
  for i: 0..GRANT_TO_REPORT-1 do
    report_stage[i] := false;
  end;
  ar_credit := L2_CREDITS;
  drain_valid := false;
  l2_queue := 0;
  stall := 0;
end;

-- the sequencer issues whenever seq_ready is 1
ruleset action: action_t; s: slice_t; pieces: 1..2; merge: boolean; fault: 0..2 do
  rule "cycle"
    action_legal(action, s, pieces, merge, fault)
  ==>
  var
    g: 0..SLICES;
    d: decision_t;
    gt: tag_t;
    t: tag_t;
    e: elem_t;
    line: line_t;
    read_now: boolean;
    read_macros: boolean;
    arrived: cp_t;
    report: boolean;
  begin
    -- arbiter answers hd_ in this cycle
    g := granted_slice();
    if g < SLICES then
      d := decide(g);
      gt := head_tag(g);
    end;

    -- L2 port and credit return
    if drain_valid then
      if drain_left = 0 then
        error "drain line lost";
      end;
      drain_left := drain_left - 1;
      if drain_left = 0 then
        write_l2(drain_line);
        drain_valid := false;
        undefine drain_line;
        undefine drain_left;
        l2_queue := l2_queue + 1;
      end;
    end;
    -- the L2 returns each credit in the cycle after it takes the line
    if l2_queue > 0 then
      l2_queue := l2_queue - 1;
      if ar_credit = L2_CREDITS then
        error "L2 credit overflow";
      end;
      ar_credit := ar_credit + 1;
    end;

    -- report pipeline, GRANT_TO_REPORT cycles from the last grant
    report := report_stage[GRANT_TO_REPORT - 1];
    for i: 0..GRANT_TO_REPORT-2 do
      report_stage[GRANT_TO_REPORT - 1 - i] := report_stage[GRANT_TO_REPORT - 2 - i];
    end;
    report_stage[0] := false;

    -- credit pulses through the station in c0
    for k: slice_t do
      if sl[k].c0_slot then
        if sp_slot_credit[k] = SLOTS then
          error "slot credit overflow";
        end;
        sp_slot_credit[k] := sp_slot_credit[k] + 1;
      end;
      if sl[k].c0_park then
        if sp_park_credit[k] = PARK then
          error "park credit overflow";
        end;
        sp_park_credit[k] := sp_park_credit[k] + 1;
      end;
      sl[k].c0_slot := sl[k].cr_slot;
      sl[k].c0_park := sl[k].cr_park;
      sl[k].cr_slot := false;
      sl[k].cr_park := false;
    end;

    for k: slice_t do
      -- drain read or drop, slice_id + 1 cycles after the grant
      read_now := sl[k].grant[k].valid;
      read_macros := read_now & !sl[k].grant[k].drop;
      if read_now then
        if sl[k].granted_count = 0 then
          error "drain read of a slot that was not granted";
        end;
        line := sl[k].slot[0].line;
        if !sl[k].grant[k].drop then
          if sl[k].grant[k].trim then
            if !sl[k].fault.valid | sl[k].fault.tag != line.tag | !sl[k].fault.trim then
              error "trim without the fault range of its micro-op";
            end;
            if !line.bytes[sl[k].fault.elem][0] then
              error "fault range outside the trimmed line";
            end;
            line.bytes[sl[k].fault.elem][0] := false;
          end;
          if drain_valid then
            error "two lines meet in the drain chain";
          end;
          drain_valid := true;
          drain_line := line;
          drain_left := GRANT_TO_L2 - 1 - k;
        end;
        for i: 0..SLOTS-1 do
          if i + 1 < sl[k].slot_count then
            sl[k].slot[i] := sl[k].slot[i + 1];
          end;
        end;
        sl[k].slot_count := sl[k].slot_count - 1;
        sl[k].granted_count := sl[k].granted_count - 1;
        undefine sl[k].slot[sl[k].slot_count];
        sl[k].cr_slot := true;
      end;

      -- grant register and the delay to the read
      for i: 0..SLICES-2 do
        alias j: SLICES - 1 - i do
          if j <= k then
            sl[k].grant[j] := sl[k].grant[j - 1];
          else
            sl[k].grant[j].valid := false;
            undefine sl[k].grant[j].trim;
            undefine sl[k].grant[j].drop;
          end;
        end;
      end;
      sl[k].grant[0].valid := false;
      undefine sl[k].grant[0].trim;
      undefine sl[k].grant[0].drop;
      if g = k then
        sl[k].grant[0].valid := true;
        sl[k].grant[0].trim := d = TRIM;
        sl[k].grant[0].drop := d = DROP;
        sl[k].granted_count := sl[k].granted_count + 1;
      end;

      -- park write, which waits while the macros are read
      if sl[k].park_count > 0 & !read_macros then
        if sl[k].slot_count = SLOTS then
          error "park write with every slot taken";
        end;
        sl[k].slot[sl[k].slot_count].line := sl[k].park[0];
        sl[k].slot_count := sl[k].slot_count + 1;
        for i: 0..PARK-1 do
          if i + 1 < sl[k].park_count then
            sl[k].park[i] := sl[k].park[i + 1];
          end;
        end;
        sl[k].park_count := sl[k].park_count - 1;
        undefine sl[k].park[sl[k].park_count];
        sl[k].cr_park := true;
      end;

      -- head register sees the open line one edge after its merge
      sl[k].hd_open_valid := sl[k].open_valid;
      if sl[k].open_valid then
        sl[k].hd_open_tag := sl[k].open.tag;
        sl[k].hd_open_first := sl[k].open.first;
      else
        undefine sl[k].hd_open_tag;
        undefine sl[k].hd_open_first;
      end;

      -- merge from the input station
      alias m: sl[k].station do
        switch m.kind
        case BC_HIT:
          if !sl[k].open_valid then
            error "piece without an open line";
          end;
          if sl[k].open.tag != m.tag then
            error "piece of another micro-op merged into the open line";
          end;
          if sl[k].open.bytes[m.elem][m.piece] then
            error "piece overwrites a byte of the open line";
          end;
          sl[k].open.bytes[m.elem][m.piece] := true;
          sl[k].open.last := m.elem;
          if line_elements(sl[k].open) > LINE_ELEMS then
            error "line holds more elements than it can";
          end;
        case BC_NEW:
          if sl[k].open_valid then
            close_line(k);
          end;
          sl[k].open_valid := true;
          sl[k].open.tag := m.tag;
          sl[k].open.first := m.elem;
          sl[k].open.last := m.elem;
          for x: elem_t do
            for p: piece_t do
              sl[k].open.bytes[x][p] := false;
            end;
          end;
          sl[k].open.bytes[m.elem][m.piece] := true;
        case BC_CLOSE:
          close_line(k);
        else
        end;
      end;

      -- input station and fault register
      sl[k].station := bc[k];
      if fb.valid then
        sl[k].fault := fb;
      end;
    end;

    -- fault broadcast register
    fb := sp_fault;
    sp_fault.valid := false;
    undefine sp_fault.tag;
    undefine sp_fault.trim;
    undefine sp_fault.elem;

    -- arbiter takes the progress register of c1
    arrived := cp[CP_STAGES - 1];
    for i: 0..CP_STAGES-2 do
      cp[CP_STAGES - 1 - i] := cp[CP_STAGES - 2 - i];
    end;
    cp[0].valid := false;
    undefine cp[0].tag;
    undefine cp[0].passed;
    undefine cp[0].finished;
    undefine cp[0].status;
    undefine cp[0].lines;

    -- grant effects in the arbiter
    if g < SLICES then
      if issue_age(gt) < ar_completed then
        error "more grants than lines";
      end;
      ar_granted := (ar_granted + 1) % LINE_COUNT;
      if d != DROP then
        ar_credit := ar_credit - 1;
      end;
    end;

    -- bounded progress of the oldest held micro-op
    if report | sp_held = 0 then
      stall := 0;
    elsif stall = PROGRESS_BOUND then
      error "oldest micro-op not reported within the progress bound";
    else
      stall := stall + 1;
    end;

    if report then
      t := ar_oldest;
      if ar_completed = 0 then
        error "report pipeline out of step with the completions";
      end;
      if ar_end_status[t] = FAULTED then
        if !ar_fault.valid | ar_fault.tag != t then
          error "faulted report without its fault record";
        end;
        complete(t, FAULTED, ar_fault.index);
        ar_fault.valid := false;
        undefine ar_fault.tag;
        undefine ar_fault.index;
      else
        complete(t, ar_end_status[t], 0);
      end;
      undefine ar_end_status[t];
      undefine ar_end_lines[t];
      ar_completed := ar_completed - 1;
      ar_ended := ar_ended - 1;
      ar_oldest := (t + 1) % TAGS;
    end;

    -- progress of the frontier micro-op
    if arrived.valid then
      if ar_ended = TAGS | arrived.tag != (ar_oldest + ar_ended) % TAGS then
        error "progress of a micro-op that is not the frontier";
      end;
      if arrived.passed < ar_pointer then
        error "passed pointer moved back";
      end;
      if !arrived.finished then
        ar_pointer := arrived.passed;
      else
        ar_line_total := (ar_line_total + arrived.lines) % LINE_COUNT;
        ar_end_status[arrived.tag] := arrived.status;
        ar_end_lines[arrived.tag] := ar_line_total;
        if arrived.status = FAULTED then
          if ar_fault.valid then
            error "second fault record";
          end;
          ar_fault.valid := true;
          ar_fault.tag := arrived.tag;
          ar_fault.index := arrived.passed;
        end;
        ar_ended := ar_ended + 1;
        ar_pointer := 0;
      end;
    end;

    -- completion in tag order, one a cycle, once the grant count reaches
    -- the end record
    if ar_completed < ar_ended then
      if ar_granted = ar_end_lines[(ar_oldest + ar_completed) % TAGS] then
        report_stage[0] := true;
        ar_completed := ar_completed + 1;
      end;
    end;

    -- splitter: the broadcast register and the progress register for this cycle
    for k: slice_t do
      bc[k].kind := BC_NONE;
      undefine bc[k].tag;
      undefine bc[k].elem;
      undefine bc[k].piece;
    end;
    switch action
    case A_START:
      t := sp_queue[0].tag;
      sp_tag := t;
      if sp_queue[0].killed then
        free_entry();
        cp_load(t, 0, true, KILLED, 0);
        finish_micro_op(t);
      else
        sp_phase := GENERATE;
        sp_elem := 0;
        sp_sent := 0;
        sp_lines := 0;
        sp_status := COMPLETE;
        for k: slice_t do
          sp_open_elems[k] := 0;
        end;
      end;
    case A_MASKED:
      ob_limit[current_tag()] := sp_elem + 1;
      sp_elem := sp_elem + 1;
      if sp_elem = ELEMS then
        sp_phase := CLOSE;
        free_entry();
      end;
    case A_ACTIVE:
      t := current_tag();
      e := sp_elem;
      if fault != 1 then
        -- a piece of a later element closes every other slice's line
        for o: slice_t do
          if o != s & sp_open[o] & !(pieces = 2 & fault = 0) then
            spend_close(o);
            bc_send(o, BC_CLOSE, t, e, 0);
            sp_open[o] := false;
            sp_open_elems[o] := 0;
          end;
        end;
        if merge then
          bc_send(s, BC_HIT, t, e, 0);
          sp_open_elems[s] := sp_open_elems[s] + 1;
        else
          if sp_open[s] then
            spend_close(s);
          end;
          bc_send(s, BC_NEW, t, e, 0);
          sp_lines := sp_lines + 1;
          sp_open[s] := true;
          sp_open_elems[s] := 1;
        end;
        ob_piece[t][e][0] := SENT;
        if pieces = 2 & fault = 0 then
          for o: slice_t do
            if o != s then
              if sp_open[o] then
                spend_close(o);
              end;
              bc_send(o, BC_NEW, t, e, 1);
              sp_lines := sp_lines + 1;
              sp_open[o] := true;
              sp_open_elems[o] := 1;
              ob_piece[t][e][1] := SENT;
            end;
          end;
        end;
      end;
      if fault = 0 then
        ob_limit[t] := e + 1;
        sp_elem := e + 1;
        if sp_elem = ELEMS then
          sp_phase := CLOSE;
          free_entry();
        end;
      else
        sp_status := FAULTED;
        sp_fault_index := e;
        sp_phase := CLOSE;
        ob_faulted[t] := true;
        sp_fault.valid := true;
        sp_fault.tag := t;
        sp_fault.trim := fault = 2;
        sp_fault.elem := e;
        for i: 0..QUEUE-1 do
          if i > 0 & i < sp_queue_count then
            sp_queue[i].killed := true;
          end;
        end;
        free_entry();
        sp_kill_mode := true;
      end;
    case A_CLOSE:
      for o: slice_t do
        if sp_open[o] then
          spend_close(o);
          bc_send(o, BC_CLOSE, current_tag(), 0, 0);
          sp_open[o] := false;
          sp_open_elems[o] := 0;
        end;
      end;
      sp_phase := ENDING;
    case A_END:
      t := current_tag();
      if sp_status = FAULTED then
        cp_load(t, sp_fault_index, true, FAULTED, sp_lines);
      else
        cp_load(t, ELEMS, true, COMPLETE, sp_lines);
      end;
      finish_micro_op(t);
    else
    end;
    if sp_phase = GENERATE | sp_phase = CLOSE then
      if sp_elem > sp_sent & sp_status = COMPLETE then
        cp_load(current_tag(), sp_elem, false, COMPLETE, 0);
        sp_sent := sp_elem;
      end;
    end;

    -- sequencer issue
    if sq_ready then
      if sp_held = TAGS | sp_queue_count = QUEUE then
        error "micro-op taken with every tag or queue entry in use";
      end;
      t := (sp_oldest + sp_held) % TAGS;
      sp_held := sp_held + 1;
      ob_limit[t] := 0;
      ob_faulted[t] := false;
      ob_finished[t] := false;
      ob_restart[t] := sq_restart;
      ob_must_kill[t] := false;
      for x: elem_t do
        for p: piece_t do
          ob_piece[t][x][p] := ABSENT;
        end;
      end;
      alias entry: sp_queue[sp_queue_count] do
        entry.tag := t;
        entry.killed := false;
        if sp_kill_mode then
          if sq_restart then
            sp_kill_mode := false;
          else
            entry.killed := true;
          end;
        end;
      end;
      sp_queue_count := sp_queue_count + 1;
      sq_restart := false;
    end;
    sq_ready := sp_held < TAGS & sp_queue_count < QUEUE;
  end;
endruleset;

-- ownership of slots, park entries, L2 credits and the drain chain
invariant "slot credits conserved"
  forall s: slice_t do
    sp_slot_credit[s] + (sl[s].cr_slot ? 1 : 0) + (sl[s].c0_slot ? 1 : 0)
    + (bc[s].kind = BC_CLOSE | (bc[s].kind = BC_NEW & open_after_station(s)) ? 1 : 0)
    + (sl[s].station.kind = BC_CLOSE | (sl[s].station.kind = BC_NEW & sl[s].open_valid) ? 1 : 0)
    + sl[s].park_count + sl[s].slot_count = SLOTS
  end;

invariant "park credits conserved"
  forall s: slice_t do
    sp_park_credit[s] + (sl[s].cr_park ? 1 : 0) + (sl[s].c0_park ? 1 : 0)
    + (bc[s].kind = BC_CLOSE | (bc[s].kind = BC_NEW & open_after_station(s)) ? 1 : 0)
    + (sl[s].station.kind = BC_CLOSE | (sl[s].station.kind = BC_NEW & sl[s].open_valid) ? 1 : 0)
    + sl[s].park_count = PARK
  end;

invariant "L2 credits conserved"
  ar_credit + (drain_valid ? 1 : 0) + l2_queue + lines_before_read() = L2_CREDITS;

invariant "issue queue within the held micro-ops"
  sp_queue_count <= sp_held;

invariant "arbiter tracks the held micro-ops"
  ar_completed <= ar_ended & ar_ended <= sp_held;
