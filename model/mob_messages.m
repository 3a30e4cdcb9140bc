-- ===========================================================================
-- mob_messages.m : Cobar-MOB port message protocol model
-- ===========================================================================

-- Sizes

const
  CLUSTERS     : 2;
  BANKS        : 2;
  BYTES        : 2;
  BUNDLES      : 4;
  WINDOW       : 3;
  QUEUE        : 3;
  ENTRIES      : 3;
  RESERVE      : 2;
  OPERATIONS   : 3;

-- Rules that the findings and broken runs change

  RETENTION    : true;
  SAME_BUNDLE  : true;
  FREE_IN_ORDER : true;
  HELD_COMMIT  : true;

-- Progress is checked where the state space allows it

  PROGRESS     : true;
  MISPREDICTS  : true;

type
  cluster_t  : 0..CLUSTERS-1;
  bank_t     : scalarset(BANKS);
  byte_t     : 0..BYTES-1;
  value_t    : 0..1;
  bundle_t   : 0..BUNDLES-1;
  span_t     : 0..WINDOW;
  slot_t     : 0..QUEUE-1;
  fill_t     : 0..QUEUE;
  key_t      : 0..2*BUNDLES*CLUSTERS-1;
  used_t     : 0..CLUSTERS*QUEUE;
  mask_t     : array [byte_t] of boolean;
  data_t     : array [byte_t] of value_t;
  kind_t     : enum { LOAD, STORE };
  status_t   : enum { NOMATCH, FORWARD, REPLAY, DROPPED };
  phase_t    : enum { INPUT, ANSWERED };
  drain_t    : enum { UNDRAINED, DRAINED };
  issue_t    : enum { WAITING, ACCEPTED, DONE };
  flush_t    : enum { IDLE, SENT };

  program_t : record
    kind   : kind_t;
    bank   : bank_t;
    be     : mask_t;
    data   : value_t;
    issue  : issue_t;
    value  : data_t;
  end;

  operation_t : record
    kind      : kind_t;
    bank      : bank_t;
    be        : mask_t;
    data      : value_t;
    bundle    : bundle_t;
    phase     : phase_t;
    status    : status_t;
    value     : data_t;
    acked     : boolean;
    entry     : boolean;
    committed : boolean;
    drain     : drain_t;
    wait      : array [cluster_t] of boolean;
  end;

  response_t : record
    valid     : boolean;
    bundle    : bundle_t;
    committed : boolean;
  end;

  pick_t : record
    found   : boolean;
    cluster : cluster_t;
    slot    : slot_t;
    key     : key_t;
  end;

var
  -- Core: sequencer and the request side of the clusters
  program       : array [bundle_t] of array [cluster_t] of program_t;
  seq_next      : bundle_t;
  seq_issued    : span_t;
  seq_flush     : boolean;
  mispredicts   : boolean;
  held          : 0..OPERATIONS;
  arch          : array [bank_t] of data_t;

  -- Sequencer to block
  flush_state   : flush_t;
  flush_bundle  : bundle_t;

  -- Block
  queue         : array [cluster_t] of array [slot_t] of operation_t;
  fill          : array [cluster_t] of fill_t;
  block_next    : bundle_t;
  replay_flag   : array [bundle_t] of boolean;
  output        : array [cluster_t] of response_t;

  -- Data cache
  cache         : array [bank_t] of data_t;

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

-- Oldest held bundle, reported on sq_oldest_bundle
function oldest(): bundle_t;
var back: bundle_t;
begin
  back := 0;
  for c: cluster_t do
    for i: slot_t do
      if i < fill[c] then
        if queue[c][i].kind = STORE & queue[c][i].committed then
          if age(block_next, queue[c][i].bundle) > back then
            back := age(block_next, queue[c][i].bundle);
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return (block_next + BUNDLES - back) % BUNDLES;
end;

function used(b: bank_t): used_t;
var count: used_t;
begin
  count := 0;
  for c: cluster_t do
    for i: slot_t do
      if i < fill[c] then
        if queue[c][i].entry & queue[c][i].bank = b then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

-- Four entries kept for the oldest uncommitted bundle, scaled to one per cluster
function may_enter(b: bank_t; bundle: bundle_t): boolean;
var free: 0..ENTRIES;
begin
  free := ENTRIES - used(b);
  return free > RESERVE | (free > 0 & bundle = block_next);
end;

function store_older(store_bundle: bundle_t; store_cluster: cluster_t;
                     store_committed: boolean;
                     load_bundle: bundle_t; load_cluster: cluster_t;
                     base: bundle_t): boolean;
begin
  if store_committed then
    return true;
  elsif age(store_bundle, base) < age(load_bundle, base) then
    return true;
  elsif !SAME_BUNDLE & store_bundle = load_bundle & store_cluster < load_cluster then
    return true;
  else
    return false;
  endif;
end;

-- Pick key: committed entries rank oldest, the highest cluster is youngest
function key(e: operation_t; owner: cluster_t; base: bundle_t): key_t;
begin
  if e.committed then
    return age(e.bundle, base) * CLUSTERS + owner;
  else
    return BUNDLES * CLUSTERS + age(e.bundle, base) * CLUSTERS + owner;
  endif;
end;

-- Youngest older overlapping store for the load in queue[c][i]
function load_pick(c: cluster_t; i: slot_t; base: bundle_t): pick_t;
var best: pick_t;
begin
  best.found := false;
  best.cluster := 0;
  best.slot := 0;
  best.key := 0;
  for s: cluster_t do
    for j: slot_t do
      if j < fill[s] then
        if queue[s][j].kind = STORE & queue[s][j].entry
           & queue[s][j].bank = queue[c][i].bank
           & overlap(queue[s][j].be, queue[c][i].be)
           & store_older(queue[s][j].bundle, s, queue[s][j].committed,
                         queue[c][i].bundle, c, base) then
          if !best.found | key(queue[s][j], s, base) > best.key then
            best.found := true;
            best.cluster := s;
            best.slot := j;
            best.key := key(queue[s][j], s, base);
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return best;
end;

function load_result(c: cluster_t; i: slot_t; base: bundle_t): status_t;
var pick: pick_t;
begin
  if !may_enter(queue[c][i].bank, queue[c][i].bundle) then
    return REPLAY;
  endif;
  pick := load_pick(c, i, base);
  if !pick.found then
    return NOMATCH;
  elsif covers(queue[pick.cluster][pick.slot].be, queue[c][i].be) then
    return FORWARD;
  else
    return REPLAY;
  endif;
end;

-- Oldest flagged bundle, reported on sq_replay_bundle
function report_valid(): boolean;
begin
  return exists b: bundle_t do replay_flag[b] endexists;
end;

function report(): bundle_t;
var base: bundle_t;
var best: bundle_t;
var found: boolean;
begin
  base := oldest();
  found := false;
  best := 0;
  for b: bundle_t do
    if replay_flag[b] then
      if !found | age(b, base) < age(best, base) then
        best := b;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

-- At most one store held or outstanding carries the value 1, which is enough
-- to tell every store from the one before it and keeps the state space small
function marked_store(): boolean;
begin
  return (exists b: bundle_t do exists c: cluster_t do
            !isundefined(program[b][c].kind) & program[b][c].kind = STORE
            & program[b][c].data = 1
          endexists endexists)
       | (exists c: cluster_t do exists i: slot_t do
            i < fill[c] & queue[c][i].kind = STORE & queue[c][i].data = 1
          endexists endexists);
end;

-- Rename to 0 a byte that holds 1 in both memories once no operation can
-- see the 1. Loads compare against both memories alike, so the renaming is
-- invisible, and old values no longer multiply the states.
function live_one(): boolean;
begin
  return marked_store()
       | (exists b: bundle_t do exists c: cluster_t do exists i: byte_t do
            !isundefined(program[b][c].value[i]) & program[b][c].value[i] = 1
          endexists endexists endexists)
       | (exists c: cluster_t do exists j: slot_t do exists i: byte_t do
            j < fill[c] & queue[c][j].kind = LOAD
            & !isundefined(queue[c][j].value[i]) & queue[c][j].value[i] = 1
          endexists endexists endexists);
end;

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

-- Offset from seq_next of the next operation that cluster c presents
function next_request(c: cluster_t): span_t;
var bundle: bundle_t;
begin
  for k: 0..WINDOW-1 do
    if k < seq_issued then
      bundle := (seq_next + k) % BUNDLES;
      if !isundefined(program[bundle][c].kind) then
        if program[bundle][c].issue = WAITING then
          return k;
        endif;
      endif;
    endif;
  endfor;
  return WINDOW;
end;

function bundle_done(bundle: bundle_t): boolean;
begin
  return forall c: cluster_t do
    isundefined(program[bundle][c].kind) | program[bundle][c].issue = DONE
  endforall;
end;

procedure remove_marked(c: cluster_t; gone: array [slot_t] of boolean);
var copy: array [slot_t] of operation_t;
var j: fill_t;
begin
  copy := queue[c];
  j := 0;
  for i: slot_t do
    if i < fill[c] & !gone[i] then
      queue[c][j] := copy[i];
      j := j + 1;
    endif;
  endfor;
  for i: slot_t do
    if i >= j then
      undefine queue[c][i];
    endif;
  endfor;
  fill[c] := j;
end;

procedure clear_wait(c: cluster_t; b: bank_t);
begin
  for s: cluster_t do
    for j: slot_t do
      if j < fill[s] then
        if queue[s][j].kind = STORE & queue[s][j].bank = b
           & queue[s][j].committed then
          if queue[s][j].drain = DRAINED then
            queue[s][j].wait[c] := false;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Acknowledgements leave in acceptance order as soon as each is ready
procedure acknowledge(c: cluster_t);
var k: span_t;
var bundle: bundle_t;
begin
  for i: slot_t do
    if i < fill[c] then
      if !queue[c][i].acked
         & (forall j: slot_t do (j < i) -> queue[c][j].acked endforall)
         & queue[c][i].phase = ANSWERED
         & (queue[c][i].kind = STORE
            | queue[c][i].status = FORWARD | queue[c][i].status = NOMATCH) then
        queue[c][i].acked := true;

        -- sequencer side: the oldest accepted operation of the cluster, if any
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
          if bundle != queue[c][i].bundle then
            error "acknowledgement taken for the wrong operation";
          endif;
          program[bundle][c].issue := DONE;
        elsif seq_flush & age(queue[c][i].bundle, seq_next) >= age(flush_bundle, seq_next) then
          cover "acknowledgement of a flushed operation discarded" true;
        else
          error "acknowledgement with no operation outstanding";
        endif;
      endif;
    endif;
  endfor;
end;

-- The block applies a commit in the same step as the sequencer sends it
procedure apply_commit(commit_bundle: bundle_t);
var gone: array [slot_t] of boolean;
begin
  if commit_bundle != block_next then
    error "commit of a bundle other than the oldest uncommitted one";
  endif;
  for c: cluster_t do
    for i: slot_t do
      gone[i] := false;
      if i < fill[c] then
        if queue[c][i].bundle = commit_bundle & !queue[c][i].committed then
          if !queue[c][i].acked then
            error "commit of an operation that was not acknowledged";
          endif;
          if queue[c][i].kind = LOAD then
            gone[i] := true;
          else
            queue[c][i].committed := true;
            queue[c][i].drain := UNDRAINED;
            for s: cluster_t do
              queue[c][i].wait[s] := false;
            endfor;
          endif;
        endif;
      endif;
    endfor;
    remove_marked(c, gone);
    if output[c].valid & !output[c].committed then
      if output[c].bundle = commit_bundle then
        output[c].committed := true;
        if HELD_COMMIT then
          undefine output[c].bundle;
        endif;
      endif;
    endif;
  endfor;
  replay_flag[commit_bundle] := false;
  block_next := (block_next + 1) % BUNDLES;
end;

-- Bundle numbers are kept relative to the next bundle to commit. Every
-- comparison is made modulo BUNDLES, so renumbering after each commit hides
-- no wrap case and divides the states by BUNDLES.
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
    for i: slot_t do
      if i < fill[c] then
        queue[c][i].bundle := (queue[c][i].bundle + BUNDLES - 1) % BUNDLES;
      endif;
    endfor;
    if output[c].valid & !isundefined(output[c].bundle) then
      output[c].bundle := (output[c].bundle + BUNDLES - 1) % BUNDLES;
    endif;
  endfor;
  if !isundefined(flush_bundle) then
    flush_bundle := (flush_bundle + BUNDLES - 1) % BUNDLES;
  endif;
  seq_next := (seq_next + BUNDLES - 1) % BUNDLES;
  block_next := (block_next + BUNDLES - 1) % BUNDLES;
end;

-- ===========================================================================
-- Core: issue, request, commit, flush, response
-- ===========================================================================

-- Operations outstanding or held, committed stores included
function operations(): 0..2*CLUSTERS*QUEUE;
var count: 0..2*CLUSTERS*QUEUE;
begin
  count := 0;
  for b: bundle_t do
    for c: cluster_t do
      if !isundefined(program[b][c].kind) then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for c: cluster_t do
    for i: slot_t do
      if i < fill[c] then
        if queue[c][i].committed then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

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

-- The sequencer keeps at most WINDOW bundles from sq_oldest_bundle on
-- Operation code: 0 none, 1 and 2 load, 3 and 4 store of value 0, 5 and 6
-- store of value 1; odd codes enable byte 0 alone, even codes both bytes
ruleset code0: 0..6; bank0: bank_t; code1: 0..6; bank1: bank_t do
rule "issue bundle"
  !seq_flush & seq_issued < WINDOW
  & (code0 > 0 | code1 > 0)
  & !(code0 >= 5 & code1 >= 5)
  & held + (code0 > 0 ? 1 : 0) + (code1 > 0 ? 1 : 0) <= OPERATIONS
  & ((code0 >= 5 | code1 >= 5) -> !marked_store())
  & age((seq_next + seq_issued) % BUNDLES, oldest()) < WINDOW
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
  cover "bundle number wraps past the oldest held bundle" bundle < oldest();
  held := held + (code0 > 0 ? 1 : 0) + (code1 > 0 ? 1 : 0);
  seq_issued := seq_issued + 1;
end;
endruleset;

-- Request handshake; a load reads the cache in its acceptance cycle
ruleset c: cluster_t do
rule "request"
  next_request(c) < WINDOW
  & (fill[c] = 0 | queue[c][fill[c]-1].phase != INPUT)
  & !(seq_flush & age((seq_next + next_request(c)) % BUNDLES, seq_next)
                  >= age(flush_bundle, seq_next))
==>
var bundle: bundle_t;
var n: fill_t;
begin
  bundle := (seq_next + next_request(c)) % BUNDLES;
  if fill[c] = QUEUE then
    error "cluster queue overflows";
  endif;
  n := fill[c];
  undefine queue[c][n];
  queue[c][n].kind := program[bundle][c].kind;
  queue[c][n].bank := program[bundle][c].bank;
  queue[c][n].be := program[bundle][c].be;
  queue[c][n].bundle := bundle;
  queue[c][n].phase := INPUT;
  queue[c][n].acked := false;
  queue[c][n].entry := false;
  queue[c][n].committed := false;
  if program[bundle][c].kind = STORE then
    queue[c][n].data := program[bundle][c].data;
  else
    for i: byte_t do
      if program[bundle][c].be[i] then
        queue[c][n].value[i] := cache[program[bundle][c].bank][i];
      endif;
    endfor;
  endif;
  fill[c] := n + 1;
  program[bundle][c].issue := ACCEPTED;
end;
endruleset;

-- Commit needs every operation acknowledged and no replay at or before it
rule "commit"
  seq_issued > 0 & bundle_done(seq_next)
  & !(report_valid() & report() = seq_next)
==>
var bundle: bundle_t;
begin
  bundle := seq_next;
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

  -- stores of one bundle apply in cluster order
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

  cover "commit while a flush is in flight" seq_flush;
  undefine program[bundle];
  seq_next := (seq_next + 1) % BUNDLES;
  seq_issued := seq_issued - 1;
  apply_commit(bundle);
  normalize();
  renumber();
end;

-- Replay flush: the reported bundle and every younger one are reissued as they were
rule "replay flush"
  !seq_flush & report_valid()
==>
var bundle: bundle_t;
var d: bundle_t;
begin
  bundle := report();
  d := age(bundle, seq_next);
  if d >= seq_issued then
    error "replay report of a bundle that is not outstanding";
  endif;
  for k: 0..WINDOW-1 do
    if k >= d & k < seq_issued then
      for c: cluster_t do
        if !isundefined(program[(seq_next + k) % BUNDLES][c].kind) then
          program[(seq_next + k) % BUNDLES][c].issue := WAITING;
          undefine program[(seq_next + k) % BUNDLES][c].value;
        endif;
      endfor;
    endif;
  endfor;
  seq_flush := true;
  flush_state := SENT;
  flush_bundle := bundle;
  normalize();
end;

-- Mispredict flush of any outstanding bundle, new operations follow
ruleset k: 0..WINDOW-1 do
rule "mispredict flush"
  mispredicts & !seq_flush & k < seq_issued
==>
begin
  for j: 0..WINDOW-1 do
    if j >= k & j < seq_issued then
      for c: cluster_t do
        if !isundefined(program[(seq_next + j) % BUNDLES][c].kind) then
          held := held - 1;
        endif;
      endfor;
      undefine program[(seq_next + j) % BUNDLES];
    endif;
  endfor;
  seq_issued := k;
  seq_flush := true;
  flush_state := SENT;
  flush_bundle := (seq_next + k) % BUNDLES;
  normalize();
end;
endruleset;

-- The cluster takes a held response
ruleset c: cluster_t do
rule "take response"
  output[c].valid
==>
var bundle: bundle_t;
begin
  if output[c].committed then
    cover "response of a committed load taken" true;
  elsif seq_flush & age(output[c].bundle, seq_next) >= age(flush_bundle, seq_next) then
    cover "response of a flushed load taken before the flush applies" true;
  else
    bundle := output[c].bundle;
    if age(bundle, seq_next) >= seq_issued then
      error "response for a load that is not outstanding";
    elsif isundefined(program[bundle][c].kind) then
      error "response for a load that is not outstanding";
    elsif program[bundle][c].kind != LOAD | program[bundle][c].issue = WAITING then
      error "response for a load that is not outstanding";
    endif;
  endif;
  undefine output[c];
  output[c].valid := false;
end;
endruleset;

-- ===========================================================================
-- Block: search, response, acknowledgement
-- ===========================================================================

ruleset c: cluster_t; lose: boolean do
rule "search"
  fill[c] > 0
  & queue[c][fill[c]-1].phase = INPUT
  & (queue[c][fill[c]-1].kind = STORE
       -> (!lose & may_enter(queue[c][fill[c]-1].bank, queue[c][fill[c]-1].bundle)))
  & (lose -> load_result(c, fill[c]-1, oldest()) = FORWARD)
==>
var base: bundle_t;
var i: slot_t;
var pick: pick_t;
var found: boolean;
var victim: bundle_t;
begin
  base := oldest();
  i := fill[c] - 1;
  alias op: queue[c][i] do

  if op.kind = STORE then
    op.entry := true;
    found := false;
    victim := 0;
    for s: cluster_t do
      for j: slot_t do
        if j < fill[s] then
          if queue[s][j].kind = LOAD & queue[s][j].entry
             & queue[s][j].bank = op.bank & overlap(queue[s][j].be, op.be) then
            if store_older(op.bundle, c, false, queue[s][j].bundle, s, base) then
              if !found | age(queue[s][j].bundle, base) < age(victim, base) then
                victim := queue[s][j].bundle;
                found := true;
              endif;
            elsif queue[s][j].bundle = op.bundle then
              cover "store meets a load of its own bundle" true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    if found then
      cover "store finds a younger load" true;
      replay_flag[victim] := true;
    endif;
    op.phase := ANSWERED;

  else
    clear_wait(c, op.bank);
    if !may_enter(op.bank, op.bundle) then
      cover "load finds no free entry" true;
      op.status := REPLAY;
    else
      op.entry := true;
      pick := load_pick(c, i, base);
      if !pick.found then
        op.status := NOMATCH;
      elsif covers(queue[pick.cluster][pick.slot].be, op.be) then
        if lose then
          cover "forward loses the read port" true;
          op.status := REPLAY;
        else
          cover "load forwards from a committed store" queue[pick.cluster][pick.slot].committed;
          cover "load forwards from a drained store"
            queue[pick.cluster][pick.slot].committed
            & queue[pick.cluster][pick.slot].drain = DRAINED;
          op.status := FORWARD;
          for b: byte_t do
            if op.be[b] then
              op.value[b] := queue[pick.cluster][pick.slot].data;
            endif;
          endfor;
        endif;
      else
        cover "partial overlap replays" true;
        op.status := REPLAY;
      endif;
    endif;
    op.phase := ANSWERED;

    -- response, dropped at a busy output register
    if output[c].valid then
      cover "response dropped at a busy output register" true;
      op.status := DROPPED;
      replay_flag[op.bundle] := true;
    else
      output[c].valid := true;
      output[c].bundle := op.bundle;
      output[c].committed := false;
      if op.status = REPLAY then
        replay_flag[op.bundle] := true;
      elsif !(seq_flush & age(op.bundle, seq_next) >= age(flush_bundle, seq_next)) then
        program[op.bundle][c].value := op.value;
      endif;
    endif;
  endif;

  endalias;
  acknowledge(c);
end;
endruleset;

-- ===========================================================================
-- Block: commit and flush
-- ===========================================================================

rule "apply flush"
  flush_state = SENT
==>
var base: bundle_t;
var gone: array [slot_t] of boolean;
begin
  base := oldest();
  for c: cluster_t do
    for i: slot_t do
      gone[i] := false;
      if i < fill[c] then
        if !queue[c][i].committed
           & age(queue[c][i].bundle, base) >= age(flush_bundle, base) then
          gone[i] := true;
          if queue[c][i].kind = LOAD & queue[c][i].phase = INPUT then
            clear_wait(c, queue[c][i].bank);
          endif;
        endif;
      endif;
    endfor;
    remove_marked(c, gone);

    if output[c].valid & !(HELD_COMMIT & output[c].committed) then
      if age(output[c].bundle, base) >= age(flush_bundle, base) then
        if output[c].committed then
          error "flush withdraws the response of a committed load";
        endif;
        cover "flush withdraws a held response" true;
        undefine output[c];
        output[c].valid := false;
      endif;
    endif;
  endfor;
  for b: bundle_t do
    if age(b, base) >= age(flush_bundle, base) then
      replay_flag[b] := false;
    endif;
  endfor;
  normalize();

  -- flush done
  if !seq_flush then
    error "flush done with no flush outstanding";
  endif;
  seq_flush := false;
  flush_state := IDLE;
  undefine flush_bundle;
end;

-- ===========================================================================
-- Block: drain and retention
-- ===========================================================================

-- Cache write of the oldest committed store of the bank, cluster order within a bundle
ruleset b: bank_t do
rule "drain write"
  exists c: cluster_t do exists i: slot_t do
    i < fill[c] & queue[c][i].kind = STORE & queue[c][i].bank = b
    & queue[c][i].committed & queue[c][i].drain = UNDRAINED
  endexists endexists
==>
var base: bundle_t;
var found: boolean;
var c: cluster_t;
var i: slot_t;
var gone: array [slot_t] of boolean;
begin
  base := oldest();
  found := false;
  c := 0;
  i := 0;
  for s: cluster_t do
    for j: slot_t do
      if j < fill[s] then
        if queue[s][j].kind = STORE & queue[s][j].bank = b
           & queue[s][j].committed & queue[s][j].drain = UNDRAINED then
          if !found | key(queue[s][j], s, base) < key(queue[c][i], c, base) then
            found := true;
            c := s;
            i := j;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  for k: byte_t do
    if queue[c][i].be[k] then
      cache[b][k] := queue[c][i].data;
    endif;
  endfor;
  cover "drain write while a flush is in flight" flush_state != IDLE;
  queue[c][i].drain := DRAINED;
  for s: cluster_t do
    queue[c][i].wait[s] := fill[s] > 0
      & queue[s][fill[s]-1].phase = INPUT
      & queue[s][fill[s]-1].kind = LOAD
      & queue[s][fill[s]-1].bank = b;
  endfor;
  if !RETENTION then
    for j: slot_t do
      gone[j] := j = i;
    endfor;
    remove_marked(c, gone);
    held := held - 1;
  endif;
  normalize();
end;
endruleset;

-- A drained store leaves once the loads that read the old line have searched
ruleset c: cluster_t; i: slot_t do
rule "free drained store"
  i < fill[c] & queue[c][i].kind = STORE & queue[c][i].committed
  & queue[c][i].drain = DRAINED
  & (forall s: cluster_t do !queue[c][i].wait[s] endforall)
  & (FREE_IN_ORDER ->
      !(exists s: cluster_t do exists j: slot_t do
          j < fill[s] & queue[s][j].kind = STORE & queue[s][j].committed
          & queue[s][j].bank = queue[c][i].bank & queue[s][j].drain = DRAINED
          & key(queue[s][j], s, oldest()) < key(queue[c][i], c, oldest())
        endexists endexists))
==>
var gone: array [slot_t] of boolean;
begin
  for j: slot_t do
    gone[j] := j = i;
  endfor;
  remove_marked(c, gone);
  held := held - 1;
  normalize();
end;
endruleset;

-- ===========================================================================
-- Start, invariants and progress
-- ===========================================================================

ruleset m: boolean do
startstate "reset"
begin
  undefine program;
  seq_next := 0;
  seq_issued := 0;
  seq_flush := false;
  mispredicts := m & MISPREDICTS;
  held := 0;
  for b: bank_t do
    for i: byte_t do
      arch[b][i] := 0;
      cache[b][i] := 0;
    endfor;
  endfor;
  flush_state := IDLE;
  undefine flush_bundle;
  undefine queue;
  for c: cluster_t do
    fill[c] := 0;
    undefine output[c];
    output[c].valid := false;
  endfor;
  block_next := 0;
  for b: bundle_t do
    replay_flag[b] := false;
  endfor;
end;
endruleset;

invariant "operation count matches the program and the queues"
  held = operations();

invariant "bank holds no more entries than it has"
  forall b: bank_t do used(b) <= ENTRIES endforall;

invariant "cache equals sequential memory once the stores have drained"
    forall b: bank_t do
      (!exists c: cluster_t do exists i: slot_t do
         i < fill[c] & queue[c][i].kind = STORE & queue[c][i].bank = b
         & queue[c][i].committed & queue[c][i].drain != DRAINED
       endexists endexists)
      -> (forall i: byte_t do cache[b][i] = arch[b][i] endforall)
    endforall;

cover "store waits in its input register for an entry"
  exists c: cluster_t do
    fill[c] > 0 & queue[c][fill[c]-1].phase = INPUT
    & queue[c][fill[c]-1].kind = STORE
    & !may_enter(queue[c][fill[c]-1].bank, queue[c][fill[c]-1].bundle)
  endexists;

cover "drained store retained for a waiting load"
  exists c: cluster_t do exists i: slot_t do
    i < fill[c] & queue[c][i].kind = STORE & queue[c][i].committed
    & queue[c][i].drain = DRAINED
    & exists s: cluster_t do queue[c][i].wait[s] endexists
  endexists endexists;

cover "window full at the oldest held bundle"
  !seq_flush & seq_issued < WINDOW
  & age((seq_next + seq_issued) % BUNDLES, oldest()) >= WINDOW;

liveness "block returns to idle"
  !PROGRESS
  | seq_issued = 0 & flush_state = IDLE
  & forall c: cluster_t do fill[c] = 0 endforall;
