-- Link credit protocol

-- Rules fire one at a time, so every order of the link partner, the port
-- and the crossbar within a cycle is covered, and credit returns leave in any
-- order. A route decision is an issue from the head queue that marks the
-- packet to be sent or discarded.
--
-- The model is cut to two VCs, four buffer slots (one private slot per VC
-- and a shared pool of two), a head queue of two, a link that holds two
-- flits and two credit returns at a time, and one crossbar credit per VC.
-- The link partner never sends without a credit and never sends a body flit
-- on a closed VC. PORT_CTRL.enable, core reset, the decision pipeline and
-- the feedback channel are left out.

const
  VC_COUNT: 2;
  PRIVATE_CREDITS: 1;
  SHARED_CREDITS: 2;
  BUFFER_SLOTS: 4;
  HEAD_QUEUE_DEPTH: 2;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 2;
  XB_CREDITS: 1;
  SEQ_RANGE: 8;

  -- The head-queue bound counts a head from the cycle its credit is checked.
  -- Set to false for the bound as first written (queued heads only), which
  -- overflows the head queue.
  COUNT_ACCEPTED_HEAD: true;

  -- Let the link partner start a new packet on a VC that is still open
  FRAMING_ERRORS: true;

type
  vc_t: scalarset(VC_COUNT);
  seq_t: 0..SEQ_RANGE-1;
  private_t: 0..PRIVATE_CREDITS;
  shared_t: 0..SHARED_CREDITS;
  buffer_count_t: 0..BUFFER_SLOTS;
  buffer_index_t: 0..BUFFER_SLOTS-1;
  queue_count_t: 0..HEAD_QUEUE_DEPTH;
  queue_index_t: 0..HEAD_QUEUE_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  link_index_t: 0..LINK_DEPTH-1;
  return_count_t: 0..RETURN_DEPTH;
  return_index_t: 0..RETURN_DEPTH-1;
  xb_count_t: 0..XB_CREDITS;

  frame_t: enum { CLOSED, OPEN_DATA, OPEN_FEEDBACK };
  leave_t: enum { IDLE, SENDING, DISCARDING };
  action_t: enum { TO_BUFFER, CONSUME };

  flit_t: record
    vc: vc_t;
    shared: boolean;
    head: boolean;
    tail: boolean;
    feedback: boolean;
    seq: seq_t;
  end;

  return_t: record
    vc: vc_t;
    shared: boolean;
  end;

  entry_t: record
    shared: boolean;
    head: boolean;
    tail: boolean;
    seq: seq_t;
    decided: boolean;
    discard: boolean;
  end;

var
  -- link partner
  sender_private: array [vc_t] of private_t;
  sender_shared: shared_t;
  sender_open: array [vc_t] of boolean;
  sender_feedback: array [vc_t] of boolean;
  sender_seq: array [vc_t] of seq_t;

  -- link in both directions
  link: array [link_index_t] of flit_t;
  link_count: link_count_t;
  returns: array [return_index_t] of return_t;
  return_count: return_count_t;

  -- port receive stage
  rx_valid: boolean;
  rx_flit: flit_t;
  rx_action: action_t;
  frame: array [vc_t] of frame_t;

  -- port credit accounting
  granted_private: array [vc_t] of private_t;
  granted_shared: shared_t;
  pending_private: array [vc_t] of private_t;
  pending_shared: shared_t;

  -- port buffer, one list per VC
  buffer: array [vc_t] of array [buffer_index_t] of entry_t;
  buffer_count: array [vc_t] of buffer_count_t;
  leave: array [vc_t] of leave_t;

  -- head queue
  head_queue: array [queue_index_t] of vc_t;
  head_count: queue_count_t;

  -- crossbar
  xb_credit: array [vc_t] of xb_count_t;
  xb_held: array [vc_t] of xb_count_t;
  xb_open: array [vc_t] of boolean;

function buffered_total(): buffer_count_t;
var total: 0..BUFFER_SLOTS*VC_COUNT;
begin
  total := 0;
  for v: vc_t do
    total := total + buffer_count[v];
  end;
  return total;
end;

function granted_total(): 0..VC_COUNT*PRIVATE_CREDITS+SHARED_CREDITS;
var total: 0..VC_COUNT*PRIVATE_CREDITS+SHARED_CREDITS;
begin
  total := granted_shared;
  for v: vc_t do
    total := total + granted_private[v];
  end;
  return total;
end;

function accepted_head(): 0..1;
begin
  if COUNT_ACCEPTED_HEAD & rx_valid & rx_action = TO_BUFFER & rx_flit.head then
    return 1;
  end;
  return 0;
end;

-- Count flits and returns of one pool that are still out of the sender
function private_in_use(v: vc_t): 0..16;
var count: 0..16;
begin
  count := pending_private[v];
  for i: link_index_t do
    if i < link_count & link[i].vc = v & !link[i].shared then
      count := count + 1;
    end;
  end;
  for i: return_index_t do
    if i < return_count & !returns[i].shared & returns[i].vc = v then
      count := count + 1;
    end;
  end;
  if rx_valid & rx_flit.vc = v & !rx_flit.shared then
    count := count + 1;
  end;
  for i: buffer_index_t do
    if i < buffer_count[v] & !buffer[v][i].shared then
      count := count + 1;
    end;
  end;
  return count;
end;

function shared_in_use(): 0..16;
var count: 0..16;
begin
  count := pending_shared;
  for i: link_index_t do
    if i < link_count & link[i].shared then
      count := count + 1;
    end;
  end;
  for i: return_index_t do
    if i < return_count & returns[i].shared then
      count := count + 1;
    end;
  end;
  if rx_valid & rx_flit.shared then
    count := count + 1;
  end;
  for v: vc_t do
    for i: buffer_index_t do
      if i < buffer_count[v] & buffer[v][i].shared then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Count grants still with the sender or on their way to the port
function private_on_link(v: vc_t): 0..16;
var count: 0..16;
begin
  count := 0;
  for i: link_index_t do
    if i < link_count & link[i].vc = v & !link[i].shared then
      count := count + 1;
    end;
  end;
  for i: return_index_t do
    if i < return_count & !returns[i].shared & returns[i].vc = v then
      count := count + 1;
    end;
  end;
  return count;
end;

function shared_on_link(): 0..16;
var count: 0..16;
begin
  count := 0;
  for i: link_index_t do
    if i < link_count & link[i].shared then
      count := count + 1;
    end;
  end;
  for i: return_index_t do
    if i < return_count & returns[i].shared then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Number data flits from the oldest one still in the port, which keeps the
-- numbers from multiplying the state space.
procedure renumber(v: vc_t);
begin
  for i: link_index_t do
    if i < link_count & link[i].vc = v & !isundefined(link[i].seq) then
      link[i].seq := link[i].seq - 1;
    end;
  end;
  if rx_valid & rx_flit.vc = v & !isundefined(rx_flit.seq) then
    rx_flit.seq := rx_flit.seq - 1;
  end;
  for i: buffer_index_t do
    if i < buffer_count[v] then
      buffer[v][i].seq := buffer[v][i].seq - 1;
    end;
  end;
  sender_seq[v] := sender_seq[v] - 1;
end;

procedure free_credit(v: vc_t; shared: boolean);
begin
  if shared then
    assert pending_shared < SHARED_CREDITS "shared return counter overflow";
    pending_shared := pending_shared + 1;
  else
    assert pending_private[v] < PRIVATE_CREDITS "private return counter overflow";
    pending_private[v] := pending_private[v] + 1;
  end;
end;

startstate
begin
  for v: vc_t do
    sender_private[v] := 0;
    sender_open[v] := false;
    undefine sender_feedback[v];
    sender_seq[v] := 0;
    frame[v] := CLOSED;
    granted_private[v] := 0;
    pending_private[v] := PRIVATE_CREDITS;
    buffer_count[v] := 0;
    undefine buffer[v];
    leave[v] := IDLE;
    xb_credit[v] := XB_CREDITS;
    xb_held[v] := 0;
    xb_open[v] := false;
  end;
  sender_shared := 0;
  undefine link;
  link_count := 0;
  undefine returns;
  return_count := 0;
  rx_valid := false;
  undefine rx_flit;
  undefine rx_action;
  granted_shared := 0;
  pending_shared := SHARED_CREDITS;
  undefine head_queue;
  head_count := 0;
end;

-- Send a flit from the link partner
ruleset v: vc_t; tail: boolean; feedback: boolean; restart: boolean do
  rule "send flit"
    link_count < LINK_DEPTH
    & (sender_private[v] > 0 | sender_shared > 0)
    & (!restart | (FRAMING_ERRORS & sender_open[v]))
    & (!feedback | !sender_open[v] | restart)
  ==>
  var flit: flit_t;
  begin
    flit.vc := v;
    flit.head := !sender_open[v] | restart;
    flit.tail := tail;
    if flit.head then
      flit.feedback := feedback;
    else
      flit.feedback := false;
    end;

    -- number data flits only, feedback flits never reach the crossbar
    if (flit.head & feedback) | (!flit.head & sender_feedback[v]) then
      undefine flit.seq;
    else
      flit.seq := sender_seq[v];
      sender_seq[v] := sender_seq[v] + 1;
    end;

    -- spend a private credit first
    if sender_private[v] > 0 then
      flit.shared := false;
      sender_private[v] := sender_private[v] - 1;
    else
      flit.shared := true;
      sender_shared := sender_shared - 1;
    end;

    if tail then
      sender_open[v] := false;
      undefine sender_feedback[v];
    else
      sender_open[v] := true;
      if flit.head then
        sender_feedback[v] := feedback;
      end;
    end;

    link[link_count] := flit;
    link_count := link_count + 1;
  end;
end;

-- Register a flit at the port: credit check and framing
rule "receive flit"
  link_count > 0 & !rx_valid
==>
var flit: flit_t;
var last: buffer_index_t;
begin
  flit := link[0];
  for i: link_index_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  -- check credit
  if flit.shared then
    assert granted_shared > 0 "shared flit without a credit";
    granted_shared := granted_shared - 1;
  else
    assert granted_private[flit.vc] > 0 "private flit without a credit";
    granted_private[flit.vc] := granted_private[flit.vc] - 1;
  end;

  -- close a packet cut short by a new head
  if flit.head & frame[flit.vc] != CLOSED then
    if frame[flit.vc] = OPEN_DATA then
      assert buffer_count[flit.vc] > 0 "open packet has no buffered flit";
      last := buffer_count[flit.vc] - 1;
      assert !buffer[flit.vc][last].tail "open packet ends in a tail";
      buffer[flit.vc][last].tail := true;
      cover "framing error closes a buffered packet" true;
    end;
    frame[flit.vc] := CLOSED;
  end;

  -- frame the flit
  assert flit.head | frame[flit.vc] != CLOSED "body flit on a closed VC";
  if flit.head then
    if flit.feedback then
      rx_action := CONSUME;
      if !flit.tail then
        frame[flit.vc] := OPEN_FEEDBACK;
      end;
    else
      rx_action := TO_BUFFER;
      if !flit.tail then
        frame[flit.vc] := OPEN_DATA;
      end;
    end;
  else
    if frame[flit.vc] = OPEN_FEEDBACK then
      rx_action := CONSUME;
    else
      rx_action := TO_BUFFER;
    end;
    if flit.tail then
      frame[flit.vc] := CLOSED;
    end;
  end;

  rx_valid := true;
  rx_flit := flit;
end;

-- Write the registered flit to the buffer and its head to the head queue
rule "store flit"
  rx_valid
==>
var v: vc_t;
begin
  v := rx_flit.vc;
  if rx_action = CONSUME then
    free_credit(v, rx_flit.shared);
  else
    assert buffered_total() < BUFFER_SLOTS "buffer overflow";
    buffer[v][buffer_count[v]].shared := rx_flit.shared;
    buffer[v][buffer_count[v]].head := rx_flit.head;
    buffer[v][buffer_count[v]].tail := rx_flit.tail;
    buffer[v][buffer_count[v]].seq := rx_flit.seq;
    if rx_flit.head then
      buffer[v][buffer_count[v]].decided := false;
      assert head_count < HEAD_QUEUE_DEPTH "head queue overflow";
      head_queue[head_count] := v;
      head_count := head_count + 1;
    end;
    buffer_count[v] := buffer_count[v] + 1;
  end;
  rx_valid := false;
  undefine rx_flit;
  undefine rx_action;
end;

-- Issue the oldest head and decide its packet
ruleset discard: boolean do
  rule "issue head"
    head_count > 0
  ==>
  var v: vc_t;
  var found: boolean;
  begin
    v := head_queue[0];
    for i: queue_index_t do
      if i + 1 < head_count then
        head_queue[i] := head_queue[i + 1];
      end;
    end;
    head_count := head_count - 1;
    undefine head_queue[head_count];

    found := false;
    for i: buffer_index_t do
      if !found & i < buffer_count[v] then
        if buffer[v][i].head & !buffer[v][i].decided then
          buffer[v][i].decided := true;
          buffer[v][i].discard := discard;
          found := true;
        end;
      end;
    end;
    assert found "issued head is not in the buffer";
  end;
end;

-- Send or discard the oldest flit of a VC
ruleset v: vc_t do
  rule "leave buffer"
    buffer_count[v] > 0
    & (buffer[v][0].tail | buffer_count[v] >= 2)
    & (leave[v] != IDLE | (buffer[v][0].head & buffer[v][0].decided))
    & (leave[v] = DISCARDING
       | (leave[v] = IDLE & buffer[v][0].discard)
       | xb_credit[v] > 0)
  ==>
  var entry: entry_t;
  var mode: leave_t;
  begin
    entry := buffer[v][0];
    for i: buffer_index_t do
      if i + 1 < buffer_count[v] then
        buffer[v][i] := buffer[v][i + 1];
      end;
    end;
    buffer_count[v] := buffer_count[v] - 1;
    undefine buffer[v][buffer_count[v]];

    -- check order and framing
    assert entry.seq = 0 "flits of a VC leave out of order";
    renumber(v);
    if leave[v] = IDLE then
      assert entry.head "packet does not start with its head";
      if entry.discard then
        mode := DISCARDING;
      else
        mode := SENDING;
      end;
    else
      assert !entry.head "head inside an open packet";
      mode := leave[v];
    end;

    -- send to the crossbar
    if mode = SENDING then
      assert entry.head = !xb_open[v] "crossbar framing error";
      xb_credit[v] := xb_credit[v] - 1;
      xb_held[v] := xb_held[v] + 1;
      xb_open[v] := !entry.tail;
    end;

    if entry.tail then
      leave[v] := IDLE;
    else
      leave[v] := mode;
    end;

    free_credit(v, entry.shared);
  end;
end;

-- Drain the crossbar and return its credit
ruleset v: vc_t do
  rule "drain crossbar"
    xb_held[v] > 0
  ==>
  begin
    xb_held[v] := xb_held[v] - 1;
    xb_credit[v] := xb_credit[v] + 1;
  end;
end;

-- Return one link credit
function room_for_return(): boolean;
begin
  return return_count < RETURN_DEPTH
         & granted_total() + head_count + accepted_head() + 1 <= HEAD_QUEUE_DEPTH;
end;

ruleset v: vc_t do
  rule "return private credit"
    pending_private[v] > 0 & room_for_return()
  ==>
  begin
    pending_private[v] := pending_private[v] - 1;
    granted_private[v] := granted_private[v] + 1;
    returns[return_count].shared := false;
    returns[return_count].vc := v;
    return_count := return_count + 1;
  end;
end;

-- The VC of a shared return is left undefined because the sender ignores it
rule "return shared credit"
  pending_shared > 0 & room_for_return()
==>
begin
  pending_shared := pending_shared - 1;
  granted_shared := granted_shared + 1;
  returns[return_count].shared := true;
  undefine returns[return_count].vc;
  return_count := return_count + 1;
end;

-- Take a credit return at the link partner
rule "receive credit"
  return_count > 0
==>
var credit: return_t;
begin
  credit := returns[0];
  for i: return_index_t do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];

  if credit.shared then
    assert sender_shared < SHARED_CREDITS "sender shared credits overflow";
    sender_shared := sender_shared + 1;
  else
    assert sender_private[credit.vc] < PRIVATE_CREDITS "sender private credits overflow";
    sender_private[credit.vc] := sender_private[credit.vc] + 1;
  end;
end;

-- Safety
invariant "buffer within its slots"
  buffered_total() <= BUFFER_SLOTS;

invariant "head queue bound holds"
  granted_total() + head_count + accepted_head() <= HEAD_QUEUE_DEPTH;

ruleset v: vc_t do
  invariant "private credits conserved"
    sender_private[v] + private_in_use(v) = PRIVATE_CREDITS;

  invariant "private grants match the link"
    granted_private[v] = sender_private[v] + private_on_link(v);
end;

invariant "shared credits conserved"
  sender_shared + shared_in_use() = SHARED_CREDITS;

invariant "shared grants match the link"
  granted_shared = sender_shared + shared_on_link();

-- Progress
ruleset v: vc_t do
  liveness "one VC alone can fill the shared pool"
    buffer_count[v] = PRIVATE_CREDITS + SHARED_CREDITS;
end;

-- The head-queue bound keeps part of the credits pending at the port, so
-- idle means that the sender holds as many as the bound allows.
liveness "port can return to idle"
  buffered_total() = 0
  & link_count = 0
  & return_count = 0
  & !rx_valid
  & head_count = 0
  & granted_total() = HEAD_QUEUE_DEPTH
  & (forall v: vc_t do xb_held[v] = 0 end);

-- Reachability
cover "head queue bound holds a return back"
  return_count = 0
  & (pending_shared > 0 | exists v: vc_t do pending_private[v] > 0 end)
  & granted_total() + head_count + accepted_head() = HEAD_QUEUE_DEPTH;

