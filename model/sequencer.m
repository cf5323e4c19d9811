-- Stall and skid pipeline of one row channel, one rule firing per core_clk edge.
-- Modelled: the array (row queue, stall sampled three edges ahead of a launch,
-- gaps of its own), the row request and stall registers with their history,
-- the input register, the four-entry skid, the encoder's header cycle and its
-- busy time of 1 to 10 cycles per segment (SLOTS = 4), the FIFO freeze and the
-- hold input as free inputs.
-- Left out: flag and word contents, the crossbar and packer, run, reset and the
-- restart window, and the frame count. Segment identity is its position in the
-- row, which is enough to see a lost or reordered segment.

const
  SKID_ENTRIES : 4;
  CAPACITY     : 5;   -- skid entries and the input register
  MAX_BUSY     : 10;  -- encoder cycles of a full segment
  ROW_RECORDS  : 3;   -- rows requested whose header cycle has not come

type
  position_t : 0..3;
  window_t   : array [0..5] of boolean;

var
  -- ARRAY
  array_pending  : 0..8;                      -- requested segments not yet launched
  array_sample   : array [1..3] of boolean;   -- stall as sampled at edges c, c-1, c-2
  array_next     : position_t;
  pin_valid      : boolean;
  pin_segment    : position_t;

  -- SEQUENCER
  stall          : boolean;
  stall_history  : array [1..4] of boolean;   -- stall in cycles c-1 .. c-4
  request        : boolean;
  request_last   : boolean;
  since_request  : 0..4;
  expect_base    : 0..8;                      -- requested segments not seen before edge c
  input_valid    : boolean;
  input_new      : boolean;
  input_segment  : position_t;
  skid_count     : 0..SKID_ENTRIES;
  skid_segment   : array [0..SKID_ENTRIES-1] of position_t;

  -- ENCODER
  busy_left      : 0..MAX_BUSY-1;
  header_due     : boolean;
  row_records    : 0..ROW_RECORDS;
  load_next      : position_t;

  -- CHECK STATE
  empty_flow     : boolean;   -- no freeze, gap or hold so far, every segment one cycle
  full_flow      : boolean;   -- no freeze, gap or hold so far, every segment ten cycles
  started        : boolean;
  loaded         : boolean;

-- Most segments that can still reach the input register from launches at
-- edges c .. c+last, with one row whose first launch is at edge c+young.
function arrivals(allowed : window_t; last : 4..5; young : 1..6; old : 0..8) : 0..8;
var
  slots       : 0..6;
  young_slots : 0..6;
  total       : 0..12;
begin
  slots := 0;
  young_slots := 0;
  for i : 0..5 do
    if i <= last & allowed[i] then
      slots := slots + 1;
      if i >= young then
        young_slots := young_slots + 1;
      endif;
    endif;
  endfor;
  if young_slots > 4 then
    young_slots := 4;
  endif;
  total := old + young_slots;
  if total > slots then
    total := slots;
  endif;
  return total;
end;

startstate
begin
  array_pending := 0;
  for i : 1..3 do
    array_sample[i] := false;
  endfor;
  array_next := 0;
  pin_valid := false;
  undefine pin_segment;

  stall := false;
  for i : 1..4 do
    stall_history[i] := false;
  endfor;
  request := false;
  request_last := false;
  since_request := 4;
  expect_base := 0;
  input_valid := false;
  input_new := false;
  undefine input_segment;
  skid_count := 0;
  undefine skid_segment;

  busy_left := 0;
  header_due := true;
  row_records := 0;
  load_next := 0;

  empty_flow := true;
  full_flow := true;
  started := false;
  loaded := false;
end;

ruleset freeze : boolean; hold : boolean; launch : boolean; busy : 1..MAX_BUSY do
rule "core_clk edge"
  (launch | (array_pending > 0 & !array_sample[3])) &
  (busy = 1 | (!freeze & busy_left = 0 & !header_due & (skid_count > 0 | input_valid)))
==>
var
  arrived      : boolean;
  expect       : 0..8;
  picked       : boolean;
  header       : boolean;
  load         : boolean;
  from_skid    : boolean;
  head         : position_t;
  count        : 0..SKID_ENTRIES;
  input_hold   : boolean;
  buffered     : 0..CAPACITY+1;
  allowed      : window_t;
  young        : 1..6;
  old          : 0..8;
  request_next : boolean;
  stall_next   : boolean;
  can_launch   : boolean;
begin
  -- NOMINAL RUNS
  can_launch := array_pending > 0 & !array_sample[3];
  if freeze | hold | (can_launch & !launch) then
    empty_flow := false;
    full_flow := false;
  endif;

  -- ARRIVAL COUNT
  arrived := input_new;
  assert (expect_base > 0 | !arrived) "segment arrived without a request";
  expect := expect_base;
  if arrived then
    expect := expect - 1;
  endif;

  -- ENCODER
  picked := false;
  header := false;
  load := false;
  from_skid := false;
  if busy_left > 0 then
    if !freeze then
      picked := true;
    endif;
  elsif !freeze then
    if header_due then
      header := row_records > 0;
    elsif skid_count > 0 | input_valid then
      load := true;
      from_skid := skid_count > 0;
    endif;
  endif;

  if load then
    if from_skid then
      head := skid_segment[0];
    else
      head := input_segment;
    endif;
    assert head = load_next "segment lost or out of order";
    started := true;
  endif;

  -- SKID AND INPUT REGISTER
  count := skid_count;
  if load & from_skid then
    for i : 0..SKID_ENTRIES-2 do
      if i + 1 < skid_count then
        skid_segment[i] := skid_segment[i+1];
      else
        undefine skid_segment[i];
      endif;
    endfor;
    undefine skid_segment[SKID_ENTRIES-1];
    count := count - 1;
  endif;
  input_hold := false;
  if input_valid & !(load & !from_skid) then
    if count < SKID_ENTRIES then
      skid_segment[count] := input_segment;
      count := count + 1;
    else
      input_hold := true;
    endif;
  endif;
  buffered := count;
  if input_hold then
    buffered := buffered + 1;
  endif;

  -- REQUEST AND STALL
  -- Edge c+i may carry a launch when stall was low in cycle c+i-4.
  allowed[0] := !stall_history[4];
  allowed[1] := !stall_history[3];
  allowed[2] := !stall_history[2];
  allowed[3] := !stall_history[1];
  allowed[4] := !stall;
  allowed[5] := true;

  young := 6;
  old := expect;
  if request_last then
    young := 1;
    old := expect - 4;
  elsif request then
    young := 2;
    old := expect - 4;
  endif;

  request_next := false;
  if !hold & since_request = 4 & expect <= 4 then
    request_next := buffered + arrivals(allowed, 4, 3, expect) <= CAPACITY;
  endif;
  if request_next then
    young := 3;
    old := expect;
  endif;
  stall_next := buffered + arrivals(allowed, 5, young, old) > CAPACITY;

  -- NOMINAL RUNS
  if full_flow & started then
    assert (picked | header | load) "encoder starved in a run of full segments";
  endif;
  if load & busy != 1 then
    empty_flow := false;
  endif;
  if load & busy != MAX_BUSY then
    full_flow := false;
  endif;
  if empty_flow then
    assert !stall_next "stall in a run of empty rows";
    assert (since_request < 4 | request_next) "row request late in a run of empty rows";
    assert buffered = 0 "segment waiting in a run of empty rows";
  endif;

  -- ENCODER STATE
  if picked then
    busy_left := busy_left - 1;
  endif;
  if header then
    header_due := false;
    row_records := row_records - 1;
  endif;
  if load then
    busy_left := busy - 1;
    if load_next = 3 then
      header_due := true;
    endif;
    load_next := (load_next + 1) % 4;
  endif;
  if request_next then
    row_records := row_records + 1;
  endif;
  loaded := load;

  -- INPUT REGISTER TAKES THE PINS
  skid_count := count;
  if input_hold then
    assert !pin_valid "segment lost: skid full and input register held";
    input_new := false;
  else
    input_valid := pin_valid;
    input_new := pin_valid;
    if pin_valid then
      input_segment := pin_segment;
    else
      undefine input_segment;
    endif;
  endif;

  -- ARRAY LAUNCH
  if launch & can_launch then
    pin_valid := true;
    pin_segment := array_next;
    array_next := (array_next + 1) % 4;
    array_pending := array_pending - 1;
  else
    pin_valid := false;
    undefine pin_segment;
  endif;
  if request then
    array_pending := array_pending + 4;
  endif;
  array_sample[3] := array_sample[2];
  array_sample[2] := array_sample[1];
  array_sample[1] := stall;

  -- SEQUENCER REGISTERS
  stall_history[4] := stall_history[3];
  stall_history[3] := stall_history[2];
  stall_history[2] := stall_history[1];
  stall_history[1] := stall;
  stall := stall_next;
  request_last := request;
  request := request_next;
  if request_next then
    since_request := 0;
  elsif since_request < 4 then
    since_request := since_request + 1;
  endif;
  expect_base := expect;
  if request_next then
    expect_base := expect_base + 4;
  endif;
end;
end;

invariant "at most two rows outstanding"
  expect_base <= 8;

liveness "a segment is always loaded again"
  loaded;
