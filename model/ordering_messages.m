-- SIZES
-- The tree is scaled: leaves at level D = 3, cached pairs hold the nodes of
-- levels 2 and 3, and level PIN = 1 stands for level 8 of the design.
const
  D: 3;
  PIN: 1;
  LEAVES: 1 << D;
  PINPAIRS: (1 << PIN) - 1;
  SLOTS: 2;
  NSEQ: 3;                       -- admissions, jobs and commands together
  NCMD: 1;
  SETS: 1;
  WAYS: 2;
  FIFO_WORDS: 8;
  NACTIVE: 3;
  LEAF_0: 0;
  LEAF_1: 1;
  LEAF_2: 4;
  SIBCODES: 4;                   -- all current, all original, forged at D, forged at PIN + 1
  PINCODES: 3;                   -- both current, both original, left forged

-- RULE VARIANTS
-- The values below are the rules as recommended. The make fragment rebuilds
-- the model with each spec-as-written value to replay the findings.
  PIN_HOLD: 2;                   -- pin fill checked on 0 its pair, 1 its parent node, 2 both
  PIN_RANGE_PARENT: true;        -- pin fill range covers Lp - 1, where it reads node p
  INVALIDATE_AT_ISSUE: true;     -- else the pair is invalidated at admission
  RANGE_KEEPS_READ: true;        -- update keeps L + 1 until its step at L < PIN has issued
  ROOT_HELD: true;               -- configuration root held until the configuration runs

type
  SeqT: 0..NSEQ-1;
  CountT: 0..NSEQ;
  Content: 0..NSEQ;              -- 0 original block, k + 1 the block of update k
  Act: 0..NACTIVE-1;
  Value: record
    bad: boolean;
    c: array [Act] of Content;
  end;
  Tree: array [Act] of Content;
  LevelT: 0..D;
  LevelOpt: -1..D;
  NodeT: 0..2*LEAVES-1;
  PinT: 1..PINPAIRS;
  HalfT: 0..1;
  SetT: 0..SETS-1;
  WayT: 0..WAYS-1;
  WayOpt: -1..WAYS-1;
  Words: 0..FIFO_WORDS;
  MsgSize: 0..5;
  Choice: 0..2;                  -- 0 current, 1 original tree, 2 forged

  LineState: enum { INVALID, PENDING, VALID };
  Line: record
    state: LineState;
    pair: NodeT;
    owner: SeqT;
    half: array [HalfT] of Value;
  end;
  PinPair: record
    valid: boolean;
    half: array [HalfT] of Value;
    dirty: array [HalfT] of boolean;
  end;

  Kind: enum { VERIFY, UPDATE, PINFILL, FLUSH, CONFIG };
  Status: enum { IDLE, ACTIVE, DONE };
  Decision: enum { UNDECIDED, PASSED, FAILED };
  Job: record
    kind: Kind;
    status: Status;
    leaf: Act;
    pair: NodeT;                 -- pin fill
    data: Value;                 -- verify leaf, update new leaf, pin fill left
    old: Value;                  -- update old leaf, pin fill right
    sib: array [LevelT] of Value;
    fetched: boolean;
    newpath: boolean;
    level: LevelT;               -- level of the next step
    busy: boolean;
    echo: boolean;               -- echo result still to come
    results: 0..3;
    own: Value;
    lo: LevelOpt;                -- write range lo..hi, empty when hi < lo
    hi: LevelOpt;
    reader: boolean;
    inst: array [LevelT] of WayOpt;
    decided: Decision;
    passed: boolean;             -- verdict, kept for the covers
    wbNext: LevelOpt;
    verdictSent: boolean;
    reserved: Words;
    freshRoot: boolean;          -- configuration: root of the current tree, else the original tree
    rootArrived: boolean;
  end;
  Rank: -FIFO_WORDS..NSEQ*100000 + NSEQ*10000;

var
  cache: array [SetT] of array [WayT] of Line;
  pin: array [PinT] of PinPair;
  rootValid: boolean;
  rootValue: Value;
  rootDirty: boolean;
  job: array [SeqT] of Job;
  nextSeq: CountT;
  cur: Tree;                     -- tree as decided so far, what the fabric can know
  shortMsgs: Words;              -- one-word messages in the FIFO
  longMsgs: 0..FIFO_WORDS/5;     -- write-backs in the FIFO
  words: Words;
  reserved: Words;

-- TREE ARITHMETIC
function pow2(k: 0..D+1): 0..2*LEAVES;
begin
  return 1 << k;
end;

function level(n: NodeT): LevelT;
var m: NodeT; l: LevelT;
begin
  m := n; l := 0;
  while m > 1 do m := m / 2; l := l + 1; end;
  return l;
end;

function activeLeaf(a: Act): 0..LEAVES-1;
begin
  if a = 0 then return LEAF_0; elsif a = 1 then return LEAF_1; else return LEAF_2; end;
end;

function pathNode(a: Act; l: LevelT): NodeT;
begin
  return (LEAVES + activeLeaf(a)) / pow2(D - l);
end;

function under(a: Act; n: NodeT): boolean;
begin
  return n >= 1 & pathNode(a, level(n)) = n;
end;

function setOf(p: NodeT): SetT;
begin
  return p % SETS;
end;

function badValue(): Value;
var v: Value;
begin
  v.bad := true;
  for a: Act do v.c[a] := 0; end;
  return v;
end;

function truth(n: NodeT; t: Tree): Value;
var v: Value;
begin
  v.bad := false;
  for a: Act do
    if under(a, n) then v.c[a] := t[a]; else v.c[a] := 0; end;
  end;
  return v;
end;

function originalTree(): Tree;
var t: Tree;
begin
  for a: Act do t[a] := 0; end;
  return t;
end;

-- Leaves under one child are disjoint from those under the other, so the
-- merge is injective. Operand order is not modelled.
function hash(l: Value; r: Value): Value;
var v: Value;
begin
  if l.bad | r.bad then return badValue(); end;
  v.bad := false;
  for a: Act do
    if l.c[a] > r.c[a] then v.c[a] := l.c[a]; else v.c[a] := r.c[a]; end;
  end;
  return v;
end;

function choiceValue(n: NodeT; ch: Choice): Value;
begin
  if ch = 0 then return truth(n, cur);
  elsif ch = 1 then return truth(n, originalTree());
  else return badValue();
  end;
end;

-- SERIAL REFERENCE
-- Tree after the entries admitted before position s, applied one by one.
function serialTree(s: CountT): Tree;
var t: Tree;
begin
  t := originalTree();
  for k: SeqT do
    if k < s then
      if job[k].status = IDLE then error "serial reference reaches past admission"; end;
      if job[k].kind = UPDATE then
        if job[k].decided = UNDECIDED then
          error "a step depends on an earlier update that has not decided";
        end;
        if job[k].decided = PASSED then t[job[k].leaf] := k + 1; end;
      elsif job[k].kind = CONFIG then
        if job[k].status != DONE then error "a step passes an unfinished configuration"; end;
        if !job[k].freshRoot then t := originalTree(); end;
      end;
    end;
  end;
  return t;
end;

function serialValue(n: NodeT; s: CountT): Value;
begin
  return truth(n, serialTree(s));
end;

-- Only updates on leaves under n can change it.
function serialValueAt(n: NodeT; s: CountT): Value;
var t: Tree;
begin
  t := originalTree();
  for k: SeqT do
    if k < s & job[k].kind = UPDATE & under(job[k].leaf, n) then
      if job[k].decided = UNDECIDED then
        error "a step depends on an earlier update that has not decided";
      end;
      if job[k].decided = PASSED then t[job[k].leaf] := k + 1; end;
    elsif k < s & job[k].kind = CONFIG & job[k].status = DONE & !job[k].freshRoot then
      t := originalTree();
    end;
  end;
  return truth(n, t);
end;

function laterWrote(s: SeqT; n: NodeT): boolean;
begin
  for k: SeqT do
    if k > s & job[k].status != IDLE & job[k].kind = UPDATE & under(job[k].leaf, n)
       & job[k].decided = PASSED
       & (job[k].status = DONE | (job[k].newpath & job[k].level < level(n))) then
      return true;
    end;
  end;
  return false;
end;

-- Start states have every pinned pair valid.
function serialPinValid(q: NodeT; s: CountT): boolean;
var v: boolean;
begin
  v := true;
  for k: SeqT do
    if k < s & job[k].kind = CONFIG then
      v := false;
    elsif k < s & job[k].kind = PINFILL & job[k].pair = q then
      if job[k].status != DONE then error "a step passes an unfinished pin fill of its pair"; end;
      v := job[k].passed;
    end;
  end;
  return v;
end;

function siblingNode(a: Act; l: LevelT): NodeT;
var n: NodeT;
begin
  n := pathNode(a, l);
  return (n % 2 = 0) ? n + 1 : n - 1;
end;

function inputsMatch(s: SeqT; leafValue: Value): boolean;
begin
  if leafValue != serialValueAt(LEAVES + activeLeaf(job[s].leaf), s) | !job[s].fetched then
    return false;
  end;
  for l := D to PIN + 1 by -1 do
    if job[s].sib[l] != serialValueAt(siblingNode(job[s].leaf, l), s) then return false; end;
  end;
  return true;
end;

procedure checkRead(s: SeqT; n: NodeT; v: Value);
begin
  if laterWrote(s, n) then error "a read sees the write of a later job"; end;
  if v != serialValueAt(n, s) then error "a read misses an earlier write"; end;
end;

-- ANCHORS AND HOLDS
function pairLevel(p: NodeT): LevelT;
begin
  return level(p) + 1;
end;

function anchorNode(k: SeqT): NodeT;
begin
  if job[k].kind = PINFILL then
    return job[k].pair * pow2(D - pairLevel(job[k].pair) + 1);
  end;
  return LEAVES + activeLeaf(job[k].leaf);
end;

function pairAt(k: SeqT; l: LevelT): NodeT;
begin
  if l = 0 then return 0; end;
  return anchorNode(k) / pow2(D - l + 1);
end;

function isJob(k: SeqT): boolean;
begin
  return job[k].kind = VERIFY | job[k].kind = UPDATE | job[k].kind = PINFILL;
end;

function inRange(k: SeqT; l: LevelT): boolean;
begin
  return job[k].lo <= l & l <= job[k].hi;
end;

function heldByRange(s: SeqT; l: LevelT; p: NodeT): boolean;
begin
  for k: SeqT do
    if k < s & job[k].status = ACTIVE & isJob(k) & pairAt(k, l) = p & inRange(k, l) then
      return true;
    end;
  end;
  return false;
end;

function heldByReader(s: SeqT; l: LevelT; p: NodeT): boolean;
begin
  for k: SeqT do
    if k < s & job[k].status = ACTIVE & isJob(k) & pairAt(k, l) = p & l >= PIN & job[k].reader then
      return true;
    end;
  end;
  return false;
end;

function heldAt(s: SeqT; l: LevelT; p: NodeT; writes: boolean): boolean;
begin
  return heldByRange(s, l, p) | (writes & heldByReader(s, l, p));
end;

function cmdHeld(s: SeqT): boolean;
begin
  for k: SeqT do
    if k < s & job[k].status = ACTIVE & !isJob(k) then return true; end;
  end;
  return false;
end;

function pinHeld(s: SeqT): boolean;
var lp: LevelT;
begin
  lp := pairLevel(job[s].pair);
  if PIN_HOLD != 1 & heldAt(s, lp, job[s].pair, true) then return true; end;
  if PIN_HOLD != 0 & heldAt(s, lp - 1, pairAt(s, lp - 1), false) then return true; end;
  return false;
end;

function earlierActive(s: SeqT): boolean;
begin
  for k: SeqT do
    if k < s & job[k].status != DONE then return true; end;
  end;
  return false;
end;

function activeJobs(): CountT;
var n: CountT;
begin
  n := 0;
  for k: SeqT do
    if job[k].status = ACTIVE & isJob(k) then n := n + 1; end;
  end;
  return n;
end;

function commands(): CountT;
var n: CountT;
begin
  n := 0;
  for k: SeqT do
    if job[k].status != IDLE & !isJob(k) then n := n + 1; end;
  end;
  return n;
end;

-- CACHE LOOKUP
function findWay(p: NodeT): WayOpt;
begin
  for w: WayT do
    if cache[setOf(p)][w].state != INVALID & cache[setOf(p)][w].pair = p then return w; end;
  end;
  return -1;
end;

function isFree(p: NodeT; w: WayT): boolean;
begin
  return cache[setOf(p)][w].state != PENDING;
end;

function anyFree(p: NodeT): boolean;
begin
  return exists w: WayT do isFree(p, w) end;
end;

-- EGRESS
function room(): Words;
begin
  return FIFO_WORDS - words - reserved;
end;

procedure reserve(s: SeqT; n: Words);
begin
  assert room() >= n "reservation without room";
  reserved := reserved + n;
  job[s].reserved := n;
end;

procedure unreserve(s: SeqT);
begin
  reserved := reserved - job[s].reserved;
  job[s].reserved := 0;
end;

procedure push(n: MsgSize);
begin
  assert words + n <= FIFO_WORDS "egress overflow";
  if n = 5 then longMsgs := longMsgs + 1; else shortMsgs := shortMsgs + 1; end;
  words := words + n;
end;

procedure emit(s: SeqT; n: MsgSize);
begin
  if job[s].reserved < n then error "a message without reserved room"; end;
  job[s].reserved := job[s].reserved - n;
  reserved := reserved - n;
  push(n);
end;

procedure emitWriteBack(s: SeqT; l: LevelT);
begin
  if job[s].verdictSent | job[s].wbNext != l then error "write-backs out of order"; end;
  job[s].wbNext := l - 1;
  emit(s, 5);
end;

procedure emitVerdict(s: SeqT);
begin
  if job[s].verdictSent then error "second verdict"; end;
  if job[s].kind = UPDATE & job[s].decided = PASSED & job[s].wbNext != PIN then
    error "update verdict before its last cached write-back";
  end;
  job[s].verdictSent := true;
  emit(s, 1);
end;

procedure emitRelease(s: SeqT);
begin
  if !job[s].verdictSent then error "release before verdict"; end;
  emit(s, 1);
end;

-- JOB RECORDS
procedure clearJob(s: SeqT);
begin
  undefine job[s].pair;
  undefine job[s].data;
  undefine job[s].old;
  undefine job[s].sib;
  undefine job[s].fetched;
  undefine job[s].newpath;
  undefine job[s].level;
  undefine job[s].busy;
  undefine job[s].echo;
  undefine job[s].results;
  undefine job[s].own;
  undefine job[s].lo;
  undefine job[s].hi;
  undefine job[s].reader;
  undefine job[s].inst;
  undefine job[s].wbNext;
  undefine job[s].verdictSent;
  undefine job[s].reserved;
  undefine job[s].rootArrived;
end;

procedure finish(s: SeqT);
var q: NodeT;
begin
  if job[s].kind = PINFILL then q := job[s].pair; end;
  assert job[s].reserved = 0 "reserved room left at the end of a job";
  job[s].status := DONE;
  clearJob(s);
  if job[s].kind = PINFILL then job[s].pair := q; end;
  if job[s].kind != UPDATE then undefine job[s].leaf; end;
  if job[s].kind != CONFIG then undefine job[s].freshRoot; end;
  if job[s].kind = VERIFY then undefine job[s].passed; end;
end;

procedure startJob(k: Kind);
var s: SeqT;
begin
  s := nextSeq;
  nextSeq := nextSeq + 1;
  clearJob(s);
  job[s].kind := k;
  job[s].status := ACTIVE;
  job[s].busy := false;
  job[s].reserved := 0;
  job[s].reader := false;
  job[s].lo := 0;
  job[s].hi := -1;
  job[s].verdictSent := false;
  job[s].decided := UNDECIDED;
  job[s].passed := false;
  for l: LevelT do job[s].inst[l] := -1; end;
end;

-- PROGRESS
-- Every rule but "idle" raises this rank, and deadlock detection is on, so
-- every run ends in the idle state with all jobs finished and the FIFO read.
function dirtyCount(): 0..2*PINPAIRS+1;
var n: 0..2*PINPAIRS+1;
begin
  n := rootDirty ? 1 : 0;
  for q: PinT do
    for h: HalfT do
      if pin[q].dirty[h] then n := n + 1; end;
    end;
  end;
  return n;
end;

function jobProgress(k: SeqT): 0..1000;
begin
  if job[k].status = IDLE then return 0; end;
  if job[k].status = DONE then return 1000; end;
  switch job[k].kind
  case VERIFY:
    return (job[k].fetched ? 1 : 0) + 10 * (D - job[k].level)
           + (job[k].busy ? (job[k].echo ? 2 : 3) : 0);
  case UPDATE:
    return (job[k].fetched ? 1 : 0) + (job[k].newpath ? 10 * (D + 1) : 0)
           + 10 * (D - job[k].level) + (job[k].busy ? 3 : 0);
  case PINFILL:
    return job[k].busy ? 4 - job[k].results : 0;
  case FLUSH:
    return 10 - dirtyCount();
  case CONFIG:
    return job[k].rootArrived ? 1 : 0;
  end;
  return 0;
end;

function rank(): Rank;
var r: Rank;
begin
  r := nextSeq * 100000 - words;
  for k: SeqT do r := r + 10 * jobProgress(k); end;
  return r;
end;

procedure progressed(before: Rank);
begin
  if rank() <= before then error "a rule fired without progress"; end;
end;

-- START
function startPair(i: 0..4): NodeT;
var p: NodeT;
begin
  if i = 0 then return 0; end;
  if i = 1 then p := pathNode(0, D - 1);
  elsif i = 2 then p := pathNode(NACTIVE - 1, D - 1);
  elsif i = 3 then p := pathNode(0, D - 2);
  else p := pathNode(NACTIVE - 1, D - 2);
  end;
  if level(p) < PIN then return 0; end;
  return p;
end;

procedure preload(w: WayT; p: NodeT);
begin
  if p != 0 & findWay(p) = -1 & cache[setOf(p)][w].state = INVALID then
    cache[setOf(p)][w].state := VALID;
    cache[setOf(p)][w].pair := p;
    cache[setOf(p)][w].half[0] := truth(2 * p, originalTree());
    cache[setOf(p)][w].half[1] := truth(2 * p + 1, originalTree());
  end;
end;

ruleset start: 0..2 do
  startstate "cache preload"
  begin
    for s: SetT do
      for w: WayT do
        undefine cache[s][w];
        cache[s][w].state := INVALID;
      end;
    end;
    if start >= 1 then preload(0, startPair(1)); end;
    if start = 2 then preload(1, startPair(4)); end;
    for q: PinT do
      pin[q].valid := true;
      pin[q].half[0] := truth(2 * q, originalTree());
      pin[q].half[1] := truth(2 * q + 1, originalTree());
      pin[q].dirty[0] := false;
      pin[q].dirty[1] := false;
    end;
    rootValid := true;
    rootValue := truth(1, originalTree());
    rootDirty := false;
    for s: SeqT do
      undefine job[s];
      job[s].status := IDLE;
    end;
    nextSeq := 0;
    cur := originalTree();
    shortMsgs := 0;
    longMsgs := 0;
    words := 0;
    reserved := 0;
  end;
end;

-- ADMISSION
ruleset a: Act; ch: 0..1 do
  rule "admit verify"
    nextSeq < NSEQ & activeJobs() < SLOTS
  ==>
  var s: SeqT; before: Rank;
  begin
    before := rank();
    s := nextSeq;
    startJob(VERIFY);
    job[s].leaf := a;
    job[s].data := choiceValue(LEAVES + activeLeaf(a), ch);
    job[s].fetched := false;
    job[s].level := D;
    job[s].reader := true;
    progressed(before);
  end;

  rule "admit update"
    nextSeq < NSEQ & activeJobs() < SLOTS
  ==>
  var s: SeqT; before: Rank;
  begin
    before := rank();
    s := nextSeq;
    startJob(UPDATE);
    job[s].leaf := a;
    job[s].data := truth(LEAVES + activeLeaf(a), originalTree());
    job[s].data.c[a] := s + 1;
    job[s].old := choiceValue(LEAVES + activeLeaf(a), ch);
    job[s].fetched := false;
    job[s].newpath := false;
    job[s].level := D;
    job[s].reader := true;
    job[s].lo := 0;
    job[s].hi := D;
    job[s].wbNext := D;
    progressed(before);
  end;
end;

ruleset q: PinT; code: 0..PINCODES-1 do
  rule "admit pin fill"
    nextSeq < NSEQ & activeJobs() < SLOTS
  ==>
  var s: SeqT; before: Rank;
  begin
    before := rank();
    s := nextSeq;
    startJob(PINFILL);
    job[s].pair := q;
    job[s].data := choiceValue(2 * q, code = 2 ? 2 : code);
    job[s].old := choiceValue(2 * q + 1, code = 2 ? 0 : code);
    job[s].lo := PIN_RANGE_PARENT ? pairLevel(q) - 1 : pairLevel(q);
    job[s].hi := pairLevel(q);
    if !INVALIDATE_AT_ISSUE then pin[q].valid := false; end;
    progressed(before);
  end;
end;

rule "admit flush"
  nextSeq < NSEQ & commands() < NCMD
==>
var s: SeqT; before: Rank;
begin
  before := rank();
  s := nextSeq;
  startJob(FLUSH);
  progressed(before);
end;

ruleset fresh: boolean do
  rule "admit configuration"
    nextSeq < NSEQ & commands() < NCMD
  ==>
  var s: SeqT; before: Rank;
  begin
    before := rank();
    s := nextSeq;
    startJob(CONFIG);
    job[s].freshRoot := fresh;
    job[s].rootArrived := false;
    progressed(before);
  end;
end;

-- NODE FETCH
ruleset s: SeqT; code: 0..SIBCODES-1 do
  rule "node fetch"
    job[s].status = ACTIVE & (job[s].kind = VERIFY | job[s].kind = UPDATE) & !job[s].fetched
  ==>
  var n: NodeT; ch: Choice; before: Rank;
  begin
    before := rank();
    for l := D to PIN + 1 by -1 do
      n := pathNode(job[s].leaf, l);
      n := (n % 2 = 0) ? n + 1 : n - 1;
      if code < 2 then ch := code;
      elsif (code = 2 & l = D) | (code = 3 & l = PIN + 1) then ch := 2;
      else ch := 0;
      end;
      job[s].sib[l] := choiceValue(n, ch);
    end;
    job[s].fetched := true;
    progressed(before);
  end;
end;

-- VERIFY
procedure verifyVerdict(s: SeqT; pass: boolean; atPin: boolean);
var w: WayOpt; p: NodeT; n: NodeT;
begin
  if pass & job[s].data != serialValueAt(LEAVES + activeLeaf(job[s].leaf), s) then
    error "verify PASS on a leaf that differs from the serial tree";
  end;
  if !pass & atPin & inputsMatch(s, job[s].data) & serialPinValid(pairAt(s, PIN), s) then
    error "verify FAIL although its inputs match the serial tree";
  end;
  for l: LevelT do
    w := job[s].inst[l];
    if w != -1 then
      p := pairAt(s, l);
      alias line: cache[setOf(p)][w] do
        if line.state != PENDING | line.owner != s | line.pair != p then
          error "the owner's pending line was replaced";
        end;
        if pass then
          if isundefined(line.half[0].bad) | isundefined(line.half[1].bad) then
            error "line validated before its echo";
          end;
          line.state := VALID;
          undefine line.owner;
        else
          undefine line;
          line.state := INVALID;
        end;
      end;
    end;
  end;
  job[s].passed := pass;
  emitVerdict(s);
  emitRelease(s);
  finish(s);
end;

function verifyInstalls(s: SeqT): boolean;
var l: LevelT; p: NodeT;
begin
  l := job[s].level;
  if job[s].echo | l < PIN + 1 then return false; end;
  p := pairAt(s, l);
  return findWay(p) = -1 & anyFree(p);
end;

ruleset s: SeqT do
  rule "verify step"
    job[s].status = ACTIVE & job[s].kind = VERIFY & !job[s].busy
    & (job[s].level = D | job[s].fetched) & !cmdHeld(s)
    & !heldAt(s, job[s].level, pairAt(s, job[s].level), false)
    & room() >= 2
  ==>
  var l: LevelT; before: Rank;
  begin
    before := rank();
    l := job[s].level;
    if l = D then
      job[s].own := job[s].data;
      job[s].echo := false;
    else
      job[s].own := hash(job[s].own, job[s].sib[l + 1]);
      job[s].echo := job[s].inst[l + 1] != -1;
    end;
    job[s].busy := true;
    reserve(s, 2);
    progressed(before);
  end;
end;

ruleset s: SeqT; w: WayT do
  rule "verify result"
    job[s].status = ACTIVE & job[s].kind = VERIFY & job[s].busy
    & (verifyInstalls(s) ? isFree(pairAt(s, job[s].level), w) : w = 0)
  ==>
  var l: LevelT; p: NodeT; n: NodeT; x: NodeT; hw: WayOpt; stored: Value; before: Rank;
  begin
    before := rank();
    l := job[s].level;
    n := pathNode(job[s].leaf, l);
    if job[s].echo then
      x := pathNode(job[s].leaf, l + 1);
      p := pairAt(s, l + 1);
      alias line: cache[setOf(p)][job[s].inst[l + 1]] do
        if line.state != PENDING | line.owner != s | line.pair != p then
          error "echo for a line the job does not own";
        end;
        line.half[1 - x % 2] := job[s].sib[l + 1];
      end;
      job[s].echo := false;
    elsif l >= PIN + 1 then
      p := pairAt(s, l);
      hw := findWay(p);
      if hw != -1 & cache[setOf(p)][hw].state = VALID then
        stored := cache[setOf(p)][hw].half[n % 2];
        checkRead(s, n, stored);
        verifyVerdict(s, stored = job[s].own, false);
      else
        if hw = -1 & anyFree(p) then
          alias line: cache[setOf(p)][w] do
            if line.state = PENDING then error "install replaces a pending line"; end;
            undefine line;
            line.state := PENDING;
            line.pair := p;
            line.owner := s;
            line.half[n % 2] := job[s].own;
          end;
          job[s].inst[l] := w;
        end;
        job[s].busy := false;
        job[s].level := l - 1;
        unreserve(s);
      end;
    else
      p := pairAt(s, l);
      if pin[p].valid then
        stored := pin[p].half[n % 2];
        checkRead(s, n, stored);
        verifyVerdict(s, stored = job[s].own, true);
      else
        verifyVerdict(s, false, true);
      end;
    end;
    progressed(before);
  end;
end;

-- UPDATE
function updateRoom(s: SeqT): Words;
var l: LevelT;
begin
  l := job[s].level;
  if !job[s].newpath then return 2; end;
  if l = PIN + 1 then return 6; end;
  if l > PIN + 1 then return 5; end;
  if l = 0 then return 1; end;
  return 0;
end;

procedure updateFail(s: SeqT; atPin: boolean);
begin
  if atPin & inputsMatch(s, job[s].old) & serialPinValid(pairAt(s, PIN), s) then
    error "update FAIL although its inputs match the serial tree";
  end;
  job[s].decided := FAILED;
  job[s].reader := false;
  job[s].hi := -1;
  emitVerdict(s);
  emitRelease(s);
  finish(s);
end;

procedure updatePass(s: SeqT);
var n: NodeT;
begin
  if job[s].old != serialValueAt(LEAVES + activeLeaf(job[s].leaf), s) then
    error "update passes with an old leaf that differs from the serial tree";
  end;
  for l := D to PIN + 1 by -1 do
    n := siblingNode(job[s].leaf, l);
    if job[s].sib[l] != serialValueAt(n, s) then
      error "update passes with a sibling that differs from the serial tree";
    end;
  end;
  job[s].decided := PASSED;
  job[s].passed := true;
  cur[job[s].leaf] := s + 1;
  job[s].reader := false;
  job[s].newpath := true;
  job[s].level := D;
end;

procedure checkWrite(s: SeqT; n: NodeT; before: Value; after: Value);
begin
  if laterWrote(s, n) then error "a write overtakes a later job's write"; end;
  if before != serialValueAt(n, s) then error "a write comes before an earlier write"; end;
  if after != serialValueAt(n, s + 1) then error "a write does not give the serial tree"; end;
end;

ruleset s: SeqT do
  rule "update step"
    job[s].status = ACTIVE & job[s].kind = UPDATE & !job[s].busy
    & (job[s].level = D | job[s].fetched) & !cmdHeld(s)
    & !heldAt(s, job[s].level, pairAt(s, job[s].level), job[s].newpath)
    & room() >= updateRoom(s)
  ==>
  var l: LevelT; x: NodeT; p: NodeT; sibling: Value; before: Rank;
  begin
    before := rank();
    l := job[s].level;
    if !job[s].newpath then
      if l = D then job[s].own := job[s].old;
      else job[s].own := hash(job[s].own, job[s].sib[l + 1]);
      end;
    else
      if l = D then
        job[s].own := job[s].data;
      elsif l >= PIN then
        job[s].own := hash(job[s].own, job[s].sib[l + 1]);
      else
        x := pathNode(job[s].leaf, l + 1);
        x := (x % 2 = 0) ? x + 1 : x - 1;
        p := pairAt(s, l + 1);
        sibling := pin[p].half[x % 2];
        checkRead(s, x, sibling);
        job[s].own := hash(job[s].own, sibling);
      end;
      if RANGE_KEEPS_READ then job[s].hi := l; end;
    end;
    reserve(s, updateRoom(s));
    job[s].busy := true;
    progressed(before);
  end;

  rule "update result"
    job[s].status = ACTIVE & job[s].kind = UPDATE & job[s].busy
  ==>
  var l: LevelT; n: NodeT; p: NodeT; hw: WayOpt; ok: boolean; stored: Value; before: Rank;
  begin
    before := rank();
    l := job[s].level;
    n := pathNode(job[s].leaf, l);
    p := pairAt(s, l);
    if !job[s].newpath then
      ok := true;
      if l >= PIN + 1 then
        hw := findWay(p);
        if hw != -1 & cache[setOf(p)][hw].state = VALID then
          stored := cache[setOf(p)][hw].half[n % 2];
          checkRead(s, n, stored);
          ok := stored = job[s].own;
        end;
      elsif pin[p].valid then
        stored := pin[p].half[n % 2];
        checkRead(s, n, stored);
        ok := stored = job[s].own;
      else
        ok := false;
      end;
      if !ok then
        updateFail(s, l = PIN);
      else
        job[s].busy := false;
        unreserve(s);
        if l > PIN then job[s].level := l - 1; else updatePass(s); end;
      end;
    else
      if l >= PIN + 1 then
        hw := findWay(p);
        if hw != -1 & cache[setOf(p)][hw].state = PENDING then
          error "update writes a pair that has a pending line";
        end;
        if hw != -1 then
          alias line: cache[setOf(p)][hw] do
            checkWrite(s, n, line.half[n % 2], job[s].own);
            line.half[n % 2] := job[s].own;
          end;
        elsif job[s].own != serialValueAt(n, s + 1) then
          error "a write does not give the serial tree";
        end;
        emitWriteBack(s, l);
        if l = PIN + 1 then emitVerdict(s); end;
      elsif l >= 1 then
        if pin[p].valid then checkWrite(s, n, pin[p].half[n % 2], job[s].own); end;
        pin[p].half[n % 2] := job[s].own;
        pin[p].dirty[n % 2] := true;
      else
        if rootValid then checkWrite(s, 1, rootValue, job[s].own); end;
        rootValue := job[s].own;
        rootDirty := true;
      end;
      if l = 0 then
        emitRelease(s);
        finish(s);
      else
        if RANGE_KEEPS_READ & l <= PIN then job[s].hi := l; else job[s].hi := l - 1; end;
        job[s].level := l - 1;
        job[s].busy := false;
        unreserve(s);
      end;
    end;
    progressed(before);
  end;
end;

-- PIN FILL
ruleset s: SeqT do
  rule "pin fill step"
    job[s].status = ACTIVE & job[s].kind = PINFILL & !job[s].busy
    & !cmdHeld(s) & !pinHeld(s) & room() >= 2
  ==>
  var before: Rank;
  begin
    before := rank();
    if INVALIDATE_AT_ISSUE then pin[job[s].pair].valid := false; end;
    job[s].busy := true;
    job[s].results := 3;
    reserve(s, 2);
    progressed(before);
  end;

  rule "pin fill result"
    job[s].status = ACTIVE & job[s].kind = PINFILL & job[s].busy
  ==>
  var q: NodeT; ok: boolean; parent: Value; valid: boolean; before: Rank;
  begin
    before := rank();
    q := job[s].pair;
    if job[s].results > 1 then
      job[s].results := job[s].results - 1;
    else
      if q = 1 then
        valid := rootValid; parent := rootValue;
      else
        valid := pin[q / 2].valid; parent := pin[q / 2].half[q % 2];
      end;
      ok := false;
      if valid then
        checkRead(s, q, parent);
        ok := hash(job[s].data, job[s].old) = parent;
      end;
      if !ok & job[s].data = serialValueAt(2 * q, s) & job[s].old = serialValueAt(2 * q + 1, s)
         & (q = 1 | serialPinValid(q / 2, s)) then
        error "pin fill FAIL although its children match the serial tree";
      end;
      if ok then
        if job[s].data != serialValueAt(2 * q, s) | job[s].old != serialValueAt(2 * q + 1, s) then
          error "pin fill PASS with children that differ from the serial tree";
        end;
        pin[q].half[0] := job[s].data;
        pin[q].half[1] := job[s].old;
        pin[q].valid := true;
      end;
      job[s].passed := ok;
      emitVerdict(s);
      emitRelease(s);
      finish(s);
    end;
    progressed(before);
  end;
end;

-- COMMANDS
function dirtyNode(): NodeT;
begin
  if rootDirty then return 1; end;
  for q: PinT do
    for h: HalfT do
      if pin[q].dirty[h] then return 2 * q + h; end;
    end;
  end;
  return 0;
end;

ruleset s: SeqT do
  rule "flush write-back"
    job[s].status = ACTIVE & job[s].kind = FLUSH & !earlierActive(s)
    & dirtyNode() != 0 & room() >= 5
  ==>
  var n: NodeT; v: Value; before: Rank;
  begin
    before := rank();
    n := dirtyNode();
    if n = 1 then
      v := rootValue; rootDirty := false;
    else
      v := pin[n / 2].half[n % 2]; pin[n / 2].dirty[n % 2] := false;
    end;
    if v != serialValue(n, s) then error "flush writes back a node that differs from the serial tree"; end;
    push(5);
    progressed(before);
  end;

  rule "flush done"
    job[s].status = ACTIVE & job[s].kind = FLUSH & !earlierActive(s)
    & dirtyNode() = 0 & room() >= 1
  ==>
  var before: Rank;
  begin
    before := rank();
    push(1);
    finish(s);
    progressed(before);
  end;

  rule "configuration root result"
    job[s].status = ACTIVE & job[s].kind = CONFIG & !job[s].rootArrived
  ==>
  var before: Rank;
  begin
    before := rank();
    job[s].rootArrived := true;
    if !ROOT_HELD then
      rootValue := job[s].freshRoot ? truth(1, cur) : truth(1, originalTree());
    end;
    progressed(before);
  end;

  rule "configuration"
    job[s].status = ACTIVE & job[s].kind = CONFIG & !earlierActive(s) & job[s].rootArrived
  ==>
  var before: Rank;
  begin
    before := rank();
    for t: SetT do
      for w: WayT do
        if cache[t][w].state = PENDING then error "configuration clears a pending line"; end;
        undefine cache[t][w];
        cache[t][w].state := INVALID;
      end;
    end;
    for q: PinT do
      pin[q].valid := false;
      pin[q].dirty[0] := false;
      pin[q].dirty[1] := false;
    end;
    if ROOT_HELD then
      rootValue := job[s].freshRoot ? serialValue(1, s) : truth(1, originalTree());
    end;
    rootValid := true;
    rootDirty := false;
    if !job[s].freshRoot then cur := originalTree(); end;
    finish(s);
    progressed(before);
  end;
end;

-- EGRESS READER
-- The reader takes any complete message, which includes every in-order read
-- of the real FIFO.
rule "egress read of a short message"
  shortMsgs > 0
==>
var before: Rank;
begin
  before := rank();
  shortMsgs := shortMsgs - 1;
  words := words - 1;
  progressed(before);
end;

rule "egress read of a write-back"
  longMsgs > 0
==>
var before: Rank;
begin
  before := rank();
  longMsgs := longMsgs - 1;
  words := words - 5;
  progressed(before);
end;

-- END OF A RUN
function allDone(): boolean;
begin
  return nextSeq = NSEQ & forall k: SeqT do job[k].status = DONE end;
end;

rule "idle"
  allDone() & words = 0
==>
begin
end;

function finalTreeOK(): boolean;
var t: Tree;
begin
  t := serialTree(NSEQ);
  for s: SetT do
    for w: WayT do
      if cache[s][w].state = PENDING then return false; end;
      if cache[s][w].state = VALID then
        if cache[s][w].half[0] != truth(2 * cache[s][w].pair, t)
           | cache[s][w].half[1] != truth(2 * cache[s][w].pair + 1, t) then
          return false;
        end;
      end;
    end;
  end;
  for q: PinT do
    if pin[q].valid & (pin[q].half[0] != truth(2 * q, t) | pin[q].half[1] != truth(2 * q + 1, t)) then
      return false;
    end;
  end;
  return !rootValid | rootValue = truth(1, t);
end;

-- PROPERTIES
invariant "no forged node is held as valid"
  (forall s: SetT do forall w: WayT do
     cache[s][w].state = VALID -> (!cache[s][w].half[0].bad & !cache[s][w].half[1].bad)
   end end)
  & (forall q: PinT do !pin[q].half[0].bad & !pin[q].half[1].bad end)
  & !rootValue.bad;

function stepHeld(s: SeqT): boolean;
begin
  if cmdHeld(s) then return true; end;
  switch job[s].kind
  case VERIFY:
    return heldAt(s, job[s].level, pairAt(s, job[s].level), false);
  case UPDATE:
    return heldAt(s, job[s].level, pairAt(s, job[s].level), job[s].newpath);
  case PINFILL:
    return pinHeld(s);
  end;
  return false;
end;

invariant "a step clear at issue stays clear until its result is handled"
  forall s: SeqT do
    (job[s].status = ACTIVE & isJob(s) & job[s].busy) -> !stepHeld(s)
  end;

invariant "at most one line for a pair"
  forall s: SetT do forall v: WayT do forall w: WayT do
    (v != w & cache[s][v].state != INVALID & cache[s][w].state != INVALID)
      -> cache[s][v].pair != cache[s][w].pair
  end end end;

invariant "egress room never negative"
  words + reserved <= FIFO_WORDS;

invariant "final tree equals the serial application of passing updates"
  allDone() -> finalTreeOK();

-- COVERS
function readyUpdateHeldByVerify(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = UPDATE & !job[s].busy & job[s].newpath
       & !heldByRange(s, job[s].level, pairAt(s, job[s].level))
       & heldByReader(s, job[s].level, pairAt(s, job[s].level)) then
      return true;
    end;
  end;
  return false;
end;

function verifyHeldByUpdate(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = VERIFY & !job[s].busy then
      for k: SeqT do
        if k < s & job[k].status = ACTIVE & job[k].kind = UPDATE & job[k].newpath
           & pairAt(k, job[s].level) = pairAt(s, job[s].level) & inRange(k, job[s].level) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function updatesShareAncestor(): boolean;
begin
  for s: SeqT do
    for k: SeqT do
      if k < s & job[s].status = ACTIVE & job[k].status = ACTIVE
         & job[s].kind = UPDATE & job[k].kind = UPDATE & job[s].newpath & job[k].newpath
         & pathNode(job[s].leaf, PIN) != pathNode(job[k].leaf, PIN)
         & job[k].level < PIN & job[s].level <= PIN then
        return true;
      end;
    end;
  end;
  return false;
end;

function heldByPinFill(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & (job[s].kind = VERIFY | job[s].kind = UPDATE) & !job[s].busy
       & job[s].level = PIN then
      for k: SeqT do
        if k < s & job[k].status = ACTIVE & job[k].kind = PINFILL
           & pairAt(k, PIN) = pairAt(s, PIN) & inRange(k, PIN) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function pinFillHeldByUpdate(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = PINFILL & !job[s].busy & pinHeld(s) then
      for k: SeqT do
        if k < s & job[k].status = ACTIVE & job[k].kind = UPDATE & job[k].newpath then return true; end;
      end;
    end;
  end;
  return false;
end;

function pinFillHeldByPinFill(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = PINFILL & !job[s].busy & pinHeld(s) then
      for k: SeqT do
        if k < s & job[k].status = ACTIVE & job[k].kind = PINFILL & job[k].pair != job[s].pair then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function willEvict(): boolean;
var p: NodeT;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = VERIFY & job[s].busy & verifyInstalls(s) then
      p := pairAt(s, job[s].level);
      if forall w: WayT do cache[setOf(p)][w].state != INVALID end then return true; end;
    end;
  end;
  return false;
end;

function missesOnPending(): boolean;
var p: NodeT; w: WayOpt;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = VERIFY & job[s].busy & !job[s].echo
       & job[s].level >= PIN + 1 then
      p := pairAt(s, job[s].level);
      w := findWay(p);
      if w != -1 then
        if cache[setOf(p)][w].state = PENDING & cache[setOf(p)][w].owner != s then return true; end;
      end;
    end;
  end;
  return false;
end;

function commandAgainstTraffic(): boolean;
begin
  for c: SeqT do
    if job[c].status = ACTIVE & !isJob(c) then
      if (exists k: SeqT do k < c & job[k].status = ACTIVE end)
         & (exists k: SeqT do k > c & job[k].status = ACTIVE & isJob(k) end) then
        return true;
      end;
    end;
  end;
  return false;
end;

function updateAfterFlush(): boolean;
begin
  for c: SeqT do
    if job[c].status = DONE & job[c].kind = FLUSH then
      for k: SeqT do
        if k > c & job[k].status = ACTIVE & job[k].kind = UPDATE & job[k].newpath & job[k].level < PIN then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function verifyPassesOnNewTree(): boolean;
var p: NodeT; w: WayOpt; n: NodeT;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = VERIFY & job[s].busy & !job[s].echo
       & job[s].level >= PIN + 1 & !job[s].own.bad & job[s].own.c[job[s].leaf] != 0 then
      p := pairAt(s, job[s].level);
      n := pathNode(job[s].leaf, job[s].level);
      w := findWay(p);
      if w != -1 then
        if cache[setOf(p)][w].state = VALID & cache[setOf(p)][w].half[n % 2] = job[s].own then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function stepWaitsForRoom(): boolean;
begin
  for s: SeqT do
    if job[s].status = ACTIVE & job[s].kind = UPDATE & !job[s].busy & job[s].newpath
       & job[s].level >= PIN + 1 & room() < updateRoom(s) then
      return true;
    end;
  end;
  return false;
end;

cover "an update's write waits for an earlier verify" readyUpdateHeldByVerify();
cover "a verify waits for an earlier update's write" verifyHeldByUpdate();
cover "two updates in flight under one pinned ancestor" updatesShareAncestor();
cover "a verify or update waits for a pin fill" heldByPinFill();
cover "a pin fill waits for an earlier update" pinFillHeldByUpdate();
cover "a pin fill waits for a pin fill of a parent or child pair"
  PIN < 2 | pinFillHeldByPinFill();
cover "an install evicts a valid line" willEvict();
cover "a verify misses on another verify's pending line" missesOnPending();
cover "a command waits between traffic" commandAgainstTraffic();
cover "an update writes pinned nodes after a flush" updateAfterFlush();
cover "a verify passes on an updated line" verifyPassesOnNewTree();
cover "a step waits for egress room" stepWaitsForRoom();
cover "a pin fill passes"
  exists s: SeqT do job[s].status = DONE & job[s].kind = PINFILL & job[s].passed end;
cover "an update passes"
  exists s: SeqT do job[s].status = DONE & job[s].kind = UPDATE & job[s].passed end;
