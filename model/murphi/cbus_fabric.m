const
  ENGINES: 2;
  TARGETS: 2;
  XFERS: 2;
  MAX_LEN: 2;
  QUEUE_DEPTH: 2;
  PULL_DEPTH: 2;
  OUTSTANDING: 2;
  PULL_WORDS: 2;
  PUSH_WORDS: 2;
  INDEX_DEPTH: 2;
  WRITE_LENGTHS: 2;
  CMD_CREDITS: 1;
  WR_CREDITS: 1;
  ENGINE_PULLS: 2;

  -- commands in flight at once over all engines, from the port to the last word
  IN_FLIGHT: 3;

  -- what an engine does at a core reset
  ABANDON_READS: true;
  DROP_PULLS: true;

  -- pull_data_ready high only for the engine of the oldest outstanding burst
  PULL_READY: true;

  -- bursts of one engine and one target complete in command order
  PUSH_ORDER: false;

type
  engine_t: 0..ENGINES - 1;
  target_t: 0..TARGETS - 1;
  xfer_t: 0..XFERS - 1;
  len_t: 1..MAX_LEN;
  word_t: 0..MAX_LEN - 1;
  bus_t: 0..1;

  register_t: enum { FREE, READ_WAIT, WRITE_HOLD };

  -- a word names the transfer register that it belongs to
  tag_t: record
    engine: engine_t;
    xfer: xfer_t;
  end;

  command_t: record
    target: target_t;
    write: boolean;
    engine: engine_t;
    xfer: xfer_t;
    len: len_t;
  end;

  write_word_t: record
    tag: tag_t;
    last: boolean;
  end;

  push_out_t: record
    engine: engine_t;
    xfer: xfer_t;
    start: xfer_t;
    tag: tag_t;
    last: boolean;
  end;

var
  -- engines
  register: array [engine_t] of array [xfer_t] of register_t;
  in_flight: 0..IN_FLIGHT;
  last_word: array [engine_t] of array [xfer_t] of boolean;
  engine_pull: array [engine_t] of array [0..ENGINE_PULLS - 1] of command_t;
  engine_pull_count: array [engine_t] of 0..ENGINE_PULLS;
  engine_pull_word: array [engine_t] of word_t;
  engine_reads: array [engine_t] of array [0..XFERS - 1] of command_t;
  engine_read_count: array [engine_t] of 0..XFERS;

  -- ports and command queues
  hold_valid: array [engine_t] of boolean;
  hold: array [engine_t] of command_t;
  queue: array [target_t] of array [0..QUEUE_DEPTH - 1] of command_t;
  queue_count: array [target_t] of 0..QUEUE_DEPTH;

  -- pull engine
  pull_list: array [0..PULL_DEPTH - 1] of command_t;
  pull_count: 0..PULL_DEPTH;
  request_valid: boolean;
  request: command_t;
  outstanding: array [0..OUTSTANDING - 1] of command_t;
  outstanding_count: 0..OUTSTANDING;
  outstanding_word: word_t;
  pull_buffer: array [target_t] of array [0..PULL_WORDS - 1] of tag_t;
  pull_buffer_count: array [target_t] of 0..PULL_WORDS;
  pull_reserved: array [target_t] of 0..PULL_WORDS;

  -- target interfaces
  cmd_credit: array [target_t] of 0..CMD_CREDITS;
  wr_credit: array [target_t] of 0..WR_CREDITS;
  push_space: array [target_t] of 0..PUSH_WORDS;
  index_fifo: array [target_t] of array [0..INDEX_DEPTH - 1] of command_t;
  index_count: array [target_t] of 0..INDEX_DEPTH;
  write_length: array [target_t] of array [0..WRITE_LENGTHS - 1] of len_t;
  write_length_count: array [target_t] of 0..WRITE_LENGTHS;
  write_word: array [target_t] of word_t;
  push_buffer: array [target_t] of array [0..PUSH_WORDS - 1] of tag_t;
  push_buffer_count: array [target_t] of 0..PUSH_WORDS;

  -- coprocessors
  coprocessor: array [target_t] of array [0..CMD_CREDITS - 1] of command_t;
  coprocessor_count: array [target_t] of 0..CMD_CREDITS;
  coprocessor_word: array [target_t] of word_t;
  write_data: array [target_t] of array [0..WR_CREDITS - 1] of write_word_t;
  write_data_count: array [target_t] of 0..WR_CREDITS;

  -- push arbiter
  bus_active: array [bus_t] of boolean;
  bus_target: array [bus_t] of target_t;
  bus_word: array [bus_t] of word_t;
  out_valid: array [bus_t] of boolean;
  out: array [bus_t] of push_out_t;

function next_xfer(x: xfer_t; offset: 0..MAX_LEN): xfer_t;
begin
  return (x + offset) % XFERS;
end;

function word_tag(c: command_t; w: word_t): tag_t;
var
  tag: tag_t;
begin
  tag.engine := c.engine;
  tag.xfer := next_xfer(c.xfer, w);
  return tag;
end;

procedure clear_fabric();
begin
  for e: engine_t do
    hold_valid[e] := false;
    undefine hold[e];
  end;
  for t: target_t do
    undefine queue[t];
    queue_count[t] := 0;
    undefine pull_buffer[t];
    pull_buffer_count[t] := 0;
    pull_reserved[t] := 0;
    cmd_credit[t] := CMD_CREDITS;
    wr_credit[t] := WR_CREDITS;
    push_space[t] := PUSH_WORDS;
    undefine index_fifo[t];
    index_count[t] := 0;
    undefine write_length[t];
    write_length_count[t] := 0;
    undefine write_word[t];
    undefine push_buffer[t];
    push_buffer_count[t] := 0;
    undefine coprocessor[t];
    coprocessor_count[t] := 0;
    undefine coprocessor_word[t];
    undefine write_data[t];
    write_data_count[t] := 0;
  end;
  undefine pull_list;
  pull_count := 0;
  request_valid := false;
  undefine request;
  undefine outstanding;
  outstanding_count := 0;
  undefine outstanding_word;
  for b: bus_t do
    bus_active[b] := false;
    undefine bus_target[b];
    undefine bus_word[b];
    out_valid[b] := false;
    undefine out[b];
  end;
end;

procedure clear_engine(e: engine_t; reads: boolean; pulls: boolean);
begin
  for x: xfer_t do
    if (reads & register[e][x] = READ_WAIT) | (pulls & register[e][x] = WRITE_HOLD) then
      register[e][x] := FREE;
      undefine last_word[e][x];
    end;
  end;
  if reads then
    undefine engine_reads[e];
    engine_read_count[e] := 0;
  end;
  if pulls then
    undefine engine_pull[e];
    engine_pull_count[e] := 0;
    undefine engine_pull_word[e];
  end;
end;

startstate "reset"
begin
  in_flight := 0;
  clear_fabric();
  for e: engine_t do
    for x: xfer_t do
      register[e][x] := FREE;
      undefine last_word[e][x];
    end;
    clear_engine(e, true, true);
  end;
end;

-- engine posts a command on its port
ruleset e: engine_t; t: target_t; write: boolean; x: xfer_t; n: len_t do
  rule "engine posts a command"
    !hold_valid[e]
    & in_flight < IN_FLIGHT
    & forall i: word_t do i >= n | register[e][next_xfer(x, i)] = FREE end
    & (n = 1 | next_xfer(x, 1) != x)
  ==>
  var
    r: xfer_t;
  begin
    in_flight := in_flight + 1;
    hold_valid[e] := true;
    hold[e].target := t;
    hold[e].write := write;
    hold[e].engine := e;
    hold[e].xfer := x;
    hold[e].len := n;
    if !write then
      engine_reads[e][engine_read_count[e]] := hold[e];
      engine_read_count[e] := engine_read_count[e] + 1;
    end;
    for i: word_t do
      if i < n then
        r := next_xfer(x, i);
        register[e][r] := (write ? WRITE_HOLD : READ_WAIT);
        if write then
          undefine last_word[e][r];
        else
          last_word[e][r] := (i = n - 1);
        end;
      end;
    end;
  end;
end;

-- grant with queue credit and pull credit, queue and pull list written in grant order
ruleset e: engine_t do
  rule "arbiter grants"
    hold_valid[e]
    & queue_count[hold[e].target] < QUEUE_DEPTH
    & (!hold[e].write | pull_count < PULL_DEPTH)
  ==>
  var
    t: target_t;
  begin
    t := hold[e].target;
    queue[t][queue_count[t]] := hold[e];
    queue_count[t] := queue_count[t] + 1;
    if hold[e].write then
      pull_list[pull_count] := hold[e];
      pull_count := pull_count + 1;
    end;
    hold_valid[e] := false;
    undefine hold[e];
  end;
end;

-- dispatch of the queue head to the coprocessor
ruleset t: target_t do
  rule "dispatch"
    queue_count[t] > 0
    & cmd_credit[t] >= 1
    & (queue[t][0].write
       ? write_length_count[t] < WRITE_LENGTHS
       : push_space[t] >= queue[t][0].len & index_count[t] < INDEX_DEPTH)
  ==>
  var
    c: command_t;
  begin
    c := queue[t][0];
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < queue_count[t] then
        queue[t][i] := queue[t][i + 1];
      else
        undefine queue[t][i];
      end;
    end;
    queue_count[t] := queue_count[t] - 1;

    cmd_credit[t] := cmd_credit[t] - 1;
    if c.write then
      write_length[t][write_length_count[t]] := c.len;
      write_length_count[t] := write_length_count[t] + 1;
    else
      push_space[t] := push_space[t] - c.len;
      index_fifo[t][index_count[t]] := c;
      index_count[t] := index_count[t] + 1;
    end;

    assert coprocessor_count[t] < CMD_CREDITS "coprocessor took a command beyond its credits";
    coprocessor[t][coprocessor_count[t]] := c;
    coprocessor_count[t] := coprocessor_count[t] + 1;
    if coprocessor_count[t] = 1 then
      coprocessor_word[t] := 0;
    end;
  end;
end;

-- pull request issued once the target's pull buffer has room for the burst
rule "pull request issued"
  pull_count > 0
  & !request_valid
  & outstanding_count < OUTSTANDING
  & pull_reserved[pull_list[0].target] + pull_list[0].len <= PULL_WORDS
==>
var
  c: command_t;
begin
  c := pull_list[0];
  for i: 0..PULL_DEPTH - 1 do
    if i + 1 < pull_count then
      pull_list[i] := pull_list[i + 1];
    else
      undefine pull_list[i];
    end;
  end;
  pull_count := pull_count - 1;

  request_valid := true;
  request := c;
  outstanding[outstanding_count] := c;
  outstanding_count := outstanding_count + 1;
  if outstanding_count = 1 then
    outstanding_word := 0;
  end;
  pull_reserved[c.target] := pull_reserved[c.target] + c.len;
end;

ruleset e: engine_t do
  rule "engine takes the pull request"
    request_valid & request.engine = e & engine_pull_count[e] < ENGINE_PULLS
  ==>
  begin
    for i: word_t do
      if i < request.len then
        assert register[e][next_xfer(request.xfer, i)] = WRITE_HOLD
          "pull request for a register that holds no write data";
      end;
    end;
    engine_pull[e][engine_pull_count[e]] := request;
    engine_pull_count[e] := engine_pull_count[e] + 1;
    if engine_pull_count[e] = 1 then
      engine_pull_word[e] := 0;
    end;
    request_valid := false;
    undefine request;
  end;
end;

-- pull data is accepted only from the engine of the oldest outstanding burst
ruleset e: engine_t do
  rule "engine sends a pull word"
    engine_pull_count[e] > 0
    & outstanding_count > 0
    & (!PULL_READY | outstanding[0].engine = e)
  ==>
  var
    c: command_t;
    w: word_t;
    tag: tag_t;
    t: target_t;
  begin
    c := engine_pull[e][0];
    w := engine_pull_word[e];
    tag := word_tag(c, w);
    assert register[e][tag.xfer] = WRITE_HOLD
      "engine sends data of a register that no longer holds it";
    register[e][tag.xfer] := FREE;
    if w = c.len - 1 then
      for i: 0..ENGINE_PULLS - 1 do
        if i + 1 < engine_pull_count[e] then
          engine_pull[e][i] := engine_pull[e][i + 1];
        else
          undefine engine_pull[e][i];
        end;
      end;
      engine_pull_count[e] := engine_pull_count[e] - 1;
      if engine_pull_count[e] > 0 then
        engine_pull_word[e] := 0;
      else
        undefine engine_pull_word[e];
      end;
    else
      engine_pull_word[e] := w + 1;
    end;

    c := outstanding[0];
    w := outstanding_word;
    assert tag = word_tag(c, w) "pull word does not belong to the oldest outstanding burst";
    t := c.target;
    assert pull_buffer_count[t] < pull_reserved[t] "pull buffer overflow";
    pull_buffer[t][pull_buffer_count[t]] := tag;
    pull_buffer_count[t] := pull_buffer_count[t] + 1;
    if w = c.len - 1 then
      for i: 0..OUTSTANDING - 1 do
        if i + 1 < outstanding_count then
          outstanding[i] := outstanding[i + 1];
        else
          undefine outstanding[i];
        end;
      end;
      outstanding_count := outstanding_count - 1;
      if outstanding_count > 0 then
        outstanding_word := 0;
      else
        undefine outstanding_word;
      end;
    else
      outstanding_word := w + 1;
    end;
  end;
end;

-- write data leaves the pull buffer in command order while write credit lasts
ruleset t: target_t do
  rule "write word to coprocessor"
    write_length_count[t] > 0
    & pull_buffer_count[t] > 0
    & wr_credit[t] >= 1
  ==>
  var
    w: word_t;
  begin
    if isundefined(write_word[t]) then
      w := 0;
    else
      w := write_word[t];
    end;
    assert write_data_count[t] < WR_CREDITS "coprocessor took write data beyond its credits";
    write_data[t][write_data_count[t]].tag := pull_buffer[t][0];
    write_data[t][write_data_count[t]].last := (w = write_length[t][0] - 1);
    write_data_count[t] := write_data_count[t] + 1;
    wr_credit[t] := wr_credit[t] - 1;

    for i: 0..PULL_WORDS - 1 do
      if i + 1 < pull_buffer_count[t] then
        pull_buffer[t][i] := pull_buffer[t][i + 1];
      else
        undefine pull_buffer[t][i];
      end;
    end;
    pull_buffer_count[t] := pull_buffer_count[t] - 1;
    pull_reserved[t] := pull_reserved[t] - 1;

    if w = write_length[t][0] - 1 then
      for i: 0..WRITE_LENGTHS - 1 do
        if i + 1 < write_length_count[t] then
          write_length[t][i] := write_length[t][i + 1];
        else
          undefine write_length[t][i];
        end;
      end;
      write_length_count[t] := write_length_count[t] - 1;
      undefine write_word[t];
    else
      write_word[t] := w + 1;
    end;
  end;
end;

procedure coprocessor_done(t: target_t);
begin
  for i: 0..CMD_CREDITS - 1 do
    if i + 1 < coprocessor_count[t] then
      coprocessor[t][i] := coprocessor[t][i + 1];
    else
      undefine coprocessor[t][i];
    end;
  end;
  coprocessor_count[t] := coprocessor_count[t] - 1;
  if coprocessor_count[t] > 0 then
    coprocessor_word[t] := 0;
  else
    undefine coprocessor_word[t];
  end;
  assert cmd_credit[t] < CMD_CREDITS "command credit above the coprocessor's buffer";
  cmd_credit[t] := cmd_credit[t] + 1;
end;

-- coprocessor consumes write data for its oldest command
ruleset t: target_t do
  rule "coprocessor takes a write word"
    coprocessor_count[t] > 0
    & coprocessor[t][0].write
    & write_data_count[t] > 0
  ==>
  var
    c: command_t;
    w: word_t;
  begin
    c := coprocessor[t][0];
    w := coprocessor_word[t];
    assert write_data[t][0].tag = word_tag(c, w) "coprocessor got a write word of another burst";
    assert write_data[t][0].last = (w = c.len - 1) "write last flag on the wrong word";
    for i: 0..WR_CREDITS - 1 do
      if i + 1 < write_data_count[t] then
        write_data[t][i] := write_data[t][i + 1];
      else
        undefine write_data[t][i];
      end;
    end;
    write_data_count[t] := write_data_count[t] - 1;
    wr_credit[t] := wr_credit[t] + 1;
    if w = c.len - 1 then
      in_flight := in_flight - 1;
      coprocessor_done(t);
    else
      coprocessor_word[t] := w + 1;
    end;
  end;
end;

-- coprocessor pushes read data in command order, never refused
ruleset t: target_t do
  rule "coprocessor pushes a word"
    coprocessor_count[t] > 0
    & !coprocessor[t][0].write
  ==>
  var
    c: command_t;
    w: word_t;
  begin
    c := coprocessor[t][0];
    w := coprocessor_word[t];
    assert push_buffer_count[t] < PUSH_WORDS "push buffer overflow";
    push_buffer[t][push_buffer_count[t]] := word_tag(c, w);
    push_buffer_count[t] := push_buffer_count[t] + 1;
    if w = c.len - 1 then
      coprocessor_done(t);
    else
      coprocessor_word[t] := w + 1;
    end;
  end;
end;

-- a free push bus takes a target with an index entry and a word, one bus per target
ruleset b: bus_t; t: target_t do
  rule "push bus starts a burst"
    !bus_active[b]
    & index_count[t] > 0
    & push_buffer_count[t] > 0
    & !(bus_active[1 - b] & bus_target[1 - b] = t)
  ==>
  begin
    bus_active[b] := true;
    bus_target[b] := t;
    bus_word[b] := 0;
  end;
end;

ruleset b: bus_t do
  rule "push word into the output register"
    bus_active[b]
    & !out_valid[b]
    & push_buffer_count[bus_target[b]] > 0
  ==>
  var
    t: target_t;
    c: command_t;
    w: word_t;
  begin
    t := bus_target[b];
    c := index_fifo[t][0];
    w := bus_word[b];
    out_valid[b] := true;
    out[b].engine := c.engine;
    out[b].xfer := next_xfer(c.xfer, w);
    out[b].start := c.xfer;
    out[b].tag := push_buffer[t][0];
    out[b].last := (w = c.len - 1);

    for i: 0..PUSH_WORDS - 1 do
      if i + 1 < push_buffer_count[t] then
        push_buffer[t][i] := push_buffer[t][i + 1];
      else
        undefine push_buffer[t][i];
      end;
    end;
    push_buffer_count[t] := push_buffer_count[t] - 1;
    assert push_space[t] < PUSH_WORDS "push space above the buffer size";
    push_space[t] := push_space[t] + 1;

    -- the index entry is released with the last word
    if w = c.len - 1 then
      for i: 0..INDEX_DEPTH - 1 do
        if i + 1 < index_count[t] then
          index_fifo[t][i] := index_fifo[t][i + 1];
        else
          undefine index_fifo[t][i];
        end;
      end;
      index_count[t] := index_count[t] - 1;
      bus_active[b] := false;
      undefine bus_target[b];
      undefine bus_word[b];
    else
      bus_word[b] := w + 1;
    end;
  end;
end;

-- engine takes a pushed word when its push_ready for that bus is high
ruleset b: bus_t do
  rule "engine takes a pushed word"
    out_valid[b]
  ==>
  var
    e: engine_t;
    x: xfer_t;
    found: boolean;
    position: 0..XFERS - 1;
  begin
    e := out[b].engine;
    x := out[b].xfer;
    assert register[e][x] = READ_WAIT "push into a register that waits for no read";
    assert out[b].tag.engine = e & out[b].tag.xfer = x
      "push word written into another burst's register";
    assert out[b].last = last_word[e][x] "push_last on the wrong word";
    if out[b].last then
      in_flight := in_flight - 1;
      found := false;
      for i: 0..XFERS - 1 do
        if !found & i < engine_read_count[e] then
          if engine_reads[e][i].xfer = out[b].start then
            found := true;
            position := i;
          end;
        end;
      end;
      assert found "push_last for a burst that the engine did not post";
      if PUSH_ORDER then
        for i: 0..XFERS - 1 do
          if i < position then
            assert engine_reads[e][i].target != engine_reads[e][position].target
              "burst completed ahead of an older burst of the same engine and target";
          end;
        end;
      end;
      for i: 0..XFERS - 1 do
        if i >= position then
          if i + 1 < engine_read_count[e] then
            engine_reads[e][i] := engine_reads[e][i + 1];
          else
            undefine engine_reads[e][i];
          end;
        end;
      end;
      engine_read_count[e] := engine_read_count[e] - 1;
    end;
    register[e][x] := FREE;
    undefine last_word[e][x];
    out_valid[b] := false;
    undefine out[b];
  end;
end;

-- core reset, which also resets the coprocessors
rule "core reset"
  true
==>
begin
  clear_fabric();
  in_flight := 0;
  for e: engine_t do
    clear_engine(e, ABANDON_READS, DROP_PULLS);
  end;
end;

invariant "command credits match the coprocessor's buffer"
  forall t: target_t do
    cmd_credit[t] + coprocessor_count[t] = CMD_CREDITS
  end;

invariant "write credits match the coprocessor's buffer"
  forall t: target_t do
    wr_credit[t] + write_data_count[t] = WR_CREDITS
  end;

invariant "pull buffer within its reservation"
  forall t: target_t do
    pull_buffer_count[t] <= pull_reserved[t]
  end;

invariant "one push bus per target"
  bus_active[0] & bus_active[1] -> bus_target[0] != bus_target[1];

liveness "every burst completes"
  forall e: engine_t do
    !hold_valid[e] & forall x: xfer_t do register[e][x] = FREE end
  end;
