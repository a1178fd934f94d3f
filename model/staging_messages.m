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

  -- The scheduler keeps the first rule, the ingress the second and the
  -- upstream the third. Without the first or the third a counterexample
  -- comes back. The second only acts when the upstream breaks the third.
  PRESENCE_WAITS_FOR_RELEASE: true;
  CONFIGURATION_FOR_NEXT_FRAME_ONLY: true;
  PREVIOUS_CONFIGURATION_FIRST: true;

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

  -- end of the run
  resting: boolean;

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

-- A port presents a frame's configuration only after the previous frame's
-- configuration has been transferred.
function ConfigurationPresented(port: Port): boolean;
var
  pending: JobCount;
begin
  if !HeadIsConfiguration(port) then
    return false;
  end;
  pending := PendingConfiguration(port);
  return pending = 0 | !PREVIOUS_CONFIGURATION_FIRST | configurationSent[pending - 1];
end;

function PortDone(port: Port): boolean;
begin
  return phase[port] = Header & PendingConfiguration(port) = FRAMES & NextStripe(port) = STRIPES;
end;

-- Release frontier
function Finished(engine: Engine): JobCount;
begin
  return issued[engine] / COLUMNS;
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

-- A ring row is free once every engine has issued its last read of the
-- row's previous quad row. In the first RING quad rows of a window the
-- previous quad row belongs to the old window, so every engine must have
-- finished that window.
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

-- After a reset any frame number starts a frame. Later a configuration
-- waits for the current frame's last read.
function ConfigurationTakeable(port: Port): boolean;
begin
  if !configured then
    return true;
  end;
  if !LastReadIssued(currentFrame) then
    return false;
  end;
  return !CONFIGURATION_FOR_NEXT_FRAME_ONLY | PendingConfiguration(port) = currentFrame + 1;
end;

function ConfigurationOffered(port: Port): boolean;
begin
  return phase[port] = Header & ConfigurationPresented(port) & ConfigurationTakeable(port);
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
    configurationPort[0] := firstConfiguration;
    configurationPort[1] := secondConfiguration;
    configurationPort[2] := thirdConfiguration;

    -- clear the ports, the ingress, the ring and the engines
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
    resting := false;
  end;
end;

-- Configuration packets
ruleset port: Port do
  rule "take configuration header"
    phase[port] = Header
    & ConfigurationPresented(port)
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
    before: JobCount;
  begin
    before := Frontier();
    stripe := issued[engine];
    row := RingRowOf(stripe);
    column := ColumnOf(stripe);
    assert !isundefined(ring[row][column]) "read of an empty ring row";
    assert stepTable = FrameOf(stripe) "step read from another frame's table";
    buffer[engine][fill[engine]] := ring[row][column];
    readBy[row][column][engine] := true;
    fill[engine] := fill[engine] + 1;
    issued[engine] := stripe + 1;

    -- clear the presence of a ring row whose last read every engine has issued
    if Frontier() > before then
      for cleared: Column do
        presence[(before % ROWS) % RING][cleared] := false;
      end;
    end;
  end;

  rule "engine takes word"
    fill[engine] > 0
  ==>
  begin
    if buffer[engine][0] != issued[engine] - fill[engine] then
      error "engine received another stripe's data";
    end;

    -- shift the input buffer
    for slot: Slot do
      if slot + 1 < fill[engine] then
        buffer[engine][slot] := buffer[engine][slot + 1];
      end;
    end;
    fill[engine] := fill[engine] - 1;
    undefine buffer[engine][fill[engine]];
  end;
end;

-- End of the run
-- Let the final state step, so that deadlock detection flags only the states
-- that stop short of the end.
rule "rest after the end"
  AllDone()
==>
begin
  resting := !resting;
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
