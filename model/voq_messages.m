-- Messages between one slice, the hub's crossing FIFOs, the fabric and the
-- link adapter. Bytes are in units scaled so that the quantum exceeds the
-- largest cell, as 352 bytes exceed 256. A short cell has 2 words and 1 unit,
-- a long cell 3 words and 3 units.

const
  VOQS: 2;
  QUANTUM: 3;
  BUFFER_WORDS: 4;
  MAX_CELLS: 2;
  ADAPTER_WORDS: 3;
  HEADER_SLOTS: 1;
  FIFO_DEPTH: 1;
  GRANT_FIFO_DEPTH: 1;
  OWED_LIMIT: 6;
  BALANCE_MAX: 24;
  LAPSE_ENABLED: true;
  ADAPTER_WAITS_FOR_READY: true;
  HEADER_FIRST: true;
  LINK_MODELED: true;
  SWEEP_ENABLED: true;
  CORE_RESETS: 1;
  FAB_RESETS: 1;

type
  voq_t: scalarset(VOQS);
  kind_t: enum { SHORT, LONG };
  units_t: 0..7 * QUANTUM;
  request_units_t: 0..7 * QUANTUM;
  quanta_t: 0..7;
  words_t: 0..ADAPTER_WORDS;

  core_phase_t: enum { CORE_RUN, CORE_RESET, CORE_WAKE, CORE_CLEAR };
  fab_phase_t: enum { FAB_RUN, FAB_RESET };

  voq_state_t: record
    cells: array [0..MAX_CELLS-1] of kind_t;
    count: 0..MAX_CELLS;
    balance: -2..BALANCE_MAX;
    depth: 0..6;
    excess: -8..16;
    held: quanta_t;
    lapsed: boolean;
    sweep_due: boolean;
    -- ghost: the excess may be overstated until the sweep visits this VOQ
    unswept: boolean;
    -- ghost: credit from before a reset can still arrive, so only the bound holds
    stale: boolean;
  end;

  request_t: record
    voq: voq_t;
    units: request_units_t;
  end;

var
  -- resets left to take, so that the liveness checks are not met by a reset
  core_resets_left: 0..CORE_RESETS;
  fab_resets_left: 0..FAB_RESETS;

  core_phase: core_phase_t;
  fab_phase: fab_phase_t;
  flush_pending: boolean;

  voq: array [voq_t] of voq_state_t;

  header_count: 0..HEADER_SLOTS;
  header_voq: voq_t;

  request_fifo: array [0..FIFO_DEPTH-1] of request_t;
  request_fifo_count: 0..FIFO_DEPTH;

  owed: array [voq_t] of units_t;

  grant_fifo: array [0..GRANT_FIFO_DEPTH-1] of voq_t;
  grant_fifo_count: 0..GRANT_FIFO_DEPTH;

  link_credit: words_t;
  adapter_used: words_t;
  adapter_unannounced: words_t;

function cell_words(kind: kind_t): 2..3;
begin
  if kind = SHORT then return 2; else return 3; endif;
end;

function cell_units(kind: kind_t): 1..2;
begin
  if kind = SHORT then return 1; else return 2; endif;
end;

function buffer_used(): 0..12;
var total: 0..12;
begin
  total := 0;
  for v: voq_t do
    for i := 0 to MAX_CELLS-1 do
      if i < voq[v].count then
        total := total + cell_words(voq[v].cells[i]);
      endif;
    endfor;
  endfor;
  return total;
end;

-- credit requested and not yet granted, wherever it is
function requested(v: voq_t): 0..120;
var total: 0..120;
begin
  total := voq[v].held * QUANTUM + owed[v];
  for i := 0 to FIFO_DEPTH-1 do
    if i < request_fifo_count & request_fifo[i].voq = v then
      total := total + request_fifo[i].units;
    endif;
  endfor;
  for i := 0 to GRANT_FIFO_DEPTH-1 do
    if i < grant_fifo_count & grant_fifo[i] = v then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- the excess may be overstated only until a sweep that is on its way
function sweep_coming(v: voq_t): boolean;
begin
  return voq[v].unswept & (fab_phase = FAB_RESET | flush_pending | voq[v].sweep_due);
end;

procedure ask_for_credit(v: voq_t);
var quanta: quanta_t;
begin
  if voq[v].excess < QUANTUM then
    quanta := (2 * QUANTUM - 1 - voq[v].excess) / QUANTUM;
    voq[v].excess := voq[v].excess + quanta * QUANTUM;
    voq[v].held := voq[v].held + quanta;
  endif;
end;

procedure pop_head(v: voq_t);
begin
  for i := 0 to MAX_CELLS-2 do
    if i + 1 < voq[v].count then
      voq[v].cells[i] := voq[v].cells[i+1];
    endif;
  endfor;
  undefine voq[v].cells[voq[v].count - 1];
  voq[v].count := voq[v].count - 1;
  voq[v].lapsed := false;
end;

procedure clear_request_path();
begin
  request_fifo_count := 0;
  undefine request_fifo;
end;

procedure clear_grant_fifo();
begin
  grant_fifo_count := 0;
  undefine grant_fifo;
end;

procedure link_words(words: words_t);
begin
  link_credit := link_credit - words;
  assert adapter_used + words <= ADAPTER_WORDS "link words beyond adapter space";
  adapter_used := adapter_used + words;
end;

procedure mark_unswept();
begin
  if core_phase = CORE_RUN | core_phase = CORE_CLEAR then
    for v: voq_t do
      voq[v].unswept := true;
    endfor;
  endif;
end;

procedure reset_core();
begin
  core_phase := CORE_RESET;
  flush_pending := false;
  clear_request_path();
  clear_grant_fifo();
  for v: voq_t do
    undefine voq[v].cells;
    voq[v].count := 0;
    voq[v].balance := 0;
    voq[v].depth := 0;
    voq[v].excess := 0;
    voq[v].held := 0;
    voq[v].lapsed := false;
    voq[v].sweep_due := false;
    voq[v].unswept := false;
    voq[v].stale := owed[v] > 0;
  endfor;
  header_count := 0;
  undefine header_voq;
  link_credit := 0;
  adapter_used := 0;
  adapter_unannounced := ADAPTER_WORDS;
  if !LINK_MODELED then
    link_credit := ADAPTER_WORDS;
    adapter_unannounced := 0;
  endif;
end;

startstate
  core_resets_left := CORE_RESETS;
  fab_resets_left := FAB_RESETS;
  for v: voq_t do
    owed[v] := 0;
  endfor;
  reset_core();
  core_phase := CORE_RUN;
  fab_phase := FAB_RUN;
  if ADAPTER_WAITS_FOR_READY then
    adapter_unannounced := 0;
    link_credit := ADAPTER_WORDS;
  endif;
end;

-- arrivals
ruleset v: voq_t; kind: kind_t do
  rule "accept"
    core_phase = CORE_RUN
    & voq[v].count < MAX_CELLS
    & buffer_used() + cell_words(kind) <= BUFFER_WORDS
  ==>
  begin
    voq[v].cells[voq[v].count] := kind;
    voq[v].count := voq[v].count + 1;
    voq[v].depth := voq[v].depth + cell_units(kind);
    voq[v].excess := voq[v].excess - cell_units(kind);
    ask_for_credit(v);
  end;
endruleset;

ruleset v: voq_t do
  rule "lapse"
    LAPSE_ENABLED & core_phase = CORE_RUN & voq[v].count > 0 & !voq[v].lapsed
    & voq[v].balance <= 0
  ==>
  begin
    voq[v].lapsed := true;
  end;
endruleset;

-- selection, decided on current state
ruleset v: voq_t do
  rule "send"
    core_phase = CORE_RUN
    & voq[v].count > 0
    & !(HEADER_FIRST & header_count > 0 & link_credit >= 1)
    & voq[v].balance > 0
    & (LINK_MODELED -> link_credit >= cell_words(voq[v].cells[0]))
  ==>
  var kind: kind_t;
  begin
    kind := voq[v].cells[0];
    assert !(header_count > 0 & header_voq = v) "a cell overtakes a queued header of its VOQ";
    if LINK_MODELED then
      link_words(cell_words(kind));
    endif;
    voq[v].balance := voq[v].balance - cell_units(kind);
    voq[v].depth := voq[v].depth - cell_units(kind);
    pop_head(v);
  end;

  rule "trim"
    core_phase = CORE_RUN
    & voq[v].count > 0
    & !(HEADER_FIRST & header_count > 0 & link_credit >= 1)
    & voq[v].balance <= 0
    & voq[v].lapsed
  ==>
  var kind: kind_t;
  begin
    kind := voq[v].cells[0];
    voq[v].depth := voq[v].depth - cell_units(kind);
    voq[v].excess := voq[v].excess + cell_units(kind);
    pop_head(v);
    if !LINK_MODELED then
      -- headers take the link at once
    elsif header_count = 0 & link_credit >= 1 then
      link_words(1);
    elsif header_count < HEADER_SLOTS then
      header_voq := v;
      header_count := header_count + 1;
    endif;
  end;
endruleset;

rule "queued header"
  core_phase = CORE_RUN & header_count > 0 & link_credit >= 1
==>
begin
  link_words(1);
  header_count := header_count - 1;
  undefine header_voq;
end;

-- link and adapter
rule "adapter frees word"
  adapter_used > 0
==>
begin
  adapter_used := adapter_used - 1;
  link_credit := link_credit + 1;
end;

rule "adapter announces space"
  adapter_unannounced > 0
  & (ADAPTER_WAITS_FOR_READY -> core_phase = CORE_RUN)
  & core_phase != CORE_RESET
==>
begin
  adapter_unannounced := adapter_unannounced - 1;
  -- the count is held at zero while the slice is still in reset
  if core_phase = CORE_RUN | core_phase = CORE_CLEAR then
    link_credit := link_credit + 1;
  endif;
end;

-- requests
-- held requests of one VOQ leave merged, in any order over the VOQs
ruleset v: voq_t do
  rule "request into crossing"
    core_phase = CORE_RUN & voq[v].held > 0 & request_fifo_count < FIFO_DEPTH
  ==>
  begin
    request_fifo[request_fifo_count].voq := v;
    request_fifo[request_fifo_count].units := voq[v].held * QUANTUM;
    request_fifo_count := request_fifo_count + 1;
    voq[v].held := 0;
  end;
endruleset;

rule "fabric takes request"
  fab_phase = FAB_RUN
  & request_fifo_count > 0
  & (owed[request_fifo[0].voq] = 0
     | owed[request_fifo[0].voq] + request_fifo[0].units <= OWED_LIMIT)
==>
var next: 0..FIFO_DEPTH;
begin
  owed[request_fifo[0].voq] := owed[request_fifo[0].voq] + request_fifo[0].units;
  next := 1;
  while next < request_fifo_count do
    request_fifo[next - 1] := request_fifo[next];
    next := next + 1;
  end;
  undefine request_fifo[request_fifo_count - 1];
  request_fifo_count := request_fifo_count - 1;
end;

-- grants of one unit in any order; a larger grant is a run of these
ruleset v: voq_t do
  rule "fabric grants"
    fab_phase = FAB_RUN
    & core_phase = CORE_RUN
    & grant_fifo_count < GRANT_FIFO_DEPTH
    & owed[v] > 0
  ==>
  begin
    owed[v] := owed[v] - 1;
    grant_fifo[grant_fifo_count] := v;
    grant_fifo_count := grant_fifo_count + 1;
  end;
endruleset;

-- a grant that has left the crossing is applied even across a fab_clk reset
rule "apply grant"
  core_phase = CORE_RUN & grant_fifo_count > 0
==>
var next: 0..GRANT_FIFO_DEPTH;
begin
  voq[grant_fifo[0]].balance := voq[grant_fifo[0]].balance + 1;
  next := 1;
  while next < grant_fifo_count do
    grant_fifo[next - 1] := grant_fifo[next];
    next := next + 1;
  end;
  undefine grant_fifo[grant_fifo_count - 1];
  grant_fifo_count := grant_fifo_count - 1;
end;

-- core_clk reset alone
rule "core reset"
  core_phase != CORE_RESET & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
end;

rule "core_rst_n rises"
  core_phase = CORE_RESET
==>
begin
  core_phase := CORE_WAKE;
end;

rule "slice leaves reset"
  core_phase = CORE_WAKE
==>
begin
  core_phase := CORE_CLEAR;
end;

rule "clearing done"
  core_phase = CORE_CLEAR
==>
begin
  core_phase := CORE_RUN;
end;

-- fab_clk reset alone, with a fabric that keeps or drops what it owes
ruleset keep: boolean do
  rule "fab reset"
    fab_phase = FAB_RUN & fab_resets_left > 0
  ==>
  begin
    fab_resets_left := fab_resets_left - 1;
    fab_phase := FAB_RESET;
    flush_pending := false;
    request_fifo_count := 0;
    undefine request_fifo;
    clear_grant_fifo();
    for v: voq_t do
      if !keep then
        owed[v] := 0;
      endif;
    endfor;
    mark_unswept();
  end;
endruleset;

-- a request written from the core side during the reset may still be dropped
rule "crossing drops late request"
  fab_phase = FAB_RESET & request_fifo_count > 0
==>
begin
  request_fifo_count := 0;
  undefine request_fifo;
  mark_unswept();
end;

rule "fab_rst_n rises"
  fab_phase = FAB_RESET
==>
begin
  fab_phase := FAB_RUN;
  flush_pending := SWEEP_ENABLED;
end;

rule "req_flush reaches slice"
  flush_pending
==>
begin
  flush_pending := false;
  if core_phase = CORE_RUN | core_phase = CORE_CLEAR then
    for v: voq_t do
      voq[v].held := 0;
      voq[v].sweep_due := true;
    endfor;
    mark_unswept();
  endif;
end;

ruleset v: voq_t do
  rule "sweep visits"
    core_phase = CORE_RUN & voq[v].sweep_due
  ==>
  begin
    voq[v].stale := requested(v) > 0;
    voq[v].excess := voq[v].balance - voq[v].depth;
    if voq[v].count > 0 then
      ask_for_credit(v);
    endif;
    voq[v].sweep_due := false;
    voq[v].unswept := false;
  end;
endruleset;

-- accounting
invariant "excess never overstated"
  core_phase = CORE_RUN ->
  forall v: voq_t do
    sweep_coming(v) | voq[v].excess <= voq[v].balance + requested(v) - voq[v].depth
  endforall;

invariant "excess exact"
  core_phase = CORE_RUN ->
  forall v: voq_t do
    sweep_coming(v) | voq[v].stale
    | voq[v].excess = voq[v].balance + requested(v) - voq[v].depth
  endforall;

invariant "no request lost"
  core_phase = CORE_RUN ->
  forall v: voq_t do
    sweep_coming(v) | voq[v].count = 0 | voq[v].excess >= QUANTUM
  endforall;

invariant "balance at most one cell below zero"
  forall v: voq_t do
    voq[v].balance > -3
  endforall;

invariant "depth matches cells"
  forall v: voq_t do
    voq[v].depth = (voq[v].count > 0 ? cell_units(voq[v].cells[0]) : 0)
                 + (voq[v].count > 1 ? cell_units(voq[v].cells[1]) : 0)
  endforall;

invariant "link credit conserved"
  core_phase = CORE_RUN ->
  link_credit + adapter_used + adapter_unannounced = ADAPTER_WORDS;

liveness "slice drains"
  forall v: voq_t do voq[v].count = 0 endforall
  & header_count = 0;
