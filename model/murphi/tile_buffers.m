-- ============================================================================
-- tile_buffers.m : tile buffer ownership messages between top units
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TILE_BEATS    : 3;    -- 512 in the design
  TILE_SAMPLES  : 3;
  ITEM_DEPTH    : 4;    -- samples and marks between walker and arbiter
  WRITE_DEPTH   : 2;    -- beats between load unit and arbiter

type
  BufferId    : 0..1;
  TileId      : 0..3;
  BeatCount   : 0..TILE_BEATS;
  SampleCount : 0..TILE_SAMPLES;
  ItemCount   : 0..ITEM_DEPTH;
  WriteCount  : 0..WRITE_DEPTH;
  LoadedCount : 0..2;
  ConfigValue : 0..2;   -- 0 after reset, packets send 1 and 2 in turn

  BufferState : enum { EMPTY, LOADING, READY, SAMPLING };
  ItemKind    : enum { SAMPLE, MARK };

  Buffer : record
    state  : BufferState;
    tile   : TileId;
    config : ConfigValue;   -- configuration slot
    expect : ConfigValue;   -- what the tile was sent with
  end;

  Item : record
    kind   : ItemKind;
    buffer : BufferId;
    tile   : TileId;
  end;

  Write : record
    buffer : BufferId;
    tile   : TileId;
    last   : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- image backbone, not reset with the block
  sourceTile    : TileId;
  sourceBeats   : BeatCount;
  sourceConfig  : ConfigValue;

  -- load unit
  staging       : ConfigValue;
  tileOpen      : boolean;
  openTile      : TileId;
  beatCount     : BeatCount;

  -- tile manager
  buffers       : array[BufferId] of Buffer;
  nextLoad      : BufferId;
  nextWalk      : BufferId;

  -- walker
  walking       : boolean;
  walkBuffer    : BufferId;
  walkTile      : TileId;
  walkSamples   : SampleCount;

  -- messages in flight
  writes        : array[0..WRITE_DEPTH-1] of Write;
  writeCount    : WriteCount;
  items         : array[0..ITEM_DEPTH-1] of Item;
  itemCount     : ItemCount;
  releasing     : boolean;
  releaseBuffer : BufferId;

  -- load order and configuration, kept for the checks
  loadedTiles   : array[0..1] of TileId;
  loadedCount   : LoadedCount;
  configSent    : boolean;

  -- One reset is allowed, so that deadlock and liveness are checked on the
  -- paths after it. A reset in the start state is such a path, so no state
  -- escapes the check.
  resetUsed     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- The load_ready register takes the next-state tile and buffer values, so in
-- every cycle it equals this function of that cycle's state.
function LoadReady() : boolean;
begin
  return tileOpen | buffers[nextLoad].state = EMPTY;
end;

function ItemsOfBuffer(buffer : BufferId) : ItemCount;
var
  count : ItemCount;
begin
  count := 0;
  for i : 0..ITEM_DEPTH-1 do
    if i < itemCount then
      if items[i].buffer = buffer then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure ResetBlock();
begin
  staging := 0;
  configSent := false;
  tileOpen := false;
  undefine openTile;
  undefine beatCount;

  for b : BufferId do
    buffers[b].state := EMPTY;
    undefine buffers[b].tile;
    undefine buffers[b].config;
    undefine buffers[b].expect;
  end;
  nextLoad := 0;
  nextWalk := 0;

  walking := false;
  undefine walkBuffer;
  undefine walkTile;
  undefine walkSamples;

  undefine writes;
  writeCount := 0;
  undefine items;
  itemCount := 0;
  releasing := false;
  undefine releaseBuffer;

  undefine loadedTiles;
  loadedCount := 0;
end;

procedure PopWrite();
begin
  for i : 0..WRITE_DEPTH-2 do
    writes[i] := writes[i + 1];
  end;
  undefine writes[WRITE_DEPTH - 1];
  writeCount := writeCount - 1;
end;

procedure PopItem();
begin
  for i : 0..ITEM_DEPTH-2 do
    items[i] := items[i + 1];
  end;
  undefine items[ITEM_DEPTH - 1];
  itemCount := itemCount - 1;
end;

procedure PushItem(kind : ItemKind);
begin
  items[itemCount].kind := kind;
  items[itemCount].buffer := walkBuffer;
  items[itemCount].tile := walkTile;
  itemCount := itemCount + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  sourceTile := 0;
  sourceBeats := 0;
  sourceConfig := 1;
  resetUsed := false;
  ResetBlock();
end;

-- ----------------------------------------------------------------------------
-- Load stream
-- ----------------------------------------------------------------------------

-- Matrix, box and bin mapping packets are one packet here, since they are
-- handled alike.
rule "configuration packet accepted"
  LoadReady()
==>
begin
  staging := sourceConfig;
  configSent := true;
  sourceConfig := 3 - sourceConfig;
end;

-- The backbone may start a new tile at any beat, which is how an abort
-- reaches the block.
rule "tile origin accepted"
  LoadReady()
==>
begin
  sourceTile := (sourceTile + 1) % 4;
  sourceBeats := TILE_BEATS;

  if tileOpen then
    if buffers[nextLoad].state != LOADING then
      error "abort of a buffer that is not LOADING";
    end;
  else
    if buffers[nextLoad].state != EMPTY then
      error "tile origin with no EMPTY buffer";
    end;
    buffers[nextLoad].state := LOADING;
  end;
  buffers[nextLoad].tile := sourceTile;
  buffers[nextLoad].config := staging;
  buffers[nextLoad].expect := configSent ? 3 - sourceConfig : 0;

  tileOpen := true;
  openTile := sourceTile;
  beatCount := 0;
end;

rule "pixel beat accepted"
  sourceBeats > 0 & LoadReady() & writeCount < WRITE_DEPTH
==>
begin
  sourceBeats := sourceBeats - 1;

  if tileOpen then
    writes[writeCount].buffer := nextLoad;
    writes[writeCount].tile := openTile;
    writes[writeCount].last := beatCount = TILE_BEATS - 1;
    writeCount := writeCount + 1;
    beatCount := beatCount + 1;
    if beatCount = TILE_BEATS then
      tileOpen := false;
      undefine openTile;
      undefine beatCount;
    end;
  end;
end;

-- The tile manager marks the buffer READY in the cycle in which the last
-- beat reaches the arbiter, so the write and READY are one step here.
rule "beat write reaches arbiter"
  writeCount > 0
==>
var
  write : Write;
begin
  write := writes[0];
  PopWrite();

  if buffers[write.buffer].state != LOADING then
    error "beat write to a buffer that is not LOADING";
  end;
  assert !(walking & walkBuffer = write.buffer) "buffer loaded while walked";
  assert ItemsOfBuffer(write.buffer) = 0 "buffer loaded with samples in flight";

  if write.last then
    assert buffers[write.buffer].tile = write.tile "last beat of an aborted tile";
    buffers[write.buffer].state := READY;
    nextLoad := 1 - nextLoad;
    loadedTiles[loadedCount] := write.tile;
    loadedCount := loadedCount + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

rule "walker starts tile"
  !walking & buffers[nextWalk].state = READY
==>
begin
  assert loadedCount > 0 & loadedTiles[0] = buffers[nextWalk].tile
    "tile walked out of load order";
  assert buffers[nextWalk].config = buffers[nextWalk].expect
    "tile walked with another configuration";
  if loadedCount = 2 then
    loadedTiles[0] := loadedTiles[1];
  else
    undefine loadedTiles[0];
  end;
  undefine loadedTiles[1];
  loadedCount := loadedCount - 1;

  buffers[nextWalk].state := SAMPLING;
  walking := true;
  walkBuffer := nextWalk;
  walkTile := buffers[nextWalk].tile;
  walkSamples := 0;
  nextWalk := 1 - nextWalk;
end;

rule "walker emits sample"
  walking & walkSamples < TILE_SAMPLES & itemCount < ITEM_DEPTH
==>
begin
  PushItem(SAMPLE);
  walkSamples := walkSamples + 1;
end;

-- With no sample before it this is an empty box.
rule "walker emits mark"
  walking & itemCount < ITEM_DEPTH
==>
begin
  PushItem(MARK);
  walking := false;
  undefine walkBuffer;
  undefine walkTile;
  undefine walkSamples;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

rule "arbiter issues sample"
  itemCount > 0 & items[0].kind = SAMPLE
==>
begin
  if buffers[items[0].buffer].state != SAMPLING
   | buffers[items[0].buffer].tile != items[0].tile then
    error "sample of a buffer that is not SAMPLING";
  end;
  PopItem();
end;

rule "arbiter consumes mark"
  itemCount > 0 & items[0].kind = MARK & !releasing
==>
begin
  if buffers[items[0].buffer].state != SAMPLING
   | buffers[items[0].buffer].tile != items[0].tile then
    error "mark of a buffer that is not SAMPLING";
  end;
  releasing := true;
  releaseBuffer := items[0].buffer;
  PopItem();
end;

-- ----------------------------------------------------------------------------
-- Tile manager
-- ----------------------------------------------------------------------------

rule "tile manager releases buffer"
  releasing
==>
begin
  if buffers[releaseBuffer].state != SAMPLING then
    error "release of a buffer that is not SAMPLING";
  end;
  buffers[releaseBuffer].state := EMPTY;
  undefine buffers[releaseBuffer].tile;
  undefine buffers[releaseBuffer].config;
  undefine buffers[releaseBuffer].expect;
  releasing := false;
  undefine releaseBuffer;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

rule "block reset"
  !resetUsed
==>
begin
  ResetBlock();
  resetUsed := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most one tile open"
  !(buffers[0].state = LOADING & buffers[1].state = LOADING);

invariant "open tile owns the next buffer"
  tileOpen -> buffers[nextLoad].state = LOADING;

liveness "load stream can progress"
  LoadReady();

liveness "every loaded tile is released"
  buffers[0].state = EMPTY & buffers[1].state = EMPTY & itemCount = 0;
