-- Partition pick, replay pool and completion buffer, cycle by cycle

const
  LANES: 2;
  BANKS: 2;
  PATTERNS: 4;            -- BANKS ^ LANES bank patterns for one group
  LOAD_VALUES: 4;         -- 2 ^ BANKS, one bitmap bit per bank
  POOL_DEPTH: 4;
  COMPLETION_DEPTH: 2;
  FIFO_DEPTH: 4;
  REQ_MARGIN: 3;
  ALIGN_DEPTH: 4;
  RES_MARGIN: 3;
  LOAD_GAP: 1;
  SEQ_MOD: 2;
  MAX_IN_FLIGHT: 15;

  -- Faulty variants, each 0 in the design. DIRECT_ENTRY drops the request
  -- FIFO and lets req_ready guard pool and completion space for one group.
  -- LOAD_ANY_TIME lets a load in while groups are in flight. NEW_FIRST
  -- gives the new group priority over the pool in the pick.
  DIRECT_ENTRY: 0;
  LOAD_ANY_TIME: 0;
  NEW_FIRST: 0;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..POOL_DEPTH-1;
  cslot_t: 0..COMPLETION_DEPTH-1;
  seq_t: 0..SEQ_MOD-1;
  banks_t: array [lane_t] of bank_t;

  group_t: record
    valid: boolean;
    bank: banks_t;
    seq: seq_t;
  end;

  -- A pool slot. older[j] is its row of the age matrix, rank is a ghost
  -- position in age order (0 is the oldest) kept by counting instead.
  entry_t: record
    valid: boolean;
    bank: bank_t;
    cslot: cslot_t;
    lane: lane_t;
    older: array [slot_t] of boolean;
    rank: slot_t;
  end;

  access_t: record
    valid: boolean;
    cslot: cslot_t;
    lane: lane_t;
    hit: boolean;
  end;

  -- The result bits are checked as they are written and are not stored,
  -- because the retire path moves a whole slot. bank is a ghost copy of
  -- the group's banks, to check that each bit lands in its own lane.
  completion_t: record
    valid: boolean;
    seq: seq_t;
    done: array [lane_t] of boolean;
    bank: banks_t;
  end;

  result_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- top
  req_ready_sampled: boolean;
  res_ready: boolean;
  align: array [0..ALIGN_DEPTH-1] of seq_t;
  align_count: 0..ALIGN_DEPTH;
  in_flight: 0..MAX_IN_FLIGHT;
  send_seq: seq_t;
  take_seq: seq_t;
  load_wait: 0..LOAD_GAP;
  spec_mem: array [bank_t] of boolean;

  -- partition
  req_pin: group_t;
  load_pin: record
    valid: boolean;
    data: array [bank_t] of boolean;
  end;
  req_ready: boolean;
  fifo: array [0..FIFO_DEPTH-1] of group_t;
  fifo_count: 0..FIFO_DEPTH;
  pool: array [slot_t] of entry_t;
  grant: array [bank_t] of access_t;
  read: array [bank_t] of access_t;
  mem: array [bank_t] of boolean;
  cbuf: array [cslot_t] of completion_t;
  chead: cslot_t;
  ccount: 0..COMPLETION_DEPTH;
  res_ready_sampled: boolean;
  res_out: result_t;

procedure clear_group(var group: group_t);
begin
  undefine group;
  group.valid := false;
end;

procedure clear_access(var access: access_t);
begin
  undefine access;
  access.valid := false;
end;

function pool_free(): 0..POOL_DEPTH;
var
  free: 0..POOL_DEPTH;
begin
  free := 0;
  for i: slot_t do
    if !pool[i].valid then
      free := free + 1;
    end;
  end;
  return free;
end;

startstate "reset"
begin
  req_ready_sampled := false;
  res_ready := false;
  undefine align;
  align_count := 0;
  in_flight := 0;
  send_seq := 0;
  take_seq := 0;
  load_wait := 0;

  clear_group(req_pin);
  undefine load_pin;
  load_pin.valid := false;
  req_ready := false;
  for i: 0..FIFO_DEPTH-1 do
    clear_group(fifo[i]);
  end;
  fifo_count := 0;
  for i: slot_t do
    undefine pool[i];
    pool[i].valid := false;
  end;
  for b: bank_t do
    clear_access(grant[b]);
    clear_access(read[b]);
    mem[b] := false;
    spec_mem[b] := false;
  end;
  for c: cslot_t do
    undefine cbuf[c];
    cbuf[c].valid := false;
  end;
  chead := 0;
  ccount := 0;
  res_ready_sampled := false;
  undefine res_out;
  res_out.valid := false;
end;

-- One rule firing is one clock edge. action 1 sends a group with bank
-- pattern, action 2 sends a load with data, take is the top's output
-- stage taking the head of the alignment FIFO.
ruleset action: 0..2; pattern: 0..PATTERNS-1; data: 0..LOAD_VALUES-1; take: boolean do
  rule "edge"
    (action != 1 -> pattern = 0) &
    (action != 2 -> data = 0) &
    (action = 1 -> req_ready_sampled & load_wait = 0) &
    (action = 2 -> in_flight = 0 | LOAD_ANY_TIME = 1) &
    (take -> align_count > 0)
  ==>
  var
    head: group_t;
    enter: boolean;
    tail: cslot_t;
    reserved: array [lane_t] of slot_t;
    taken: 0..LANES;
    pool_grant: array [slot_t] of boolean;
    new_grant: array [lane_t] of boolean;
    granted: boolean;
    written: array [slot_t] of boolean;
    lane_of: array [slot_t] of lane_t;
    survivors: 0..POOL_DEPTH;
    losers: 0..LANES;
    value: 0..PATTERNS + LOAD_VALUES;
    rank: slot_t;
  begin
    -- start of cycle state
    if DIRECT_ENTRY = 1 then
      enter := req_pin.valid;
      if enter then
        head := req_pin;
      else
        clear_group(head);
      end;
      if enter then
        assert pool_free() >= LANES "pool overflow, no slots for the group in the pick";
        assert ccount < COMPLETION_DEPTH "completion buffer overflow";
      end;
    else
      if fifo_count > 0 then
        head := fifo[0];
      else
        clear_group(head);
      end;
      enter := fifo_count > 0 & pool_free() >= LANES & ccount < COMPLETION_DEPTH;
    end;
    tail := (chead + ccount) % COMPLETION_DEPTH;

    -- four slot reservation from the registered free vector
    taken := 0;
    for i: slot_t do
      if !pool[i].valid & taken < LANES then
        reserved[taken] := i;
        taken := taken + 1;
      end;
    end;

    -- top output stage
    if take then
      assert align[0] = take_seq "result group out of order";
      for i := 0 to ALIGN_DEPTH - 1 do
        if i + 1 < align_count then
          align[i] := align[i + 1];
        else
          undefine align[i];
        end;
      end;
      align_count := align_count - 1;
      take_seq := (take_seq + 1) % SEQ_MOD;
      in_flight := in_flight - 1;
    end;

    -- result beat into the alignment FIFO
    if res_out.valid then
      assert align_count < ALIGN_DEPTH "result beat arrived at a full alignment FIFO";
      align[align_count] := res_out.seq;
      align_count := align_count + 1;
    end;

    -- retire head slot into the output register
    undefine res_out;
    res_out.valid := false;
    if ccount > 0 & res_ready_sampled then
      if forall l: lane_t do cbuf[chead].done[l] endforall then
        res_out.valid := true;
        res_out.seq := cbuf[chead].seq;
        undefine cbuf[chead];
        cbuf[chead].valid := false;
        chead := (chead + 1) % COMPLETION_DEPTH;
        ccount := ccount - 1;
      end;
    end;

    -- result link ready registers
    res_ready_sampled := res_ready;
    res_ready := ALIGN_DEPTH - align_count >= RES_MARGIN;

    -- completion writes
    for b: bank_t do
      if read[b].valid then
        assert cbuf[read[b].cslot].valid "result for a free completion slot";
        assert !cbuf[read[b].cslot].done[read[b].lane] "request granted twice";
        assert cbuf[read[b].cslot].bank[read[b].lane] = b "result bit in the wrong lane";
        assert read[b].hit = spec_mem[b] "result does not match the loaded bitmap";
        cbuf[read[b].cslot].done[read[b].lane] := true;
      end;
    end;

    -- SRAM access of the registered grant, and the load write
    for b: bank_t do
      if load_pin.valid then
        assert !grant[b].valid "load and lookup on one bank in one cycle";
      end;
      read[b] := grant[b];
      if grant[b].valid then
        read[b].hit := mem[b];
      end;
      if load_pin.valid then
        mem[b] := load_pin.data[b];
      end;
    end;

    -- pick, per bank the oldest of pool and new group
    for i: slot_t do
      pool_grant[i] := false;
    end;
    for l: lane_t do
      new_grant[l] := false;
    end;
    for b: bank_t do
      granted := false;
      if NEW_FIRST = 1 then
        for l: lane_t do
          if enter & !granted then
            if head.bank[l] = b then
              new_grant[l] := true;
              granted := true;
            end;
          end;
        end;
      end;
      for i: slot_t do
        if pool[i].valid & !granted then
          if pool[i].bank = b then
            if !exists j: slot_t do
                 j != i & pool[j].valid & pool[j].bank = b & pool[j].older[i]
               endexists then
              pool_grant[i] := true;
              granted := true;
              assert forall j: slot_t do
                       (pool[j].valid & pool[j].bank = b) -> pool[j].rank >= pool[i].rank
                     endforall "pool entry lost to a newer request";
            end;
          end;
        end;
      end;
      for l: lane_t do
        if enter & !granted then
          if head.bank[l] = b then
            new_grant[l] := true;
            granted := true;
          end;
        end;
      end;
      assert forall i: slot_t do
               (pool[i].valid & pool[i].bank = b) ->
               (exists j: slot_t do pool_grant[j] & pool[j].bank = b endexists)
             endforall "pool entry lost to a newer request";

      -- grant register
      clear_access(grant[b]);
      for i: slot_t do
        if pool_grant[i] & pool[i].bank = b then
          grant[b].valid := true;
          grant[b].cslot := pool[i].cslot;
          grant[b].lane := pool[i].lane;
        end;
      end;
      for l: lane_t do
        if new_grant[l] & head.bank[l] = b then
          grant[b].valid := true;
          grant[b].cslot := tail;
          grant[b].lane := l;
        end;
      end;
    end;

    -- pool update, granted slots leave
    survivors := 0;
    for i: slot_t do
      if pool[i].valid & !pool_grant[i] then
        survivors := survivors + 1;
        rank := pool[i].rank;
        for g: slot_t do
          if pool_grant[g] then
            if pool[g].rank < pool[i].rank then
              rank := rank - 1;
            end;
          end;
        end;
        pool[i].rank := rank;
      end;
    end;
    for i: slot_t do
      if pool_grant[i] then
        undefine pool[i];
        pool[i].valid := false;
        for j: slot_t do
          if pool[j].valid then
            undefine pool[j].older[i];
          end;
        end;
      end;
    end;

    -- pool update, losers of the new group go to their reserved slots
    for i: slot_t do
      written[i] := false;
    end;
    losers := 0;
    if enter then
      for l: lane_t do
        if !new_grant[l] then
          assert !pool[reserved[l]].valid "pool slot written while valid";
          written[reserved[l]] := true;
          lane_of[reserved[l]] := l;
          losers := losers + 1;
        end;
      end;
      for n: slot_t do
        if written[n] then
          pool[n].valid := true;
          pool[n].bank := head.bank[lane_of[n]];
          pool[n].cslot := tail;
          pool[n].lane := lane_of[n];
          undefine pool[n].older;
          pool[n].rank := survivors;
          for m: slot_t do
            if written[m] & lane_of[m] < lane_of[n] then
              pool[n].rank := pool[n].rank + 1;
            end;
          end;
        end;
      end;
      for n: slot_t do
        if written[n] then
          for j: slot_t do
            if written[j] & j != n then
              pool[n].older[j] := lane_of[n] < lane_of[j];
            elsif pool[j].valid & !written[j] then
              pool[n].older[j] := false;
              pool[j].older[n] := true;
            end;
          end;
        end;
      end;

      -- completion slot for the group
      assert !cbuf[tail].valid "completion buffer overflow";
      cbuf[tail].valid := true;
      cbuf[tail].seq := head.seq;
      cbuf[tail].bank := head.bank;
      for l: lane_t do
        cbuf[tail].done[l] := false;
      end;
      ccount := ccount + 1;
    end;

    -- request FIFO read and write
    if enter & DIRECT_ENTRY = 0 then
      for i := 0 to FIFO_DEPTH - 1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        else
          clear_group(fifo[i]);
        end;
      end;
      fifo_count := fifo_count - 1;
    end;
    if req_pin.valid & DIRECT_ENTRY = 0 then
      assert fifo_count < FIFO_DEPTH "request group arrived at a full FIFO";
      fifo[fifo_count] := req_pin;
      fifo_count := fifo_count + 1;
    end;

    -- request link ready registers
    req_ready_sampled := req_ready;
    if DIRECT_ENTRY = 1 then
      req_ready := pool_free() >= LANES & ccount < COMPLETION_DEPTH;
    else
      req_ready := FIFO_DEPTH - fifo_count >= REQ_MARGIN;
    end;

    -- top sends a group or a load
    clear_group(req_pin);
    undefine load_pin;
    load_pin.valid := false;
    if load_wait > 0 then
      load_wait := load_wait - 1;
    end;
    if action = 1 then
      req_pin.valid := true;
      value := pattern;
      for l: lane_t do
        req_pin.bank[l] := value % BANKS;
        value := value / BANKS;
      end;
      req_pin.seq := send_seq;
      send_seq := (send_seq + 1) % SEQ_MOD;
      assert in_flight < MAX_IN_FLIGHT "in-flight count overflow";
      in_flight := in_flight + 1;
    elsif action = 2 then
      load_pin.valid := true;
      value := data;
      for b: bank_t do
        load_pin.data[b] := value % 2 = 1;
        spec_mem[b] := value % 2 = 1;
        value := value / 2;
      end;
      load_wait := LOAD_GAP;
    end;
  end;
end;

invariant "age matrix agrees with age order"
  forall i: slot_t do
    forall j: slot_t do
      (i != j & pool[i].valid & pool[j].valid) ->
        (pool[i].older[j] = (pool[i].rank < pool[j].rank))
    endforall
  endforall;

-- Nothing in flight means nothing held anywhere, so the liveness
-- property below also says that the pool drains.
invariant "no state without a group in flight"
  in_flight = 0 ->
    (fifo_count = 0 & ccount = 0 & !req_pin.valid & !res_out.valid & align_count = 0 &
     forall i: slot_t do !pool[i].valid endforall &
     forall b: bank_t do !grant[b].valid & !read[b].valid endforall);

liveness "every group retires and keys are accepted again"
  in_flight = 0 & req_ready_sampled;

-- The pool never fills. A group enters with LANES slots free and every
-- bank with a pool entry grants one of them, so at most POOL_DEPTH - 1
-- slots are taken after any cycle.
invariant "pool keeps one slot free"
  exists i: slot_t do !pool[i].valid endexists;

-- With two completion slots the pool holds at most two entries, because a
-- group whose lanes both lose needs an older entry of a second group.
cover "pool holds two requests of one bank"
  pool_free() = POOL_DEPTH - 2 &
  forall i: slot_t do !pool[i].valid | pool[i].bank = 0 endforall;

cover "request FIFO full and req_ready low"
  fifo_count = FIFO_DEPTH & !req_ready;

cover "completion buffer full and output stalled"
  ccount = COMPLETION_DEPTH & !res_ready_sampled;

cover "lookup read after a load changed the bitmap"
  exists b: bank_t do read[b].valid & mem[b] endexists;
