-- =============================================================================
-- vws_messages.m : message model of victim ordering and frame holding
-- =============================================================================
--
-- Three frames, three addresses (0 and 1 in bin 0, 2 in bin 1), two bins, two
-- store slots, two in-flight entries, extents of up to two pages and page LSNs
-- 1 and 2. Every transfer is one atomic step, so reset lengths, synchronizer
-- delays, the beats of an extent and the reuse pipeline are left out. A
-- generation is one sorted list, without runs, store banks or check bits.
-- Configuration beats and watermark_valid low are left out as well.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  FRAMES       : 3;
  ADDRESSES    : 3;
  BINS         : 2;
  SLOTS        : 2;
  ENTRIES      : 2;
  EXTENT_PAGES : 2;
  LSN_TOP      : 2;

type
  frame_t      : scalarset(FRAMES);
  entry_t      : scalarset(ENTRIES);
  address_t    : 0..ADDRESSES-1;
  bin_t        : 0..BINS-1;
  lsn_t        : 0..LSN_TOP;
  position_t   : 0..SLOTS-1;
  fill_t       : 0..SLOTS;
  queue_t      : 0..ENTRIES-1;
  queue_fill_t : 0..ENTRIES;

  frame_state_t : enum { idle, sent, resend, released, asking, answered };

  -- older marks victims of the same address that were sent earlier and are
  -- not yet handed off. incarnation flips at every send and serves only the
  -- checks.
  controller_frame_t : record
    state       : frame_state_t;
    address     : address_t;
    lsn         : lsn_t;
    incarnation : boolean;
    older       : array [frame_t] of boolean;
    hold        : boolean;
  end;

  generation_t : record
    fill    : fill_t;
    frames  : array [position_t] of frame_t;
    highest : lsn_t;
  end;

  bin_record_t : record
    open         : generation_t;
    closed_valid : boolean;
    closed       : generation_t;
  end;

  page_t : record
    frame       : frame_t;
    incarnation : boolean;
    entry       : entry_t;
    generation  : boolean;
    last        : boolean;
  end;

  table_entry_t : record
    valid       : boolean;
    generation  : boolean;
    frame       : frame_t;
    incarnation : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  controller      : array [frame_t] of controller_frame_t;
  log_level       : lsn_t;
  resets_enabled  : boolean;

  watermark       : lsn_t;
  bins            : array [bin_t] of bin_record_t;
  draining        : boolean;
  drain_bin       : bin_t;
  held_valid      : boolean;
  held            : frame_t;
  extent_fill     : 0..EXTENT_PAGES-1;
  table           : array [entry_t] of table_entry_t;
  core_recovering : boolean;

  fifo            : array [queue_t] of page_t;
  fifo_fill       : queue_fill_t;
  extent_active   : boolean;
  dev_recovering  : boolean;
  handed_count    : queue_fill_t;

  crossing        : array [queue_t] of page_t;
  crossing_fill   : queue_fill_t;

  device          : array [queue_t] of page_t;
  device_fill     : queue_fill_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function bin_of(address : address_t) : bin_t;
begin
  return address / 2;
end;

function pinned(state : frame_state_t) : boolean;
begin
  return state = sent | state = resend;
end;

function store_fill() : 0..2*BINS*SLOTS;
var total : 0..2*BINS*SLOTS;
begin
  total := 0;
  for b : bin_t do
    total := total + bins[b].open.fill;
    if bins[b].closed_valid then
      total := total + bins[b].closed.fill;
    end;
  end;
  return total;
end;

function victim_ready() : boolean;
begin
  return store_fill() < SLOTS & !core_recovering;
end;

function frame_in_flight(f : frame_t) : boolean;
begin
  return exists i : queue_t do i < fifo_fill & fifo[i].frame = f end
       | exists i : queue_t do i < device_fill & device[i].frame = f end;
end;

function resend_waiting() : boolean;
begin
  return exists f : frame_t do controller[f].state = resend end;
end;

procedure clear_generation(var g : generation_t);
begin
  g.fill := 0;
  g.highest := 0;
  undefine g.frames;
end;

procedure append(var g : generation_t; f : frame_t; lsn : lsn_t);
begin
  g.frames[g.fill] := f;
  g.fill := g.fill + 1;
  if lsn > g.highest then
    g.highest := lsn;
  end;
end;

procedure remove_at(var g : generation_t; p : position_t);
begin
  for i : position_t do
    if i >= p & i + 1 < g.fill then
      g.frames[i] := g.frames[i + 1];
    end;
  end;
  g.fill := g.fill - 1;
  undefine g.frames[g.fill];
end;

-- lowest address first, equal addresses in arrival order
function next_position(g : generation_t) : position_t;
var best : position_t;
begin
  best := 0;
  for i : position_t do
    if i < g.fill & controller[g.frames[i]].address < controller[g.frames[best]].address then
      best := i;
    end;
  end;
  return best;
end;

procedure accept_victim(f : frame_t);
begin
  append(bins[bin_of(controller[f].address)].open, f, controller[f].lsn);
end;

procedure release_frame(f : frame_t);
begin
  controller[f].state := idle;
  undefine controller[f].address;
  undefine controller[f].lsn;
  undefine controller[f].hold;
end;

function extent_length() : queue_fill_t;
var count : queue_fill_t;
begin
  count := 0;
  for i : queue_t do
    if count = 0 & i < fifo_fill & fifo[i].last then
      count := i + 1;
    end;
  end;
  return count;
end;

procedure drop_fifo_from(first : queue_fill_t);
begin
  for i : queue_t do
    if i >= first then
      undefine fifo[i];
    end;
  end;
  fifo_fill := first;
end;

-- -----------------------------------------------------------------------------
-- FIFO write and hand-off
-- -----------------------------------------------------------------------------

procedure hand_off(p : page_t);
begin
  alias c : controller[p.frame] do
    assert c.state = sent | (c.state = resend & core_recovering) "hand-off that the controller does not expect";
    assert c.incarnation = p.incarnation "hand-off of a stale copy";
    assert c.lsn <= log_level "page handed off before its LSN is durable";
    for g : frame_t do
      assert !c.older[g] "page handed off ahead of an older victim of its address";
    end;
    for g : frame_t do
      controller[g].older[p.frame] := false;
    end;
    c.state := released;
    undefine c.address;
    undefine c.lsn;
  end;

  device[device_fill] := p;
  device_fill := device_fill + 1;
  handed_count := handed_count + 1;
end;

procedure write_fifo(f : frame_t; e : entry_t; last : boolean);
begin
  assert !table[e].valid "allocation of a valid entry";
  table[e].valid := true;
  table[e].generation := !table[e].generation;
  table[e].frame := f;
  table[e].incarnation := controller[f].incarnation;

  fifo[fifo_fill].frame := f;
  fifo[fifo_fill].incarnation := controller[f].incarnation;
  fifo[fifo_fill].entry := e;
  fifo[fifo_fill].generation := table[e].generation;
  fifo[fifo_fill].last := last;
  fifo_fill := fifo_fill + 1;
end;

-- -----------------------------------------------------------------------------
-- Reset actions
-- -----------------------------------------------------------------------------

procedure reset_core_side();
var kept : queue_fill_t;
begin
  for b : bin_t do
    clear_generation(bins[b].open);
    bins[b].closed_valid := false;
    undefine bins[b].closed;
  end;
  draining := false;
  undefine drain_bin;
  held_valid := false;
  undefine held;
  extent_fill := 0;
  for e : entry_t do
    table[e].valid := false;
    table[e].generation := false;
    undefine table[e].frame;
    undefine table[e].incarnation;
  end;
  watermark := 0;

  kept := 0;
  if extent_active then
    kept := extent_length();
  end;
  drop_fifo_from(kept);
end;

procedure controller_sees_core_reset();
begin
  for f : frame_t do
    if controller[f].state = sent then
      controller[f].state := resend;
    end;
    if controller[f].state = asking | controller[f].state = answered then
      controller[f].state := released;
      undefine controller[f].hold;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "idle"
begin
  for f : frame_t do
    controller[f].state := idle;
    undefine controller[f].address;
    undefine controller[f].lsn;
    controller[f].incarnation := false;
    for g : frame_t do
      controller[f].older[g] := false;
    end;
    undefine controller[f].hold;
  end;
  log_level := 0;
  resets_enabled := true;

  watermark := 0;
  for b : bin_t do
    clear_generation(bins[b].open);
    bins[b].closed_valid := false;
    undefine bins[b].closed;
  end;
  draining := false;
  undefine drain_bin;
  held_valid := false;
  undefine held;
  extent_fill := 0;
  for e : entry_t do
    table[e].valid := false;
    table[e].generation := false;
    undefine table[e].frame;
    undefine table[e].incarnation;
  end;
  core_recovering := false;

  undefine fifo;
  fifo_fill := 0;
  extent_active := false;
  dev_recovering := false;
  handed_count := 0;
  undefine crossing;
  crossing_fill := 0;
  undefine device;
  device_fill := 0;
end;

-- -----------------------------------------------------------------------------
-- Controller and log writer
-- -----------------------------------------------------------------------------

ruleset f : frame_t; a : address_t; l : 1..LSN_TOP do
  rule "controller sends a victim"
    controller[f].state = idle & victim_ready() & !resend_waiting()
  ==>
  begin
    for g : frame_t do
      controller[f].older[g] := pinned(controller[g].state) & controller[g].address = a;
    end;
    controller[f].state := sent;
    controller[f].address := a;
    controller[f].lsn := l;
    controller[f].incarnation := !controller[f].incarnation;
    accept_victim(f);
  end;
end;

ruleset f : frame_t do
  rule "controller sends a victim again"
    controller[f].state = resend & victim_ready()
    & !exists g : frame_t do controller[f].older[g] & controller[g].state = resend end
  ==>
  begin
    controller[f].state := sent;
    controller[f].incarnation := !controller[f].incarnation;
    accept_victim(f);
  end;

  rule "controller asks to reuse a frame"
    controller[f].state = released
  ==>
  begin
    controller[f].state := asking;
  end;

  rule "block answers a reuse request"
    controller[f].state = asking
  ==>
  var hold : boolean;
  begin
    hold := core_recovering | exists e : entry_t do table[e].valid & table[e].frame = f end;
    assert hold | !frame_in_flight(f) "frame answered free while a page of it is in flight";
    controller[f].state := answered;
    controller[f].hold := hold;
  end;

  rule "controller takes the reuse answer"
    controller[f].state = answered
  ==>
  begin
    if controller[f].hold then
      controller[f].state := released;
      undefine controller[f].hold;
    else
      assert !frame_in_flight(f) "frame reused while the device still holds it";
      release_frame(f);
    end;
  end;
end;

rule "log writer advances"
  log_level < LSN_TOP
==>
begin
  log_level := log_level + 1;
end;

-- -----------------------------------------------------------------------------
-- Block, core side
-- -----------------------------------------------------------------------------

rule "block samples the watermark"
  watermark != log_level
==>
begin
  assert log_level > watermark "lower watermark seen";
  watermark := log_level;
end;

ruleset b : bin_t do
  rule "drain condition closes the open generation"
    !bins[b].closed_valid & bins[b].open.fill > 0
  ==>
  begin
    bins[b].closed := bins[b].open;
    bins[b].closed_valid := true;
    clear_generation(bins[b].open);
  end;

  rule "drain starts on an eligible bin"
    !draining & bins[b].closed_valid & bins[b].closed.highest <= watermark
  ==>
  var next : position_t;
  begin
    assert !held_valid "coalescer busy at drain start";
    draining := true;
    drain_bin := b;
    next := next_position(bins[b].closed);
    held := bins[b].closed.frames[next];
    held_valid := true;
    remove_at(bins[b].closed, next);
  end;
end;

ruleset e : entry_t do
  rule "coalescer writes a page to the extent FIFO"
    draining & !table[e].valid & !core_recovering
  ==>
  var next : position_t;
  var last : boolean;
  begin
    alias g : bins[drain_bin].closed do
      if g.fill > 0 then
        next := next_position(g);
        last := !(controller[g.frames[next]].address = controller[held].address + 1
                  & extent_fill + 1 < EXTENT_PAGES);
      else
        last := true;
      end;

      write_fifo(held, e, last);
      if last then
        extent_fill := 0;
      else
        extent_fill := extent_fill + 1;
      end;

      if g.fill > 0 then
        held := g.frames[next];
        remove_at(g, next);
      else
        held_valid := false;
        undefine held;
        draining := false;
        bins[drain_bin].closed_valid := false;
        undefine bins[drain_bin].closed;
        undefine drain_bin;
      end;
    end;
  end;
end;

rule "completion leaves the crossing"
  crossing_fill > 0
==>
var p : page_t;
begin
  p := crossing[0];
  for i : queue_t do
    if i + 1 < crossing_fill then
      crossing[i] := crossing[i + 1];
    end;
  end;
  crossing_fill := crossing_fill - 1;
  undefine crossing[crossing_fill];

  alias t : table[p.entry] do
    if t.valid & t.generation = p.generation then
      assert t.frame = p.frame & t.incarnation = p.incarnation "completion cleared the entry of another page";
      t.valid := false;
      undefine t.frame;
      undefine t.incarnation;
    else
      error "completion matches no valid entry";
    end;
  end;
end;

rule "recovery ends"
  core_recovering & handed_count = 0 & !extent_active
==>
begin
  assert fifo_fill = 0 "extent left behind at the end of recovery";
  core_recovering := false;
  dev_recovering := false;
end;

-- -----------------------------------------------------------------------------
-- Block, dev side
-- -----------------------------------------------------------------------------

rule "dev side starts a whole extent"
  !extent_active & extent_length() > 0
==>
begin
  extent_active := true;
end;

rule "hub accepts the TLAST beat"
  extent_active
==>
var count : queue_fill_t;
begin
  count := extent_length();
  assert count > 0 "extent without TLAST";

  for i : queue_t do
    if i < count then
      hand_off(fifo[i]);
    end;
  end;
  for i : queue_t do
    if i + count < fifo_fill then
      fifo[i] := fifo[i + count];
    end;
  end;
  drop_fifo_from(fifo_fill - count);
  extent_active := false;
end;

-- -----------------------------------------------------------------------------
-- Device
-- -----------------------------------------------------------------------------

ruleset i : queue_t do
  rule "device completes a page"
    i < device_fill
  ==>
  var p : page_t;
  begin
    p := device[i];
    for j : queue_t do
      if j >= i & j + 1 < device_fill then
        device[j] := device[j + 1];
      end;
    end;
    device_fill := device_fill - 1;
    undefine device[device_fill];

    assert handed_count > 0 "completion with no page handed off";
    handed_count := handed_count - 1;
    if !dev_recovering then
      crossing[crossing_fill] := p;
      crossing_fill := crossing_fill + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

-- Completions still in the crossing were already taken off the count. The
-- core side discards them, because the table generations restart at the reset
-- and such a completion would match the tag of a newer page.
rule "reset of core_clk alone"
  resets_enabled
==>
begin
  reset_core_side();
  undefine crossing;
  crossing_fill := 0;
  core_recovering := true;
  dev_recovering := true;
  controller_sees_core_reset();
end;

-- The count, the recovery flag and the crossing survive. After a core reset
-- only the dev side knew where its unfinished extent lies, so a dev reset
-- during recovery drops that extent and the controller sends it again.
rule "reset of dev_clk alone"
  resets_enabled
==>
begin
  if extent_active & core_recovering then
    drop_fifo_from(0);
  end;
  extent_active := false;
end;

-- The count is cleared, so a page still at the device could be answered free
-- or completed into a newer entry. A reset of both is therefore taken only
-- with the controller and the device reset as well.
rule "reset of both"
  resets_enabled
==>
begin
  extent_active := false;
  reset_core_side();
  core_recovering := false;
  dev_recovering := false;
  handed_count := 0;
  undefine crossing;
  crossing_fill := 0;
  undefine device;
  device_fill := 0;
  for f : frame_t do
    release_frame(f);
    for g : frame_t do
      controller[f].older[g] := false;
    end;
  end;
end;

rule "resets stop"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "watermark never ahead of the log writer"
  watermark <= log_level;

invariant "frozen maximum covers its generation"
  forall b : bin_t do
    bins[b].closed_valid
    -> forall i : position_t do
         i < bins[b].closed.fill -> controller[bins[b].closed.frames[i]].lsn <= bins[b].closed.highest
       end
  end;

invariant "count matches the pages at the device"
  handed_count = device_fill;

liveness "every victim can finish once resets stop"
  !resets_enabled & !core_recovering
  & forall f : frame_t do controller[f].state = idle end;
