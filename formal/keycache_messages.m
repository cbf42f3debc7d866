-- ===========================================================================
-- keycache_messages.m   Key cache and descriptor message protocol
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  LANES    : 2;
  CREDITS  : 1;
  SLOTS_EG : 1;
  SPIS     : 2;
  INDEXES  : 1;
  SLOTS    : 1;
  EPOCHS   : 2;
  LIVE     : CREDITS + SLOTS_EG;
  MISSQ    : LANES * CREDITS;
  DISPATCH : LANES * LIVE;
  FAULT    : 0;     -- fault variant of model.mk, 0 is the design

type
  lane_t    : scalarset(LANES);
  id_t      : scalarset(LIVE);
  seq_t     : 0..1;
  spi_t     : 0..SPIS-1;
  index_t   : 0..INDEXES-1;
  slot_t    : 0..SLOTS-1;
  epoch_t   : 0..EPOCHS-1;
  credit_t  : 0..CREDITS;
  mqpos_t   : 0..MISSQ-1;
  mqcount_t : 0..MISSQ;
  dqpos_t   : 0..DISPATCH-1;
  dqcount_t : 0..DISPATCH;

  -- Master keys are named relative to the slot's active key, so that the
  -- number of commits is unbounded. Every commit writes a new key.
  mk_t : enum { MK_CURRENT, MK_PREVIOUS, MK_OLDER, MK_CLEARED };

  entry_t : record
    valid : boolean;
    spi   : spi_t;
    epoch : epoch_t;
    key   : mk_t;
  end;

  slotstate_t : record
    epoch     : epoch_t;
    committed : boolean;
    previous  : boolean;
    sweep     : boolean;
  end;

  request_t : record
    lane   : lane_t;
    id     : id_t;
    spi    : spi_t;
    epoch  : epoch_t;
    drop   : boolean;
    expect : mk_t;
  end;

  derivation_t : record
    busy  : boolean;
    lane  : lane_t;
    id    : id_t;
    spi   : spi_t;
    epoch : epoch_t;
    mk    : mk_t;
    dead  : boolean;
  end;

  packet_t : record
    live     : boolean;
    seq      : seq_t;
    written  : boolean;
    keyed    : boolean;
    key_pend : boolean;
    key_drop : boolean;
  end;

  keystate_t : enum { KEY_NONE, KEY_VALUE, KEY_DROP };

  descriptor_t : record
    fields   : boolean;
    field_id : id_t;
    key      : keystate_t;
    key_id   : id_t;
  end;

  fifo_t : record
    count : 0..2;
    item  : array [0..1] of id_t;
  end;

  dispatchstate_t : enum { OPEN, WRITTEN, RETIRED };

  dispatch_t : record
    lane  : lane_t;
    id    : id_t;
    state : dispatchstate_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  cache       : array [index_t] of entry_t;
  slot        : array [slot_t] of slotstate_t;
  full_sweep  : boolean;

  missq       : array [mqpos_t] of request_t;
  missq_count : mqcount_t;
  cmac        : derivation_t;

  iv_exhausted : boolean;
  iv_used      : boolean;
  iv_stale     : boolean;

  packet      : array [lane_t] of array [id_t] of packet_t;
  credits     : array [lane_t] of credit_t;
  tx_seq      : array [lane_t] of seq_t;
  fieldsq     : array [lane_t] of fifo_t;

  store       : array [lane_t] of array [seq_t] of descriptor_t;
  rx_seq      : array [lane_t] of seq_t;
  egress      : array [lane_t] of fifo_t;

  dispatchq   : array [dqpos_t] of dispatch_t;
  dispatch_n  : dqcount_t;


-- ---------------------------------------------------------------------------
-- SPI map
-- ---------------------------------------------------------------------------

-- SPI 0 and SPI 1 share index 0. With two slots SPI 1 belongs to slot 1,
-- and SPI 2 is alone on index 1 in slot 0.

function slot_of(s : spi_t) : slot_t;
begin
  if s = 1 & SLOTS = 2 then return 1; else return 0; endif;
end;

function index_of(s : spi_t) : index_t;
begin
  if s = 2 then return 1; else return 0; endif;
end;

function epoch_next(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function epoch_prev(e : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function older(m : mk_t) : mk_t;
begin
  switch m
  case MK_CURRENT:  return MK_PREVIOUS;
  case MK_PREVIOUS: return MK_OLDER;
  else              return m;
  endswitch;
end;

function retired(m : mk_t) : mk_t;
begin
  if m = MK_CLEARED then return m; else return MK_OLDER; endif;
end;

-- ---------------------------------------------------------------------------
-- Queues and records
-- ---------------------------------------------------------------------------

procedure clear_entry(i : index_t);
begin
  undefine cache[i];
  cache[i].valid := false;
end;

procedure free_packet(l : lane_t; i : id_t);
begin
  undefine packet[l][i];
  packet[l][i].live := false;
end;

procedure clear_descriptor(l : lane_t; q : seq_t);
begin
  undefine store[l][q];
  store[l][q].fields := false;
  store[l][q].key := KEY_NONE;
end;

procedure clear_fifo(var f : fifo_t);
begin
  undefine f;
  f.count := 0;
end;

procedure push_fifo(var f : fifo_t; i : id_t);
begin
  assert f.count < 2 "two-entry queue overflow";
  f.item[f.count] := i;
  f.count := f.count + 1;
end;

procedure pop_fifo(var f : fifo_t);
begin
  if f.count = 2 then
    f.item[0] := f.item[1];
  endif;
  undefine f.item[f.count - 1];
  f.count := f.count - 1;
end;

procedure clear_derivation();
begin
  undefine cmac;
  cmac.busy := false;
end;

procedure clear_missq();
begin
  undefine missq;
  missq_count := 0;
end;

procedure pop_missq();
begin
  for p : mqpos_t do
    if p < missq_count - 1 then
      missq[p] := missq[p + 1];
    endif;
  endfor;
  undefine missq[missq_count - 1];
  missq_count := missq_count - 1;
end;

procedure remove_dispatch(p : dqpos_t);
begin
  for q : dqpos_t do
    if q >= p & q < dispatch_n - 1 then
      dispatchq[q] := dispatchq[q + 1];
    endif;
  endfor;
  undefine dispatchq[dispatch_n - 1];
  dispatch_n := dispatch_n - 1;
end;

procedure compact_dispatch();
var n : dqcount_t;
begin
  n := 0;
  for p : dqpos_t do
    if p < dispatch_n then
      if dispatchq[p].state != RETIRED then
        dispatchq[n] := dispatchq[p];
        n := n + 1;
      endif;
    endif;
  endfor;
  for p : dqpos_t do
    if p >= n then
      undefine dispatchq[p];
    endif;
  endfor;
  dispatch_n := n;
end;

-- The link carries no packet number, so a frame end or drop record belongs
-- to the lane's oldest dispatch entry that is still open.
procedure close_dispatch(l : lane_t; i : id_t; retire : boolean);
var found : boolean;
begin
  found := false;
  for p : dqpos_t do
    if !found & p < dispatch_n then
      if dispatchq[p].lane = l & dispatchq[p].state = OPEN then
        found := true;
        if dispatchq[p].id != i then
          error "frame end or drop record matched to another packet";
        endif;
        if retire then
          dispatchq[p].state := RETIRED;
        else
          dispatchq[p].state := WRITTEN;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    error "frame end or drop record without a dispatch entry";
  endif;
  if FAULT != 13 then
    compact_dispatch();
  endif;
end;

procedure return_credit(l : lane_t);
begin
  if credits[l] = CREDITS then
    error "start credit returned beyond the lane's count";
  endif;
  credits[l] := credits[l] + 1;
end;

procedure send_key(l : lane_t; i : id_t; drop : boolean);
begin
  if !packet[l][i].live then
    error "key message for a lost packet";
  endif;
  if packet[l][i].keyed then
    error "second key message for one packet";
  endif;
  packet[l][i].keyed := true;
  packet[l][i].key_pend := true;
  packet[l][i].key_drop := drop;
end;

function requests_of_epoch(s : slot_t; e : epoch_t) : boolean;
begin
  for p : mqpos_t do
    if p < missq_count then
      if slot_of(missq[p].spi) = s & missq[p].epoch = e & !missq[p].drop then
        return true;
      endif;
    endif;
  endfor;
  if cmac.busy then
    if slot_of(cmac.spi) = s & cmac.epoch = e then
      return true;
    endif;
  endif;
  return false;
end;

-- Every key identity of slot s moves one step back at a commit of s.
procedure age_keys(s : slot_t);
begin
  for x : index_t do
    if cache[x].valid then
      if slot_of(cache[x].spi) = s then
        cache[x].key := older(cache[x].key);
      endif;
    endif;
  endfor;
  for p : mqpos_t do
    if p < missq_count then
      if slot_of(missq[p].spi) = s then
        missq[p].expect := older(missq[p].expect);
      endif;
    endif;
  endfor;
  if cmac.busy then
    if slot_of(cmac.spi) = s then
      cmac.mk := older(cmac.mk);
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

procedure lanes_reset();
begin
  for l : lane_t do
    for q : seq_t do
      clear_descriptor(l, q);
    endfor;
    rx_seq[l] := 0;
    tx_seq[l] := 0;
    clear_fifo(fieldsq[l]);
    credits[l] := CREDITS;
  endfor;
end;

procedure pclk_reset();
begin
  lanes_reset();
  for l : lane_t do
    clear_fifo(egress[l]);
    for i : id_t do
      free_packet(l, i);
    endfor;
  endfor;
  undefine dispatchq;
  dispatch_n := 0;
  clear_missq();
  clear_derivation();

  -- Sweeps restart from the first entry, a full sweep included.
  for s : slot_t do
    slot[s].sweep := true;
  endfor;
end;

procedure aclk_reset();
begin
  for s : slot_t do
    slot[s].epoch := 0;
    slot[s].committed := false;
    slot[s].previous := false;
    slot[s].sweep := false;
  endfor;

  for x : index_t do
    if cache[x].valid then
      cache[x].key := retired(cache[x].key);
    endif;
  endfor;
  for p : mqpos_t do
    if p < missq_count then
      missq[p].expect := retired(missq[p].expect);
      if FAULT != 5 then
        missq[p].drop := true;
      endif;
    endif;
  endfor;

  if FAULT != 2 then
    full_sweep := true;
  endif;

  if cmac.busy then
    if FAULT = 4 then
      cmac.mk := retired(cmac.mk);
    else
      if !cmac.dead then
        send_key(cmac.lane, cmac.id, true);
      endif;
      clear_derivation();
    endif;
  endif;

  iv_used := false;
  iv_stale := false;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "power up"
begin
  for x : index_t do
    clear_entry(x);
  endfor;
  for s : slot_t do
    slot[s].epoch := 0;
    slot[s].committed := false;
    slot[s].previous := false;
  endfor;
  full_sweep := false;
  iv_exhausted := false;
  iv_used := false;
  iv_stale := false;
  undefine store;
  undefine fieldsq;
  undefine egress;
  undefine packet;
  undefine missq;
  undefine cmac;
  pclk_reset();
  for s : slot_t do
    slot[s].sweep := false;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Packet start and lookup
-- ---------------------------------------------------------------------------

ruleset l : lane_t; s : spi_t; i : id_t do
  rule "packet start"
    credits[l] > 0 & !packet[l][i].live
  ==>
  var drop : boolean;
      hit : boolean;
      x : index_t;
      k : slot_t;
  begin
    if dispatch_n = DISPATCH then
      error "dispatch queue overflow";
    endif;
    dispatchq[dispatch_n].lane := l;
    dispatchq[dispatch_n].id := i;
    dispatchq[dispatch_n].state := OPEN;
    dispatch_n := dispatch_n + 1;

    k := slot_of(s);
    drop := !slot[k].committed | iv_exhausted;
    if !drop then
      if iv_stale then
        error "IV repeats under a live master key";
      endif;
      iv_used := true;
    endif;

    packet[l][i].live := true;
    packet[l][i].seq := tx_seq[l];
    packet[l][i].written := false;
    packet[l][i].keyed := false;
    packet[l][i].key_pend := false;
    push_fifo(fieldsq[l], i);
    tx_seq[l] := 1 - tx_seq[l];
    credits[l] := credits[l] - 1;

    -- Hit check
    x := index_of(s);
    hit := false;
    if !drop & !full_sweep & cache[x].valid then
      if cache[x].spi = s & cache[x].epoch = slot[k].epoch then
        hit := true;
      endif;
    endif;

    if drop then
      send_key(l, i, true);
    elsif hit then
      if cache[x].key != MK_CURRENT then
        error "hit key is not derived from the current master key";
      endif;
      send_key(l, i, false);
    else
      if missq_count = MISSQ then
        error "miss queue overflow";
      endif;
      missq[missq_count].lane := l;
      missq[missq_count].id := i;
      missq[missq_count].spi := s;
      missq[missq_count].epoch := slot[k].epoch;
      missq[missq_count].drop := false;
      missq[missq_count].expect := MK_CURRENT;
      missq_count := missq_count + 1;
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Derivation and fill
-- ---------------------------------------------------------------------------

rule "derivation start"
  !cmac.busy & missq_count > 0
==>
var r : request_t;
    k : slot_t;
begin
  r := missq[0];
  pop_missq();
  k := slot_of(r.spi);

  if r.drop | !slot[k].committed then
    send_key(r.lane, r.id, true);
  else
    cmac.busy := true;
    cmac.lane := r.lane;
    cmac.id := r.id;
    cmac.spi := r.spi;
    cmac.dead := false;
    cmac.epoch := r.epoch;

    -- A request of the epoch before the last commit takes the previous key.
    if FAULT = 7 | r.epoch = slot[k].epoch then
      cmac.mk := MK_CURRENT;
    elsif slot[k].previous then
      cmac.mk := MK_PREVIOUS;
    else
      cmac.mk := MK_CLEARED;
    endif;
    if cmac.mk != r.expect then
      error "derivation uses another master key than the one current at lookup";
    endif;

    if FAULT = 6 then
      cmac.epoch := slot[k].epoch;
    endif;
  endif;
end;

rule "fill"
  cmac.busy
==>
var k : slot_t;
    x : index_t;
begin
  k := slot_of(cmac.spi);
  x := index_of(cmac.spi);
  if cmac.mk = MK_OLDER | cmac.mk = MK_CLEARED then
    error "key derived from a retired master key";
  endif;
  if cmac.epoch = slot[k].epoch & slot[k].committed then
    cache[x].valid := true;
    cache[x].spi := cmac.spi;
    cache[x].epoch := cmac.epoch;
    cache[x].key := cmac.mk;
  endif;

  if !cmac.dead then
    send_key(cmac.lane, cmac.id, false);
  endif;
  clear_derivation();
end;

-- ---------------------------------------------------------------------------
-- Commit and sweeps
-- ---------------------------------------------------------------------------

ruleset s : slot_t do
  rule "commit"
    (!slot[s].sweep | FAULT = 1)
    & !full_sweep
    & (!requests_of_epoch(s, epoch_prev(slot[s].epoch)) | FAULT = 8)
  ==>
  begin
    age_keys(s);
    slot[s].previous := slot[s].committed;
    slot[s].epoch := epoch_next(slot[s].epoch);
    slot[s].committed := true;
    if FAULT != 1 then
      slot[s].sweep := true;
    endif;
  end;

  -- The sweep is taken as one step. Lookups between the commit and this
  -- step see the stale entries, which miss on their epoch.
  rule "sweep"
    slot[s].sweep
  ==>
  begin
    for x : index_t do
      if cache[x].valid then
        if slot_of(cache[x].spi) = s & cache[x].epoch != slot[s].epoch then
          clear_entry(x);
        endif;
      endif;
    endfor;
    slot[s].sweep := false;
  end;
end;

rule "full sweep"
  full_sweep
==>
begin
  for x : index_t do
    clear_entry(x);
  endfor;
  full_sweep := false;
end;

-- ---------------------------------------------------------------------------
-- IV counter
-- ---------------------------------------------------------------------------

-- The counter value is not kept. iv_used notes that a packet took an IV
-- under a live key since the last aclk-domain reset, and iv_stale that the
-- counter has gone back to a value that may already have been taken.

rule "IV counter reaches its last value"
  !iv_exhausted
==>
begin
  iv_exhausted := true;
end;

rule "IV load"
  (forall s : slot_t do !slot[s].committed end) | FAULT = 10
==>
begin
  iv_exhausted := false;
  iv_stale := iv_used;
end;

-- ---------------------------------------------------------------------------
-- Descriptor bus
-- ---------------------------------------------------------------------------

ruleset l : lane_t do
  rule "fields message"
    fieldsq[l].count > 0
  ==>
  var i : id_t;
      q : seq_t;
  begin
    i := fieldsq[l].item[0];
    pop_fifo(fieldsq[l]);
    q := packet[l][i].seq;
    if store[l][q].fields then
      error "fields message for a descriptor entry already holding fields";
    endif;
    store[l][q].fields := true;
    store[l][q].field_id := i;
  end;
end;

ruleset l : lane_t; i : id_t do
  rule "key message"
    packet[l][i].live & packet[l][i].key_pend
  ==>
  var q : seq_t;
  begin
    q := packet[l][i].seq;
    if store[l][q].key != KEY_NONE then
      error "key message for a descriptor entry already holding a key";
    endif;
    store[l][q].key_id := i;
    if packet[l][i].key_drop then
      store[l][q].key := KEY_DROP;
    else
      store[l][q].key := KEY_VALUE;
    endif;
    packet[l][i].key_pend := false;
    undefine packet[l][i].key_drop;
  end;
end;

-- ---------------------------------------------------------------------------
-- Lane and egress
-- ---------------------------------------------------------------------------

ruleset l : lane_t do
  rule "frame end"
    store[l][rx_seq[l]].fields
    & store[l][rx_seq[l]].key != KEY_NONE
    & (store[l][rx_seq[l]].key = KEY_DROP | egress[l].count < SLOTS_EG)
  ==>
  var q : seq_t;
      i : id_t;
  begin
    q := rx_seq[l];
    i := store[l][q].field_id;
    if store[l][q].key_id != i then
      error "fields and key of one sequence number belong to different packets";
    endif;

    if store[l][q].key = KEY_DROP then
      close_dispatch(l, i, true);
      free_packet(l, i);
    else
      close_dispatch(l, i, false);
      push_fifo(egress[l], i);
      packet[l][i].written := true;
    endif;
    return_credit(l);
    clear_descriptor(l, q);
    rx_seq[l] := 1 - q;
  end;
end;

rule "drain"
  dispatch_n > 0 & dispatchq[0].state != OPEN
==>
var l : lane_t;
    i : id_t;
begin
  l := dispatchq[0].lane;
  i := dispatchq[0].id;
  if dispatchq[0].state = WRITTEN then
    if egress[l].count = 0 then
      error "drain found no frame in the lane's egress slot";
    endif;
    if egress[l].item[0] != i then
      error "frame leaves out of dispatch order";
    endif;
    pop_fifo(egress[l]);
    free_packet(l, i);
  endif;
  remove_dispatch(0);
end;

-- ---------------------------------------------------------------------------
-- Reset pulses
-- ---------------------------------------------------------------------------

rule "crst_n pulse"
  true
==>
begin
  lanes_reset();

  for p : dqpos_t do
    if p < dispatch_n then
      if dispatchq[p].state = OPEN & FAULT != 12 then
        dispatchq[p].state := RETIRED;
      endif;
    endif;
  endfor;
  if FAULT != 13 then
    compact_dispatch();
  endif;

  for l : lane_t do
    for i : id_t do
      if packet[l][i].live & !packet[l][i].written then
        free_packet(l, i);
      endif;
    endfor;
  endfor;

  if FAULT != 11 then
    clear_missq();
  endif;
  if cmac.busy then
    cmac.dead := true;
  endif;
end;

rule "prst_n pulse"
  true
==>
begin
  pclk_reset();
  if FAULT = 9 then
    iv_exhausted := false;
    iv_stale := iv_used;
  endif;
end;

rule "arst_n pulse"
  true
==>
begin
  aclk_reset();
end;

rule "prst_n and arst_n pulse"
  true
==>
begin
  aclk_reset();
  pclk_reset();
  iv_exhausted := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a hitting entry holds the key of the current master key"
  forall x : index_t do
    cache[x].valid
    -> (cache[x].epoch != slot[slot_of(cache[x].spi)].epoch
        | !slot[slot_of(cache[x].spi)].committed
        | full_sweep
        | cache[x].key = MK_CURRENT)
  end;

-- Every rule below but the resets, commits, IV events and packet starts
-- moves a packet forward, so a state with work left and none of these rules
-- enabled is a deadlock.
function internal_step() : boolean;
begin
  if (!cmac.busy & missq_count > 0) | cmac.busy then
    return true;
  endif;
  if dispatch_n > 0 then
    if dispatchq[0].state != OPEN then
      return true;
    endif;
  endif;
  for l : lane_t do
    if fieldsq[l].count > 0 then
      return true;
    endif;
    if store[l][rx_seq[l]].fields & store[l][rx_seq[l]].key != KEY_NONE then
      if store[l][rx_seq[l]].key = KEY_DROP | egress[l].count < SLOTS_EG then
        return true;
      endif;
    endif;
    for i : id_t do
      if packet[l][i].live then
        if packet[l][i].key_pend then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  for s : slot_t do
    if slot[s].sweep then
      return true;
    endif;
  endfor;
  return full_sweep;
end;

invariant "a lane with a start credit has a free packet record"
  forall l : lane_t do
    credits[l] > 0 -> exists i : id_t do !packet[l][i].live end
  end;

invariant "no packet is left waiting"
  dispatch_n = 0 | internal_step();
