-- SDRAM command pipeline

-- Four banks of two rows and bursts of one or two words are enough for every
-- stall to meet every other. Timing figures are the real ones in clk_sdram
-- cycles.
const
  BANKS: 4;
  ROWS: 2;
  MAX_LENGTH: 2;
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 5;
  T_RC: 7;
  T_RRD: 2;
  T_RFC: 7;
  T_WR: 2;
  T_TURN: 5;
  READ_LATENCY: 5;
  FETCH_LATENCY: 3;
  FETCH_DEPTH: 8;
  WAIT_BOUND: 24;

  -- design rules, each switched off once to show the failure it prevents
  CHECK_TRAS: true;
  CHECK_TURNAROUND: true;
  CHECK_ROW: true;
  OP_FLAGS_SEE_WRITES: true;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  length_t: 1..MAX_LENGTH;
  index_t: 0..MAX_LENGTH;
  timer_t: 0..7;
  stage_t: 1..READ_LATENCY;
  fetch_stage_t: 1..FETCH_LATENCY;
  tag_t: 0..3;
  op_t: enum { op_none, op_burst, op_refresh };

var
  -- current operation
  op: op_t;
  burst_write: boolean;
  burst_bank: bank_t;
  burst_row: row_t;
  burst_length: length_t;
  issued: index_t;
  fetched: index_t;
  waited: 0..WAIT_BOUND;

  -- flags of the operation's bank, kept in registers as the RTL does
  op_open: boolean;
  op_hit: boolean;
  op_act_zero: boolean;
  op_column_zero: boolean;
  op_precharge_zero: boolean;

  -- bank table and timers
  open: array[bank_t] of boolean;
  open_row: array[bank_t] of row_t;
  act_wait: array[bank_t] of timer_t;
  column_wait: array[bank_t] of timer_t;
  precharge_wait: array[bank_t] of timer_t;
  rrd_wait: timer_t;
  rfc_wait: timer_t;
  turn_wait: timer_t;

  -- write data prefetch and read data return
  fetch_valid: array[fetch_stage_t] of boolean;
  fetch_count: 0..FETCH_DEPTH;
  return_valid: array[stage_t] of boolean;
  return_index: array[stage_t] of tag_t;
  read_tag: tag_t;
  expect_tag: tag_t;

  -- ghost JEDEC clocks, saturating at the largest limit they are checked against
  since_act: array[bank_t] of timer_t;
  since_pre: array[bank_t] of timer_t;
  since_write: array[bank_t] of timer_t;
  since_any_act: timer_t;
  since_ref: timer_t;
  since_read: timer_t;
  ghost_open: array[bank_t] of boolean;
  ghost_row: array[bank_t] of row_t;

function down(t: timer_t): timer_t;
begin
  if t = 0 then return 0; endif;
  return t - 1;
end;

function up(t: timer_t; limit: timer_t): timer_t;
begin
  if t >= limit then return limit; endif;
  return t + 1;
end;

function later(t: timer_t; wait: timer_t): timer_t;
begin
  if t > wait then return t; endif;
  return wait;
end;

procedure finish_op();
begin
  op := op_none;
  undefine burst_write;
  undefine burst_bank;
  undefine burst_row;
  undefine burst_length;
  issued := 0;
  fetched := 0;
  waited := 0;
  undefine op_open;
  undefine op_hit;
  undefine op_act_zero;
  undefine op_column_zero;
  undefine op_precharge_zero;
end;

procedure load_op_flags();
begin
  op_open := open[burst_bank];
  op_hit := open[burst_bank] & open_row[burst_bank] = burst_row;
  op_act_zero := act_wait[burst_bank] = 0;
  op_column_zero := column_wait[burst_bank] = 0;
  op_precharge_zero := precharge_wait[burst_bank] = 0;
end;

-- One clk_sdram cycle of the issue stage with everything that moves with it
procedure cycle();
type command_t: enum { none, activate, precharge, precharge_all, column, refresh };
var b: bank_t; command: command_t; in_flight: 0..FETCH_LATENCY;
    act_before: timer_t; column_before: timer_t; precharge_before: timer_t;
begin
  command := none;
  undefine b;
  undefine act_before;
  undefine column_before;
  undefine precharge_before;

  -- read data returns in issue order
  if return_valid[READ_LATENCY] then
    assert return_index[READ_LATENCY] = expect_tag "read data out of order";
    expect_tag := (expect_tag + 1) % 4;
  endif;

  -- choose at most one command
  if op = op_burst then
    b := burst_bank;
    assert op_open = open[b] & op_hit = (open[b] & open_row[b] = burst_row) &
           op_act_zero = (act_wait[b] = 0) & op_column_zero = (column_wait[b] = 0) &
           op_precharge_zero = (precharge_wait[b] = 0) "issue flags differ from the bank table";
    act_before := act_wait[b];
    column_before := column_wait[b];
    precharge_before := precharge_wait[b];
    if open[b] & (open_row[b] = burst_row | !CHECK_ROW) then
      if column_wait[b] = 0 & (!burst_write | ((turn_wait = 0 | !CHECK_TURNAROUND) & fetch_count > 0)) then
        command := column;
      endif;
    elsif open[b] then
      if precharge_wait[b] = 0 | !CHECK_TRAS then
        command := precharge;
      endif;
    elsif act_wait[b] = 0 & rrd_wait = 0 & rfc_wait = 0 then
      command := activate;
    endif;
  elsif op = op_refresh then
    if exists k: bank_t do open[k] endexists then
      if forall k: bank_t do !open[k] | precharge_wait[k] = 0 endforall then
        command := precharge_all;
      endif;
    elsif (forall k: bank_t do act_wait[k] = 0 endforall) & rfc_wait = 0 then
      command := refresh;
    endif;
  endif;

  -- check it against the device rules
  switch command
  case activate:
    assert !ghost_open[b] "activate of an open bank";
    assert since_pre[b] >= T_RP "tRP";
    assert since_act[b] >= T_RC "tRC";
    assert since_any_act >= T_RRD "tRRD";
    assert since_ref >= T_RFC "tRFC";
  case precharge:
    assert since_act[b] >= T_RAS "tRAS";
    assert since_write[b] >= T_WR "tWR";
  case precharge_all:
    for k: bank_t do
      if ghost_open[k] then
        assert since_act[k] >= T_RAS "tRAS at precharge all";
        assert since_write[k] >= T_WR "tWR at precharge all";
      endif;
    endfor;
  case column:
    assert ghost_open[b] "column command to a closed bank";
    assert ghost_row[b] = burst_row "column command to the wrong row";
    assert since_act[b] >= T_RCD "tRCD";
    if burst_write then
      assert since_read >= T_TURN "write drives DQ against read data";
      assert fetch_count > 0 "write without data";
    endif;
  case refresh:
    for k: bank_t do
      assert !ghost_open[k] "refresh with a bank open";
      assert since_pre[k] >= T_RP "tRP before refresh";
    endfor;
    assert since_ref >= T_RFC "tRFC between refreshes";
  endswitch;

  -- count down every timer, then load what the command starts
  for k: bank_t do
    act_wait[k] := down(act_wait[k]);
    column_wait[k] := down(column_wait[k]);
    precharge_wait[k] := down(precharge_wait[k]);
    since_act[k] := up(since_act[k], T_RC);
    since_pre[k] := up(since_pre[k], T_RP);
    since_write[k] := up(since_write[k], T_WR);
  endfor;
  rrd_wait := down(rrd_wait);
  rfc_wait := down(rfc_wait);
  turn_wait := down(turn_wait);
  since_any_act := up(since_any_act, T_RRD);
  since_ref := up(since_ref, T_RFC);
  since_read := up(since_read, T_TURN);

  for s := READ_LATENCY to 2 by -1 do
    return_valid[s] := return_valid[s - 1];
    if return_valid[s - 1] then
      return_index[s] := return_index[s - 1];
    else
      undefine return_index[s];
    endif;
  endfor;
  return_valid[1] := false;
  undefine return_index[1];

  if fetch_valid[FETCH_LATENCY] then
    fetch_count := fetch_count + 1;
  endif;

  switch command
  case activate:
    open[b] := true;
    open_row[b] := burst_row;
    column_wait[b] := T_RCD - 1;
    precharge_wait[b] := later(precharge_wait[b], T_RAS - 1);
    act_wait[b] := T_RC - 1;
    rrd_wait := T_RRD - 1;
    ghost_open[b] := true;
    ghost_row[b] := burst_row;
    since_act[b] := 1;
    since_any_act := 1;
  case precharge:
    open[b] := false;
    undefine open_row[b];
    act_wait[b] := later(act_wait[b], T_RP - 1);
    ghost_open[b] := false;
    undefine ghost_row[b];
    since_pre[b] := 1;
  case precharge_all:
    for k: bank_t do
      if open[k] then
        since_pre[k] := 1;
      endif;
      open[k] := false;
      undefine open_row[k];
      act_wait[k] := later(act_wait[k], T_RP - 1);
      ghost_open[k] := false;
      undefine ghost_row[k];
    endfor;
  case column:
    if burst_write then
      fetch_count := fetch_count - 1;
      precharge_wait[b] := later(precharge_wait[b], T_WR - 1);
      since_write[b] := 1;
    else
      turn_wait := T_TURN - 1;
      since_read := 1;
      return_valid[1] := true;
      return_index[1] := read_tag;
      read_tag := (read_tag + 1) % 4;
    endif;
    issued := issued + 1;
  case refresh:
    rfc_wait := T_RFC - 1;
    for k: bank_t do
      act_wait[k] := later(act_wait[k], T_RFC - 1);
    endfor;
    since_ref := 1;
  endswitch;

  -- prefetch write data, one RAM read per cycle while the queue has room
  in_flight := 0;
  for s := FETCH_LATENCY to 2 by -1 do
    fetch_valid[s] := fetch_valid[s - 1];
    if fetch_valid[s] then
      in_flight := in_flight + 1;
    endif;
  endfor;
  fetch_valid[1] := false;
  if op = op_burst then
    if burst_write & fetched < burst_length & fetch_count + in_flight < FETCH_DEPTH then
      fetch_valid[1] := true;
      fetched := fetched + 1;
    endif;
  endif;

  -- flags of the operation's bank from the old counts and the command
  if op = op_burst then
    op_act_zero := command != precharge & command != activate & act_before <= 1;
    op_column_zero := command != activate & column_before <= 1;
    op_precharge_zero := command != activate & precharge_before <= 1 &
                         !(command = column & burst_write & OP_FLAGS_SEE_WRITES);
    if command = activate then
      op_open := true;
      op_hit := true;
    elsif command = precharge then
      op_open := false;
    endif;
  endif;

  -- close the operation
  if op = op_burst then
    if issued = burst_length then
      finish_op();
    endif;
  elsif command = refresh then
    finish_op();
  endif;

  if op != op_none then
    assert waited < WAIT_BOUND "operation waits without bound";
    waited := waited + 1;
  endif;
end;

startstate
begin
  op := op_none;
  finish_op();
  read_tag := 0;
  expect_tag := 0;
  for k: bank_t do
    open[k] := false;
    undefine open_row[k];
    act_wait[k] := 0;
    column_wait[k] := 0;
    precharge_wait[k] := 0;
    since_act[k] := T_RC;
    since_pre[k] := T_RP;
    since_write[k] := T_WR;
    ghost_open[k] := false;
    undefine ghost_row[k];
  endfor;
  rrd_wait := 0;
  rfc_wait := 0;
  turn_wait := 0;
  since_any_act := T_RRD;
  since_ref := T_RFC;
  since_read := T_TURN;
  for s: fetch_stage_t do
    fetch_valid[s] := false;
  endfor;
  fetch_count := 0;
  for s: stage_t do
    return_valid[s] := false;
    undefine return_index[s];
  endfor;
end;

ruleset write: boolean; b: bank_t; r: row_t; length: length_t do
  rule "arbiter issues burst"
    op = op_none
  ==>
  begin
    op := op_burst;
    burst_write := write;
    burst_bank := b;
    burst_row := r;
    burst_length := length;
    load_op_flags();
    cycle();
  end;
end;

rule "arbiter issues refresh"
  op = op_none
==>
begin
  op := op_refresh;
  cycle();
end;

rule "arbiter idles"
  op = op_none
==>
begin
  cycle();
end;

rule "pipeline runs"
  op != op_none
==>
begin
  cycle();
end;

invariant "prefetch never overfills"
  fetch_count <= FETCH_DEPTH;

invariant "bank table matches the device"
  forall k: bank_t do
    open[k] = ghost_open[k]
  endforall;
