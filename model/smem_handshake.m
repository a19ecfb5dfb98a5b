const
  CORE_EDGES: 2;     -- fewest clk edges in one reg_clk cycle, 11 in func mode
  RESET_CYCLES: 4;   -- shortest synchronized reset, in its own cycles
  ACK_MIN: 4;
  ACK_MAX: 6;
  WAIT_LIMIT: 8;     -- reg_clk cycles without a reset before a wait counts as a hang

type
  transfer_t: 0..2;  -- transfer number on reg_addr, reg_write and reg_wdata
  master_t: enum { IDLE, REQUEST, ACKED, RELEASE };

var
  -- MASTER
  master: master_t;
  reg_req: boolean;
  lines: transfer_t;
  lines_used: boolean;
  performed: array [transfer_t] of 0..1;
  clean: boolean;         -- no reset since the request rose
  wait: 0..WAIT_LIMIT;

  -- REG_CLK DOMAIN
  reg_reset: boolean;
  reg_reset_length: 0..RESET_CYCLES;
  request: boolean;
  request_lines: transfer_t;
  ack_sync1: boolean;
  ack_sync2: boolean;
  ack_delay: boolean;
  rdata: transfer_t;

  -- CLK DOMAIN
  core_reset: boolean;
  core_reset_length: 0..RESET_CYCLES;
  req_sync1: boolean;
  req_sync2: boolean;
  core_ack: boolean;
  hold: transfer_t;

  -- CROSSING
  request_changed: boolean;   -- request changed after the last clk edge
  lines_changed: boolean;     -- request_lines loaded after the last clk edge
  ack_changed: boolean;       -- core_ack changed at the last clk edge
  hold_changed: boolean;      -- hold loaded at the last clk edge
  core_edges: 0..CORE_EDGES;

function reg_ack(): boolean;
begin
  return ack_delay & !reg_reset;
end;

function next_transfer(t: transfer_t): transfer_t;
begin
  if t = 2 then return 0; else return t + 1; end;
end;

procedure start_transfer();
begin
  master := REQUEST;
  reg_req := true;
  if lines_used then lines := next_transfer(lines); end;
  lines_used := true;
  performed[lines] := 0;
  clean := !reg_reset & !core_reset;
  wait := 0;
end;

procedure count_wait();
begin
  if reg_reset | core_reset then
    wait := 0;
  else
    assert wait < WAIT_LIMIT "handshake hangs";
    wait := wait + 1;
  end;
end;

startstate
begin
  master := IDLE;
  reg_req := false;
  lines := 0;
  lines_used := false;
  for t: transfer_t do performed[t] := 0; end;
  clean := true;
  wait := 0;

  reg_reset := true;
  reg_reset_length := 1;
  request := false;
  undefine request_lines;
  ack_sync1 := false;
  ack_sync2 := false;
  ack_delay := false;
  undefine rdata;

  core_reset := true;
  core_reset_length := 1;
  req_sync1 := false;
  req_sync2 := false;
  core_ack := false;
  undefine hold;

  request_changed := false;
  lines_changed := false;
  ack_changed := false;
  hold_changed := false;
  core_edges := 0;
end;

-- CLK EDGE

ruleset late: boolean; reset_next: boolean do
rule "clk edge"
  (!late | request_changed) &
  (reset_next | !core_reset | core_reset_length = RESET_CYCLES)
==>
var
  sampled: boolean;
  ack_next: boolean;
begin
  if late then sampled := req_sync1; else sampled := request; end;

  -- access
  ack_next := core_ack;
  hold_changed := false;
  if !core_reset & req_sync2 & !core_ack then
    assert lines_used "access without a request";
    assert !lines_changed "access samples the address while it changes";
    assert performed[request_lines] = 0 "access repeated";
    performed[request_lines] := 1;
    hold := request_lines;
    hold_changed := true;
    ack_next := true;
  end;

  -- The acknowledge follows a falling request also in reset, so that a
  -- register reset during a core reset does not leave it high.
  if !req_sync2 & core_ack then
    ack_next := false;
  end;

  ack_changed := ack_next != core_ack;
  core_ack := ack_next;
  req_sync2 := req_sync1;
  req_sync1 := sampled;
  request_changed := false;
  lines_changed := false;

  -- reset
  if !reset_next then
    core_reset_length := 0;
  elsif !core_reset then
    core_reset_length := 1;
  elsif core_reset_length < RESET_CYCLES then
    core_reset_length := core_reset_length + 1;
  end;
  if reset_next then clean := false; end;
  core_reset := reset_next;

  if core_edges < CORE_EDGES then core_edges := core_edges + 1; end;
end;
end;

-- REG_CLK EDGE

ruleset late: boolean; reset_next: boolean; start: boolean; drop: boolean do
rule "reg_clk edge"
  core_edges = CORE_EDGES &
  (!late | ack_changed) &
  (reset_next | !reg_reset | reg_reset_length = RESET_CYCLES) &
  (!start | master = IDLE | master = RELEASE) &
  (!drop | master = ACKED)
==>
var
  ack: boolean;
  loaded: boolean;
  req_pin: boolean;
  lines_pin: transfer_t;
begin
  ack := reg_ack();
  req_pin := reg_req;
  lines_pin := lines;

  -- master
  if reg_reset then
    if start then start_transfer(); end;
  else
    switch master
    case IDLE:
      assert !ack "acknowledge without a request";
      if start then start_transfer(); end;
    case REQUEST:
      if ack then
        assert performed[lines] = 1 "transfer lost";
        assert rdata = lines "read data of another access";
        assert !clean | (wait >= ACK_MIN & wait <= ACK_MAX) "acknowledge outside its window";
        master := ACKED;
        wait := 0;
      else
        count_wait();
      end;
    case ACKED:
      assert ack "acknowledge fell before the request";
      assert rdata = lines "read data changed under the acknowledge";
      if drop then
        master := RELEASE;
        reg_req := false;
      end;
    case RELEASE:
      if ack then
        count_wait();
      else
        assert !clean | (wait >= ACK_MIN & wait <= ACK_MAX) "acknowledge fell outside its window";
        master := IDLE;
        if start then start_transfer(); end;
      end;
    end;
  end;

  -- request register and held address
  -- Address, direction and write data are registered with the request and kept
  -- through reset. The core may still perform a request it saw before the reset,
  -- and a master in reset can change its pins at any time.
  if !reg_reset & req_pin & !request then
    request_lines := lines_pin;
    lines_changed := true;
  end;
  if reg_reset then
    if request then request_changed := true; end;
    request := false;
  else
    if req_pin != request then request_changed := true; end;
    request := req_pin;
  end;

  -- acknowledge synchronizer and read data
  loaded := false;
  if ack_sync2 & !ack_delay then
    assert !hold_changed "read data sampled while it changes";
    loaded := isundefined(rdata) | rdata != hold;
    rdata := hold;
  end;
  -- The synchronizer and delay flop clear in reset as well as gating reg_ack.
  -- Gating alone lets an acknowledge captured late before the reset out after
  -- a three-cycle reset.
  ack_delay := ack_sync2 & !reg_reset;
  ack_sync2 := ack_sync1 & !reg_reset;
  if reg_reset then
    ack_sync1 := false;
  elsif !late then
    ack_sync1 := core_ack;
  end;
  ack_changed := false;

  -- reset, master aborts when it is asserted
  if !reset_next then
    reg_reset_length := 0;
  elsif !reg_reset then
    reg_reset_length := 1;
  elsif reg_reset_length < RESET_CYCLES then
    reg_reset_length := reg_reset_length + 1;
  end;
  if reset_next & !reg_reset & master != IDLE then
    master := IDLE;
    reg_req := false;
  end;
  if reset_next then clean := false; end;
  reg_reset := reset_next;

  assert !(ack & reg_ack() & loaded) "read data changed while reg_ack is high";
  core_edges := 0;
end;
end;
