-- Replay protocol, message level

-- Two associations and three frames is the smallest size at which two
-- frames of one association and a clear can meet. A window of two bits and
-- three sequence numbers reach every verdict code.
const
  FRAMES: 3;
  ASSOCS: 2;
  SEQS: 3;
  WIN: 2;
  CMAX: 2;

type
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  assoc_t: scalarset(ASSOCS);
  seq_t: 0..SEQS-1;
  bit_t: 0..WIN-1;
  count_t: 0..CMAX;
  code_t: 0..3;

  window_t: record
    top: seq_t;
    seen: array [bit_t] of boolean;
    fails: count_t;
    drops: count_t;
  end;

  -- Life of one frame as the commit side sees it
  phase_t: enum { F_NONE, F_OPEN, F_HEADER, F_ICV, F_DONE };

  frame_rec: record
    phase: phase_t;
    assoc: assoc_t;
    seq: seq_t;
    genuine: boolean;
    stale: boolean;
    read_pending: boolean;
    classed: boolean;
    decisive: boolean;
    tag_ok: boolean;
    epoch: 0..1;
  end;

  -- Requests to the window store and the replies
  store_req_t: enum { R_HREAD, R_CREAD, R_CWRITE, R_CLEAR, R_COUNT };

  message_t: record
    kind: store_req_t;
    frame: frame_t;
    assoc: assoc_t;
    write_window: boolean;
    write_counts: boolean;
    data: window_t;
  end;

  commit_phase_t: enum { C_IDLE, C_READ_SENT, C_HAVE_DATA, C_WRITE_SENT, C_WRITTEN };
  install_phase_t: enum { I_IDLE, I_CLEAR_SENT, I_COUNT_SENT, I_DONE };

var
  frames: array [frame_t] of frame_rec;
  arrived: frame_count_t;
  icvs: frame_count_t;
  tags: frame_count_t;
  verdicts: frame_count_t;

  store: array [assoc_t] of window_t;
  reference: array [assoc_t] of window_t;
  epoch: array [assoc_t] of 0..1;
  passed: array [assoc_t] of array [seq_t] of boolean;

  -- One mailbox from each sender to the store, and one reply box back
  from_commit: message_t;
  from_install: message_t;
  to_header: message_t;
  to_commit: message_t;
  to_install: message_t;

  commit_phase: commit_phase_t;
  commit_data: window_t;
  rmw_open: boolean;

  install_phase: install_phase_t;
  clears_left: 0..1;
  counts_left: 0..1;
  count_low: window_t;

-- Spec window functions

function classify(s: seq_t; w: window_t): code_t;
begin
  if s > w.top then
    return 0;
  elsif w.top - s >= WIN then
    return 3;
  elsif w.seen[w.top - s] then
    return 2;
  else
    return 0;
  end;
end;

function advance(s: seq_t; w: window_t): window_t;
var
  next: window_t;
begin
  next := w;
  if s > w.top then
    for i: bit_t do
      if i = 0 then
        next.seen[i] := true;
      elsif i >= s - w.top then
        next.seen[i] := w.seen[i - (s - w.top)];
      else
        next.seen[i] := false;
      end;
    end;
    next.top := s;
  else
    next.seen[w.top - s] := true;
  end;
  return next;
end;

function bump(c: count_t): count_t;
begin
  if c = CMAX then
    return c;
  else
    return c + 1;
  end;
end;

procedure clear_window(var w: window_t);
begin
  w.top := 0;
  for i: bit_t do
    w.seen[i] := (i = 0);
  end;
  w.fails := 0;
  w.drops := 0;
end;

-- Verdict that the interface document requires for a frame
function expected_code(f: frame_rec; w: window_t): code_t;
begin
  if f.stale then
    return 0;
  elsif !f.tag_ok then
    return 1;
  else
    return classify(f.seq, w);
  end;
end;

function expected_pass(f: frame_rec; w: window_t): boolean;
begin
  return !f.stale & f.tag_ok & classify(f.seq, w) = 0;
end;

-- Forget a judged frame so that idle fields do not split states
procedure retire(f: frame_t);
begin
  frames[f].phase := F_DONE;
  undefine frames[f].assoc;
  undefine frames[f].seq;
  undefine frames[f].genuine;
  frames[f].stale := false;
  frames[f].read_pending := false;
  frames[f].classed := false;
  undefine frames[f].decisive;
  undefine frames[f].tag_ok;
  undefine frames[f].epoch;
end;

startstate "reset"
begin
  for f: frame_t do
    frames[f].phase := F_NONE;
    undefine frames[f].assoc;
    undefine frames[f].seq;
    undefine frames[f].genuine;
    frames[f].stale := false;
    frames[f].read_pending := false;
    frames[f].classed := false;
    undefine frames[f].decisive;
    undefine frames[f].tag_ok;
    undefine frames[f].epoch;
  end;
  arrived := 0;
  icvs := 0;
  tags := 0;
  verdicts := 0;
  for a: assoc_t do
    clear_window(store[a]);
    clear_window(reference[a]);
    epoch[a] := 0;
    for s: seq_t do
      passed[a][s] := false;
    end;
  end;
  undefine from_commit;
  undefine from_install;
  undefine to_header;
  undefine to_commit;
  undefine to_install;
  commit_phase := C_IDLE;
  undefine commit_data;
  rmw_open := false;
  install_phase := I_IDLE;
  clears_left := 1;
  counts_left := 1;
  undefine count_low;
end;

-- Ingress: beat 0 opens a frame, in order

ruleset a: assoc_t; s: seq_t; g: boolean do
  rule "beat 0"
    arrived < FRAMES & arrived = icvs
  ==>
  begin
    frames[arrived].phase := F_OPEN;
    frames[arrived].assoc := a;
    frames[arrived].seq := s;
    frames[arrived].genuine := g;
    arrived := arrived + 1;
  end;
end;

-- Beat 1 sends the header read
rule "beat 1"
  arrived > 0 & frames[arrived - 1].phase = F_OPEN
==>
begin
  frames[arrived - 1].phase := F_HEADER;
  frames[arrived - 1].read_pending := true;
  frames[arrived - 1].epoch := epoch[frames[arrived - 1].assoc];
end;

-- The ICV beat closes the frame
rule "ICV beat"
  icvs < arrived & frames[icvs].phase = F_HEADER
==>
begin
  frames[icvs].phase := F_ICV;
  icvs := icvs + 1;
end;

-- Tag results leave in frame order
rule "tag result"
  tags < icvs
==>
begin
  frames[tags].tag_ok := frames[tags].genuine;
  tags := tags + 1;
end;

-- Store: serves one request at a time from any mailbox

ruleset f: frame_t do
  rule "store takes header read"
    frames[f].read_pending & isundefined(to_header.kind)
  ==>
  begin
    frames[f].read_pending := false;
    to_header.kind := R_HREAD;
    to_header.frame := f;
    to_header.assoc := frames[f].assoc;
    to_header.data := store[frames[f].assoc];
  end;
end;

rule "store takes commit message"
  !isundefined(from_commit.kind) & isundefined(to_commit.kind)
==>
begin
  alias m: from_commit do
    if m.kind = R_CREAD then
      if rmw_open then
        error "store: commit read inside another read-modify-write";
      end;
      rmw_open := true;
      to_commit := m;
      to_commit.data := store[m.assoc];
    elsif m.kind = R_CWRITE then
      if !rmw_open then
        error "store: commit write without its read";
      end;
      if frames[m.frame].stale & (m.write_window | m.write_counts) then
        error "store: a stale commit writes";
      end;
      if m.write_window then
        store[m.assoc].top := m.data.top;
        store[m.assoc].seen := m.data.seen;
      end;
      if m.write_counts then
        store[m.assoc].fails := m.data.fails;
        store[m.assoc].drops := m.data.drops;
      end;
      rmw_open := false;
      to_commit := m;
    else
      error "store: unexpected message from the commit unit";
    end;
    undefine from_commit;
  end;
end;

-- A clear waits for the open read-modify-write to end
rule "store takes install message"
  !isundefined(from_install.kind) & isundefined(to_install.kind)
  & !(from_install.kind = R_CLEAR & rmw_open)
==>
begin
  alias m: from_install do
    if m.kind = R_CLEAR then
      for f: frame_t do
        if frames[f].phase = F_HEADER | frames[f].phase = F_ICV then
          if frames[f].assoc = m.assoc & !(f = verdicts & commit_phase = C_WRITE_SENT) then
            frames[f].stale := true;
          end;
        end;
      end;
      clear_window(store[m.assoc]);
      clear_window(reference[m.assoc]);
      epoch[m.assoc] := 1;
      for s: seq_t do
        passed[m.assoc][s] := false;
      end;
      to_install := m;
    elsif m.kind = R_COUNT then
      to_install := m;
      to_install.data := store[m.assoc];
    else
      error "store: unexpected message from the install port";
    end;
    undefine from_install;
  end;
end;

-- Header unit: the early class
rule "header data"
  !isundefined(to_header.kind)
==>
begin
  alias m: to_header do
    if m.kind != R_HREAD | frames[m.frame].classed
       | (frames[m.frame].phase != F_HEADER & frames[m.frame].phase != F_ICV) then
      error "header unit: unexpected reply";
    end;
    frames[m.frame].decisive := classify(frames[m.frame].seq, m.data) != 0;
    frames[m.frame].classed := true;
  end;
  undefine to_header;
end;

-- Commit unit: one frame at a time, in frame order

rule "commit stale frame"
  commit_phase = C_IDLE & verdicts < tags & frames[verdicts].classed
  & frames[verdicts].stale & isundefined(from_commit.kind)
==>
begin
  alias f: frames[verdicts] do
    if f.epoch = epoch[f.assoc] then
      error "stale verdict does not follow the clear order";
    end;
  end;
  retire(verdicts);
  verdicts := verdicts + 1;
end;

rule "commit read"
  commit_phase = C_IDLE & verdicts < tags & frames[verdicts].classed
  & !frames[verdicts].stale & isundefined(from_commit.kind)
==>
begin
  from_commit.kind := R_CREAD;
  from_commit.frame := verdicts;
  from_commit.assoc := frames[verdicts].assoc;
  commit_phase := C_READ_SENT;
end;

rule "commit data"
  !isundefined(to_commit.kind) & commit_phase = C_READ_SENT
==>
begin
  alias m: to_commit do
    if m.kind != R_CREAD | m.frame != verdicts then
      error "commit unit: unexpected reply";
    end;
    commit_data := m.data;
  end;
  undefine to_commit;
  commit_phase := C_HAVE_DATA;
end;

rule "commit write"
  commit_phase = C_HAVE_DATA & isundefined(from_commit.kind)
==>
var
  code: code_t;
  next: window_t;
begin
  alias f: frames[verdicts] do
    next := commit_data;
    from_commit.kind := R_CWRITE;
    from_commit.frame := verdicts;
    from_commit.assoc := f.assoc;
    from_commit.write_window := false;
    from_commit.write_counts := false;
    if f.stale then
      code := 0;
    elsif !f.tag_ok then
      code := 1;
      next.fails := bump(next.fails);
      from_commit.write_counts := true;
    else
      code := classify(f.seq, commit_data);
      if f.decisive & code = 0 then
        error "early class said replayed or too old, the commit found a new number";
      end;
      if code = 0 then
        next := advance(f.seq, commit_data);
        from_commit.write_window := true;
      else
        next.drops := bump(next.drops);
        from_commit.write_counts := true;
      end;
    end;
    from_commit.data := next;

    -- Check the verdict against the reference of PASS frames in order
    if f.stale != (f.epoch != epoch[f.assoc]) then
      error "stale verdict does not follow the clear order";
    end;
    if code != expected_code(f, reference[f.assoc]) then
      error "verdict differs from the reference window";
    end;
    if code = 0 & !f.stale then
      if passed[f.assoc][f.seq] then
        error "a sequence number passed twice";
      end;
      if !f.genuine then
        error "a forged frame passed";
      end;
      passed[f.assoc][f.seq] := true;
      reference[f.assoc] := advance(f.seq, reference[f.assoc]);
    elsif code = 1 then
      reference[f.assoc].fails := bump(reference[f.assoc].fails);
    elsif code != 0 then
      reference[f.assoc].drops := bump(reference[f.assoc].drops);
    end;
  end;
  undefine commit_data;
  commit_phase := C_WRITE_SENT;
end;

-- The verdict leaves only once the write has landed
rule "commit verdict"
  !isundefined(to_commit.kind) & commit_phase = C_WRITE_SENT
==>
begin
  if to_commit.kind != R_CWRITE | to_commit.frame != verdicts then
    error "commit unit: unexpected write reply";
  end;
  undefine to_commit;
  retire(verdicts);
  verdicts := verdicts + 1;
  commit_phase := C_IDLE;
end;

-- Install port: at most one command at a time

ruleset a: assoc_t do
  rule "install clear"
    install_phase = I_IDLE & clears_left > 0
  ==>
  begin
    from_install.kind := R_CLEAR;
    from_install.assoc := a;
    clears_left := clears_left - 1;
    install_phase := I_CLEAR_SENT;
  end;

  rule "install count read"
    install_phase = I_IDLE & counts_left > 0
  ==>
  begin
    from_install.kind := R_COUNT;
    from_install.assoc := a;
    count_low := store[a];
    counts_left := counts_left - 1;
    install_phase := I_COUNT_SENT;
  end;
end;

rule "install response"
  !isundefined(to_install.kind)
==>
begin
  alias m: to_install do
    if install_phase = I_CLEAR_SENT & m.kind = R_CLEAR then
      undefine count_low;
    elsif install_phase = I_COUNT_SENT & m.kind = R_COUNT then
      -- Every commit that wrote before the command is in the word
      if m.data.fails < count_low.fails | m.data.drops < count_low.drops
         | m.data.top < count_low.top then
        error "count word misses a commit that wrote before the command";
      end;
      undefine count_low;
    else
      error "install port: unexpected response";
    end;
  end;
  undefine to_install;
  if clears_left + counts_left = 0 then
    install_phase := I_DONE;
  else
    install_phase := I_IDLE;
  end;
end;

-- End of a run: start again so that only a stuck state is a deadlock
rule "all frames judged"
  verdicts = FRAMES & install_phase = I_DONE
==>
begin
  for a: assoc_t do
    if store[a].top != reference[a].top | store[a].seen != reference[a].seen
       | store[a].fails != reference[a].fails | store[a].drops != reference[a].drops then
      error "store differs from the reference after the last verdict";
    end;
  end;
  for f: frame_t do
    frames[f].phase := F_NONE;
    undefine frames[f].assoc;
    undefine frames[f].seq;
    undefine frames[f].genuine;
    frames[f].stale := false;
    frames[f].read_pending := false;
    frames[f].classed := false;
    undefine frames[f].decisive;
    undefine frames[f].tag_ok;
    undefine frames[f].epoch;
  end;
  arrived := 0;
  icvs := 0;
  tags := 0;
  verdicts := 0;
  for a: assoc_t do
    clear_window(store[a]);
    clear_window(reference[a]);
    epoch[a] := 0;
    for s: seq_t do
      passed[a][s] := false;
    end;
  end;
  install_phase := I_IDLE;
  clears_left := 1;
  counts_left := 1;
end;

invariant "verdicts in frame order"
  verdicts <= tags & tags <= icvs & icvs <= arrived;

invariant "store matches the reference between commits"
  commit_phase = C_IDLE & !rmw_open ->
    forall a: assoc_t do
      store[a].top = reference[a].top & store[a].seen = reference[a].seen
      & store[a].fails = reference[a].fails & store[a].drops = reference[a].drops
    end;
