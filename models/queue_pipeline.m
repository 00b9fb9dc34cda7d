-- Partition queue pipeline

const
  PORTS: 2;
  ENTRIES: 3;
  BANKS: 2;
  BANK_DEPTH: 4;
  RING_WORDS: BANKS * BANK_DEPTH;
  BUS_WORDS_MAX: 2;
  RESERVE_WORDS: 4;
  CREDIT_MAX: 2;
  -- Set each of the PORTS bits, 2 to the power PORTS less 1
  PORT_SETS: 3;
  DESCRIPTOR_WAIT_MAX: PORTS;
  STALL_LIMIT: 1;

type
  Port: 0..PORTS-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Bank: 0..BANKS-1;
  Address: 0..RING_WORDS-1;
  RingCount: 0..RING_WORDS;
  FrameWord: 0..2*BUS_WORDS_MAX-1;
  WordCount: 0..2*BUS_WORDS_MAX;
  Credit: 0..CREDIT_MAX;
  Mask: array [Port] of boolean;
  MaskValue: 1..PORT_SETS;
  CreditValue: 0..PORT_SETS;
  Wait: 1..DESCRIPTOR_WAIT_MAX;
  Stall: 0..STALL_LIMIT;

  BusChoice: enum { NO_WORD, FIRST_WORD, ONLY_WORD_FULL, ONLY_WORD_HALF, LAST_WORD_FULL, LAST_WORD_HALF };

  BusWord: record
    valid: boolean;
    first: boolean;
    last: boolean;
    half: boolean;
    mask: Mask;
  end;

  QueueEntry: record
    valid: boolean;
    complete: boolean;
    mask: Mask;
    written: WordCount;
  end;

  Descriptor: record
    start: Address;
    read: WordCount;
  end;

  Published: record
    valid: boolean;
    entry: Entry;
    open: boolean;
    count: WordCount;
    start: Address;
  end;

  DescriptorRead: record
    valid: boolean;
    entry: Entry;
    start: Address;
    read: WordCount;
  end;

  PortPhase: enum { IDLE, WAITING, DESCRIPTOR, COPYING };

  PortState: record
    phase: PortPhase;
    entry: Entry;
    open: boolean;
    limit: WordCount;
    count: WordCount;
    start: Address;
    request: boolean;
    waited: Wait;
  end;

  CreditState: record
    count: Credit;
    ok: boolean;
    taken: boolean;
  end;

  Tag: record
    entry: Entry;
    word: FrameWord;
  end;

  Retirement: record
    valid: boolean;
    words: WordCount;
  end;

  CopyStatus: enum { NOT_NAMED, OWED, STARTED, SENT };

var
  -- top admission
  top_free_entries: EntryCount;
  top_free_words: RingCount;
  top_frame_open: boolean;

  -- partition input register and write path
  input: BusWord;
  next_start: Address;
  published: Published;

  -- replication queue, in flops
  queue: array [Entry] of QueueEntry;
  head: Entry;
  count: EntryCount;

  -- descriptor memory, its arbiter and the tagged read
  regfile: array [Entry] of Descriptor;
  descriptor_turn: Port;
  descriptor: DescriptorRead;

  -- port readers, credits and bank arbiters
  port: array [Port] of PortState;
  credit: array [Port] of CreditState;
  bank_turn: array [Bank] of Port;

  -- retirement output
  returned: Retirement;

  -- drain mode of the environment
  draining: boolean;
  stalled: Stall;

  -- reference: bank word contents, frame starts, copy status, credits
  ring: array [Address] of Tag;
  frame_start: array [Entry] of Address;
  status: array [Entry] of array [Port] of CopyStatus;
  balance: array [Port] of Credit;

-- Functions

function MaskOf(v: MaskValue): Mask;
var m: Mask;
var rest: CreditValue;
begin
  rest := v;
  for p: Port do
    m[p] := rest % 2 = 1;
    rest := rest / 2;
  endfor;
  return m;
end;

function Bit(v: CreditValue; p: Port): boolean;
var rest: CreditValue;
begin
  rest := v;
  for q: Port do
    if q < p then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function Age(e: Entry): EntryCount;
begin
  return (e + ENTRIES - head) % ENTRIES;
end;

function Live(e: Entry): boolean;
begin
  return Age(e) < count;
end;

function BankOf(a: Address): Bank;
begin
  return a % BANKS;
end;

function IsIdle(): boolean;
begin
  return count = 0 & !input.valid & !top_frame_open & !returned.valid
    & (forall p: Port do port[p].phase = IDLE endforall);
end;

-- Check a bank word that a port reads, and the frame's order at the port
procedure ReadWord(p: Port; e: Entry; i: WordCount; a: Address);
begin
  if isundefined(ring[a].entry) then
    error "port read a bank word that holds no written data";
  endif;
  if ring[a].entry != e | ring[a].word != i then
    error "port read a bank word of another frame or out of order";
  endif;

  if i = 0 then
    for older: Entry do
      if Live(older) & Age(older) < Age(e) then
        if status[older][p] = OWED then
          error "gap: a port started a frame before an older one that names it";
        endif;
      endif;
    endfor;
    switch status[e][p]
    case OWED:
      status[e][p] := STARTED;
    case STARTED, SENT:
      error "duplicate: a port started a frame twice";
    else
      error "a port started a frame that its mask does not name";
    endswitch;
  endif;
end;

-- One clock cycle

procedure Clock(word: BusChoice; new_mask: MaskValue; returns: CreditValue; var progress: boolean);
var
  write_slot: Entry;
  write_address: Address;
  write_bank: array [Bank] of boolean;
  words_after: WordCount;
  bypass: array [Port] of boolean;
  asks: array [Port] of boolean;
  matched: array [Port] of boolean;
  need: array [Port] of boolean;
  from_write: array [Port] of boolean;
  from_store: array [Port] of boolean;
  read: boolean;
  read_port: Port;
  want_address: array [Port] of Address;
  granted: array [Port] of boolean;
  bank_winner: array [Bank] of Port;
  bank_read: array [Bank] of boolean;
  candidate: Port;
  limit_now: array [Port] of WordCount;
  last_word: array [Port] of boolean;
  next_request: array [Port] of boolean;
  pick: array [Port] of boolean;
  pick_entry: array [Port] of Entry;
  retire: boolean;
  retired: Entry;
  next_descriptor: DescriptorRead;
  first: boolean;
  last: boolean;
  half: boolean;
  e: Entry;
  a: Address;
begin
  -- Find the bank words the write stage fills
  for b: Bank do
    write_bank[b] := false;
  endfor;
  if input.valid then
    if input.first then
      write_slot := (head + count) % ENTRIES;
      write_address := next_start;
      words_after := 2;
    else
      write_slot := published.entry;
      write_address := (frame_start[write_slot] + queue[write_slot].written) % RING_WORDS;
      words_after := queue[write_slot].written + 2;
    endif;
    write_bank[BankOf(write_address)] := true;
    write_bank[BankOf((write_address + 1) % RING_WORDS)] := true;
  endif;

  -- Take the newest frame from the write path, any older one from the descriptor memory
  for p: Port do
    bypass[p] := false;
    asks[p] := false;
    if port[p].phase = WAITING | port[p].phase = DESCRIPTOR then
      if published.valid then
        bypass[p] := published.entry = port[p].entry;
      endif;
      asks[p] := port[p].phase = WAITING & !bypass[p] | port[p].phase = DESCRIPTOR;
    endif;
    matched[p] := asks[p] & descriptor.valid;
    if matched[p] then
      matched[p] := descriptor.entry = port[p].entry;
    endif;
    need[p] := asks[p] & !matched[p];
    from_write[p] := port[p].phase = WAITING & bypass[p];
    from_store[p] := matched[p];
  endfor;

  -- Grant one descriptor read, in turn from the port after the one granted last
  read := false;
  for offset: Port do
    candidate := (descriptor_turn + offset) % PORTS;
    if !read & need[candidate] then
      read := true;
      read_port := candidate;
    endif;
  endfor;

  -- Arbitrate each bank: the write first, then round robin over the requests
  for p: Port do
    granted[p] := false;
    if port[p].request then
      want_address[p] := (port[p].start + port[p].count) % RING_WORDS;
    endif;
  endfor;
  for b: Bank do
    bank_read[b] := false;
    if !write_bank[b] then
      for offset: Port do
        candidate := (bank_turn[b] + offset) % PORTS;
        if !bank_read[b] & port[candidate].request then
          if BankOf(want_address[candidate]) = b then
            granted[candidate] := true;
            bank_read[b] := true;
            bank_winner[b] := candidate;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- Decide each port's next request: it rests for one cycle after a grant
  for p: Port do
    next_request[p] := false;
    last_word[p] := false;
    if port[p].phase = COPYING then
      if port[p].open then
        limit_now[p] := published.count;
      else
        limit_now[p] := port[p].limit;
      endif;
      next_request[p] := !granted[p] & port[p].count != limit_now[p];
      last_word[p] := !port[p].open & port[p].count + 1 = port[p].limit;
    endif;
    if from_write[p] | from_store[p] then
      next_request[p] := true;
    endif;
  endfor;

  -- Pick the oldest eligible entry for each idle port
  for p: Port do
    pick[p] := false;
    if port[p].phase = IDLE & credit[p].ok then
      for age: Entry do
        e := (head + age) % ENTRIES;
        if !pick[p] & age < count then
          if queue[e].mask[p] then
            pick[p] := true;
            pick_entry[p] := e;
          endif;
        endif;
      endfor;
    endif;
    if pick[p] & balance[p] + (Bit(returns, p) ? 1 : 0) <= (credit[p].taken ? 1 : 0) then
      error "a port started a frame without a credit";
    endif;
  endfor;

  -- Retire the head entry once complete, sent to every port, and no longer copied
  retire := false;
  if count > 0 then
    if queue[head].complete & !(exists p: Port do queue[head].mask[p] endexists)
       & (forall p: Port do port[p].phase = IDLE | port[p].entry != head endforall) then
      retire := true;
      retired := head;
    endif;
  endif;

  cover "two ports pick different entries in one cycle"
    exists p: Port do exists q: Port do p < q & pick[p] & pick[q] & pick_entry[p] != pick_entry[q] endexists endexists;
  cover "two ports take one descriptor read"
    forall p: Port do from_store[p] endforall;
  cover "port takes the frame in progress from the write path"
    exists p: Port do from_write[p] & published.open endexists;
  cover "port takes a complete newest frame from the write path"
    exists p: Port do from_write[p] & !published.open endexists;
  cover "descriptor read while a frame completes"
    read & input.valid & input.last;
  cover "write takes the bank a port asks for"
    exists p: Port do port[p].request & write_bank[BankOf(want_address[p])] endexists;
  cover "two ports ask for one bank"
    exists p: Port do exists q: Port do
      p < q & port[p].request & port[q].request & BankOf(want_address[p]) = BankOf(want_address[q])
    endexists endexists;
  cover "port reads the last word published"
    exists p: Port do granted[p] & port[p].open & port[p].count + 1 = published.count endexists;
  cover "retirement while the next frame is written" retire & input.valid;
  cover "queue full" count = ENTRIES;
  cover "port waits the longest for its descriptor"
    exists p: Port do port[p].phase = DESCRIPTOR & port[p].waited = DESCRIPTOR_WAIT_MAX endexists;
  cover "credit return lost at the maximum"
    exists p: Port do Bit(returns, p) & !credit[p].taken & credit[p].count = CREDIT_MAX endexists;

  progress := read | retire | input.valid
              | (exists p: Port do pick[p] | granted[p] | from_write[p] | from_store[p] endexists);

  -- Read the descriptor memory, which returns the old contents on a write to the same entry
  undefine next_descriptor;
  next_descriptor.valid := read;
  if read then
    e := port[read_port].entry;
    next_descriptor.entry := e;
    if !isundefined(regfile[e].start) then
      next_descriptor.start := regfile[e].start;
      next_descriptor.read := regfile[e].read;
    endif;
    descriptor_turn := (read_port + 1) % PORTS;
  endif;

  -- Read the granted bank words
  for b: Bank do
    if bank_read[b] then
      bank_turn[b] := (bank_winner[b] + 1) % PORTS;
    endif;
  endfor;
  for p: Port do
    if granted[p] then
      ReadWord(p, port[p].entry, port[p].count, want_address[p]);
    endif;
  endfor;

  -- Advance the port readers
  for p: Port do
    if from_write[p] then
      if published.start != frame_start[port[p].entry] then
        error "write path published another frame's start address";
      endif;
      port[p].phase := COPYING;
      port[p].open := published.open;
      port[p].limit := published.count;
      port[p].count := 0;
      port[p].start := published.start;
      undefine port[p].waited;
    elsif from_store[p] then
      if isundefined(descriptor.start) then
        error "descriptor read of an entry whose descriptor is not yet written";
      endif;
      if descriptor.start != frame_start[port[p].entry] | !queue[port[p].entry].complete
         | descriptor.read + 1 < queue[port[p].entry].written | descriptor.read > queue[port[p].entry].written then
        error "descriptor memory returned a stale descriptor";
      endif;
      port[p].phase := COPYING;
      port[p].open := false;
      port[p].limit := descriptor.read;
      port[p].count := 0;
      port[p].start := descriptor.start;
      undefine port[p].waited;
    elsif port[p].phase = COPYING then
      if port[p].open then
        if published.entry != port[p].entry then
          error "port follows the write count of another frame";
        endif;
        port[p].open := published.open;
        port[p].limit := published.count;
      endif;
      if granted[p] then
        port[p].count := port[p].count + 1;
        if last_word[p] then
          status[port[p].entry][p] := SENT;
          undefine port[p];
          port[p].phase := IDLE;
        endif;
      endif;
    elsif port[p].phase = WAITING then
      port[p].phase := DESCRIPTOR;
      port[p].waited := 1;
    elsif port[p].phase = DESCRIPTOR then
      if port[p].waited = DESCRIPTOR_WAIT_MAX then
        error "a picked port waited too long for its descriptor";
      endif;
      port[p].waited := port[p].waited + 1;
    endif;
    port[p].request := next_request[p];
    if pick[p] then
      port[p].phase := WAITING;
      port[p].entry := pick_entry[p];
      port[p].request := false;
      queue[pick_entry[p]].mask[p] := false;
    endif;
  endfor;

  -- Count credits: the start is taken one cycle late, and a return at the maximum is lost
  for p: Port do
    credit[p].ok := Bit(returns, p) | (credit[p].taken ? credit[p].count >= 2 : credit[p].count >= 1);
    if Bit(returns, p) & !credit[p].taken & credit[p].count < CREDIT_MAX then
      credit[p].count := credit[p].count + 1;
    elsif credit[p].taken & !Bit(returns, p) then
      credit[p].count := credit[p].count - 1;
    endif;
    if Bit(returns, p) & !credit[p].taken & balance[p] < CREDIT_MAX then
      balance[p] := balance[p] + 1;
    elsif credit[p].taken & !Bit(returns, p) then
      balance[p] := balance[p] - 1;
    endif;
    credit[p].taken := pick[p];
  endfor;

  -- Retire, freeing the allocated bank words in order
  if retire then
    for j: 0..2*BUS_WORDS_MAX-1 do
      if j < queue[retired].written then
        a := (frame_start[retired] + j) % RING_WORDS;
        if isundefined(ring[a].entry) then
          error "bank word freed twice";
        elsif ring[a].entry != retired then
          error "freed a bank word of another frame";
        endif;
        undefine ring[a];
      endif;
    endfor;
    for p: Port do
      if status[retired][p] = OWED then
        error "frame retired before a port that its mask names received it";
      endif;
    endfor;
    returned.valid := true;
    returned.words := queue[retired].written;
    undefine queue[retired];
    queue[retired].valid := false;
    undefine regfile[retired];
    undefine frame_start[retired];
    undefine status[retired];
    head := (head + 1) % ENTRIES;
    count := count - 1;
  else
    returned.valid := false;
    undefine returned.words;
  endif;

  -- Write two bank words, allocating the entry on the first word
  if input.valid then
    e := write_slot;
    if input.first then
      assert count < ENTRIES "allocation with no free queue entry";
      queue[e].valid := true;
      queue[e].complete := false;
      queue[e].written := 0;
      for p: Port do
        queue[e].mask[p] := input.mask[p];
        status[e][p] := (input.mask[p] ? OWED : NOT_NAMED);
      endfor;
      frame_start[e] := next_start;
      count := count + 1;
    endif;
    for j: 0..1 do
      a := (write_address + j) % RING_WORDS;
      if !isundefined(ring[a].entry) then
        error "write overwrites a bank word that a live frame owns";
      endif;
      ring[a].entry := e;
      ring[a].word := queue[e].written + j;
    endfor;
    queue[e].written := words_after;

    -- Publish the frame to the readers, and write its descriptor with the last word
    undefine published;
    published.valid := true;
    published.entry := e;
    published.start := frame_start[e];
    published.open := !input.last;
    if input.last then
      queue[e].complete := true;
      published.count := words_after - (input.half ? 1 : 0);
      regfile[e].start := frame_start[e];
      regfile[e].read := published.count;
      next_start := (frame_start[e] + words_after) % RING_WORDS;
    else
      published.count := words_after;
    endif;
  endif;

  descriptor := next_descriptor;

  -- Launch the next bus word from the top
  first := word = FIRST_WORD | word = ONLY_WORD_FULL | word = ONLY_WORD_HALF;
  last := word = LAST_WORD_FULL | word = LAST_WORD_HALF | word = ONLY_WORD_FULL | word = ONLY_WORD_HALF;
  half := word = LAST_WORD_HALF | word = ONLY_WORD_HALF;
  undefine input;
  input.valid := word != NO_WORD;
  if input.valid then
    input.first := first;
    input.last := last;
    if first then
      input.mask := MaskOf(new_mask);
      top_free_entries := top_free_entries - 1;
      top_free_words := top_free_words - RESERVE_WORDS;
    endif;
    if last then
      input.half := half;
      top_free_words := top_free_words + RESERVE_WORDS - (first ? 2 : 4);
    endif;
    top_frame_open := first & !last;
  endif;
end;

-- Take last cycle's return into the top's counters
procedure TakeReturn();
begin
  if returned.valid then
    if top_free_entries = ENTRIES | top_free_words + returned.words > RING_WORDS then
      error "retirement returned more than the top had charged";
    endif;
    top_free_entries := top_free_entries + 1;
    top_free_words := top_free_words + returned.words;
  endif;
end;

-- Renumber so that the head entry is 0 and the oldest frame starts at address 0
procedure Normalize();
var
  shift_entry: Entry;
  shift_address: Address;
  old_queue: array [Entry] of QueueEntry;
  old_regfile: array [Entry] of Descriptor;
  old_start: array [Entry] of Address;
  old_status: array [Entry] of array [Port] of CopyStatus;
  old_ring: array [Address] of Tag;
  old_turn: array [Bank] of Port;
begin
  -- Forget a published frame that has retired, since no port can ask for it
  if published.valid & !Live(published.entry) then
    undefine published;
    published.valid := false;
  endif;

  shift_entry := head;
  if count > 0 then
    shift_address := frame_start[head];
  else
    shift_address := next_start;
  endif;
  assert shift_address % 2 = 0 "frame starts on an odd bank word";

  old_queue := queue;
  old_regfile := regfile;
  old_start := frame_start;
  old_status := status;
  for e: Entry do
    queue[e] := old_queue[(e + shift_entry) % ENTRIES];
    regfile[e] := old_regfile[(e + shift_entry) % ENTRIES];
    status[e] := old_status[(e + shift_entry) % ENTRIES];
    if !isundefined(regfile[e].start) then
      regfile[e].start := (regfile[e].start + RING_WORDS - shift_address) % RING_WORDS;
    endif;
    if isundefined(old_start[(e + shift_entry) % ENTRIES]) then
      undefine frame_start[e];
    else
      frame_start[e] := (old_start[(e + shift_entry) % ENTRIES] + RING_WORDS - shift_address) % RING_WORDS;
    endif;
  endfor;
  head := 0;

  old_ring := ring;
  for a: Address do
    ring[a] := old_ring[(a + shift_address) % RING_WORDS];
    if !isundefined(ring[a].entry) then
      ring[a].entry := (ring[a].entry + ENTRIES - shift_entry) % ENTRIES;
    endif;
  endfor;
  old_turn := bank_turn;
  for b: Bank do
    bank_turn[b] := old_turn[(b + shift_address) % BANKS];
  endfor;

  for p: Port do
    if port[p].phase != IDLE then
      port[p].entry := (port[p].entry + ENTRIES - shift_entry) % ENTRIES;
    endif;
    if port[p].phase = COPYING then
      port[p].start := (port[p].start + RING_WORDS - shift_address) % RING_WORDS;
    endif;
  endfor;
  if published.valid then
    published.entry := (published.entry + ENTRIES - shift_entry) % ENTRIES;
    published.start := (published.start + RING_WORDS - shift_address) % RING_WORDS;
  endif;
  if descriptor.valid then
    descriptor.entry := (descriptor.entry + ENTRIES - shift_entry) % ENTRIES;
    if !isundefined(descriptor.start) then
      descriptor.start := (descriptor.start + RING_WORDS - shift_address) % RING_WORDS;
    endif;
  endif;
  next_start := (next_start + RING_WORDS - shift_address) % RING_WORDS;
end;

-- Inputs of one cycle: write-bus word and mask, credit returns

ruleset word: BusChoice; new_mask: MaskValue; returns: CreditValue do
  rule "clock"
    !draining
    & (word = NO_WORD
       | (word = FIRST_WORD | word = ONLY_WORD_FULL | word = ONLY_WORD_HALF)
         & !top_frame_open & top_free_entries >= 1 & top_free_words >= RESERVE_WORDS
       | (word = LAST_WORD_FULL | word = LAST_WORD_HALF) & top_frame_open)
    & (new_mask = 1 | word = FIRST_WORD | word = ONLY_WORD_FULL | word = ONLY_WORD_HALF)
  ==>
  var progress: boolean;
  begin
    TakeReturn();
    Clock(word, new_mask, returns, progress);
    Normalize();
  endrule;
endruleset;

-- Drain: no new frame, every credit returned each cycle

rule "start draining"
  !draining
==>
begin
  draining := true;
  stalled := 0;
endrule;

rule "clock while draining"
  draining & !IsIdle()
==>
var progress: boolean;
begin
  TakeReturn();
  Clock((top_frame_open ? LAST_WORD_FULL : NO_WORD), 1, PORT_SETS, progress);
  Normalize();
  if progress then
    stalled := 0;
  elsif stalled = STALL_LIMIT then
    error "no progress while draining";
  else
    stalled := stalled + 1;
  endif;
endrule;

rule "drained"
  draining & IsIdle()
==>
begin
  draining := false;
  undefine stalled;
endrule;

startstate "reset"
begin
  undefine input;
  undefine published;
  undefine queue;
  undefine regfile;
  undefine descriptor;
  undefine port;
  undefine credit;
  undefine returned;
  undefine ring;
  undefine frame_start;
  undefine status;

  top_free_entries := ENTRIES;
  top_free_words := RING_WORDS;
  top_frame_open := false;
  input.valid := false;
  next_start := 0;
  published.valid := false;
  head := 0;
  count := 0;
  for e: Entry do
    queue[e].valid := false;
  endfor;
  descriptor_turn := 0;
  descriptor.valid := false;
  for p: Port do
    port[p].phase := IDLE;
    port[p].request := false;
    credit[p].count := 0;
    credit[p].ok := false;
    credit[p].taken := false;
    balance[p] := 0;
  endfor;
  for b: Bank do
    bank_turn[b] := 0;
  endfor;
  returned.valid := false;
  draining := false;
  undefine stalled;
endstartstate;

-- Properties

cover "admission waits for bank words"
  !draining & !top_frame_open & top_free_entries >= 1 & top_free_words < RESERVE_WORDS;

invariant "top counters stay within the partition's size"
  top_free_entries <= ENTRIES & top_free_words <= RING_WORDS;

invariant "every entry and bank word comes back when idle"
  IsIdle() -> top_free_entries = ENTRIES & top_free_words = RING_WORDS
              & forall a: Address do isundefined(ring[a].entry) endforall;
