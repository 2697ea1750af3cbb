-- =============================================================================
-- vws_pipeline.m : cycle model of drain start and frame match
-- =============================================================================
--
-- One rule is one core_clk cycle. Two bins, two store slots, two in-flight
-- entries, two frames, page LSNs 1 and 2. The two answer registers behind the
-- match only delay the answer, and they are left out to keep the run under
-- five minutes. Page order inside a drain, extents, the dev side, resets and
-- watermark_valid low are left out as well. A completion reaches the table in
-- any order and at any time after its insert.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  BINS    : 2;
  SLOTS   : 2;
  ENTRIES : 2;
  FRAMES  : 2;
  LSN_TOP : 2;

type
  bin_t   : 0..BINS-1;
  slot_t  : 0..SLOTS-1;
  entry_t : 0..ENTRIES-1;
  frame_t : 0..FRAMES-1;
  lsn_t   : 0..LSN_TOP;

  slot_record_t : record
    valid   : boolean;
    bin     : bin_t;
    closed  : boolean;
    lsn     : lsn_t;
    covered : boolean;
  end;

  bin_record_t : record
    open_highest   : lsn_t;
    closed_valid   : boolean;
    closed_highest : lsn_t;
    eligible       : boolean;
  end;

  table_entry_t : record
    valid      : boolean;
    generation : boolean;
    frame      : frame_t;
  end;

  -- pages between insert and clear, kept by tag for the checks
  page_t : record
    valid      : boolean;
    generation : boolean;
    frame      : frame_t;
  end;

  request_t : record
    valid : boolean;
    frame : frame_t;
  end;

-- -----------------------------------------------------------------------------
-- Registers
-- -----------------------------------------------------------------------------

var
  log_level      : lsn_t;
  watermark_port : lsn_t;
  watermark      : lsn_t;

  slots          : array [slot_t] of slot_record_t;
  bins           : array [bin_t] of bin_record_t;
  draining       : boolean;
  drain_bin      : bin_t;

  held_valid     : boolean;
  held_frame     : frame_t;
  table          : array [entry_t] of table_entry_t;
  pages          : array [entry_t] of page_t;

  request_stage  : request_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function mask_bit(mask : 0..3; b : bin_t) : boolean;
begin
  if b = 0 then
    return mask % 2 = 1;
  end;
  return mask / 2 = 1;
end;

function slot_free() : boolean;
begin
  return exists s : slot_t do !slots[s].valid end;
end;

function first_free_slot() : slot_t;
var found : slot_t;
begin
  found := SLOTS - 1;
  for s : slot_t do
    if !slots[s].valid & found = SLOTS - 1 then
      found := s;
    end;
  end;
  return found;
end;

function open_entries(b : bin_t) : boolean;
begin
  return exists s : slot_t do slots[s].valid & slots[s].bin = b & !slots[s].closed end;
end;

function closed_entries(b : bin_t) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slots[s].valid & slots[s].bin = b & slots[s].closed then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_closed_slot(b : bin_t) : slot_t;
var found : slot_t;
var seen : boolean;
begin
  found := 0;
  seen := false;
  for s : slot_t do
    if !seen & slots[s].valid & slots[s].bin = b & slots[s].closed then
      found := s;
      seen := true;
    end;
  end;
  return found;
end;

function entry_free() : boolean;
begin
  return exists e : entry_t do !table[e].valid end;
end;

function first_free_entry() : entry_t;
var found : entry_t;
var seen : boolean;
begin
  found := 0;
  seen := false;
  for e : entry_t do
    if !seen & !table[e].valid then
      found := e;
      seen := true;
    end;
  end;
  return found;
end;

function any_eligible() : boolean;
begin
  return exists b : bin_t do bins[b].eligible end;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "after reset"
begin
  log_level := 0;
  watermark_port := 0;
  watermark := 0;

  for s : slot_t do
    slots[s].valid := false;
    undefine slots[s].bin;
    undefine slots[s].closed;
    undefine slots[s].lsn;
    undefine slots[s].covered;
  end;
  for b : bin_t do
    bins[b].open_highest := 0;
    bins[b].closed_valid := false;
    undefine bins[b].closed_highest;
    bins[b].eligible := false;
  end;
  draining := false;
  undefine drain_bin;

  held_valid := false;
  undefine held_frame;
  for e : entry_t do
    table[e].valid := false;
    table[e].generation := false;
    undefine table[e].frame;
    pages[e].valid := false;
    undefine pages[e].generation;
    undefine pages[e].frame;
  end;

  request_stage.valid := false;
  undefine request_stage.frame;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------
--
-- A parameter of 0 is an idle input. Otherwise arrival carries a bin and an
-- LSN, take carries a frame plus one and completion carries an entry plus one.
-- start_bin 1 picks bin 1 where both bins are eligible. Requests name frame 0
-- only. Frames are symmetric and a request changes no other register, so no
-- case is lost.

ruleset
  completion : 0..ENTRIES;
  take       : 0..FRAMES;
  advance    : boolean;
  start_bin  : bin_t;
  close_mask : 0..3;
  arrival    : 0..BINS*LSN_TOP;
  request    : boolean
do
  rule "cycle"
    (completion > 0 -> pages[completion - 1].valid)
    & (take > 0 -> (draining & (!held_valid | entry_free()) & closed_entries(drain_bin) > 0))
    & (advance -> log_level < LSN_TOP)
    & (start_bin = 1 -> (!draining & bins[0].eligible & bins[1].eligible))
    & (arrival > 0 -> slot_free())
    & forall b : bin_t do
        mask_bit(close_mask, b) -> (!bins[b].closed_valid & open_entries(b))
      end
  ==>
  var closing        : array [bin_t] of boolean;
  var compare        : array [bin_t] of boolean;
  var arrival_slot   : slot_t;
  var arrival_bin    : bin_t;
  var arrival_lsn    : lsn_t;
  var take_valid     : boolean;
  var take_slot      : slot_t;
  var drain_end      : boolean;
  var starting       : boolean;
  var inserting      : boolean;
  var insert_entry   : entry_t;
  var clearing       : boolean;
  var clear_entry    : entry_t;
  var hold           : boolean;
  var expected_hold  : boolean;
  var watermark_next : lsn_t;
  begin
    -- watermark
    watermark_next := watermark;
    if watermark_port > watermark then
      watermark_next := watermark_port;
    end;

    -- generation close and compare
    for b : bin_t do
      closing[b] := mask_bit(close_mask, b);
      compare[b] := bins[b].closed_valid & bins[b].closed_highest <= watermark;
    end;

    -- drain and coalescer
    inserting := held_valid & entry_free();
    insert_entry := first_free_entry();
    take_valid := take > 0;
    take_slot := 0;
    drain_end := false;
    if take_valid then
      take_slot := first_closed_slot(drain_bin);
      drain_end := closed_entries(drain_bin) = 1;
    end;
    starting := !draining & any_eligible();
    arrival_slot := first_free_slot();

    -- completion clear
    clearing := completion > 0;
    clear_entry := 0;
    if clearing then
      clear_entry := completion - 1;
      assert table[clear_entry].valid & table[clear_entry].generation = pages[clear_entry].generation
        "completion matches no valid entry";
    end;

    -- reuse match
    hold := false;
    expected_hold := false;
    if request_stage.valid then
      hold := (inserting & held_frame = request_stage.frame)
            | exists e : entry_t do
                table[e].valid & table[e].frame = request_stage.frame
                & !(clearing & clear_entry = e)
              end;
      expected_hold := (inserting & held_frame = request_stage.frame)
                     | exists e : entry_t do
                         pages[e].valid & pages[e].frame = request_stage.frame
                         & !(clearing & clear_entry = e)
                       end;
      assert hold = expected_hold "reuse answer differs from the pages in flight";
    end;

    -- register update: coverage, then drain
    for s : slot_t do
      if slots[s].valid & slots[s].closed & compare[slots[s].bin]
         & slots[s].lsn <= bins[slots[s].bin].closed_highest then
        slots[s].covered := true;
      end;
    end;

    if take_valid then
      assert slots[take_slot].covered "entry drained without a compare that covered it";
      assert slots[take_slot].lsn <= log_level "entry drained before its LSN is durable";
      slots[take_slot].valid := false;
      undefine slots[take_slot].bin;
      undefine slots[take_slot].closed;
      undefine slots[take_slot].lsn;
      undefine slots[take_slot].covered;
    end;

    -- The last page of a drain clears eligible in the same cycle. A registered
    -- compare of the old generation would otherwise restart the drain on the
    -- bin and take the next generation before any compare covered it.
    for b : bin_t do
      bins[b].eligible := compare[b] & !(drain_end & drain_bin = b);
    end;

    if drain_end then
      bins[drain_bin].closed_valid := false;
      undefine bins[drain_bin].closed_highest;
      draining := false;
      undefine drain_bin;
    end;
    if starting then
      draining := true;
      if start_bin = 1 | !bins[0].eligible then
        drain_bin := 1;
      else
        drain_bin := 0;
      end;
    end;

    for b : bin_t do
      if closing[b] then
        for s : slot_t do
          if slots[s].valid & slots[s].bin = b then
            slots[s].closed := true;
          end;
        end;
        bins[b].closed_valid := true;
        bins[b].closed_highest := bins[b].open_highest;
        bins[b].open_highest := 0;
      end;
    end;

    -- arrival joins the open generation, also in a close cycle
    if arrival > 0 then
      arrival_bin := (arrival - 1) / LSN_TOP;
      arrival_lsn := (arrival - 1) % LSN_TOP + 1;
      slots[arrival_slot].valid := true;
      slots[arrival_slot].bin := arrival_bin;
      slots[arrival_slot].closed := false;
      slots[arrival_slot].lsn := arrival_lsn;
      slots[arrival_slot].covered := false;
      if arrival_lsn > bins[arrival_bin].open_highest then
        bins[arrival_bin].open_highest := arrival_lsn;
      end;
    end;

    -- in-flight table
    if clearing then
      table[clear_entry].valid := false;
      undefine table[clear_entry].frame;
      pages[clear_entry].valid := false;
      undefine pages[clear_entry].generation;
      undefine pages[clear_entry].frame;
    end;
    if inserting then
      table[insert_entry].valid := true;
      table[insert_entry].generation := !table[insert_entry].generation;
      table[insert_entry].frame := held_frame;
      pages[insert_entry].valid := true;
      pages[insert_entry].generation := table[insert_entry].generation;
      pages[insert_entry].frame := held_frame;
      held_valid := false;
      undefine held_frame;
    end;
    if take_valid then
      held_valid := true;
      held_frame := take - 1;
    end;

    -- reuse request register
    request_stage.valid := request;
    if request then
      request_stage.frame := 0;
    else
      undefine request_stage.frame;
    end;

    watermark := watermark_next;
    watermark_port := log_level;
    if advance then
      log_level := log_level + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "watermark never ahead of the log writer"
  watermark <= log_level;

invariant "frozen maximum covers its generation"
  forall s : slot_t do
    (slots[s].valid & slots[s].closed)
    -> (bins[slots[s].bin].closed_valid & slots[s].lsn <= bins[slots[s].bin].closed_highest)
  end;

invariant "open maximum covers its generation"
  forall s : slot_t do
    (slots[s].valid & !slots[s].closed) -> slots[s].lsn <= bins[slots[s].bin].open_highest
  end;

liveness "every entry can drain and every frame can clear"
  forall s : slot_t do !slots[s].valid end
  & forall e : entry_t do !table[e].valid end
  & !held_valid;
