-- Replay pipeline, cycle by cycle

-- One rule firing is one core_clk cycle. Frames are beat 0, beat 1 and one
-- beat that stands for the ciphertext and the ICV. The table and the credits
-- are cut to two so that both fill with three frames.
const
  FRAMES: 3;
  ASSOCS: 2;
  SEQS: 3;
  WIN: 2;
  CMAX: 1;
  TABLE: 2;
  CREDITS: 2;

type
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  assoc_t: scalarset(ASSOCS);
  seq_t: 0..SEQS-1;
  bit_t: 0..WIN-1;
  count_t: 0..CMAX;
  code_t: 0..3;
  age_t: 1..4;
  credit_t: 0..CREDITS;

  window_t: record
    top: seq_t;
    seen: array [bit_t] of boolean;
    fails: count_t;
    drops: count_t;
  end;

  frame_rec: record
    assoc: assoc_t;
    seq: seq_t;
    genuine: boolean;
    in_table: boolean;
    beat1: boolean;
    icv: boolean;
    read_pending: boolean;
    classed: boolean;
    decisive: boolean;
    stale: boolean;
    tag_done: boolean;
    epoch: 0..1;
  end;

  -- What the arbiter granted, by cycles since the grant
  grant_t: enum { G_COMMIT, G_HREAD, G_CLEAR, G_COUNT };

  slot_rec: record
    kind: grant_t;
    frame: frame_t;
    assoc: assoc_t;
    data: window_t;
  end;

  -- The frame in the commit stages, from the grant to the write
  commit_rec: record
    frame: frame_t;
    assoc: assoc_t;
    seq: seq_t;
    stale: boolean;
    epoch: 0..1;
    decisive: boolean;
    tag_ok: boolean;
    code: code_t;
    write_window: boolean;
    write_seqcnt: boolean;
    next: window_t;
  end;

  command_t: enum { C_NONE, C_CLEAR, C_COUNT };

var
  frames: array [frame_t] of frame_rec;
  arrived: frame_count_t;
  rx_beat: 0..2;
  tags: frame_count_t;
  verdicts: frame_count_t;
  occupancy: 0..TABLE;

  store: array [assoc_t] of window_t;
  reference: array [assoc_t] of window_t;
  epoch: array [assoc_t] of 0..1;
  passed: array [assoc_t] of array [seq_t] of boolean;

  pipe: array [age_t] of slot_rec;
  commit: commit_rec;

  command: command_t;
  command_assoc: assoc_t;
  command_granted: boolean;
  clears_left: 0..1;
  counts_left: 0..1;
  count_low: window_t;

  credits: credit_t;
  zero_pending: boolean;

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

function same_window(x: window_t; y: window_t): boolean;
begin
  return x.top = y.top & x.seen = y.seen & x.fails = y.fails & x.drops = y.drops;
end;

-- Pipeline queries

function commit_age(k: age_t): boolean;
begin
  return !isundefined(pipe[k].kind) & pipe[k].kind = G_COMMIT;
end;

function write_slot_taken(): boolean;
begin
  return commit_age(3);
end;

-- Credits held for frames and zeroing orders that may still send an event
function reserved(): 0..TABLE + 2;
var
  held: 0..TABLE + 2;
begin
  held := occupancy;
  for k: age_t do
    if commit_age(k) then
      held := held + 1;
    end;
  end;
  if zero_pending then
    held := held + 1;
  end;
  return held;
end;

procedure forget(f: frame_t);
begin
  undefine frames[f].assoc;
  undefine frames[f].seq;
  undefine frames[f].genuine;
  frames[f].in_table := false;
  frames[f].beat1 := false;
  frames[f].icv := false;
  frames[f].read_pending := false;
  frames[f].classed := false;
  undefine frames[f].decisive;
  frames[f].stale := false;
  frames[f].tag_done := false;
  undefine frames[f].epoch;
end;

procedure reset_pipeline();
begin
  for f: frame_t do
    forget(f);
  end;
  arrived := 0;
  rx_beat := 0;
  tags := 0;
  verdicts := 0;
  occupancy := 0;
  for k: age_t do
    undefine pipe[k];
  end;
  undefine commit;
  command := C_NONE;
  undefine command_assoc;
  command_granted := false;
  undefine count_low;
  credits := CREDITS;
  zero_pending := false;
end;

procedure reset_all();
begin
  reset_pipeline();
  for a: assoc_t do
    clear_window(store[a]);
    clear_window(reference[a]);
    epoch[a] := 0;
    for s: seq_t do
      passed[a][s] := false;
    end;
  end;
  clears_left := 1;
  counts_left := 1;
end;

startstate "reset"
begin
  reset_all();
end;

-- One rule firing is one cycle. take: the next beat is offered, and a frame
-- of association a, sequence number s and a genuine tag if g starts with
-- beat 0. tag: the next tag result arrives. op: an install command for
-- association a arrives. give: the top returns a credit.
ruleset take: boolean; a: assoc_t; s: seq_t; g: boolean; tag: boolean;
        op: command_t; give: boolean do
  rule "cycle"
    (!take | arrived < FRAMES | rx_beat != 0)
    & ((take & rx_beat = 0) | (s = 0 & !g))
    & (op != C_CLEAR | clears_left > 0)
    & (op != C_COUNT | counts_left > 0)
    & (!tag | tags < arrived & frames[tags].icv)
    & (op = C_NONE | command = C_NONE)
    & (!give | credits < CREDITS)
  ==>
  var
    grant: grant_t;
    granted: boolean;
    grant_frame: frame_t;
    head: frame_t;
    head_ready: boolean;
    rx_ready: boolean;
    events: 0..3;
    slot_users: 0..2;
    held: 0..TABLE + 2;
    code: code_t;
    next: window_t;
    f: frame_t;
  begin
    events := 0;
    slot_users := 0;
    granted := false;
    held := reserved();

    -- Ingress: beat 0 needs a free entry and a spare credit, and waits
    -- behind a clear that has not been granted
    rx_ready := rx_beat != 0
                | (occupancy < TABLE & credits > held
                   & !(command = C_CLEAR & !command_granted));

    -- Arbiter: one grant a cycle, commits first
    head_ready := false;
    if verdicts < arrived then
      head := verdicts;
      if frames[head].in_table & frames[head].classed
         & (frames[head].tag_done | (tag & tags = head)) then
        head_ready := true;
      end;
    end;
    if head_ready & !commit_age(1) & !commit_age(2) & !commit_age(3) then
      grant := G_COMMIT;
      granted := true;
      grant_frame := head;
    else
      for k: frame_t do
        if !granted & frames[k].read_pending
           & !write_slot_taken() then
          grant := G_HREAD;
          granted := true;
          grant_frame := k;
        end;
      end;
      if !granted & command = C_CLEAR & !command_granted & credits > held
         & !commit_age(1) & !commit_age(2) & !commit_age(3)
         & !write_slot_taken() then
        grant := G_CLEAR;
        granted := true;
      end;
      if !granted & command = C_COUNT & !command_granted
         & !write_slot_taken() then
        grant := G_COUNT;
        granted := true;
      end;
    end;

    -- Memory slot of this cycle: the access granted one cycle ago
    if !isundefined(pipe[1].kind) then
      alias p: pipe[1] do
        slot_users := slot_users + 1;
        if p.kind = G_HREAD | p.kind = G_COUNT then
          p.data := store[p.assoc];
        elsif p.kind = G_COMMIT then
          if !commit.stale then
            p.data := store[p.assoc];
            -- The bitmap macro is read only for a good tag and an open class
            if !commit.tag_ok | commit.decisive then
              undefine p.data.seen;
            end;
          end;
        else
          if commit_age(2) | commit_age(3) then
            error "clear inside a commit read-modify-write";
          end;
          clear_window(store[p.assoc]);
          clear_window(reference[p.assoc]);
          for q: seq_t do
            passed[p.assoc][q] := false;
          end;
        end;
      end;
    end;

    -- Commit write and verdict, four cycles after the grant
    if commit_age(4) then
      alias c: commit do
        if c.write_window | c.write_seqcnt then
          slot_users := slot_users + 1;
        end;
        if c.write_window then
          store[c.assoc].seen := c.next.seen;
        end;
        if c.write_seqcnt then
          store[c.assoc].top := c.next.top;
          store[c.assoc].fails := c.next.fails;
          store[c.assoc].drops := c.next.drops;
        end;

        -- Check the verdict against the reference of PASS frames in order
        if c.frame != verdicts then
          error "verdict out of frame order";
        end;
        if c.stale != (c.epoch != epoch[c.assoc]) then
          error "stale verdict does not follow the clear order";
        end;
        if c.stale then
          if c.code != 0 then
            error "stale frame judged otherwise";
          end;
        elsif !c.tag_ok then
          if c.code != 1 then
            error "tag mismatch judged otherwise";
          end;
          reference[c.assoc].fails := bump(reference[c.assoc].fails);
        else
          if c.code != classify(c.seq, reference[c.assoc]) then
            error "verdict differs from the reference window";
          end;
          if c.code = 0 then
            if passed[c.assoc][c.seq] then
              error "a sequence number passed twice";
            end;
            passed[c.assoc][c.seq] := true;
            reference[c.assoc] := advance(c.seq, reference[c.assoc]);
            events := events + 1;
          else
            reference[c.assoc].drops := bump(reference[c.assoc].drops);
          end;
        end;
        if c.code = 0 & !c.stale & !c.tag_ok then
          error "a forged frame passed";
        end;
        verdicts := verdicts + 1;
      end;
      undefine commit;
    end;
    if slot_users > 1 then
      error "two accesses in one memory slot";
    end;

    -- Compute stage, three cycles after the grant
    if !isundefined(pipe[3].kind) then
      alias p: pipe[3] do
        if p.kind = G_HREAD then
          frames[p.frame].decisive := classify(frames[p.frame].seq, p.data) != 0;
          frames[p.frame].classed := true;
        elsif p.kind = G_COMMIT then
          alias c: commit do
            c.write_window := false;
            c.write_seqcnt := false;
            if c.stale then
              c.code := 0;
            else
              next := p.data;
              c.write_seqcnt := true;
              if !c.tag_ok then
                c.code := 1;
                next.fails := bump(next.fails);
              elsif c.decisive then
                -- The class from the header read can only have grown
                if classify(c.seq, reference[c.assoc]) = 0 then
                  error "early class said replayed or too old, the window says new";
                end;
                if p.data.top - c.seq >= WIN then
                  c.code := 3;
                else
                  c.code := 2;
                end;
                next.drops := bump(next.drops);
              else
                c.code := classify(c.seq, p.data);
                if c.code = 0 then
                  next := advance(c.seq, p.data);
                  c.write_window := true;
                else
                  next.drops := bump(next.drops);
                end;
              end;
              c.next := next;
            end;
          end;
        elsif p.kind = G_COUNT then
          -- Count response: every commit that wrote before the command is in it
          if p.data.fails < count_low.fails | p.data.drops < count_low.drops
             | p.data.top < count_low.top then
            error "count word misses a commit that wrote before the command";
          end;
          command := C_NONE;
          command_granted := false;
          undefine command_assoc;
          undefine count_low;
        end;
      end;
    end;

    -- Zeroing order and response of a clear, two cycles after the grant
    if !isundefined(pipe[2].kind) then
      if pipe[2].kind = G_CLEAR then
        events := events + 1;
        zero_pending := false;
        command := C_NONE;
        command_granted := false;
        undefine command_assoc;
      end;
    end;

    -- Statistics credits
    if events > 1 then
      error "two statistics events in one cycle";
    end;
    if events > credits then
      error "statistics event without a credit";
    end;
    credits := credits - events;
    if give then
      credits := credits + 1;
    end;

    -- Clear grant marks every frame of the association past beat 1 stale
    if granted & grant = G_CLEAR then
      for k: frame_t do
        if frames[k].in_table & frames[k].beat1 then
          if frames[k].assoc = command_assoc then
            frames[k].stale := true;
          end;
        end;
      end;
      command_granted := true;
      zero_pending := true;
      epoch[command_assoc] := 1;
    end;

    -- Commit grant: the entry leaves the table for the commit stages
    if granted & grant = G_COMMIT then
      commit.frame := grant_frame;
      commit.assoc := frames[grant_frame].assoc;
      commit.seq := frames[grant_frame].seq;
      commit.stale := frames[grant_frame].stale;
      commit.epoch := frames[grant_frame].epoch;
      commit.decisive := frames[grant_frame].decisive;
      commit.tag_ok := frames[grant_frame].genuine;
      forget(grant_frame);
      occupancy := occupancy - 1;
    end;
    if granted & grant = G_HREAD then
      frames[grant_frame].read_pending := false;
    end;
    if granted & grant = G_COUNT then
      command_granted := true;
    end;

    -- Ingress
    if take & rx_ready then
      if rx_beat = 0 then
        f := arrived;
        frames[f].assoc := a;
        frames[f].seq := s;
        frames[f].genuine := g;
        frames[f].in_table := true;
        occupancy := occupancy + 1;
        arrived := arrived + 1;
        rx_beat := 1;
      elsif rx_beat = 1 then
        frames[arrived - 1].beat1 := true;
        frames[arrived - 1].read_pending := true;
        frames[arrived - 1].epoch := epoch[frames[arrived - 1].assoc];
        rx_beat := 2;
      else
        frames[arrived - 1].icv := true;
        rx_beat := 0;
      end;
    end;

    -- Tag results in frame order
    if tag then
      frames[tags].tag_done := true;
      tags := tags + 1;
    end;

    -- Install command
    if op != C_NONE then
      command := op;
      command_assoc := a;
      command_granted := false;
      if op = C_CLEAR then
        clears_left := clears_left - 1;
      else
        counts_left := counts_left - 1;
        count_low := store[a];
      end;
    end;

    -- Advance the slot pipeline
    pipe[4] := pipe[3];
    undefine pipe[4].data;
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    undefine pipe[1];
    if granted then
      pipe[1].kind := grant;
      if grant = G_COMMIT then
        pipe[1].frame := grant_frame;
        pipe[1].assoc := commit.assoc;
      elsif grant = G_HREAD then
        pipe[1].frame := grant_frame;
        pipe[1].assoc := frames[grant_frame].assoc;
      else
        pipe[1].assoc := command_assoc;
      end;
    end;
  end;
end;

-- End of a run: start again so that only a stuck state is a deadlock
rule "all frames judged"
  verdicts = FRAMES & command = C_NONE & clears_left + counts_left = 0
  & forall k: age_t do isundefined(pipe[k].kind) end
==>
begin
  for a: assoc_t do
    if !same_window(store[a], reference[a]) then
      error "store differs from the reference after the last verdict";
    end;
  end;
  reset_all();
end;

invariant "table within its size"
  occupancy <= TABLE;

invariant "verdicts in frame order"
  verdicts <= tags & tags <= arrived;
