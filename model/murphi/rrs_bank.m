-- ==========================================================================
-- rrs_bank.m -- estimate bank pipeline, cycle by cycle
-- ==========================================================================

const
  RowCount      : 2;
  TableDepth    : 4;
  WaitLimit     : 8;
  ValleyLatency : 3;
  ResponseDepth : 2;
  HazardLimit   : 1 + ValleyLatency;
  VersionCount  : TableDepth + 2;

type
  Row     : scalarset(RowCount);
  Slot    : scalarset(TableDepth);
  Age     : 0..TableDepth-1;
  Timer   : 0..ValleyLatency+1;
  Wait    : 0..WaitLimit;
  Version : 0..VersionCount-1;
  Stage   : 0..HazardLimit;

  Offer : enum { IDLE, LOOKUP, UPDATE };

  -- One granted update. Its write-back is cancelled when a younger update
  -- to the same row is granted, and the entry is then freed when that
  -- younger update has taken its result.
  InFlight : record
    valid     : boolean;
    row       : Row;
    age       : Age;
    timer     : Timer;
    from_sram : boolean;
    source    : Slot;
    operand   : Version;
    result    : Version;
    version   : Version;
    write     : boolean;
    wait      : Wait;
  end;

  -- Lookup between its grant and the capture of its data.
  LookupStage : record
    valid     : boolean;
    row       : Row;
    from_sram : boolean;
    source    : Slot;
    data      : Version;
    expect    : Version;
    cycles    : Stage;
  end;

  Request : record
    kind : Offer;
    row  : Row;
  end;

var
  table          : array [Slot] of InFlight;
  lookup         : LookupStage;
  input          : Request;
  tail_due       : boolean;
  response_count : 0..ResponseDepth;
  sram           : array [Row] of Version;
  granted        : array [Row] of Version;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function bump (v : Version) : Version;
begin
  if v = VersionCount - 1 then
    return 0;
  end;
  return v + 1;
end;

procedure clear_slot (s : Slot);
var
  age : Age;
begin
  age := table[s].age;
  for t : Slot do
    if table[t].valid & table[t].age > age then
      table[t].age := table[t].age - 1;
    end;
  end;
  undefine table[s];
  table[s].valid := false;
end;

procedure clear_lookup ();
begin
  undefine lookup;
  lookup.valid := false;
end;

function free_slot () : Slot;
begin
  for s : Slot do
    if !table[s].valid then
      return s;
    end;
  end;
  error "no free in-flight entry";
end;

function table_full () : boolean;
begin
  return forall s : Slot do table[s].valid end;
end;

function ready (s : Slot) : boolean;
begin
  return table[s].valid & table[s].timer = 0;
end;

-- Youngest in-flight update to the row, or none.
function has_match (r : Row) : boolean;
begin
  return exists s : Slot do table[s].valid & table[s].row = r end;
end;

function youngest_match (r : Row) : Slot;
var
  best : Slot;
  found : boolean;
begin
  found := false;
  for s : Slot do
    if table[s].valid & table[s].row = r then
      if !found then
        best := s;
        found := true;
      elsif table[s].age < table[best].age then
        best := s;
      end;
    end;
  end;
  assert found "no match to bypass from";
  return best;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "swept"
begin
  for s : Slot do
    undefine table[s];
    table[s].valid := false;
  end;
  clear_lookup();
  input.kind := IDLE;
  undefine input.row;
  tail_due := false;
  response_count := 0;
  for r : Row do
    sram[r] := 0;
    granted[r] := 0;
  end;
end;

-- ==========================================================================
-- One core cycle
-- ==========================================================================

-- offer and row give the request that arrives in the input register for
-- the next cycle, taken only if the register is free. drain is the
-- response network taking one response.
ruleset offer : Offer; offer_row : Row; drain : boolean do

  rule "cycle"
    true
  ==>
  var
    forced       : boolean;
    read_granted : boolean;
    captured     : boolean;
    input_free   : boolean;
    value        : Version;
    slot         : Slot;
    match        : Slot;
    oldest       : Slot;
    pick         : boolean;
    responses    : 0..ResponseDepth;
  begin

    -- Forced write-back
    forced := exists s : Slot do
      ready(s) & table[s].write & table[s].wait = WaitLimit
    end;

    -- Lookup data capture
    captured := false;
    if lookup.valid then
      if lookup.from_sram then
        value := lookup.data;
        captured := true;
      elsif ready(lookup.source) then
        assert table[lookup.source].row = lookup.row "bypass from another row";
        value := table[lookup.source].result;
        captured := true;
      end;
      if captured then
        assert value = lookup.expect "lookup missed an update granted before it";
        assert lookup.cycles <= HazardLimit "lookup waited past the hazard limit";
        clear_lookup();
      else
        assert lookup.cycles < HazardLimit "lookup waited past the hazard limit";
        lookup.cycles := lookup.cycles + 1;
      end;
    end;

    -- Response register
    responses := response_count;
    if drain & responses > 0 then
      responses := responses - 1;
    end;
    if captured then
      assert responses < ResponseDepth "response register overrun";
      responses := responses + 1;
    end;

    -- Grant, compare and SRAM enable. A tail beat is no read, so its cycle
    -- is free for a write-back.
    read_granted := false;
    input_free := true;
    switch input.kind
    -- A lookup waiting at a hazard holds the data stage, and no lookup is
    -- granted behind it, because two captures in one cycle would need two
    -- writes into the response register.
    case LOOKUP:
      if !forced & !lookup.valid & responses < ResponseDepth then
        read_granted := true;
        lookup.valid := true;
        lookup.row := input.row;
        lookup.expect := granted[input.row];
        lookup.cycles := 1;
        if has_match(input.row) then
          lookup.from_sram := false;
          lookup.source := youngest_match(input.row);
        else
          lookup.from_sram := true;
          lookup.data := sram[input.row];
        end;
      else
        input_free := false;
      end;
    case UPDATE:
      if tail_due then
        tail_due := false;
      elsif !forced & !table_full() then
        read_granted := true;
        tail_due := true;
        input_free := false;
        pick := has_match(input.row);
        if pick then
          match := youngest_match(input.row);
        end;
        for s : Slot do
          if table[s].valid then
            table[s].age := table[s].age + 1;
          end;
        end;
        slot := free_slot();
        table[slot].valid := true;
        table[slot].row := input.row;
        table[slot].age := 0;
        table[slot].timer := ValleyLatency + 1;
        table[slot].write := true;
        table[slot].wait := 0;
        granted[input.row] := bump(granted[input.row]);
        table[slot].version := granted[input.row];
        if pick then
          table[match].write := false;
          table[slot].from_sram := false;
          table[slot].source := match;
        else
          table[slot].from_sram := true;
          table[slot].operand := sram[input.row];
        end;
      else
        input_free := false;
      end;
    else
    end;

    -- Write-back in a cycle without a read
    if !read_granted then
      pick := false;
      for s : Slot do
        if ready(s) & table[s].write then
          if !pick then
            oldest := s;
            pick := true;
          elsif table[s].age > table[oldest].age then
            oldest := s;
          end;
        end;
      end;
      if pick then
        sram[table[oldest].row] := table[oldest].result;
        clear_slot(oldest);
      end;
    end;

    -- Valley pipeline and blend. The blend takes the old row from the
    -- SRAM data or from the update that this one replaced.
    for s : Slot do
      if table[s].valid & table[s].timer > 0 then
        if table[s].timer = 1 then
          if !table[s].from_sram then
            match := table[s].source;
            assert ready(match) "bypass source not ready at blend";
            assert table[match].row = table[s].row "blend from another row";
            table[s].operand := table[match].result;
            if !table[match].write then
              clear_slot(match);
            end;
            undefine table[s].source;
          end;
          assert bump(table[s].operand) = table[s].version "update lost before blend";
          table[s].result := bump(table[s].operand);
          undefine table[s].operand;
        end;
        table[s].timer := table[s].timer - 1;
      elsif ready(s) & table[s].write & table[s].wait < WaitLimit then
        table[s].wait := table[s].wait + 1;
      end;
    end;

    -- Next request
    if input_free then
      input.kind := offer;
      if offer = IDLE then
        undefine input.row;
      else
        input.row := offer_row;
      end;
    end;

    response_count := responses;
  end;

end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a row without updates in flight holds its last update"
  forall r : Row do
    !has_match(r) -> sram[r] = granted[r]
  end;

invariant "one pending write-back per row"
  forall s : Slot do
    forall t : Slot do
      (s != t & table[s].valid & table[t].valid & table[s].row = table[t].row)
      -> !(table[s].write & table[t].write)
    end
  end;

cover "in-flight table full"
  table_full();

cover "lookup waits at a hazard"
  lookup.valid & !lookup.from_sram;

cover "write-back forced"
  exists s : Slot do ready(s) & table[s].write & table[s].wait = WaitLimit end;

liveness "the bank drains"
  !lookup.valid & !tail_due & input.kind = IDLE
  & forall s : Slot do !table[s].valid end;
