-- SIZES
-- Same scaled tree as the message model: leaves at level D = 3, cached
-- levels 3 and 2, and level PIN = 1 standing for level 8. One clock rule
-- advances the controller by a cycle. A write-back is scaled to WB_WORDS
-- words and the result spacing with it, so that the longest handling still
-- ends one cycle before the next result can arrive, as in the design
-- (register, 6 words, 1 spare cycle within 8).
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
  WB_WORDS: 2;
  FIFO_WORDS: 4;
  RESULT_SPACING: WB_WORDS + 3;
  NACTIVE: 3;
  LEAF_0: 0;
  LEAF_1: 1;
  LEAF_2: 4;
  SIBCODES: 2;                   -- all current, forged at D

-- RULE VARIANTS
  PIN_HOLD: 2;                   -- pin fill checked on 0 its pair, 1 its parent node, 2 both
  PIN_RANGE_PARENT: true;        -- pin fill range covers Lp - 1, where it reads node p
  RANGE_KEEPS_READ: true;        -- update keeps L + 1 until its step at L < PIN has issued
  ROOT_HELD: true;               -- configuration root held until the configuration runs

type
  SeqT: 0..NSEQ-1;
  CountT: 0..NSEQ;
  Content: 0..NSEQ;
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
  SlotT: 0..SLOTS-1;
  SlotOpt: 0..SLOTS;             -- SLOTS: none
  Words: 0..FIFO_WORDS;
  Choice: 0..2;                  -- 0 current, 1 original tree, 2 forged
  Spacing: 0..RESULT_SPACING;

  LineState: enum { INVALID, PENDING, VALID };
  Line: record
    state: LineState;
    pair: NodeT;
    owner: SlotT;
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
  StepState: enum { NO_STEP, REQUESTED, INFLIGHT };

  Entry: record
    valid: boolean;
    seq: SeqT;
    kind: Kind;
    leaf: Act;
    pair: NodeT;
    data: Value;                 -- lane contents
    old: Value;
    sib: array [LevelT] of Value;
    fetched: boolean;            -- siblings staged
    newpath: boolean;
    level: LevelT;
    step: StepState;
    pending: 0..3;               -- results of the step still to arrive
    echo: boolean;               -- the next result is the echo
    own: Value;
    lo: LevelOpt;
    hi: LevelOpt;
    reader: boolean;
    inst: array [LevelT] of WayOpt;
    reserved: Words;
    verdictSent: boolean;
    wbNext: LevelOpt;
    closing: boolean;            -- last result handled, release not yet written
  end;

  History: record
    kind: Kind;
    status: Status;
    leaf: Act;
    pair: NodeT;
    decided: Decision;
    passed: boolean;
    fresh: boolean;
  end;

  Offer: record
    valid: boolean;
    kind: Kind;
    leaf: Act;
    pair: NodeT;
    data: Value;
    old: Value;
    fresh: boolean;
  end;

  Command: record
    valid: boolean;
    kind: Kind;
    seq: SeqT;
    before: array [SlotT] of boolean;
    fresh: boolean;
    rootArrived: boolean;
    closing: boolean;
  end;

  Result: record
    valid: boolean;
    slot: SlotOpt;               -- SLOTS: root digest of a configuration
  end;

  Writer: record
    slot: SlotOpt;               -- SLOTS: the command
    wb: 0..WB_WORDS;
    verdict: 0..1;
    release: 0..1;
    done: 0..1;                  -- flush done
  end;

  Rank: -FIFO_WORDS..NSEQ*100000 + NSEQ*10000;

var
  cache: array [SetT] of array [WayT] of Line;
  lru: array [SetT] of WayT;
  pin: array [PinT] of PinPair;
  rootValid: boolean;
  rootValue: Value;
  rootDirty: boolean;

  entry: array [SlotT] of Entry;
  age: array [SlotT] of array [SlotT] of boolean;
  cmd: Command;
  offer: Offer;
  reqValid: boolean;
  reqSlot: SlotT;
  res: Result;
  since: Spacing;
  writer: Writer;

  shortMsgs: Words;
  longMsgs: 0..FIFO_WORDS/WB_WORDS;
  words: Words;
  reserved: Words;

  hist: array [SeqT] of History;
  nextSeq: CountT;
  cur: Tree;
  wordThisCycle: boolean;        -- reset at the end of every cycle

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
function slotOf(k: SeqT): SlotOpt;
begin
  for e: SlotT do
    if entry[e].valid & entry[e].seq = k then return e; end;
  end;
  return SLOTS;
end;

function serialTree(s: CountT): Tree;
var t: Tree;
begin
  t := originalTree();
  for k: SeqT do
    if k < s then
      if hist[k].status = IDLE then error "serial reference reaches past admission"; end;
      if hist[k].kind = UPDATE then
        if hist[k].decided = UNDECIDED then
          error "a step depends on an earlier update that has not decided";
        end;
        if hist[k].decided = PASSED then t[hist[k].leaf] := k + 1; end;
      elsif hist[k].kind = CONFIG then
        if hist[k].status != DONE then error "a step passes an unfinished configuration"; end;
        if !hist[k].fresh then t := originalTree(); end;
      end;
    end;
  end;
  return t;
end;

function serialValue(n: NodeT; s: CountT): Value;
begin
  return truth(n, serialTree(s));
end;

function serialValueAt(n: NodeT; s: CountT): Value;
var t: Tree;
begin
  t := originalTree();
  for k: SeqT do
    if k < s & hist[k].kind = UPDATE & under(hist[k].leaf, n) then
      if hist[k].decided = UNDECIDED then
        error "a step depends on an earlier update that has not decided";
      end;
      if hist[k].decided = PASSED then t[hist[k].leaf] := k + 1; end;
    elsif k < s & hist[k].kind = CONFIG & hist[k].status = DONE & !hist[k].fresh then
      t := originalTree();
    end;
  end;
  return truth(n, t);
end;

function laterWrote(s: SeqT; n: NodeT): boolean;
var e: SlotOpt;
begin
  for k: SeqT do
    if k > s & hist[k].status != IDLE & hist[k].kind = UPDATE & under(hist[k].leaf, n)
       & hist[k].decided = PASSED then
      if hist[k].status = DONE then return true; end;
      e := slotOf(k);
      if e != SLOTS then
        if entry[e].closing | (entry[e].newpath & entry[e].level < level(n)) then return true; end;
      end;
    end;
  end;
  return false;
end;

function serialPinValid(q: NodeT; s: CountT): boolean;
var v: boolean;
begin
  v := true;
  for k: SeqT do
    if k < s & hist[k].kind = CONFIG then
      v := false;
    elsif k < s & hist[k].kind = PINFILL & hist[k].pair = q then
      if hist[k].status != DONE then error "a step passes an unfinished pin fill of its pair"; end;
      v := hist[k].passed;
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

function inputsMatch(e: SlotT; leafValue: Value): boolean;
var s: SeqT;
begin
  s := entry[e].seq;
  if leafValue != serialValueAt(LEAVES + activeLeaf(entry[e].leaf), s) | !entry[e].fetched then
    return false;
  end;
  for l := D to PIN + 1 by -1 do
    if entry[e].sib[l] != serialValueAt(siblingNode(entry[e].leaf, l), s) then return false; end;
  end;
  return true;
end;

procedure checkRead(s: SeqT; n: NodeT; v: Value);
begin
  if laterWrote(s, n) then error "a read sees the write of a later job"; end;
  if v != serialValueAt(n, s) then error "a read misses an earlier write"; end;
end;

procedure checkWrite(s: SeqT; n: NodeT; before: Value; after: Value);
begin
  if laterWrote(s, n) then error "a write overtakes a later job's write"; end;
  if before != serialValueAt(n, s) then error "a write comes before an earlier write"; end;
  if after != serialValueAt(n, s + 1) then error "a write does not give the serial tree"; end;
end;

-- IN-FLIGHT TABLE
function pairLevel(p: NodeT): LevelT;
begin
  return level(p) + 1;
end;

function isJob(k: Kind): boolean;
begin
  return k = VERIFY | k = UPDATE | k = PINFILL;
end;

function anchorNode(e: SlotT): NodeT;
begin
  if entry[e].kind = PINFILL then
    return entry[e].pair * pow2(D - pairLevel(entry[e].pair) + 1);
  end;
  return LEAVES + activeLeaf(entry[e].leaf);
end;

function pairAt(e: SlotT; l: LevelT): NodeT;
begin
  if l = 0 then return 0; end;
  return anchorNode(e) / pow2(D - l + 1);
end;

function inRange(e: SlotT; l: LevelT): boolean;
begin
  return entry[e].lo <= l & l <= entry[e].hi;
end;

function earlier(k: SlotT; e: SlotT): boolean;
begin
  return k != e & entry[k].valid & age[k][e];
end;

function heldByRange(e: SlotT; l: LevelT; p: NodeT): boolean;
begin
  return exists k: SlotT do earlier(k, e) & pairAt(k, l) = p & inRange(k, l) end;
end;

function heldByReader(e: SlotT; l: LevelT; p: NodeT): boolean;
begin
  return exists k: SlotT do earlier(k, e) & pairAt(k, l) = p & l >= PIN & entry[k].reader end;
end;

function heldAt(e: SlotT; l: LevelT; p: NodeT; writes: boolean): boolean;
begin
  return heldByRange(e, l, p) | (writes & heldByReader(e, l, p));
end;

function cmdHeld(e: SlotT): boolean;
begin
  return cmd.valid & !cmd.before[e];
end;

-- Hold check of the entry's next step, against the table as it stands.
function stepHeld(e: SlotT): boolean;
var l: LevelT; lp: LevelT;
begin
  if cmdHeld(e) then return true; end;
  l := entry[e].level;
  switch entry[e].kind
  case VERIFY:
    return heldAt(e, l, pairAt(e, l), false);
  case UPDATE:
    return heldAt(e, l, pairAt(e, l), entry[e].newpath);
  case PINFILL:
    lp := pairLevel(entry[e].pair);
    if PIN_HOLD != 1 & heldAt(e, lp, entry[e].pair, true) then return true; end;
    if PIN_HOLD != 0 & heldAt(e, lp - 1, pairAt(e, lp - 1), false) then return true; end;
    return false;
  end;
  return false;
end;

-- CACHE
function setOfPair(p: NodeT): SetT;
begin
  return p % SETS;
end;

function findWay(p: NodeT): WayOpt;
begin
  for w: WayT do
    if cache[setOfPair(p)][w].state != INVALID & cache[setOfPair(p)][w].pair = p then return w; end;
  end;
  return -1;
end;

-- An invalid way first, then the LRU way, then the other, never a pending line.
function installWay(p: NodeT): WayOpt;
var t: SetT;
begin
  t := setOfPair(p);
  for w: WayT do
    if cache[t][w].state = INVALID then return w; end;
  end;
  if cache[t][lru[t]].state = VALID then return lru[t]; end;
  for w: WayT do
    if cache[t][w].state = VALID then return w; end;
  end;
  return -1;
end;

procedure touch(p: NodeT; w: WayT);
begin
  lru[setOfPair(p)] := (w + 1) % WAYS;
end;

-- EGRESS
function room(): Words;
begin
  return FIFO_WORDS - words - reserved;
end;

function writerBusy(): boolean;
begin
  return writer.wb + writer.verdict + writer.release + writer.done > 0;
end;

procedure freeEntry(e: SlotT);
var s: SeqT;
begin
  s := entry[e].seq;
  assert entry[e].reserved = 0 "reserved room left at the end of a job";
  hist[s].status := DONE;
  if hist[s].kind != UPDATE then undefine hist[s].leaf; end;
  if hist[s].kind != PINFILL then undefine hist[s].pair; end;
  if hist[s].kind = VERIFY then undefine hist[s].passed; end;
  undefine entry[e];
  entry[e].valid := false;
  for k: SlotT do
    age[e][k] := false;
    age[k][e] := false;
  end;
  cmd.before[e] := false;
end;

-- One word a cycle: write-back, verdict, release, in that order.
procedure writeWord();
var e: SlotOpt;
begin
  wordThisCycle := true;
  e := writer.slot;
  if e != SLOTS then
    if entry[e].reserved = 0 then error "a word without reserved room"; end;
    entry[e].reserved := entry[e].reserved - 1;
  end;
  assert reserved > 0 & words < FIFO_WORDS "egress overflow";
  reserved := reserved - 1;
  words := words + 1;
  if writer.wb > 0 then
    writer.wb := writer.wb - 1;
    if writer.wb = 0 then longMsgs := longMsgs + 1; end;
  elsif writer.verdict > 0 then
    writer.verdict := 0;
    shortMsgs := shortMsgs + 1;
  elsif writer.release > 0 then
    writer.release := 0;
    shortMsgs := shortMsgs + 1;
    freeEntry(e);
  else
    writer.done := 0;
    shortMsgs := shortMsgs + 1;
    hist[cmd.seq].status := DONE;
    undefine cmd;
    cmd.valid := false;
    for k: SlotT do cmd.before[k] := false; end;
  end;
  if !writerBusy() then writer.slot := SLOTS; end;
end;

procedure startMessages(e: SlotT; wb: 0..WB_WORDS; verdict: 0..1; release: 0..1);
begin
  if writerBusy() then error "a result is handled while the previous one still writes"; end;
  if entry[e].reserved < wb + verdict + release then error "a message without reserved room"; end;
  if wb > 0 then
    if entry[e].verdictSent | entry[e].wbNext != entry[e].level then error "write-backs out of order"; end;
    entry[e].wbNext := entry[e].level - 1;
  end;
  if verdict > 0 then
    if entry[e].verdictSent then error "second verdict"; end;
    if entry[e].kind = UPDATE & entry[e].newpath & entry[e].wbNext != PIN then
      error "update verdict before its last cached write-back";
    end;
    entry[e].verdictSent := true;
  end;
  if release > 0 & !entry[e].verdictSent then error "release before verdict"; end;
  reserved := reserved - (entry[e].reserved - wb - verdict - release);
  entry[e].reserved := wb + verdict + release;
  writer.slot := e;
  writer.wb := wb;
  writer.verdict := verdict;
  writer.release := release;
  writer.done := 0;
  if writerBusy() then writeWord(); else writer.slot := SLOTS; end;
end;

-- STEPS
function stepRoom(e: SlotT): Words;
var l: LevelT;
begin
  l := entry[e].level;
  if entry[e].kind != UPDATE | !entry[e].newpath then return 2; end;
  if l = PIN + 1 then return WB_WORDS + 1; end;
  if l > PIN + 1 then return WB_WORDS; end;
  if l = 0 then return 1; end;
  return 0;
end;

-- The pinned sibling read and the pin fill's invalidation use the node
-- cache ports, which the result path owns in the cycle it handles a result.
function stepUsesPort(e: SlotT): boolean;
begin
  return entry[e].kind = PINFILL | (entry[e].kind = UPDATE & entry[e].newpath & entry[e].level < PIN);
end;

function canIssue(e: SlotT): boolean;
var l: LevelT;
begin
  if !entry[e].valid | !isJob(entry[e].kind) | entry[e].step != NO_STEP | entry[e].closing then
    return false;
  end;
  l := entry[e].level;
  if entry[e].kind != PINFILL & l < D & l >= PIN & !entry[e].fetched then return false; end;
  if entry[e].kind = UPDATE & entry[e].newpath & l < PIN & !entry[e].fetched then return false; end;
  if stepUsesPort(e) & res.valid then return false; end;
  return !stepHeld(e) & room() >= stepRoom(e);
end;

procedure issue(e: SlotT);
var l: LevelT; x: NodeT; p: NodeT; sibling: Value;
begin
  l := entry[e].level;
  switch entry[e].kind
  case VERIFY:
    if l = D then
      entry[e].own := entry[e].data;
      entry[e].echo := false;
    else
      entry[e].own := hash(entry[e].own, entry[e].sib[l + 1]);
      entry[e].echo := entry[e].inst[l + 1] != -1;
    end;
    entry[e].pending := entry[e].echo ? 2 : 1;
  case UPDATE:
    if !entry[e].newpath then
      if l = D then entry[e].own := entry[e].old;
      else entry[e].own := hash(entry[e].own, entry[e].sib[l + 1]);
      end;
    else
      if l = D then
        entry[e].own := entry[e].data;
      elsif l >= PIN then
        entry[e].own := hash(entry[e].own, entry[e].sib[l + 1]);
      else
        x := siblingNode(entry[e].leaf, l + 1);
        p := pairAt(e, l + 1);
        sibling := pin[p].half[x % 2];
        checkRead(entry[e].seq, x, sibling);
        entry[e].own := hash(entry[e].own, sibling);
      end;
      if RANGE_KEEPS_READ then entry[e].hi := l; end;
    end;
    entry[e].echo := false;
    entry[e].pending := 1;
  case PINFILL:
    pin[entry[e].pair].valid := false;
    entry[e].echo := false;
    entry[e].pending := 3;
  end;
  entry[e].reserved := entry[e].reserved + stepRoom(e);
  reserved := reserved + stepRoom(e);
  entry[e].step := REQUESTED;
  reqValid := true;
  reqSlot := e;
end;

-- RESULT HANDLING
procedure verifyVerdict(e: SlotT; pass: boolean; atPin: boolean);
var w: WayOpt; p: NodeT; s: SeqT;
begin
  s := entry[e].seq;
  if pass & entry[e].data != serialValueAt(LEAVES + activeLeaf(entry[e].leaf), s) then
    error "verify PASS on a leaf that differs from the serial tree";
  end;
  if !pass & atPin & inputsMatch(e, entry[e].data) & serialPinValid(pairAt(e, PIN), s) then
    error "verify FAIL although its inputs match the serial tree";
  end;
  for l: LevelT do
    w := entry[e].inst[l];
    if w != -1 then
      p := pairAt(e, l);
      alias line: cache[setOfPair(p)][w] do
        if line.state != PENDING | line.owner != e | line.pair != p then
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
  hist[s].passed := pass;
  entry[e].closing := true;
  entry[e].step := NO_STEP;
  startMessages(e, 0, 1, 1);
end;

procedure handleVerify(e: SlotT);
var l: LevelT; p: NodeT; n: NodeT; x: NodeT; hw: WayOpt; w: WayOpt; stored: Value;
begin
  l := entry[e].level;
  n := pathNode(entry[e].leaf, l);
  entry[e].pending := entry[e].pending - 1;
  if entry[e].echo then
    x := pathNode(entry[e].leaf, l + 1);
    p := pairAt(e, l + 1);
    alias line: cache[setOfPair(p)][entry[e].inst[l + 1]] do
      if line.state != PENDING | line.owner != e | line.pair != p then
        error "echo for a line the job does not own";
      end;
      line.half[1 - x % 2] := entry[e].sib[l + 1];
    end;
    entry[e].echo := false;
  elsif l >= PIN + 1 then
    p := pairAt(e, l);
    hw := findWay(p);
    if hw != -1 & cache[setOfPair(p)][hw].state = VALID then
      stored := cache[setOfPair(p)][hw].half[n % 2];
      checkRead(entry[e].seq, n, stored);
      touch(p, hw);
      verifyVerdict(e, stored = entry[e].own, false);
    else
      if hw = -1 then
        w := installWay(p);
        if w != -1 then
          alias line: cache[setOfPair(p)][w] do
            if line.state = PENDING then error "install replaces a pending line"; end;
            undefine line;
            line.state := PENDING;
            line.pair := p;
            line.owner := e;
            line.half[n % 2] := entry[e].own;
          end;
          touch(p, w);
          entry[e].inst[l] := w;
        end;
      end;
      entry[e].step := NO_STEP;
      entry[e].level := l - 1;
      reserved := reserved - entry[e].reserved;
      entry[e].reserved := 0;
    end;
  else
    p := pairAt(e, l);
    if pin[p].valid then
      stored := pin[p].half[n % 2];
      checkRead(entry[e].seq, n, stored);
      verifyVerdict(e, stored = entry[e].own, true);
    else
      verifyVerdict(e, false, true);
    end;
  end;
end;

procedure updateFail(e: SlotT; atPin: boolean);
var s: SeqT;
begin
  s := entry[e].seq;
  if atPin & inputsMatch(e, entry[e].old) & serialPinValid(pairAt(e, PIN), s) then
    error "update FAIL although its inputs match the serial tree";
  end;
  hist[s].decided := FAILED;
  entry[e].reader := false;
  entry[e].hi := -1;
  entry[e].closing := true;
  entry[e].step := NO_STEP;
  startMessages(e, 0, 1, 1);
end;

procedure updatePass(e: SlotT);
var s: SeqT;
begin
  s := entry[e].seq;
  if entry[e].old != serialValueAt(LEAVES + activeLeaf(entry[e].leaf), s) then
    error "update passes with an old leaf that differs from the serial tree";
  end;
  for l := D to PIN + 1 by -1 do
    if entry[e].sib[l] != serialValueAt(siblingNode(entry[e].leaf, l), s) then
      error "update passes with a sibling that differs from the serial tree";
    end;
  end;
  hist[s].decided := PASSED;
  hist[s].passed := true;
  cur[entry[e].leaf] := s + 1;
  entry[e].reader := false;
  entry[e].newpath := true;
  entry[e].level := D;
end;

procedure handleUpdate(e: SlotT);
var l: LevelT; n: NodeT; p: NodeT; hw: WayOpt; ok: boolean; stored: Value; s: SeqT;
    wb: 0..WB_WORDS; verdict: 0..1;
begin
  s := entry[e].seq;
  l := entry[e].level;
  n := pathNode(entry[e].leaf, l);
  p := pairAt(e, l);
  entry[e].pending := 0;
  if !entry[e].newpath then
    ok := true;
    if l >= PIN + 1 then
      hw := findWay(p);
      if hw != -1 & cache[setOfPair(p)][hw].state = VALID then
        stored := cache[setOfPair(p)][hw].half[n % 2];
        checkRead(s, n, stored);
        ok := stored = entry[e].own;
      end;
    elsif pin[p].valid then
      stored := pin[p].half[n % 2];
      checkRead(s, n, stored);
      ok := stored = entry[e].own;
    else
      ok := false;
    end;
    if !ok then
      updateFail(e, l = PIN);
    else
      entry[e].step := NO_STEP;
      reserved := reserved - entry[e].reserved;
      entry[e].reserved := 0;
      if l > PIN then entry[e].level := l - 1; else updatePass(e); end;
    end;
  else
    wb := 0;
    verdict := 0;
    if l >= PIN + 1 then
      hw := findWay(p);
      if hw != -1 & cache[setOfPair(p)][hw].state = PENDING then
        error "update writes a pair that has a pending line";
      end;
      if hw != -1 then
        alias line: cache[setOfPair(p)][hw] do
          checkWrite(s, n, line.half[n % 2], entry[e].own);
          line.half[n % 2] := entry[e].own;
        end;
      elsif entry[e].own != serialValueAt(n, s + 1) then
        error "a write does not give the serial tree";
      end;
      wb := WB_WORDS;
      if l = PIN + 1 then verdict := 1; end;
    elsif l >= 1 then
      if pin[p].valid then checkWrite(s, n, pin[p].half[n % 2], entry[e].own); end;
      pin[p].half[n % 2] := entry[e].own;
      pin[p].dirty[n % 2] := true;
    else
      if rootValid then checkWrite(s, 1, rootValue, entry[e].own); end;
      rootValue := entry[e].own;
      rootDirty := true;
    end;
    entry[e].step := NO_STEP;
    if l = 0 then
      entry[e].hi := -1;
      entry[e].closing := true;
      startMessages(e, 0, 0, 1);
    else
      if RANGE_KEEPS_READ & l <= PIN then entry[e].hi := l; else entry[e].hi := l - 1; end;
      startMessages(e, wb, verdict, 0);
      entry[e].level := l - 1;
    end;
  end;
end;

procedure handlePinFill(e: SlotT);
var q: NodeT; ok: boolean; parent: Value; valid: boolean; s: SeqT;
begin
  s := entry[e].seq;
  q := entry[e].pair;
  entry[e].pending := entry[e].pending - 1;
  if entry[e].pending = 0 then
    if q = 1 then
      valid := rootValid; parent := rootValue;
    else
      valid := pin[q / 2].valid; parent := pin[q / 2].half[q % 2];
    end;
    ok := false;
    if valid then
      checkRead(s, q, parent);
      ok := hash(entry[e].data, entry[e].old) = parent;
    end;
    if !ok & entry[e].data = serialValueAt(2 * q, s) & entry[e].old = serialValueAt(2 * q + 1, s)
       & (q = 1 | serialPinValid(q / 2, s)) then
      error "pin fill FAIL although its children match the serial tree";
    end;
    if ok then
      if entry[e].data != serialValueAt(2 * q, s) | entry[e].old != serialValueAt(2 * q + 1, s) then
        error "pin fill PASS with children that differ from the serial tree";
      end;
      pin[q].half[0] := entry[e].data;
      pin[q].half[1] := entry[e].old;
      pin[q].valid := true;
    end;
    hist[s].passed := ok;
    entry[e].closing := true;
    entry[e].step := NO_STEP;
    startMessages(e, 0, 1, 1);
  end;
end;

procedure handleResult();
var e: SlotOpt;
begin
  e := res.slot;
  if e = SLOTS then
    if !cmd.valid | cmd.kind != CONFIG | cmd.rootArrived then error "unexpected root result"; end;
    cmd.rootArrived := true;
    if !ROOT_HELD then
      rootValue := cmd.fresh ? truth(1, cur) : truth(1, originalTree());
    end;
  else
    if !entry[e].valid | entry[e].step != INFLIGHT then error "result for a slot without a step in flight"; end;
    switch entry[e].kind
    case VERIFY: handleVerify(e);
    case UPDATE: handleUpdate(e);
    case PINFILL: handlePinFill(e);
    end;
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

function commandReady(): boolean;
begin
  return cmd.valid & !cmd.closing & (forall k: SlotT do !cmd.before[k] end);
end;

procedure runCommand();
var n: NodeT; v: Value;
begin
  if cmd.kind = FLUSH then
    if writerBusy() | res.valid then return; end;
    n := dirtyNode();
    if n != 0 & room() >= WB_WORDS then
      if n = 1 then
        v := rootValue; rootDirty := false;
      else
        v := pin[n / 2].half[n % 2]; pin[n / 2].dirty[n % 2] := false;
      end;
      if v != serialValue(n, cmd.seq) then
        error "flush writes back a node that differs from the serial tree";
      end;
      reserved := reserved + WB_WORDS;
      writer.slot := SLOTS;
      writer.wb := WB_WORDS;
      writeWord();
    elsif n = 0 & room() >= 1 then
      reserved := reserved + 1;
      cmd.closing := true;
      writer.slot := SLOTS;
      writer.done := 1;
      writeWord();
    end;
  elsif cmd.rootArrived then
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
      rootValue := cmd.fresh ? serialValue(1, cmd.seq) : truth(1, originalTree());
    end;
    rootValid := true;
    rootDirty := false;
    if !cmd.fresh then cur := originalTree(); end;
    hist[cmd.seq].status := DONE;
    undefine cmd;
    cmd.valid := false;
    for k: SlotT do cmd.before[k] := false; end;
  end;
end;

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

function commandMoves(): boolean;
begin
  if !commandReady() then return false; end;
  if cmd.kind = CONFIG then return cmd.rootArrived; end;
  if writerBusy() | res.valid then return false; end;
  return (dirtyNode() != 0 & room() >= WB_WORDS) | (dirtyNode() = 0 & room() >= 1);
end;

-- ADMISSION
function freeSlot(): SlotOpt;
begin
  for e: SlotT do
    if !entry[e].valid then return e; end;
  end;
  return SLOTS;
end;

procedure admit();
var e: SlotT; s: SeqT;
begin
  s := nextSeq;
  nextSeq := nextSeq + 1;
  hist[s].kind := offer.kind;
  hist[s].status := ACTIVE;
  hist[s].decided := UNDECIDED;
  hist[s].passed := false;
  if offer.kind = FLUSH | offer.kind = CONFIG then
    undefine cmd;
    cmd.valid := true;
    cmd.kind := offer.kind;
    cmd.seq := s;
    cmd.closing := false;
    for k: SlotT do cmd.before[k] := entry[k].valid; end;
    if offer.kind = CONFIG then
      cmd.fresh := offer.fresh;
      cmd.rootArrived := false;
      hist[s].fresh := offer.fresh;
    end;
  else
    e := freeSlot();
    undefine entry[e];
    entry[e].valid := true;
    entry[e].seq := s;
    entry[e].kind := offer.kind;
    entry[e].step := NO_STEP;
    entry[e].closing := false;
    entry[e].reserved := 0;
    entry[e].reader := offer.kind != PINFILL;
    entry[e].verdictSent := false;
    entry[e].lo := 0;
    entry[e].hi := -1;
    for l: LevelT do entry[e].inst[l] := -1; end;
    if offer.kind = PINFILL then
      entry[e].pair := offer.pair;
      entry[e].level := pairLevel(offer.pair);
      entry[e].data := offer.data;
      entry[e].old := offer.old;
      entry[e].lo := PIN_RANGE_PARENT ? pairLevel(offer.pair) - 1 : pairLevel(offer.pair);
      entry[e].hi := pairLevel(offer.pair);
      hist[s].pair := offer.pair;
    else
      entry[e].leaf := offer.leaf;
      entry[e].data := offer.data;
      entry[e].fetched := false;
      entry[e].level := D;
      hist[s].leaf := offer.leaf;
      if offer.kind = UPDATE then
        entry[e].old := offer.old;
        entry[e].newpath := false;
        entry[e].hi := D;
        entry[e].wbNext := D;
      end;
    end;
    for k: SlotT do
      age[e][k] := false;
      age[k][e] := k != e & entry[k].valid;
    end;
  end;
  undefine offer;
  offer.valid := false;
end;

-- PROGRESS
-- Every rule but "idle" raises this rank, a cycle in which nothing moves
-- is not fired, and deadlock detection is on, so every run ends in the idle
-- state.
function entryProgress(e: SlotT): 0..300;
var p: 0..300;
begin
  if !entry[e].valid then return 0; end;
  p := (entry[e].kind != PINFILL & entry[e].fetched) ? 1 : 0;
  if entry[e].kind != PINFILL then
    p := p + ((entry[e].kind = UPDATE & entry[e].newpath) ? 150 : 0) + 30 * (D - entry[e].level);
  end;
  if entry[e].closing then return p + 25; end;
  if entry[e].step = REQUESTED then p := p + 5; end;
  if entry[e].step = INFLIGHT then p := p + 10 + 4 * (3 - entry[e].pending); end;
  if res.valid & res.slot = e then p := p + 2; end;
  return p;
end;

function commandProgress(): 0..20;
var p: 0..20;
begin
  if !cmd.valid then return 0; end;
  p := 10 - dirtyCount();
  if cmd.closing then p := p + 5; end;
  if cmd.kind = CONFIG & cmd.rootArrived then p := p + 4; end;
  if res.valid & res.slot = SLOTS then p := p + 2; end;
  return p;
end;

function rank(): Rank;
var r: Rank;
begin
  r := nextSeq * 100000 + (offer.valid ? 1 : 0) + since - words
       - 2 * (writer.wb + writer.verdict + writer.release + writer.done);
  for s: SeqT do
    if hist[s].status = DONE then r := r + 5000; end;
  end;
  for e: SlotT do r := r + 10 * entryProgress(e); end;
  r := r + 10 * commandProgress();
  return r;
end;

procedure progressed(before: Rank);
begin
  if rank() <= before then error "a rule fired without progress"; end;
end;

-- START
startstate "empty cache"
  begin
    for t: SetT do
      lru[t] := 0;
      for w: WayT do
        undefine cache[t][w];
        cache[t][w].state := INVALID;
      end;
    end;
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
    for e: SlotT do
      undefine entry[e];
      entry[e].valid := false;
      for k: SlotT do age[e][k] := false; end;
    end;
    undefine cmd;
    cmd.valid := false;
    for k: SlotT do cmd.before[k] := false; end;
    undefine offer;
    offer.valid := false;
    reqValid := false;
    undefine reqSlot;
    res.valid := false;
    undefine res.slot;
    since := RESULT_SPACING;
    writer.slot := SLOTS;
    writer.wb := 0;
    writer.verdict := 0;
    writer.release := 0;
    writer.done := 0;
    shortMsgs := 0;
    longMsgs := 0;
    words := 0;
    reserved := 0;
    for s: SeqT do
      undefine hist[s];
      hist[s].status := IDLE;
    end;
    nextSeq := 0;
    cur := originalTree();
    wordThisCycle := false;
  end;

-- FABRIC
function commandsSoFar(): CountT;
var n: CountT;
begin
  n := 0;
  for s: SeqT do
    if hist[s].status != IDLE & !isJob(hist[s].kind) then n := n + 1; end;
  end;
  return n;
end;

ruleset a: Act; ch: 0..0 do
  rule "offer verify"
    !offer.valid & nextSeq < NSEQ
  ==>
  var before: Rank;
  begin
    before := rank();
    offer.valid := true;
    offer.kind := VERIFY;
    offer.leaf := a;
    offer.data := choiceValue(LEAVES + activeLeaf(a), ch);
    progressed(before);
  end;

  rule "offer update"
    !offer.valid & nextSeq < NSEQ
  ==>
  var before: Rank;
  begin
    before := rank();
    offer.valid := true;
    offer.kind := UPDATE;
    offer.leaf := a;
    offer.data := truth(LEAVES + activeLeaf(a), originalTree());
    offer.data.c[a] := nextSeq + 1;
    offer.old := choiceValue(LEAVES + activeLeaf(a), ch);
    progressed(before);
  end;
end;

ruleset q: PinT; code: 0..1 do
  rule "offer pin fill"
    !offer.valid & nextSeq < NSEQ
  ==>
  var before: Rank;
  begin
    before := rank();
    offer.valid := true;
    offer.kind := PINFILL;
    offer.pair := q;
    offer.data := choiceValue(2 * q, code = 1 ? 2 : 0);
    offer.old := choiceValue(2 * q + 1, 0);
    progressed(before);
  end;
end;

rule "offer flush"
  !offer.valid & nextSeq < NSEQ & commandsSoFar() < NCMD
==>
var before: Rank;
begin
  before := rank();
  offer.valid := true;
  offer.kind := FLUSH;
  progressed(before);
end;

ruleset fresh: boolean do
  rule "offer configuration"
    !offer.valid & nextSeq < NSEQ & commandsSoFar() < NCMD
  ==>
  var before: Rank;
  begin
    before := rank();
    offer.valid := true;
    offer.kind := CONFIG;
    offer.fresh := fresh;
    progressed(before);
  end;
end;

ruleset e: SlotT; code: 0..SIBCODES-1 do
  rule "node fetch"
    entry[e].valid & (entry[e].kind = VERIFY | entry[e].kind = UPDATE) & !entry[e].fetched
  ==>
  var ch: Choice; before: Rank;
  begin
    before := rank();
    for l := D to PIN + 1 by -1 do
      ch := (code = 1 & l = D) ? 2 : 0;
      entry[e].sib[l] := choiceValue(siblingNode(entry[e].leaf, l), ch);
    end;
    entry[e].fetched := true;
    progressed(before);
  end;
end;

-- CLOCK
function anyIssue(): boolean;
begin
  return exists e: SlotT do canIssue(e) end;
end;

function canArrive(arr: 0..SLOTS+1): boolean;
begin
  if arr = SLOTS + 1 then return true; end;
  if since < RESULT_SPACING then return false; end;
  if arr = SLOTS then
    return cmd.valid & cmd.kind = CONFIG & !cmd.rootArrived
           & !(res.valid & res.slot = SLOTS);
  end;
  return entry[arr].valid & entry[arr].step = INFLIGHT & entry[arr].pending > 0
         & !(res.valid & res.slot = arr);
end;

ruleset arr: 0..SLOTS+1; rdy: boolean; rd: 0..2; pick: 0..SLOTS do
  rule "cycle"
    (arr != SLOTS + 1 | rdy | rd != 0 | pick != SLOTS | res.valid | writerBusy() | commandMoves()
     | since < RESULT_SPACING
     | (offer.valid & ((offer.kind = FLUSH | offer.kind = CONFIG) ? !cmd.valid : freeSlot() != SLOTS)))
    & canArrive(arr)
    & (rdy -> reqValid)
    & (rd = 0 | (rd = 1 & shortMsgs > 0) | (rd = 2 & longMsgs > 0))
    & (reqValid ? pick = SLOTS : (anyIssue() ? (pick != SLOTS & canIssue(pick)) : pick = SLOTS))
  ==>
  var admitNow: boolean; handled: boolean; before: Rank;
  begin
    before := rank();
    admitNow := offer.valid
                & ((offer.kind = FLUSH | offer.kind = CONFIG) ? !cmd.valid : freeSlot() != SLOTS);
    handled := res.valid;

    -- egress read side
    if rd = 1 then
      shortMsgs := shortMsgs - 1;
      words := words - 1;
    elsif rd = 2 then
      longMsgs := longMsgs - 1;
      words := words - WB_WORDS;
    end;

    -- request handshake and issue
    if reqValid & rdy then
      entry[reqSlot].step := INFLIGHT;
      reqValid := false;
      undefine reqSlot;
    end;
    if pick != SLOTS then issue(pick); end;

    -- result handling and egress writes
    if handled then handleResult(); end;
    if !wordThisCycle & writerBusy() then
      writeWord();
    end;
    if commandReady() & !handled & !wordThisCycle then runCommand(); end;

    -- admission
    if admitNow then admit(); end;

    -- result registered at the east side
    if arr != SLOTS + 1 then
      res.valid := true;
      res.slot := arr;
      since := 1;
    else
      res.valid := false;
      undefine res.slot;
      if since < RESULT_SPACING then since := since + 1; end;
    end;
    wordThisCycle := false;
    progressed(before);
  end;
end;

-- END OF A RUN
function allDone(): boolean;
begin
  return nextSeq = NSEQ & forall k: SeqT do hist[k].status = DONE end;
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

rule "idle"
  allDone() & words = 0 & !writerBusy() & !offer.valid
==>
begin
end;

-- PROPERTIES
invariant "a step clear at issue stays clear until its result is handled"
  forall e: SlotT do
    (entry[e].valid & isJob(entry[e].kind) & entry[e].step != NO_STEP) -> !stepHeld(e)
  end;

invariant "a raised request stays on the interface"
  reqValid -> (entry[reqSlot].valid & entry[reqSlot].step = REQUESTED);

invariant "no forged node is held as valid"
  (forall s: SetT do forall w: WayT do
     cache[s][w].state = VALID -> (!cache[s][w].half[0].bad & !cache[s][w].half[1].bad)
   end end)
  & (forall q: PinT do !pin[q].half[0].bad & !pin[q].half[1].bad end)
  & !rootValue.bad;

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
function stepInFlightOverEarlier(): boolean;
begin
  for e: SlotT do
    if entry[e].valid & entry[e].step != NO_STEP & entry[e].kind != PINFILL then
      for k: SlotT do
        if earlier(k, e) & pairAt(k, entry[e].level) = pairAt(e, entry[e].level) then return true; end;
      end;
    end;
  end;
  return false;
end;

function writeHeldByReader(): boolean;
begin
  for e: SlotT do
    if entry[e].valid & entry[e].kind = UPDATE & entry[e].newpath & entry[e].step = NO_STEP
       & !entry[e].closing & heldByReader(e, entry[e].level, pairAt(e, entry[e].level)) then
      return true;
    end;
  end;
  return false;
end;

function readHeldByRange(): boolean;
begin
  for e: SlotT do
    if entry[e].valid & entry[e].kind = VERIFY & entry[e].step = NO_STEP & !entry[e].closing
       & heldByRange(e, entry[e].level, pairAt(e, entry[e].level)) then
      return true;
    end;
  end;
  return false;
end;

function waitsForRoom(): boolean;
begin
  for e: SlotT do
    if entry[e].valid & isJob(entry[e].kind) & entry[e].step = NO_STEP & !entry[e].closing
       & !stepHeld(e) & room() < stepRoom(e) then
      return true;
    end;
  end;
  return false;
end;

function portStall(): boolean;
begin
  return res.valid & exists e: SlotT do
    entry[e].valid & entry[e].step = NO_STEP & !entry[e].closing
    & stepUsesPort(e) & !stepHeld(e) & room() >= stepRoom(e)
  end;
end;

cover "a step is in flight over a pair an earlier entry still holds" stepInFlightOverEarlier();
cover "an update's write waits for an earlier verify" writeHeldByReader();
cover "a verify waits for an earlier update's write" readHeldByRange();
cover "a step waits for egress room" waitsForRoom();
cover "a step yields the node cache port to a result" portStall();
cover "a request waits for the dispatcher" reqValid;
cover "a pin fill is in flight" exists e: SlotT do entry[e].valid & entry[e].kind = PINFILL & entry[e].step = INFLIGHT end;
cover "a command waits for an earlier entry"
  cmd.valid & exists k: SlotT do cmd.before[k] end;
cover "an update passes"
  exists s: SeqT do hist[s].status = DONE & hist[s].kind = UPDATE & hist[s].decided = PASSED end;
