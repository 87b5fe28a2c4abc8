-- CONSTANTS
const
  PART : 1;                      -- 1 reports and training, 2 configuration and counter crossings
  OWNER_BY_PC : 0;               -- 1 also demands the same load pc, not only the same slot and tag
  SLICES : 2;
  SLOTS : 2;                     -- load-queue slots
  ROB_LOADS : 2;
  TAGS : 8;
  WINDOW : 4;
  PCS : 2;
  QUEUE_DEPTH : 2;
  RING_MIN : 7;                  -- core edges between two ring edges
  RING_MAX : 9;
  HOLDOFF : 32;                  -- core cycles after core reset without a snapshot load

-- TYPES
type
  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  pc_t : 0..PCS-1;
  depth_t : 0..QUEUE_DEPTH;

  load_t : record
    slot : slot_t;
    pc : pc_t;
    reported : 0..2;             -- in report register, in squash register
  end;

  report_t : record
    valid : boolean;
    slot : slot_t;
    tag : tag_t;
    pc : pc_t;                   -- load pc, not carried by the port
  end;

  entry_t : record
    valid : boolean;
    tag : tag_t;
    pc : pc_t;
  end;

  update_t : record
    slot : slot_t;
    tag : tag_t;
    pc : pc_t;
  end;

  sequencer_t : enum { IDLE, CHECK, BUBBLE };

-- STATE
var
  -- reorder buffer and slices
  rob_head : tag_t;
  rob_count : 0..ROB_LOADS;
  rob : array [0..ROB_LOADS-1] of load_t;
  late : report_t;               -- squashed load a slice may still report
  refetch : report_t;            -- first load refetched after a squash

  -- training
  rob_head_q : tag_t;
  report_q : array [slice_t] of report_t;
  squash_valid : boolean;
  squash_tag : tag_t;
  queue : array [0..QUEUE_DEPTH-1] of update_t;
  queue_count : depth_t;
  sequencer : sequencer_t;
  held : update_t;
  response : entry_t;
  response_valid : boolean;
  in_flight : array [slot_t] of entry_t;

  -- configuration, ring to core
  ring_config : boolean;
  config_req : boolean;
  config_ack_sync : array [0..1] of boolean;
  bundle : boolean;
  bundle_fresh : boolean;
  config_req_sync : array [0..1] of boolean;
  config_ack : boolean;
  core_config : boolean;

  -- counters, core to ring
  counter : boolean;
  snapshot : boolean;
  snapshot_fresh : boolean;
  count_req : boolean;
  count_ack_sync : array [0..1] of boolean;
  holdoff : 0..HOLDOFF;
  core_in_reset : boolean;
  count_req_sync : array [0..1] of boolean;
  count_ack : boolean;
  ring_copy : boolean;

  core_since_ring : 0..RING_MAX;

-- HELPERS
function age(tag : tag_t; head : tag_t) : tag_t;
begin
  return (tag + TAGS - head) % TAGS;
end;

function slot_busy(slot : slot_t) : boolean;
begin
  for i : 0..ROB_LOADS-1 do
    if i < rob_count & rob[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function in_rob(tag : tag_t; pc : pc_t) : boolean;
begin
  for i : 0..ROB_LOADS-1 do
    if i < rob_count & (rob_head + i) % TAGS = tag & rob[i].pc = pc then
      return true;
    end;
  end;
  return false;
end;

procedure reset_training();
begin
  rob_count := 0;
  undefine rob;
  late.valid := false;
  undefine late.slot;
  undefine late.tag;
  undefine late.pc;
  refetch.valid := false;
  undefine refetch.slot;
  undefine refetch.tag;
  undefine refetch.pc;
  rob_head_q := rob_head;
  for s : slice_t do
    report_q[s].valid := false;
    undefine report_q[s].slot;
    undefine report_q[s].tag;
    undefine report_q[s].pc;
  end;
  squash_valid := false;
  undefine squash_tag;
  undefine queue;
  queue_count := 0;
  sequencer := IDLE;
  undefine held;
  undefine response;
  response_valid := false;
  for k : slot_t do
    in_flight[k].valid := false;
    undefine in_flight[k].tag;
    undefine in_flight[k].pc;
  end;
end;

-- REPORTS, SQUASH AND TRAINING
procedure training_edge(report0 : 0..ROB_LOADS+1; report1 : 0..ROB_LOADS+1; dispatch : 0..PCS; slot : slot_t; commit : boolean; reset : boolean);
var
  choice : 0..ROB_LOADS+1;
  oldest : 0..SLICES;
  keep : 0..ROB_LOADS;
  space : depth_t;
  tag : tag_t;
  incoming : array [slice_t] of report_t;
begin
  if reset then
    reset_training();
    return;
  end;

  -- slices present reports against the state before the edge
  for s : slice_t do
    choice := s = 0 ? report0 : report1;
    incoming[s].valid := false;
    undefine incoming[s].slot;
    undefine incoming[s].tag;
    undefine incoming[s].pc;
    if choice > 0 & choice <= ROB_LOADS then
      assert choice <= rob_count "report for an empty ROB position";
      incoming[s].valid := true;
      incoming[s].slot := rob[choice-1].slot;
      incoming[s].tag := (rob_head + choice - 1) % TAGS;
      incoming[s].pc := rob[choice-1].pc;
    elsif choice = ROB_LOADS+1 then
      assert late.valid "late report without a squashed load";
      incoming[s] := late;
    end;
  end;

  -- ROB takes the squash register
  if squash_valid then
    if age(squash_tag, rob_head) < rob_count then
      keep := age(squash_tag, rob_head);
      late.valid := true;
      late.slot := rob[keep].slot;
      late.tag := squash_tag;
      late.pc := rob[keep].pc;
      refetch := late;
      for i : 0..ROB_LOADS-1 do
        if i >= keep & i < rob_count then
          undefine rob[i];
        end;
      end;
      rob_count := keep;
    end;
  end;
  for i : 0..ROB_LOADS-1 do
    if i < rob_count then
      assert rob[i].reported != 2 "a report's squash was lost";
    end;
  end;

  -- squash merge by age against the registered ROB head
  oldest := SLICES;
  for s : slice_t do
    if report_q[s].valid then
      if oldest = SLICES then
        oldest := s;
      elsif age(report_q[s].tag, rob_head_q) < age(report_q[oldest].tag, rob_head_q) then
        oldest := s;
      end;
    end;
  end;
  if oldest != SLICES then
    squash_valid := true;
    squash_tag := report_q[oldest].tag;
    for s : slice_t do
      if report_q[s].valid & in_rob(report_q[s].tag, report_q[s].pc) then
        assert age(squash_tag, rob_head) <= age(report_q[s].tag, rob_head) "squash younger than a merged report";
      end;
    end;
  else
    squash_valid := false;
    undefine squash_tag;
  end;
  for i : 0..ROB_LOADS-1 do
    if i < rob_count & rob[i].reported = 1 then
      rob[i].reported := 2;
    end;
  end;

  -- sequencer
  switch sequencer
  case IDLE:
    if response_valid then
      error "in-flight entry arrived with no read pending";
    end;
  case CHECK:
    if !response_valid then
      error "check with no in-flight entry";
    end;
    if response.valid & response.tag = held.tag then
      if OWNER_BY_PC = 1 then
        assert response.pc = held.pc "update trained the entry of another load";
      else
        assert response.pc = held.pc | !in_rob(held.tag, held.pc) "update trained the entry of another load";
      end;
      sequencer := BUBBLE;
    else
      sequencer := IDLE;
      undefine held;
    end;
    response_valid := false;
    undefine response;
  case BUBBLE:
    if response_valid then
      error "in-flight entry arrived during a bubble";
    end;
    sequencer := IDLE;
    undefine held;
  end;

  -- update queue, pop before push
  space := QUEUE_DEPTH - queue_count;
  if sequencer = IDLE & queue_count > 0 then
    held := queue[0];
    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
    response := in_flight[held.slot];
    response_valid := true;
    sequencer := CHECK;
  end;
  for s : slice_t do
    if report_q[s].valid then
      if space > 0 then
        queue[queue_count].slot := report_q[s].slot;
        queue[queue_count].tag := report_q[s].tag;
        queue[queue_count].pc := report_q[s].pc;
        queue_count := queue_count + 1;
        space := space - 1;
      end;
    end;
  end;

  -- report registers
  for s : slice_t do
    report_q[s] := incoming[s];
    if incoming[s].valid then
      for i : 0..ROB_LOADS-1 do
        if i < rob_count & (rob_head + i) % TAGS = incoming[s].tag & rob[i].pc = incoming[s].pc then
          rob[i].reported := 1;
        end;
      end;
    end;
  end;

  -- commit, then dispatch with the in-flight entry written
  rob_head_q := rob_head;
  if commit & rob_count > 0 then
    if rob[0].reported = 0 then
      for i : 0..ROB_LOADS-2 do
        rob[i] := rob[i+1];
      end;
      undefine rob[ROB_LOADS-1];
      rob_count := rob_count - 1;
      rob_head := (rob_head + 1) % TAGS;
      if rob_count = 0 & late.valid & age(late.tag, rob_head) >= WINDOW then
        late.valid := false;
        undefine late.slot;
        undefine late.tag;
        undefine late.pc;
      end;
    end;
  end;
  if dispatch > 0 & rob_count < ROB_LOADS & !slot_busy(slot) then
    tag := (rob_head + rob_count) % TAGS;
    rob[rob_count].slot := slot;
    rob[rob_count].pc := dispatch - 1;
    rob[rob_count].reported := 0;
    if refetch.valid then
      assert refetch.tag = tag "refetch away from the squash point";
      rob[rob_count].pc := refetch.pc;
      refetch.valid := false;
      undefine refetch.slot;
      undefine refetch.tag;
      undefine refetch.pc;
    end;
    rob_count := rob_count + 1;
    in_flight[slot].valid := true;
    in_flight[slot].tag := tag;
    in_flight[slot].pc := rob[rob_count-1].pc;
    late.valid := false;
    undefine late.slot;
    undefine late.tag;
    undefine late.pc;
  end;
end;

ruleset report0 : 0..ROB_LOADS+1; report1 : 0..ROB_LOADS+1; dispatch : 0..PCS; slot : slot_t; commit : boolean; reset : boolean do
rule "core edge, training"
  PART = 1
  & (report0 = 0 | report0 > ROB_LOADS | report0 <= rob_count)
  & (report1 = 0 | report1 > ROB_LOADS | report1 <= rob_count)
  & (report0 <= ROB_LOADS | late.valid)
  & (report1 <= ROB_LOADS | late.valid)
  & (dispatch = 0 | slot_busy(slot) = false)
  & (dispatch != 0 | slot = 0)
  & (!reset | (report0 = 0 & report1 = 0 & dispatch = 0 & !commit))
==>
begin
  training_edge(report0, report1, dispatch, slot, commit, reset);
end;
end;

-- CROSSINGS
ruleset reset : boolean; write : boolean do
rule "ring edge"
  PART = 2
  & core_since_ring >= RING_MIN
==>
var
  capture : boolean;
begin
  core_since_ring := 0;
  if reset then
    ring_config := false;
    config_req := false;
    config_ack_sync[0] := false;
    config_ack_sync[1] := false;
    count_req_sync[0] := false;
    count_req_sync[1] := false;
    count_ack := false;
    ring_copy := false;
    return;
  end;

  -- counter snapshot capture
  capture := count_req_sync[1] & !count_ack;
  if capture then
    assert !snapshot_fresh "ring captured a changing snapshot";
    ring_copy := snapshot;
  end;
  count_ack := count_req_sync[1];
  count_req_sync[1] := count_req_sync[0];
  count_req_sync[0] := count_req;

  -- held bundle
  if !config_req & !config_ack_sync[1] then
    bundle := ring_config;
    bundle_fresh := true;
    config_req := true;
  elsif config_req & config_ack_sync[1] then
    config_req := false;
  end;
  config_ack_sync[1] := config_ack_sync[0];
  config_ack_sync[0] := config_ack;

  if write then
    ring_config := !ring_config;
  end;
end;
end;

ruleset reset : boolean; event : boolean do
rule "core edge, crossings"
  PART = 2
  & core_since_ring < RING_MAX
==>
var
  capture : boolean;
begin
  core_since_ring := core_since_ring + 1;
  bundle_fresh := false;
  snapshot_fresh := false;
  if reset then
    config_req_sync[0] := false;
    config_req_sync[1] := false;
    config_ack := false;
    core_config := false;
    counter := false;
    count_req := false;
    count_ack_sync[0] := false;
    count_ack_sync[1] := false;
    holdoff := HOLDOFF;
    core_in_reset := true;
    return;
  end;

  -- configuration capture
  capture := config_req_sync[1] & !config_ack;
  if capture then
    core_config := bundle;
  end;
  config_ack := config_req_sync[1];
  config_req_sync[1] := config_req_sync[0];
  config_req_sync[0] := config_req;

  -- counter snapshot, held off after core reset
  if !count_req & !count_ack_sync[1] & holdoff = 0 & !core_in_reset then
    snapshot := counter;
    snapshot_fresh := true;
    count_req := true;
  elsif count_req & count_ack_sync[1] then
    count_req := false;
  end;
  count_ack_sync[1] := count_ack_sync[0];
  count_ack_sync[0] := count_ack;
  if !core_in_reset & holdoff > 0 then
    holdoff := holdoff - 1;
  end;
  core_in_reset := false;

  if event then
    counter := !counter;
  end;
end;
end;

-- RESET
startstate "both resets"
begin
  rob_head := 0;
  reset_training();
  rob_head_q := 0;

  ring_config := false;
  config_req := false;
  config_ack_sync[0] := false;
  config_ack_sync[1] := false;
  bundle := false;
  bundle_fresh := false;
  config_req_sync[0] := false;
  config_req_sync[1] := false;
  config_ack := false;
  core_config := false;
  counter := false;
  snapshot := false;
  snapshot_fresh := false;
  count_req := false;
  count_ack_sync[0] := false;
  count_ack_sync[1] := false;
  holdoff := HOLDOFF;
  core_in_reset := true;
  count_req_sync[0] := false;
  count_req_sync[1] := false;
  count_ack := false;
  ring_copy := false;
  core_since_ring := 0;

  if PART = 1 then
    undefine ring_config;
    undefine config_req;
    undefine config_ack_sync;
    undefine bundle;
    undefine bundle_fresh;
    undefine config_req_sync;
    undefine config_ack;
    undefine core_config;
    undefine counter;
    undefine snapshot;
    undefine snapshot_fresh;
    undefine count_req;
    undefine count_ack_sync;
    undefine holdoff;
    undefine core_in_reset;
    undefine count_req_sync;
    undefine count_ack;
    undefine ring_copy;
    undefine core_since_ring;
  else
    undefine rob_head;
    undefine rob_count;
    undefine late;
    undefine refetch;
    undefine rob_head_q;
    undefine report_q;
    undefine squash_valid;
    undefine queue_count;
    undefine sequencer;
    undefine response_valid;
    undefine in_flight;
  end;
end;

-- PROPERTIES
invariant "core never captures a changing bundle"
  PART != 2 | !(config_req_sync[1] & !config_ack & bundle_fresh);
