-- Messages between the splitter, the slices and the commit arbiter. bc_ to
-- each slice and cp_ to the arbiter are ordered channels, not ordered against
-- each other except by the one guard that the partition timing gives (cp_
-- only once the pieces it covers have reached their slices). fb_, cr_ and
-- flt_ act at once, since their delay only stalls the receiver. hd_ and gnt_
-- are one same-cycle exchange, so a grant is one rule that reads the slice's
-- head registers, and the drain chain keeps grant order. The report pipeline
-- has no cycles here, so it stands as a count of the L2 writes still ahead of
-- a micro-op when its last line is granted.

const
  SLICES: 2;
  TAGS: 2;
  SLOTS: 3;
  PARK: 1;
  ELEMS: 2;
  LINE_ELEMS: 2;
  L2_CREDITS: 1;
  BC_DEPTH: 1;
  CP_DEPTH: 1;
  MAX_LINES: 4;
  QUEUE: 2;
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
  queue_count_t: 0..QUEUE;
  -- cumulative line counts wrap, and LINE_COUNT is above the six lines that
  -- the slots hold, so a record is never a wrap away from the grant count
  count_t: 0..LINE_COUNT-1;
  status_t: enum {COMPLETE, FAULTED, KILLED};
  bc_kind_t: enum {BC_HIT, BC_NEW, BC_CLOSE};
  observed_t: enum {ABSENT, SENT, WRITTEN};
  phase_t: enum {IDLE, GENERATE, CLOSE};
  decision_t: enum {WAIT, WHOLE, TRIM, DROP};

  line_t: record
    tag: tag_t;
    first: elem_t;
    last: elem_t;
    bytes: array [elem_t] of array [piece_t] of boolean;
  end;

  slot_t: record
    line: line_t;
    trim: boolean;
    drop: boolean;
  end;

  bc_t: record
    kind: bc_kind_t;
    tag: tag_t;
    elem: elem_t;
    piece: piece_t;
  end;

  fb_t: record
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
    tag: tag_t;
    passed: pointer_t;
    finished: boolean;
    status: status_t;
    lines: lines_t;
  end;

  slice_state_t: record
    bc: array [0..BC_DEPTH-1] of bc_t;
    bc_count: 0..BC_DEPTH;
    open_valid: boolean;
    open: line_t;
    park: array [0..PARK-1] of line_t;
    park_count: park_count_t;
    slot: array [0..SLOTS-1] of slot_t;
    slot_count: slot_count_t;
    granted_count: slot_count_t;
    fault_valid: boolean;
    fault: fb_t;
  end;

var
  -- sequencer and reference image
  sq_restart: boolean;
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
  cp: array [0..CP_DEPTH-1] of cp_t;
  cp_count: 0..CP_DEPTH;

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
  ar_writes_ahead: array [0..TAGS-1] of credit_t;
  ar_credit: credit_t;
  order: array [0..L2_CREDITS-1] of slice_t;
  order_count: credit_t;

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

function pieces_in_flight(): boolean;
begin
  for s: slice_t do
    for i: 0..BC_DEPTH-1 do
      if i < sl[s].bc_count & sl[s].bc[i].kind != BC_CLOSE then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_closes(s: slice_t): slot_count_t;
var
  open: boolean;
  count: slot_count_t;
begin
  open := sl[s].open_valid;
  count := 0;
  for i: 0..BC_DEPTH-1 do
    if i < sl[s].bc_count then
      if sl[s].bc[i].kind = BC_NEW then
        if open then
          count := count + 1;
        end;
        open := true;
      elsif sl[s].bc[i].kind = BC_CLOSE then
        count := count + 1;
        open := false;
      end;
    end;
  end;
  return count;
end;

-- head status of a slice as hd_ shows it
function head_valid(s: slice_t): boolean;
begin
  return sl[s].slot_count > sl[s].granted_count | sl[s].park_count > 0 | sl[s].open_valid;
end;

function head_ready(s: slice_t): boolean;
begin
  return sl[s].slot_count > sl[s].granted_count;
end;

function head_full(s: slice_t): boolean;
begin
  return sl[s].park_count = PARK;
end;

function head_line(s: slice_t): line_t;
begin
  if head_ready(s) then
    return sl[s].slot[sl[s].granted_count].line;
  elsif sl[s].park_count > 0 then
    return sl[s].park[0];
  else
    return sl[s].open;
  end;
end;

function head_tag(s: slice_t): tag_t;
var
  line: line_t;
begin
  line := head_line(s);
  return line.tag;
end;

function older_head(a: slice_t; b: slice_t): boolean;
var
  x: line_t;
  y: line_t;
begin
  x := head_line(a);
  y := head_line(b);
  if age(x.tag) != age(y.tag) then
    return age(x.tag) < age(y.tag);
  elsif x.first != y.first then
    return x.first < y.first;
  else
    return a < b;
  end;
end;

function oldest_head(s: slice_t): boolean;
begin
  return head_valid(s) & forall o: slice_t do o = s | !head_valid(o) | older_head(s, o) end;
end;

-- a killed micro-op has no lines, so the compare has no case for one, and a
-- line of one would be written whole and fail the reference
function decide(s: slice_t): decision_t;
var
  line: line_t;
  t: tag_t;
begin
  line := head_line(s);
  t := line.tag;
  if ar_fault.valid & ar_fault.tag = t then
    if line.last < ar_fault.index then
      return WHOLE;
    elsif line.first < ar_fault.index then
      return TRIM;
    else
      return DROP;
    end;
  elsif age(t) < ar_ended then
    return WHOLE;
  elsif age(t) = ar_ended & line.last < ar_pointer then
    return WHOLE;
  else
    return WAIT;
  end;
end;

-- completion in tag order, once the grant count reaches the end record
procedure complete_granted();
begin
  while ar_completed < ar_ended
        & ar_granted = ar_end_lines[(ar_oldest + ar_completed) % TAGS] do
    ar_writes_ahead[ar_completed] := order_count;
    ar_completed := ar_completed + 1;
  end;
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

procedure bc_send(s: slice_t; kind: bc_kind_t; t: tag_t; e: elem_t; p: piece_t);
begin
  if sl[s].bc_count = BC_DEPTH then
    error "broadcast channel overrun";
  end;
  alias m: sl[s].bc[sl[s].bc_count] do
    m.kind := kind;
    m.tag := t;
    m.elem := e;
    m.piece := p;
  end;
  sl[s].bc_count := sl[s].bc_count + 1;
end;

procedure spend_close(s: slice_t);
begin
  if sp_slot_credit[s] = 0 | sp_park_credit[s] = 0 then
    error "line closed without a slot and a park credit";
  end;
  sp_slot_credit[s] := sp_slot_credit[s] - 1;
  sp_park_credit[s] := sp_park_credit[s] - 1;
end;

procedure cp_send(t: tag_t; passed: pointer_t; finished: boolean; status: status_t; lines: lines_t);
begin
  if cp_count = CP_DEPTH then
    error "progress channel overrun";
  end;
  alias m: cp[cp_count] do
    m.tag := t;
    m.passed := passed;
    m.finished := finished;
    if finished then
      m.status := status;
      m.lines := lines;
    end;
  end;
  cp_count := cp_count + 1;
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

function lines_after_grant(): 0..SLICES*(SLOTS+L2_CREDITS);
var
  count: 0..SLICES*(SLOTS+L2_CREDITS);
begin
  count := 0;
  for s: slice_t do
    for i: 0..SLOTS-1 do
      if i < sl[s].granted_count then
        if !sl[s].slot[i].drop then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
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
  undefine cp;
  undefine sl;
  undefine sp_queue;
  undefine sp_tag;
  undefine ar_fault;
  undefine ar_end_status;
  undefine ar_end_lines;
  undefine ar_writes_ahead;
  undefine order;
  sq_restart := false;
  sp_held := 0;
  sp_oldest := 0;
  sp_queue_count := 0;
  sp_kill_mode := false;
  sp_phase := IDLE;
  cp_count := 0;
  for s: slice_t do
    sp_open[s] := false;
    sp_slot_credit[s] := SLOTS;
    sp_park_credit[s] := PARK;
    sl[s].bc_count := 0;
    sl[s].open_valid := false;
    sl[s].park_count := 0;
    sl[s].slot_count := 0;
    sl[s].granted_count := 0;
    sl[s].fault_valid := false;
  end;
  ar_oldest := 0;
  ar_ended := 0;
  ar_pointer := 0;
  ar_fault.valid := false;
  ar_line_total := 0;
  ar_granted := 0;
  ar_completed := 0;
  ar_credit := L2_CREDITS;
  order_count := 0;
end;

-- sequencer issue, while a tag and an issue queue entry are free
rule "issue"
  sp_held < TAGS & sp_queue_count < QUEUE
==>
var
  t: tag_t;
begin
  t := (sp_oldest + sp_held) % TAGS;
  sp_held := sp_held + 1;
  ob_limit[t] := 0;
  ob_faulted[t] := false;
  ob_finished[t] := false;
  ob_restart[t] := sq_restart;
  ob_must_kill[t] := false;
  for e: elem_t do
    for p: piece_t do
      ob_piece[t][e][p] := ABSENT;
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

-- splitter starts the micro-op at the head of the issue queue
rule "start micro-op"
  sp_phase = IDLE & sp_queue_count > 0 & (!sp_queue[0].killed | cp_count < CP_DEPTH)
==>
var
  t: tag_t;
begin
  t := sp_queue[0].tag;
  sp_tag := t;
  if sp_queue[0].killed then
    free_entry();
    cp_send(t, 0, true, KILLED, 0);
    finish_micro_op(t);
  else
    sp_phase := GENERATE;
    sp_elem := 0;
    sp_sent := 0;
    sp_lines := 0;
    sp_status := COMPLETE;
    for s: slice_t do
      sp_open_elems[s] := 0;
    end;
  end;
end;

-- a masked-off element makes no piece and passes at once
rule "masked element"
  sp_phase = GENERATE & sp_elem < ELEMS
==>
begin
  ob_limit[current_tag()] := sp_elem + 1;
  sp_elem := sp_elem + 1;
  if sp_elem = ELEMS then
    sp_phase := CLOSE;
    free_entry();
  end;
end;

-- an active element: its first piece goes to slice s, a second piece (pieces
-- = 2, the element crosses a line) to the other slice. fault 1 faults the
-- first piece, fault 2 the second one after the first was sent.
ruleset s: slice_t; pieces: 1..2; merge: boolean; fault: 0..2 do
  rule "active element"
    sp_phase = GENERATE & sp_elem < ELEMS
    & !(pieces = 1 & fault = 2)
    & (merge -> (sp_open[s] & sp_open_elems[s] < LINE_ELEMS))
    & (fault = 1 -> !merge)
    & (fault != 1 -> forall o: slice_t do
         (o = s -> (sl[o].bc_count < BC_DEPTH
                    & ((sp_open[o] & !merge) -> (sp_slot_credit[o] > 0 & sp_park_credit[o] > 0))))
         & (o != s -> (((sp_open[o] | (pieces = 2 & fault = 0)) -> sl[o].bc_count < BC_DEPTH)
                    & (sp_open[o] -> (sp_slot_credit[o] > 0 & sp_park_credit[o] > 0))))
       end)
  ==>
  var
    t: tag_t;
    e: elem_t;
  begin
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

      -- first piece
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

      -- second piece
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
      -- fault resolved
      sp_status := FAULTED;
      sp_fault_index := e;
      sp_phase := CLOSE;
      ob_faulted[t] := true;
      for o: slice_t do
        sl[o].fault_valid := true;
        sl[o].fault.tag := t;
        sl[o].fault.trim := fault = 2;
        sl[o].fault.elem := e;
      end;
      for i: 0..QUEUE-1 do
        if i > 0 & i < sp_queue_count then
          sp_queue[i].killed := true;
        end;
      end;
      free_entry();
      sp_kill_mode := true;
    end;
  end;
endruleset;

-- passed pointer, sent only once the pieces it covers are in their slices
rule "progress"
  sp_phase = GENERATE & sp_elem > sp_sent & cp_count < CP_DEPTH & !pieces_in_flight()
==>
begin
  cp_send(current_tag(), sp_elem, false, COMPLETE, 0);
  sp_sent := sp_elem;
end;

-- close every open line at the end and on a fault
ruleset s: slice_t do
  rule "close at end"
    sp_phase = CLOSE & sp_open[s] & sl[s].bc_count < BC_DEPTH
    & sp_slot_credit[s] > 0 & sp_park_credit[s] > 0
  ==>
  begin
    spend_close(s);
    bc_send(s, BC_CLOSE, current_tag(), 0, 0);
    sp_open[s] := false;
    sp_open_elems[s] := 0;
  end;
endruleset;

-- end message, sent only once the pieces and the fault range are in the slices
rule "end"
  sp_phase = CLOSE & (forall s: slice_t do !sp_open[s] end)
  & cp_count < CP_DEPTH & !pieces_in_flight()
==>
var
  t: tag_t;
begin
  t := current_tag();
  if sp_status = FAULTED then
    cp_send(t, sp_fault_index, true, FAULTED, sp_lines);
  else
    cp_send(t, ELEMS, true, COMPLETE, sp_lines);
  end;
  finish_micro_op(t);
end;

-- slice takes a broadcast message
ruleset s: slice_t do
  rule "slice broadcast"
    sl[s].bc_count > 0
  ==>
  var
    m: bc_t;
  begin
    m := sl[s].bc[0];
    for i: 0..BC_DEPTH-1 do
      if i + 1 < sl[s].bc_count then
        sl[s].bc[i] := sl[s].bc[i + 1];
      end;
    end;
    sl[s].bc_count := sl[s].bc_count - 1;
    undefine sl[s].bc[sl[s].bc_count];

    switch m.kind
    case BC_HIT:
      if !sl[s].open_valid then
        error "piece without an open line";
      end;
      if sl[s].open.tag != m.tag then
        error "piece of another micro-op merged into the open line";
      end;
      if sl[s].open.bytes[m.elem][m.piece] then
        error "piece overwrites a byte of the open line";
      end;
      sl[s].open.bytes[m.elem][m.piece] := true;
      if line_elements(sl[s].open) > LINE_ELEMS then
        error "line holds more elements than it can";
      end;
      sl[s].open.last := m.elem;
    case BC_NEW:
      if sl[s].open_valid then
        close_line(s);
      end;
      sl[s].open_valid := true;
      sl[s].open.tag := m.tag;
      sl[s].open.first := m.elem;
      sl[s].open.last := m.elem;
      for e: elem_t do
        for p: piece_t do
          sl[s].open.bytes[e][p] := false;
        end;
      end;
      sl[s].open.bytes[m.elem][m.piece] := true;
    case BC_CLOSE:
      close_line(s);
    end;
  end;

  rule "park write"
    sl[s].park_count > 0
  ==>
  begin
    if sl[s].slot_count = SLOTS then
      error "park write with every slot taken";
    end;
    sl[s].slot[sl[s].slot_count].line := sl[s].park[0];
    sl[s].slot[sl[s].slot_count].trim := false;
    sl[s].slot[sl[s].slot_count].drop := false;
    sl[s].slot_count := sl[s].slot_count + 1;
    for i: 0..PARK-1 do
      if i + 1 < sl[s].park_count then
        sl[s].park[i] := sl[s].park[i + 1];
      end;
    end;
    sl[s].park_count := sl[s].park_count - 1;
    undefine sl[s].park[sl[s].park_count];
    if sp_park_credit[s] = PARK then
      error "park credit overflow";
    end;
    sp_park_credit[s] := sp_park_credit[s] + 1;
  end;

  -- drain read or drop of the oldest granted slot, the read lines in grant
  -- order since the drain chain keeps it
  rule "drain read"
    sl[s].granted_count > 0 & (sl[s].slot[0].drop | (order_count > 0 & order[0] = s))
  ==>
  var
    line: line_t;
  begin
    line := sl[s].slot[0].line;
    if !sl[s].slot[0].drop then
      if sl[s].slot[0].trim then
        if !sl[s].fault_valid | sl[s].fault.tag != line.tag | !sl[s].fault.trim then
          error "trim without the fault range of its micro-op";
        end;
        if !line.bytes[sl[s].fault.elem][0] then
          error "fault range outside the trimmed line";
        end;
        line.bytes[sl[s].fault.elem][0] := false;
      end;
      write_l2(line);
      for i: 0..L2_CREDITS-1 do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
      for i: 0..TAGS-1 do
        if i < ar_completed then
          if ar_writes_ahead[i] > 0 then
            ar_writes_ahead[i] := ar_writes_ahead[i] - 1;
          end;
        end;
      end;
      if ar_credit = L2_CREDITS then
        error "L2 credit overflow";
      end;
      ar_credit := ar_credit + 1;
    end;
    for i: 0..SLOTS-1 do
      if i + 1 < sl[s].slot_count then
        sl[s].slot[i] := sl[s].slot[i + 1];
      end;
    end;
    sl[s].slot_count := sl[s].slot_count - 1;
    sl[s].granted_count := sl[s].granted_count - 1;
    undefine sl[s].slot[sl[s].slot_count];
    if sp_slot_credit[s] = SLOTS then
      error "slot credit overflow";
    end;
    sp_slot_credit[s] := sp_slot_credit[s] + 1;
  end;
endruleset;

-- arbiter takes a progress message, always of the frontier micro-op
rule "arbiter progress"
  cp_count > 0
==>
var
  m: cp_t;
begin
  m := cp[0];
  for i: 0..CP_DEPTH-1 do
    if i + 1 < cp_count then
      cp[i] := cp[i + 1];
    end;
  end;
  cp_count := cp_count - 1;
  undefine cp[cp_count];

  if ar_ended = TAGS | m.tag != (ar_oldest + ar_ended) % TAGS then
    error "progress of a micro-op that is not the frontier";
  end;
  if m.passed < ar_pointer & !(m.finished & m.status = KILLED) then
    error "passed pointer moved back";
  end;
  if !m.finished then
    ar_pointer := m.passed;
  else
    ar_line_total := (ar_line_total + m.lines) % LINE_COUNT;
    ar_end_status[m.tag] := m.status;
    ar_end_lines[m.tag] := ar_line_total;
    if m.status = FAULTED then
      if ar_fault.valid then
        error "second fault record";
      end;
      ar_fault.valid := true;
      ar_fault.tag := m.tag;
      ar_fault.index := m.passed;
    end;
    ar_ended := ar_ended + 1;
    ar_pointer := 0;
    complete_granted();
  end;
end;

-- grant of the oldest head, in the same cycle as hd_
ruleset s: slice_t do
  rule "grant"
    oldest_head(s) & head_ready(s) & !head_full(s)
    & decide(s) != WAIT
    & (decide(s) = DROP | ar_credit > 0)
  ==>
  var
    d: decision_t;
    t: tag_t;
  begin
    d := decide(s);
    t := head_tag(s);
    if !head_ready(s) then
      error "grant for a line that is not parked";
    end;
    if issue_age(t) < ar_completed then
      error "more grants than lines";
    end;
    alias g: sl[s].slot[sl[s].granted_count] do
      g.trim := d = TRIM;
      g.drop := d = DROP;
    end;
    sl[s].granted_count := sl[s].granted_count + 1;
    if d != DROP then
      ar_credit := ar_credit - 1;
      order[order_count] := s;
      order_count := order_count + 1;
    end;
    ar_granted := (ar_granted + 1) % LINE_COUNT;
    complete_granted();
  end;
endruleset;

-- report of the oldest micro-op once its last line is written, taken by the
-- splitter and the sequencer at once
rule "report"
  ar_completed > 0 & ar_writes_ahead[0] = 0
==>
var
  t: tag_t;
  status: status_t;
  index: pointer_t;
begin
  t := ar_oldest;
  status := ar_end_status[t];
  index := 0;
  if status = FAULTED then
    if !ar_fault.valid | ar_fault.tag != t then
      error "faulted report without its fault record";
    end;
    index := ar_fault.index;
    ar_fault.valid := false;
    undefine ar_fault.tag;
    undefine ar_fault.index;
  end;
  undefine ar_end_status[t];
  undefine ar_end_lines[t];
  for i: 0..TAGS-1 do
    if i + 1 < ar_completed then
      ar_writes_ahead[i] := ar_writes_ahead[i + 1];
    end;
  end;
  ar_completed := ar_completed - 1;
  undefine ar_writes_ahead[ar_completed];
  ar_ended := ar_ended - 1;
  ar_oldest := (t + 1) % TAGS;

  if sp_held = 0 | t != sp_oldest | !ob_finished[t] then
    error "completion of a micro-op that is not the oldest held";
  end;

  -- status against the reference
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

  -- every byte below the fault written
  for e: elem_t do
    for p: piece_t do
      if status = KILLED & ob_piece[t][e][p] != ABSENT then
        error "killed micro-op sent a piece";
      end;
      if status != KILLED & e < ob_limit[t] & ob_piece[t][e][p] = SENT then
        error "reported before every byte was written";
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

-- ownership of slots, park entries and L2 credits
invariant "slot credits conserved"
  forall s: slice_t do
    sp_slot_credit[s] + pending_closes(s) + sl[s].park_count + sl[s].slot_count = SLOTS
  end;

invariant "park credits conserved"
  forall s: slice_t do
    sp_park_credit[s] + pending_closes(s) + sl[s].park_count = PARK
  end;

invariant "L2 credits conserved"
  ar_credit + order_count = L2_CREDITS;

invariant "grant order matches the lines read and granted"
  order_count = lines_after_grant();

invariant "issue queue within the held micro-ops"
  sp_queue_count <= sp_held;

invariant "arbiter tracks the held micro-ops"
  ar_completed <= ar_ended & ar_ended <= sp_held;
