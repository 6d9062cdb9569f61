-- ==========================================================================
-- rrs_msg.m -- estimate and completion message protocol
-- ==========================================================================

const
  PartCount      : 2;
  RowCount       : 2;
  RoqDepth       : 2;
  StepCount      : 1;
  PathDepth      : 2;
  FlightLimit    : 2;
  CoreResetLimit : 1;
  ChanResetLimit : 1;

type
  Part   : scalarset(PartCount);
  Row    : scalarset(RowCount);
  Entry  : scalarset(RoqDepth);
  Step   : 0..StepCount;
  Flight : 0..FlightLimit;

  EntryState : enum { FREE, NEED_LOOKUP, WAIT_RESPONSE, READY, PICKED, ISSUED };

  RoqEntry : record
    state : EntryState;
    row   : Row;
    step  : Step;
  end;

  BeatKind : enum { LOOKUP, UPDATE_HEAD, UPDATE_TAIL };

  -- ahead is a check field only: own updates to the row still in front of
  -- the lookup. It is a function of the rest of the state, so it adds none.
  RequestBeat : record
    kind  : BeatKind;
    row   : Row;
    entry : Entry;
    ahead : Flight;
  end;

  Partition : record
    roq             : array [Entry] of RoqEntry;
    die_owned       : boolean;
    die_owner       : Entry;
    cmd_valid       : boolean;
    cmd_entry       : Entry;
    path            : array [0..PathDepth-1] of RequestBeat;
    path_count      : 0..PathDepth;
    pending         : array [Row] of Flight;
    outstanding     : boolean;
    stale           : boolean;
    seq_valid       : boolean;
    cpl_valid       : boolean;
    cpl_pass        : boolean;
    chan_reset      : boolean;
    chan_reset_core : boolean;
  end;

var
  part        : array [Part] of Partition;
  core_reset  : boolean;
  core_resets : 0..CoreResetLimit;
  chan_resets : 0..ChanResetLimit;
  init_busy   : boolean;
  lock_valid  : boolean;
  lock_src    : Part;
  head_valid  : boolean;
  head_src    : Part;
  head_row    : Row;
  rsp_valid   : boolean;
  rsp_dest    : Part;
  rsp_entry   : Entry;
  rsp_row     : Row;

-- ==========================================================================
-- Helpers
-- ==========================================================================

procedure clear_entry (var e : RoqEntry);
begin
  e.state := FREE;
  undefine e.row;
  undefine e.step;
end;

procedure push_beat (p : Part; kind : BeatKind; row : Row);
var
  slot : 0..PathDepth-1;
begin
  slot := part[p].path_count;
  part[p].path[slot].kind := kind;
  if kind != UPDATE_TAIL then
    part[p].path[slot].row := row;
  end;
  part[p].path_count := part[p].path_count + 1;
end;

procedure pop_beat (p : Part);
begin
  for i : 0..PathDepth-2 do
    part[p].path[i] := part[p].path[i+1];
  end;
  undefine part[p].path[PathDepth-1];
  part[p].path_count := part[p].path_count - 1;
end;

procedure flush_fifo (p : Part);
begin
  part[p].cpl_valid := false;
  undefine part[p].cpl_pass;
end;

procedure clear_core (p : Part);
begin
  for e : Entry do
    clear_entry(part[p].roq[e]);
  end;
  part[p].die_owned := false;
  undefine part[p].die_owner;
  part[p].cmd_valid := false;
  undefine part[p].cmd_entry;
  undefine part[p].path;
  part[p].path_count := 0;
  for r : Row do
    part[p].pending[r] := 0;
  end;
end;

procedure clear_bank ();
begin
  lock_valid := false;
  undefine lock_src;
  head_valid := false;
  undefine head_src;
  undefine head_row;
  rsp_valid := false;
  undefine rsp_dest;
  undefine rsp_entry;
  undefine rsp_row;
end;

-- An update is applied, so every lookup of the same source and row behind
-- it has one fewer in front.
procedure update_applied (p : Part; r : Row);
begin
  part[p].pending[r] := part[p].pending[r] - 1;
  for i : 0..PathDepth-1 do
    if i < part[p].path_count then
      if part[p].path[i].kind = LOOKUP & part[p].path[i].row = r then
        part[p].path[i].ahead := part[p].path[i].ahead - 1;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Power-up
-- ==========================================================================

startstate "power_up"
begin
  for p : Part do
    clear_core(p);
    part[p].outstanding := false;
    part[p].stale := false;
    part[p].seq_valid := false;
    flush_fifo(p);
    part[p].chan_reset := false;
    part[p].chan_reset_core := false;
  end;
  chan_resets := ChanResetLimit;
  clear_bank();
  core_reset := false;
  core_resets := CoreResetLimit;
  init_busy := true;
end;

-- ==========================================================================
-- Initialization sweep
-- ==========================================================================

rule "init_sweep_done"
  init_busy & !core_reset
==>
begin
  init_busy := false;
end;

-- ==========================================================================
-- Requester side
-- ==========================================================================

ruleset p : Part; e : Entry; r : Row do

  rule "descriptor_accepted"
    !core_reset & !init_busy & part[p].roq[e].state = FREE
  ==>
  begin
    part[p].roq[e].state := NEED_LOOKUP;
    part[p].roq[e].row := r;
    part[p].roq[e].step := 0;
  end;

end;

ruleset p : Part; e : Entry do

  rule "lookup_sent"
    !core_reset & part[p].roq[e].state = NEED_LOOKUP
    & part[p].path_count < PathDepth
  ==>
  var
    row : Row;
  begin
    row := part[p].roq[e].row;
    push_beat(p, LOOKUP, row);
    part[p].path[part[p].path_count - 1].entry := e;
    part[p].path[part[p].path_count - 1].ahead := part[p].pending[row];
    part[p].roq[e].state := WAIT_RESPONSE;
  end;

  -- A retried read keeps its die, and a die with a read outstanding (stale
  -- or not) takes no command.
  rule "read_picked"
    !core_reset & part[p].roq[e].state = READY & !part[p].cmd_valid
    & !part[p].outstanding
    & (!part[p].die_owned | part[p].die_owner = e)
  ==>
  begin
    part[p].roq[e].state := PICKED;
    part[p].die_owned := true;
    part[p].die_owner := e;
    part[p].cmd_valid := true;
    part[p].cmd_entry := e;
  end;

end;

ruleset p : Part do

  -- The outstanding bit is set at the port handshake, not at the pick.
  -- A command still in the port register is lost by a core reset and must
  -- leave no outstanding bit behind.
  rule "command_accepted"
    !core_reset & !part[p].chan_reset & part[p].cmd_valid
  ==>
  var
    e : Entry;
  begin
    e := part[p].cmd_entry;
    assert !part[p].seq_valid "second command to a busy die";
    assert part[p].roq[e].state = PICKED "command for an entry not picked";
    part[p].outstanding := true;
    part[p].seq_valid := true;
    part[p].roq[e].state := ISSUED;
    part[p].cmd_valid := false;
    undefine part[p].cmd_entry;
  end;

end;

-- ==========================================================================
-- Channel side
-- ==========================================================================

-- The sequencer is not reset by core_rst_n, so a completion can arrive
-- while the core is in reset. It waits in the FIFO until the core takes it.
ruleset p : Part; pass : boolean do

  rule "completion_sent"
    !part[p].chan_reset & part[p].seq_valid & !part[p].cpl_valid
  ==>
  begin
    if core_reset then
      part[p].outstanding := false;
      part[p].stale := false;
    else
      part[p].cpl_valid := true;
      part[p].cpl_pass := pass;
    end;
    part[p].seq_valid := false;
  end;

end;

-- A completion is taken whole, so a core reset never splits one. Both
-- beats of its update leave the partition together.
ruleset p : Part do

  rule "completion_taken"
    !core_reset & !part[p].chan_reset_core & part[p].cpl_valid
    & (part[p].stale | part[p].path_count = 0)
  ==>
  var
    pass  : boolean;
    owner : Entry;
    row   : Row;
  begin
    pass := part[p].cpl_pass;
    flush_fifo(p);

    assert part[p].outstanding "completion with no read outstanding";

    if part[p].stale then
      part[p].stale := false;
      part[p].outstanding := false;
    else
      assert part[p].die_owned "completion for a die without owner";
      owner := part[p].die_owner;
      assert part[p].roq[owner].state = ISSUED "completion for a read not issued";

      part[p].outstanding := false;
      row := part[p].roq[owner].row;
      push_beat(p, UPDATE_HEAD, row);
      push_beat(p, UPDATE_TAIL, row);
      part[p].pending[row] := part[p].pending[row] + 1;

      if pass | part[p].roq[owner].step = StepCount then
        clear_entry(part[p].roq[owner]);
        part[p].die_owned := false;
        undefine part[p].die_owner;
      else
        part[p].roq[owner].state := READY;
        part[p].roq[owner].step := part[p].roq[owner].step + 1;
      end;
    end;
  end;

end;

-- ==========================================================================
-- Crossbar and bank
-- ==========================================================================

-- The crossbar keeps order per path, and a two-beat packet holds the
-- bank's port until its tail. A lookup is granted only when the response
-- register is free.
ruleset src : Part do

  rule "request_granted"
    !core_reset & !init_busy & part[src].path_count > 0
    & (!lock_valid | lock_src = src)
    & (part[src].path[0].kind != LOOKUP | !rsp_valid)
  ==>
  var
    beat : RequestBeat;
  begin
    beat := part[src].path[0];
    pop_beat(src);

    switch beat.kind
    case LOOKUP:
      assert !head_valid "lookup inside an update";
      assert beat.ahead = 0 "lookup overtook an own update";
      rsp_valid := true;
      rsp_dest := src;
      rsp_entry := beat.entry;
      rsp_row := beat.row;
    case UPDATE_HEAD:
      assert !head_valid "update head while a tail is due";
      head_valid := true;
      head_src := src;
      head_row := beat.row;
      lock_valid := true;
      lock_src := src;
    case UPDATE_TAIL:
      assert head_valid & head_src = src "update tail without its head";
      update_applied(src, head_row);
      head_valid := false;
      undefine head_src;
      undefine head_row;
      lock_valid := false;
      undefine lock_src;
    end;
  end;

end;

rule "response_delivered"
  !core_reset & rsp_valid
==>
var
  p : Part;
  e : Entry;
begin
  p := rsp_dest;
  e := rsp_entry;
  assert part[p].roq[e].state = WAIT_RESPONSE "response for an entry not waiting";
  assert part[p].roq[e].row = rsp_row "response for another row";
  part[p].roq[e].state := READY;
  rsp_valid := false;
  undefine rsp_dest;
  undefine rsp_entry;
  undefine rsp_row;
end;

-- ==========================================================================
-- Resets
-- ==========================================================================

-- The completion FIFO and the outstanding bits are kept, and every
-- die with a read outstanding is marked stale.
rule "core_reset_asserted"
  !core_reset & core_resets > 0
==>
begin
  core_reset := true;
  core_resets := core_resets - 1;
  for p : Part do
    clear_core(p);
    if part[p].outstanding then
      part[p].stale := true;
    end;
    if part[p].cpl_valid then
      flush_fifo(p);
      part[p].outstanding := false;
      part[p].stale := false;
    end;
  end;
  clear_bank();
  init_busy := true;
end;

rule "core_reset_released"
  core_reset
==>
begin
  core_reset := false;
end;

ruleset p : Part do

  -- The sequencer drops its command and any partly sent completion.
  rule "chan_reset_asserted"
    !part[p].chan_reset & chan_resets > 0
  ==>
  begin
    part[p].chan_reset := true;
    chan_resets := chan_resets - 1;
    part[p].seq_valid := false;
  end;

  -- The core side sees the reset through its synchronizer. The command
  -- register is emptied with the rest, because its read goes back to ready.
  rule "chan_reset_synchronized"
    part[p].chan_reset & !part[p].chan_reset_core
  ==>
  begin
    part[p].chan_reset_core := true;
    flush_fifo(p);
    part[p].outstanding := false;
    part[p].stale := false;
    part[p].cmd_valid := false;
    undefine part[p].cmd_entry;
    for e : Entry do
      if part[p].roq[e].state = PICKED | part[p].roq[e].state = ISSUED then
        part[p].roq[e].state := READY;
      end;
    end;
  end;

  rule "chan_reset_released"
    part[p].chan_reset_core
  ==>
  begin
    part[p].chan_reset := false;
    part[p].chan_reset_core := false;
  end;

end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "an outstanding read is held by the channel"
  forall p : Part do
    part[p].outstanding
    -> (part[p].seq_valid | part[p].cpl_valid | part[p].chan_reset)
  end;

invariant "the channel holds no read that is not outstanding"
  forall p : Part do
    (part[p].seq_valid | part[p].cpl_valid) -> part[p].outstanding
  end;

invariant "a die has one read at a time"
  forall p : Part do
    forall e : Entry do
      (part[p].roq[e].state = PICKED | part[p].roq[e].state = ISSUED)
      -> (part[p].die_owned & part[p].die_owner = e)
    end
  end;

invariant "an owned die belongs to a live read"
  forall p : Part do
    part[p].die_owned
    -> (part[p].roq[part[p].die_owner].state = READY
        | part[p].roq[part[p].die_owner].state = PICKED
        | part[p].roq[part[p].die_owner].state = ISSUED)
  end;

invariant "a fresh outstanding read is issued"
  forall p : Part do
    (part[p].outstanding & !part[p].stale & !part[p].chan_reset)
    -> (part[p].die_owned & part[p].roq[part[p].die_owner].state = ISSUED)
  end;

invariant "no update is lost"
  forall p : Part do
    forall r : Row do
      part[p].pending[r]
      = (exists i : 0..PathDepth-1 do
           i < part[p].path_count & part[p].path[i].kind = UPDATE_HEAD
           & part[p].path[i].row = r
         end ? 1 : 0)
        + (head_valid & head_src = p & head_row = r ? 1 : 0)
    end
  end;

liveness "every read can drain"
  forall p : Part do
    !part[p].outstanding & !part[p].cmd_valid
    & part[p].path_count = 0 & !part[p].cpl_valid
    & forall e : Entry do part[p].roq[e].state = FREE end
  end;
