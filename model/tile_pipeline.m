-- one tile, one net_clk cycle per rule. Input 0 is a link rx lane fed by an
-- upstream source with its own credits, input 1 is ingress lane 0. Outputs 0
-- and 1 are link tx lanes, each driving a sink that may return a credit for its
-- oldest word in any later cycle. Input index 2 plays the part of N.
-- the words carry only the input they came from, which lets a credit be
-- checked against the input it is passed to.

const
  LINK_BUDGET: 2;
  PRELOAD_MAX: 2;
  UNITS: 4;

  -- fewest cycles from one cfg_valid to the next
  ACCESS_GAP: 2;

  -- false judges BUSY on INFLIGHT alone, without the word forwarded in the judging cycle
  BUSY_ON_FORWARD: true;

type
  input_t: 0..1;
  output_t: 0..1;
  index_t: 0..2;
  units_t: 0..UNITS;
  preload_t: 0..PRELOAD_MAX;

  -- 0 no access, 1 to 8 SELECT[(op-1)/4] with value (op-1)%4 (0 disables,
  -- v enables with input index v-1), 9 and 10 PRELOAD[0] with 1 and 2
  op_t: 0..10;

  sink_t: record
    count: units_t;
    source: array [0..UNITS - 1] of input_t;
  end;

var
  select_enable: array [output_t] of boolean;
  select_input: array [output_t] of input_t;
  inflight: array [output_t] of units_t;
  input_valid: array [input_t] of boolean;
  output_valid: array [output_t] of boolean;
  output_source: array [output_t] of input_t;
  pin_credit: array [output_t] of boolean;
  pin_source: array [output_t] of input_t;
  input_credit: array [input_t] of boolean;
  counter: preload_t;
  preload: preload_t;
  request: op_t;
  orphan: boolean;

  budget: preload_t;
  link_counter: 0..LINK_BUDGET;
  sink: array [output_t] of sink_t;
  since_access: 1..ACCESS_GAP;
  quiet: boolean;

startstate "reset"
begin
  for o: output_t do
    select_enable[o] := false;
    undefine select_input[o];
    inflight[o] := 0;
    output_valid[o] := false;
    undefine output_source[o];
    pin_credit[o] := false;
    undefine pin_source[o];
    sink[o].count := 0;
    undefine sink[o].source;
  end;
  for i: input_t do
    input_valid[i] := false;
    input_credit[i] := false;
  end;
  counter := 0;
  preload := 0;
  request := 0;
  orphan := false;
  budget := 0;
  link_counter := LINK_BUDGET;
  since_access := ACCESS_GAP;
  quiet := false;
end;

function selects(o: output_t; i: input_t): boolean;
begin
  return select_enable[o] & select_input[o] = i;
end;

function selected(i: input_t): boolean;
begin
  return selects(0, i) | selects(1, i);
end;

function held(i: input_t): units_t;
var total: units_t;
begin
  total := 0;
  for o: output_t do
    if output_valid[o] & output_source[o] = i then
      total := total + 1;
    end;
    if pin_credit[o] & pin_source[o] = i then
      total := total + 1;
    end;
    for slot: 0..UNITS - 1 do
      if slot < sink[o].count & sink[o].source[slot] = i then
        total := total + 1;
      end;
    end;
  end;
  return total + (input_valid[i] ? 1 : 0) + (input_credit[i] ? 1 : 0);
end;

ruleset link_word: boolean; fifo_word: boolean; credit_0: boolean; credit_1: boolean; op: op_t do
  rule "net_clk cycle"
    (!link_word | (link_counter > 0 & !quiet))
    & (!fifo_word | !quiet)
    & (!credit_0 | sink[0].count > 0)
    & (!credit_1 | sink[1].count > 0)
    & (op = 0 | (!quiet & since_access = ACCESS_GAP))
  ==>
  var
    send: array [output_t] of boolean;
    accepted: array [output_t] of boolean;
    passed: array [input_t] of boolean;
    dropped: array [input_t] of boolean;
    new_enable: array [output_t] of boolean;
    new_input: array [output_t] of input_t;
    new_preload: preload_t;
    load: boolean;
    move: boolean;
    target: output_t;
    value: 0..3;
    returned: array [output_t] of boolean;
    other: output_t;
  begin
    -- crossbar
    for o: output_t do
      send[o] := select_enable[o] & input_valid[select_input[o]];
    end;
    for i: input_t do
      dropped[i] := input_valid[i] & !selected(i);
      if dropped[i] then
        orphan := true;
      end;
      passed[i] := false;
    end;

    -- credits leave the pin registers
    for o: output_t do
      accepted[o] := false;
      if pin_credit[o] then
        if !select_enable[o] | inflight[o] = 0 then
          error "credit dropped as stray";
        end;
        if pin_source[o] != select_input[o] then
          error "credit passed to an input that did not send its word";
        end;
        accepted[o] := true;
        passed[select_input[o]] := true;
      end;
    end;

    -- judge the registered access against this cycle's registers
    for o: output_t do
      new_enable[o] := select_enable[o];
      if select_enable[o] then
        new_input[o] := select_input[o];
      else
        undefine new_input[o];
      end;
    end;
    new_preload := preload;
    load := false;
    if request >= 1 & request <= 8 then
      target := (request - 1) / 4;
      value := (request - 1) % 4;
      other := 1 - target;
      if value = 3 then
        -- NO_INPUT
      elsif value > 0 & selects(other, value - 1) then
        -- CONFLICT
      elsif select_enable[target]
            & (value = 0 | select_input[target] != value - 1)
            & (inflight[target] != 0 | (BUSY_ON_FORWARD & send[target])) then
        -- BUSY
      elsif value = 0 then
        new_enable[target] := false;
        undefine new_input[target];
      else
        load := (value = 2) & !selects(target, 1);
        new_enable[target] := true;
        new_input[target] := value - 1;
      end;
    elsif request >= 9 then
      if !selected(1) then
        new_preload := request - 8;
      end;
    end;

    -- ingress lane 0
    move := fifo_word & counter > 0 & selected(1);
    if input_credit[1] & !load & counter + 1 > budget then
      error "credit returned to a counter already at its preload";
    end;
    if load then
      counter := preload;
      budget := preload;
    else
      counter := counter - (move ? 1 : 0) + (input_credit[1] ? 1 : 0);
    end;

    -- upstream source of input 0
    link_counter := link_counter - (link_word ? 1 : 0) + (input_credit[0] ? 1 : 0);

    -- sinks return the credit of their oldest word, then take this cycle's word
    for o: output_t do
      returned[o] := (credit_0 & o = 0) | (credit_1 & o = 1);
      inflight[o] := inflight[o] + (send[o] ? 1 : 0) - (accepted[o] ? 1 : 0);
      if returned[o] then
        pin_credit[o] := true;
        pin_source[o] := sink[o].source[0];
        for slot: 1..UNITS - 1 do
          if slot < sink[o].count then
            sink[o].source[slot - 1] := sink[o].source[slot];
          end;
        end;
        sink[o].count := sink[o].count - 1;
        undefine sink[o].source[sink[o].count];
      else
        pin_credit[o] := false;
        undefine pin_source[o];
      end;
      if output_valid[o] then
        sink[o].source[sink[o].count] := output_source[o];
        sink[o].count := sink[o].count + 1;
      end;
    end;

    -- register stage
    for o: output_t do
      output_valid[o] := send[o];
      if send[o] then
        output_source[o] := select_input[o];
      else
        undefine output_source[o];
      end;
    end;
    for i: input_t do
      input_credit[i] := dropped[i] | passed[i];
    end;
    input_valid[0] := link_word;
    input_valid[1] := move;
    for o: output_t do
      select_enable[o] := new_enable[o];
      if new_enable[o] then
        select_input[o] := new_input[o];
      else
        undefine select_input[o];
      end;
    end;
    preload := new_preload;
    request := op;
    if op != 0 then
      since_access := 1;
    elsif since_access < ACCESS_GAP then
      since_access := since_access + 1;
    end;
  end;
end;

-- the configuration and both sources stop for good
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- checks

invariant "words in flight match the words and credits of each lane"
  forall o: output_t do
    inflight[o] = (output_valid[o] ? 1 : 0) + sink[o].count + (pin_credit[o] ? 1 : 0)
  end;

invariant "no credit of the link source lost or invented"
  link_counter + held(0) = LINK_BUDGET;

invariant "no credit of the ingress lane lost or invented"
  counter + held(1) = budget;

invariant "disabled lane has no words in flight"
  forall o: output_t do
    select_enable[o] | inflight[o] = 0
  end;

invariant "each input selected by one lane at most"
  forall i: input_t do
    !(selects(0, i) & selects(1, i))
  end;

liveness "every credit comes home once traffic and writes stop"
  !quiet
  | (inflight[0] = 0 & inflight[1] = 0 & link_counter = LINK_BUDGET
     & counter = budget & !input_valid[0] & !input_valid[1]);
