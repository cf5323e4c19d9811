-- Channel FIFO: pointers, row commit and the reset bridge between core_clk and link_clk.
--
-- Modelled:
--   * a FIFO of four words with pointers of three bits (a lap bit) and rows of
--     one word, which a core step starts, writes, commits or discards
--   * the commit pointer crossing as a held binary value behind a toggle, with
--     the link side's four-edge wait before it uses a captured pointer, which
--     lets a core reset in flight take the link side out of live first
--   * the read beat count crossing back as two Gray bits
--   * the reset bridge (each side's reset caught in the other clock by a reset
--     synchronizer, which also holds that side's bridge flip-flops in reset,
--     then live, ready and the echo of ready exchanged)
--   * one reset of each side after the release at power-up, each at any time
--     and for any length, in either order and with any overlap. A reset
--     releases on an edge of its own clock, as the top level synchronizes it.
--   * every crossing bit through two flip-flops, sampled on its own: a bit that
--     changed since the last edge of either clock may be taken old or new,
--     which also holds for each bit of the held pointer
--   * core_clk and link_clk as interleaved steps in any ratio, which covers a
--     rate switch and a pause of core_clk in the clock multiplexer
--
-- Left out:
--   * word contents and the four banks. A word is its position, and the check
--     at each write stands in for a check of the data read.
--   * the SRAM timing. A read, its capture and the return of its space are one
--     link step, which returns space two edges earlier than the RTL.
--   * the merger's grants and beat sizes. A link step reads at most one word,
--     so the beat count still moves by at most one a step.
--   * a beat count wide enough for its Gray coding to matter. With two bits and
--     one word a step, a binary count in its place does not fail.
--   * rows of more than one word. The commit pointer still moves by up to four
--     words between two handshakes, as the held pointer waits for its answer.
--   * space_ok and its 32-word margin: the writer writes only into a free word
--   * the restart pulse and the time-high rule
--   * a second reset of the same side
--
-- Checks: no committed, unread word is overwritten; every word read was
-- committed and is the next one in commit order; from every state both sides
-- can become live and drain the FIFO; both covers at the end are hit.

const
  WORDS: 4;
  LAPS: 8;               -- pointer range with the lap bit
  ROW_MAX: 1;
  QUEUE_MAX: 8;
  CAPTURE_LAST: 3;       -- a captured pointer is used four link edges later
  RESETS: 1;             -- resets of each side after power-up

type
  pointer_t: 0..LAPS-1;
  beat_t: 0..(LAPS/2)-1;
  length_t: 0..ROW_MAX;
  queue_index_t: 0..QUEUE_MAX-1;
  queue_length_t: 0..QUEUE_MAX;
  resets_t: 0..RESETS;

  wire_t: record
    now: boolean;
    was: boolean;        -- value before a change still in flight
    moving: boolean;
  end;

  sync_t: record
    first: boolean;
    second: boolean;
  end;

  row_t: enum { ROW_IDLE, ROW_WRITE, ROW_DROP };

  entry_t: record
    position: pointer_t;
    doomed: boolean;     -- committed in a core live period that began before the link side last left live
  end;

  capture_t: record
    valid: boolean;
    pointer: pointer_t;
  end;

  -- one side of the reset bridge
  side_t: record
    live: boolean;
    ready: wire_t;
    settle: boolean;     -- live was already low one edge ago
    echo: wire_t;        -- the other side's ready as seen here, sent back
    catch: 0..2;         -- reset synchronizer on the other side's reset
    catch_out: wire_t;   -- its output: the other side is out of reset
    running_sync: sync_t;
    ready_sync: sync_t;
    echo_sync: sync_t;
  end;

var
  -- CORE SIDE
  core_reset: boolean;
  core_resets_left: resets_t;
  core: side_t;
  write_pointer: pointer_t;
  commit_pointer: pointer_t;
  row: row_t;
  row_length: length_t;
  commit_toggle: wire_t;
  held_pointer: pointer_t;
  held_unstable: 0..LAPS-1;   -- bits of the held pointer still in flight
  commit_ack_sync: sync_t;
  beat_sync: array[0..1] of sync_t;

  -- LINK SIDE
  link_reset: boolean;
  link_resets_left: resets_t;
  link: side_t;
  toggle_sync: sync_t;
  commit_ack: wire_t;
  capture: array[0..CAPTURE_LAST] of capture_t;
  received_pointer: pointer_t;
  read_pointer: pointer_t;
  beat_gray: array[0..1] of wire_t;

  -- GHOST STATE
  queue: array[queue_index_t] of entry_t;
  queue_length: queue_length_t;
  link_cleared: boolean;      -- the link side left live in this core live period
  core_saw_end: boolean;
  link_saw_end: boolean;

-- WIRES

procedure settle(var w: wire_t);
begin
  w.moving := false;
  undefine w.was;
end;

procedure drive(var w: wire_t; v: boolean);
begin
  if w.now != v then
    w.was := w.now;
    w.now := v;
    w.moving := true;
  end;
end;

procedure sample(var w: wire_t; take_old: boolean; var s: sync_t);
begin
  s.second := s.first;
  if w.moving & take_old then
    s.first := w.was;
  else
    s.first := w.now;
  end;
  settle(w);
end;

-- Gray code of the beat count: 0 -> 00, 1 -> 01, 2 -> 11, 3 -> 10
function gray_bit(b: beat_t; i: 0..1): boolean;
begin
  if i = 0 then
    return b = 1 | b = 2;
  else
    return b >= 2;
  end;
end;

function gray_decode(high: boolean; low: boolean): beat_t;
begin
  if high then
    if low then return 2; else return 3; end;
  else
    if low then return 1; else return 0; end;
  end;
end;

function distance(later: pointer_t; earlier: pointer_t): 0..LAPS-1;
begin
  return (later + LAPS - earlier) % LAPS;
end;

function flipped(a: pointer_t; b: pointer_t): 0..LAPS-1;
var v: 0..LAPS-1;
begin
  v := a;
  return v ^ b;
end;

function beat_seen(): beat_t;
begin
  return gray_decode(beat_sync[1].second, beat_sync[0].second);
end;

function space(): boolean;
begin
  return distance(write_pointer, 2 * beat_seen()) < WORDS;
end;

-- GHOST QUEUE
-- The queue holds the committed words not yet read. A word stays where it was
-- written until its slot is written again, so a write over a queued word is
-- the only way a read could return the wrong data.

-- After a core-side clear a live link side can still deliver every committed
-- word, because the core side writes nothing until the link side has left live
-- and emptied its queue. A link side that is not live delivers none of them.
procedure drop_unreceived();
begin
  undefine link_cleared;
  if !link.live then
    for i: queue_index_t do
      undefine queue[i];
    end;
    queue_length := 0;
  end;
end;

procedure empty_queue();
begin
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_length := 0;
  if core.live then
    link_cleared := true;
  end;
end;

procedure append(p: pointer_t);
begin
  if queue_length = QUEUE_MAX then
    error "ghost queue overflow";
  end;
  queue[queue_length].position := p;
  queue[queue_length].doomed := link_cleared;
  queue_length := queue_length + 1;
end;

procedure write_word(p: pointer_t);
begin
  for i: queue_index_t do
    if i < queue_length then
      if !queue[i].doomed & queue[i].position % WORDS = p % WORDS then
        error "write over an unread committed word";
      end;
    end;
  end;
end;

procedure deliver(p: pointer_t);
begin
  if queue_length = 0 then
    error "read of a word that is not committed";
  end;
  if queue[0].position != p then
    error "read out of commit order";
  end;
  if queue[0].doomed then
    error "read of a word committed after the link side was reset";
  end;
  for i: queue_index_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_length - 1];
  queue_length := queue_length - 1;
end;

-- CLEARS

procedure core_clear();
begin
  write_pointer := 0;
  commit_pointer := 0;
  held_unstable := held_unstable | held_pointer;
  held_pointer := 0;
  drive(commit_toggle, false);
  if row = ROW_WRITE then
    row := ROW_DROP;
    undefine row_length;
  end;
end;

procedure link_clear();
begin
  received_pointer := 0;
  read_pointer := 0;
  drive(commit_ack, false);
  for i: 0..CAPTURE_LAST do
    capture[i].valid := false;
    undefine capture[i].pointer;
  end;
  for i: 0..1 do
    drive(beat_gray[i], false);
  end;
end;

-- RESET BRIDGE
-- Each side catches the other side's reset in a reset synchronizer of its own
-- clock, so that no pulse is missed, and sees it through two more flip-flops.
-- While it sees the other side in reset, a side drops live and ready. Each
-- side sends back the other side's ready as it sees it (the echo). A side
-- raises ready once its own live has been low for an edge and its echo shows
-- that the other side has seen ready low; it goes live once the other side is
-- ready and has seen this side ready. A live side that sees the other side's
-- ready fall leaves live and starts again.

procedure clear_sync(var s: sync_t);
begin
  s.first := false;
  s.second := false;
end;

procedure side_start(var s: side_t);
begin
  s.live := false;
  s.ready.now := false;
  settle(s.ready);
  s.settle := false;
  s.echo.now := false;
  settle(s.echo);
  clear_sync(s.echo_sync);
  s.catch := 2;
  s.catch_out.now := true;
  settle(s.catch_out);
  clear_sync(s.running_sync);
  clear_sync(s.ready_sync);
end;

-- own reset: own flip-flops, not the catcher of the other side's reset
procedure side_reset(var s: side_t);
begin
  s.live := false;
  drive(s.ready, false);
  drive(s.echo, false);
  s.settle := false;
  clear_sync(s.echo_sync);
  clear_sync(s.running_sync);
  clear_sync(s.ready_sync);
end;

-- The catcher runs on its own clock whenever the other side is out of reset,
-- also while its own side is held in reset.
procedure catch_edge(var s: side_t; other_in_reset: boolean);
begin
  if !other_in_reset & s.catch < 2 then
    s.catch := s.catch + 1;
    if s.catch = 2 then
      s.catch_out.now := true;
    end;
  end;
end;

-- the other side's reset asserts the catcher at once
procedure side_catch(var s: side_t);
begin
  s.catch := 0;
  drive(s.catch_out, false);
  side_reset(s);
end;

procedure side_edge(var s: side_t; var other: side_t; other_in_reset: boolean;
                    old_running: boolean; old_echo: boolean; old_ready: boolean);
var
  running_seen: boolean;
  ready_seen: boolean;
  echo_seen: boolean;
  was_live: boolean;
  was_ready: boolean;
  next_live: boolean;
  next_ready: boolean;
begin
  if !s.catch_out.now then
    settle(s.ready);
    settle(s.echo);
    catch_edge(s, other_in_reset);
    return;
  end;
  running_seen := s.running_sync.second;
  ready_seen := s.ready_sync.second;
  echo_seen := s.echo_sync.second;
  was_live := s.live;
  was_ready := s.ready.now;
  settle(s.ready);
  settle(s.echo);
  next_live := was_live;
  next_ready := was_ready;

  if !running_seen then
    next_live := false;
    next_ready := false;
  elsif was_live & !ready_seen then
    next_live := false;
    next_ready := false;
  else
    if !was_ready & !echo_seen & s.settle then
      next_ready := true;
    end;
    if was_ready & ready_seen & echo_seen & !was_live then
      next_live := true;
    end;
  end;
  s.settle := !was_live;
  s.live := next_live;
  drive(s.ready, next_ready);
  drive(s.echo, ready_seen);

  sample(s.catch_out, old_running, s.running_sync);
  sample(other.echo, old_echo, s.echo_sync);
  sample(other.ready, old_ready, s.ready_sync);
  catch_edge(s, other_in_reset);
end;

-- START
-- Both sides leave the reset at power-up together.

startstate
begin
  core_reset := false;
  core_resets_left := RESETS;
  side_start(core);
  write_pointer := 0;
  commit_pointer := 0;
  row := ROW_IDLE;
  undefine row_length;
  commit_toggle.now := false;
  settle(commit_toggle);
  held_pointer := 0;
  held_unstable := 0;
  clear_sync(commit_ack_sync);
  for i: 0..1 do
    clear_sync(beat_sync[i]);
  end;

  link_reset := false;
  link_resets_left := RESETS;
  side_start(link);
  clear_sync(toggle_sync);
  commit_ack.now := false;
  settle(commit_ack);
  for i: 0..CAPTURE_LAST do
    capture[i].valid := false;
    undefine capture[i].pointer;
  end;
  for i: 0..1 do
    beat_gray[i].now := false;
    settle(beat_gray[i]);
  end;
  received_pointer := 0;
  read_pointer := 0;

  undefine queue;
  queue_length := 0;
  undefine link_cleared;
  core_saw_end := false;
  link_saw_end := false;
end;

-- RESETS
-- A reset asserts at any time and leaves every change in flight as it was.
-- It releases on an edge of its own clock, through the reset synchronizer at
-- the top level, more than a clock period after it asserted. Every change made
-- before the release is therefore settled for both sides.

procedure settle_crossings();
begin
  settle(core.ready);
  settle(core.echo);
  settle(core.catch_out);
  settle(link.ready);
  settle(link.echo);
  settle(link.catch_out);
  settle(commit_toggle);
  held_unstable := 0;
  settle(commit_ack);
  for i: 0..1 do
    settle(beat_gray[i]);
  end;
end;

rule "core reset"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  if core.live | link.live then
    core_saw_end := false;
    link_saw_end := false;
  end;
  side_reset(core);
  if link.live then
    empty_queue();
  end;
  side_catch(link);
  clear_sync(commit_ack_sync);
  for i: 0..1 do
    clear_sync(beat_sync[i]);
  end;
  core_clear();
  row := ROW_IDLE;
  undefine row_length;
  drop_unreceived();
end;

rule "core release"
  core_reset
==>
begin
  core_reset := false;
  settle_crossings();
end;

rule "link reset"
  !link_reset & link_resets_left > 0
==>
begin
  link_reset := true;
  link_resets_left := link_resets_left - 1;
  if core.live | link.live then
    core_saw_end := false;
    link_saw_end := false;
  end;
  side_reset(link);
  side_catch(core);
  drop_unreceived();
  clear_sync(toggle_sync);
  link_clear();
  empty_queue();
end;

rule "link release"
  link_reset
==>
begin
  link_reset := false;
  settle_crossings();
end;

rule "core_clk edge in reset"
  core_reset & !link_reset & core.catch < 2
==>
begin
  settle(core.catch_out);
  catch_edge(core, false);
end;

rule "link_clk edge in reset"
  link_reset & !core_reset & link.catch < 2
==>
begin
  settle(link.catch_out);
  catch_edge(link, false);
end;

-- CORE CLOCK EDGE
-- action: 0 none, 1 row start, 2 one word, 3 commit, 4 discard

-- An old_ parameter takes the value before a change still in flight.

ruleset old_running: boolean; old_echo: boolean; old_ready: boolean;
        old_ack: boolean; old_low: boolean; old_high: boolean; action: 0..4 do
rule "core_clk edge"
  !core_reset
  & (old_running -> core.catch_out.moving)
  & (old_echo -> link.echo.moving)
  & (old_ready -> link.ready.moving)
  & (old_ack -> commit_ack.moving)
  & (old_low -> beat_gray[0].moving)
  & (old_high -> beat_gray[1].moving)
  & (action = 1 -> row = ROW_IDLE)
  & (action = 2 -> row = ROW_WRITE & core.live & row_length < ROW_MAX & space())
  & (action = 3 -> row = ROW_DROP | row = ROW_WRITE & row_length > 0)
  & (action = 4 -> row != ROW_IDLE)
==>
var
  was_live: boolean;
begin
  was_live := core.live;
  settle(commit_toggle);
  held_unstable := 0;

  side_edge(core, link, link_reset, old_running, old_echo, old_ready);

  -- pointer handshake and rows
  if was_live then
    if commit_toggle.now = commit_ack_sync.second & held_pointer != commit_pointer then
      held_unstable := flipped(held_pointer, commit_pointer);
      held_pointer := commit_pointer;
      drive(commit_toggle, !commit_toggle.now);
    end;
  else
    core_clear();
  end;

  switch action
  case 1:
    if was_live then
      row := ROW_WRITE;
      row_length := 0;
    else
      row := ROW_DROP;
    end;
  case 2:
    write_word(write_pointer);
    write_pointer := (write_pointer + 1) % LAPS;
    row_length := row_length + 1;
  case 3:
    if row = ROW_WRITE then
      while commit_pointer != write_pointer do
        append(commit_pointer);
        commit_pointer := (commit_pointer + 1) % LAPS;
      end;
    end;
    row := ROW_IDLE;
    undefine row_length;
  case 4:
    if row = ROW_WRITE then
      write_pointer := commit_pointer;
    end;
    row := ROW_IDLE;
    undefine row_length;
  end;
  if was_live & !core.live then
    drop_unreceived();
    core_saw_end := false;
    if link.live then link_saw_end := true; end;
  end;
  if !was_live & core.live & link.live & link_saw_end then
    error "core side restarted while the link side stayed live";
  end;
  if !was_live & core.live then
    link_cleared := false;
  end;

  -- synchronizers
  sample(commit_ack, old_ack, commit_ack_sync);
  sample(beat_gray[0], old_low, beat_sync[0]);
  sample(beat_gray[1], old_high, beat_sync[1]);
end;
end;

-- LINK CLOCK EDGE

-- The held pointer is taken as it is, or with some of its bits in flight
-- taken old, when a capture samples it.

ruleset old_running: boolean; old_echo: boolean; old_ready: boolean;
        old_toggle: boolean; taken: pointer_t; reads: 0..1 do
rule "link_clk edge"
  !link_reset
  & (old_running -> link.catch_out.moving)
  & (old_echo -> core.echo.moving)
  & (old_ready -> core.ready.moving)
  & (old_toggle -> commit_toggle.moving)
  & (taken != held_pointer
     -> link.live & toggle_sync.second != commit_ack.now
        & (flipped(taken, held_pointer) | held_unstable) = held_unstable)
  & (reads > 0 -> link.live & reads <= distance(received_pointer, read_pointer))
==>
var
  toggle_seen: boolean;
  was_live: boolean;
  beat: beat_t;
begin
  toggle_seen := toggle_sync.second;
  was_live := link.live;
  settle(commit_ack);
  for i: 0..1 do
    settle(beat_gray[i]);
  end;

  side_edge(link, core, core_reset, old_running, old_echo, old_ready);

  -- commit capture, reads and beat count
  if was_live then
    if capture[CAPTURE_LAST].valid then
      if distance(capture[CAPTURE_LAST].pointer, received_pointer) > WORDS
         | distance(capture[CAPTURE_LAST].pointer, read_pointer) > WORDS then
        error "commit pointer out of range";
      end;
      received_pointer := capture[CAPTURE_LAST].pointer;
    end;
    for i := CAPTURE_LAST to 1 by -1 do
      capture[i] := capture[i - 1];
    end;
    capture[0].valid := false;
    undefine capture[0].pointer;
    if toggle_seen != commit_ack.now then
      capture[0].valid := true;
      capture[0].pointer := taken;
      drive(commit_ack, toggle_seen);
    end;
    if reads = 1 then
      deliver(read_pointer);
      read_pointer := (read_pointer + 1) % LAPS;
    end;
    beat := read_pointer / 2;
    for i: 0..1 do
      drive(beat_gray[i], gray_bit(beat, i));
    end;
  else
    link_clear();
  end;
  if was_live & !link.live then
    empty_queue();
    link_saw_end := false;
    if core.live then core_saw_end := true; end;
  end;
  if !was_live & link.live & core.live & core_saw_end then
    error "link side restarted while the core side stayed live";
  end;
  held_unstable := 0;

  sample(commit_toggle, old_toggle, toggle_sync);
end;
end;

-- PROPERTIES

liveness "both sides live and drained"
  core.live & link.live & row = ROW_IDLE
  & write_pointer = commit_pointer
  & received_pointer = commit_pointer
  & read_pointer = commit_pointer;

cover "FIFO full" distance(write_pointer, read_pointer) = WORDS & link.live;
cover "pointer captured while the core side is in reset" capture[0].valid & core_reset;
