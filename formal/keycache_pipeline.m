-- ===========================================================================
-- keycache_pipeline.m   Key-cache lookup pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  CREDITS  : 4;
  MISSQ    : 4;
  FIELDSQ  : 4;
  SKID     : 2;
  BURST    : 4;
  DERIVE   : 5;
  SPIS     : 2;
  EPOCHS   : 2;
  MAX_AGE  : 7;
  LIMIT    : 5;
  FAULT    : 0;     -- fault variant of model.mk, 0 is the design

type
  spi_t    : 0..SPIS-1;
  epoch_t  : 0..EPOCHS-1;
  age_t    : 0..MAX_AGE;
  mk_t     : enum { MK_CURRENT, MK_PREVIOUS, MK_OLDER, MK_CLEARED };
  event_t  : enum { NONE, COMMIT, ACLK_RESET };

  lookup_t : record
    spi : spi_t;
    age : age_t;
  end;

  entry_t : record
    valid : boolean;
    spi   : spi_t;
    epoch : epoch_t;
    key   : mk_t;
  end;

  read_t : record
    valid : boolean;
    spi   : spi_t;
    age   : age_t;
    word  : entry_t;
  end;

  request_t : record
    spi    : spi_t;
    epoch  : epoch_t;
    expect : mk_t;
    drop   : boolean;
  end;

  derivation_t : record
    busy  : boolean;
    spi   : spi_t;
    epoch : epoch_t;
    mk    : mk_t;
    timer : 0..DERIVE;
  end;

  fill_t : record
    valid : boolean;
    spi   : spi_t;
    epoch : epoch_t;
    mk    : mk_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  entry        : entry_t;
  epoch        : epoch_t;
  committed    : boolean;
  previous     : boolean;
  sweep        : boolean;
  full_sweep   : boolean;

  skid         : array [0..SKID-1] of lookup_t;
  skid_n       : 0..SKID;
  rd           : read_t;

  missq        : array [0..MISSQ-1] of request_t;
  missq_n      : 0..MISSQ;
  cmac         : derivation_t;
  fill         : fill_t;
  fill_key     : boolean;

  fieldsq_n    : 0..FIELDSQ;
  credits      : 0..CREDITS;
  keys_out     : 0..CREDITS;
  burst        : 0..BURST;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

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

function bump(a : age_t) : age_t;
begin
  if a = MAX_AGE then return a; else return a + 1; endif;
end;

procedure clear_entry();
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_read();
begin
  undefine rd;
  rd.valid := false;
end;

procedure clear_derivation();
begin
  undefine cmac;
  cmac.busy := false;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.valid := false;
end;

procedure pop_missq();
begin
  for p : 0..MISSQ-1 do
    if p < missq_n - 1 then
      missq[p] := missq[p + 1];
    endif;
  endfor;
  undefine missq[missq_n - 1];
  missq_n := missq_n - 1;
end;

procedure pop_skid();
begin
  if skid_n = 2 then
    skid[0] := skid[1];
  endif;
  undefine skid[skid_n - 1];
  skid_n := skid_n - 1;
end;

function old_requests() : boolean;
begin
  for p : 0..MISSQ-1 do
    if p < missq_n then
      if missq[p].epoch = epoch_prev(epoch) & !missq[p].drop then
        return true;
      endif;
    endif;
  endfor;
  if cmac.busy then
    if cmac.epoch = epoch_prev(epoch) then
      return true;
    endif;
  endif;
  if fill.valid then
    if fill.epoch = epoch_prev(epoch) then
      return true;
    endif;
  endif;
  return false;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after reset"
begin
  clear_entry();
  epoch := 0;
  committed := false;
  previous := false;
  sweep := false;
  full_sweep := false;
  undefine skid;
  skid_n := 0;
  clear_read();
  undefine missq;
  missq_n := 0;
  clear_derivation();
  clear_fill();
  fill_key := false;
  fieldsq_n := 0;
  credits := CREDITS;
  keys_out := 0;
  burst := 0;
end;

-- ---------------------------------------------------------------------------
-- One pclk cycle
-- ---------------------------------------------------------------------------

-- sop = SPIS means no packet start in the cycle. A credit returns only
-- when some packet in flight must have both messages at its lane.

ruleset sop : 0..SPIS; event : event_t; credit_back : boolean do
  rule "pclk cycle"
    (sop = SPIS | (credits > 0 & burst < BURST))
    & (!credit_back | CREDITS - credits > fieldsq_n + keys_out)
  ==>
  var launch : boolean;
      hit : boolean;
      stall : boolean;
      next_rd : read_t;
  begin
    launch := false;

    -- Compare and launch
    stall := FAULT = 3 & (missq_n > 0 | cmac.busy | fill.valid);
    if rd.valid & stall then
      rd.age := bump(rd.age);
    elsif rd.valid then
      hit := false;
      if committed & !full_sweep & rd.word.valid then
        if rd.word.spi = rd.spi & rd.word.epoch = epoch then
          hit := true;
        endif;
      endif;

      if !committed then
        launch := true;
      elsif hit then
        if rd.word.key != MK_CURRENT then
          error "stale key hits after a commit or aclk-domain reset";
        endif;
        launch := true;
      else
        if missq_n = MISSQ then
          error "miss queue overflow";
        endif;
        missq[missq_n].spi := rd.spi;
        missq[missq_n].epoch := epoch;
        missq[missq_n].expect := MK_CURRENT;
        missq[missq_n].drop := false;
        missq_n := missq_n + 1;
      endif;

      if launch then
        if rd.age + 1 > LIMIT then
          error "hit key reaches the lane port later than the limit";
        endif;
        keys_out := keys_out - 1;
      endif;
    endif;

    -- Descriptor bus: lookup keys, then fill keys, then fields
    if !launch & fill_key then
      fill_key := false;
      keys_out := keys_out - 1;
    elsif !launch & fieldsq_n > 0 then
      fieldsq_n := fieldsq_n - 1;
    endif;

    -- SRAM port: fill, then lookup, then sweep
    next_rd.valid := false;
    if fill.valid then
      if fill.epoch = epoch & committed then
        entry.valid := true;
        entry.spi := fill.spi;
        entry.epoch := fill.epoch;
        entry.key := fill.mk;
      endif;
      if fill_key then
        error "fill key register overrun";
      endif;
      fill_key := true;
      clear_fill();
    elsif stall & rd.valid then
      next_rd.valid := false;
    elsif skid_n > 0 then
      next_rd.valid := true;
      next_rd.spi := skid[0].spi;
      next_rd.age := bump(skid[0].age);
      next_rd.word := entry;
      pop_skid();
    elsif full_sweep then
      clear_entry();
      full_sweep := false;
    elsif sweep then
      if entry.valid then
        if entry.epoch != epoch then
          clear_entry();
        endif;
      endif;
      sweep := false;
    endif;

    if next_rd.valid then
      rd := next_rd;
    elsif !(stall & rd.valid) then
      clear_read();
    endif;

    -- Lookups waiting for the port age by one cycle
    for p : 0..SKID-1 do
      if p < skid_n then
        skid[p].age := bump(skid[p].age);
      endif;
    endfor;

    -- Derivation
    if cmac.busy then
      if cmac.timer = 0 then
        if cmac.mk = MK_OLDER | cmac.mk = MK_CLEARED then
          error "key derived from a retired master key";
        endif;
        fill.valid := true;
        fill.spi := cmac.spi;
        fill.mk := cmac.mk;
        if FAULT = 6 then
          fill.epoch := epoch;
        else
          fill.epoch := cmac.epoch;
        endif;
        clear_derivation();
      else
        cmac.timer := cmac.timer - 1;
      endif;
    elsif missq_n > 0 then
      if missq[0].drop | !committed then
        keys_out := keys_out - 1;
      else
        cmac.busy := true;
        cmac.spi := missq[0].spi;
        cmac.epoch := missq[0].epoch;
        cmac.timer := DERIVE - 1;
        if missq[0].epoch = epoch then
          cmac.mk := MK_CURRENT;
        elsif previous then
          cmac.mk := MK_PREVIOUS;
        else
          cmac.mk := MK_CLEARED;
        endif;
        if cmac.mk != missq[0].expect then
          error "derivation uses another master key than the one current at lookup";
        endif;
      endif;
      pop_missq();
    endif;

    -- Port register
    if sop < SPIS then
      if skid_n = SKID then
        error "lookup waits beyond the port and skid registers";
      endif;
      skid[skid_n].spi := sop;
      skid[skid_n].age := 1;
      skid_n := skid_n + 1;
      if fieldsq_n = FIELDSQ then
        error "fields queue overflow";
      endif;
      fieldsq_n := fieldsq_n + 1;
      keys_out := keys_out + 1;
      credits := credits - 1;
      burst := burst + 1;
    else
      burst := 0;
    endif;

    if credit_back then
      credits := credits + 1;
    endif;

    -- Register block events take effect at the cycle's end
    if event = COMMIT & (!sweep | FAULT = 1) & !full_sweep & !old_requests() then
      if entry.valid then
        entry.key := older(entry.key);
      endif;
      for p : 0..MISSQ-1 do
        if p < missq_n then
          missq[p].expect := older(missq[p].expect);
        endif;
      endfor;
      if cmac.busy then
        cmac.mk := older(cmac.mk);
      endif;
      if fill.valid then
        fill.mk := older(fill.mk);
      endif;
      if rd.valid & rd.word.valid then
        rd.word.key := older(rd.word.key);
      endif;
      previous := committed;
      epoch := (epoch + 1) % EPOCHS;
      committed := true;
      sweep := FAULT != 1;
    endif;

    if event = ACLK_RESET then
      if entry.valid then
        entry.key := retired(entry.key);
      endif;
      if rd.valid & rd.word.valid then
        rd.word.key := retired(rd.word.key);
      endif;
      for p : 0..MISSQ-1 do
        if p < missq_n then
          missq[p].expect := retired(missq[p].expect);
          missq[p].drop := true;
        endif;
      endfor;
      if cmac.busy & FAULT = 4 then
        cmac.mk := retired(cmac.mk);
      elsif cmac.busy then
        keys_out := keys_out - 1;
        clear_derivation();
      endif;
      if fill.valid then
        if FAULT = 4 then
          fill.mk := retired(fill.mk);
        else
          keys_out := keys_out - 1;
          clear_fill();
        endif;
      endif;
      epoch := 0;
      committed := false;
      previous := false;
      sweep := false;
      if FAULT != 2 then
        full_sweep := true;
      endif;
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a hitting entry holds the key of the current master key"
  entry.valid & entry.epoch = epoch & committed & !full_sweep
  -> entry.key = MK_CURRENT;
