-- ===========================================================================
-- mob_bank.m : Cobar-MOB match bank pipeline, cycle by cycle
-- ===========================================================================

-- Sizes

const
  CLUSTERS     : 2;
  BANKS        : 2;
  BYTES        : 2;
  BUNDLES      : 4;
  WINDOW       : 3;
  DEPTH        : 3;
  RESERVE      : 2;
  OPERATIONS   : 3;
  RELEASE      : 4;
  HWM          : 1;
  LOAD_LAST    : 8;

-- Program shapes that one run explores

  LOADS0       : true;
  STORES0      : true;
  LOADS1       : true;
  STORES1      : true;
  BANKS_USED   : 2;
  STORE_LAST   : 5;

-- Rules that the findings and broken runs change

  RETENTION    : true;
  SAME_BUNDLE  : true;
  WAIT_ANY_LOAD : false;
  GIVE_UP      : true;
  SETTLE_GIVE_UP : true;
  FLUSH_WAIT   : true;
  ACK_MASK     : true;
  HELD_COMMIT  : true;
  ACK_AT_E4    : false;
  DRAIN_CANCEL : true;

type
  cluster_t  : 0..CLUSTERS-1;
  bank_t     : 0..BANKS-1;
  byte_t     : 0..BYTES-1;
  value_t    : 0..1;
  bundle_t   : 0..BUNDLES-1;
  span_t     : 0..WINDOW;
  word_t     : 0..DEPTH-1;
  fill_t     : 0..DEPTH;
  stage_t    : 1..LOAD_LAST;
  release_t  : 0..RELEASE;
  key_t      : 0..2*BUNDLES*CLUSTERS-1;
  used_t     : 0..CLUSTERS*DEPTH;
  mask_t     : array [byte_t] of boolean;
  data_t     : array [byte_t] of value_t;
  kind_t     : enum { LOAD, STORE };
  status_t   : enum { NOMATCH, FORWARD, REPLAY, DROPPED };
  drain_t    : enum { UNDRAINED, READING, WRITING, DRAINED };
  issue_t    : enum { WAITING, PRESENTED, ACCEPTED, DONE };

  program_t : record
    kind   : kind_t;
    bank   : bank_t;
    be     : mask_t;
    data   : value_t;
    issue  : issue_t;
    value  : data_t;
  end;

  -- Input register
  request_t : record
    valid  : boolean;
    kind   : kind_t;
    bank   : bank_t;
    be     : mask_t;
    data   : value_t;
    bundle : bundle_t;
    value  : data_t;
    word   : word_t;
    forced : boolean;
  end;

  -- Queue slot, its bank entry and its place in the pipeline
  slot_t : record
    kind       : kind_t;
    bank       : bank_t;
    be         : mask_t;
    data       : value_t;
    bundle     : bundle_t;
    word       : word_t;
    stage      : stage_t;
    status     : status_t;
    value      : data_t;
    pick_owner : cluster_t;
    pick_word  : word_t;
    victim     : bundle_t;
    entry      : boolean;
    committed  : boolean;
    acked      : boolean;
    released   : boolean;
    drain      : drain_t;
    timer      : 0..2;
    wait       : array [cluster_t] of boolean;
    settle     : boolean;
    release    : release_t;
  end;

  response_t : record
    valid     : boolean;
    bundle    : bundle_t;
    committed : boolean;
  end;

  ack_t : record
    valid  : boolean;
    bundle : bundle_t;
    stale  : boolean;
  end;

  write_t : record
    valid  : boolean;
    owner  : cluster_t;
    word   : word_t;
    data   : value_t;
  end;

  queue_t : array [word_t] of slot_t;

var
  -- Core
  program     : array [bundle_t] of array [cluster_t] of program_t;
  seq_next    : bundle_t;
  seq_issued  : span_t;
  seq_flush   : boolean;
  seq_flushed : bundle_t;
  held        : 0..OPERATIONS;
  arch        : array [bank_t] of data_t;

  -- Port registers
  commit_reg  : boolean;
  commit_at   : bundle_t;
  flush_reg   : boolean;
  flush_at    : bundle_t;
  flush_done  : boolean;
  ack         : array [cluster_t] of ack_t;
  report_on   : boolean;
  report_at   : bundle_t;
  oldest      : bundle_t;
  input       : array [cluster_t] of request_t;
  output      : array [cluster_t] of response_t;

  -- Queues, entries and macros
  queue       : array [cluster_t] of queue_t;
  fill        : array [cluster_t] of fill_t;
  macro       : array [cluster_t] of array [word_t] of value_t;
  block_next  : bundle_t;
  replay_flag : array [bundle_t] of boolean;

  -- Choices open to the next clock, kept to make the guard cheap
  may_present : array [cluster_t] of boolean;
  bank_clash  : boolean;
  port_clash  : boolean;
  forward_e8  : boolean;

  -- Drain
  drain_write : array [bank_t] of write_t;
  cache       : array [bank_t] of data_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function age(bundle: bundle_t; base: bundle_t): bundle_t;
begin
  return (bundle + BUNDLES - base) % BUNDLES;
end;

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return exists i: byte_t do a[i] & b[i] endexists;
end;

function covers(store: mask_t; load: mask_t): boolean;
begin
  return forall i: byte_t do load[i] -> store[i] endforall;
end;

function key(e: slot_t; owner: cluster_t; base: bundle_t): key_t;
begin
  if e.committed then
    return age(e.bundle, base) * CLUSTERS + owner;
  else
    return BUNDLES * CLUSTERS + age(e.bundle, base) * CLUSTERS + owner;
  endif;
end;

function store_older(store: slot_t; store_cluster: cluster_t;
                     load_bundle: bundle_t; load_cluster: cluster_t;
                     base: bundle_t): boolean;
begin
  if store.committed then
    return true;
  elsif age(store.bundle, base) < age(load_bundle, base) then
    return true;
  elsif !SAME_BUNDLE & store.bundle = load_bundle & store_cluster < load_cluster then
    return true;
  else
    return false;
  endif;
end;

function used(q: array [cluster_t] of queue_t; f: array [cluster_t] of fill_t;
              b: bank_t): used_t;
var count: used_t;
begin
  count := 0;
  for c: cluster_t do
    for i: word_t do
      if i < f[c] then
        if q[c][i].entry & q[c][i].bank = b then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

-- Four entries kept for the oldest uncommitted bundle, scaled to one per cluster
function may_enter(q: array [cluster_t] of queue_t; f: array [cluster_t] of fill_t;
                   b: bank_t; bundle: bundle_t): boolean;
var free: 0..DEPTH;
begin
  free := DEPTH - used(q, f, b);
  return free > RESERVE | (free > 0 & bundle = block_next);
end;

-- Oldest held bundle P: next bundle to commit or a queue's oldest occupied slot
function held_origin(): bundle_t;
var back: bundle_t;
begin
  back := 0;
  for c: cluster_t do
    if fill[c] > 0 then
      if queue[c][0].committed | queue[c][0].released then
        if age(block_next, queue[c][0].bundle) > back then
          back := age(block_next, queue[c][0].bundle);
        endif;
      endif;
    endif;
  endfor;
  return (block_next + BUNDLES - back) % BUNDLES;
end;

-- The flushed age is clamped to the next bundle to commit
function flushed(bundle: bundle_t; committed: boolean; at: bundle_t): boolean;
var limit: bundle_t;
begin
  limit := age(at, oldest);
  if age(block_next, oldest) > limit then
    limit := age(block_next, oldest);
  endif;
  return !committed & age(bundle, oldest) >= limit;
end;

-- At most one store held or outstanding carries the value 1
function marked_store(): boolean;
begin
  return (exists b: bundle_t do exists c: cluster_t do
            !isundefined(program[b][c].kind) & program[b][c].kind = STORE
            & program[b][c].data = 1
          endexists endexists)
       | (exists c: cluster_t do exists i: word_t do
            i < fill[c] & queue[c][i].kind = STORE & queue[c][i].data = 1
            & !queue[c][i].released
          endexists endexists);
end;

function live_one(): boolean;
begin
  return marked_store()
       | (exists b: bundle_t do exists c: cluster_t do exists i: byte_t do
            !isundefined(program[b][c].value[i]) & program[b][c].value[i] = 1
          endexists endexists endexists)
       | (exists c: cluster_t do exists i: byte_t do
            input[c].valid & input[c].kind = LOAD
            & !isundefined(input[c].value[i]) & input[c].value[i] = 1
          endexists endexists)
       | (exists c: cluster_t do exists j: word_t do exists i: byte_t do
            j < fill[c] & queue[c][j].kind = LOAD
            & !isundefined(queue[c][j].value[i]) & queue[c][j].value[i] = 1
          endexists endexists endexists)
       | (exists b: bank_t do drain_write[b].valid & drain_write[b].data = 1 endexists);
end;

-- Rename to 0 a byte holding 1 in both memories once no operation can see
-- the 1. Loads compare against both memories alike, so this is invisible.
procedure normalize();
begin
  if !live_one() then
    for b: bank_t do
      for i: byte_t do
        if arch[b][i] = 1 & cache[b][i] = 1 then
          arch[b][i] := 0;
          cache[b][i] := 0;
        endif;
      endfor;
    endfor;
  endif;
end;

-- Bundle numbers are kept relative to the sequencer's next bundle to commit.
-- Every comparison is modulo BUNDLES, so this hides no wrap case.
function down(b: bundle_t): bundle_t;
begin
  return (b + BUNDLES - 1) % BUNDLES;
end;

procedure renumber();
var old_program: array [bundle_t] of array [cluster_t] of program_t;
var old_flag: array [bundle_t] of boolean;
begin
  old_program := program;
  old_flag := replay_flag;
  for b: bundle_t do
    program[b] := old_program[(b + 1) % BUNDLES];
    replay_flag[b] := old_flag[(b + 1) % BUNDLES];
  endfor;
  for c: cluster_t do
    for i: word_t do
      if i < fill[c] then
        queue[c][i].bundle := down(queue[c][i].bundle);
        if !isundefined(queue[c][i].victim) then
          queue[c][i].victim := down(queue[c][i].victim);
        endif;
      endif;
    endfor;
    if input[c].valid then
      input[c].bundle := down(input[c].bundle);
    endif;
    if output[c].valid & !isundefined(output[c].bundle) then
      output[c].bundle := down(output[c].bundle);
    endif;
    if ack[c].valid then
      ack[c].bundle := down(ack[c].bundle);
    endif;
  endfor;
  if commit_reg then commit_at := down(commit_at); endif;
  if flush_reg then flush_at := down(flush_at); endif;
  if seq_flush then seq_flushed := down(seq_flushed); endif;
  if report_on then report_at := down(report_at); endif;
  oldest := down(oldest);
  block_next := down(block_next);
  seq_next := down(seq_next);
end;

-- Queue words are kept relative to the oldest occupied slot of their ring.
-- No behaviour depends on which word a slot has, only on whether it is reused.
procedure renumber_words(c: cluster_t);
var shift: word_t;
var old_macro: array [word_t] of value_t;
begin
  if fill[c] > 0 then
    shift := queue[c][0].word;
  elsif input[c].valid then
    shift := input[c].word;
  else
    shift := 0;
  endif;
  if shift != 0 then
    old_macro := macro[c];
    for w: word_t do
      if isundefined(old_macro[(w + shift) % DEPTH]) then
        undefine macro[c][w];
      else
        macro[c][w] := old_macro[(w + shift) % DEPTH];
      endif;
    endfor;
    for i: word_t do
      if i < fill[c] then
        queue[c][i].word := (queue[c][i].word + DEPTH - shift) % DEPTH;
      endif;
    endfor;
    if input[c].valid then
      input[c].word := (input[c].word + DEPTH - shift) % DEPTH;
    endif;
    for s: cluster_t do
      for i: word_t do
        if i < fill[s] then
          if !isundefined(queue[s][i].pick_owner) then
            if queue[s][i].pick_owner = c then
              queue[s][i].pick_word := (queue[s][i].pick_word + DEPTH - shift) % DEPTH;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    for b: bank_t do
      if drain_write[b].valid then
        if drain_write[b].owner = c then
          drain_write[b].word := (drain_write[b].word + DEPTH - shift) % DEPTH;
        endif;
      endif;
    endfor;
  endif;
end;

procedure drop_slots(c: cluster_t; gone: array [word_t] of boolean);
var copy: queue_t;
var j: fill_t;
begin
  copy := queue[c];
  j := 0;
  for i: word_t do
    if i < fill[c] & !gone[i] then
      queue[c][j] := copy[i];
      j := j + 1;
    endif;
  endfor;
  for i: word_t do
    if i >= j then
      undefine queue[c][i];
    endif;
  endfor;
  fill[c] := j;
end;

function next_request(c: cluster_t): span_t;
var bundle: bundle_t;
begin
  for k: 0..WINDOW-1 do
    if k < seq_issued then
      bundle := (seq_next + k) % BUNDLES;
      if !isundefined(program[bundle][c].kind) then
        if program[bundle][c].issue = WAITING | program[bundle][c].issue = PRESENTED then
          return k;
        endif;
      endif;
    endif;
  endfor;
  return WINDOW;
end;

function can_present(c: cluster_t): boolean;
var k: span_t;
begin
  k := next_request(c);
  if k = WINDOW then
    return false;
  elsif program[(seq_next + k) % BUNDLES][c].issue = PRESENTED then
    return false;
  elsif seq_flush & k >= age(seq_flushed, seq_next) then
    return false;
  else
    return true;
  endif;
end;

function presenting(c: cluster_t): boolean;
var k: span_t;
begin
  k := next_request(c);
  return k < WINDOW & program[(seq_next + k) % BUNDLES][c].issue = PRESENTED;
end;

function bundle_done(bundle: bundle_t): boolean;
begin
  return forall c: cluster_t do
    isundefined(program[bundle][c].kind) | program[bundle][c].issue = DONE
  endforall;
end;

function forward_at_e8(): boolean;
begin
  return exists c: cluster_t do exists i: word_t do
    i < fill[c] & queue[c][i].kind = LOAD & queue[c][i].stage = LOAD_LAST - 1
    & queue[c][i].status = FORWARD
  endexists endexists;
end;

-- Round-robin arbiters are modelled as a free choice wherever two
-- requests meet, which covers every order a round-robin pointer can give
function bank_conflict(): boolean;
begin
  return input[0].valid & input[1].valid & input[0].bank = input[1].bank;
end;

function port_conflict(): boolean;
begin
  return exists o: cluster_t do
    (exists c: cluster_t do exists i: word_t do
       i < fill[c] & queue[c][i].kind = LOAD & queue[c][i].stage = 4
       & queue[c][i].status = FORWARD & queue[c][i].pick_owner = o
       & queue[c][i].bank = 0
     endexists endexists)
    & (exists c: cluster_t do exists i: word_t do
       i < fill[c] & queue[c][i].kind = LOAD & queue[c][i].stage = 4
       & queue[c][i].status = FORWARD & queue[c][i].pick_owner = o
       & queue[c][i].bank = 1
     endexists endexists)
  endexists;
end;

procedure refresh();
begin
  for c: cluster_t do
    may_present[c] := can_present(c);
  endfor;
  bank_clash := bank_conflict();
  port_clash := port_conflict();
  forward_e8 := forward_at_e8();
end;

-- Operation is done for its acknowledgement
function done(e: slot_t): boolean;
begin
  if e.kind = STORE then
    return e.stage >= STORE_LAST;
  elsif e.stage < 2 then
    return false;
  elsif e.status = REPLAY | e.status = DROPPED then
    return false;
  elsif ACK_AT_E4 then
    return e.stage >= 4;
  else
    return e.stage = LOAD_LAST;
  endif;
end;

-- ===========================================================================
-- Core: issue
-- ===========================================================================

procedure define(bundle: bundle_t; c: cluster_t; code: 1..6; bank: bank_t);
begin
  if code <= 2 then
    program[bundle][c].kind := LOAD;
  else
    program[bundle][c].kind := STORE;
    program[bundle][c].data := code >= 5 ? 1 : 0;
  endif;
  program[bundle][c].bank := bank;
  program[bundle][c].be[0] := true;
  program[bundle][c].be[1] := code % 2 = 0;
  program[bundle][c].issue := WAITING;
end;

-- Operation code: 0 none, 1 and 2 load, 3 and 4 store of value 0, 5 and 6
-- store of value 1; odd codes enable byte 0 alone, even codes both bytes
ruleset code0: 0..6; bank0: bank_t; code1: 0..6; bank1: bank_t do
rule "issue bundle"
  !seq_flush & seq_issued < WINDOW
  & (code0 > 0 | code1 > 0)
  & !(code0 >= 5 & code1 >= 5)
  & (code0 = 0 -> bank0 = 0) & (code1 = 0 -> bank1 = 0)
  & bank0 < BANKS_USED & bank1 < BANKS_USED
  & (code0 > 0 -> (code0 <= 2 -> LOADS0) & (code0 > 2 -> STORES0))
  & (code1 > 0 -> (code1 <= 2 -> LOADS1) & (code1 > 2 -> STORES1))
  & held + (code0 > 0 ? 1 : 0) + (code1 > 0 ? 1 : 0) <= OPERATIONS
  & ((code0 >= 5 | code1 >= 5) -> !marked_store())
  & age((seq_next + seq_issued) % BUNDLES, oldest) < WINDOW
==>
var bundle: bundle_t;
begin
  bundle := (seq_next + seq_issued) % BUNDLES;
  undefine program[bundle];
  if code0 > 0 then
    define(bundle, 0, code0, bank0);
  endif;
  if code1 > 0 then
    define(bundle, 1, code1, bank1);
  endif;
  cover "bundle number wraps past the oldest held bundle" bundle < oldest;
  held := held + (code0 > 0 ? 1 : 0) + (code1 > 0 ? 1 : 0);
  seq_issued := seq_issued + 1;
  refresh();
end;
endruleset;

-- ===========================================================================
-- One clock cycle: the core during the cycle, then the block at its edge
-- ===========================================================================

ruleset ready0: boolean; ready1: boolean;
        take0: boolean; take1: boolean; flush_now: boolean; parity: boolean;
        swap_bank: boolean; swap_port: boolean do
rule "clock"
  (!ready0 -> drain_write[0].valid) & (!ready1 -> drain_write[1].valid)
  & (!take0 -> output[0].valid) & (!take1 -> output[1].valid)
  & (flush_now -> (report_on & (!seq_flush | flush_done)))
  & (parity -> forward_e8) & (swap_bank -> bank_clash) & (swap_port -> port_clash)
==>
var present  : array [cluster_t] of boolean;
var ready    : array [bank_t] of boolean;
var take     : array [cluster_t] of boolean;
var k        : span_t;
var bundle   : bundle_t;
var commit   : boolean;
var flush_in : boolean;
var flush_in_at : bundle_t;
var pre      : array [cluster_t] of queue_t;
var pre_fill : array [cluster_t] of fill_t;
var pre_input: array [cluster_t] of request_t;
var pre_output : array [cluster_t] of response_t;
var pre_flag : array [bundle_t] of boolean;
var pre_macro: array [cluster_t] of array [word_t] of value_t;
var pre_write: array [bank_t] of write_t;
var issued   : array [cluster_t] of boolean;
var annulled : array [cluster_t] of boolean;
var base     : bundle_t;
var found    : boolean;
var best_c   : cluster_t;
var best_i   : word_t;
var victim   : bundle_t;
var busy     : boolean;
var status   : status_t;
var drain_c  : array [bank_t] of cluster_t;
var drain_i  : array [bank_t] of word_t;
var drain_go : array [bank_t] of boolean;
var want     : array [bank_t] of boolean;
var undrained: 0..DEPTH;
var winner   : bank_t;
var forwards : 0..BANKS;
var gone     : array [word_t] of boolean;
var w        : word_t;
var n        : fill_t;
var first    : boolean;
var turn     : cluster_t;
var discarding : boolean;
var gave_up  : array [cluster_t] of boolean;
var shake    : array [bank_t] of boolean;
var shake_i  : array [bank_t] of word_t;
var pre_cache: array [bank_t] of data_t;
var next_oldest : bundle_t;
var committed_at : bundle_t;
var flushed_from : span_t;
begin
  turn := swap_bank ? 1 : 0;
  present[0] := may_present[0] | presenting(0);
  present[1] := may_present[1] | presenting(1);
  ready[0] := ready0;
  ready[1] := ready1;
  take[0] := take0;
  take[1] := take1;

  -- -------------------------------------------------------------------------
  -- Core during the cycle
  -- -------------------------------------------------------------------------

  -- flush done ends the flush window
  if flush_done then
    if !seq_flush then
      error "flush done with no flush outstanding";
    endif;
    seq_flush := false;
    undefine seq_flushed;
  endif;

  -- acknowledgements, discarded beyond the surviving operations during a flush
  for c: cluster_t do
    if ack[c].valid then
      k := WINDOW;
      for j: 0..WINDOW-1 do
        if k = WINDOW & j < seq_issued then
          bundle := (seq_next + j) % BUNDLES;
          if !isundefined(program[bundle][c].kind) then
            if program[bundle][c].issue = ACCEPTED then
              k := j;
            endif;
          endif;
        endif;
      endfor;
      if k < WINDOW then
        bundle := (seq_next + k) % BUNDLES;
        if bundle != ack[c].bundle | ack[c].stale then
          error "acknowledgement counted for the wrong operation";
        endif;
        program[bundle][c].issue := DONE;
      elsif seq_flush then
        cover "acknowledgement of a flushed operation discarded" true;
      else
        error "acknowledgement with no operation outstanding";
      endif;
    endif;
  endfor;

  -- responses taken by the clusters
  for c: cluster_t do
    if output[c].valid & take[c] & !output[c].committed
       & !(commit_reg & output[c].bundle = commit_at) then
      bundle := output[c].bundle;
      if age(bundle, seq_next) >= seq_issued then
        error "response for a load that is not outstanding";
      elsif isundefined(program[bundle][c].kind) then
        error "response for a load that is not outstanding";
      elsif program[bundle][c].kind != LOAD then
        error "response for a load that is not outstanding";
      elsif program[bundle][c].issue = WAITING | program[bundle][c].issue = PRESENTED then
        error "response of a flushed load after the flush cycle";
      endif;
    endif;
  endfor;

  -- commit of the oldest bundle once every operation is acknowledged
  commit := false;
  undefine committed_at;
  if seq_issued > 0 & bundle_done(seq_next)
     & !(report_on & report_at = seq_next) then
    commit := true;
    bundle := seq_next;
    committed_at := bundle;
    for c: cluster_t do
      if !isundefined(program[bundle][c].kind) then
        if program[bundle][c].kind = LOAD then
          for i: byte_t do
            if program[bundle][c].be[i] then
              if isundefined(program[bundle][c].value[i]) then
                error "load commits without a forward or no-match response";
              elsif program[bundle][c].value[i] != arch[program[bundle][c].bank][i] then
                error "committed load differs from sequential execution";
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    for c: cluster_t do
      if !isundefined(program[bundle][c].kind) then
        if program[bundle][c].kind = LOAD then
          held := held - 1;
        else
          for i: byte_t do
            if program[bundle][c].be[i] then
              arch[program[bundle][c].bank][i] := program[bundle][c].data;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    undefine program[bundle];
    seq_next := (seq_next + 1) % BUNDLES;
    seq_issued := seq_issued - 1;
  endif;

  -- flush of the reported bundle
  flush_in := flush_now;
  undefine flush_in_at;
  flushed_from := WINDOW;
  if flush_now then
    flush_in_at := report_at;
    flushed_from := age(report_at, seq_next);
    if flushed_from >= seq_issued then
      error "replay report of a bundle that is not outstanding";
    endif;
    cover "commit and flush in one cycle" commit;
    seq_flush := true;
    seq_flushed := report_at;
  endif;

  -- requests presented in this cycle
  for c: cluster_t do
    if present[c] & next_request(c) < WINDOW then
      bundle := (seq_next + next_request(c)) % BUNDLES;
      if !(seq_flush & age(bundle, seq_next) >= age(seq_flushed, seq_next)) then
        program[bundle][c].issue := PRESENTED;
      endif;
    endif;
    present[c] := presenting(c);
  endfor;

  -- -------------------------------------------------------------------------
  -- Block at the edge, everything computed from the state before the edge
  -- -------------------------------------------------------------------------

  pre := queue;
  pre_fill := fill;
  pre_cache := cache;
  next_oldest := held_origin();
  pre_input := input;
  pre_output := output;
  pre_flag := replay_flag;
  pre_macro := macro;
  pre_write := drain_write;
  base := oldest;
  for c: cluster_t do
    issued[c] := false;
    annulled[c] := false;
  endfor;

  -- output register: taken, or withdrawn by the flush of this cycle
  for c: cluster_t do
    if output[c].valid & take[c] then
      undefine output[c];
      output[c].valid := false;
    elsif output[c].valid & flush_in & !(HELD_COMMIT & output[c].committed) then
      if !output[c].committed then
        if flushed(output[c].bundle, false, flush_in_at) then
          cover "flush withdraws a held response" true;
          undefine output[c];
          output[c].valid := false;
        endif;
      elsif flushed(output[c].bundle, false, flush_in_at) then
        error "flush withdraws the response of a committed load";
      endif;
    endif;
  endfor;

  -- drain pick, one read a cycle per bank; no pick in a cycle in
  -- which a returning read is discarded
  for b: bank_t do
    drain_go[b] := false;
    discarding := pre_write[b].valid & !ready[b]
      & exists c: cluster_t do exists i: word_t do
          i < pre_fill[c] & pre[c][i].drain = READING & pre[c][i].bank = b
          & pre[c][i].timer = 1
        endexists endexists;
    want[b] := false;
    drain_c[b] := 0;
    drain_i[b] := 0;
    if !(DRAIN_CANCEL & discarding) then
      found := false;
      for c: cluster_t do
        for i: word_t do
          if i < pre_fill[c] then
            if pre[c][i].kind = STORE & pre[c][i].bank = b & pre[c][i].committed
               & pre[c][i].drain = UNDRAINED then
              if !found | key(pre[c][i], c, base) < key(pre[drain_c[b]][drain_i[b]], drain_c[b], base) then
                found := true;
                drain_c[b] := c;
                drain_i[b] := i;
              endif;
            endif;
          endif;
        endfor;
      endfor;
      want[b] := found;
    endif;
  endfor;

  -- pipeline stages of the slots
  for c: cluster_t do
    for i: word_t do
      if i < pre_fill[c] then
        alias e: queue[c][i] do

        -- e2 compare and pick against the entries before the edge
        if pre[c][i].stage = 1 then
          if e.kind = LOAD then
            if !e.entry then
              cover "load finds no free entry" true;
              e.status := REPLAY;
            else
              found := false;
              best_c := 0;
              best_i := 0;
              for s: cluster_t do
                for j: word_t do
                  if j < pre_fill[s] then
                    if pre[s][j].kind = STORE & pre[s][j].entry
                       & pre[s][j].bank = e.bank & overlap(pre[s][j].be, e.be)
                       & store_older(pre[s][j], s, e.bundle, c, base) then
                      if !found | key(pre[s][j], s, base) > key(pre[best_c][best_i], best_c, base) then
                        found := true;
                        best_c := s;
                        best_i := j;
                      endif;
                    endif;
                  endif;
                endfor;
              endfor;
              if !found then
                e.status := NOMATCH;
              elsif covers(pre[best_c][best_i].be, e.be) then
                cover "load picks a drained store" pre[best_c][best_i].drain = DRAINED;
                cover "load picks a store whose entry is freed at this edge"
                  pre[best_c][best_i].drain = DRAINED
                  & (forall s: cluster_t do !pre[best_c][best_i].wait[s] endforall);
                e.status := FORWARD;
                e.pick_owner := best_c;
                e.pick_word := pre[best_c][best_i].word;
              else
                cover "partial overlap replays" true;
                e.status := REPLAY;
              endif;
            endif;
          else
            found := false;
            victim := 0;
            for s: cluster_t do
              for j: word_t do
                if j < pre_fill[s] then
                  if pre[s][j].kind = LOAD & pre[s][j].entry & !pre[s][j].released
                     & pre[s][j].bank = e.bank & overlap(pre[s][j].be, e.be) then
                    if store_older(e, c, pre[s][j].bundle, s, base) then
                      if !found | age(pre[s][j].bundle, base) < age(victim, base) then
                        found := true;
                        victim := pre[s][j].bundle;
                      endif;
                    elsif pre[s][j].bundle = e.bundle then
                      cover "store meets a load of its own bundle" true;
                    endif;
                  endif;
                endif;
              endfor;
            endfor;
            if found then
              e.victim := victim;
            endif;
          endif;
        endif;

        -- e4 violation recorded
        if pre[c][i].stage = 3 & e.kind = STORE then
          if !isundefined(e.victim) then
            cover "store finds a younger load" true;
            replay_flag[e.victim] := true;
            undefine e.victim;
          endif;
        endif;

        -- e6 forward read of the owner's macro word
        if pre[c][i].stage = 5 & e.kind = LOAD & e.status = FORWARD then
          if isundefined(pre_macro[e.pick_owner][e.pick_word]) then
            error "forward read of a released queue slot";
          endif;
          for b: byte_t do
            if e.be[b] then
              e.value[b] := pre_macro[e.pick_owner][e.pick_word];
            endif;
          endfor;
          undefine e.pick_owner;
          undefine e.pick_word;
        endif;

        -- e8 response
        if pre[c][i].stage = LOAD_LAST - 1 & e.kind = LOAD then
          status := e.status;
          if parity & status = FORWARD then
            cover "parity error on a forward read" true;
            status := REPLAY;
          endif;
          busy := pre_output[c].valid & !take[c];
          if flush_in & flushed(e.bundle, false, flush_in_at) then
            e.status := DROPPED;
          elsif busy then
            cover "response dropped at a busy output register" true;
            e.status := DROPPED;
            replay_flag[e.bundle] := true;
          else
            e.status := status;
            output[c].valid := true;
            output[c].bundle := e.bundle;
            output[c].committed := false;
            if status = REPLAY then
              replay_flag[e.bundle] := true;
            elsif !(seq_flush & age(e.bundle, seq_next) >= age(seq_flushed, seq_next)) then
              program[e.bundle][c].value := e.value;
            endif;
          endif;
        endif;

        if (e.kind = LOAD & pre[c][i].stage < LOAD_LAST)
           | (e.kind = STORE & pre[c][i].stage < STORE_LAST) then
          e.stage := pre[c][i].stage + 1;
        endif;

        endalias;
      endif;
    endfor;
  endfor;

  -- e5 read port of each owner: forward reads by bank turn, the drain when
  -- the owner's undrained committed stores pass the high-water mark
  for o: cluster_t do
    undrained := 0;
    for i: word_t do
      if i < pre_fill[o] then
        if pre[o][i].kind = STORE & pre[o][i].committed & pre[o][i].drain != DRAINED then
          undrained := undrained + 1;
        endif;
      endif;
    endfor;
    forwards := 0;
    for c: cluster_t do
      for i: word_t do
        if i < pre_fill[c] then
          if pre[c][i].stage = 4 & pre[c][i].kind = LOAD & pre[c][i].status = FORWARD
             & pre[c][i].pick_owner = o then
            forwards := forwards + 1;
          endif;
        endif;
      endfor;
    endfor;
    if forwards > 0 & !(undrained > HWM & exists b: bank_t do want[b] & drain_c[b] = o endexists) then
      cover "drain read waits for a forward read"
        exists b: bank_t do want[b] & drain_c[b] = o endexists;
      -- forward reads take the port, round robin by bank
      winner := swap_port ? 1 : 0;
      if !(exists c: cluster_t do exists i: word_t do
             i < pre_fill[c] & pre[c][i].stage = 4 & pre[c][i].kind = LOAD
             & pre[c][i].status = FORWARD & pre[c][i].pick_owner = o & pre[c][i].bank = winner
           endexists endexists) then
        winner := (winner + 1) % BANKS;
      endif;
      for c: cluster_t do
        for i: word_t do
          if i < pre_fill[c] then
            if pre[c][i].stage = 4 & pre[c][i].kind = LOAD & pre[c][i].status = FORWARD
               & pre[c][i].pick_owner = o & pre[c][i].bank != winner then
              cover "forward read loses the read port to another bank" true;
              queue[c][i].status := REPLAY;
              undefine queue[c][i].pick_owner;
              undefine queue[c][i].pick_word;
            endif;
          endif;
        endfor;
      endfor;
    else
      -- the drain reads, lowest bank first; forward reads reply replay
      first := true;
      for b: bank_t do
        if want[b] & drain_c[b] = o & first then
          drain_go[b] := true;
          first := false;
        endif;
      endfor;
      for c: cluster_t do
        for i: word_t do
          if i < pre_fill[c] then
            if pre[c][i].stage = 4 & pre[c][i].kind = LOAD & pre[c][i].status = FORWARD
               & pre[c][i].pick_owner = o then
              cover "forward read loses the read port to the drain" true;
              queue[c][i].status := REPLAY;
              undefine queue[c][i].pick_owner;
              undefine queue[c][i].pick_word;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  -- drain: cache handshake
  for b: bank_t do
    shake[b] := false;
    shake_i[b] := 0;
    if pre_write[b].valid & ready[b] then
      for j: word_t do
        if j < pre_fill[pre_write[b].owner] then
          if pre[pre_write[b].owner][j].word = pre_write[b].word then
            shake[b] := true;
            shake_i[b] := j;
          endif;
        endif;
      endfor;
      if !shake[b] then
        error "drain write register names no queue slot";
      endif;
      for i: byte_t do
        if pre[pre_write[b].owner][shake_i[b]].be[i] then
          cache[b][i] := pre_write[b].data;
        endif;
      endfor;
      alias e: queue[pre_write[b].owner][shake_i[b]] do
      e.drain := DRAINED;
      cover "drain handshake while a flush is applied" flush_reg;
      if RETENTION then
        e.settle := true;
      else
        e.entry := false;
        e.release := RELEASE;
      endif;
      endalias;
      undefine drain_write[b];
      drain_write[b].valid := false;
    endif;
  endfor;

  -- drain read return into the write register
  for c: cluster_t do
    for i: word_t do
      if i < pre_fill[c] then
        if pre[c][i].drain = READING then
          if pre[c][i].timer = 2 then
            queue[c][i].timer := 1;
          elsif pre_write[pre[c][i].bank].valid & !ready[pre[c][i].bank] then
            -- the write register is still busy, so this read and every later
            -- read of the bank are discarded and picked again
            cover "drain read discarded at a busy write register" true;
            for s: cluster_t do
              for j: word_t do
                if j < pre_fill[s] then
                  if pre[s][j].drain = READING & pre[s][j].bank = pre[c][i].bank then
                    queue[s][j].drain := UNDRAINED;
                    undefine queue[s][j].timer;
                  endif;
                endif;
              endfor;
            endfor;
          else
            drain_write[pre[c][i].bank].valid := true;
            drain_write[pre[c][i].bank].owner := c;
            drain_write[pre[c][i].bank].word := pre[c][i].word;
            drain_write[pre[c][i].bank].data := pre_macro[c][pre[c][i].word];
            undefine queue[c][i].timer;
            queue[c][i].drain := WRITING;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- drain read issue
  for b: bank_t do
    if drain_go[b] then
      queue[drain_c[b]][drain_i[b]].drain := READING;
      queue[drain_c[b]][drain_i[b]].timer := 2;
    endif;
  endfor;

  -- e1: bank arbitration and entry
  for b: bank_t do
    found := false;
    best_c := 0;
    for t: 0..CLUSTERS-1 do
      if !found then
        if pre_input[(turn + t) % CLUSTERS].valid then
          alias r: pre_input[(turn + t) % CLUSTERS] do
          if r.bank = b & pre_fill[(turn + t) % CLUSTERS] + 1 < DEPTH & !flush_reg
             & (r.kind = LOAD | may_enter(pre, pre_fill, b, r.bundle)) then
            found := true;
            best_c := (turn + t) % CLUSTERS;
          endif;
          endalias;
        endif;
      endif;
    endfor;
    cover "store waits in its input register for an entry"
      exists c: cluster_t do
        pre_input[c].valid & pre_input[c].bank = b & pre_input[c].kind = STORE
        & !may_enter(pre, pre_fill, b, pre_input[c].bundle)
      endexists;
    if found then
      cover "two requests for one bank in one cycle"
        forall s: cluster_t do pre_input[s].valid & pre_input[s].bank = b endforall;
      issued[best_c] := true;
      n := fill[best_c];
      alias r: pre_input[best_c] do
      w := r.word;
      undefine queue[best_c][n];
      queue[best_c][n].kind := r.kind;
      queue[best_c][n].bank := b;
      queue[best_c][n].be := r.be;
      queue[best_c][n].bundle := r.bundle;
      queue[best_c][n].word := w;
      queue[best_c][n].stage := 1;
      queue[best_c][n].committed := false;
      queue[best_c][n].acked := false;
      queue[best_c][n].released := false;
      queue[best_c][n].settle := false;
      queue[best_c][n].release := 0;
      queue[best_c][n].drain := UNDRAINED;
      for s: cluster_t do
        queue[best_c][n].wait[s] := false;
      endfor;
      if r.kind = STORE then
        queue[best_c][n].entry := true;
        queue[best_c][n].data := r.data;
      elsif r.forced then
        cover "load that gave up its hold enters without an entry" true;
        queue[best_c][n].entry := false;
        queue[best_c][n].value := r.value;
      else
        queue[best_c][n].entry := may_enter(pre, pre_fill, b, r.bundle);
        queue[best_c][n].value := r.value;
      endif;
      endalias;
      fill[best_c] := n + 1;
      undefine input[best_c];
      input[best_c].valid := false;
    endif;
  endfor;

  -- e0: request handshake, queue slot and macro write; a load reads the
  -- cache as it was before the edge
  for c: cluster_t do
    if present[c]
       & ((!pre_input[c].valid & pre_fill[c] < DEPTH) | issued[c]) then
      bundle := (seq_next + next_request(c)) % BUNDLES;
      if fill[c] = 0 then
        w := 0;
      else
        w := (queue[c][fill[c]-1].word + 1) % DEPTH;
      endif;
      alias r: input[c] do
      r.valid := true;
      r.word := w;
      r.forced := false;
      r.kind := program[bundle][c].kind;
      r.bank := program[bundle][c].bank;
      r.be := program[bundle][c].be;
      r.bundle := bundle;
      if r.kind = STORE then
        r.data := program[bundle][c].data;
        for s: cluster_t do
          for j: word_t do
            if j < pre_fill[s] then
              if pre[s][j].kind = LOAD & pre[s][j].stage >= 2 & pre[s][j].stage <= 5
                 & pre[s][j].status = FORWARD
                 & pre[s][j].pick_owner = c & pre[s][j].pick_word = w then
                error "queue slot reused while a load that picked it reads";
              endif;
            endif;
          endfor;
        endfor;
        macro[c][w] := r.data;
      else
        for i: byte_t do
          if r.be[i] then
            r.value[i] := pre_cache[r.bank][i];
          endif;
        endfor;
      endif;
      endalias;
      program[bundle][c].issue := ACCEPTED;
    endif;
  endfor;

  -- flush applied at this edge removes the input register
  for c: cluster_t do
    if flush_reg & pre_input[c].valid & !issued[c] then
      annulled[c] := flushed(pre_input[c].bundle, false, flush_at);
    endif;
  endfor;

  -- a load that waits in its input register for a queue slot gives up its
  -- hold on drained stores and is answered replay
  for c: cluster_t do
    gave_up[c] := GIVE_UP & pre_input[c].valid & pre_input[c].kind = LOAD
      & !issued[c] & !annulled[c] & pre_fill[c] + 1 >= DEPTH;
    if gave_up[c]
       & exists s: cluster_t do exists i: word_t do
           i < pre_fill[s] & pre[s][i].kind = STORE & pre[s][i].drain = DRAINED
           & pre[s][i].entry
           & ((!pre[s][i].settle & pre[s][i].wait[c])
              | (SETTLE_GIVE_UP & pre[s][i].settle & pre[s][i].bank = pre_input[c].bank
                 & (WAIT_ANY_LOAD | overlap(pre[s][i].be, pre_input[c].be))))
         endexists endexists then
      cover "load gives up its hold on a drained store" true;
      input[c].forced := true;
    endif;
  endfor;

  -- retention: in the settle cycle after the handshake the drained store
  -- takes a wait bit for each input register load to its line with a common
  -- byte, and it is freed once they have all issued
  for c: cluster_t do
    for i: word_t do
      if i < pre_fill[c] then
        if pre[c][i].kind = STORE & pre[c][i].drain = DRAINED & pre[c][i].entry then
          alias e: queue[c][i] do
          if pre[c][i].settle then
            e.settle := false;
            found := false;
            for s: cluster_t do
              e.wait[s] := false;
              if pre_input[s].valid & pre_input[s].kind = LOAD & pre_input[s].bank = e.bank
                 & (WAIT_ANY_LOAD | overlap(pre_input[s].be, e.be)) then
                found := true;
                e.wait[s] := !issued[s] & !(FLUSH_WAIT & annulled[s]) & !gave_up[s];
              endif;
            endfor;
            cover "drained store retained for a waiting load" found;
            if !found then
              e.entry := false;
              e.release := RELEASE;
            endif;
          elsif forall s: cluster_t do !pre[c][i].wait[s] endforall then
            e.entry := false;
            e.release := RELEASE;
          else
            for s: cluster_t do
              if issued[s] | (FLUSH_WAIT & annulled[s]) | gave_up[s] then
                e.wait[s] := false;
              endif;
            endfor;
          endif;
          endalias;
        endif;
      endif;
    endfor;
  endfor;

  -- slot release
  for c: cluster_t do
    for i: word_t do
      if i < pre_fill[c] then
        if pre[c][i].release > 0 then
          queue[c][i].release := pre[c][i].release - 1;
          if pre[c][i].release = 1 then
            queue[c][i].released := true;
            undefine macro[c][pre[c][i].word];
            held := held - 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- acknowledgement pointer, one per cluster in acceptance order
  for c: cluster_t do
    undefine ack[c];
    ack[c].valid := false;
    found := false;
    for i: word_t do
      if i < pre_fill[c] & !found then
        if !pre[c][i].acked then
          found := true;
          if done(pre[c][i]) then
            if flush_reg & flushed(pre[c][i].bundle, pre[c][i].committed, flush_at) then
              if !ACK_MASK then
                ack[c].valid := true;
                ack[c].bundle := pre[c][i].bundle;
                ack[c].stale := true;
              endif;
            else
              ack[c].valid := true;
              ack[c].bundle := pre[c][i].bundle;
              ack[c].stale := false;
              queue[c][i].acked := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- commit applied at this edge
  if commit_reg then
    if commit_at != block_next then
      error "commit of a bundle other than the oldest uncommitted one";
    endif;
    for c: cluster_t do
      for i: word_t do
        if i < fill[c] then
          if queue[c][i].bundle = commit_at & !queue[c][i].committed
             & !queue[c][i].released then
            if !queue[c][i].acked then
              error "commit of an operation that was not acknowledged";
            endif;
            if queue[c][i].kind = LOAD then
              queue[c][i].released := true;
              queue[c][i].entry := false;
            else
              queue[c][i].committed := true;
              queue[c][i].drain := UNDRAINED;
            endif;
          endif;
        endif;
      endfor;
      if output[c].valid & !output[c].committed then
        if output[c].bundle = commit_at then
          output[c].committed := true;
          if HELD_COMMIT then
            undefine output[c].bundle;
          endif;
        endif;
      endif;
    endfor;
    replay_flag[commit_at] := false;
    block_next := (block_next + 1) % BUNDLES;
  endif;

  -- flush applied at this edge
  for c: cluster_t do
    for i: word_t do
      gone[i] := false;
      if i < fill[c] then
        if flush_reg & flushed(queue[c][i].bundle, queue[c][i].committed, flush_at) then
          gone[i] := true;
          if queue[c][i].kind = STORE then
            undefine macro[c][queue[c][i].word];
          endif;
        endif;
      endif;
    endfor;
    for i: word_t do
      if i < fill[c] & gone[i] then
        if exists j: word_t do j > i & j < fill[c] & !gone[j] endexists then
          error "flush removes a slot that is not among the newest";
        endif;
      endif;
    endfor;
    drop_slots(c, gone);
    if annulled[c] then
      if input[c].kind = STORE then
        undefine macro[c][input[c].word];
      endif;
      undefine input[c];
      input[c].valid := false;
    endif;
    if flush_reg & output[c].valid & !output[c].committed then
      if flushed(output[c].bundle, false, flush_at) then
        undefine output[c];
        output[c].valid := false;
      endif;
    endif;
  endfor;
  if flush_reg then
    for b: bundle_t do
      if age(b, base) >= age(flush_at, base) then
        replay_flag[b] := false;
      endif;
    endfor;
  endif;
  flush_done := flush_reg;

  -- the oldest slot moves forward over released slots
  for c: cluster_t do
    for i: word_t do
      gone[i] := false;
    endfor;
    first := true;
    for i: word_t do
      if i < fill[c] & first then
        if queue[c][i].released then
          gone[i] := true;
        else
          first := false;
        endif;
      endif;
    endfor;
    drop_slots(c, gone);
  endfor;

  -- registered outputs and sequencer inputs
  oldest := next_oldest;
  report_on := false;
  undefine report_at;
  for b: bundle_t do
    if replay_flag[b] then
      if !report_on | age(b, next_oldest) < age(report_at, next_oldest) then
        report_on := true;
        report_at := b;
      endif;
    endif;
  endfor;
  commit_reg := commit;
  undefine commit_at;
  if commit then
    commit_at := committed_at;
  endif;
  flush_reg := flush_in;
  undefine flush_at;
  if flush_in then
    flush_at := flush_in_at;
  endif;

  -- the flushed operations go back to waiting, a request taken in the
  -- flush cycle included
  if flush_now then
    for j: 0..WINDOW-1 do
      if j >= flushed_from & j < seq_issued then
        for c: cluster_t do
          bundle := (seq_next + j) % BUNDLES;
          if !isundefined(program[bundle][c].kind) then
            program[bundle][c].issue := WAITING;
            undefine program[bundle][c].value;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  for c: cluster_t do
    renumber_words(c);
  endfor;
  if seq_next != 0 then
    renumber();
  endif;
  normalize();
  refresh();
end;
endruleset;

-- ===========================================================================
-- Start and invariants
-- ===========================================================================

startstate "reset"
begin
  undefine program;
  seq_next := 0;
  seq_issued := 0;
  seq_flush := false;
  undefine seq_flushed;
  held := 0;
  for b: bank_t do
    for i: byte_t do
      arch[b][i] := 0;
      cache[b][i] := 0;
    endfor;
    undefine drain_write[b];
    drain_write[b].valid := false;
  endfor;
  commit_reg := false;
  undefine commit_at;
  flush_reg := false;
  undefine flush_at;
  flush_done := false;
  report_on := false;
  undefine report_at;
  oldest := 0;
  undefine queue;
  undefine macro;
  for c: cluster_t do
    undefine ack[c];
    ack[c].valid := false;
    undefine input[c];
    input[c].valid := false;
    undefine output[c];
    output[c].valid := false;
    fill[c] := 0;
  endfor;
  block_next := 0;
  for b: bundle_t do
    replay_flag[b] := false;
  endfor;
  refresh();
end;

invariant "bank holds no more entries than it has"
  forall b: bank_t do used(queue, fill, b) <= DEPTH endforall;

invariant "cache equals sequential memory once the stores have drained"
  !commit_reg ->
    forall b: bank_t do
      (!exists c: cluster_t do exists i: word_t do
         i < fill[c] & queue[c][i].kind = STORE & queue[c][i].bank = b
         & queue[c][i].committed & queue[c][i].drain != DRAINED
       endexists endexists)
      -> (forall i: byte_t do cache[b][i] = arch[b][i] endforall)
    endforall;
