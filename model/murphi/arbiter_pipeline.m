-- ============================================================================
-- arbiter_pipeline.m : cycle model of the sample queue and arbiter
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUE_DEPTH  : 4;     -- 16 in the design
  TILE_GAP     : 3;     -- 10 in the design, with a result latency of 2
  COLUMN_LAST  : 3;     -- base column 0..3, so a footprint crosses x[2]
  ROW_LAST     : 2;     -- base row 0..2, so a footprint crosses y[1]

  -- The gap holds a new tile's first sample at head 0 for at most
  -- TILE_GAP - 2 cycles, and beats of its two columns for two more.
  WAIT_LIMIT   : TILE_GAP;

type
  QueueCount  : 0..QUEUE_DEPTH;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  Column      : 0..COLUMN_LAST;
  Row         : 0..ROW_LAST;
  Position    : 0..(COLUMN_LAST + 1) * (ROW_LAST + 1) - 1;
  Bank        : 0..7;
  Address     : 0..7;     -- {buffer, y[1], x[2]}
  Corner      : 0..3;
  Lane        : 0..1;
  BufferId    : 0..1;
  TileId      : 0..3;
  Tag         : 0..3;
  LoadColumn  : 0..3;     -- x[1:0] of the next pixel beat
  Gap         : 0..TILE_GAP;
  Wait        : 0..WAIT_LIMIT;

  EntryKind   : enum { SAMPLE, MARK };
  BufferState : enum { EMPTY, READY, SAMPLING };
  SlotKind    : enum { NO_SLOT, ONE_SAMPLE, TWO_SAMPLES, MARK_SLOT };
  Decision    : enum { HOLD, ISSUE_ONE, ISSUE_TWO, CONSUME_MARK };
  LoadEvent   : enum { NO_BEAT, PIXEL_BEAT, TILE_ORIGIN };
  BankOp      : enum { IDLE, READ, WRITE };

  Entry : record
    kind   : EntryKind;
    tile   : TileId;
    tag    : Tag;
    column : Column;
    row    : Row;
  end;

  GrantLane : record
    valid  : boolean;
    tile   : TileId;
    tag    : Tag;
  end;

  Buffer : record
    state : BufferState;
    tile  : TileId;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- walker and projection, one source of slots
  walking      : boolean;
  walkTile     : TileId;
  pushTag      : Tag;

  -- tile manager
  buffers      : array[BufferId] of Buffer;
  loadBuffer   : BufferId;

  -- load stream
  loadColumn   : LoadColumn;

  -- sample queue
  queue        : array[QueueIndex] of Entry;
  queueCount   : QueueCount;
  stall        : boolean;

  -- arbiter
  sinceGrant   : Gap;
  markPending  : boolean;

  -- grant register
  grantLanes   : array[Lane] of GrantLane;

  -- checker state
  expectTag    : Tag;
  requestTile  : TileId;
  requestAge   : Gap;
  headWait     : Wait;

-- ----------------------------------------------------------------------------
-- Pixel mapping
-- ----------------------------------------------------------------------------

function CornerBank(column : Column; row : Row; corner : Corner) : Bank;
begin
  return ((row + corner / 2) % 2) * 4 + (column + corner % 2) % 4;
end;

function CornerAddress(tile : TileId; column : Column; row : Row; corner : Corner) : Address;
begin
  return (tile % 2) * 4 + ((row + corner / 2) / 2) * 2 + (column + corner % 2) / 4;
end;

function WriteBank(column : LoadColumn; bank : Bank) : boolean;
begin
  return bank % 4 = column;
end;

-- ----------------------------------------------------------------------------
-- Arbiter rules
-- ----------------------------------------------------------------------------

function Reserved(entry : Entry; beat : boolean; column : LoadColumn) : boolean;
begin
  if beat then
    for c : Corner do
      if WriteBank(column, CornerBank(entry.column, entry.row, c)) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Head 1 may issue when each of its banks is unused by head 0 and
-- unreserved, or used by head 0 at the same address.
function PairIssues(head : Entry; next : Entry; beat : boolean; column : LoadColumn) : boolean;
var
  shared : boolean;
  bank   : Bank;
begin
  for c1 : Corner do
    bank := CornerBank(next.column, next.row, c1);
    shared := false;
    for c0 : Corner do
      if CornerBank(head.column, head.row, c0) = bank then
        shared := true;
        if CornerAddress(head.tile, head.column, head.row, c0)
           != CornerAddress(next.tile, next.column, next.row, c1) then
          return false;
        end;
      end;
    end;
    if !shared & beat & WriteBank(column, bank) then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Decision
-- ----------------------------------------------------------------------------

function Decide(beat : boolean; column : LoadColumn) : Decision;
begin
  if queueCount = 0 then
    return HOLD;
  end;
  if queue[0].kind = MARK then
    return CONSUME_MARK;
  end;
  if (markPending & sinceGrant < TILE_GAP) | Reserved(queue[0], beat, column) then
    return HOLD;
  end;
  if queueCount > 1 then
    if queue[1].kind = SAMPLE then
      if PairIssues(queue[0], queue[1], beat, column) then
        return ISSUE_TWO;
      end;
    end;
  end;
  return ISSUE_ONE;
end;

function Popped(decision : Decision) : 0..2;
begin
  switch decision
    case HOLD:         return 0;
    case ISSUE_ONE:    return 1;
    case ISSUE_TWO:    return 2;
    case CONSUME_MARK: return 1;
  end;
end;

-- A sample's pixel is chosen when it first reaches head 0 or head 1, since
-- nothing reads it earlier. This keeps pixels of deeper entries out of the
-- state.
function Unrevealed() : boolean;
begin
  for i : 0..1 do
    if i < queueCount then
      if queue[i].kind = SAMPLE & isundefined(queue[i].column) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Bank commands
-- ----------------------------------------------------------------------------

-- The commands are checked in the cycle in which they are formed, which is
-- the cycle before the grant register drives them.
procedure CheckBanks(issue : 0..2; beat : boolean; column : LoadColumn);
var
  op      : array[Bank] of BankOp;
  address : array[Bank] of Address;
  bank    : Bank;
  value   : Address;
begin
  for b : Bank do
    op[b] := IDLE;
    undefine address[b];
    if beat & WriteBank(column, b) then
      op[b] := WRITE;
    end;
  end;

  for s : Lane do
    if s < issue then
      alias entry : queue[s] do
        for c : Corner do
          bank := CornerBank(entry.column, entry.row, c);
          value := CornerAddress(entry.tile, entry.column, entry.row, c);
          assert op[bank] != WRITE "sample read on a bank written by a beat";
          if op[bank] = READ then
            assert address[bank] = value "two addresses on one bank";
          end;
          op[bank] := READ;
          address[bank] := value;
        end;
      endalias;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Grant register checks
-- ----------------------------------------------------------------------------

procedure CheckGrant();
var
  tile : TileId;
begin
  -- lanes and order
  assert !grantLanes[1].valid | grantLanes[0].valid "lane 1 without lane 0";
  if grantLanes[1].valid then
    assert grantLanes[1].tile = grantLanes[0].tile "two tiles in one grant";
  end;
  for s : Lane do
    alias lane : grantLanes[s] do
      if lane.valid then
        assert lane.tag = expectTag "sample issued out of order";
        expectTag := (expectTag + 1) % 4;
        assert buffers[lane.tile % 2].state = SAMPLING
             & buffers[lane.tile % 2].tile = lane.tile "sample read after its mark";
      end;
    endalias;
  end;

  -- tile gap at the voxel buffer
  if grantLanes[0].valid then
    tile := grantLanes[0].tile;
    if !isundefined(requestTile) then
      if requestTile != tile then
        assert requestAge >= TILE_GAP "requests of two tiles closer than the gap";
      end;
    end;
    requestTile := tile;
    requestAge := 1;
  elsif requestAge < TILE_GAP then
    requestAge := requestAge + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  walking := false;
  walkTile := 0;
  pushTag := 0;

  for b : BufferId do
    buffers[b].state := EMPTY;
    undefine buffers[b].tile;
  end;
  loadBuffer := 0;
  loadColumn := 0;

  undefine queue;
  queueCount := 0;
  stall := false;

  sinceGrant := TILE_GAP;
  markPending := false;

  undefine grantLanes;
  for s : Lane do
    grantLanes[s].valid := false;
  end;

  expectTag := 0;
  undefine requestTile;
  requestAge := TILE_GAP;
  headWait := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset slot : SlotKind; load : LoadEvent; fill : boolean do
rule "cycle"
  !Unrevealed()
  & (slot = NO_SLOT | (walking & !stall))
  & (load != TILE_ORIGIN | loadColumn != 0)
  & (!fill | buffers[loadBuffer].state = EMPTY)
==>
var
  beat     : boolean;
  decision : Decision;
  issue    : 0..2;
  popped   : 0..2;
  start    : boolean;
  count    : 0..QUEUE_DEPTH + 2;
begin
  -- grant register outputs of the last decision
  CheckGrant();

  -- arbiter decision
  beat := load = PIXEL_BEAT;
  decision := Decide(beat, loadColumn);
  popped := Popped(decision);
  issue := (decision = CONSUME_MARK) ? 0 : popped;
  CheckBanks(issue, beat, loadColumn);

  -- head wait bound
  if decision = HOLD & queueCount > 0 then
    assert headWait < WAIT_LIMIT "sample waits too long at head 0";
    headWait := headWait + 1;
  else
    headWait := 0;
  end;

  -- grant register
  for s : Lane do
    if s < issue then
      assert buffers[queue[s].tile % 2].state = SAMPLING
           & buffers[queue[s].tile % 2].tile = queue[s].tile "sample issued after its mark";
      grantLanes[s].valid := true;
      grantLanes[s].tile := queue[s].tile;
      grantLanes[s].tag := queue[s].tag;
    else
      undefine grantLanes[s];
      grantLanes[s].valid := false;
    end;
  end;

  -- tile gap state
  if issue > 0 then
    sinceGrant := 1;
    markPending := false;
  elsif sinceGrant < TILE_GAP then
    sinceGrant := sinceGrant + 1;
  end;

  -- mark consumed alone releases its buffer
  if decision = CONSUME_MARK then
    assert buffers[queue[0].tile % 2].state = SAMPLING
         & buffers[queue[0].tile % 2].tile = queue[0].tile "mark of a buffer not SAMPLING";
    buffers[queue[0].tile % 2].state := EMPTY;
    undefine buffers[queue[0].tile % 2].tile;
    markPending := true;
  end;

  -- queue pop
  for i : QueueIndex do
    if i + popped < queueCount then
      queue[i] := queue[i + popped];
    else
      undefine queue[i];
    end;
  end;
  count := queueCount - popped;

  -- walker slot, taken only while the registered stall is low
  start := !walking & !stall & buffers[walkTile % 2].state = READY;
  for k : Lane do
    if (slot = ONE_SAMPLE & k = 0) | slot = TWO_SAMPLES then
      assert count < QUEUE_DEPTH "sample queue overflow";
      queue[count].kind := SAMPLE;
      queue[count].tile := walkTile;
      queue[count].tag := pushTag;
      count := count + 1;
      pushTag := (pushTag + 1) % 4;
    end;
  end;
  if slot = MARK_SLOT then
    assert count < QUEUE_DEPTH "sample queue overflow";
    queue[count].kind := MARK;
    queue[count].tile := walkTile;
    count := count + 1;
    walking := false;
    walkTile := (walkTile + 1) % 4;
  end;
  queueCount := count;
  stall := QUEUE_DEPTH - count < 2;

  -- tile start and buffer loading
  if start then
    buffers[walkTile % 2].state := SAMPLING;
    buffers[walkTile % 2].tile := walkTile;
    walking := true;
  end;
  if fill then
    buffers[loadBuffer].state := READY;
    loadBuffer := 1 - loadBuffer;
  end;

  -- load stream column
  if beat then
    loadColumn := (loadColumn + 1) % 4;
  elsif load = TILE_ORIGIN then
    loadColumn := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Pixel of a sample reaching the head window
-- ----------------------------------------------------------------------------

-- Choosing a pixel takes no clock cycle. It completes the cycle that moved
-- the sample into the head window.
ruleset position : Position do
rule "reveal pixel"
  Unrevealed()
==>
begin
  for i : 0..1 do
    if i < queueCount then
      if queue[i].kind = SAMPLE & isundefined(queue[i].column) then
        queue[i].column := position % (COLUMN_LAST + 1);
        queue[i].row := position / (COLUMN_LAST + 1);
        return;
      end;
    end;
  end;
end;
end;
