-- Table update protocol

const
  PORTS: 2;
  PARTITION_1_FIRST_PORT: 1;
  PARTITIONS: 2;
  ENTRIES: 2;
  FRAMES: 2;
  INGRESS_FRAMES: 2;
  BUS_WORDS_MAX: 2;
  RESERVE_WORDS: 4;
  BUFFER_WORDS: 6;
  CHANNEL_DEPTH: 1;
  TABLE_VALUES: 3;

type
  Port: 0..PORTS-1;
  ArrivalPort: 0..PORTS;
  PortOrNone: 0..PORTS;
  Partition: 0..PARTITIONS-1;
  FrameId: 0..FRAMES-1;
  FrameCount: 0..FRAMES;
  Epoch: 0..1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  IngressCount: 0..INGRESS_FRAMES;
  ChannelCount: 0..CHANNEL_DEPTH;
  BusWords: 1..BUS_WORDS_MAX;
  BankWords: 0..BUFFER_WORDS;
  Address: 0..BUFFER_WORDS-1;
  TableValue: 0..TABLE_VALUES-1;
  Mask: array [Port] of boolean;

  CopyStatus: enum { NOT_NAMED, EXPECTED, MAY_DROP, DELIVERED, DROPPED };

  IngressFrame: record
    frame: FrameId;
    arrival: ArrivalPort;
    looked_up: boolean;
    mask: Mask;
    epoch: Epoch;
    ended: boolean;
    words: BusWords;
    half: boolean;
    launched: boolean;
  end;

  BusKind: enum { START, FINISH };

  BusMessage: record
    kind: BusKind;
    frame: FrameId;
    mask: Mask;
    epoch: Epoch;
    words: BusWords;
    half: boolean;
  end;

  WriteBus: record
    count: ChannelCount;
    message: array [0..CHANNEL_DEPTH-1] of BusMessage;
  end;

  QueueEntry: record
    frame: FrameId;
    mask: Mask;
    epoch: Epoch;
    complete: boolean;
    start: Address;
    allocated: BankWords;
    read: BankWords;
  end;

  Queue: record
    count: EntryCount;
    entry: array [EntryIndex] of QueueEntry;
  end;

  Retirement: record
    words: BankWords;
    epoch: Epoch;
  end;

  ReturnPath: record
    count: EntryCount;
    message: array [EntryIndex] of Retirement;
  end;

  Expectation: record
    mask: Mask;
    epoch: Epoch;
    partitions: 0..PARTITIONS;
    status: array [Port] of CopyStatus;
  end;

var
  -- switch core
  frames_sent: FrameCount;

  -- top: ingress, lookup, admission
  frame_open: boolean;
  ingress: array [0..INGRESS_FRAMES-1] of IngressFrame;
  ingress_count: IngressCount;
  free_entries: array [Partition] of EntryCount;
  free_words: array [Partition] of BankWords;
  write_bus: array [Partition] of WriteBus;

  -- top: table control and registers
  alias_table: array [Epoch] of Mask;
  epoch: Epoch;
  flip_pending: boolean;
  ingress_closed: boolean;
  port_disable: Mask;

  -- partitions
  queue: array [Partition] of Queue;
  owner: array [Partition] of array [Address] of FrameId;
  next_start: array [Partition] of Address;
  copying: array [Port] of FrameId;
  return_path: array [Partition] of ReturnPath;

  -- MAC that never returns a credit, or none
  dead_port: PortOrNone;

  -- software's own view and the scoreboard
  software_active: Mask;
  software_shadow: Mask;
  software_committed: Mask;
  software_epoch: Epoch;
  expected: array [FrameId] of Expectation;

-- Functions

function PartitionOf(p: Port): Partition;
begin
  if p < PARTITION_1_FIRST_PORT then
    return 0;
  else
    return 1;
  endif;
end;

function TableMask(v: TableValue): Mask;
var m: Mask;
begin
  -- Name every port, port 0 only, or no port
  for p: Port do
    switch v
    case 0: m[p] := true;
    case 1: m[p] := p = 0;
    else m[p] := false;
    endswitch;
  endfor;
  return m;
end;

function OnlyPort(q: PortOrNone): Mask;
var m: Mask;
begin
  for p: Port do
    m[p] := p = q;
  endfor;
  return m;
end;

function Slice(m: Mask; k: Partition): Mask;
var s: Mask;
begin
  for p: Port do
    s[p] := m[p] & PartitionOf(p) = k;
  endfor;
  return s;
end;

function AnySet(m: Mask): boolean;
begin
  return exists p: Port do m[p] endexists;
end;

function Targets(m: Mask; k: Partition): boolean;
begin
  return exists p: Port do m[p] & PartitionOf(p) = k endexists;
end;

function FinalMask(table: Mask; arrival: ArrivalPort): Mask;
var m: Mask;
begin
  for p: Port do
    m[p] := table[p] & p != arrival;
  endfor;
  return m;
end;

function Slot(k: Partition; f: FrameId): EntryCount;
begin
  for i: EntryIndex do
    if i < queue[k].count then
      if queue[k].entry[i].frame = f then
        return i;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function IsIdle(): boolean;
begin
  return frames_sent = FRAMES & !frame_open & ingress_count = 0 & !flip_pending
    & (forall k: Partition do queue[k].count = 0 & write_bus[k].count = 0 & return_path[k].count = 0 endforall)
    & (forall p: Port do isundefined(copying[p]) endforall);
end;

-- Bank words and entries of one partition, wherever they are
function WordsAccounted(k: Partition): 0..4 * BUFFER_WORDS;
var total: 0..4 * BUFFER_WORDS;
begin
  total := free_words[k];
  if ingress_count > 0 then
    if ingress[0].launched & Targets(ingress[0].mask, k) then
      total := total + RESERVE_WORDS;
    endif;
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < write_bus[k].count then
      if write_bus[k].message[i].kind = FINISH then
        total := total + 2 * write_bus[k].message[i].words;
      endif;
    endif;
  endfor;
  for a: Address do
    if !isundefined(owner[k][a]) then
      total := total + 1;
    endif;
  endfor;
  for i: EntryIndex do
    if i < return_path[k].count then
      total := total + return_path[k].message[i].words;
    endif;
  endfor;
  return total;
end;

function EntriesAccounted(k: Partition): 0..3 * ENTRIES + CHANNEL_DEPTH;
var total: 0..3 * ENTRIES + CHANNEL_DEPTH;
begin
  total := free_entries[k] + queue[k].count + return_path[k].count;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < write_bus[k].count then
      if write_bus[k].message[i].kind = START then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- Close the ingress once the open frame has ended
procedure CloseIfPending();
begin
  if flip_pending & !frame_open then
    ingress_closed := true;
  endif;
end;

procedure PopIngress();
begin
  for i: 0..INGRESS_FRAMES-1 do
    if i + 1 < INGRESS_FRAMES then
      ingress[i] := ingress[i+1];
    endif;
  endfor;
  undefine ingress[INGRESS_FRAMES-1];
  ingress_count := ingress_count - 1;
end;

procedure PushBus(k: Partition; m: BusMessage);
begin
  assert write_bus[k].count < CHANNEL_DEPTH "write bus channel overflow";
  write_bus[k].message[write_bus[k].count] := m;
  write_bus[k].count := write_bus[k].count + 1;
end;

procedure PopBus(k: Partition);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      write_bus[k].message[i] := write_bus[k].message[i+1];
    endif;
  endfor;
  undefine write_bus[k].message[CHANNEL_DEPTH-1];
  write_bus[k].count := write_bus[k].count - 1;
end;

-- Check a copy that reaches a port against the scoreboard
procedure Receive(p: Port; f: FrameId);
begin
  for g: FrameId do
    if g < f & !isundefined(expected[g].partitions) then
      if expected[g].status[p] = EXPECTED then
        error "gap: a port received a frame before an older one that names it";
      endif;
      if expected[g].status[p] = MAY_DROP then
        cover "a port receives a frame after an older one that was disabled" true;
        expected[g].status[p] := DROPPED;
      endif;
    endif;
  endfor;
  assert !isundefined(expected[f].partitions) "port received a frame that has already retired";
  cover "a port receives a frame tagged after a flip" expected[f].epoch = 1;
  switch expected[f].status[p]
  case EXPECTED, MAY_DROP:
    expected[f].status[p] := DELIVERED;
  case DELIVERED:
    error "duplicate: a port received a frame twice";
  case DROPPED:
    error "order: a port received a frame after a younger one";
  else
    error "a port received a frame that its epoch's mask does not name";
  endswitch;
end;

-- Switch core and ingress

ruleset single: boolean do
  rule "ingress accepts a first word"
    frames_sent < FRAMES & !frame_open & !ingress_closed & ingress_count < INGRESS_FRAMES
  ==>
  var f: FrameId;
  var m: Mask;
  var arrival: ArrivalPort;
  begin
    -- Take every frame from a port outside the model
    arrival := PORTS;
    f := frames_sent;
    frames_sent := frames_sent + 1;

    -- Record what software expects of the frame
    m := FinalMask(software_active, arrival);
    expected[f].mask := m;
    expected[f].epoch := software_epoch;
    expected[f].partitions := 0;
    for k: Partition do
      if Targets(m, k) then
        expected[f].partitions := expected[f].partitions + 1;
      endif;
    endfor;
    for p: Port do
      if !m[p] then
        expected[f].status[p] := NOT_NAMED;
      elsif port_disable[p] then
        expected[f].status[p] := MAY_DROP;
      else
        expected[f].status[p] := EXPECTED;
      endif;
    endfor;

    -- Store the frame
    ingress[ingress_count].frame := f;
    ingress[ingress_count].arrival := arrival;
    ingress[ingress_count].looked_up := false;
    ingress[ingress_count].ended := single;
    ingress[ingress_count].launched := false;
    if single then
      ingress[ingress_count].words := 1;
      ingress[ingress_count].half := true;
    endif;
    ingress_count := ingress_count + 1;
    frame_open := !single;
    CloseIfPending();
  endrule;
endruleset;

rule "ingress accepts a last word"
  frame_open & !ingress_closed
==>
begin
  assert ingress_count > 0 & !ingress[ingress_count-1].ended "open frame missing from the ingress buffer";
  ingress[ingress_count-1].ended := true;
  ingress[ingress_count-1].words := 2;
  ingress[ingress_count-1].half := true;
  frame_open := false;
  CloseIfPending();
endrule;

-- Lookup, in arrival order

ruleset i: 0..INGRESS_FRAMES-1 do
  rule "lookup"
    i < ingress_count & !ingress[i].looked_up & (i = 0 | ingress[i-1].looked_up)
  ==>
  var f: FrameId;
  begin
    f := ingress[i].frame;
    cover "lookup while the ingress is closed for a flip" ingress_closed;
    ingress[i].mask := FinalMask(alias_table[epoch], ingress[i].arrival);
    ingress[i].epoch := epoch;
    ingress[i].looked_up := true;
    if ingress[i].mask != expected[f].mask then
      error "lookup used a table that software did not commit for the frame's epoch";
    endif;
    if ingress[i].epoch != expected[f].epoch then
      error "frame tagged with the wrong epoch";
    endif;
  endrule;
endruleset;

-- Admission and write bus

rule "drop a frame with a zero mask"
  ingress_count > 0 & ingress[0].looked_up & !AnySet(ingress[0].mask) & ingress[0].ended
==>
var f: FrameId;
begin
  f := ingress[0].frame;
  cover "frame dropped with a zero mask" true;
  assert expected[f].partitions = 0 "dropped a frame that names a port";
  undefine expected[f];
  PopIngress();
endrule;

rule "admit and start a frame on the write bus"
  ingress_count > 0 & ingress[0].looked_up & AnySet(ingress[0].mask) & !ingress[0].launched
  & (forall k: Partition do
       !Targets(ingress[0].mask, k)
       | (free_entries[k] >= 1 & free_words[k] >= RESERVE_WORDS & write_bus[k].count < CHANNEL_DEPTH)
     endforall)
==>
var m: BusMessage;
begin
  for k: Partition do
    if Targets(ingress[0].mask, k) then
      undefine m;
      m.kind := START;
      m.frame := ingress[0].frame;
      m.mask := Slice(ingress[0].mask, k);
      m.epoch := ingress[0].epoch;
      PushBus(k, m);
      free_entries[k] := free_entries[k] - 1;
      free_words[k] := free_words[k] - RESERVE_WORDS;
    endif;
  endfor;
  ingress[0].launched := true;
endrule;

rule "end a frame on the write bus"
  ingress_count > 0 & ingress[0].launched & ingress[0].ended
  & (forall k: Partition do
       !Targets(ingress[0].mask, k) | write_bus[k].count < CHANNEL_DEPTH
     endforall)
==>
var m: BusMessage;
begin
  for k: Partition do
    if Targets(ingress[0].mask, k) then
      undefine m;
      m.kind := FINISH;
      m.frame := ingress[0].frame;
      m.words := ingress[0].words;
      m.half := ingress[0].half;
      PushBus(k, m);
      -- Give back the part of the reservation that the frame did not fill
      free_words[k] := free_words[k] + RESERVE_WORDS - 2 * ingress[0].words;
    endif;
  endfor;
  PopIngress();
endrule;

-- Partition write path

ruleset k: Partition do
  rule "partition takes a write bus message"
    write_bus[k].count > 0
  ==>
  var m: BusMessage;
  var n: EntryCount;
  var a: Address;
  begin
    m := write_bus[k].message[0];
    PopBus(k);
    n := queue[k].count;
    if m.kind = START then
      if n = ENTRIES then
        error "frame start with no free queue entry";
      endif;
      if n > 0 then
        if !queue[k].entry[n-1].complete then
          error "frame start while another frame is in progress";
        endif;
      endif;

      -- Check that the reserved bank words are free
      for j: 0..RESERVE_WORDS-1 do
        a := (next_start[k] + j) % BUFFER_WORDS;
        if !isundefined(owner[k][a]) then
          error "frame start overlaps bank words that a live frame owns";
        endif;
      endfor;

      -- Allocate the entry, without the disabled ports
      undefine queue[k].entry[n];
      queue[k].entry[n].frame := m.frame;
      queue[k].entry[n].epoch := m.epoch;
      queue[k].entry[n].complete := false;
      queue[k].entry[n].start := next_start[k];
      for p: Port do
        queue[k].entry[n].mask[p] := m.mask[p] & !port_disable[p];
      endfor;
      queue[k].count := n + 1;
    else
      if n = 0 then
        error "frame end with no frame in progress";
      endif;
      if queue[k].entry[n-1].complete | queue[k].entry[n-1].frame != m.frame then
        error "frame end for a frame that is not in progress";
      endif;
      queue[k].entry[n-1].complete := true;
      queue[k].entry[n-1].allocated := 2 * m.words;
      queue[k].entry[n-1].read := 2 * m.words - (m.half ? 1 : 0);
      for j: 0..BUFFER_WORDS-1 do
        if j < 2 * m.words then
          owner[k][(queue[k].entry[n-1].start + j) % BUFFER_WORDS] := m.frame;
        endif;
      endfor;
      next_start[k] := (queue[k].entry[n-1].start + 2 * m.words) % BUFFER_WORDS;
    endif;
  endrule;
endruleset;

-- Ports

-- Credits are not counted here, because a live port may pick at any later step, which
-- covers every pattern of credit returns. A dead MAC never returns one, so its port never picks.

ruleset p: Port do
  rule "port picks the oldest entry that names it"
    isundefined(copying[p]) & p != dead_port & !port_disable[p]
    & (exists i: EntryIndex do
         i < queue[PartitionOf(p)].count & queue[PartitionOf(p)].entry[i].mask[p]
       endexists)
  ==>
  var k: Partition;
  var done: boolean;
  begin
    k := PartitionOf(p);
    done := false;
    for i: EntryIndex do
      if !done & i < queue[k].count then
        if queue[k].entry[i].mask[p] then
          cover "port picks an entry that is still being written" !queue[k].entry[i].complete;
          cover "port picks the younger of two entries" i > 0;
          copying[p] := queue[k].entry[i].frame;
          queue[k].entry[i].mask[p] := false;
          done := true;
        endif;
      endif;
    endfor;
  endrule;

  rule "port sends its frame"
    !isundefined(copying[p])
    & Slot(PartitionOf(p), copying[p]) < ENTRIES
    & queue[PartitionOf(p)].entry[Slot(PartitionOf(p), copying[p])].complete
  ==>
  var k: Partition;
  var i: EntryIndex;
  var f: FrameId;
  begin
    k := PartitionOf(p);
    f := copying[p];
    i := Slot(k, f);

    -- Read the frame's words
    for j: 0..BUFFER_WORDS-1 do
      if j < queue[k].entry[i].read then
        if isundefined(owner[k][(queue[k].entry[i].start + j) % BUFFER_WORDS]) then
          error "port read a bank word that no frame owns";
        elsif owner[k][(queue[k].entry[i].start + j) % BUFFER_WORDS] != f then
          error "port read a bank word of another frame";
        endif;
      endif;
    endfor;

    Receive(p, f);
    undefine copying[p];
  endrule;
endruleset;

-- Retirement and returns

ruleset k: Partition do
  rule "partition retires its head entry"
    queue[k].count > 0
    & queue[k].entry[0].complete
    & !AnySet(queue[k].entry[0].mask)
    & (forall p: Port do
         PartitionOf(p) != k | isundefined(copying[p]) | copying[p] != queue[k].entry[0].frame
       endforall)
  ==>
  var e: QueueEntry;
  var a: Address;
  var n: EntryCount;
  begin
    e := queue[k].entry[0];

    -- Free the allocated bank words
    for j: 0..BUFFER_WORDS-1 do
      if j < e.allocated then
        a := (e.start + j) % BUFFER_WORDS;
        if isundefined(owner[k][a]) then
          error "bank word freed twice";
        elsif owner[k][a] != e.frame then
          error "freed a bank word of another frame";
        endif;
        undefine owner[k][a];
      endif;
    endfor;

    -- Send the return to the top
    n := return_path[k].count;
    assert n < ENTRIES "return path overflow";
    return_path[k].message[n].words := e.allocated;
    return_path[k].message[n].epoch := e.epoch;
    return_path[k].count := n + 1;

    -- Remove the entry
    for i: EntryIndex do
      if i + 1 < ENTRIES then
        queue[k].entry[i] := queue[k].entry[i+1];
      endif;
    endfor;
    undefine queue[k].entry[ENTRIES-1];
    queue[k].count := queue[k].count - 1;

    -- Restart an empty ring at address 0, which is equivalent by rotation
    if queue[k].count = 0 then
      next_start[k] := 0;
    endif;

    -- Settle the copies of this partition's ports
    for p: Port do
      if PartitionOf(p) = k then
        if expected[e.frame].status[p] = EXPECTED then
          error "frame retired before a port that its mask names received it";
        endif;
        if expected[e.frame].status[p] = MAY_DROP then
          cover "copy discarded by port disable" true;
          expected[e.frame].status[p] := DROPPED;
        endif;
      endif;
    endfor;
    if expected[e.frame].partitions = 0 then
      error "frame retired by a partition that it was not sent to";
    endif;
    expected[e.frame].partitions := expected[e.frame].partitions - 1;
    if expected[e.frame].partitions = 0 then
      undefine expected[e.frame];
    endif;
  endrule;

  rule "top takes a retirement return"
    return_path[k].count > 0
  ==>
  var r: Retirement;
  begin
    r := return_path[k].message[0];
    for i: EntryIndex do
      if i + 1 < ENTRIES then
        return_path[k].message[i] := return_path[k].message[i+1];
      endif;
    endfor;
    undefine return_path[k].message[ENTRIES-1];
    return_path[k].count := return_path[k].count - 1;

    if free_entries[k] = ENTRIES then
      error "retirement return with no frame outstanding";
    endif;
    if free_words[k] + r.words > BUFFER_WORDS then
      error "bank words returned twice";
    endif;
    if r.epoch != epoch then
      error "retirement return from a past epoch";
    endif;
    free_entries[k] := free_entries[k] + 1;
    free_words[k] := free_words[k] + r.words;
  endrule;
endruleset;

-- Register port

ruleset v: TableValue do
  rule "software writes the shadow table"
    true
  ==>
  begin
    -- Refuse with BUSY while a flip is pending
    cover "shadow write refused with BUSY" flip_pending;
    if !flip_pending then
      alias_table[1 - epoch] := TableMask(v);
      software_shadow := TableMask(v);
    endif;
  endrule;
endruleset;

rule "software writes COMMIT"
  true
==>
begin
  cover "commit refused with BUSY" flip_pending;
  cover "commit while a frame is open" !flip_pending & frame_open;
  if !flip_pending then
    flip_pending := true;
    software_committed := software_shadow;
    CloseIfPending();
  endif;
endrule;

ruleset q: PortOrNone do
  rule "software writes PORT_DISABLE"
    OnlyPort(q) != port_disable
  ==>
  var k: Partition;
  begin
    port_disable := OnlyPort(q);
    for p: Port do
      if port_disable[p] then
        k := PartitionOf(p);

        -- Clear the port from every entry
        for i: EntryIndex do
          if i < queue[k].count then
            queue[k].entry[i].mask[p] := false;
          endif;
        endfor;

        -- A copy not yet started may now be discarded
        for g: FrameId do
          if !isundefined(expected[g].partitions) then
            if expected[g].status[p] = EXPECTED & (isundefined(copying[p]) | copying[p] != g) then
              expected[g].status[p] := MAY_DROP;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endrule;
endruleset;

-- Drain and flip

rule "flip the epoch"
  flip_pending & ingress_closed & ingress_count = 0
  & (forall k: Partition do free_entries[k] = ENTRIES endforall)
==>
begin
  cover "flip after the dead port was disabled" dead_port < PORTS & port_disable[dead_port];
  cover "second flip" epoch = 1;
  epoch := 1 - epoch;
  flip_pending := false;
  ingress_closed := false;

  software_shadow := software_active;
  software_active := software_committed;
  undefine software_committed;
  software_epoch := 1 - software_epoch;
endrule;

rule "idle"
  IsIdle()
==>
begin
endrule;

-- Reset, with any table contents

ruleset active: TableValue; shadow: TableValue; dead: PortOrNone do
  startstate "reset"
  begin
    undefine ingress;
    undefine write_bus;
    undefine queue;
    undefine owner;
    undefine copying;
    undefine return_path;
    undefine software_committed;
    undefine expected;

    frames_sent := 0;
    frame_open := false;
    ingress_count := 0;
    epoch := 0;
    flip_pending := false;
    ingress_closed := false;
    alias_table[0] := TableMask(active);
    alias_table[1] := TableMask(shadow);
    for k: Partition do
      free_entries[k] := ENTRIES;
      free_words[k] := BUFFER_WORDS;
      write_bus[k].count := 0;
      queue[k].count := 0;
      next_start[k] := 0;
      return_path[k].count := 0;
    endfor;
    for p: Port do
      port_disable[p] := false;
    endfor;

    software_active := TableMask(active);
    software_shadow := TableMask(shadow);
    software_epoch := 0;
    dead_port := dead;
  endstartstate;
endruleset;

-- Properties

cover "flip held by a frame in the queues"
  flip_pending & ingress_closed & ingress_count = 0
  & (exists k: Partition do queue[k].count > 0 endexists);

cover "admission waits for room"
  ingress_count > 0 & ingress[0].looked_up & !ingress[0].launched
  & (exists k: Partition do Targets(ingress[0].mask, k) & free_words[k] < RESERVE_WORDS endexists);

invariant "ingress closes only at a frame boundary"
  ingress_closed -> !frame_open;

invariant "ingress closes only for a flip"
  ingress_closed -> flip_pending;

invariant "active table is the one software committed"
  alias_table[epoch] = software_active & epoch = software_epoch;

invariant "shadow table holds what software wrote"
  alias_table[1 - epoch] = software_shadow;

invariant "bank words are conserved"
  forall k: Partition do WordsAccounted(k) = BUFFER_WORDS endforall;

invariant "queue entries are conserved"
  forall k: Partition do EntriesAccounted(k) = ENTRIES endforall;

invariant "every frame is accounted for when idle"
  IsIdle() -> forall f: FrameId do isundefined(expected[f].partitions) endforall;

liveness "traffic drains and every flip completes"
  IsIdle();
