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
  WAIT_LIMIT   : 3;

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
    column : Column;
    row    : Row;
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
  grantWrite   : boolean;
  grantColumn  : LoadColumn;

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
-- Grant register checks
-- ----------------------------------------------------------------------------

procedure CheckGrant();
var
  op      : array[Bank] of BankOp;
  address : array[Bank] of Address;
  bank    : Bank;
  value   : Address;
  request : boolean;
  tile    : TileId;
begin
  -- bank commands
  for b : Bank do
    op[b] := IDLE;
    undefine address[b];
    if grantWrite & WriteBank(grantColumn, b) then
      op[b] := WRITE;
    end;
  end;

  for s : Lane do
    alias lane : grantLanes[s] do
      if lane.valid then
        for c : Corner do
          bank := CornerBank(lane.column, lane.row, c);
          value := CornerAddress(lane.tile, lane.column, lane.row, c);
          assert op[bank] != WRITE "sample read on a bank written by a beat";
          if op[bank] = READ then
            assert address[bank] = value "two addresses on one bank";
          end;
          op[bank] := READ;
          address[bank] := value;
        end;
      end;
    endalias;
  end;

  -- lanes and order
  request := grantLanes[0].valid;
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
  if request then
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
  grantWrite := false;
  undefine grantColumn;

  expectTag := 0;
  undefine requestTile;
  requestAge := TILE_GAP;
  headWait := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset slot : SlotKind; first : Position; second : Position;
        load : LoadEvent; fill : boolean do
rule "cycle"
  (slot = NO_SLOT | (walking & !stall))
  & (first = 0 | slot = ONE_SAMPLE | slot = TWO_SAMPLES)
  & (second = 0 | slot = TWO_SAMPLES)
  & (load != TILE_ORIGIN | loadColumn != 0)
  & (!fill | buffers[loadBuffer].state = EMPTY)
==>
var
  beat      : boolean;
  issue     : 0..2;
  consume   : boolean;
  start     : boolean;
  pushed    : 0..2;
  count     : 0..QUEUE_DEPTH + 2;
  entry     : Entry;
begin
  -- grant register outputs of the last decision
  CheckGrant();

  -- arbiter decision
  beat := load = PIXEL_BEAT;
  issue := 0;
  consume := false;
  if queueCount > 0 then
    if queue[0].kind = MARK then
      consume := true;
    elsif !(markPending & sinceGrant < TILE_GAP)
        & !Reserved(queue[0], beat, loadColumn) then
      issue := 1;
      if queueCount > 1 then
        if queue[1].kind = SAMPLE then
          if PairIssues(queue[0], queue[1], beat, loadColumn) then
            issue := 2;
          end;
        end;
      end;
    end;
  end;

  -- head wait bound
  if queueCount > 0 & issue = 0 & !consume then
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
      grantLanes[s].column := queue[s].column;
      grantLanes[s].row := queue[s].row;
    else
      undefine grantLanes[s];
      grantLanes[s].valid := false;
    end;
  end;
  grantWrite := beat;
  if beat then
    grantColumn := loadColumn;
  else
    undefine grantColumn;
  end;

  -- tile gap state
  if issue > 0 then
    sinceGrant := 1;
    markPending := false;
  elsif sinceGrant < TILE_GAP then
    sinceGrant := sinceGrant + 1;
  end;

  -- mark consumed alone releases its buffer
  if consume then
    assert buffers[queue[0].tile % 2].state = SAMPLING
         & buffers[queue[0].tile % 2].tile = queue[0].tile "mark of a buffer not SAMPLING";
    buffers[queue[0].tile % 2].state := EMPTY;
    undefine buffers[queue[0].tile % 2].tile;
    markPending := true;
  end;

  -- queue pop
  for i : QueueIndex do
    if i + issue + (consume ? 1 : 0) < queueCount then
      queue[i] := queue[i + issue + (consume ? 1 : 0)];
    else
      undefine queue[i];
    end;
  end;
  count := queueCount - issue - (consume ? 1 : 0);

  -- walker slot, taken only while the registered stall is low
  start := !walking & !stall & buffers[walkTile % 2].state = READY;
  pushed := 0;
  if slot = ONE_SAMPLE | slot = TWO_SAMPLES then
    pushed := (slot = TWO_SAMPLES) ? 2 : 1;
    for k : Lane do
      if k < pushed then
        assert count < QUEUE_DEPTH "sample queue overflow";
        entry.kind := SAMPLE;
        entry.tile := walkTile;
        entry.tag := pushTag;
        entry.column := ((k = 0) ? first : second) % (COLUMN_LAST + 1);
        entry.row := ((k = 0) ? first : second) / (COLUMN_LAST + 1);
        queue[count] := entry;
        count := count + 1;
        pushTag := (pushTag + 1) % 4;
      end;
    end;
  elsif slot = MARK_SLOT then
    assert count < QUEUE_DEPTH "sample queue overflow";
    undefine entry;
    entry.kind := MARK;
    entry.tile := walkTile;
    queue[count] := entry;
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
-- Properties
-- ----------------------------------------------------------------------------

liveness "queue drains"
  queueCount = 0;
