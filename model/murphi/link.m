-- Push-with-stop link between the top and a partition

const
  FIFO_DEPTH: 4;
  MARGIN: 3;

  -- Ready passes through the receiver's ready register and the sender's
  -- sampled-ready register. A beat passes through one register (the
  -- partition's pin register on req, its output register on res) before
  -- it is written into the receiver's FIFO. Every extra stage on either
  -- path adds one beat to the round trip.
  READY_REGS: 2;
  DATA_REGS: 1;

  SEQ_MOD: 8;

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..FIFO_DEPTH;
  beat_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  ready: array [1..READY_REGS] of boolean;
  pipe: array [1..DATA_REGS] of beat_t;
  fifo: array [0..FIFO_DEPTH-1] of seq_t;
  count: count_t;
  send_seq: seq_t;
  take_seq: seq_t;
  started: boolean;
  stalled: boolean;

startstate "reset"
begin
  for i: 1..READY_REGS do
    ready[i] := false;
  end;
  for i: 1..DATA_REGS do
    pipe[i].valid := false;
    undefine pipe[i].seq;
  end;
  undefine fifo;
  count := 0;
  send_seq := 0;
  take_seq := 0;
  started := false;
  stalled := false;
end;

-- One rule firing is one clock edge. The sender may send only while its
-- sampled ready is high, the consumer may read only a registered entry.
ruleset send: boolean; take: boolean do
  rule "edge"
    (send -> ready[READY_REGS]) & (take -> count > 0)
  ==>
  var
    stage: 0..8;
  begin
    -- consumer read
    if take then
      assert fifo[0] = take_seq "beat lost or out of order";
      for i := 0 to FIFO_DEPTH - 1 do
        if i + 1 < count then
          fifo[i] := fifo[i + 1];
        else
          undefine fifo[i];
        end;
      end;
      count := count - 1;
      take_seq := (take_seq + 1) % SEQ_MOD;
    elsif count > 0 then
      stalled := true;
    end;

    -- write of the arriving beat
    if pipe[DATA_REGS].valid then
      assert count < FIFO_DEPTH "beat arrived at a full FIFO";
      fifo[count] := pipe[DATA_REGS].seq;
      count := count + 1;
    end;

    -- data path registers
    stage := DATA_REGS;
    while stage > 1 do
      pipe[stage].valid := pipe[stage - 1].valid;
      if pipe[stage].valid then
        pipe[stage].seq := pipe[stage - 1].seq;
      else
        undefine pipe[stage].seq;
      end;
      stage := stage - 1;
    end;
    pipe[1].valid := send;
    if send then
      pipe[1].seq := send_seq;
      send_seq := (send_seq + 1) % SEQ_MOD;
    else
      undefine pipe[1].seq;
    end;

    -- ready path registers, the margin counts the FIFO after this edge
    stage := READY_REGS;
    while stage > 1 do
      ready[stage] := ready[stage - 1];
      stage := stage - 1;
    end;
    ready[1] := FIFO_DEPTH - count >= MARGIN;

    started := true;
  end;
end;

-- Full rate: while the consumer has read every cycle, ready never falls
invariant "ready stays high at full rate"
  (started & !stalled) -> ready[1];

liveness "link drains"
  count = 0 & forall i: 1..DATA_REGS do !pipe[i].valid endforall;

liveness "sender can send"
  ready[READY_REGS];
