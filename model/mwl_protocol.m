const
  CORES: 2;
  DESCS: 3;
  VRING: 3;
  PROW: 2;
  PROWS: 2;
  MAXV: 2;
  MAXP: 3;
  QUEUE: 2;
  BUFFER: 2;

  -- the cores drop their work in a core reset
  CORES_RESET_TOO: true;

type
  core_t: 0..CORES-1;
  desc_t: 0..DESCS-1;
  vpos_t: 0..VRING-1;
  prow_t: 0..PROWS-1;
  pentry_t: 0..PROW*PROWS-1;
  vcount_t: 0..MAXV;
  pcount_t: 0..MAXP;
  vmax_t: 1..MAXV;
  pmax_t: 1..MAXP;
  vfree_t: 0..VRING;
  pfree_t: 0..PROWS;
  inflight_t: 0..DESCS;
  queue_fill_t: 0..QUEUE;
  buffer_fill_t: 0..BUFFER;
  local_t: 0..1;
  state_t: enum { FREE, FLIGHT, DONE };
  phase_t: enum { IDLE, RUN, COMPLETED };
  kind_t: enum { VERTEX, PRIMITIVE };

  desc_rec_t: record
    state: state_t;
    core: core_t;
    vbase: vpos_t;
    prow: prow_t;
    vmax: vmax_t;
    pmax: pmax_t;
    vcount: vcount_t;
    pcount: pcount_t;
  end;

  launch_t: record
    desc: desc_t;
    core: core_t;
    vbase: vpos_t;
    prow: prow_t;
    vmax: vmax_t;
    pmax: pmax_t;
  end;

  write_t: record
    core: core_t;
    desc: desc_t;
    kind: kind_t;
    index: 0..MAXV+MAXP;
  end;

  completion_t: record
    core: core_t;
    desc: desc_t;
    vcount: vcount_t;
    pcount: pcount_t;
  end;

  beat_t: record
    desc: desc_t;
    position: 0..VRING*PROW*PROWS;
    last: boolean;
  end;

  slot_t: record
    phase: phase_t;
    desc: desc_t;
    vbase: vpos_t;
    prow: prow_t;
    vcount: vcount_t;
    pcount: pcount_t;
    vsent: vcount_t;
    rows_sent: 0..PROWS;
  end;

  word_t: record
    written: boolean;
    owner: desc_t;
  end;

  entry_t: record
    written: boolean;
    owner: desc_t;
    local: local_t;
  end;

var
  -- block
  desc: array [desc_t] of desc_rec_t;
  retire_head: desc_t;
  inflight: inflight_t;
  vhead: vpos_t;
  vfree: vfree_t;
  phead: prow_t;
  pfree: pfree_t;
  slot_busy: array [core_t] of boolean;
  pointer: core_t;
  vring: array [vpos_t] of word_t;
  pring: array [pentry_t] of entry_t;
  buffer: array [0..BUFFER-1] of write_t;
  buffer_fill: buffer_fill_t;
  hold_valid: boolean;
  hold: completion_t;
  vread_ahead: inflight_t;
  vread_index: vcount_t;
  pread_ahead: inflight_t;
  pread_index: pcount_t;

  -- channels
  launch_queue: array [0..QUEUE-1] of launch_t;
  launch_fill: queue_fill_t;
  write_valid: boolean;
  write_msg: write_t;
  completion_valid: boolean;
  completion_msg: completion_t;
  vertex_queue: array [0..QUEUE-1] of beat_t;
  vertex_fill: queue_fill_t;
  prim_queue: array [0..QUEUE-1] of beat_t;
  prim_fill: queue_fill_t;

  -- cores, one slot each
  slot: array [core_t] of slot_t;

  -- raster
  vtaken_ahead: inflight_t;
  vtaken_index: vcount_t;
  ptaken_ahead: inflight_t;
  ptaken_index: pcount_t;

function prim_rows(p: pmax_t): pfree_t;
begin
  return (p + PROW - 1) / PROW;
end;

function nth(k: inflight_t): desc_t;
begin
  return (retire_head + k) % DESCS;
end;

procedure clear_slot(c: core_t);
begin
  undefine slot[c];
  slot[c].phase := IDLE;
end;

procedure block_reset();
begin
  for d: desc_t do
    undefine desc[d];
    desc[d].state := FREE;
  endfor;
  retire_head := 0;
  inflight := 0;
  vhead := 0;
  vfree := VRING;
  phead := 0;
  pfree := PROWS;
  for c: core_t do
    slot_busy[c] := false;
  endfor;
  pointer := 0;
  for v: vpos_t do
    undefine vring[v];
    vring[v].written := false;
  endfor;
  for e: pentry_t do
    undefine pring[e];
    pring[e].written := false;
  endfor;
  undefine buffer;
  buffer_fill := 0;
  hold_valid := false;
  undefine hold;
  vread_ahead := 0;
  vread_index := 0;
  pread_ahead := 0;
  pread_index := 0;
  undefine launch_queue;
  launch_fill := 0;
  write_valid := false;
  undefine write_msg;
  completion_valid := false;
  undefine completion_msg;
  undefine vertex_queue;
  vertex_fill := 0;
  undefine prim_queue;
  prim_fill := 0;
  vtaken_ahead := 0;
  vtaken_index := 0;
  ptaken_ahead := 0;
  ptaken_index := 0;
end;

startstate "reset"
begin
  block_reset();
  for c: core_t do
    clear_slot(c);
  endfor;
end;

-- block: allocate and launch, core chosen round robin

ruleset vmax: vmax_t; pmax: pmax_t do
rule "launch"
  inflight < DESCS & launch_fill < QUEUE
  & vfree >= vmax & pfree >= prim_rows(pmax)
  & exists c: core_t do !slot_busy[c] endexists
==>
var d: desc_t;
var c: core_t;
var found: boolean;
begin
  d := nth(inflight);
  assert desc[d].state = FREE "descriptor handed out twice";
  found := false;
  for k: core_t do
    if !found & !slot_busy[(pointer + k) % CORES] then
      c := (pointer + k) % CORES;
      found := true;
    endif;
  endfor;
  for k: 0..MAXV-1 do
    if k < vmax then
      assert !vring[(vhead + k) % VRING].written & isundefined(vring[(vhead + k) % VRING].owner)
             "vertex space handed out twice";
      vring[(vhead + k) % VRING].owner := d;
    endif;
  endfor;
  for k: 0..PROWS*PROW-1 do
    if k < prim_rows(pmax) * PROW then
      assert isundefined(pring[(phead * PROW + k) % (PROWS * PROW)].owner) "primitive space handed out twice";
      pring[(phead * PROW + k) % (PROWS * PROW)].owner := d;
    endif;
  endfor;
  desc[d].state := FLIGHT;
  desc[d].core := c;
  desc[d].vbase := vhead;
  desc[d].prow := phead;
  desc[d].vmax := vmax;
  desc[d].pmax := pmax;
  launch_queue[launch_fill].desc := d;
  launch_queue[launch_fill].core := c;
  launch_queue[launch_fill].vbase := vhead;
  launch_queue[launch_fill].prow := phead;
  launch_queue[launch_fill].vmax := vmax;
  launch_queue[launch_fill].pmax := pmax;
  launch_fill := launch_fill + 1;
  slot_busy[c] := true;
  pointer := (c + 1) % CORES;
  vhead := (vhead + vmax) % VRING;
  vfree := vfree - vmax;
  phead := (phead + prim_rows(pmax)) % PROWS;
  pfree := pfree - prim_rows(pmax);
  inflight := inflight + 1;
end;
end;

-- core: take a launch and choose how much it writes

ruleset vcount: vcount_t; pcount: pcount_t do
rule "core takes launch"
  launch_fill > 0
  & vcount <= launch_queue[0].vmax & pcount <= launch_queue[0].pmax
==>
var c: core_t;
var shift: 0..QUEUE;
begin
  c := launch_queue[0].core;
  assert slot[c].phase = IDLE "launch to a core whose slot is busy";
  slot[c].phase := RUN;
  slot[c].desc := launch_queue[0].desc;
  slot[c].vbase := launch_queue[0].vbase;
  slot[c].prow := launch_queue[0].prow;
  slot[c].vcount := vcount;
  slot[c].pcount := pcount;
  slot[c].vsent := 0;
  slot[c].rows_sent := 0;
  shift := 0;
  while shift + 1 < QUEUE do
    launch_queue[shift] := launch_queue[shift + 1];
    shift := shift + 1;
  endwhile;
  undefine launch_queue[QUEUE - 1];
  launch_fill := launch_fill - 1;
end;
end;

-- core: writes, vertices first, then primitive rows

ruleset c: core_t do
rule "core writes"
  slot[c].phase = RUN & !write_valid
  & (slot[c].vsent < slot[c].vcount | slot[c].rows_sent * PROW < slot[c].pcount)
==>
begin
  write_valid := true;
  write_msg.core := c;
  write_msg.desc := slot[c].desc;
  if slot[c].vsent < slot[c].vcount then
    write_msg.kind := VERTEX;
    write_msg.index := slot[c].vsent;
    slot[c].vsent := slot[c].vsent + 1;
  else
    write_msg.kind := PRIMITIVE;
    write_msg.index := slot[c].rows_sent;
    slot[c].rows_sent := slot[c].rows_sent + 1;
  endif;
end;

rule "core completes"
  slot[c].phase = RUN & !completion_valid
  & slot[c].vsent = slot[c].vcount & slot[c].rows_sent * PROW >= slot[c].pcount
  & !(write_valid & write_msg.core = c)
==>
begin
  completion_valid := true;
  completion_msg.core := c;
  completion_msg.desc := slot[c].desc;
  completion_msg.vcount := slot[c].vcount;
  completion_msg.pcount := slot[c].pcount;
  clear_slot(c);
end;
end;

-- block: write port, taken only while no completion is held

rule "block takes write"
  write_valid & !hold_valid & buffer_fill < BUFFER
==>
begin
  buffer[buffer_fill] := write_msg;
  buffer_fill := buffer_fill + 1;
  write_valid := false;
  undefine write_msg;
end;

rule "write reaches the ring"
  buffer_fill > 0
==>
var w: write_t;
var d: desc_t;
var v: vpos_t;
var e: pentry_t;
var shift: 0..BUFFER;
begin
  w := buffer[0];
  d := w.desc;
  assert desc[d].state = FLIGHT "write reached the ring after its workgroup was marked done";
  assert desc[d].core = w.core "write from a core that does not own the workgroup";
  if w.kind = VERTEX then
    v := (desc[d].vbase + w.index) % VRING;
    assert !isundefined(vring[v].owner) & vring[v].owner = d "vertex write outside the workgroup's space";
    vring[v].written := true;
  else
    for k: 0..PROW-1 do
      e := (desc[d].prow * PROW + w.index * PROW + k) % (PROWS * PROW);
      assert !isundefined(pring[e].owner) & pring[e].owner = d "primitive write outside the workgroup's space";
      pring[e].written := true;
      pring[e].local := (w.index * PROW + k) % 2;
    endfor;
  endif;
  shift := 0;
  while shift + 1 < BUFFER do
    buffer[shift] := buffer[shift + 1];
    shift := shift + 1;
  endwhile;
  undefine buffer[BUFFER - 1];
  buffer_fill := buffer_fill - 1;
end;

-- block: completion port with its holding register

rule "block takes completion"
  completion_valid & !hold_valid
==>
var d: desc_t;
begin
  d := completion_msg.desc;
  assert desc[d].state = FLIGHT "completion of a workgroup that is not in flight";
  assert desc[d].core = completion_msg.core "completion from a core that does not own the workgroup";
  assert completion_msg.vcount <= desc[d].vmax & completion_msg.pcount <= desc[d].pmax "count above the maximum";
  hold_valid := true;
  hold := completion_msg;
  slot_busy[completion_msg.core] := false;
  completion_valid := false;
  undefine completion_msg;
end;

rule "done"
  hold_valid & buffer_fill = 0
==>
begin
  desc[hold.desc].state := DONE;
  desc[hold.desc].vcount := hold.vcount;
  desc[hold.desc].pcount := hold.pcount;
  hold_valid := false;
  undefine hold;
end;

-- block: retirement streams, the vertex stream at most one workgroup ahead and never behind

rule "vertex read"
  vread_ahead < inflight & desc[nth(vread_ahead)].state = DONE & vread_ahead <= pread_ahead + 1
  & (desc[nth(vread_ahead)].vcount = 0 | vertex_fill < QUEUE)
==>
var d: desc_t;
var v: vpos_t;
begin
  d := nth(vread_ahead);
  if desc[d].vcount = 0 then
    vread_ahead := vread_ahead + 1;
  else
    v := (desc[d].vbase + vread_index) % VRING;
    assert vring[v].written & vring[v].owner = d "vertex read before its write";
    vertex_queue[vertex_fill].desc := d;
    vertex_queue[vertex_fill].position := v;
    vertex_queue[vertex_fill].last := vread_index + 1 = desc[d].vcount;
    vertex_fill := vertex_fill + 1;
    if vread_index + 1 = desc[d].vcount then
      vread_index := 0;
      vread_ahead := vread_ahead + 1;
    else
      vread_index := vread_index + 1;
    endif;
  endif;
end;

rule "primitive read"
  pread_ahead < inflight & desc[nth(pread_ahead)].state = DONE & pread_ahead <= vread_ahead
  & (desc[nth(pread_ahead)].pcount = 0 | prim_fill < QUEUE)
==>
var d: desc_t;
var e: pentry_t;
begin
  d := nth(pread_ahead);
  if desc[d].pcount = 0 then
    pread_ahead := pread_ahead + 1;
  else
    e := (desc[d].prow * PROW + pread_index) % (PROWS * PROW);
    assert pring[e].written & pring[e].owner = d "primitive read before its write";
    prim_queue[prim_fill].desc := d;
    prim_queue[prim_fill].position := (desc[d].vbase + pring[e].local) % VRING;
    prim_queue[prim_fill].last := pread_index + 1 = desc[d].pcount;
    prim_fill := prim_fill + 1;
    if pread_index + 1 = desc[d].pcount then
      pread_index := 0;
      pread_ahead := pread_ahead + 1;
    else
      pread_index := pread_index + 1;
    endif;
  endif;
end;

-- raster takes beats and checks them against launch order

rule "raster takes vertex"
  vertex_fill > 0
==>
var d: desc_t;
var shift: 0..QUEUE;
begin
  while vtaken_ahead < vread_ahead & desc[nth(vtaken_ahead)].vcount = 0 do
    vtaken_ahead := vtaken_ahead + 1;
  endwhile;
  d := nth(vtaken_ahead);
  assert vtaken_ahead < inflight & vertex_queue[0].desc = d "vertex of an unexpected workgroup";
  assert vertex_queue[0].position = (desc[d].vbase + vtaken_index) % VRING "vertex out of order";
  assert vertex_queue[0].last = (vtaken_index + 1 = desc[d].vcount) "wrong vertex last flag";
  if vertex_queue[0].last then
    vtaken_index := 0;
    vtaken_ahead := vtaken_ahead + 1;
  else
    vtaken_index := vtaken_index + 1;
  endif;
  shift := 0;
  while shift + 1 < QUEUE do
    vertex_queue[shift] := vertex_queue[shift + 1];
    shift := shift + 1;
  endwhile;
  undefine vertex_queue[QUEUE - 1];
  vertex_fill := vertex_fill - 1;
end;

rule "raster takes primitive"
  prim_fill > 0
==>
var d: desc_t;
var e: pentry_t;
var shift: 0..QUEUE;
begin
  while ptaken_ahead < pread_ahead & desc[nth(ptaken_ahead)].pcount = 0 do
    ptaken_ahead := ptaken_ahead + 1;
  endwhile;
  d := nth(ptaken_ahead);
  e := (desc[d].prow * PROW + ptaken_index) % (PROWS * PROW);
  assert ptaken_ahead < inflight & prim_queue[0].desc = d "primitive of an unexpected workgroup";
  assert prim_queue[0].position = (desc[d].vbase + (ptaken_index % 2)) % VRING "primitive not rebased to its ring position";
  assert prim_queue[0].last = (ptaken_index + 1 = desc[d].pcount) "wrong primitive last flag";
  if prim_queue[0].last then
    ptaken_index := 0;
    ptaken_ahead := ptaken_ahead + 1;
  else
    ptaken_index := ptaken_index + 1;
  endif;
  shift := 0;
  while shift + 1 < QUEUE do
    prim_queue[shift] := prim_queue[shift + 1];
    shift := shift + 1;
  endwhile;
  undefine prim_queue[QUEUE - 1];
  prim_fill := prim_fill - 1;
end;

-- block: free the oldest workgroup once raster has taken all of it on both streams

rule "retire"
  inflight > 0 & desc[retire_head].state = DONE
  & (vtaken_ahead > 0 | (desc[retire_head].vcount = 0 & vread_ahead > 0))
  & (ptaken_ahead > 0 | (desc[retire_head].pcount = 0 & pread_ahead > 0))
==>
var d: desc_t;
begin
  d := retire_head;
  for v: vpos_t do
    if !isundefined(vring[v].owner) & vring[v].owner = d then
      undefine vring[v];
      vring[v].written := false;
    endif;
  endfor;
  for e: pentry_t do
    if !isundefined(pring[e].owner) & pring[e].owner = d then
      undefine pring[e];
      pring[e].written := false;
    endif;
  endfor;
  vfree := vfree + desc[d].vmax;
  pfree := pfree + prim_rows(desc[d].pmax);
  undefine desc[d];
  desc[d].state := FREE;
  retire_head := (retire_head + 1) % DESCS;
  inflight := inflight - 1;
  vread_ahead := vread_ahead - 1;
  pread_ahead := pread_ahead - 1;
  if vtaken_ahead > 0 then
    vtaken_ahead := vtaken_ahead - 1;
  endif;
  if ptaken_ahead > 0 then
    ptaken_ahead := ptaken_ahead - 1;
  endif;
end;

-- core reset, with or without the cores' own work

rule "core reset"
  inflight > 0
==>
begin
  block_reset();
  if CORES_RESET_TOO then
    for c: core_t do
      clear_slot(c);
    endfor;
  endif;
end;

invariant "space accounting"
  vfree <= VRING & pfree <= PROWS
  & vtaken_ahead <= vread_ahead & ptaken_ahead <= pread_ahead
  & vread_ahead <= inflight & pread_ahead <= inflight;

liveness "every workgroup retires" inflight = 0;
