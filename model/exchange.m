const
  EXCHANGES: 2;
  RXIDS: 2;
  LENGTH: 2;
  SLOTS: 2;
  PEER_BUFFERS: 2;
  SC_PERIOD: 2;
  LINK_DEPTH: 3;
  DESC_DEPTH: 3;
  PACKET_DEPTH: 2;
  SEARCH_DEPTH: 2;
  REJECT_DEPTH: 2;
  COMMANDS: 2;
  CORE_RESETS: 0;
  LOSS_BUDGET: 1;
  REPEATS: LOSS_BUDGET + EXCHANGES * CORE_RESETS;
  CREDIT_MAX: 4;
  STREAM_DEPTH: 2 * PACKET_DEPTH + 1;

  -- design rules, each one false gives a counterexample
  ANSWER_NO_MATCH: true;
  INVALIDATE_FIRST: true;
  CANCEL_SEARCH: true;
  RSP_AFTER_BURST: true;
  LINK_RESET: true;
  NO_CREDIT_IN_WINDOW: true;
  LOGIN_AFTER_RESTART: true;

type
  Ox: scalarset(EXCHANGES);
  RxId: 0..RXIDS-1;
  Units: 0..LENGTH;
  Count: 0..CREDIT_MAX;
  Period: 0..SC_PERIOD-1;

  Kind: enum { CMD, DATA, ABTS, XFER_RDY, RSP, BA_ACC, BA_RJT, BB_SCS };

  -- an undefined rx is RX_ID 0xFFFF
  Frame: record
    kind: Kind;
    ox: Ox;
    rx: RxId;
    write: boolean;
    seq: Units;
    offset: Units;
    burst: Units;
  end;

  FrameLink: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of Frame;
  end;

  Primitive: enum { R_RDY, BB_SCR };

  PrimitiveLink: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of Primitive;
  end;

  Credit: record
    credit: Count;
    frames_sent: Period;
    rrdy_sent: Period;
    frames_received: Period;
    rrdy_received: Period;
  end;

  InitiatorPhase: enum { I_IDLE, I_WAIT, I_ABORTING, I_ABORTED };

  Initiator: record
    phase: InitiatorPhase;
    write: boolean;
    rx: RxId;
    done: Units;
    seq: Units;
    burst: Units;
    broken: boolean;
    abts_rx: RxId;
  end;

  State: enum { CLOSED, OPEN, DATA_OUT, DATA_IN, ABORTED };

  Context: record
    state: State;
    seq: Units;
    offset: Units;
    burst: Units;
  end;

  Tag: record
    valid: boolean;
    ox: Ox;
  end;

  Search: record
    ox: Ox;
    done: boolean;
    found: RxId;
  end;

  SearchQueue: record
    count: 0..SEARCH_DEPTH;
    entry: array [0..SEARCH_DEPTH-1] of Search;
  end;

  Reject: record
    ox: Ox;
    rx: RxId;
  end;

  RejectQueue: record
    count: 0..REJECT_DEPTH;
    entry: array [0..REJECT_DEPTH-1] of Reject;
  end;

  DescriptorKind: enum { D_CMD, D_DATA, D_ABORT, D_ERROR, D_RESTART };

  -- held: an ABORT that keeps its ABTS's receive slot until the NVMe side takes it
  Descriptor: record
    kind: DescriptorKind;
    rx: RxId;
    ox: Ox;
    write: boolean;
    offset: Units;
    held: boolean;
  end;

  DescriptorQueue: record
    count: 0..DESC_DEPTH;
    entry: array [0..DESC_DEPTH-1] of Descriptor;
  end;

  PacketKind: enum { K_DATA, K_XFER, K_RSP, K_BA_ACC, K_RESTART_ACK };

  -- ox is not carried by the packet, it names the exchange the NVMe side meant
  Packet: record
    kind: PacketKind;
    rx: RxId;
    ox: Ox;
    offset: Units;
    burst: Units;
  end;

  PacketQueue: record
    count: 0..STREAM_DEPTH;
    entry: array [0..STREAM_DEPTH-1] of Packet;
  end;

  TransmitRegister: record
    full: boolean;
    frame: Frame;
  end;

  NvmePhase: enum { N_FREE, N_ACTIVE, N_ABORT };

  PortPhase: enum { RUNNING, SWEEP, RESTART_WAIT };

  NvmeTag: record
    phase: NvmePhase;
    ox: Ox;
    write: boolean;
    done: Units;
    burst: Units;
  end;

var
  initiator: array [Ox] of Initiator;
  initiator_credit: Credit;
  port_credit: Credit;

  to_port: FrameLink;
  to_initiator: FrameLink;
  rrdy_to_port: PrimitiveLink;
  rrdy_to_initiator: PrimitiveLink;
  commands: 0..COMMANDS;
  repeats: 0..REPEATS;
  losses: 0..LOSS_BUDGET;

  -- lost and not yet recovered, for the credit balance
  frames_lost_to_port: 0..LOSS_BUDGET;
  frames_lost_to_initiator: 0..LOSS_BUDGET;
  rrdys_lost_to_port: 0..LOSS_BUDGET;
  rrdys_lost_to_initiator: 0..LOSS_BUDGET;
  lost_to_initiator: boolean;

  allocated: array [RxId] of boolean;
  owner: array [RxId] of Ox;
  tag: array [RxId] of Tag;
  context: array [RxId] of Context;
  invalidate_pending: array [RxId] of boolean;
  search: SearchQueue;
  reject: RejectQueue;
  transmit: TransmitRegister;

  port_phase: PortPhase;
  port_enabled: boolean;
  core_resets: 0..CORE_RESETS;

  descriptors: DescriptorQueue;
  packets: PacketQueue;
  stream_credits: 0..PACKET_DEPTH;
  nvme: array [RxId] of NvmeTag;

-- queues

procedure push_frame(var link: FrameLink; frame: Frame);
begin
  assert link.count < LINK_DEPTH "link overflow";
  link.entry[link.count] := frame;
  link.count := link.count + 1;
end;

procedure pop_frame(var link: FrameLink);
begin
  for i := 0 to LINK_DEPTH-2 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i+1];
    endif;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure push_primitive(var link: PrimitiveLink; primitive: Primitive);
begin
  assert link.count < LINK_DEPTH "primitive link overflow";
  link.entry[link.count] := primitive;
  link.count := link.count + 1;
end;

procedure pop_primitive(var link: PrimitiveLink);
begin
  for i := 0 to LINK_DEPTH-2 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i+1];
    endif;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure push_descriptor(kind: DescriptorKind; rx: RxId; ox: Ox);
begin
  assert descriptors.count < DESC_DEPTH "descriptor queue overflow";
  descriptors.entry[descriptors.count].kind := kind;
  descriptors.entry[descriptors.count].rx := rx;
  descriptors.entry[descriptors.count].ox := ox;
  descriptors.count := descriptors.count + 1;
end;

procedure pop_descriptor();
begin
  for i := 0 to DESC_DEPTH-2 do
    if i + 1 < descriptors.count then
      descriptors.entry[i] := descriptors.entry[i+1];
    endif;
  end;
  descriptors.count := descriptors.count - 1;
  undefine descriptors.entry[descriptors.count];
end;

procedure push_packet(kind: PacketKind; rx: RxId; ox: Ox);
begin
  stream_credits := stream_credits - 1;
  packets.entry[packets.count].kind := kind;
  packets.entry[packets.count].rx := rx;
  packets.entry[packets.count].ox := ox;
  packets.count := packets.count + 1;
end;

procedure pop_packet();
begin
  for i := 0 to STREAM_DEPTH-2 do
    if i + 1 < packets.count then
      packets.entry[i] := packets.entry[i+1];
    endif;
  end;
  packets.count := packets.count - 1;
  undefine packets.entry[packets.count];
end;

procedure pop_search();
begin
  for i := 0 to SEARCH_DEPTH-2 do
    if i + 1 < search.count then
      search.entry[i] := search.entry[i+1];
    endif;
  end;
  search.count := search.count - 1;
  undefine search.entry[search.count];
end;

procedure pop_reject();
begin
  for i := 0 to REJECT_DEPTH-2 do
    if i + 1 < reject.count then
      reject.entry[i] := reject.entry[i+1];
    endif;
  end;
  reject.count := reject.count - 1;
  undefine reject.entry[reject.count];
end;

-- BB credit, the same at both ends

function frame_room(var bb: Credit; var link: FrameLink): boolean;
begin
  if bb.frames_sent = SC_PERIOD - 1 then
    return link.count + 2 <= LINK_DEPTH;
  endif;
  return link.count < LINK_DEPTH;
end;

-- BB_SCs goes right behind the frame that completes a period, so that the
-- receiver never counts a later frame into the period
procedure send_frame(var bb: Credit; var link: FrameLink; frame: Frame);
var sc: Frame;
begin
  assert bb.credit > 0 "frame sent without credit";
  bb.credit := bb.credit - 1;
  push_frame(link, frame);
  bb.frames_sent := (bb.frames_sent + 1) % SC_PERIOD;
  if bb.frames_sent = 0 then
    undefine sc;
    sc.kind := BB_SCS;
    push_frame(link, sc);
  endif;
end;

-- R_RDYs go out as soon as they are owed, the link holds them as long as
-- any delay would
function rrdy_room(var bb: Credit; var link: PrimitiveLink; rrdys: Count): boolean;
begin
  return link.count + rrdys + (bb.rrdy_sent + rrdys) / SC_PERIOD <= LINK_DEPTH;
end;

-- R_RDYs owed for the frames lost in the period that BB_SCs closes
function bb_scs_rrdys(var bb: Credit): Count;
begin
  return (SC_PERIOD - bb.frames_received) % SC_PERIOD;
end;

procedure send_rrdy(var bb: Credit; var link: PrimitiveLink);
begin
  push_primitive(link, R_RDY);
  bb.rrdy_sent := (bb.rrdy_sent + 1) % SC_PERIOD;
  if bb.rrdy_sent = 0 then
    push_primitive(link, BB_SCR);
  endif;
end;

function bb_scr_credit(var bb: Credit): Count;
begin
  return (SC_PERIOD - bb.rrdy_received) % SC_PERIOD;
end;

procedure receive_primitive(var bb: Credit; var link: PrimitiveLink; limit: Count);
var lost: Count;
begin
  if link.entry[0] = R_RDY then
    assert bb.credit < limit "R_RDY beyond the login credit";
    bb.credit := bb.credit + 1;
    bb.rrdy_received := (bb.rrdy_received + 1) % SC_PERIOD;
  else
    lost := bb_scr_credit(bb);
    assert bb.credit + lost <= limit "BB_SCr recovery beyond the login credit";
    bb.credit := bb.credit + lost;
    bb.rrdy_received := 0;
  endif;
  pop_primitive(link);
end;

procedure receive_bb_scs(var bb: Credit; var link: PrimitiveLink);
var lost: Count;
begin
  lost := bb_scs_rrdys(bb);
  while lost > 0 do
    send_rrdy(bb, link);
    lost := lost - 1;
  end;
  bb.frames_received := 0;
end;

procedure count_frame(var bb: Credit);
begin
  bb.frames_received := (bb.frames_received + 1) % SC_PERIOD;
end;

-- port helpers

function slots_held(): Count;
var held: Count;
begin
  held := 0;
  for i := 0 to DESC_DEPTH-1 do
    if i < descriptors.count then
      switch descriptors.entry[i].kind
      case D_CMD, D_DATA, D_ERROR:
        held := held + 1;
      case D_ABORT:
        if descriptors.entry[i].held then
          held := held + 1;
        endif;
      endswitch;
    endif;
  end;
  return held;
end;

procedure release(rx: RxId);
begin
  allocated[rx] := false;
  undefine owner[rx];
  if CANCEL_SEARCH then
    for i := 0 to SEARCH_DEPTH-1 do
      if i < search.count then
        if search.entry[i].done & !isundefined(search.entry[i].found) then
          if search.entry[i].found = rx then
            undefine search.entry[i].found;
          endif;
        endif;
      endif;
    end;
  endif;
end;

procedure invalidate(rx: RxId);
begin
  tag[rx].valid := false;
  undefine tag[rx].ox;
end;

procedure no_match(ox: Ox; rx: RxId);
begin
  if ANSWER_NO_MATCH & reject.count < REJECT_DEPTH then
    reject.entry[reject.count].ox := ox;
    if !isundefined(rx) then
      reject.entry[reject.count].rx := rx;
    endif;
    reject.count := reject.count + 1;
  endif;
end;

procedure abort_request(rx: RxId; ox: Ox);
var none: RxId;
begin
  switch context[rx].state
  case OPEN, DATA_OUT, DATA_IN:
    assert owner[rx] = ox "abort taken by another exchange";
    context[rx].state := ABORTED;
    undefine context[rx].seq;
    undefine context[rx].offset;
    undefine context[rx].burst;
    push_descriptor(D_ABORT, rx, ox);
    descriptors.entry[descriptors.count-1].held := false;
  case ABORTED:
    -- the BA_ACC of the first abort answers this one too
  case CLOSED:
    undefine none;
    no_match(ox, none);
  endswitch;
end;

function quiet(ox: Ox): boolean;
begin
  for i := 0 to LINK_DEPTH-1 do
    if i < to_port.count then
      if to_port.entry[i].kind != BB_SCS then
        if to_port.entry[i].ox = ox then return false; endif;
      endif;
    endif;
    if i < to_initiator.count then
      if to_initiator.entry[i].kind != BB_SCS then
        if to_initiator.entry[i].ox = ox then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

function settled(ox: Ox): boolean;
begin
  if !quiet(ox) then return false; endif;
  for i := 0 to SEARCH_DEPTH-1 do
    if i < search.count then
      if search.entry[i].ox = ox then return false; endif;
    endif;
  end;
  for i := 0 to REJECT_DEPTH-1 do
    if i < reject.count then
      if reject.entry[i].ox = ox then return false; endif;
    endif;
  end;
  if transmit.full then
    if transmit.frame.ox = ox then return false; endif;
  endif;
  return true;
end;

function answer_lost(ox: Ox): boolean;
begin
  if !settled(ox) then return false; endif;
  for r: RxId do
    if allocated[r] then
      if owner[r] = ox & context[r].state = ABORTED then return false; endif;
    endif;
    if nvme[r].phase = N_ABORT then
      if nvme[r].ox = ox then return false; endif;
    endif;
  end;
  for i := 0 to DESC_DEPTH-1 do
    if i < descriptors.count then
      if descriptors.entry[i].kind = D_ABORT then
        if descriptors.entry[i].ox = ox then return false; endif;
      endif;
    endif;
  end;
  for i := 0 to STREAM_DEPTH-1 do
    if i < packets.count then
      if packets.entry[i].kind = K_BA_ACC then
        if packets.entry[i].ox = ox then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

procedure clear_initiator(var i: Initiator; phase: InitiatorPhase);
begin
  undefine i;
  i.phase := phase;
end;

function frames_on(var link: FrameLink): Count;
var n: Count;
begin
  n := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < link.count then
      if link.entry[i].kind != BB_SCS then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function rrdys_on(var link: PrimitiveLink): Count;
var n: Count;
begin
  n := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < link.count then
      if link.entry[i] = R_RDY then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- initial state

startstate "links up"
begin
  for x: Ox do
    clear_initiator(initiator[x], I_IDLE);
  end;
  clear initiator_credit;
  initiator_credit.credit := SLOTS;
  clear port_credit;
  port_credit.credit := PEER_BUFFERS;
  undefine to_port;
  to_port.count := 0;
  undefine to_initiator;
  to_initiator.count := 0;
  undefine rrdy_to_port;
  rrdy_to_port.count := 0;
  undefine rrdy_to_initiator;
  rrdy_to_initiator.count := 0;
  commands := 0;
  repeats := 0;
  losses := 0;
  frames_lost_to_port := 0;
  frames_lost_to_initiator := 0;
  rrdys_lost_to_port := 0;
  rrdys_lost_to_initiator := 0;
  lost_to_initiator := false;
  for r: RxId do
    allocated[r] := false;
    undefine owner[r];
    tag[r].valid := false;
    undefine tag[r].ox;
    undefine context[r];
    context[r].state := CLOSED;
    invalidate_pending[r] := false;
    undefine nvme[r];
    nvme[r].phase := N_FREE;
  end;
  undefine search;
  search.count := 0;
  undefine reject;
  reject.count := 0;
  undefine transmit;
  transmit.full := false;
  undefine descriptors;
  descriptors.count := 0;
  undefine packets;
  packets.count := 0;
  stream_credits := PACKET_DEPTH;
  port_phase := RUNNING;
  port_enabled := true;
  core_resets := 0;
end;

-- initiator

ruleset x: Ox do

  ruleset write: boolean do
    rule "initiator sends command"
      commands < COMMANDS
      & (initiator[x].phase = I_IDLE | (initiator[x].phase = I_ABORTED & settled(x)))
      & initiator_credit.credit > 0 & frame_room(initiator_credit, to_port)
    ==>
    var frame: Frame;
    begin
      commands := commands + 1;
      clear_initiator(initiator[x], I_WAIT);
      initiator[x].write := write;
      initiator[x].done := 0;
      initiator[x].seq := 0;
      initiator[x].burst := 0;
      initiator[x].broken := false;
      undefine frame;
      frame.kind := CMD;
      frame.ox := x;
      frame.write := write;
      send_frame(initiator_credit, to_port, frame);
    end;
  end;

  rule "initiator sends data"
    initiator[x].phase = I_WAIT & initiator[x].write & initiator[x].burst > 0
    & initiator_credit.credit > 0 & frame_room(initiator_credit, to_port)
  ==>
  var frame: Frame;
  begin
    alias i: initiator[x] do
      undefine frame;
      frame.kind := DATA;
      frame.ox := x;
      frame.rx := i.rx;
      frame.seq := i.seq;
      frame.offset := i.done;
      send_frame(initiator_credit, to_port, frame);
      i.done := i.done + 1;
      i.seq := i.seq + 1;
      i.burst := i.burst - 1;
    end;
  end;

  -- a host abort or a timeout, so it may come at any time
  rule "initiator sends ABTS"
    initiator[x].phase = I_WAIT
    & initiator_credit.credit > 0 & frame_room(initiator_credit, to_port)
  ==>
  var frame: Frame;
  begin
    undefine frame;
    frame.kind := ABTS;
    frame.ox := x;
    if !isundefined(initiator[x].rx) then
      frame.rx := initiator[x].rx;
    endif;
    send_frame(initiator_credit, to_port, frame);
    clear_initiator(initiator[x], I_ABORTING);
    if !isundefined(frame.rx) then
      initiator[x].abts_rx := frame.rx;
    endif;
  end;

  -- the ABTS timeout outlasts every answer the bridge still has under way
  rule "initiator repeats ABTS"
    repeats < REPEATS & initiator[x].phase = I_ABORTING & answer_lost(x)
    & initiator_credit.credit > 0 & frame_room(initiator_credit, to_port)
  ==>
  var frame: Frame;
  begin
    repeats := repeats + 1;
    undefine frame;
    frame.kind := ABTS;
    frame.ox := x;
    if !isundefined(initiator[x].abts_rx) then
      frame.rx := initiator[x].abts_rx;
    endif;
    send_frame(initiator_credit, to_port, frame);
  end;

end;

rule "initiator receives frame"
  to_initiator.count > 0
  & rrdy_room(initiator_credit, rrdy_to_port, SC_PERIOD - 1)
==>
var frame: Frame;
begin
  frame := to_initiator.entry[0];
  pop_frame(to_initiator);
  if frame.kind = BB_SCS then
    assert bb_scs_rrdys(initiator_credit) = frames_lost_to_initiator
      "BB_SCs recovery miscounted";
    frames_lost_to_initiator := 0;
    receive_bb_scs(initiator_credit, rrdy_to_port);
  else
    count_frame(initiator_credit);
    send_rrdy(initiator_credit, rrdy_to_port);
    alias i: initiator[frame.ox] do
      switch frame.kind
      case XFER_RDY:
        if i.phase = I_WAIT then
          assert i.write & i.burst = 0 "transfer ready out of turn";
          assert frame.offset = i.done & frame.burst + i.done <= LENGTH
            "transfer ready with a wrong offset";
          assert isundefined(i.rx) | i.rx = frame.rx
            "transfer ready with another RX_ID";
          i.rx := frame.rx;
          i.burst := frame.burst;
          i.seq := 0;
        else
          assert i.phase = I_ABORTING "transfer ready outside an exchange";
        endif;
      case DATA:
        if i.phase = I_WAIT then
          assert !i.write "read data on a write";
          if !i.broken then
            if frame.seq = i.seq & frame.offset = i.done then
              assert isundefined(i.rx) | i.rx = frame.rx
                "read data with another RX_ID";
              i.rx := frame.rx;
              i.done := i.done + 1;
              i.seq := i.seq + 1;
            else
              assert lost_to_initiator "read data out of order";
              i.broken := true;
            endif;
          endif;
        else
          assert i.phase = I_ABORTING "read data outside an exchange";
        endif;
      case RSP:
        if i.phase = I_WAIT then
          assert !RSP_AFTER_BURST | i.burst = 0 "response inside a burst";
          clear_initiator(i, I_IDLE);
        else
          assert i.phase = I_ABORTING "response outside an exchange";
        endif;
      case BA_ACC, BA_RJT:
        if i.phase = I_ABORTING then
          clear_initiator(i, I_ABORTED);
        else
          assert i.phase = I_ABORTED "basic link answer without ABTS";
        endif;
      else
        error "frame kind not sent by a port";
      endswitch;
    end;
  endif;
end;

rule "initiator receives R_RDY"
  rrdy_to_initiator.count > 0
==>
begin
  if rrdy_to_initiator.entry[0] = BB_SCR then
    assert bb_scr_credit(initiator_credit) = rrdys_lost_to_initiator
      "BB_SCr recovery miscounted";
    rrdys_lost_to_initiator := 0;
  endif;
  receive_primitive(initiator_credit, rrdy_to_initiator, SLOTS);
end;

-- link loss

rule "frame to port lost"
  losses < LOSS_BUDGET & to_port.count > 0
==>
begin
  if to_port.entry[0].kind != BB_SCS then
    frames_lost_to_port := frames_lost_to_port + 1;
  endif;
  pop_frame(to_port);
  losses := losses + 1;
end;

rule "frame to initiator lost"
  losses < LOSS_BUDGET & to_initiator.count > 0
==>
begin
  if to_initiator.entry[0].kind != BB_SCS then
    frames_lost_to_initiator := frames_lost_to_initiator + 1;
    lost_to_initiator := true;
  endif;
  pop_frame(to_initiator);
  losses := losses + 1;
end;

rule "primitive to port lost"
  losses < LOSS_BUDGET & rrdy_to_port.count > 0
==>
begin
  if rrdy_to_port.entry[0] = R_RDY then
    rrdys_lost_to_port := rrdys_lost_to_port + 1;
  endif;
  pop_primitive(rrdy_to_port);
  losses := losses + 1;
end;

rule "primitive to initiator lost"
  losses < LOSS_BUDGET & rrdy_to_initiator.count > 0
==>
begin
  if rrdy_to_initiator.entry[0] = R_RDY then
    rrdys_lost_to_initiator := rrdys_lost_to_initiator + 1;
  endif;
  pop_primitive(rrdy_to_initiator);
  losses := losses + 1;
end;

-- port receive, one frame from EOF to its descriptor

rule "port receives frame"
  to_port.count > 0 & port_phase != SWEEP
  & rrdy_room(port_credit, rrdy_to_initiator, SC_PERIOD - 1)
  & (to_port.entry[0].kind = BB_SCS
     | (descriptors.count < DESC_DEPTH & reject.count < REJECT_DEPTH))
==>
var frame: Frame;
var free: RxId;
var none: RxId;
var queued: 0..DESC_DEPTH;
begin
  frame := to_port.entry[0];
  pop_frame(to_port);
  undefine none;
  if frame.kind = BB_SCS then
    assert bb_scs_rrdys(port_credit) = frames_lost_to_port
      "BB_SCs recovery miscounted";
    frames_lost_to_port := 0;
    receive_bb_scs(port_credit, rrdy_to_initiator);
  else
    count_frame(port_credit);
    assert slots_held() < SLOTS "receive slot overrun";
    if !port_enabled then
      send_rrdy(port_credit, rrdy_to_initiator);
    else
      switch frame.kind
      case CMD:
        undefine free;
        for r: RxId do
          if isundefined(free) & !allocated[r] then
            free := r;
          endif;
        end;
        if isundefined(free) then
          send_rrdy(port_credit, rrdy_to_initiator);
        else
          assert context[free].state = CLOSED "RX_ID reused before it was closed";
          allocated[free] := true;
          owner[free] := frame.ox;
          tag[free].valid := true;
          tag[free].ox := frame.ox;
          context[free].state := OPEN;
          context[free].seq := 0;
          context[free].offset := 0;
          context[free].burst := 0;
          push_descriptor(D_CMD, free, frame.ox);
          descriptors.entry[descriptors.count-1].write := frame.write;
        endif;
      case DATA:
        if !allocated[frame.rx] then
          send_rrdy(port_credit, rrdy_to_initiator);
        else
          alias c: context[frame.rx] do
            if c.state = DATA_OUT & frame.seq = c.seq
               & frame.offset = c.offset & c.burst > 0 then
              assert owner[frame.rx] = frame.ox "data taken by another exchange";
              c.seq := c.seq + 1;
              c.offset := c.offset + 1;
              c.burst := c.burst - 1;
              if c.burst = 0 then
                c.state := OPEN;
              endif;
              push_descriptor(D_DATA, frame.rx, frame.ox);
              descriptors.entry[descriptors.count-1].offset := frame.offset;
            else
              push_descriptor(D_ERROR, frame.rx, frame.ox);
            endif;
          end;
        endif;
      case ABTS:
        -- an ABTS whose ABORT descriptor is queued keeps its slot until that descriptor is taken
        queued := descriptors.count;
        if isundefined(frame.rx) then
          if search.count < SEARCH_DEPTH then
            search.entry[search.count].ox := frame.ox;
            search.entry[search.count].done := false;
            search.count := search.count + 1;
          endif;
        elsif allocated[frame.rx] & tag[frame.rx].valid then
          if tag[frame.rx].ox = frame.ox then
            abort_request(frame.rx, frame.ox);
          else
            no_match(frame.ox, frame.rx);
          endif;
        else
          no_match(frame.ox, frame.rx);
        endif;
        if descriptors.count > queued then
          descriptors.entry[descriptors.count-1].held := true;
        else
          send_rrdy(port_credit, rrdy_to_initiator);
        endif;
      else
        error "frame kind not sent by an initiator";
      endswitch;
    endif;
  endif;
end;

-- the search runs in the background, so other frames complete meanwhile
rule "port searches tag table"
  search.count > 0 & !search.entry[0].done & port_phase != SWEEP
==>
begin
  for r: RxId do
    if isundefined(search.entry[0].found) & tag[r].valid then
      if tag[r].ox = search.entry[0].ox then
        search.entry[0].found := r;
      endif;
    endif;
  end;
  search.entry[0].done := true;
end;

rule "port aborts found exchange"
  search.count > 0 & search.entry[0].done
  & descriptors.count < DESC_DEPTH & reject.count < REJECT_DEPTH
==>
var none: RxId;
begin
  undefine none;
  if isundefined(search.entry[0].found) then
    no_match(search.entry[0].ox, none);
  else
    abort_request(search.entry[0].found, search.entry[0].ox);
  endif;
  pop_search();
end;

-- port transmit

procedure return_credit();
begin
  assert stream_credits < PACKET_DEPTH "stream credit beyond the two per port";
  stream_credits := stream_credits + 1;
end;

rule "port takes packet"
  packets.count > 0 & !transmit.full & port_phase = RUNNING
==>
var packet: Packet;
var frame: Frame;
begin
  packet := packets.entry[0];
  pop_packet();
  return_credit();
  undefine frame;
  if tag[packet.rx].valid then
    assert tag[packet.rx].ox = packet.ox "packet applied to another exchange";
    frame.ox := packet.ox;
    frame.rx := packet.rx;
    alias c: context[packet.rx] do
      switch packet.kind
      case K_XFER:
        if c.state = OPEN then
          c.state := DATA_OUT;
          c.seq := 0;
          c.offset := packet.offset;
          c.burst := packet.burst;
          frame.kind := XFER_RDY;
          frame.offset := packet.offset;
          frame.burst := packet.burst;
        endif;
      case K_DATA:
        if c.state = OPEN | c.state = DATA_IN then
          frame.kind := DATA;
          frame.seq := c.seq;
          frame.offset := packet.offset;
          c.state := DATA_IN;
          c.seq := c.seq + 1;
          c.offset := packet.offset + 1;
        endif;
      case K_RSP:
        if c.state = OPEN | c.state = DATA_OUT | c.state = DATA_IN then
          frame.kind := RSP;
        endif;
      case K_BA_ACC:
        if c.state = ABORTED then
          frame.kind := BA_ACC;
        endif;
      endswitch;
      if !isundefined(frame.kind) then
        if frame.kind = RSP | frame.kind = BA_ACC then
          undefine c;
          c.state := CLOSED;
          if INVALIDATE_FIRST then
            invalidate(packet.rx);
            release(packet.rx);
          else
            release(packet.rx);
            invalidate_pending[packet.rx] := true;
          endif;
        endif;
        transmit.full := true;
        transmit.frame := frame;
      else
        assert c.state = ABORTED "packet in the wrong state";
      endif;
    end;
  else
    error "packet for a released RX_ID";
  endif;
end;

ruleset r: RxId do
  rule "port tag invalidate granted late"
    invalidate_pending[r]
  ==>
  begin
    invalidate(r);
    invalidate_pending[r] := false;
  end;
end;

rule "port queues BA_RJT"
  reject.count > 0 & !transmit.full
==>
begin
  undefine transmit.frame;
  transmit.frame.kind := BA_RJT;
  transmit.frame.ox := reject.entry[0].ox;
  if !isundefined(reject.entry[0].rx) then
    transmit.frame.rx := reject.entry[0].rx;
  endif;
  transmit.full := true;
  pop_reject();
end;

rule "port sends frame"
  transmit.full
  & port_credit.credit > 0 & frame_room(port_credit, to_initiator)
==>
begin
  send_frame(port_credit, to_initiator, transmit.frame);
  undefine transmit.frame;
  transmit.full := false;
end;

rule "port receives R_RDY"
  rrdy_to_port.count > 0
==>
begin
  if rrdy_to_port.entry[0] = BB_SCR then
    assert bb_scr_credit(port_credit) = rrdys_lost_to_port
      "BB_SCr recovery miscounted";
    rrdys_lost_to_port := 0;
  endif;
  receive_primitive(port_credit, rrdy_to_port, PEER_BUFFERS);
end;

-- core reset and restart

-- the reset is released at once; the sweep is the time until RESTART
rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for r: RxId do
    allocated[r] := false;
    undefine owner[r];
    invalidate(r);
    undefine context[r];
    context[r].state := CLOSED;
    invalidate_pending[r] := false;
  end;
  undefine search;
  search.count := 0;
  undefine reject;
  reject.count := 0;
  undefine transmit;
  transmit.full := false;
  undefine descriptors;
  descriptors.count := 0;
  port_phase := SWEEP;
  port_enabled := !LOGIN_AFTER_RESTART;
  clear port_credit;
  port_credit.credit := PEER_BUFFERS;

  -- LR and LRR return both ends to the login credit and flush the link
  if LINK_RESET then
    clear initiator_credit;
    initiator_credit.credit := SLOTS;
    undefine to_port;
    to_port.count := 0;
    undefine to_initiator;
    to_initiator.count := 0;
    undefine rrdy_to_port;
    rrdy_to_port.count := 0;
    undefine rrdy_to_initiator;
    rrdy_to_initiator.count := 0;
    frames_lost_to_port := 0;
    frames_lost_to_initiator := 0;
    rrdys_lost_to_port := 0;
    rrdys_lost_to_initiator := 0;
  endif;
end;

rule "port sends RESTART"
  port_phase = SWEEP & descriptors.count < DESC_DEPTH
==>
begin
  descriptors.entry[descriptors.count].kind := D_RESTART;
  descriptors.count := descriptors.count + 1;
  port_phase := RESTART_WAIT;
end;

rule "port discards packet before RESTART_ACK"
  port_phase = RESTART_WAIT & packets.count > 0
==>
begin
  if packets.entry[0].kind = K_RESTART_ACK then
    port_phase := RUNNING;
  elsif !NO_CREDIT_IN_WINDOW then
    return_credit();
  endif;
  pop_packet();
end;

-- PLOGI logs the initiator out of every exchange it had with the port, and
-- the frames it sent before that have reached the port and been dropped
rule "port enabled after login"
  port_phase = RUNNING & !port_enabled & frames_on(to_port) = 0
==>
begin
  for x: Ox do
    if initiator[x].phase = I_WAIT | initiator[x].phase = I_ABORTING then
      clear_initiator(initiator[x], I_ABORTED);
    endif;
  end;
  port_enabled := true;
end;

-- NVMe side

rule "nvme takes descriptor"
  descriptors.count > 0 & rrdy_room(port_credit, rrdy_to_initiator, 1)
  & (port_phase = RUNNING | descriptors.entry[0].kind = D_RESTART)
==>
var d: Descriptor;
begin
  d := descriptors.entry[0];
  pop_descriptor();
  if d.kind = D_RESTART then
    for r: RxId do
      undefine nvme[r];
      nvme[r].phase := N_FREE;
    end;
    stream_credits := PACKET_DEPTH;
    packets.entry[packets.count].kind := K_RESTART_ACK;
    packets.count := packets.count + 1;
  else
    alias n: nvme[d.rx] do
      switch d.kind
      case D_CMD:
        send_rrdy(port_credit, rrdy_to_initiator);
        assert n.phase = N_FREE "command on a busy tag";
        n.phase := N_ACTIVE;
        n.ox := d.ox;
        n.write := d.write;
        n.done := 0;
        n.burst := 0;
      case D_DATA:
        send_rrdy(port_credit, rrdy_to_initiator);
        assert n.phase = N_ACTIVE "data for a closed tag";
        assert n.ox = d.ox & n.write "data of another exchange";
        assert n.burst > 0 & d.offset = n.done "data outside the burst";
        n.done := n.done + 1;
        n.burst := n.burst - 1;
      case D_ABORT:
        if d.held then
          send_rrdy(port_credit, rrdy_to_initiator);
        endif;
        assert n.phase != N_ABORT "second abort of one exchange";
        if n.phase = N_ACTIVE then
          assert n.ox = d.ox "abort of another exchange";
        endif;
        undefine n;
        n.phase := N_ABORT;
        n.ox := d.ox;
      case D_ERROR:
        send_rrdy(port_credit, rrdy_to_initiator);
      case D_RESTART:
      endswitch;
    end;
  endif;
end;

ruleset r: RxId do

  ruleset burst: 1..LENGTH do
    rule "nvme sends transfer ready"
      nvme[r].phase = N_ACTIVE & nvme[r].write & nvme[r].burst = 0
      & nvme[r].done + burst <= LENGTH & stream_credits > 0
    ==>
    begin
      push_packet(K_XFER, r, nvme[r].ox);
      packets.entry[packets.count-1].offset := nvme[r].done;
      packets.entry[packets.count-1].burst := burst;
      nvme[r].burst := burst;
    end;
  end;

  rule "nvme sends read data"
    nvme[r].phase = N_ACTIVE & !nvme[r].write & nvme[r].done < LENGTH
    & stream_credits > 0
  ==>
  begin
    push_packet(K_DATA, r, nvme[r].ox);
    packets.entry[packets.count-1].offset := nvme[r].done;
    nvme[r].done := nvme[r].done + 1;
  end;

  -- a failed command completes before its first data, never inside a burst
  rule "nvme sends response"
    nvme[r].phase = N_ACTIVE
    & (!RSP_AFTER_BURST
       | (nvme[r].burst = 0 & (nvme[r].done = 0 | nvme[r].done = LENGTH)))
    & stream_credits > 0
  ==>
  begin
    push_packet(K_RSP, r, nvme[r].ox);
    undefine nvme[r];
    nvme[r].phase := N_FREE;
  end;

  rule "nvme sends BA_ACC"
    nvme[r].phase = N_ABORT & stream_credits > 0
  ==>
  begin
    push_packet(K_BA_ACC, r, nvme[r].ox);
    undefine nvme[r];
    nvme[r].phase := N_FREE;
  end;

end;

-- properties

invariant "one valid tag per exchange"
  forall r1: RxId do forall r2: RxId do
    (r1 != r2 & tag[r1].valid & tag[r2].valid) -> tag[r1].ox != tag[r2].ox
  end end;

invariant "open exchange has its tag"
  forall r: RxId do
    context[r].state != CLOSED ->
      (allocated[r] & tag[r].valid & tag[r].ox = owner[r])
  end;

invariant "receive credit balance"
  initiator_credit.credit + frames_on(to_port) + slots_held()
  + rrdys_on(rrdy_to_initiator) + frames_lost_to_port + rrdys_lost_to_initiator
  = SLOTS;

invariant "transmit credit balance"
  port_credit.credit + frames_on(to_initiator)
  + rrdys_on(rrdy_to_port) + frames_lost_to_initiator + rrdys_lost_to_port
  = PEER_BUFFERS;

-- every run must end here; a state with no rule to fire is a deadlock
rule "all exchanges closed"
  forall x: Ox do
    initiator[x].phase = I_IDLE | initiator[x].phase = I_ABORTED
  end
  & to_port.count = 0 & to_initiator.count = 0
  & rrdy_to_port.count = 0 & rrdy_to_initiator.count = 0
  & descriptors.count = 0 & packets.count = 0
  & search.count = 0 & reject.count = 0 & !transmit.full
  & port_phase = RUNNING
  & forall r: RxId do
      !allocated[r] & !tag[r].valid & !invalidate_pending[r] & nvme[r].phase = N_FREE
    end
==>
begin
end;
