-- CONSTANTS
const
  PART : 1;                      -- 1 credits and guard, 2 tables and training
  GATE : 1;                      -- 1 one cluster covers every group ahead, 0 one open cluster per group ahead
  HOLD_CYCLES : 2;
  G : 2;                         -- micro-ops per group
  C : 2;                         -- clusters
  THIRD : 0;                     -- 1 when C = 3
  CREDITS : 10;                  -- 2G + 3G
  OPEN_LEVEL : 4;                -- 2G
  RETURN_MAX : 1;
  SETS : 2;                      -- last-store table entries
  PCS : 2;

-- TYPES
type
  cluster_t : 0..C-1;
  count_t : 0..CREDITS;
  take_t : 0..G;
  return_t : 0..RETURN_MAX;
  position_t : 0..G-1;
  set_t : 0..SETS-1;
  pc_t : 0..PCS-1;
  kind_t : enum { OTHER, LOAD, STORE };

  load_group_t : record
    valid : boolean;
    uops : array [cluster_t] of take_t;   -- micro-ops per chosen cluster
  end;

  uop_t : record
    valid : boolean;
    kind : kind_t;
    pc : pc_t;
    set_valid : boolean;
    set : set_t;
  end;

  table_group_t : record
    valid : boolean;
    epoch : boolean;
    uops : array [position_t] of uop_t;
  end;

  set_entry_t : record
    valid : boolean;
    set : set_t;
  end;

  store_entry_t : record
    valid : boolean;
    cluster : cluster_t;
    epoch : boolean;
  end;

  train_state_t : enum { IDLE, H1, H2, RD, WR, INV };

  update_t : record
    violation : boolean;
    load_pc : pc_t;
    store_pc : pc_t;
  end;

-- STATE
var
  disp_ready : boolean;

  -- credits and guard
  lane : array [0..2] of load_group_t;           -- dispatch, cycle 1, cycle 2
  count : array [cluster_t] of count_t;
  takes_q : array [cluster_t] of take_t;
  return_q : array [cluster_t] of return_t;

  -- tables and training
  stage : array [0..2] of table_group_t;
  set_table : array [pc_t] of set_entry_t;        -- one word per pc
  store_table : array [set_t] of store_entry_t;
  set_counter : set_t;
  train : train_state_t;
  update : update_t;
  again : boolean;
  read_load : set_entry_t;
  read_store : set_entry_t;
  new_set_valid : boolean;
  new_set : set_t;
  epoch : boolean;

-- HELPERS
function spare(c : cluster_t) : 0..CREDITS;
begin
  if count[c] >= takes_q[c] then
    return count[c] - takes_q[c];
  end;
  return 0;
end;

function gate_open(groups_ahead : 0..3) : boolean;
var open_clusters : 0..C;
begin
  if GATE = 1 then
    for c : cluster_t do
      if spare(c) >= OPEN_LEVEL + G * groups_ahead then
        return true;
      end;
    end;
    return false;
  else
    open_clusters := 0;
    for c : cluster_t do
      if spare(c) >= OPEN_LEVEL then
        open_clusters := open_clusters + 1;
      end;
    end;
    return open_clusters > groups_ahead;
  end;
end;

function total_zero(u0 : take_t; u1 : take_t; u2 : take_t) : boolean;
begin
  return u0 + u1 + u2 = 0;
end;

function fallback_cluster() : cluster_t;
var best : cluster_t;
begin
  best := 0;
  for c : cluster_t do
    if count[c] > count[best] then
      best := c;
    end;
  end;
  return best;
end;

-- CREDITS AND GUARD
ruleset u0 : 0..G*(2-PART); u1 : 0..G*(2-PART); u2 : 0..G*THIRD*(2-PART); r0 : 0..RETURN_MAX*(2-PART); r1 : 0..RETURN_MAX*(2-PART); r2 : 0..RETURN_MAX*THIRD*(2-PART); hold : boolean; offer : boolean do
rule "core edge, credits"
  PART = 1
  & u0 + u1 + u2 <= G
  & (offer | total_zero(u0, u1, u2))
==>
var
  offered : array [0..2] of take_t;
  returns : array [0..2] of return_t;
  total : 0..G;
  groups_ahead : 0..3;
  takes : array [cluster_t] of 0..G;
  fallback : cluster_t;
  moved : 0..G;
  level : 0..CREDITS;
  returned : return_t;
begin
  offered[0] := u0;
  offered[1] := u1;
  offered[2] := u2;
  returns[0] := r0;
  returns[1] := r1;
  returns[2] := r2;
  total := u0 + u1 + u2;

  -- guard on the cycle-2 group
  for c : cluster_t do
    takes[c] := 0;
  end;
  if lane[2].valid then
    fallback := fallback_cluster();
    moved := 0;
    for c : cluster_t do
      if count[c] >= OPEN_LEVEL then
        takes[c] := takes[c] + lane[2].uops[c];
      else
        moved := moved + lane[2].uops[c];
      end;
    end;
    if moved > 0 then
      assert count[fallback] >= OPEN_LEVEL "guard met a group with no open fallback";
      takes[fallback] := takes[fallback] + moved;
    end;
    for c : cluster_t do
      assert count[c] + return_q[c] >= takes_q[c] + takes[c] "guard sent a cluster more micro-ops than its credits";
    end;
  end;

  -- input gate from the registers before the edge
  groups_ahead := 0;
  for i : 0..2 do
    if lane[i].valid then
      groups_ahead := groups_ahead + 1;
    end;
  end;

  -- counts, takes and returns
  for c : cluster_t do
    assert count[c] + return_q[c] - takes_q[c] <= CREDITS "count above the issue-queue size";
    level := count[c] + return_q[c] - takes_q[c];
    returned := returns[c];
    if returned > CREDITS - level then
      returned := CREDITS - level;
    end;
    count[c] := level;
    return_q[c] := returned;
    takes_q[c] := takes[c];
  end;

  -- pipeline shift and acceptance
  lane[2] := lane[1];
  lane[1] := lane[0];
  if disp_ready & offer then
    lane[0].valid := true;
    for c : cluster_t do
      lane[0].uops[c] := offered[c];
    end;
  else
    lane[0].valid := false;
    undefine lane[0].uops;
  end;
  disp_ready := !hold & gate_open(groups_ahead);
end;
end;

-- TABLES AND TRAINING
procedure lookup(var group : table_group_t);
var p : pc_t;
begin
  for k : position_t do
    if group.uops[k].valid & group.uops[k].kind != OTHER then
      p := group.uops[k].pc;
      group.uops[k].set_valid := set_table[p].valid;
      if set_table[p].valid then
        group.uops[k].set := set_table[p].set;
      end;
      undefine group.uops[k].pc;
    end;
  end;
end;

function live(entry : store_entry_t) : boolean;
begin
  return entry.valid;
end;

procedure steer(var group : table_group_t; outcome : 0..2);
var
  chosen : array [position_t] of cluster_t;
  final : array [position_t] of cluster_t;
  earlier : array [position_t] of 0..G;
  first : array [position_t] of 0..G;
  s : set_t;
  entry : store_entry_t;
begin
  -- set match within the group
  for k : position_t do
    earlier[k] := G;
    first[k] := G;
    if group.uops[k].valid & group.uops[k].kind != OTHER & group.uops[k].set_valid then
      for j : position_t do
        if j < k & group.uops[j].valid & group.uops[j].kind = STORE & group.uops[j].set_valid then
          if group.uops[j].set = group.uops[k].set then
            earlier[k] := j;
            if first[k] = G then
              first[k] := j;
            end;
          end;
        end;
      end;
    end;
  end;

  -- cluster choice and guard
  for k : position_t do
    if group.uops[k].valid then
      chosen[k] := 0;
      if group.uops[k].kind != OTHER & group.uops[k].set_valid then
        s := group.uops[k].set;
        entry := store_table[s];
        if group.uops[k].kind = STORE & first[k] != G then
          chosen[k] := final[first[k]];
        elsif group.uops[k].kind = LOAD & earlier[k] != G then
          chosen[k] := final[earlier[k]];
        elsif live(entry) then
          chosen[k] := entry.cluster;
          if group.uops[k].kind = LOAD & group.epoch = epoch & new_set_valid & s = new_set then
            assert entry.epoch = epoch "load after an update saw a last store written before it";
          end;
        end;
      end;
      if outcome = 0 then
        final[k] := chosen[k];
      else
        final[k] := outcome - 1;
      end;
    end;
  end;

  -- one cluster per set in a group
  for k : position_t do
    if group.uops[k].valid & group.uops[k].kind = STORE & first[k] != G then
      assert final[k] = final[first[k]] "stores of one set split across clusters";
    end;
  end;

  -- last-store table write, last store of each set wins
  for k : position_t do
    if group.uops[k].valid & group.uops[k].kind = STORE & group.uops[k].set_valid then
      assert train != INV "training invalidation met a group write";
      s := group.uops[k].set;
      store_table[s].valid := true;
      store_table[s].cluster := final[k];
      store_table[s].epoch := group.epoch;
    end;
  end;
end;

procedure train_write();
var
  load_entry : set_entry_t;
  store_entry : set_entry_t;
begin
  load_entry := read_load;
  store_entry := read_store;
  again := false;
  new_set_valid := false;
  if update.violation then
    if !load_entry.valid & !store_entry.valid then
      new_set_valid := true;
      new_set := set_counter;
      set_counter := (set_counter + 1) % SETS;
      set_table[update.load_pc].valid := true;
      set_table[update.load_pc].set := new_set;
      if update.store_pc != update.load_pc then
        again := true;
      end;
    elsif load_entry.valid & !store_entry.valid then
      set_table[update.store_pc] := load_entry;
    elsif !load_entry.valid & store_entry.valid then
      set_table[update.load_pc] := store_entry;
    elsif load_entry.set < store_entry.set then
      set_table[update.store_pc] := load_entry;
    elsif store_entry.set < load_entry.set then
      set_table[update.load_pc] := store_entry;
    end;
  else
    if load_entry.valid then
      set_table[update.load_pc].valid := false;
      set_table[update.load_pc].set := 0;
    end;
  end;
end;

procedure tables_edge(offer0 : 0..4*(PART-1); offer1 : 0..4*(PART-1); accept : boolean; outcome : 0..2; expire : 0..SETS; start : 0..PCS*PCS);
var
  lookup_edge : boolean;
  train_access : boolean;
  hold_ready : boolean;
  offer : 0..4;
begin
  lookup_edge := stage[0].valid;
  train_access := train = RD | train = WR;
  hold_ready := train = H1 | train = H2;
  assert !(lookup_edge & train_access) "lookup and training met on a table port";

  -- cycle 3 on the cycle-2 group, against the table state before the edge
  if stage[2].valid then
    steer(stage[2], outcome);
  end;

  -- training sequencer
  switch train
  case IDLE:
    if start < PCS*PCS then
      update.load_pc := start % PCS;
      update.store_pc := (start / PCS) % PCS;
      update.violation := true;
      train := H1;
    end;
  case H1:
    train := HOLD_CYCLES = 2 ? H2 : RD;
  case H2:
    train := RD;
  case RD:
    read_load := set_table[update.load_pc];
    read_store := set_table[update.store_pc];
    train := WR;
  case WR:
    train_write();
    epoch := !epoch;
    undefine read_load;
    undefine read_store;
    train := INV;
  case INV:
    if new_set_valid then
      store_table[new_set].valid := false;
      undefine store_table[new_set].cluster;
      undefine store_table[new_set].epoch;
    end;
    if again then
      train := H1;
      again := false;
    else
      train := IDLE;
      undefine update;
    end;
  end;

  -- aging, the ROB head passes the store of one entry
  if expire < SETS then
    store_table[expire].valid := false;
    undefine store_table[expire].cluster;
    undefine store_table[expire].epoch;
  end;

  -- table lookup for the dispatch group, addresses sampled at this edge
  stage[2] := stage[1];
  stage[1] := stage[0];
  if stage[1].valid then
    assert stage[1].epoch = epoch "group taken after an update missed it";
    for k : position_t do
      offer := k = 0 ? offer0 : offer1;
      stage[1].uops[k].valid := offer != 0;
      if offer != 0 then
        stage[1].uops[k].kind := offer <= 2 ? LOAD : STORE;
        stage[1].uops[k].set_valid := false;
        stage[1].uops[k].pc := offer % 2;
      end;
    end;
    lookup(stage[1]);
  end;

  -- acceptance, contents are chosen at the lookup edge
  if accept then
    stage[0].valid := true;
    stage[0].epoch := epoch;
    undefine stage[0].uops;
  else
    stage[0].valid := false;
    undefine stage[0].epoch;
    undefine stage[0].uops;
  end;

  disp_ready := !hold_ready;
end;

ruleset offer0 : 0..4*(PART-1); offer1 : 0..4*(PART-1); accept : boolean; expire : 0..SETS*(PART-1); start : 0..PCS*PCS*(PART-1) do
rule "core edge, tables, lookup, idle"
  PART = 2
  & stage[0].valid
  & train = IDLE
  & (disp_ready | !accept)
  & (offer0 != 0 | offer1 != 0)
==>
begin
  tables_edge(offer0, offer1, accept, 0, expire, start);
end;
end;

ruleset offer0 : 0..4*(PART-1); offer1 : 0..4*(PART-1); accept : boolean; expire : 0..SETS*(PART-1) do
rule "core edge, tables, lookup"
  PART = 2
  & stage[0].valid
  & train != IDLE
  & (disp_ready | !accept)
  & (offer0 != 0 | offer1 != 0)
==>
begin
  tables_edge(offer0, offer1, accept, 0, expire, PCS*PCS);
end;
end;

ruleset accept : boolean; expire : 0..SETS*(PART-1); start : 0..PCS*PCS*(PART-1) do
rule "core edge, tables, idle"
  PART = 2
  & !stage[0].valid
  & train = IDLE
  & (disp_ready | !accept)
==>
begin
  tables_edge(0, 0, accept, 0, expire, start);
end;
end;

ruleset accept : boolean; expire : 0..SETS*(PART-1) do
rule "core edge, tables"
  PART = 2
  & !stage[0].valid
  & train != IDLE
  & (disp_ready | !accept)
==>
begin
  tables_edge(0, 0, accept, 0, expire, PCS*PCS);
end;
end;

-- RESET
startstate "core reset"
begin
  disp_ready := false;
  for i : 0..2 do
    lane[i].valid := false;
    undefine lane[i].uops;
    stage[i].valid := false;
    undefine stage[i].epoch;
    undefine stage[i].uops;
  end;
  for c : cluster_t do
    count[c] := CREDITS;
    takes_q[c] := 0;
    return_q[c] := 0;
  end;
  for p : pc_t do
    set_table[p].valid := false;
    undefine set_table[p].set;
  end;
  for s : set_t do
    store_table[s].valid := false;
    undefine store_table[s].cluster;
    undefine store_table[s].epoch;
  end;
  set_counter := 0;
  train := IDLE;
  undefine update;
  again := false;
  undefine read_load;
  undefine read_store;
  new_set_valid := false;
  undefine new_set;
  epoch := false;
  if PART = 2 then
    undefine count;
    undefine takes_q;
    undefine return_q;
  else
    undefine set_counter;
    undefine set_table;
    undefine store_table;
    undefine again;
    undefine new_set_valid;
    undefine epoch;
  end;
end;

-- PROPERTIES
invariant "gate opens once every credit is back"
  PART != 1
  | (exists i : 0..2 do lane[i].valid endexists)
  | (exists c : cluster_t do count[c] + return_q[c] - takes_q[c] < CREDITS endexists)
  | gate_open(0);
