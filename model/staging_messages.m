-- Staging message model

const
  PORTS: 2;
  ENGINES: 2;
  FRAMES: 3;
  WINDOWS: 2;
  ROWS: 3;
  RING: 2;
  COLUMNS: 2;
  CREDITS: 2;

  -- Set one of these rules to false to get the protocol as first written
  -- and its counterexample back.
  PRESENCE_WAITS_FOR_RELEASE: true;
  FIRST_CONFIGURATION_ON_PORT_ZERO: true;
  CONFIGURATION_FOR_NEXT_FRAME_ONLY: true;

  JOBS: FRAMES * WINDOWS * ROWS;
  STRIPES: JOBS * COLUMNS;
  STRIPES_PER_FRAME: WINDOWS * ROWS * COLUMNS;
  SPLIT: PORTS;

type
  Port: 0..PORTS-1;
  Engine: 0..ENGINES-1;
  Frame: 0..FRAMES-1;
  RingRow: 0..RING-1;
  Column: 0..COLUMNS-1;
  Stripe: 0..STRIPES-1;
  Position: 0..STRIPES;
  JobCount: 0..JOBS;
  Fill: 0..CREDITS;
  Slot: 0..CREDITS-1;
  Layout: 0..PORTS;
  PortPhase: enum { Header, Admitted, Written, Configuring };

var
  -- upstream
  layout: array [Frame] of Layout;
  configurationPort: array [Frame] of Port;
  configurationSent: array [Frame] of boolean;
  cursor: array [Port] of Position;
  phase: array [Port] of PortPhase;

  -- ingress and configuration
  configured: boolean;
  currentFrame: Frame;
  configurationBusy: boolean;
  stepTable: Frame;

  -- staging ring
  ring: array [RingRow] of array [Column] of Stripe;
  readBy: array [RingRow] of array [Column] of array [Engine] of boolean;
  presence: array [RingRow] of array [Column] of boolean;

  -- scheduler streams and engine input buffers
  issued: array [Engine] of Position;
  fill: array [Engine] of Fill;
  buffer: array [Engine] of array [Slot] of Stripe;

-- Stripe numbering
function JobOf(stripe: Stripe): JobCount;
begin
  return stripe / COLUMNS;
end;

function ColumnOf(stripe: Stripe): Column;
begin
  return stripe % COLUMNS;
end;

function RowOf(stripe: Stripe): JobCount;
begin
  return (stripe / COLUMNS) % ROWS;
end;

function FrameOf(stripe: Stripe): Frame;
begin
  return stripe / STRIPES_PER_FRAME;
end;

function RingRowOf(stripe: Stripe): RingRow;
begin
  return RowOf(stripe) % RING;
end;

-- Port of a stripe
function PortOf(stripe: Stripe): Port;
begin
  if layout[FrameOf(stripe)] = SPLIT then
    return ColumnOf(stripe) % PORTS;
  end;
  return layout[FrameOf(stripe)];
end;

-- Head of a port
function NextStripe(port: Port): Position;
begin
  for stripe: Stripe do
    if stripe >= cursor[port] & PortOf(stripe) = port then
      return stripe;
    end;
  end;
  return STRIPES;
end;

function PendingConfiguration(port: Port): JobCount;
begin
  for frame: Frame do
    if configurationPort[frame] = port & !configurationSent[frame] then
      return frame;
    end;
  end;
  return FRAMES;
end;

function HeadIsConfiguration(port: Port): boolean;
var
  next: Position;
  pending: JobCount;
begin
  pending := PendingConfiguration(port);
  if pending = FRAMES then
    return false;
  end;
  next := NextStripe(port);
  return next = STRIPES | pending <= FrameOf(next);
end;

function PortDone(port: Port): boolean;
begin
  return phase[port] = Header & PendingConfiguration(port) = FRAMES & NextStripe(port) = STRIPES;
end;

-- Release frontier
function Finished(engine: Engine): JobCount;
begin
  return (issued[engine] - fill[engine]) / COLUMNS;
end;

function Frontier(): JobCount;
var
  lowest: JobCount;
begin
  lowest := JOBS;
  for engine: Engine do
    if Finished(engine) < lowest then
      lowest := Finished(engine);
    end;
  end;
  return lowest;
end;

-- A ring row is free once every engine has finished the job that read its
-- previous quad row. In the first RING rows of a window the previous quad row
-- belongs to the old window, so every engine must have finished that window.
function ReleaseBound(stripe: Stripe): JobCount;
begin
  if RowOf(stripe) >= RING then
    return JobOf(stripe) - RING + 1;
  end;
  return JobOf(stripe) - RowOf(stripe);
end;

function RingFree(stripe: Stripe): boolean;
begin
  return Frontier() >= ReleaseBound(stripe);
end;

-- Presence check
function Present(stripe: Stripe): boolean;
begin
  if !presence[RingRowOf(stripe)][ColumnOf(stripe)] then
    return false;
  end;
  return !PRESENCE_WAITS_FOR_RELEASE | RingFree(stripe);
end;

-- Configuration
function LastReadIssued(frame: Frame): boolean;
begin
  return forall engine: Engine do issued[engine] >= (frame + 1) * STRIPES_PER_FRAME end;
end;

function ConfigurationTakeable(port: Port): boolean;
begin
  if !configured then
    return !FIRST_CONFIGURATION_ON_PORT_ZERO | port = 0;
  end;
  if !CONFIGURATION_FOR_NEXT_FRAME_ONLY then
    return true;
  end;
  return PendingConfiguration(port) = currentFrame + 1 & LastReadIssued(currentFrame);
end;

function ConfigurationOffered(port: Port): boolean;
begin
  return phase[port] = Header & HeadIsConfiguration(port) & ConfigurationTakeable(port);
end;

function AllDone(): boolean;
begin
  return (forall engine: Engine do issued[engine] = STRIPES & fill[engine] = 0 end)
       & (forall port: Port do PortDone(port) end);
end;

-- Upstream layouts, one per frame
ruleset firstLayout: Layout; secondLayout: Layout; thirdLayout: Layout;
        firstConfiguration: Port; secondConfiguration: Port; thirdConfiguration: Port do
  startstate "reset"
  begin
    layout[0] := firstLayout;
    layout[1] := secondLayout;
    layout[2] := thirdLayout;
    if FIRST_CONFIGURATION_ON_PORT_ZERO then
      configurationPort[0] := 0;
    else
      configurationPort[0] := firstConfiguration;
    end;
    configurationPort[1] := secondConfiguration;
    configurationPort[2] := thirdConfiguration;
    for frame: Frame do
      configurationSent[frame] := false;
    end;
    for port: Port do
      cursor[port] := 0;
      phase[port] := Header;
    end;
    configured := false;
    undefine currentFrame;
    configurationBusy := false;
    undefine stepTable;
    for row: RingRow do
      for column: Column do
        undefine ring[row][column];
        undefine readBy[row][column];
        presence[row][column] := false;
      end;
    end;
    for engine: Engine do
      issued[engine] := 0;
      fill[engine] := 0;
      undefine buffer[engine];
    end;
  end;
end;

-- Configuration packets
ruleset port: Port do
  rule "take configuration header"
    phase[port] = Header
    & HeadIsConfiguration(port)
    & !configurationBusy
    & ConfigurationTakeable(port)
    & (forall lower: Port do lower >= port | !ConfigurationOffered(lower) end)
  ==>
  begin
    phase[port] := Configuring;
    configurationBusy := true;
  end;

  rule "apply configuration"
    phase[port] = Configuring
    & (!configured | LastReadIssued(currentFrame))
  ==>
  var
    frame: Frame;
  begin
    frame := PendingConfiguration(port);
    if configured then
      assert frame = currentFrame + 1 "configuration taken out of frame order";
    else
      assert frame = 0 "first configuration after reset is not the first frame";
    end;
    configured := true;
    currentFrame := frame;
    stepTable := frame;
    configurationSent[frame] := true;
    configurationBusy := false;
    phase[port] := Header;
  end;
end;

-- Stripe packets
ruleset port: Port do
  rule "admit stripe header"
    phase[port] = Header
    & !HeadIsConfiguration(port)
    & NextStripe(port) < STRIPES
    & configured
    & FrameOf(NextStripe(port)) = currentFrame
    & RingFree(NextStripe(port))
  ==>
  begin
    phase[port] := Admitted;
  end;

  rule "write stripe quads"
    phase[port] = Admitted
  ==>
  var
    stripe: Stripe;
    row: RingRow;
    column: Column;
  begin
    stripe := NextStripe(port);
    row := RingRowOf(stripe);
    column := ColumnOf(stripe);
    if !isundefined(ring[row][column]) then
      assert forall engine: Engine do readBy[row][column][engine] end "ring row overwritten before its last reader";
      assert JobOf(ring[row][column]) < JobOf(stripe) "ring row filled out of order";
    end;
    assert !presence[row][column] "ring row written while its presence bit is set";
    ring[row][column] := stripe;
    for engine: Engine do
      readBy[row][column][engine] := false;
    end;
    phase[port] := Written;
  end;

  rule "set presence"
    phase[port] = Written
  ==>
  var
    stripe: Stripe;
  begin
    stripe := NextStripe(port);
    presence[RingRowOf(stripe)][ColumnOf(stripe)] := true;
    cursor[port] := stripe + 1;
    phase[port] := Header;
  end;
end;

-- Scheduler issue and engine capture
ruleset engine: Engine do
  rule "issue read"
    issued[engine] < STRIPES
    & fill[engine] < CREDITS
    & configured
    & FrameOf(issued[engine]) = currentFrame
    & Present(issued[engine])
  ==>
  var
    stripe: Stripe;
    row: RingRow;
    column: Column;
  begin
    stripe := issued[engine];
    row := RingRowOf(stripe);
    column := ColumnOf(stripe);
    assert !isundefined(ring[row][column]) "read of an empty ring row";
    assert stepTable = FrameOf(stripe) "step read from another frame's table";
    buffer[engine][fill[engine]] := ring[row][column];
    readBy[row][column][engine] := true;
    fill[engine] := fill[engine] + 1;
    issued[engine] := stripe + 1;
  end;

  rule "engine takes word"
    fill[engine] > 0
  ==>
  var
    before: JobCount;
    after: JobCount;
  begin
    if buffer[engine][0] != issued[engine] - fill[engine] then
      error "engine received another stripe's data";
    end;
    before := Frontier();

    -- shift the input buffer
    for slot: Slot do
      if slot + 1 < fill[engine] then
        buffer[engine][slot] := buffer[engine][slot + 1];
      end;
    end;
    fill[engine] := fill[engine] - 1;
    undefine buffer[engine][fill[engine]];

    -- clear the presence of a ring row that every engine has finished
    after := Frontier();
    if after > before then
      for column: Column do
        presence[(before % ROWS) % RING][column] := false;
      end;
    end;
  end;
end;

-- Properties
invariant "no header of a finished frame"
  forall port: Port do
    (phase[port] = Header & configured & NextStripe(port) < STRIPES & !HeadIsConfiguration(port))
    -> FrameOf(NextStripe(port)) >= currentFrame
  end;

invariant "presence only for a written stripe"
  forall row: RingRow do
    forall column: Column do
      presence[row][column] -> !isundefined(ring[row][column])
    end
  end;

liveness "every frame ends"
  AllDone();
