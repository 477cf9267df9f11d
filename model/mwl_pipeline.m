const
  DEPTH: 2;
  OUT_DEPTH: 3;
  PORTS: 2;
  CORES: 3;
  BANKS: 2;
  DESCS: 2;
  HOLD_BOUND: 4;
  RETIRE_BOUND: 5;

  -- done rule: 0 port buffer and bank write registers that raster keeps at
  -- the edge, 1 port buffer only, 2 port buffer and every bank write register
  DONE_RULE: 0;
  -- the oldest workgroup may start at the edge that sets its done bit
  BYPASS: true;
  -- time only completions that share their edge with a write of their port
  LATE_ONLY: false;
  -- a held completion drops wr_ready
  HOLD_STOPS_WRITES: true;
  -- cores may write a word twice, or nothing
  REWRITES: true;
  EMPTY: true;
  -- track the holding and retirement bounds
  BOUNDS: true;
  -- require writes of one port to reach the macros in acceptance order across banks
  STRICT_ORDER: false;

type
  port_t: 0..PORTS-1;
  core_t: 0..CORES-1;
  bank_t: 0..BANKS-1;
  desc_t: 0..DESCS-1;
  count_t: 0..BANKS;
  fill_t: 0..DEPTH;
  out_fill_t: 0..OUT_DEPTH;
  inflight_t: 0..DESCS;
  sent_t: 0..BANKS+1;
  version_t: 0..1;
  seq_t: 0..3;
  age_t: 0..HOLD_BOUND;
  latency_t: 0..RETIRE_BOUND;
  state_t: enum { FREE, FLIGHT, DONE };

  lanes_t: array [bank_t] of boolean;

  write_t: record
    lanes: lanes_t;
    desc: desc_t;
    version: version_t;
    seq: seq_t;
  end;

  bank_reg_t: record
    full: boolean;
    desc: desc_t;
    version: version_t;
    port: port_t;
    seq: seq_t;
  end;

  word_t: record
    written: boolean;
    version: version_t;
  end;

  hold_t: record
    full: boolean;
    checked: boolean;
    desc: desc_t;
  end;

  input_t: record
    valid: boolean;
    core: core_t;
  end;

  core_state_t: record
    busy: boolean;
    desc: desc_t;
    row: boolean;
    sent: sent_t;
  end;

  read_t: record
    valid: boolean;
    desc: desc_t;
    index: bank_t;
    last: boolean;
  end;


var
  -- core side inputs, held until taken
  wr_in: array [port_t] of input_t;
  cpl_in: array [port_t] of input_t;
  core: array [core_t] of core_state_t;

  -- registered readies
  wr_ready: array [port_t] of boolean;
  cpl_ready: array [port_t] of boolean;

  -- write path
  buffer: array [port_t] of array [0..DEPTH-1] of write_t;
  fill: array [port_t] of fill_t;
  bank_reg: array [bank_t] of bank_reg_t;
  arbiter: array [bank_t] of port_t;
  macro: array [bank_t] of array [desc_t] of word_t;

  -- completion and descriptors
  hold: array [port_t] of hold_t;
  dstate: array [desc_t] of state_t;
  dcount: array [desc_t] of count_t;
  drewrite: array [desc_t] of boolean;
  retire_head: desc_t;
  inflight: inflight_t;

  -- read path
  read_ahead: inflight_t;
  read_index: bank_t;
  request: read_t;
  -- east entries only mark the first beat of the workgroup being timed
  macro_out: record valid: boolean; timed: boolean; end;
  out_queue: array [0..OUT_DEPTH-1] of boolean;
  out_fill: out_fill_t;

  -- checks only
  check_index: bank_t;
  checked_ahead: inflight_t;
  hold_age: array [port_t] of age_t;
  next_seq: array [port_t] of seq_t;
  latency_on: boolean;
  latency_desc: desc_t;
  latency: latency_t;

function port_of(c: core_t): port_t;
begin
  return c / 2;
end;

function chosen(p: port_t; sel: 0..2): core_t;
begin
  if p = 0 then
    return sel - 1;
  else
    return 2;
  endif;
end;

function write_count(c: core_t): sent_t;
var n: sent_t;
begin
  n := 0;
  if dcount[core[c].desc] > 0 then
    if core[c].row then
      n := 1;
    else
      n := dcount[core[c].desc];
    endif;
  endif;
  if drewrite[core[c].desc] then
    n := n + 1;
  endif;
  return n;
end;

function next_write(c: core_t): write_t;
var w: write_t;
var d: desc_t;
var plain: sent_t;
begin
  d := core[c].desc;
  plain := write_count(c) - (drewrite[d] ? 1 : 0);
  w.desc := d;
  for b: bank_t do
    if core[c].sent < plain then
      if core[c].row then
        w.lanes[b] := b < dcount[d];
      else
        w.lanes[b] := b = core[c].sent;
      endif;
    else
      w.lanes[b] := b = 0;
    endif;
  endfor;
  w.version := (core[c].sent < plain) ? 0 : 1;
  return w;
end;

function any_lane(l: lanes_t): boolean;
begin
  return exists b: bank_t do l[b] endexists;
end;

procedure clear_input(var i: input_t);
begin
  undefine i;
  i.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_bank(var r: bank_reg_t);
begin
  undefine r;
  r.full := false;
end;

procedure clear_hold(var h: hold_t);
begin
  undefine h;
  h.full := false;
  h.checked := false;
end;

procedure free_head();
begin
  -- ownership: no word of the workgroup may be left behind
  for q: port_t do
    for i: 0..DEPTH-1 do
      assert i >= fill[q] | buffer[q][i].desc != retire_head "space freed with a write still in a port buffer";
    endfor;
    assert !wr_in[q].valid | core[wr_in[q].core].desc != retire_head "space freed with a write still to come";
  endfor;
  for b: bank_t do
    assert !bank_reg[b].full | bank_reg[b].desc != retire_head "space freed with a write in a bank write register";
  endfor;
  for b: bank_t do
    macro[b][retire_head].written := false;
    undefine macro[b][retire_head].version;
  endfor;
  dstate[retire_head] := FREE;
  undefine dcount[retire_head];
  undefine drewrite[retire_head];
  retire_head := (retire_head + 1) % DESCS;
  inflight := inflight - 1;
  read_ahead := read_ahead - 1;
  checked_ahead := checked_ahead - 1;
end;

startstate "reset"
begin
  for p: port_t do
    clear_input(wr_in[p]);
    clear_input(cpl_in[p]);
    wr_ready[p] := true;
    cpl_ready[p] := true;
    undefine buffer[p];
    fill[p] := 0;
    clear_hold(hold[p]);
    hold_age[p] := 0;
    next_seq[p] := 0;
  endfor;
  for c: core_t do
    undefine core[c];
    core[c].busy := false;
  endfor;
  for b: bank_t do
    clear_bank(bank_reg[b]);
    arbiter[b] := 0;
    for d: desc_t do
      undefine macro[b][d];
      macro[b][d].written := false;
    endfor;
  endfor;
  for d: desc_t do
    dstate[d] := FREE;
    undefine dcount[d];
    undefine drewrite[d];
  endfor;
  retire_head := 0;
  inflight := 0;
  read_ahead := 0;
  read_index := 0;
  clear_read(request);
  macro_out.valid := false;
  macro_out.timed := false;
  undefine out_queue;
  out_fill := 0;
  check_index := 0;
  checked_ahead := 0;
  latency_on := false;
  undefine latency_desc;
  undefine latency;
end;

-- launch between edges: the core takes the workgroup and its program

ruleset c: core_t; count: count_t; row: boolean; rewrite: boolean do
rule "launch"
  !core[c].busy & inflight < DESCS
  & (row -> count = BANKS) & (rewrite -> count >= 1 & REWRITES) & (EMPTY | count >= 1)
==>
var d: desc_t;
begin
  d := (retire_head + inflight) % DESCS;
  assert dstate[d] = FREE "launch onto a descriptor in flight";
  for b: bank_t do
    assert !macro[b][d].written "launch onto space that was not freed";
  endfor;
  dstate[d] := FLIGHT;
  dcount[d] := count;
  drewrite[d] := rewrite;
  inflight := inflight + 1;
  core[c].busy := true;
  core[c].desc := d;
  core[c].row := row;
  core[c].sent := 0;
end;
end;

-- one clock edge with the inputs of the cycle before it

ruleset w0: 0..2; w1: 0..1; c0: 0..2; c1: 0..1; ready: boolean do
rule "edge"
  -- a new write only on an idle port input, from a core with writes left
  (w0 = 0 | (!wr_in[0].valid & core[chosen(0, w0)].busy
             & core[chosen(0, w0)].sent < write_count(chosen(0, w0))))
  & (w1 = 0 | (!wr_in[1].valid & core[chosen(1, w1)].busy
               & core[chosen(1, w1)].sent < write_count(chosen(1, w1))))
  -- a new completion only once every write of the core is taken, at this edge at the latest
  & (c0 = 0 | (!cpl_in[0].valid & core[chosen(0, c0)].busy
               & (core[chosen(0, c0)].sent = write_count(chosen(0, c0))
                  | (core[chosen(0, c0)].sent + 1 = write_count(chosen(0, c0)) & wr_ready[0]
                     & ((wr_in[0].valid & wr_in[0].core = chosen(0, c0)) | (w0 != 0 & w0 = c0))))))
  & (c1 = 0 | (!cpl_in[1].valid & core[chosen(1, c1)].busy
               & (core[chosen(1, c1)].sent = write_count(chosen(1, c1))
                  | (core[chosen(1, c1)].sent + 1 = write_count(chosen(1, c1)) & wr_ready[1]
                     & ((wr_in[1].valid & wr_in[1].core = chosen(1, c1)) | w1 != 0)))))
==>
var take: boolean;
var read_bank_busy: array [bank_t] of boolean;
var pre_fill: array [port_t] of fill_t;
var pre_bank: array [bank_t] of bank_reg_t;
var pre_hold: array [port_t] of hold_t;
var pre_state: array [desc_t] of state_t;
var pre_request: read_t;
var pre_macro_out: boolean;
var pre_timed: boolean;
var bank_free: boolean;
var granted: boolean;
var p: port_t;
var d: desc_t;
var w: write_t;
var c: core_t;
var room: 0..OUT_DEPTH+3;
var rd: desc_t;
var write_taken: array [port_t] of boolean;
var timed: boolean;
var timed_desc: desc_t;
var timed_port: port_t;
var pre_read_ahead: inflight_t;
begin
  -- inputs of the cycle
  if w0 != 0 then
    wr_in[0].valid := true;
    wr_in[0].core := chosen(0, w0);
  endif;
  if w1 != 0 then
    wr_in[1].valid := true;
    wr_in[1].core := chosen(1, w1);
  endif;
  if c0 != 0 then
    cpl_in[0].valid := true;
    cpl_in[0].core := chosen(0, c0);
  endif;
  if c1 != 0 then
    cpl_in[1].valid := true;
    cpl_in[1].core := chosen(1, c1);
  endif;

  -- state before the edge
  for q: port_t do
    pre_fill[q] := fill[q];
    pre_hold[q] := hold[q];
  endfor;
  for b: bank_t do
    pre_bank[b] := bank_reg[b];
    read_bank_busy[b] := request.valid & request.index = b;
  endfor;
  for e: desc_t do
    pre_state[e] := dstate[e];
  endfor;
  pre_request := request;
  pre_read_ahead := read_ahead;
  pre_macro_out := macro_out.valid;
  pre_timed := macro_out.timed;
  take := out_fill > 0 & ready;
  timed := false;
  for q: port_t do
    write_taken[q] := wr_in[q].valid & wr_ready[q];
  endfor;
  room := out_fill + (macro_out.valid ? 1 : 0) + (request.valid ? 1 : 0) + 1;

  -- latency figure: raster ready must stay high
  if BOUNDS & latency_on then
    if !ready then
      latency_on := false;
      undefine latency_desc;
      undefine latency;
    else
      assert latency < RETIRE_BOUND "retirement latency above its bound";
      latency := latency + 1;
    endif;
  endif;

  -- workgroups with no words are passed once the read pointer has passed them
  while checked_ahead < read_ahead & dcount[(retire_head + checked_ahead) % DESCS] = 0 do
    checked_ahead := checked_ahead + 1;
  endwhile;

  -- macro read, with priority over the bank write register
  if pre_request.valid then
    d := pre_request.desc;
    assert checked_ahead < inflight & d = (retire_head + checked_ahead) % DESCS "read of a workgroup out of order";
    assert pre_state[d] = DONE "read of a workgroup that is not done";
    assert pre_request.index = check_index "read out of order within its workgroup";
    assert pre_request.last = (check_index + 1 = dcount[d]) "wrong last flag";
    assert macro[pre_request.index][d].written "raster read a word before its write reached the macro";
    assert macro[pre_request.index][d].version
           = ((pre_request.index = 0 & drewrite[d]) ? 1 : 0) "raster read a word before its last write";
    if pre_request.last then
      check_index := 0;
      checked_ahead := checked_ahead + 1;
    else
      check_index := check_index + 1;
    endif;
  endif;

  -- raster takes a beat
  if take then
    if latency_on & out_queue[0] then
      latency_on := false;
      undefine latency_desc;
      undefine latency;
    endif;
    for i: 0..OUT_DEPTH-2 do
      if i + 1 < out_fill then
        out_queue[i] := out_queue[i + 1];
      else
        undefine out_queue[i];
      endif;
    endfor;
    undefine out_queue[OUT_DEPTH - 1];
    out_fill := out_fill - 1;
  endif;

  -- freed at the edge its last word is read, one workgroup per edge in launch order
  if checked_ahead > 0 then
    free_head();
  endif;

  -- bank write registers write their macros unless raster reads the bank
  for b: bank_t do
    if pre_bank[b].full & !read_bank_busy[b] then
      d := pre_bank[b].desc;
      assert dstate[d] != FREE "write reached space that its workgroup no longer owns";
      if STRICT_ORDER then
        for b2: bank_t do
          assert !(pre_bank[b2].full & read_bank_busy[b2] & pre_bank[b2].port = pre_bank[b].port
                   & (pre_bank[b].seq + 4 - pre_bank[b2].seq) % 4 = 1)
                 "a later write of the port reached its macro first";
        endfor;
      endif;
      macro[b][d].written := true;
      macro[b][d].version := pre_bank[b].version;
      clear_bank(bank_reg[b]);
    endif;
  endfor;

  -- bank arbiters, ports holding a completion first, round robin within each group
  for b: bank_t do
    bank_free := !bank_reg[b].full;
    granted := false;
    for k: 0..2*PORTS-1 do
      p := (arbiter[b] + k) % PORTS;
      if bank_free & !granted & pre_fill[p] > 0 & (pre_hold[p].full = (k < PORTS)) then
        if buffer[p][0].lanes[b] then
          granted := true;
          bank_reg[b].full := true;
          bank_reg[b].desc := buffer[p][0].desc;
          bank_reg[b].version := buffer[p][0].version;
          bank_reg[b].port := p;
          if STRICT_ORDER then
            bank_reg[b].seq := buffer[p][0].seq;
          endif;
          buffer[p][0].lanes[b] := false;
          arbiter[b] := (p + 1) % PORTS;
        endif;
      endif;
    endfor;
  endfor;
  for q: port_t do
    if pre_fill[q] > 0 then
      if !any_lane(buffer[q][0].lanes) then
        for i: 0..DEPTH-2 do
          buffer[q][i] := buffer[q][i + 1];
        endfor;
        undefine buffer[q][DEPTH - 1];
        fill[q] := fill[q] - 1;
      endif;
    endif;
  endfor;

  -- done bits from the holding registers, from the cycle after the completion's
  -- check on, counting a bank write register that writes its macro at this edge
  for q: port_t do
    if pre_hold[q].full then
      if pre_hold[q].checked
         & ((DONE_RULE = 0 & pre_fill[q] = 0
             & !exists b: bank_t do pre_bank[b].full & pre_bank[b].port = q & read_bank_busy[b] endexists)
            | (DONE_RULE = 1 & pre_fill[q] = 0)
            | (DONE_RULE = 2 & pre_fill[q] = 0
               & !exists b: bank_t do pre_bank[b].full & pre_bank[b].port = q endexists)) then
        d := pre_hold[q].desc;
        assert dstate[d] = FLIGHT "done bit set twice";
        dstate[d] := DONE;
        clear_hold(hold[q]);
        hold_age[q] := 0;
      else
        hold[q].checked := true;
        if BOUNDS then
          assert hold_age[q] < HOLD_BOUND "completion held above its bound";
          hold_age[q] := hold_age[q] + 1;
        endif;
      endif;
    endif;
  endfor;

  -- write handshakes
  for q: port_t do
    if write_taken[q] then
      c := wr_in[q].core;
      w := next_write(c);
      if STRICT_ORDER then
        w.seq := next_seq[q];
        next_seq[q] := (next_seq[q] + 1) % 4;
      endif;
      assert fill[q] < DEPTH "port buffer overflow";
      buffer[q][fill[q]] := w;
      fill[q] := fill[q] + 1;
      core[c].sent := core[c].sent + 1;
      clear_input(wr_in[q]);
    endif;
  endfor;

  -- completion handshakes, the slot is free from here
  for q: port_t do
    if cpl_in[q].valid & cpl_ready[q] then
      assert !hold[q].full "completion taken into a full holding register";
      c := cpl_in[q].core;
      assert core[c].sent = write_count(c) "completion before the last write";
      hold[q].full := true;
      hold[q].checked := false;
      hold[q].desc := core[c].desc;
      hold_age[q] := 0;
      -- the last write may share the completion's edge
      if core[c].desc = retire_head & dcount[core[c].desc] > 0
         & fill[q] = (write_taken[q] ? 1 : 0) & (write_taken[q] | !LATE_ONLY)
         & !exists b: bank_t do bank_reg[b].full & bank_reg[b].port = q endexists then
        timed := true;
        timed_desc := core[c].desc;
        timed_port := q;
      endif;
      undefine core[c];
      core[c].busy := false;
      clear_input(cpl_in[q]);
    endif;
  endfor;

  -- read pipeline: macro output into the east registers
  if pre_macro_out then
    assert out_fill < OUT_DEPTH "raster output overflow";
    out_queue[out_fill] := pre_timed;
    out_fill := out_fill + 1;
  endif;
  macro_out.valid := pre_request.valid;
  macro_out.timed := pre_request.valid & latency_on & latency_desc = pre_request.desc & pre_request.index = 0;

  -- next read request from the done head, counting the beat taken at this edge as
  -- room. the oldest workgroup may start at the edge that sets its done bit.
  clear_read(request);
  if read_ahead < inflight then
    rd := (retire_head + read_ahead) % DESCS;
    if pre_state[rd] = DONE | (BYPASS & pre_read_ahead = 0 & dstate[rd] = DONE) then
      if dcount[rd] = 0 then
        read_ahead := read_ahead + 1;
      elsif room - (take ? 1 : 0) <= OUT_DEPTH then
        request.valid := true;
        request.desc := rd;
        request.index := read_index;
        request.last := read_index + 1 = dcount[rd];
        if request.last then
          read_index := 0;
          read_ahead := read_ahead + 1;
        else
          read_index := read_index + 1;
        endif;
      endif;
    endif;
  endif;

  -- the latency figure starts when nothing else streams and no other completion is held
  if BOUNDS & timed & !latency_on & read_ahead = 0 & !request.valid & !macro_out.valid & out_fill = 0
     & !exists q: port_t do q != timed_port & hold[q].full endexists then
    latency_on := true;
    latency_desc := timed_desc;
    latency := 0;
  endif;

  -- registered readies for the next cycle
  for q: port_t do
    cpl_ready[q] := !hold[q].full;
    wr_ready[q] := fill[q] < DEPTH & (!HOLD_STOPS_WRITES | !hold[q].full);
  endfor;
end;
end;

invariant "pointers in order" checked_ahead <= read_ahead & read_ahead <= inflight;

liveness "every workgroup retires" inflight = 0;
